Verification
============

The testbench ``tb/mcl_engine_tb.sv`` drives the engine only at its ports, as :doc:`interface` specifies them,
and compares every record, in order and field by field, and every counter with the transaction-level reference
model ``tb/mcl_model.sv``. The model also discards words above the overload thresholds of :doc:`interface` and
keeps the high-water marks, exactly for words that arrive far enough apart for each level to settle and as a
range otherwise. The lane drivers (``tb/mcl_lane_driver.sv``) change each beat at a random time from
281 to 344 ps after the edge that launches it, so a design that sampled a beat on the wrong edge would take the
neighbouring beat and fail every run. That is what backs the same-edge exceptions of :doc:`constraints`. The
record monitor checks that the output holds still while ``rec_ready`` is low. Each run reads ``FLOWS`` from
``PARAM`` and sizes its traffic by it, so the bench needs no parameter override.

Runs
----

Each run has a watchdog and ends with ``BENCH PASS`` only when all its checks passed. They are run by the
``signoff`` command on the RTL, and later on the synthesized and final netlists. The command takes at most
twelve runs, so the last three cases below also follow other runs, named by ``+then=``:
``test=acks +then=joined_ack``, ``test=messages +then=joined_request`` and ``test=thresholds +then=lost_words``.
A case that follows a run adds its own flows on free table entries and goes on from the engine's state as the
run left it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it covers
   * - ``test=workload``
     - Sustained traffic at the specified clocks (core 0.941 ns, lanes 1.25 ns, APB 10 ns) on 64 flows, mixed
       message lengths, ACKs, NAKs, RNR NAKs, timeout resends and random back-pressure. Prints
       ``FIGURE cycles``. Its activity gives the power figure.
   * - ``test=rate``
     - Lanes at 0.95 ns with a descriptor in every lane cycle on all four lanes, ACKs of at most four messages,
       same-flow ACKs back to back. Prints ``FIGURE rate_pct``, descriptors handled without loss over those sent.
   * - ``test=latency``
     - An ACK behind one that retires 12 messages, behind three that retire 5 to 8, and ACKs streamed during
       response-table writes: the first transfer within the bound of :doc:`interface`, measured from the lane
       edges at the ports. A burst of acknowledgements leaves one transfer per cycle.
   * - ``test=resets``
     - rst_n, apb_rst_n and each lane reset bit alone in mid-traffic with an APB transfer in flight, an access in
       the first cycle after each reset ends, rst_n with fa0_clk stopped, a short rst_n pulse during a write,
       apb_rst_n during a response-table access held by rec_ready, and rec_valid low from the third edge.
       Then both lane reset bits are set with test_mode high under exact traffic. The lanes must stay ready
       and aligned and lose no word, because the lane reset bits are scan flops and in test mode only rst_n
       may reset the lanes.
   * - ``test=lanes``
     - Lanes leaving reset a word apart under traffic, one and two lost and extra words and PRBS errors on each
       lane, overload with rec_ready low (whole pairs dropped), a lane whose partner is empty, and the aligned
       status bits.
   * - ``test=messages``
     - Back-to-back Only and Last on one flow, a 16th and 17th Last at 15 entries, go-back-N from a First and
       from an Only, a timeout resend, a lost Last with hold, marker and resend, a packet missed only by the
       engine (resynchronization), a loss at a full queue (dropped marker), a resend from behind E after
       resynchronization, abandon, a flow moved in the specified order under traffic, a response-table write on
       a held flow.

       More cases follow on flows added to the run. A First and an Only are resent at E - 1 before the flow
       is confirmed, on a fresh flow and after a request-table write, at once and after a pause, and each
       message must give one record with the first transmission's timestamp. Two flows resynchronized by a
       marker take an Only ahead of E. On the first, taken three ahead, a go-back-N resend from two behind
       must count in ``RETRANS`` and give no record, and the Only must give its own, with its gap flag and
       its first timestamp. The second takes a First far ahead of its PSNs, as a descriptor joined from two
       packets can carry. Its next 16 First and Only packets and the Last after them must count in
       ``RETRANS`` and give no record. The far First must stay open through them, and the First of the 17th
       message must start the flow again and abandon it. A timeout resend of all 17 messages before the
       17th's Last must restart nothing and leave the 17th message open, so its Last completes it with two
       packets, timed from its first transmission, and the next message must give its own record. A hold
       marker is passed over by the ACK of an Only queued behind it after four more holds have brought the
       hold number round to the marker's, and it must end that hold, so the flow resynchronizes and records
       again.

       The cases below send go-back-N and timeout resends to flows that are not yet confirmed. Unless the
       case says otherwise, no message may give two records, and each record must be timed from the first
       packet of its message that the engine took.

       * The request entry of a flow in step is written again with Onlys P + 2 and P + 3 in flight, and
         the flow takes E from Only P + 4. A NAK with PSN P + 2 and the resend of P + 2 to P + 4 follow,
         then an ACK of P + 4: five records.
       * The engine starts to watch a flow at Only Q. A NAK with PSN Q - 2 and the resend of Q - 2 to Q
         follow, then an ACK of Q, or ACKs of Q - 2, Q - 1 and Q one by one: one record, of Q.
       * A flow's first packets are First P, First P + 2 and Last P + 3, after Last P + 1 was lost before
         the tap. A NAK with PSN P + 1 and the resend from Last P + 1 follow, then an ACK of P + 3. The
         flow must hold at E, so message P gives its record with the gap flag and its own timestamp.
       * The bound of the count. Sixteen Onlys are queued when the request entry of a flow in step is
         written again, and the flow takes E from the First of the 17th message. The NAK's resend repeats
         all 16, each behind E and not at E - 1, and must restart nothing, and the open First must stay
         open. The ACK of the resend retires the 16 Onlys, so the Last of the 17th message finds room and
         its message gives its record with two packets: 19 records. Its timeout resend must count as
         retransmissions only. A second flow repeats the case with a late copy of the 16th Only after the
         resend, which must count in ``RETRANS`` only, because the First at E - 1 has confirmed the flow.
       * The engine starts to watch a flow at Only Q, and the resend after a NAK with PSN Q - 15 repeats
         15 starts behind E and Q at E - 1, which confirms the flow. Q + 1 is then lost at the tap, and Only
         Q + 2 must hold the flow, not start it again.
       * Repeated resends. The request entry of a flow in step is written again with Only P + 2 and the
         message P + 3, P + 4 in flight, and the flow takes E from Only P + 5. Nine timeout resends repeat
         all three messages. The first counts two starts behind E and reaches P + 5 at E - 1, which confirms
         the flow, so nothing may start it again. Each message gives one record, and the next message, of three
         packets, must give its record with a packet count of 3 and no abandoned message.
       * Resends that stop short of E - 1. As above with Onlys P + 2 and P + 3 in flight and E taken from
         Only P + 4, eight timeout resends repeat P + 2 and P + 3 and lose P + 4 before the tap. Only the
         first counts its two starts, since the others repeat starts already counted. The ninth resend
         reaches the tap whole, and P + 4 at E - 1 confirms the flow: five records.
       * Resends cut short before E - 1. Twelve messages of three packets, M1 to M12 at P + 2 to P + 37,
         are in flight when the request entry of a flow in step is written again, and the flow takes E from
         Only Q at P + 38. A NAK with PSN P + 2 is followed by a resend that stops after M12's Middle and
         loses M4's Middle after the tap, then a NAK with PSN P + 12 and the resend from P + 12 to Q. The
         first resend counts 12 starts, and the second none, so the flow must never start again. The second
         NAK must give the records of M1 to M3 and the ACK of Q the ten others: 13 records in PSN order.
       * Starts out of order back to back. A fresh flow takes E from Only Q, and 14 pairs of Onlys follow in
         consecutive request slots, Q - 29 then Q - 30, up to Q - 3 then Q - 4. The second of each pair is
         behind the start counted just before it and must not count, although it is ahead of the start that
         the flops still hold. Q at E - 1 then confirms the flow, which must not start again. Two more fresh
         flows repeat the case with an idle request slot between the two starts of each pair, so the second
         mostly meets the first in the write register. One has its PSNs in the lower half of the serial
         space and the other in the upper half, so a compare with a start that was never written fails on
         one of them.
       * A message open when a resend arrives. The request entry of a flow in step is written again with
         Onlys P + 2 and P + 3 in flight, and the flow takes E from First P + 4. The resend of P + 2 to
         P + 6 follows a NAK, or starts in the slot after the First. P + 2 and P + 3 are counted and must
         leave the message open, P + 4 at E - 1 confirms the flow, and the resent Middle and Last at E
         complete it: one record with three packets, no gap flag and P + 6 as its last PSN, timed from First
         P + 4. The next two messages give their records as usual.
       * A joined First on an emptied flow. The request entry of a flow in step is written again, and the
         flow takes a First far ahead of its PSNs. Its next 16 messages, Onlys and messages of three packets
         in turn, must give no record, the 17th must start the flow again, and it and the later messages
         must give their records. The far First must stay open until the 17th abandons it, so
         ``ABANDONED`` counts once, and ``MSN_ERR`` must count once.
       * A message open when the flow is confirmed at E - 1. The engine starts to watch a flow at First P,
         and a timeout resend of First P confirms it. After a NAK with PSN P - 2, the resend of P - 2 to
         Last P + 2 must leave the open message as it is, so it gives its record with three packets.
       * The gap flag through a counted start. The engine alone misses Middle P + 3 of a flow in step, the
         flow holds at P + 3, and the ACK of P + 4 retires the marker. The flow takes First P + 5 with the
         gap flag, and a timeout resend of P + 2 to P + 4 that raced the ACK follows. Its First is counted
         and must leave the open message and its gap flag as they are, so Middle P + 6 and Last P + 7
         complete it with three packets and the gap flag.
       * Go-back-N after a table write. A flow in step at P sends Only A at P + 1, which the responder
         loses after the tap. The request entry is written again, and the flow takes E from First B at
         P + 2. A NAK with PSN P + 1 is followed by the resend of Only A, First B and Middle B, and 30 lane
         slots later Last B, then an ACK of P + 4. The resent A is counted and must leave B open, so B gives
         one record with P + 4 as its last PSN, three packets and no gap flag, timed from its first
         transmission and made by the ACK of its Last. In a second variant an ACK of P + 3 between Middle
         and Last retires A alone. In a third, the resent Middle is lost before the tap, so Last B holds
         the flow, and a NAK with PSN P + 3, Middle and Last B again and the ACK of P + 4 follow, then Only C
         at P + 5 and its ACK. B must then give its record with three packets and the gap flag, and C must
         give its own without it.
       * Writes that keep E, each followed in the next cycle by a packet of the same flow. At the request
         lane period of 0.95 ns, packets in consecutive request slots mostly reach the assembler in
         consecutive core cycles. A fresh flow takes E from Only Q, and a resend of Q - 15 to Q is followed
         at once by First Q + 1 and Last Q + 2. The 15 starts are counted one after the other, and Q at
         E - 1 confirms the flow, so First Q + 1 must find no open message. A second fresh flow takes E from
         Only R, and R - 2, R - 1, R + 2, R + 1 and R + 2 follow in consecutive slots. Two starts are
         counted, R + 2 holds and confirms the flow, and R + 1 at E must end the hold with no message open,
         so its record has the gap flag.

       A response-table write must end a resynchronization as it ends a hold. A flow in step holds at
       P + 3, and the ACK of its next message retires the marker. The response entry is then written again.
       With First P + 2 open, Only P + 5 ahead of E must start a new hold, and after its marker is retired
       Only P + 6 must start the flow again with the gap flag and abandon P + 2. With First P + 2 open,
       Middle P + 3 and Last P + 4 at E must complete it with three packets and the gap flag. With Only
       P + 2 queued, Only P + 3 at E is the next message and must take the gap flag.

       Apart from the model, each case holds its flows' records, with the latencies between the timestamps
       sent, and the rise of ``GAPS``, ``RETRANS``, ``IGNORED``, ``ABANDONED``, ``STALE`` and ``MSN_ERR`` to
       the counts of :doc:`interface`. The two resynchronized flows, the cases of unconfirmed flows and the three
       response-table writes also hold ``QFULL``, ``MESSAGES``, ``ACKS``, ``NAKS`` and ``RECORDS``.
   * - ``test=acks``
     - ACK patterns f, g, f and f, f with stale and duplicate ACKs, same-flow ACKs back to back, a full queue
       with one ACK covering 8 entries and the next covering 16, NAK and RNR NAK, MSN mismatch and wrap, PSN
       wrap, record packing around markers, a table write during held ACKs.
   * - ``test=tables``
     - QPs of every flow in both directions that collide in the plain hash and are separated by seeds, misses,
       other opcodes, unmapped addresses, writes to read-only registers, a response-table access cancelled after
       64 cycles, counter clear, every flow's queue flushed and every flow held and resynchronized.
   * - ``test=overflow``
     - core_clk slowed to 2.5 ns with rec_ready low, so that lane FIFOs overflow. OVERFLOW and DROPS are held to
       bounds, then the lane reset bits realign the lanes and exact checking resumes.
   * - ``test=races``
     - Every fresh flow first takes E from an Only and 15 pairs of starts out of order behind it, L then
       L - 1, and a 16th L, the flows in turn, so that each compare reads the last counted start from the
       flow's own flops. Only the 16 L may count, and the next start, ahead of E, must start the flow again.
       The starts lie where bits 1 to 22 of the last counted start are set, below 0x800000 on even flows and
       below 0x1000000 on odd ones, so a flop bit lost or set, or a flow whose flops are never written, moves
       the restart. Then response-table writes that end a hold while a stream of the flow's packets ahead of
       E arrives, of the flow alone or alternating with a second held flow, six rounds of a hold and
       resynchronization on every flow, and a response-table write with rec_ready high while
       acknowledgements of five entries and duplicates keep the response descriptor register busy in every
       cycle, which must force its own slot and complete.
   * - ``test=saturated``
     - core_clk slowed to the lane period (1.25 ns), so that the request lanes fill the descriptor register in
       every cycle except one idle slot in 15. A request-table write must take effect exactly at an idle slot,
       since it may force a slot only after 16 cycles of waiting. Then, with core_clk stopped, bursts of 16
       and 17 words on the request lanes at every read pointer value modulo 4: the FIFOs keep 16 words and
       lose the 17th, which OVERFLOW counts. Last, rst_n rises with core_clk stopped, so the request lanes
       leave reset before the core sees them ready, and 19 words are sent. ``OVERFLOW`` must read 3 for fa0
       and for fa1 once core_clk runs.
   * - ``test=thresholds``
     - The two lanes of each direction run in phase, so both words of a descriptor reach the core in one
       cycle, except in the checks of the working range's ends. The run reads the reset values of
       ``RQ_THRESHOLD``, ``RS_THRESHOLD`` and ``HIGH_WATER`` and writes ``HIGH_WATER``. It sends 20 words on
       fa0 alone at the reset value and at thresholds 0, 1, 2, 3, 16, 17 and 31, then lowers the threshold
       under a backlog. Twenty acknowledgements, nine lane periods apart, reach a response direction held
       behind a full record FIFO at the reset value and at 0, 1, 2, 3, 9, 11, 15, 16, 17 and 31. DROPS,
       OVERFLOW, the marks and every record that survives are compared with the model. The DROPS counts and
       marks of these passes are also held to the rule of :doc:`interface` itself: at a threshold T from 1 to
       16 a lane keeps T - 1 words or pairs and its mark reads T, 0 acts as 1, and from 17 on a lane keeps 16
       and drops nothing. An error that the model shared with the RTL would therefore still fail, and a
       compare that is off by one at 2 or at 3 fails both ways. Thresholds 0 and 1 drop nothing while no
       direction is held and the lanes are in phase.

       For the ends of the working range the clocks of one direction are stopped between words and started
       again with one lane late. A word then leaves each lane at that lane's first rising edge after the
       sender hands it over. The request lanes run with fa1 late by 150, 500, 850 and 1150 ps and with fa0
       late by 400 and 1000 ps. At each skew 96 misses go out at the lane rate at threshold 3 and again at
       2. The lane edges walk through the core_clk period in steps of 309 ps, so the 96 words meet every
       phase. At the larger skews the lane ahead stands at two words (its mark reads 2), and at 3 no descriptor may be lost, no
       word dropped and no pairing error counted. At 2 the burst is a count: each lane must deliver every
       word sent, and a lost descriptor must show as a drop on the lane ahead. Then ten Onlys go out one at a
       time at threshold 1, and 32 descriptors of four flows and 24 misses follow at the lane rate at
       threshold 3. This threshold 3 pass is an exact check: every descriptor, record and counter is compared
       with the model, so one dropped word fails the run. Threshold 1 is a count. ``MESSAGES``, read after
       each Only, tells whether it was joined, and the model is given that outcome. ``DROPS`` of fa0 and fa1
       together must equal the words delivered less two for each Only joined, each Only joined must give
       exactly one record, no pairing error may occur, and at least one Only of the sixty must be lost.
       Threshold 2 lost no descriptor at any of the six skews. The lane ahead reached two words only in
       cycles in which its partner's word was already ready, so it was paired and not shed.

       The response direction, held behind a full record FIFO, then takes 48 acknowledgements that retire
       nothing, one in every lane period, at thresholds 11 and 12. Whether a FIFO fills depends on where the
       words fall in the core_clk period, so the first word leaves at nine phases of it, three each with the
       lanes in phase, with fb1 700 ps late and with fb0 1000 ps late. These checks are counts. At both
       values ``DROPS`` must rise and the higher mark must reach the threshold. At 11 no word may be lost,
       ``OVERFLOW`` and ``SEQ_ERR`` must stay 0, ``DROPS`` must be equal on both lanes, no pairing error may
       occur and every pair not dropped must be joined. At 12 a lane must count an overflow event if it lost
       words, and no more events than words lost, lanes that lost different numbers of words must show
       pairing errors, and every word must be joined, dropped or discarded to realign, one or two for each
       pairing error. At least one of the nine fills at 12 must overflow. After each fill the direction is
       released and 40 more acknowledgements follow at the lane rate. The lanes must then be aligned, and the
       model goes on from the counters read.

       The response threshold is changed six times while words reach the held direction and misses stream on
       the request lanes, whose threshold is changed as well. In 48 trials a counter clear meets a new maximum,
       moved by one lane period each time. The mark must hold that maximum exactly when ``DROPS`` counted the
       pair dropped in the same cycle, and the trials must fall on both sides of the clear. Each lane reset bit
       is set three times, apb_rst_n is pulsed three times with a threshold write abandoned, and rst_n is
       pulsed three times, the first time with a held backlog. Each kind of reset falls in traffic at least
       once, and each is followed by an access in the first cycle after it ends, to each new register in turn.
       A held direction and words on fa0 alone at the reset value close the run.
   * - ``test=joined_ack``
     - Two flows X and Y whose PSNs share bits 23:16, bits 15:0 starting from 0x0100 to 0x0D00 for X and
       from 0x8000 to 0xE000 for Y, at ``RS_THRESHOLD`` 31. Each round sends an Only of each flow, their ACKs in
       consecutive response slots 30 lane slots later, and 30 idle slots. After three rounds fb0 loses the
       word of X's ACK. Misses placed ahead of it set the PRBS so that the pairing stage joins fb1's half of
       X's ACK with fb0's half of Y's, which makes an ACK of X whose cover lies 29,440 to 57,088 PSNs ahead,
       and twenty misses follow for the realignment. Forty rounds follow. Two more flows repeat the case with
       the joined ACK sent as one valid word with the PRBS in step. X must give exactly one record for the
       message that the joined ACK covers and one for each of the 40 messages acknowledged after it, each with
       the latency between the timestamps sent, and every record and counter must match the model.
   * - ``test=joined_request``
     - The flows X and Y of ``test=joined_ack`` run three rounds in step. X's request-table entry is then
       written again, which empties X. A request descriptor joined from fa1's half of X's First and fa0's half
       of Y's Only takes the place of both, and it is an Only of X 29,440 to 57,088 PSNs ahead of X's own.
       X's Last and both ACKs follow, then 40 rounds. X's Onlys of the first 16 rounds lie behind the joined
       E and must give no record. The 17th starts X again, and X must give exactly one record, with its
       latency, for it and for each of the 23 after it, and none for the joined Only. Every record and
       counter must match the model.
   * - ``test=lost_words``
     - For n from 2 to 7, retirement is held behind a full record FIFO at ``RS_THRESHOLD`` 31, and
       acknowledgements of one message each at the lane rate fill both response FIFOs until ``HIGH_WATER``
       reads 16 for fb0 and fb1. The next n acknowledgements find both FIFOs full. ``OVERFLOW`` must then read
       n for fb0 and for fb1 while the direction is still held. After ``rec_ready`` rises every flow is
       acknowledged once more. ``OVERFLOW`` must still read n, the n flows whose acknowledgements were lost
       must each give one record and the others none, and every record and counter must match the model.

The checks of the threshold boundary were seen to fail on two copies of the RTL in which the compare of
``mcl_pair`` is off by one at the low end, made by the sed scripts ``threshold_three_as_two.sed`` (3 acts as 2)
and ``threshold_two_as_three.sed`` (2 acts as 3) in ``tests/cases/mutants/``. Each copy was run with a copy of
``design.json`` that names it, by ``signoff run COPY.toml --only design,bench -j 4``. All other runs passed, and
``test=thresholds`` failed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - copy
     - first lines of ``BENCH FAIL``
   * - 3 acts as 2
     - ``fa0 alone, request threshold 3: DROPS.fa0 = 19, model 18``, then ``DROPS.fa0 = 19, the interface
       gives 18 of 20`` and ``high-water marks 2 0 0 0, the interface gives 3 for lane 0``, and the same for
       the held response direction at 3
   * - 2 acts as 3
     - ``fa0 alone, request threshold 2: DROPS.fa0 = 18, model 19``, then ``DROPS.fa0 = 18, the interface
       gives 19 of 20`` and ``high-water marks 3 0 0 0, the interface gives 2 for lane 0``, and the same for
       the held response direction at 2

The cases added to ``test=messages`` and ``test=saturated`` were seen to fail on copies of the RTL made by the
sed scripts below, in ``tests/cases/mutants/``, each of which removes one rule of :doc:`interface`. Every script
changes exactly the lines it names in the RTL of b404edd, as diff shows, and nothing else. The 27 mutations were
built together into one copy of that RTL with the testbench of 7fa26af, each behind a run-time select, and the
copy was run through all 12 runs at ``FLOWS`` 96 once for each mutation and once with none selected. With none
selected every run passes. The mutations of ``mcl_lane_rx`` and ``mcl_pair`` fail ``test=saturated`` and
``test=thresholds +then=lost_words`` respectively, and every other mutation fails ``test=messages
+then=joined_request``. Each passes the other runs. A line is given for the first case whose own checks, which
hold the records and counts of :doc:`interface` apart from the model, fail, and for later cases where they show
the rule better.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - copy
     - lines of ``BENCH FAIL``
   * - ``beyond_ignored.sed``: every start behind E counts, not only one beyond the last counted
     - ``eight resends short of E - 1: flow 35 gave 8 records, expected 5, the first extra {latency 470 flow 35
       count 1 gap 0 kind 1 psn 0x7ff0}``
   * - ``beyond_from_flops.sed``: the compare with the last counted start is taken from the flops alone, without
       the compare with the start leaving A
     - ``starts out of order back to back: record 1 of flow 39 is {latency 570 flow 39 count 1 gap 0 kind 1 psn
       0x7ffd}, expected {latency 460 flow 39 count 2 gap 0 kind 1 psn 0x000d}``: the second start of a pair was
       counted and the flow started again
   * - ``same_edge_beyond_ignored.sed``: the compare with the start leaving A always finds the packet beyond it
     - ``starts out of order back to back: record 1 of flow 39 is {latency 580 flow 39 count 1 gap 0 kind 1 psn
       0x7ffe}, expected {latency 460 flow 39 count 2 gap 0 kind 1 psn 0x000d}``
   * - ``counted_bypass_lost.sed``: the table stage reads the last counted start from the flops, without the
       bypass from the write register
     - ``starts out of order a slot apart (0): record 1 of flow 40 is {latency 640 flow 40 count 1 gap 0 kind 1
       psn 0x4d18}, expected {latency 460 flow 40 count 2 gap 0 kind 1 psn 0x4d27}``, the only case that fails
   * - ``counted_psn_lost.sed``: the last counted start is never written
     - ``resends cut short before E - 1: flow 38 gave 20 records, expected 15, the first extra {latency 570 flow
       38 count 3 gap 0 kind 1 psn 0x4211}``
   * - ``counted_on_every_start.sed``: every start behind E is written as the last counted, counted or not
     - ``resends cut short before E - 1: flow 38 gave 19 records, expected 15, the first extra {latency 540 flow
       38 count 3 gap 0 kind 1 psn 0x4214}``
   * - ``open_cleared_by_count.sed``: a counted start clears the open bit
     - ``restart after resynchronization: record 2 of flow 25 is {latency 440 flow 25 count 1 gap 1 kind 1 psn
       0x0276}, expected {latency 1510 flow 25 count 2 gap 0 kind 1 psn 0x0275}``, then both ``open First left
       open by a resend`` cases and the three ``go-back-N after a table write`` cases
   * - ``gap_cleared_by_count.sed``: a counted start clears the gap flag
     - ``gap flag kept through a counted start: record 2 of flow 46 is {latency 490 flow 46 count 3 gap 0 kind 1
       psn 0x17a2}, expected {latency 490 flow 46 count 3 gap 1 kind 1 psn 0x17a2}``, the only case that fails
   * - ``timestamp_from_count.sed``: a counted start writes its own timestamp as the first timestamp
     - ``restart after resynchronization: record 2 of flow 25 is {latency 920 flow 25 count 2 gap 0 kind 1 psn
       0x0275}, expected {latency 1510 flow 25 count 2 gap 0 kind 1 psn 0x0275}``, then ``16 starts resent
       behind E``: the open message is timed from the resend
   * - ``behind_limit_fifteen.sed``: the 16th start behind E starts the flow again
     - ``restart after resynchronization: record 2 of flow 25 is {latency 1530 flow 25 count 2 gap 0 kind 1 psn
       0x0273}, expected {latency 1510 flow 25 count 2 gap 0 kind 1 psn 0x0275}``
   * - ``resend_counted.sed``: a start at E - 1 also counts
     - ``resend at E - 1 before confirmation: record 1 of flow 22 is {latency 1360 flow 22 count 6 gap 0 kind 1
       psn 0x65d7}, expected {latency 1360 flow 22 count 2 gap 0 kind 1 psn 0x65d7}``
   * - ``resend_not_confirming.sed``: a start at E - 1 does not confirm the flow
     - ``16 starts resent behind E, then a late Only: record 18 of flow 32 is {latency 450 flow 32 count 2 gap 1
       kind 1 psn 0x735c}, expected {latency 3270 flow 32 count 2 gap 0 kind 1 psn 0x735c}``, the only case that
       fails: the late Only started the flow again
   * - ``middle_counted.sed``: Middles and Lasts behind E count
     - ``resends cut short before E - 1: flow 38 gave 20 records, expected 15, the first extra {latency 1730
       flow 38 count 3 gap 0 kind 1 psn 0x420b}``
   * - ``count_step_two.sed``: each start behind E adds 2
     - ``restart after resynchronization: record 2 of flow 25 is {latency 1590 flow 25 count 1 gap 0 kind 1
       psn 0x026b}, expected {latency 1510 flow 25 count 2 gap 0 kind 1 psn 0x0275}``
   * - ``count_kept_on_restart.sed``: a restart keeps the count at 16
     - ``restart after resynchronization: record 2 of flow 25 is {latency 1060 flow 25 count 1 gap 0 kind 1
       psn 0x0263}, expected {latency 1510 flow 25 count 2 gap 0 kind 1 psn 0x0275}``
   * - ``count_kept_on_confirm.sed``: a start at E - 1 confirms the flow and keeps the count in the word
     - ``restart after resynchronization: record 2 of flow 25 is {latency 1510 flow 25 count 66 gap 0 kind 1
       psn 0x0275}, expected {latency 1510 flow 25 count 2 gap 0 kind 1 psn 0x0275}``
   * - ``count_kept_on_hold.sed``: a hold confirms the flow and keeps the count in the word
     - ``starts counted and held back to back: record 1 of flow 37 is {latency 460 flow 37 count 1 gap 0 kind 1
       psn 0x3c91}, expected {latency 460 flow 37 count 1 gap 1 kind 1 psn 0x3c91}``, the only case that fails
   * - ``word_bypass_on_advance.sed``: the word bypass is taken only after an advance
     - ``restart after resynchronization: record 2 of flow 25 is missing, expected {latency 1510 flow 25 count
       2 gap 0 kind 1 psn 0x0275}``
   * - ``ahead_restarts.sed``: a First or Only ahead of E starts an unconfirmed flow again at any count
     - ``first message without its Last: record 0 of flow 30 is {latency 1360 flow 30 count 2 gap 0 kind 1
       psn 0x7fde}, expected {latency 1370 flow 30 count 2 gap 1 kind 1 psn 0x7fdc}``
   * - ``restart_any_kind.sed``: a Middle or Last away from E and E - 1 starts the flow again once the count
       is 16
     - ``restart after resynchronization: record 2 of flow 25 is {latency 3440 flow 25 count 2 gap 1 kind 1
       psn 0x0273}, expected {latency 1510 flow 25 count 2 gap 0 kind 1 psn 0x0275}``, so the Last of the 16th
       message started the flow again
   * - ``resend_restarts.sed``: a start at E - 1 starts the flow again once the count is 16
     - ``restart after resynchronization: record 2 of flow 25 is {latency 900 flow 25 count 2 gap 0 kind 1
       psn 0x0275}, expected {latency 1510 flow 25 count 2 gap 0 kind 1 psn 0x0275}``, so the message was
       queued again from its resent First
   * - ``resync_confirmed.sed``: a flow that resynchronizes is confirmed by the packet it takes
     - ``restart after resynchronization: record 2 of flow 25 is missing, expected {latency 1510 flow 25 count
       2 gap 0 kind 1 psn 0x0275}``
   * - ``pass_over_lost.sed``: no entry is passed over
     - ``passed-over marker: record 1 of flow 26 is {latency 1410 flow 26 count 1 gap 0 kind 1 psn 0x429b},
       expected {latency 510 flow 26 count 1 gap 0 kind 1 psn 0x429b}``
   * - ``passed_marker_silent.sed``: a passed-over marker is not reported
     - ``passed-over marker: record 2 of flow 26 is {latency 450 flow 26 count 1 gap 1 kind 1 psn 0x42a3},
       expected {latency 460 flow 26 count 1 gap 1 kind 1 psn 0x42a0}``
   * - ``lost_before_ready_dropped.sed``: words lost before the lane reads ready are not counted
     - ``3 words lost before the lanes read ready: OVERFLOW.fa0 = 0 and OVERFLOW.fa1 = 0, 3 words lost on
       each``
   * - ``threshold_three_as_two.sed``: 3 acts as 2 in the compare of ``mcl_pair``
     - ``fa0 alone, request threshold 3: DROPS.fa0 = 19, the interface gives 18 of 20`` and ``high-water marks
       2 0 0 0, the interface gives 3 for lane 0``
   * - ``threshold_two_as_three.sed``: 2 acts as 3 in the compare of ``mcl_pair``
     - ``fa0 alone, request threshold 2: DROPS.fa0 = 18, the interface gives 19 of 20`` and ``high-water marks
       3 0 0 0, the interface gives 2 for lane 0``

With ``rtl/mcl_assembler.v`` of b3ebad9 in place of the assembler, which queued an open message at the first
start counted behind E with E as its last PSN, a count of one and the gap flag, the same copy fails
``test=messages +then=joined_request`` alone, at ``FLOWS`` 96, in the ten cases below, and passes the other 11
runs. The lines come from a copy of the testbench that prints every failure. Its other cases pass.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - ``BENCH FAIL`` on the assembler of b3ebad9
   * - go-back-N after a table write
     - ``record 2 of flow 47 is {latency 1800 flow 47 count 1 gap 1 kind 1 psn 0x45b4}, expected {latency 1800
       flow 47 count 3 gap 0 kind 1 psn 0x45b5}`` and ``IGNORED rose by 2, expected 0``: B was queued at the
       resent Only A with P + 3 as its last PSN, and its Middle and Last were ignored
   * - go-back-N after a table write, Middle acknowledged
     - ``record 2 of flow 48 is {latency 1360 flow 48 count 1 gap 1 kind 1 psn 0x5327}, expected {latency 2240
       flow 48 count 3 gap 0 kind 1 psn 0x5328}``, ``IGNORED rose by 2, expected 0`` and ``MSN_ERR rose by 2,
       expected 0``: the ACK of B's Middle made B's record, and the ACK of its Last none
   * - go-back-N after a table write, Middle lost
     - ``record 2 of flow 49 is {latency 2250 flow 49 count 1 gap 1 kind 1 psn 0x78b9}, expected {latency 2250
       flow 49 count 3 gap 1 kind 1 psn 0x78ba}``, ``IGNORED rose by 2, expected 0``, and against the model
       ``seen {latency 450 flow 49 count 1 gap 1 kind 1 psn 0x78bb}, model expects {latency 450 flow 49 count 1
       gap 0 kind 1 psn 0x78bb}``: C took the gap flag
   * - open First left open by a resend (0) and (1)
     - ``record 4 of flow 42 is {latency 1370 flow 42 count 1 gap 1 kind 1 psn 0x4f7a}, expected {latency 1370
       flow 42 count 3 gap 0 kind 1 psn 0x4f7b}`` and ``IGNORED rose by 2, expected 0``, and the same for flow 43
   * - gap flag kept through a counted start
     - ``record 2 of flow 46 is {latency 500 flow 46 count 1 gap 1 kind 1 psn 0x7fdd}, expected {latency 500
       flow 46 count 3 gap 1 kind 1 psn 0x7fde}`` and ``IGNORED rose by 2, expected 0``
   * - restart after resynchronization
     - ``record 2 of flow 25 is {latency 1510 flow 25 count 1 gap 1 kind 1 psn 0x0275}, expected {latency 1510
       flow 25 count 2 gap 0 kind 1 psn 0x0275}``, ``ABANDONED rose by 1, expected 2`` and ``MESSAGES rose by
       7, expected 6``
   * - 16 starts resent behind E, and its variant with a late Only
     - ``record 18 of flow 31 is missing, expected {latency 2830 flow 31 count 2 gap 0 kind 1 psn 0x4823}``,
       ``QFULL rose by 1, expected 0`` and ``MSN_ERR rose by 1, expected 0``, and the same for flow 32
   * - joined First on an emptied flow
     - ``ABANDONED rose by 0, expected 1`` and ``MESSAGES rose by 6, expected 5``: the far First was queued
       and passed over instead of abandoned

With ``rtl/mcl_assembler.v`` of 72c36ad in place of the assembler, which counts every start behind E other than
at E - 1, the testbench of 9c9447a fails ``test=messages +then=joined_request`` at ``FLOWS`` 96 and at 128 with the
same lines. On a build that prints every failure, the case of resends cut short gives M9 to M12 and Q a second
time, timed from the second resend, after Q's first record:

.. code-block:: text

   transfer mismatch: seen {latency 4000 flow 37 count 3 gap 0 kind 1 psn 0x000e} {latency 2780 flow 37 count 1
   gap 0 kind 1 psn 0x000f} {latency 570 flow 37 count 3 gap 0 kind 1 psn 0x0005} {latency 540 flow 37 count 3
   gap 0 kind 1 psn 0x0008}, model expects {latency 4000 flow 37 count 3 gap 0 kind 1 psn 0x000e} {latency 2780
   flow 37 count 1 gap 0 kind 1 psn 0x000f}
   unexpected transfer: {latency 510 flow 37 count 3 gap 0 kind 1 psn 0x000b} {latency 480 flow 37 count 3 gap 0
   kind 1 psn 0x000e} {latency 450 flow 37 count 1 gap 0 kind 1 psn 0x000f}
   resends cut short before E - 1: flow 37 gave 20 records, expected 15, the first extra {latency 570 flow 37
   count 3 gap 0 kind 1 psn 0x0005}
   resends cut short before E - 1: RETRANS rose by 49, expected 61
   resends cut short before E - 1: MSN_ERR rose by 1, expected 0

The same build fails ``eight resends short of E - 1`` (8 records for 5) and ``starts out of order back to back``.

A response-table write on a resynchronizing flow was also run with the model's earlier rule, which kept the flow
resynchronizing. The RTL gave the records and counts of :doc:`interface` in all three variants, and the model
disagreed with it in 17 lines, among them ``resynchronization ended by a response-table write (0): GAPS = 31,
model 30`` and ``unexpected transfer: {latency 2090 flow 38 count 3 gap 1 kind 1 psn 0x0542}``.

The assembler of commit ce6a0f5 started an unconfirmed flow again at any First or Only away from E and E - 1.
With it in place of ``rtl/mcl_assembler.v``, the same run with the testbench of 97a020b failed in every case of
unconfirmed flows but the resend at E - 1 and the passed-over marker, with these lines. The testbench prints its first 40 failures, so
the lines of the later cases were taken from a copy that prints them all.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - ``BENCH FAIL`` on the assembler of ce6a0f5
   * - request entry written with messages in flight
     - ``flow 27 gave 8 records, expected 5, the first extra {latency 460 flow 27 count 1 gap 0 kind 1 psn
       0x0c66}`` and ``RETRANS rose by 1, expected 3``: P + 2 to P + 4 were queued again from the resend
   * - watched from mid-stream
     - ``flow 28 gave 4 records, expected 1, the first extra {latency 470 flow 28 count 1 gap 0 kind 1 psn
       0x1ece}``
   * - watched from mid-stream, ACKs one by one
     - ``record 0 of flow 29 is {latency 460 flow 29 count 1 gap 0 kind 1 psn 0x5d45}, expected {latency
       1360 flow 29 count 1 gap 0 kind 1 psn 0x5d47}``: Q's first entry was passed over
   * - first message without its Last
     - ``record 0 of flow 30 is {latency 1370 flow 30 count 2 gap 0 kind 1 psn 0x2cc2}, expected {latency
       1380 flow 30 count 2 gap 1 kind 1 psn 0x2cc0}``: message P was abandoned and gave no record
   * - 16 starts resent behind E
     - ``record 18 of flow 31 is {latency 1790 flow 31 count 2 gap 0 kind 1 psn 0x7af8}, expected {latency
       2830 flow 31 count 2 gap 0 kind 1 psn 0x7af8}`` and ``QFULL rose by 16, expected 0``
   * - 15 starts resent behind E, then a loss
     - ``record 1 of flow 32 is {latency 580 flow 32 count 1 gap 0 kind 1 psn 0x3772}, expected {latency 450
       flow 32 count 1 gap 1 kind 1 psn 0x3784}``, of 17 records
   * - restart after resynchronization
     - ``record 1 of flow 24 is {latency 470 flow 24 count 1 gap 0 kind 1 psn 0x106b}, expected {latency 1370
       flow 24 count 1 gap 1 kind 1 psn 0x106e}`` and ``record 2 of flow 25 is {latency 1650 flow 25 count 1
       gap 0 kind 1 psn 0x0263}, expected {latency 1500 flow 25 count 2 gap 0 kind 1 psn 0x0274}``, of 18
       records
   * - joined_request
     - ``flow 33 gave 40 records for its 24 acknowledged messages, 0 of them right``

Coverage, mutants and models
----------------------------

Coverage and mutants are measured by the ``signoff`` command, and the figures of the latest full run, with the
commit they come from, are kept in the README. On commit 65dc7d0 (RTL of b404edd, whose unconfirmed flows keep
the last counted start in flops beside the word and leave the open message as it is, and the bench of 65dc7d0),
``signoff run signoff/mcl_engine.toml --only lock,design,bench,coverage,mutants -j 4`` passed every item with the
figures below. The runs took 48.6 s of simulation together, above the 40 s that the command asks for, on a
machine shared with other jobs. ``test=thresholds +then=lost_words`` (12.9 s) and ``test=messages
+then=joined_request`` (11.4 s) are the longest.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - design
     - 14 of 14 items
   * - bench
     - all 12 runs ``BENCH PASS``, 48.6 s of simulation together, ``bench_cycles=24783 bench_rate_pct=100``
   * - coverage
     - lines 100% (748 of 748), branches 99.704% (337 of 338)
   * - mutants, all modules
     - 29 of 30 caught (96.667%, bar 85%), five of them by a hang
   * - mutants, control logic
     - 19 of 20 caught (95%, bar 70%), one of them by a hang, and one more proved equivalent and replaced
       (``mapped`` stuck at 1 in the write enable of ``mcl_regs``)

One branch is not covered: the cap of the lost-word count in ``rtl/mcl_lane_rx.v`` (line 222, the
``lost_behind > 5'd3`` arm of ``lost_step``), which counts at most three lost words a cycle. It is taken only
when more than three lost words of a lane wait to be counted at once, for example when a lane with a full FIFO
runs more than three times as fast as core_clk. The widest ratio in the runs is two, in ``test=overflow``
(core_clk at 2.5 ns, lanes at 1.25 ns), and at the specified clocks the lanes are slower than core_clk. No
run takes the branch, and no test is written for it.

The command took 1389 s on 65dc7d0, the mutants 1388 s of it. The two survivors of this draw, 19
(``rtl/mcl_assembler.v`` line 312) and 106 (``rtl/mcl_retire.v`` line 280), are the two mutants below that no
sequence at the ports tells from the design, which earlier draws numbered 18 and 104. The same command on the
bench of 7fa26af caught 28 of 30 and 17 of 20. Its three other survivors were in the last counted starts of
flows that no case of an unconfirmed flow used (bit 8 of flow 74's flops stuck at 0, flow 10's write select
stuck at 0 and flow 83's inverted), and the every-flow case of ``test=races`` catches all three.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - mutant
     - verdict
     - evidence
   * - reset value of the hold number of flow 50 set to 2 (``mcl_assembler``, ``epoch``)
     - equivalent
     - After every reset the hold numbers of flow 50 are 2 ahead modulo 4, and so is every marker of flow 50
       that the queues hold or report. A hold number is only compared for equality with one of its own flow, so
       every comparison gives the same result. The proof ``epoch_offset`` below shows this for the assembler.
       The queue reads only bits 7:1 of an entry, to tell a marker, and stores bits 9:8 or copies them to the
       dropped-marker report with the entry's flow. The retirement reads them only in ``mcl_retire_bank``, in
       the latency and in the hold number of a marker's candidate. Coverage, and with it passing over and the
       head check of a stale acknowledgement, reads bits 63:40 alone. A marker's candidate reaches nothing but
       ``marker_epoch``, since records are packed from messages that are not passed over. ``marker_epoch`` is
       the hold number of the youngest marker that M retires, passed over or not, of the flow in M. A retired
       entry lies between the head and the tail, so it was written after the last reset and is 2 ahead.
   * - reset of the retirement's clear register (``mcl_retire``, ``w_clear``)
     - equivalent
     - The proof ``clear_reset`` below shows that the mutant's register differs from the design's only in the
       cycle after the first edge of a reset, and that R and M are then empty, hold is low and every
       ACK-context valid bit is clear. With test_mode low the reset synchronizer holds each reset for at least
       two edges, so the reset still holds at the next edge, where the queue's head pointers and full bits and
       the release report are reset first. The full flag of a pending tail write, which the flush also steers,
       is read only with its valid bit, which that reset clears. The other registers that the clear register
       steers (the forwarded head in R, the window head, select and level, and the context-valid copy in M) are
       data registers that are loaded again before the valid bits of R and M can rise. The head check of a
       stale acknowledgement reads the window registers too, but only with the valid bit of M. In test mode a
       reset can last one edge. The flush then reaches the queue at the first edge after it, when every head
       and tail pointer is zero with nothing pending, and the release report follows one cycle later, when no
       flow is held or resynchronizing and the request classifier, which the same reset cleared, has sent
       nothing. Neither changes any state.
   * - ``~test_mode`` term of the response lane reset stuck at 1 (``mcl_engine``)
     - caught
     - It holds the response lanes in reset while the response lane reset bit is set in test mode.
       ``test=resets`` kills it: STATUS reads 0x13 instead of 0x3F and the records of the response
       direction no longer match the model.

The proofs are run from the repository root with ``tests/cases/mutants/prove.sh WORK_DIR``, outside CI. They
use sby with the ABC ``pdr`` engine. Each pairs the RTL with a wrapper in ``tests/cases/mutants/``, which cuts
out the word or context macro and gives its read data as a free input. In ``epoch_offset`` both copies share
that input, so the wrapper also checks that they drive the macro's ports alike. Every register starts at any
value and the first edge is a reset, except that in ``epoch_offset`` both copies start with the same last
counted starts, with no packet in A and no counted start in the write register. Those registers have no
reset, and a start counted at the reset edge would leave a value that the cut-out word can expose, so without
that assumption the proof is refuted within nine steps by copies that start apart. A case that must fail shows that
each wrapper can find a difference. The ``clear_reset`` results and ``epoch_offset_none`` are from the RTL of
b404edd. ``epoch_offset`` on b404edd gave no result: one attempt reached the 1800 s limit of ``prove.sh`` while
it was held stopped, after 57 s of process time, and a second was stopped after 322 s of ABC ``pdr`` at frame
6. Neither is a proof. The ``epoch_offset`` result in the table is
from the RTL of b3ebad9, whose last counted start lay in the word and whose wrapper had no such assumption, so
survivor 19 stands on b404edd on the argument above and not on a proof.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - proof
     - claim
     - result
   * - ``epoch_offset``
     - The assembler and its mutant (made from ``rtl/mcl_assembler.v`` by ``epoch_reset.sed``) get the same
       inputs, except that a valid marker or dropped-marker report of flow 50 reaches the mutant with its
       hold number 2 ahead. The enqueue valid bit and events are equal, each queue entry is equal except
       bits 9:8 of a marker of flow 50, which are 2 ahead, and the word macro is driven alike.
     - proved on b3ebad9, 140 s; no result on b404edd
   * - ``epoch_offset_none``
     - the same with no offset
     - refuted, 362 s
   * - ``clear_reset_two_edges``
     - The mutant's clear register, modelled beside the design's retirement, differs from ``w_clear`` only
       in the cycle after the first edge of a reset, with R, M and the ACK-context valid bits empty and hold
       low, and with the reset still asserted when every reset lasts two edges.
     - proved, 16 s
   * - ``clear_reset_any``
     - the same for resets of any length, without the last condition
     - proved, 16 s
   * - ``clear_reset_single_edge``
     - the last condition for resets of any length
     - refuted, 15 s

A proof of two whole copies of the retirement, design and mutant, gave no result: ABC ``pdr`` and ``dprove``
none within 10 minutes, and k-induction with yices none within 30 minutes. The clear register was therefore
proved alone, and its effects are argued above.

Probe draw
~~~~~~~~~~

A second draw with another seed probed the threshold and high-water logic. It is not the release draw, which
stays the default one. It was run on the release 2.0 RTL, before the seed read-back below was added, as
``signoff run signoff/mcl_engine.toml --only lock,design,bench,mutants --seed 12 -j 4``, and passed both bars:
26 of 30 caught over all modules and 17 of 20 in control logic (3 of them by a hang), in 521 s. It drew no
mutant in the compare of the thresholds, their registers or the high-water marks. The default draw has two
there (a level bit and ``over`` into the realignment discard of ``u_pair_rs``), and ``test=lanes`` catches both.
Seven mutants survived. With the seed read-back in place the same command caught 27 of 30 and 17 of 20 in 508 s,
and the six survivors left are those answered below by a reason or left open.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - survivor
     - answer
   * - 3: bit 5 of ``RS_SEED[36]`` inverted on the read path (``mcl_regs``, ``read_word``)
     - Test. ``test=tables`` read back eight seeds chosen at random and now reads back all 64 of each
       direction, which the model compares. It catches the mutant.
   * - 1: the clear condition of the full bit stuck at 1 (``mcl_queue``, ``full``)
     - Open. The mutated bit is never set, so a message that reaches a full queue after the pending tail
       write has gone is written over the head instead of being counted in ``QFULL``. The runs that fill a
       queue and then send one more message pass, so the mutant most likely sits in the bit of a flow whose
       queue no run fills. The record names the line, not the flow, and this was not traced further. A test
       that fills every flow's queue to 16 and then sends one more message would kill it.
   * - 20: bit 4 of ``m_level_next`` stuck at 0 where a head write sets ``w_level_next`` (``mcl_retire``)
     - No output changes. A queue holds at most 16 entries and a head write retires at least one, so the
       level after it is at most 15 and bit 4 is always 0. Not proved.
   * - 24: the reset of ``desc_valid`` in ``u_pair_rs`` lost
     - No output changes while a reset lasts two core_clk edges. At the first edge the taken counts and
       ``hold`` are reset, so at the second ``desc_valid`` loads ``load``, which is then 0, and every unit
       that reads it is still in reset. A reset of one edge, possible only in test mode, could leave one stale
       descriptor. Not proved.
   * - 104: ``~lane_reset`` stuck at 1 in ``lane_ready`` of fb0 (``mcl_lane_rx``)
     - Lane_ready rises at the first fb0_clk edge after the asynchronous reset ends, two edges earlier than
       in the design. The write side is still in reset then, so no word is taken, and only the STATUS ready
       bit changes, 2.5 ns early. :doc:`interface` does not time that bit to a lane edge, so no test is
       written.
   * - 108: ``rec_valid & prefetch_full`` stuck at 1 in ``bypass`` (``mcl_outq``)
     - Every record goes through the record FIFO macros. Content and order are unchanged and the first
       transfer comes two cycles later: ``test=latency`` reads a worst case of 16.27 core cycles from the
       lane edge against 14.27 for the design, still within the bound of :doc:`interface`. The testbench
       holds the specified bound rather than the design's margin, so it is left as a survivor.
   * - 109: ``rd_en`` of queue slot 0 stuck at 1 (``mcl_retire``)
     - No output changes. The extra reads go to the address that the stage registers would read next, and
       their data reach only stages whose valid bit is low. A held R stage reads again, so no stage relies
       on a macro output held from an earlier read. Not proved.

The protocol models of :doc:`models` check the message rules of one flow and the response and enqueue pipeline
cycle by cycle. They run with ``make model``, outside CI.

Own checks
----------

The project's own scripts cover what the ``signoff`` command does not measure. Each is seen to fail on a bad
input kept in ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - script
     - checks
     - state
   * - ``scripts/check_floorplan.tcl``
     - utilization as defined in :doc:`spec`, keep-out and its blockages, pin sides and lane pin order, macro
       orientation, the 13 scan chains and their domains, signal layers
     - runs in CI on the placed database; a fault listed with its reason in ``tests/cases/floorplan.open`` is
       printed as open, and a listed fault that no longer occurs fails the check
   * - ``scripts/lane_capture.tcl``
     - capture-flop clock spread, pin-to-capture spread, forwarded-clock insertion, setup and hold slack at SS
       and FF, on the final database and its extracted parasitics
     - ``make lane-capture``, in ``make signoff``
   * - ``scripts/core_clock.tcl``
     - core_clk skew and insertion delay over all core flops and the 46 macro clock pins at SS and FF
     - ``make core-clock``, in ``make signoff``
   * - ``scripts/cell_mix.tcl``
     - SLVT share of cells (taps, fillers and decaps left out) and utilization as defined in :doc:`spec`
     - ``make cell-mix``, in ``make signoff``
   * - ``scripts/scan_shift.py``
     - traces the 13 chains in the final netlist and shifts 1,247 random bits through all of them in Verilator,
       against the traced length and inversions
     - ``make scan-shift``, in ``make signoff``
   * - ``scripts/reset_xprop.sh``
     - four-state Icarus run from unknown inputs: rec_valid, rec_mask, apb_pready and apb_pslverr never unknown
       after reset, rec_data known while rec_valid is high, on the RTL and the synthesized netlist
     - ``make reset-xprop``, in ``make signoff``; the RTL run and its cases in CI
