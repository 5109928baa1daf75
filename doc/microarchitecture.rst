Microarchitecture
=================

The engine is one flat block. Its RTL is split into the units below, one module per file under ``rtl/``. The
core runs in core_clk with a synchronous active-high ``reset`` from ``u_core_reset``. Each lane receiver has its
own clock domain, and the APB bridge runs in apb_clk. All macro contents are left unreset, and per-flow valid
bits in flops say which words are meaningful.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - instance
     - module
     - function
   * - ``u_core_reset``, ``u_apb_reset``
     - ``mcl_reset_sync``
     - reset synchronizers for core_clk and apb_clk
   * - ``u_lane_fa0`` .. ``u_lane_fb1``
     - ``mcl_lane_rx``
     - DDR capture, lane reset synchronizer, lane-ready flop, 16-word asynchronous FIFO with clock-gated
       entries, Gray pointers, core-side read port, lost-word count
   * - ``u_pair_rq``, ``u_pair_rs``
     - ``mcl_pair``
     - PRBS windows, sequence check, alignment, overload discard, descriptor register D
   * - ``u_class_rq``, ``u_class_rs``
     - ``mcl_classify``
     - opcode decode, seeded hash, index table (``u_table``), tag compare, table access slot, T register
   * - ``u_asm``
     - ``mcl_assembler``
     - assembler word macro (``u_word``), valid, hold, epoch, resync and unconfirmed bits, last counted starts,
       enqueue register
   * - ``u_queue``
     - ``mcl_queue``
     - 16 queue macros (``g_slot[s].u_ram``), head and tail pointers, enqueue stage Q
   * - ``u_retire``
     - ``mcl_retire``
     - ACK context macro (``u_context``) and valid bits, compare units, window, retire mask, records register
   * - ``u_outq``
     - ``mcl_outq``
     - record FIFO of four 64x64 macros (``g_lane[i].u_ram``), empty bypass, output register
   * - ``u_apb``
     - ``mcl_apb``
     - APB3 slave in apb_clk, four-phase request to the core
   * - ``u_regs``
     - ``mcl_regs``
     - register file, seeds, event counters (``mcl_counter``), table access sequencing; from release 1.2 the
       overload thresholds and the high-water marks

In release 1.2 each ``mcl_pair`` compares its lanes' levels with its direction's threshold from ``u_regs``
(``level >= threshold``) in place of the fixed ``level > 9``. ``u_regs`` registers each lane's level once, as a
counter registers its event, before it updates that lane's mark, so the level's long path from the lane receivers
at the west edge ends at a flop. Both changes were put into the routed database of release 1.1 as an ECO.

Macros are reached only through ``mcl_sram_2p_128x64``, ``mcl_sram_2p_64x64`` and ``mcl_sram_1p_256x32``, whose
macro instance is ``u_macro``. Clock gates use ``mcl_icg`` and two-flop synchronizers ``mcl_sync2``.

Pipeline
--------

Edge 0 loads the descriptor register D. Each stage below takes one core cycle and ends at the edge named.

.. list-table::
   :header-rows: 1
   :widths: 8 8 42 42

   * - stage
     - edge
     - request direction
     - response direction
   * - D
     - 1
     - decode, bucket, seed, table address into the macro
     - the same
   * - T
     - 2
     - table data, tag compare, T register (flow, kind, PSN, timestamp)
     - the same
   * - R
     - 3
     - assembler read address at the T flow
     - queue and ACK context read at the T flow, head and tail snapshot
   * - A / C
     - 4
     - assembler word with bypass, next state, assembler write, enqueue register
     - covered bit and latency for each of 16 entries, ACK context with bypass, window register
   * - Q / M
     - 5
     - head and tail from flops, full check, queue write at the tail slot, tail advance
     - rotation by the forwarded head, retire mask to the tail snapshot, head write, records register,
       ACK context write
   * - F / X
     - 6
     - 
     - record FIFO write, or output register directly when the FIFO is empty
   * - O / X
     - 7, 8
     - 
     - record FIFO read, output register

The request direction never holds. The response direction holds from M back to the lane FIFOs while M has more
covered entries than it can retire in the cycle, or while the records register can't be passed on. A held stage
keeps its register, and a held macro read is issued again at the same address, so the data stay valid.

Queue layout
------------

Slot s of a flow (pointer bits 3:0) lies in macro ``g_slot[s]``, bank s mod 4, row s div 4, at the address of the
flow. Head and tail are 5-bit pointers and the occupancy is tail less head. A queue entry and the assembler word
have these fields.

.. list-table::
   :header-rows: 1

   * - bits
     - queue entry
     - assembler word
   * - 63:40
     - last PSN
     - expected PSN E
   * - 39:8
     - first timestamp (a marker: bits 9:8 hold the hold epoch)
     - first timestamp
   * - 7:1
     - packet count (zero for a marker)
     - packet count, zero when no message is open (an unconfirmed flow's use is given below)
   * - 0
     - gap flag
     - gap flag

The ACK context word holds the last covered PSN in bits 63:40 and the last MSN in bits 39:16.

Hold state
----------

Each flow has a held bit, a two-bit hold epoch and a resync bit in flops. A packet ahead of E sets held and
advances the epoch, and the marker carries the new epoch. A marker report, retired or dropped, whose epoch equals
that of a held flow sets resync, and the flow then waits for a First or Only at or ahead of E. A release report
clears held. When it finds the flow held or resynchronizing, it leaves resync set without held, which means that
the hold has ended but its gap flag still goes to the open or next message, because the assembler word is written
only when E advances. At one edge the marker reports act before the packet leaving A and the release acts after
it. A dropped marker takes effect at the second edge after the packet that entered the hold leaves A, so a
packet of that flow right behind it, one cycle later, is still handled as held.

Confirmation state
------------------

Each flow has an unconfirmed bit in flops, read at the T flow with the hold bits, bypassed in the same way and
written with them one cycle after A. While a flow is unconfirmed its open message has one packet at most, because
any packet at E confirms the flow, so the word's packet-count field holds the open bit in bit 0 and the start
count of :doc:`interface`, "Messages", in bits 6:2, and the packet count is read as the open bit alone. Bit 6,
set at 16, enables the new start and stops the count.

The last counted start of each flow is kept in 24 flops beside the word (``counted``, 2,304 flops at
``FLOWS`` of 96). The first start behind E is counted without them, and each later one only if the serial compare
finds it beyond their PSN, so they need no reset. A counted start is written to them from the W register one
cycle after A. They are read at the T flow, and a start still in the W register is taken from there. The packet
right behind the counting one reads too early for either, so its PSN is compared with that of the packet in A at
the same edge (``r_bypass_beyond``). That result is used whenever the packet ahead wrote the word, since every
other write confirms the flow or clears the start count.

The word is also written without advancing E: to count a start behind E, which changes bits 6:2 alone, and to
clear the count when a hold or a First or Only at E - 1 confirms the flow. Both keep the first timestamp, the open
bit and the gap flag, so the open message is left as it is. Such a write is told from an advance by the equality
compares alone, as the queue entry is. A start that is not counted writes nothing. The next packet of the flow
takes the new word from the bypass register, but its PSN compares come from the macro's old word, which holds the
same E.

Interfaces between units
------------------------

Signals named ``*_valid`` are single-cycle qualifiers unless stated. Flow numbers are 7 bits.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - from, to
     - signals
     - meaning
   * - lane to pair
     - ``head_valid``, ``head_word[63:0]``, ``head_prbs``, ``next_prbs``, ``level[4:0]``, ``ready``
     - FIFO head and the PRBS bit of the word behind it, combinational from the core-side read pointer; level is the occupancy seen by the core; ready
       is the synchronized lane-ready level, and while it is low the FIFO reads as empty
   * - pair to lane
     - ``pop``
     - advance the read pointer at this edge
   * - lane to regs
     - ``overflow[1:0]``
     - lost words newly seen by the core in this cycle, 0 to 3; the lane counts words lost at its full FIFO in
       its own clock, and the count passes into core_clk in Gray code through one mcl_sync2 per bit; nothing
       is counted while ready is low
   * - pair to classify
     - ``desc_valid``, ``desc[127:0]``
     - the D register
   * - classify to pair
     - ``hold``, ``bubble``
     - hold: D keeps its value; bubble: D loads empty at this edge
   * - classify to assembler or retire
     - ``t_valid``, ``t_kind[1:0]``, ``t_flow``, ``t_psn[23:0]``, ``t_ts[31:0]``, ``t_msn[23:0]``, ``t_clear``
     - the T register; t_kind is 0 First, 1 Middle, 2 Last, 3 Only on the request side and 1 ACK, 2 NAK,
       3 RNR NAK on the response side; t_clear marks a table-write slot for flow t_flow (t_valid low)
   * - retire to classify
     - ``hold``
     - the response T register and everything behind it hold
   * - regs to classify
     - ``enable``, ``seeds[511:0]``, ``tbl_req``, ``tbl_write``, ``tbl_addr[7:0]``, ``tbl_wdata[31:0]``
     - seed i in bits 8i+7:8i; tbl_req is a level held until done or error
   * - classify to regs
     - ``tbl_done``, ``tbl_error``, ``tbl_rdata[31:0]``
     - one-cycle completion, error for a cancelled response access
   * - assembler to queue
     - ``enq_valid``, ``enq_flow``, ``enq_entry[63:0]``
     - the enqueue register, one entry or marker per cycle
   * - retire to queue
     - ``rd_en``, ``rd_flow``; ``ptr_flow``; ``head_we``, ``head_flow``, ``head_value[4:0]``; ``flush_valid``,
       ``flush_flow``
     - read of all 16 slots (data ``rd_data[1023:0]`` the next cycle, slot s in bits 64s+63:64s), pointer read
       (``head[4:0]``, ``tail[4:0]`` combinational), head write, flush (head takes tail)
   * - retire to assembler
     - ``marker_valid``, ``marker_flow``, ``marker_epoch[1:0]``; ``release_valid``, ``release_flow``
     - registered one cycle after M: the youngest marker retired in a cycle, and a response-table write slot
       (``t_clear``) that left M; both flows come from one register
   * - queue to assembler
     - ``dropped_valid``, ``dropped_flow``, ``dropped_epoch[1:0]``
     - a marker dropped at a full queue, registered one cycle after Q
   * - retire to outq
     - ``rr_valid``, ``rr_mask[3:0]``, ``rr_data[255:0]``; back ``rr_ready``
     - the records register, taken when both are high; rr_ready does not depend on rr_valid
   * - units to regs
     - event pulses named after the counters
     - one count per cycle, except ``records`` (0 to 4) and the lanes' ``overflow`` (0 to 3)
   * - apb to regs
     - ``req``, ``req_write``, ``req_addr[11:2]``, ``req_wdata[31:0]``; back ``ack``, ``ack_error``,
       ``ack_rdata[31:0]``, ``core_ready``
     - four-phase handshake: req rises with the other fields stable, ack rises with the result, req falls,
       ack falls; req and core_ready pass mcl_sync2 into the receiving clock

Enqueue against retirement of one flow in one cycle: the enqueue reads the head before that cycle's retirement,
so the queue looks fuller for one cycle, and the retirement uses its own tail snapshot, so it never retires the
entry being written. Two acknowledgements of one flow in consecutive cycles: the second is masked from the head
that the first writes (the forwarding register), and its ACK context read takes the words of both
acknowledgements ahead of it, the younger first.
