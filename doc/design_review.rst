Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan. A second
set of cases (R2) was raised against the plan later, and the specification that carried their fixes was reviewed
again in the same way (R3). Each row gives the case that failed, its severity, the fix
that the design carries, and the test or run that covers it. Bench runs are named by their plusargs, as listed in
:doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Three Onlys of one flow in consecutive cycles read the tail two cycles before the first write advanced it,
       so all three wrote one slot. At 15 entries a 16th and a 17th Last both passed the full check.
     - serious
     - The enqueue reads head and tail from the flops in the cycle of its macro write, and the tail advances at
       that edge.
     - test=messages; pipeline model
   * - DR-2
     - ACKs of flows f, g, f in consecutive cycles. The third read f's ACK context at the edge of the first's write
       and got the old word, so its stale and MSN checks used a context one ACK old.
     - serious
     - The ACK context read bypasses both words in flight, matched by flow, the younger first.
     - test=acks; pipeline model
   * - DR-3
     - An ACK right behind another of its flow compared its window at the old head, so it took one cycle more
       than ceil(k/4) and broke the latency budget.
     - serious
     - Every entry's covered bit is registered, and the mask stage rotates them by the forwarded head.
     - test=rate, test=latency; pipeline model
   * - DR-4
     - A record that passed through the record FIFO, behind a holding ACK or a table access, reached the output
       10 or 11 cycles after its ACK entered the descriptor register.
     - serious
     - The record FIFO is bypassed when empty, and a table access takes its cycle as a bubble ahead of the
       descriptor register.
     - test=latency
   * - DR-5
     - A lane pair lost alignment without notice when one lane dropped a word, and later descriptors joined halves
       of two packets.
     - serious
     - PRBS7 bit per descriptor with a window per lane, pairing only on equal windows, discard of the lane that
       is behind, overload discards of whole pairs in core_clk.
     - test=lanes
   * - DR-6
     - A reset at one end of a crossing: a write reported done without effect, a phantom request after the APB
       reset, or a stale lane write pointer after rst_n with the lane clock stopped.
     - serious
     - Four-phase APB handshake that either reset returns to idle, PSLVERR while the core is in reset,
       asynchronous-reset lane synchronizer and lane-ready flop.
     - test=resets; four-state reset simulation
   * - DR-7
     - Per-flow state was never cleared, so a flow moved to another QP kept old entries that the new QP's ACKs
       never covered, and every flow started from random macro contents.
     - serious
     - Per-flow valid bits in flops, cleared by reset and by table writes naming the flow, with a stated order
       for moving a flow.
     - test=messages; gate-level runs from random memory contents
   * - DR-8
     - A go-back-N resend from a First or an Only was queued a second time and gave two records.
     - serious
     - Every request packet behind the expected PSN of a confirmed flow is a retransmission and is ignored.
     - test=messages; message model
   * - DR-9
     - The assembler word needed 65 bits.
     - minor
     - A packet count of zero means no open message.
     - assembler word layout in :doc:`microarchitecture`
   * - DR-10
     - The lane slack formula left out uncertainty, setup and hold times and OCV.
     - minor
     - Derived in :doc:`constraints`.
     - per-lane capture report at SS and FF
   * - DR-11
     - Utilization was undefined and gave 53% only when taken over the die.
     - minor
     - Defined as synthesized cell area plus macro area over the core less the keep-out, and the core is sized
       from it.
     - floorplan check in CI
   * - R2-1
     - Lanes of one direction left reset one word apart while the parser was sending. Each PRBS sequence was
       unbroken, so every descriptor joined two packets and nothing was counted.
     - serious
     - Pairing compares seven-bit PRBS windows of the two heads and discards from the lane that is behind, so the
       first descriptor after a reset is aligned.
     - test=lanes
   * - R2-2
     - One valid bit covered the assembler word and the ACK context. An ACK first set it, and the next request
       compared its PSN with a random expected PSN and was ignored.
     - serious
     - One valid bit for each macro, each set only by its own write.
     - test=messages; gate-level runs from random memory contents
   * - R2-3
     - With a full queue, an ACK right behind one that retired eight entries had all 16 covered bits set and
       retired the first eight again.
     - serious
     - Each ACK carries its five-bit tail snapshot, and the retire mask ends there.
     - test=acks; pipeline model
   * - R2-4
     - With one fixed hash, 128 QPs landed on about 101 distinct table addresses, so about 27 flows could not be
       watched.
     - serious
     - A bucket hash selects one of 64 software seeds that moves the table address. QPs that differ only in their
       low 14 bits never collide.
     - test=tables
   * - R2-5
     - A message whose Last was lost before the tap never gave a record, because the resend of the Last was
       behind the advanced expected PSN.
     - serious
     - The flow holds its expected PSN at a gap and ignores later packets until the resend. A marker in the queue
       releases the hold when an ACK shows that the responder got the missing packet.
     - test=messages; message model
   * - R2-6
     - A response-table access waited for as long as rec_ready stayed low, so the control fabric could deadlock.
     - serious
     - The access is cancelled after 64 cycles with PSLVERR and no effect, and software retries.
     - test=tables
   * - R3-1
     - A loss while the flow's queue held 16 entries: the marker was dropped, nothing could release the hold, and
       the flow gave no record until its PSN wrapped.
     - serious
     - A dropped marker resynchronizes the flow at once.
     - test=messages
   * - R3-2
     - Moving a flow wrote the new response entry last, which emptied the queue of the new QP's messages and its
       marker, and left the hold with nothing to release it.
     - serious
     - The response entry of the new QP is written before its request entry, and a response-table write ends a
       hold of the flow it names.
     - test=messages
   * - R3-3
     - apb_rst_n during a response-table access held by rec_ready: the core answered the old access late, and the
       first access after the reset ended with PSLVERR without being performed.
     - serious
     - None needed in the built design: the register block already drops an answer whose request has fallen
       and performs the new request. A copy without that guard fails the unit test of the case.
     - test=resets
   * - R3-4
     - Two acknowledgements ahead that retire 16 entries each put a third 12 cycles behind its descriptor, and the
       documents disagreed on whether an acknowledgement of one entry holds the direction.
     - minor
     - An acknowledgement holds for ceil(k/4) - 1 cycles, and the 9-cycle bound is stated for at most three cycles
       of holds ahead.
     - test=latency
   * - R3-5
     - Five holds of one flow with the acknowledgements stalled: the fifth hold's number equals the first's, and
       the first marker released the fifth hold early.
     - minor
     - None. Two bits name a hold, and the limit is stated in :doc:`interface`.
     - not tested
   * - R3-6
     - After a resynchronization, a go-back-N resend from behind E was taken as a new message and gave a second
       record.
     - minor
     - Resynchronization accepts only a First or Only at or ahead of E.
     - test=messages
   * - R3-7
     - Two buckets of 64 QPs each, all differing only in bits 13:0, had no seeds that placed them, against the
       claim that such sets always place.
     - minor
     - The claim is withdrawn. :doc:`interface` states which sets place and which may not.
     - not tested
   * - R3-8
     - An acknowledgement waiting in the table stage behind a hold read the queue late and retired a message
       queued after its lookup.
     - minor
     - The rule now names the queue read, which happens when the acknowledgement leaves the table stage.
     - test=acks
   * - R3-9
     - rec_valid could stay high until the second core edge after rst_n fell, because the reset takes up to one
       cycle to reach the flops.
     - minor
     - The bound is the third edge.
     - test=resets
   * - R3-10
     - scan_en and test_mode, timed on core_clk, reach lane and APB flops, so the flow timed them against a 1 ps
       relation and repaired for nothing.
     - minor
     - The flow's own constraints cut those cross-clock paths. Sign-off holds both inputs constant in each mode.
     - placement timing report
   * - R3-11
     - Four lane regions of 27 um do not fit the 105.9 um of west edge above the keep-out.
     - minor
     - Each lane region takes a quarter of that edge.
     - floorplan check in CI
   * - R3-12
     - The order of a request and an acknowledgement of one flow a few cycles apart, the mask of cycles that retire
       markers, overload with one lane empty, the entry bound after a backlog, and the aligned bits were open.
     - minor
     - Each is now stated in :doc:`interface`.
     - test=acks, test=lanes

Faults that no reviewer could show either way were left to measurement on the built design: core insertion delay
and skew with 46 macro clock pins, the SLVT share, the balance of the scan chains and the CI time. Their figures are
in the runs table.

Release 1.2
-----------

Release 1.2 makes the overload threshold a register per direction and adds the lanes' high-water marks, an ECO on
release 1.1 (:doc:`interface`, "Overload"). A reviewer who had only the requirements, the specification and the
change worked cases through the patched RTL in simulation: thresholds written while a pair was shed, the values 0,
1, 16, 17 and 31, a counter clear in the cycle of a new maximum and in the cycle after, each reset alone in
mid-traffic, and an access to each new register in the first cycle after each reset. Release 1.1's behaviour at
the reset value, writes during shedding, the marks across clears and resets, and the first accesses after each
reset held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - Threshold 1, request lanes started 100 to 950 ps apart, nothing held: one lane's word reached the core a
       cycle before its partner's and was discarded as a lone word above the threshold, and the partner's word
       after it. Of 2000 descriptors 1791 to 3 were joined.
     - serious
     - The working range is 3 to 11, and the specification states what 0 to 2 do. The RTL compares as written,
       so software sees exactly the value it wrote.
     - test=thresholds. Fa0 alone and a held response direction at 2 and at 3, with DROPS and the marks held
       to the specification's rule as well as to the model, so a compare off by one at 2 or 3 fails
       (``tests/cases/mutants/threshold_*.sed``). Request lanes 150 to 1150 ps apart: at 3 every record and
       counter against the model and 96 misses with none lost, at 2 the same misses counted (none lost at
       any skew), at 1 the loss counted in DROPS and held to MESSAGES.
   * - E-2
     - Threshold 12 to 16, a held direction at the highest lane rate: the FIFOs filled before the discard began,
       each lane lost different words, and pairing errors and descriptors joined from two packets followed.
     - serious
     - The specification gives the synchronizers' lag of about 5 words and the outcome above 11.
     - test=thresholds, a held direction fed one word per lane period at nine phases: at 11 no overflow and
       whole pairs dropped, at 12 OVERFLOW in at least one fill
   * - E-3
     - test=tables wrote and read 0x010 and expected ``apb_pslverr``, which release 1.2 no longer gives.
     - serious
     - The bench patch takes 0x01C as the unmapped address, and the model knows the new registers.
     - test=tables
   * - E-4
     - The specification said both that a register write takes effect in the cycle in which it is performed and
       that a threshold write takes effect in the cycle after.
     - minor
     - A threshold written in cycle t is used from cycle t + 1 on, as every register is.
     - test=thresholds
   * - E-5
     - The table said that words lost above threshold 16 are each counted in ``OVERFLOW``, which then counted one
       event per run of lost words.
     - minor
     - The table refers to the ``OVERFLOW`` rule of the section.
     - test=thresholds (17 and 31)

Release 2.0
-----------

Release 2.0 is a new base: release 1.2's function in the RTL, spare cells for metal-only fixes, and release
1.1's outline, pins and M7 supply pins, with the supply pins built before routing (:doc:`spec`, "Floorplan",
"Power" and "Spare cells"). A reviewer who had only the requirements, the specification and the plan worked four
cases through it: a fix that needs a lane-clock flop, a decode fix at the row point farthest from any spare, a
wired spare flop's hold at FF, and a supply pin piece across a route that timing needs. The last held: M7 runs
north to south like the pieces, a blocked route moves over by one pair (about 0.8 um), and the 14 pairs take about
5% of the M7 tracks, so the cost lies in the congestion of row S-1, not in the geometry. The reviewer also
recomputed the utilization (53.46% without spares) and found the count rule consistent with the distance check
apart from S-5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - Straps built before placement or global route cost 44 ps or more at global route in an earlier trial
       (``runs/t14_supply_pins.rst``), and release 1.1 signed off at +0.6 ps. The plan gives no reason why the
       cut pieces would cost less.
     - serious
     - The pieces stay before routing, so that the router keeps clear of them. Their cost is measured first, on
       release 2.0's own database.
     - ``runs/t16_supply_pins_grt.rst``: on one clocked database, -155.4 ps WNS and -996 ps TNS at global route
       with the pieces, -61.6 ps and -3,935 ps without; run r22 then closed at +5.8 ps (signoff)
   * - S-2
     - A qualifier added to the assembler's macro write enable from a spare 20 um away adds two legs of up to
       28 um of wire behind an xp5 gate, about 100 to 200 ps at SS, on a stage closed at a few ps.
     - serious
     - The specification states that a metal-only fix in the one-cycle stages that set the clock is feasible
       only where its path has that slack. No setup reserve was designed in.
     - none; a trial fix on the routed database was not run
   * - S-3
     - A write-side qualifier that must be registered on a lane's forwarded clock had no flop: a core_clk spare
       makes an unsynchronized crossing. The reason given (the capture tree's 25 ps spread) does not hold,
       because the capture flops hang on a buffer of their own.
     - serious
     - A lane's own groups take their flop on the lane's clock, on its write-side tree and in its chain.
     - floorplan check (flops by clock), lane capture report at SS and FF, scan shift through the lane chains
   * - S-4
     - A spare flop wired into a fix gets no hold repair, since its D was tied while repair ran. With a launch
       flop 28 um away on another leaf, FF skew can leave it below 0 ps, and the group had only the inverters and
       the buffer, which a register-bit fix already uses.
     - minor
     - Every group holds a hold buffer (HB1xp67).
     - floorplan check (every group whole); a wired spare's hold at FF was not timed
   * - S-5
     - Groups placed to 17 um, laid out from their point to the east over about 4 um, then legalized and
       sampled, can exceed the 20 um check.
     - minor
     - Groups are placed to 15.5 um and centred on their point.
     - floorplan check on the placed database

Release 2.1
-----------

Release 2.1 mends two faults of release 2.0's RTL that directed cases at the ports showed: a descriptor joined from
two packets silenced the flow that it named, and ``OVERFLOW`` counted a run of lost words as one event
(:doc:`interface`, "Messages", "Acknowledgements" and "Overload"). Each row below gives the case, the fix and what
covers it. Rows U-1 to U-6 are directed cases at the ports on one flow X. J-2's first rule, in which an
unconfirmed flow started again at any First or Only away from E and E - 1, failed U-1 to U-4, its second, which
counted every start behind E, failed U-5, and its third, which kept the last counted start in the word, failed
U-6. They run alike at ``FLOWS`` of 96 and 128, with the thresholds at their reset values, after the bring-up of
:doc:`integration`. Each step starts 30 lane slots after the one before, the packets of a step go in consecutive
slots of their direction, and latencies are in timestamp units. The message model checks the start count with the
E - 1 confirmation (:doc:`models`).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J-1
     - A word of an acknowledgement lost on ``fb0`` let the pairing stage join ``fb1``'s half of flow X's ACK
       with ``fb0``'s half of flow Y's, an ACK of X whose cover lay 42,914 to 52,754 PSNs ahead. The context took
       that cover, every later ACK of X was stale, and X gave none of its next 40 records.
     - serious
     - A stale acknowledgement that covers or passes over the entry at the head of its flow's queue retires,
       replaces the context and is counted neither in ``STALE`` nor in ``MSN_ERR``.
     - ``test=joined_ack``; model runs ``message-joined-ack`` and ``message-no-stale-at-head``
   * - J-2
     - A request descriptor joined from two packets reached flow X right after a request-table write emptied it.
       X took E from it, every later packet of X was behind E, and X gave none of its next 40 records.
     - serious
     - A flow that takes E while empty or resynchronizing is unconfirmed until a packet arrives at E, a hold
       starts or a First or Only repeats E - 1. It counts its First and Only packets behind E other than at
       E - 1, each only if it lies beyond the last one counted, which it keeps in flops beside its word without
       touching the open message. Once it has counted 16, a First or Only at any PSN but E and E - 1 starts it
       again and abandons a message still open. A joined E ahead of the flow's PSNs therefore costs its next 16
       new messages. An entry that an acknowledgement does not cover is passed over, without a record, when the
       entry after it is covered.
     - ``test=joined_request``; model runs ``message-joined-request``, ``message-no-restart``,
       ``message-no-pass-over`` and ``pipeline-pass-at-tail``
   * - J-3
     - A flow started by an Only took the Only's timeout resend, which came before any packet at E, as a new
       start, so the Only was queued twice and gave two records.
     - serious
     - A First or Only at E - 1 repeats the packet that set E. It is a retransmission and confirms the flow.
     - ``test=messages`` (a resend at E - 1 before confirmation); model runs ``message-restart-at-e-minus-one``
       and ``message-no-confirm-at-e-minus-one``
   * - J-4
     - A go-back-N resend from further back than E - 1 that reached an unconfirmed flow started it again behind
       the packets it had taken. A message then gave two records, a record out of PSN order, or a record timed
       from its resend without its gap flag.
     - serious
     - An unconfirmed flow takes packets behind E as retransmissions until it has counted 16 starts, each
       beyond the one before, and a First or Only at E - 1, which every go-back-N resend from behind E that runs
       to its end repeats, confirms it. Resends of at most 16 messages in flight count at most 15 starts, however
       often they are cut short, and never start it again. A counted start leaves the open message as it is, so
       the message is queued at its Last. With more than 16 in flight resends can still start the flow again,
       and :doc:`interface` states that limit.
     - U-1 to U-3, U-5 and U-6; ``test=messages``, cases "16 starts resent behind E", "nine timeout resends to
       E - 1" and "eight resends short of E - 1"; model runs ``message``, ``message-bounded`` and
       ``message-whole-resends``, and ``message-count-every-start`` for resends that stop before E - 1
   * - U-1
     - X in step: Only P, ACK of P, Only P + 1, ACK of P + 1, then Onlys P + 2 and P + 3, of which the responder
       lost P + 2 after the tap. X's request-table entry is written again, as when a flow is moved, and Only
       P + 4 follows. A NAK with PSN P + 2, a go-back-N resend of Onlys P + 2 to P + 4, and an ACK of P + 4 gave
       eight records: P + 2, P + 3 and P + 4 each from the first transmission (2730, 2717, 1235) and again from
       the resend (429, 416, 403), where five records are due, one for each message from its first
       transmission.
     - serious
     - The resent P + 2 and P + 3 are behind E and counted, and P + 4 at E - 1 confirms the flow, so all three
       are retransmissions (J-4).
     - ``test=messages``, case "request entry written with messages in flight"
   * - U-2
     - The engine's first packet of X after bring-up is Only Q, followed by a NAK with PSN Q - 2, a go-back-N
       resend of Onlys Q - 2, Q - 1 and Q, and an ACK of Q. This gave four records, Q (1235), Q - 2 (429),
       Q - 1 (416) and Q again (403), where one record of Q (1235) is due, because Q - 2 and Q - 1 were sent
       before X was watched.
     - serious
     - As U-1. The resent Q - 2 and Q - 1 are counted behind E, and Q at E - 1 confirms the flow.
     - ``test=messages``, case "watched from mid-stream"
   * - U-3
     - As U-2, with the responder acknowledging Q - 2, Q - 1 and Q one by one. This gave three records of 429,
       for Q - 2, Q - 1 and Q, since Q's first entry was passed over and its second timed from the resend, where
       one record of Q (1261) from its first transmission is due.
     - serious
     - As U-1. The acknowledgements of Q - 2 and Q - 1 cover no entry.
     - ``test=messages``, case "watched from mid-stream, ACKs one by one"
   * - U-4
     - The engine's first packets of X after bring-up are First P, First P + 2 and Last P + 3, Last P + 1 having
       been lost before the tap. A NAK with PSN P + 1, a go-back-N resend of Last P + 1, First P + 2 and
       Last P + 3, and an ACK of P + 3 gave one record, for message P + 2. First P + 2 had started the
       unconfirmed flow again and abandoned message P, whose record with its gap flag (1261, from First P) is
       due.
     - serious
     - A packet ahead of E starts a hold on an unconfirmed flow as on a confirmed one, which confirms the flow
       and gives the open message its gap flag. The resent Last P + 1 arrives at E and completes message P.
     - ``test=messages``, case "first message without its Last"
   * - U-5
     - X in step: Only P, ACK of P, Only P + 1, ACK of P + 1. Then twelve messages M1 to M12 of a First, a Middle
       and a Last each (P + 2 to P + 37), of which the responder lost M1's First after the tap. X's request-table
       entry is written again and Only Q (P + 38) follows. A NAK with PSN P + 2, a resend from P + 2 cut short at
       M12's Middle, a NAK with PSN P + 12, a resend from P + 12 to Q, and an ACK of Q gave 18 records: M9 to M12
       and Q a second time, timed from the resend (559, 520, 481, 442 and 403 against 4407, 4368, 4329, 4290 and
       2795), after Q's first record. 13 records are due, one for each message, in PSN order and each from its
       first transmission. The count of every start behind E had reached 16 over the two resends with 13
       messages in flight, and M9's First started the flow again.
     - serious
     - A start behind E is counted only beyond the last counted start, which the flow keeps in flops beside its
       word while it is unconfirmed. The second resend's starts lie at or behind M12's and count nothing (J-4).
     - ``test=messages``, case "resends cut short before E - 1"
   * - U-6
     - Go-back-N after a table write: a resent Only behind E, counted while First B was open, queued B at once
       with a packet count of 1, last PSN E and the gap flag, where one record of B with a count of 3 and no gap
       flag is due.
     - serious
     - The last counted start is kept in flops beside the word, and a counted start leaves the open message as
       it is, so B is queued at its Last (J-4).
     - ``test=messages``, cases "go-back-N after a table write", "go-back-N after a table write, Middle
       acknowledged" and "go-back-N after a table write, Middle lost"; model run ``message``
   * - O-1
     - With ``rec_ready`` low and both response FIFOs full, n more acknowledgements each lost a word on both
       lanes, and ``OVERFLOW`` read 1 on each lane for every n from 2 to 7.
     - serious
     - Each lane counts its lost words on its own clock in a Gray code that crosses to core_clk through two-flop
       synchronizers, and the core counts up to three of them a cycle.
     - ``test=lost_words``; crossings check
   * - F-1
     - The first form of the mends added 101 um2 of synthesized cells (78 um2 in the form laid out by r24), and in
       release 2.0's core, 1.08 um inside the die, the utilization came to 53.81%, off the floorplan check's 53%
       +- 0.5 points.
     - serious
     - The floorplan sizes the outline for the 53% target on whole row pairs, so the die grows with the mended
       RTL (223.56 by 149.04 um), and the core lies one row pair (0.54 um) inside it. Pins keep release 1.1's
       edges and order, and the keep-out its share of the edges.
     - floorplan check, abstract comparison apart from the outline
