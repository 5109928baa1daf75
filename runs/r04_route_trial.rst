r04: clock tree and routing trial
=================================

The clock tree and routing stages were tried on the placed database of r03 (FLOWS = 96). They are written but
not yet part of any passing run.

The clock tree stage took about 3 minutes and left setup at +0.8 ps and hold at +7.2 ps at SS and FF, on wires
estimated from placement. It misses the clock targets. The macro clock pins, hung on the nearest leaf buffer after
the tree was built, arrive at 375 ps against the 350 ps limit. The core flops spread from 150 to 270 ps. The lane
capture flops sit at about 100 ps, but the lane FIFO entries behind their clock gates reach about 236 ps.

Global routing left an overflow of 339, and 880 after repair and rerouting. The congestion sits in the lane band
and the classifier area between x = 18 and 54 um, and in the middle queue channel. Timing on the routed estimate
fell to a WNS of -131 ps (TNS -18.1 ns, hold -29 ps). The worst path runs from the response descriptor register
through the classifier hash to ``u_class_rs.lookup_address`` on detoured wires. Detailed routing stopped after
30 minutes with DRT-0206 (checkConnectivity) on 115 nets. All of them are ``rec_data`` port nets on the east
edge, which points at the east pin shapes (M4, 0.192 um long).

The next runs need more room for the lane band and the classifiers west of the queue columns, the east pins
redrawn, and the macro clock pins balanced against the register tree. None of these was tried.
