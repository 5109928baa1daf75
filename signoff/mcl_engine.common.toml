# modes; the test controls are set ahead of each mode's clocks
[[mode]]
name = "func"
sdc = ["constraints/mode.tcl", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mode.tcl", "constraints/shift.sdc"]

# scan ports, half a period of their chain's clock each side
[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 50]

# shift keeps the functional port budgets, the lanes' from the mean clock arrival
[[timing.port]]
name = ["f*_data", "f*_frame"]
modes = ["shift"]
input_ns = [0.281, 0.344]
both_edges = true

[[timing.port]]
name = ["rec_ready"]
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["rec_*"]
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["apb_p*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# macros, with the kit's LEF and Liberty
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# clock domain crossings, named as synthesis names the registers
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_*.g_pointer_sync*.u_write_sync.d", "u_lane_*.g_pointer_sync*.u_read_sync.d",
        "u_lane_*.g_pointer_sync*.u_lost_sync.d", "u_lane_*.lane_ready"]
reason = "Gray pointers and Gray lost-word counts of the lane FIFOs, and the lane-ready level, each bit through mcl_sync2"

[[crossing]]
scheme = "synchroniser"
from = ["req", "ack", "core_ready"]
reason = "levels of the four-phase APB handshake, each through mcl_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_lane_*.entry_word", "u_lane_*.entry_prbs"]
reason = "lane FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["req_write", "req_addr", "req_wdata", "ack_error", "ack_rdata"]
reason = "APB fields, held from before the request rises until the acknowledge falls"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n", "rq_lane_reset", "rs_lane_reset"]
modes = ["func"]
reason = "pin resets and the lane reset bits, asserted asynchronously and released through mcl_reset_sync"

[[crossing]]
scheme = "static"
from = ["rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test mode takes the resets straight from the pins, and the tester holds them high while the chains shift"

# inputs that no unit reads
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the byte offset of an APB address, which the registers ignore"

[[allow]]
what = "unread_input"
names = ["fa0_data[0]", "fa0_data[1]", "fa0_data[2]", "fa0_data[3]", "fa0_data[4]", "fa0_data[5]", "fa0_data[6]", "fa0_data[7]"]
reason = "descriptor bits 39:32 on beat B of request lane 0, AckReq and AETH syndrome bits that no request unit reads"

[[allow]]
what = "unread_input"
names = ["fb0_data[0]", "fb0_data[1]", "fb0_data[2]", "fb0_data[3]", "fb0_data[6]"]
reason = "descriptor bits 35:32 and 38 on beat B of response lane 0, AETH syndrome bits beside the kind in bits 37:36"

# scan is inserted after floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after synthesis"

[power]
workload = "test=workload"
