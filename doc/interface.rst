Interface
=========

The engine takes packet descriptors of one monitored 400G RoCEv2 link on four source-synchronous lanes, follows
the messages of up to ``FLOWS`` watched reliable-connection flows, and writes one 64-bit latency record for every
message that an acknowledgement completes. This page gives everything that is seen at the ports and registers.
Times are in core_clk cycles unless stated.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     - 
     - core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - async
     - core and lane reset, active low
   * - ``fa0_clk``, ``fa1_clk``
     - in
     - 
     - forwarded clocks of the request lanes, 800 MHz, data on both edges
   * - ``fa0_data[31:0]``, ``fa0_frame``
     - in
     - fa0_clk
     - request lane 0, descriptor bits 63:0
   * - ``fa1_data[31:0]``, ``fa1_frame``
     - in
     - fa1_clk
     - request lane 1, descriptor bits 127:64
   * - ``fb0_clk``, ``fb0_data[31:0]``, ``fb0_frame``
     - in
     - fb0_clk
     - response lane 0, as fa0
   * - ``fb1_clk``, ``fb1_data[31:0]``, ``fb1_frame``
     - in
     - fb1_clk
     - response lane 1, as fa1
   * - ``rec_valid``
     - out
     - core_clk
     - a transfer of up to four records is offered
   * - ``rec_ready``
     - in
     - core_clk
     - the sink takes the transfer at this edge
   * - ``rec_mask[3:0]``
     - out
     - core_clk
     - bit i set when record i of the transfer is valid
   * - ``rec_data[255:0]``
     - out
     - core_clk
     - record i in bits 64i+63 to 64i
   * - ``apb_clk``
     - in
     - 
     - APB clock, 100 MHz
   * - ``apb_rst_n``
     - in
     - async
     - APB bridge reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - apb_clk
     - APB3 control
   * - ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - apb_clk
     - byte address (bits 1:0 ignored) and write data
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - apb_clk
     - APB3 response
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - scan shift enable and test mode, both low in operation
   * - ``scan_in[12:0]``, ``scan_out[12:0]``
     - in, out
     - 
     - scan chains (13)

Descriptors and lanes
---------------------

A descriptor has 128 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:96
     - timestamp, in the parser's time units
   * - 95:72
     - destination QP
   * - 71:48
     - PSN
   * - 47:40
     - BTH opcode
   * - 39
     - AckReq
   * - 38:31
     - AETH syndrome
   * - 30:7
     - MSN
   * - 6:0
     - reserved, ignored

Each lane carries one 64-bit half of a descriptor in one clock period of its forwarded clock, in two beats.
Beat A is launched after the rising edge and is sampled at the following falling edge. Beat B is launched after
the falling edge and is sampled at the next rising edge. Data change between 281 ps and 344 ps after the edge
that launches them, so each beat is centred on the edge that samples it.

.. list-table::
   :header-rows: 1

   * - lane
     - beat A data
     - beat B data
   * - 0 (``fa0``, ``fb0``)
     - descriptor bits 31:0
     - descriptor bits 63:32
   * - 1 (``fa1``, ``fb1``)
     - descriptor bits 95:64
     - descriptor bits 127:96

The frame bit in beat A marks a valid word. In beat B of a valid word it carries one bit of a PRBS7 sequence,
b(n) = b(n-6) xor b(n-7), which advances once per descriptor of the direction and is the same on both lanes of
the direction. The sender may start the sequence in any nonzero state. A word whose beat A frame bit is low is
idle and is not stored. A lane delivers at most one word per forwarded-clock period.

Lane alignment
~~~~~~~~~~~~~~

Each lane keeps the last seven PRBS bits of the words it has delivered as a window, the newest bit in bit 0. The
window of a word is the one that ends with that word's own bit. The first six words after a lane leaves reset only
fill the window and are discarded. From the eighth word on, the lane predicts each word's bit from the window of
the word before it and counts a sequence error (``SEQ_ERR``) when it differs.

The pairing stage of a direction joins the words at the heads of its two lane FIFOs into a descriptor only when
their windows are equal. When lane 1's window equals lane 0's window advanced by d words, for d from 1 to 15, lane
0 is behind and its head word is discarded. In the mirror case lane 1's head is discarded. With no match within 15
words, both heads are discarded. Every cycle with such a discard counts one pairing error (``RQ_PAIR_ERR``,
``RS_PAIR_ERR``). Two lanes that leave reset at different words are aligned before their first descriptor. A
direction that lost or gained a word on one lane is realigned once the windows no longer hold the slip, seven words
later. Until then, because each word carries a single PRBS bit, a window that holds the slip can agree with the
other lane's by chance, and a few descriptors can be joined from two different packets. The pairing error count
shows every such event. A joined descriptor takes its QP, and so its flow, from lane 1's packet and is handled as a
packet of that flow. It can cost the flow the records of its next 16 messages, or of one round trip beyond the
messages in flight, and the flow records again without software, as "Messages" and "Acknowledgements" state. An
offset of more than 15 words follows only a stopped lane clock and is cleared by the lane reset bit.

Overload
~~~~~~~~

Each lane FIFO holds 16 words. The level of a lane is the number of words in its FIFO as seen by the core, from 0
to 16, and it reads 0 while the lane is not ready. A lane whose level is equal to or above its direction's overload
threshold (``RQ_THRESHOLD`` or ``RS_THRESHOLD``, 10 after rst_n) is above the threshold. When both lanes of a
direction have a word at their heads with equal windows and either lane is above the threshold, the pairing stage
discards the pair in each cycle in which the descriptor register can't take it, so both halves of a descriptor are
dropped together. A lane above the threshold whose partner has no word ready to pair (empty, or still filling its
window after a reset), or whose head is kept waiting by a realignment discard on the partner, loses its head in
each such cycle. Each discarded word counts in the lane's ``DROPS`` counter. If a FIFO is full when a word arrives,
the word is lost and counts one in the lane's ``OVERFLOW`` counter, so a run of n lost words counts n. The lane
counts its lost words on its own clock and the count reaches the core through Gray-coded synchronizers, so each
loss is counted a few core cycles after it happens. Nothing is counted while the lane reads not ready, and a word
lost before the core sees the lane ready is counted once it does. The request direction never holds, so only the
response direction, held by retirement or by ``rec_ready``, reaches the threshold in operation.

The threshold field is 5 bits wide and holds any value written to it. Values from 3 to 11 are the working range,
in which a direction that is not held discards nothing and a held one discards whole pairs only.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - threshold
     - discard
   * - 0, 1 or 2
     - Not to be used. 0 acts as 1. The two lanes of a direction reach the core through separate synchronizers,
       so one lane's word is often seen a cycle or two before its partner's. At these values that word can be
       discarded as a lane above the threshold whose partner has no word ready. A direction that is not held can
       lose any share of its descriptors, all of them at 0 or 1. A word discarded alone counts in ``DROPS``, and
       its partner, discarded to realign, in the pairing error count.
   * - 3 to 11
     - A lane is above the threshold from that many words on.
   * - 12 to 16
     - A lane is above the threshold from that many words on, but a held direction can fill a FIFO before the
       discard begins, as below. 16 puts a lane above the threshold only when its FIFO is full.
   * - 17 to 31
     - No lane is ever above the threshold. The overload discard is off, and a held direction fills its FIFOs.

The level lags the FIFO by the pointer synchronizers, so words keep arriving after a lane crosses the threshold as
the core sees it, about 5 words at the highest lane rate. The lane judges its FIFO full from a read pointer that
lags the core's, so a word can be lost while the level and ``HIGH_WATER`` stay below 16. At 11 or below they find
room. From 12 on, a held direction can fill its FIFOs, and words that arrive at a full FIFO are lost on each lane
on its own and counted in ``OVERFLOW`` as described above. The lanes then disagree, so pairing errors follow, and
until the realignment some descriptors can be joined from the halves of two packets, as after any slip.

A threshold write performed in core cycle t is used by the discard decisions from cycle t + 1 on, and the decisions
up to cycle t use the old value. Each discard is decided and done in one cycle, so no decision made with the old
value is still pending when the new value applies.

The high-water mark of a lane (``HIGH_WATER``) is the highest level seen by the core since rst_n or the last
counter clear. It follows the counters' rule. A level seen in core cycle t is in the mark from cycle t + 2 on, as
an event seen in cycle t is in its counter. A clear performed in cycle t sets the marks to 0 and drops the levels
seen in cycles t and t + 1, so the first level taken after it is the one of cycle t + 2. A lane reset bit written
in cycle t leaves the marks as they are, and its lanes read level 0 from cycle t + 3 on, so a clear in the same
write leaves each mark at the level of cycle t + 2.

Classification
--------------

The destination QP is looked up in the direction's index table. The entry address is formed from the QP and a
seed chosen by software.

.. code-block:: text

   bucket  = QP[13:8] ^ QP[19:14] ^ {2'b00, QP[23:20]}            6 bits
   address = QP[7:0] ^ QP[15:8] ^ QP[23:16] ^ SEED[bucket]        8 bits

An entry is ``{valid, flow[6:0], QP[23:0]}`` in bits 31, 30:24 and 23:0. A lookup hits when the entry is valid,
its QP equals the descriptor's and its flow is below ``FLOWS``. Any other lookup, and every lookup while the
direction's enable bit in ``CTRL`` is clear, is a miss and is counted in ``RQ_MISS`` or ``RS_MISS``. Software
picks the seeds bucket by bucket, largest bucket first, so that all its QPs land on distinct addresses. A seed
moves a whole bucket by the same offset, so two QPs with equal bucket and equal address before the seed can never
be watched together in one direction, and a set that puts many QPs in a few buckets may have no placement at all.
QPs that differ only in bits 13:0 never form such a pair. A set of 128 QPs spread over many buckets, or any run
of consecutive QPs, places easily, because each bucket then holds few QPs or QPs with distinct low bytes.

Opcodes are decoded only for the RC transport (opcode bits 7:5 equal to zero).

.. list-table::
   :header-rows: 1

   * - opcode
     - direction
     - kind
   * - 0x00, 0x06
     - request
     - First (SEND, RDMA WRITE)
   * - 0x01, 0x07
     - request
     - Middle
   * - 0x02, 0x03, 0x08, 0x09
     - request
     - Last (with and without immediate)
   * - 0x04, 0x05, 0x0A, 0x0B
     - request
     - Only (with and without immediate)
   * - 0x11, syndrome bits 6:5 = 00
     - response
     - ACK, covers its PSN
   * - 0x11, syndrome bits 6:5 = 01
     - response
     - RNR NAK, covers its PSN less one
   * - 0x11, syndrome bits 6:5 = 11
     - response
     - NAK, covers its PSN less one

A hit with any other opcode, or with syndrome bits 6:5 equal to 10, is ignored and counted in ``RQ_OTHER`` or
``RS_OTHER``. All PSN comparisons are in 24-bit serial order: a is behind b when (b - a) mod 2^24 lies in
1 to 2^23 - 1, and ahead of b when it lies in 2^23 + 1 to 2^24 - 1. A request PSN exactly 2^23 away from the
expected PSN is handled as behind it.

Messages
--------

Each flow keeps an expected PSN E, an open message (first timestamp, packet count, gap flag), a hold state, a
start count and the last start counted. After reset, and after a request-table write that names the flow, the
flow is empty: it has no E and no open message. A flow that takes E from a First or Only while it is empty or
resynchronizing (below), or that starts again (third row), is unconfirmed with a start count of 0. It is
confirmed, and its start count cleared, by the next packet of the flow exactly at E, by the start of a hold, or by
a First or Only at E - 1, which repeats the packet that set E. While unconfirmed it counts a First or Only that
arrives behind E, other than at E - 1, when it is the first or its PSN lies beyond the last start counted, up
to 16. Request packets are handled in arrival order, and the first row below that applies gives the action.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - condition
     - action
   * - flow empty, First or Only
     - E becomes PSN + 1 and the flow is unconfirmed. A First opens a message with its timestamp and a count of
       one. An Only queues a message of one packet.
   * - flow empty, Middle or Last
     - ignored, counted in ``IGNORED``
   * - flow unconfirmed with a start count of 16, First or Only, PSN neither E nor E - 1
     - the flow starts again at this packet as an empty flow does. A message still open is abandoned
       (``ABANDONED``). Counted in ``RETRANS`` when the PSN is behind E and in ``GAPS`` when it is ahead. No
       hold starts and no marker is queued.
   * - PSN behind E
     - a retransmission, ignored and counted in ``RETRANS``. On an unconfirmed flow a First or Only at E - 1
       confirms the flow, and one at any other PSN that is counted becomes the last counted start. Neither
       changes the open message, which is queued at its Last or abandoned as the other rows give.
   * - flow resynchronizing, First or Only
     - the flow starts again at this packet as an empty flow does, and the new message gets its gap flag. A
       message still open is abandoned (``ABANDONED``).
   * - flow resynchronizing, Middle or Last
     - ignored, counted in ``IGNORED``
   * - PSN ahead of E, not held
     - the flow holds at E, and an unconfirmed flow is confirmed. The open message, or the next one if none is
       open, gets its gap flag. A marker carrying E and the hold number is queued. Counted in ``GAPS``. The
       packet is ignored.
   * - PSN ahead of E, held
     - ignored, counted in ``IGNORED``
   * - PSN equal to E
     - the hold ends and an unconfirmed flow is confirmed. E becomes PSN + 1. A First opens a message, a Middle
       adds one to the packet count (saturating at 127), a Last queues the message with the packet count plus
       one, an Only queues a message of one packet. A First or Only while a message is open abandons that message
       (``ABANDONED``). A Middle or Last with no open message is ignored (``IGNORED``).

A queued message holds its last PSN, first timestamp, packet count and gap flag, and is counted in
``MESSAGES``. When the flow's queue already holds 16 entries, the message or marker is dropped and counted in
``QFULL``. A dropped marker could never release its hold, so the flow resynchronizes, as below, from the second
cycle after the packet that started the hold. A packet of the flow in the very next cycle is still handled as
held.

A marker is retired like a message by an acknowledgement that covers its PSN, but gives no record. If the flow is
still held at that marker's hold, the responder has received E although the engine never saw it, so the flow
resynchronizes. It ignores every packet behind E and every Middle and Last, and starts again at the next First or
Only at or ahead of E, as the table gives. A marker whose hold has already ended does nothing.

An unconfirmed flow is not yet sure of its E, which may come from a descriptor that was not the flow's own (see
below). Until its start count reaches 16 it is handled as a confirmed flow. A go-back-N, RNR NAK or timeout resend
from behind E repeats PSNs of the messages in flight before E - 1, and a counted start lies beyond every start
counted before it, so resends count at most one start for each of those messages, however often they are cut
short and begin again. While the flow has at most 16 messages in flight, the number that its queue holds, resends
count at most 15 and never start the flow again. Their packets are retransmissions, so no message is queued twice,
recorded out of PSN order or timed from its resend. With more than 16 messages in flight resends can count 16, and
the next First or Only at any PSN but E and E - 1 then starts the flow again, so messages resent from there on can
be queued twice.

A descriptor joined from two packets (see "Lane alignment") that reaches an empty or resynchronizing flow, or an
unconfirmed flow with a start count of 16, can set an E that is not the flow's own. When that E lies ahead of the
flow's own PSNs, the flow's next First and Only packets are behind it, unless the flow's PSNs reach E first. Each
that lies beyond the ones before it is counted, so the flow's next 16 new messages count as retransmissions and
give no record, and the next First or Only after them starts the flow again at its own PSN. That message and every
later one gives its record when it is acknowledged. The flow's own resends in that window count nothing and delay
the new start by as many packets. A message that a joined First opened stays open and is abandoned at that new
start. A joined message queued ahead of the flow's own PSNs gives no record, because the acknowledgement of the
first message queued after it passes it over (see "Acknowledgements"). When the joined E lies behind the flow's
own PSNs, the flow's next packet is ahead of it and starts a hold at the joined E, which nothing resends. The
flow's next acknowledgement retires the marker, and the flow resynchronizes and starts again at its next First or
Only, so it can lose the messages of one round trip beyond those in flight. A joined message queued behind the
flow's own PSNs is retired by that acknowledgement and gives a record of its own. On any other flow a joined
descriptor behind E counts in ``RETRANS``, and one ahead of E starts a hold that the flow's next packet at E ends.

A marker names its hold by a two-bit hold number, so a flow that enters a fifth hold while the markers of four
earlier holds are still queued can take an old marker for its own and resynchronize early. That needs four losses
of one flow within one round trip with the acknowledgements stalled. A request-table write keeps the flow's hold
number.

A response-table write that names the flow empties its queue, markers included, so it also ends a hold or a
resynchronization. The next request at E then continues the flow, and a packet ahead of E starts a new hold.

Acknowledgements
----------------

Each flow keeps an ACK context, the last covered PSN and the last MSN, which is empty after reset and after a
response-table write that names the flow. An ACK, NAK or RNR NAK of the flow is counted in ``ACKS`` or ``NAKS``
and covers PSN c (its PSN, or its PSN less one for the NAK kinds).

A queued entry is covered when its last PSN is at or behind c. An entry that is not covered is passed over when the
entry queued right after it in the flow's queue is covered. Entries lie in PSN order in normal traffic, so none is
passed over. An entry out of that order comes from a descriptor joined from two packets or from an unconfirmed flow
that started again behind E.

If the context is not empty and c is behind the context's last covered PSN, the acknowledgement is stale, unless it
covers or passes over the entry at the head of the flow's queue. A stale acknowledgement is counted in ``STALE``
and changes nothing. Any other retires the run of covered and passed-over entries from the head of the queue,
oldest first, up to four in each cycle. An acknowledgement that retires k entries therefore takes ceil(k/4) cycles,
at least one, and holds the response direction behind it for ceil(k/4) - 1 cycles. Entries queued after the
acknowledgement's queue read are not retired by it. Its queue read happens when it leaves the table stage, so one
that waits there behind a hold reads the queue late. The context then takes c and the MSN. When the context was not
empty and the MSN advanced by a number other than the count of messages retired and not passed over, ``MSN_ERR``
counts it. An acknowledgement behind the context that covers or passes over the head entry shows that the context
is wrong, so its MSN is not checked, and later acknowledgements are judged against the context that it writes.

Every retired message gives one record, in retirement order, except a passed-over one, which gives none. A
passed-over marker is retired like any other marker. A message can be queued after the acknowledgement that covers
it has passed, when a resend completes it at the tap after that acknowledgement (a timeout resend that races the
acknowledgement, a resend taken by an empty or resynchronizing flow, or one that starts an unconfirmed flow again).
It is then retired by the next acknowledgement that covers it and is not stale, its record measures from the last
transmission of its First or Only that the engine took, and that acknowledgement usually counts in ``MSN_ERR`` too.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:32
     - latency: the acknowledgement's timestamp less the message's first timestamp, modulo 2^32
   * - 31:25
     - flow
   * - 24:18
     - packet count, saturating at 127
   * - 17
     - gap flag: a packet of the message was missed and the flow held
   * - 16:15
     - kind of the acknowledgement: 1 ACK, 2 NAK, 3 RNR NAK
   * - 14:0
     - last PSN, bits 14:0

An acknowledgement joined from two packets (see "Lane alignment") can carry a cover far ahead of its flow's PSNs.
It retires the entries of the flow that it covers, each message with its record, and the context takes its cover,
so the flow's next acknowledgements are behind the context. Those that neither cover nor pass over the head entry
are stale. The first that covers the flow's oldest queued message retires it with its record and replaces the
context, and every message of the flow acknowledged after it gives its record. A stale acknowledgement that
covers a late marker at the head of the queue replaces the context in the same way.

Records and output
------------------

The records of one retirement cycle form one transfer, record 0 first and oldest, with ``rec_mask`` marking those
present and zeros in the others. Records are packed from record 0, so the mask is 0001, 0011, 0111 or 1111, and a
cycle that retires only markers and passed-over messages makes no transfer. A transfer is taken at a rising edge of
core_clk with ``rec_valid`` and ``rec_ready`` both high. ``rec_valid``, ``rec_mask`` and ``rec_data`` stay
unchanged while ``rec_valid`` is high and ``rec_ready`` is low. Transfers leave in the order of the
acknowledgements that made them. A record FIFO of 64 transfers absorbs back-pressure, and ``STALL`` counts the
cycles with ``rec_valid`` high and ``rec_ready`` low. When the FIFO is full, retirement holds, and the response
direction fills its lane FIFOs up to the overload threshold.

A descriptor enters the descriptor register at most one lane clock period plus five core cycles after the rising
lane clock edge that samples beat B of the later of its two words, when its direction is not held and its lane
FIFOs held no earlier words. The first transfer of an acknowledgement is offered at most 9 cycles after its
descriptor enters the descriptor register when ``rec_ready`` is high, the record FIFO is empty, and the
acknowledgements and index-table access ahead of it in the direction add at most three cycles of holds, such as
one that retires 16 entries.

A request and an acknowledgement of one flow that reach their descriptor registers within eight core cycles of
each other may be handled in either order: the enqueue may land before or after the acknowledgement's queue read,
and a marker retired in that window may release the hold before or after the request is handled. At larger
distances the earlier one is handled first.

Registers
---------

Registers are 32 bits wide, at byte addresses. Fields not listed read as zero and ignore writes, and writes to
read-only registers are ignored without an error. An access to an
address not listed ends with ``apb_pslverr`` high and no effect.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 64

   * - address
     - name
     - access
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x4D434C31
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 request lookup enable, bit 1 response lookup enable, bit 2 request lane reset, bit 3 response lane
       reset, bit 8 counter clear (writing 1 clears every counter, reads as 0)
   * - 0x008
     - ``STATUS``
     - RO
     - bits 3:0 lane ready for fa0, fa1, fb0, fb1; bit 4 request lanes aligned; bit 5 response lanes aligned
       (set when a descriptor is joined, cleared by a realignment discard or when either lane is not ready)
   * - 0x00C
     - ``PARAM``
     - RO
     - ``FLOWS``
   * - 0x010
     - ``RQ_THRESHOLD``
     - RW
     - bits 4:0 overload threshold of the request lanes, in words (10 after rst_n)
   * - 0x014
     - ``RS_THRESHOLD``
     - RW
     - bits 4:0 overload threshold of the response lanes, in words (10 after rst_n)
   * - 0x018
     - ``HIGH_WATER``
     - RO
     - high-water marks of lanes fa0, fa1, fb0 and fb1 in bits 4:0, 12:8, 20:16 and 28:24, each from 0 to 16
   * - 0x040 + 4n
     - counters
     - RO
     - 32-bit event counters, table below, wrapping at 2^32
   * - 0x100 + 4i
     - ``RQ_SEED[i]``
     - RW
     - request seed i (bits 7:0), i from 0 to 63
   * - 0x200 + 4i
     - ``RS_SEED[i]``
     - RW
     - response seed i (bits 7:0)
   * - 0x400 + 4i
     - ``RQ_TABLE[i]``
     - RW
     - request index-table entry i, i from 0 to 255
   * - 0x800 + 4i
     - ``RS_TABLE[i]``
     - RW
     - response index-table entry i

Release 1.1 has neither the thresholds nor the high-water marks. Its threshold is fixed at 10, and accesses to
0x010, 0x014 and 0x018 end with ``apb_pslverr`` high as for any address not listed.

``CTRL``, the seeds, the counters and the high-water marks are cleared by rst_n, and both thresholds are set to 10. The index tables are not reset, so software writes
every entry, or every entry it uses and the rest invalid, before it sets a lookup enable. A lane reset bit holds
both lanes of its direction in reset and flushes both FIFOs while it is set.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - n
     - name
     - counts
   * - 0-3
     - ``WORDS``
     - words taken from the lane's FIFO by the pairing stage, the six that fill the window included, for lanes
       fa0, fa1, fb0, fb1
   * - 4-7
     - ``SEQ_ERR``
     - PRBS sequence errors, per lane, counted as the word is taken
   * - 8-11
     - ``DROPS``
     - words discarded above the overload threshold, per lane
   * - 12-15
     - ``OVERFLOW``
     - words lost at a full lane FIFO, per lane
   * - 16, 17
     - ``RQ_PAIR_ERR``, ``RS_PAIR_ERR``
     - cycles in which words were discarded to realign a direction's lanes
   * - 18, 19
     - ``RQ_MISS``, ``RS_MISS``
     - descriptors that missed the index table
   * - 20, 21
     - ``RQ_OTHER``, ``RS_OTHER``
     - descriptors that hit with an opcode not handled
   * - 22
     - ``MESSAGES``
     - messages queued
   * - 23
     - ``GAPS``
     - holds entered, and First or Only packets ahead of E that start an unconfirmed flow again
   * - 24
     - ``RETRANS``
     - request packets behind the expected PSN
   * - 25
     - ``IGNORED``
     - other request packets ignored
   * - 26
     - ``ABANDONED``
     - open messages abandoned
   * - 27
     - ``QFULL``
     - messages and markers dropped at a full queue
   * - 28
     - ``ACKS``
     - ACKs
   * - 29
     - ``NAKS``
     - NAKs and RNR NAKs
   * - 30
     - ``STALE``
     - stale acknowledgements
   * - 31
     - ``MSN_ERR``
     - MSN advances that differ from the messages retired and not passed over
   * - 32
     - ``RECORDS``
     - records sent
   * - 33
     - ``STALL``
     - cycles with rec_valid high and rec_ready low

An event seen in core cycle t is in its counter from cycle t + 2 on. A clear performed in cycle t sets every
counter to 0 and drops the events of cycles t and t + 1, so the first event counted after it is one of cycle t + 2.
A counter read returns its value in the core cycle in which the access is performed.

APB accesses
~~~~~~~~~~~~

The bridge runs in apb_clk and passes each access to the core by a four-phase handshake. The access phase lasts
several apb_clk cycles (``apb_pready`` low). Register and seed accesses take effect in the core cycle in which they
are performed. An index-table access waits for a cycle in which its direction's descriptor register is empty, or
forces one by holding the lanes for one cycle after 16 cycles of waiting, so no descriptor waits for it. Lookups
before that cycle use the old entry and lookups after it the new one. A request-table write empties the flow named
in the written entry (bits 30:24, whatever the valid bit), and a response-table write clears that flow's ACK
context, empties its queue without records and ends a hold of the flow, each in the cycle it takes. Seeds take
effect for the next lookup.

A response-table access that finds no cycle within 64 cycles, because retirement is held by ``rec_ready``, is
cancelled. It ends with ``apb_pslverr`` high and no effect, and software retries it.

To move flow f from QP A to QP B, software writes the request entry of A invalid with flow f, then the response
entry of A invalid with flow f, then the response entry of B, then the request entry of B. Messages of A still
queued at the second write give no record. Writing the response entry of B last would empty the queue of
messages that B had already sent.

Resets
------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n``
     - Resets the core and all four lanes. Lane FIFOs are emptied and their words lost, every flow becomes empty
       with an empty queue and ACK context, counters, seeds and ``CTRL`` clear. ``rec_valid`` is low from the
       third core_clk edge after rst_n falls until the reset ends, and records not yet taken are lost. An
       APB access started while the core is in reset ends with ``apb_pslverr`` high and no effect. One in
       progress when rst_n falls ends either normally, having taken effect, or with ``apb_pslverr``, and an
       index-table write that ends so may or may not have taken effect. After rst_n rises, accesses that start
       within four apb_clk cycles may still end with ``apb_pslverr`` and no effect. A lane
       whose clock is stopped during the reset stays empty until its clock runs again.
   * - ``apb_rst_n``
     - Resets the bridge alone. An access in progress is abandoned by the master. Its write takes effect if the
       core had already received it and not otherwise, and software can't tell which. The core and lanes go on
       undisturbed. An access that starts in the first apb_clk cycle after apb_rst_n rises completes normally.
   * - lane reset bit
     - Holds both lanes of the direction in reset and empties both FIFOs. Descriptors in the core go on. After
       the bit clears, each lane discards its first six words and the two are realigned.

Each lane leaves reset on its own clock, at most three of its cycles after the reset ends, and the core sees it
ready (``STATUS``) at most three core cycles later. Words that arrive before then are not stored.
