Protocol models
===============

Two Murphi models check the engine's protocol alongside its RTL. ``model/message.m`` follows the message rules
of one watched flow between a requester, the tap and a responder. ``model/pipeline.m`` follows the request and
response pipelines cycle by cycle, with the queue, the pointer flops, the assembler word, the ACK context and
their valid bits. Both are checked with rumur by ``make model``, which runs outside CI. Each run is listed in
``model/model.mk`` and checked by ``model/check.sh``. The script sets the run's constants in a copy of the model
under ``build/model/``, builds the verifier with ``cc -O2 -mcx16``, runs it on four threads and requires either a
pass or the named counterexample. A run that is still going after five minutes fails.

Message model
-------------

One flow carries four request PSNs in two messages, followed by two Only probes. The first message is one, two
or three packets long, so an Only, a First and Last, and a First, Middle and Last all occur. The requester
sends in order, resends by go-back-N after a NAK or an RNR NAK, and times out at any moment, spurious timeouts
included. A packet can be lost before the tap (neither the engine nor the responder sees it) or only at the tap
(the responder takes it), at most twice in a run, and the responder can refuse one packet with an RNR NAK. The
responder sends cumulative ACKs at any PSN it has taken, NAKs one PSN short, re-acknowledges duplicates, and its
responses pass the tap as they leave and reach the requester later, two at most in flight. A response never
meets in the engine the request that it answers, because the round trip through the responder is far longer
than the pipelines. Because the model takes every order of requests and responses at the tap, it also covers
the freedom that :doc:`interface` gives to a request and an acknowledgement of one flow within eight cycles of
each other.

The engine follows the Messages and Acknowledgements sections of :doc:`interface` with a queue of two entries.
These are the rules that the default run checks:

* The flow starts empty and takes its first First or Only at any PSN, which leaves it unconfirmed until a packet
  arrives exactly at E, a hold starts or a First or Only arrives at E - 1. A packet behind E is a retransmission
  and is ignored.
* A packet ahead of E holds the flow and confirms it. The open message, or the next one if none is open, gets
  the gap flag, and a marker carrying E and the hold number is queued.
* An unconfirmed flow counts a First or Only that arrives behind E, other than at E - 1, when its count is 0 or
  the packet lies beyond the last start it counted. The flow keeps that start beside its open message, and a
  counted start leaves the open message (first timestamp, packet count and gap flag) as it is, so the message
  is queued at its Last as on a confirmed flow. The count stops at the limit ``LIMIT``. A First or Only at
  E - 1 repeats the start that set E and confirms the flow. Below the limit the two rules above apply to it
  unchanged. At the limit a First or Only at any PSN other than E and E - 1 starts the flow again, as an empty
  flow starts, with no hold and no gap flag. It abandons the open message and clears the count.
* A marker retired while its hold lasts resynchronizes the flow. A marker dropped at a full queue
  resynchronizes it at once. A marker whose hold has ended does nothing.
* A resynchronizing flow ignores Middles, Lasts and every packet behind E. It starts again, unconfirmed, at the
  next First or Only at or ahead of E, which abandons the open message and starts a message with the gap flag.
* An entry that an acknowledgement does not cover is passed over, without a record, when the entry queued right
  after it is covered.
* An acknowledgement behind the context's covered PSN is stale and changes nothing, unless it covers or passes
  over the entry at the head of the queue. Any other retires the run of covered and passed-over entries from the
  head, oldest first, and the context takes its PSN.
* A message that is queued from a resend after the acknowledgement that covered it has passed is retired, with
  a record, by the next acknowledgement that covers it.

The limit is the depth of the flow's queue, two in the model and 16 in the RTL. A go-back-N, RNR NAK or timeout
resend repeats the PSNs of the messages in flight, and the starts that a flow counts lie behind E - 1, each beyond
the one before. With no more messages in flight than the queue holds, the flow's own packets therefore count at
most one start fewer than the limit, however often a resend is cut short by the next one or loses E - 1 at the
tap. The model's requester has at most two messages in flight (the probes go only when nothing is outstanding),
so with two slots its resends count at most one start, as 16 messages in flight count at most 15 in the RTL. The
invariant ``own starts stay below the limit`` checks this in every run with a limit of two.

The default run's requester times out at any moment, so its resends are cut short and follow one another.
``STACKED_RESENDS`` false lets the tap miss the First or Only that would take the count of an unconfirmed flow,
whose E came from its own PSNs, to the limit. With two slots the invariant shows that this never happens, so the
setting changes nothing there, and some runs of single rules keep it. In the runs with one queue slot the limit is one and two messages can be in flight, so the tap there misses every First or Only that
the flow would count.

Two runs add one descriptor joined from two packets (see "Lane alignment" in :doc:`interface`), which neither the
requester nor the responder sees. In ``message-joined-request`` it is a request of any kind at PSN -2 or 7, which
stand for PSNs behind and ahead of all the flow's own in serial order. The flow has four messages, so after a join
at 7 before the first of them it counts two, starts again at the third and must give the records of the third
and fourth. In ``message-joined-ack`` it is an acknowledgement that covers every entry (cover 9) or none (cover
-2). Both runs leave out the RNR NAK to stay within the time limit.

In one run (``message-release``) software also writes the flow's response-table entry once, at any moment. The
write empties the queue without records, clears the context and ends a hold or a resynchronization, and the
gap flag then goes to the open or next message, as in the RTL. The flow waits at an E that the responder may
already have taken, so from then on the checks treat E as missed at the tap.

In another run (``message-request-write``) software writes the flow's request-table entry once, at any moment.
The write empties the flow, so E, the open message, a hold or resynchronization and the count are gone, and it
leaves the queue, the context and the hold number, as in the RTL. The flow then takes its next First or Only
at any PSN, which can be a resend of a message already queued. The messages in flight at the write (sent and
not yet acknowledged to the requester) are therefore checked only for the PSN range of their records and may be
queued twice. A message that is sent after the write is checked in full. This run and ``message-release`` leave
out the RNR NAK to stay within the time limit.

The checks are these.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - rule
   * - ownership
     - A message is queued at most once and gives at most one record. When the first acknowledgement that
       covers a message leaves the tap, stale or not, the message has a record if the engine saw every packet
       of it and none of the following applies: a packet at or before its last PSN was missed at the tap, it was
       dropped at a full queue or emptied by a response-table write, a resynchronizing flow ignored one of its
       packets at or ahead of E, a resynchronizing flow started again past it, a hold at a PSN that the
       responder already had ignored one of its packets, it was in flight when a request descriptor was joined
       or a request-table write was made, its First or Only arrived behind an E that came from a joined
       descriptor while the count was below the limit, or it lies before the first First or Only of its own at
       which the flow started. A message that an unconfirmed flow abandons or passes over when it starts again
       is not excused.
   * - data
     - A record's last PSN is that of its message's Last or Only, and its packet count is the number of the
       message's packets. Its timestamp is that of the first transmission of its First or Only that the engine
       took, and it is made by the acknowledgement that completed the message, except for a late message
       (below).
   * - gap flag
     - A record has the gap flag exactly when a hold began while its message was open or next (at E), a
       resynchronizing flow started with it, or a response-table write ended a hold while it was open or next.
   * - counted start
     - In every run with two slots that must pass, some record is that of a message inside which the flow counted a start, a
       First or Only behind E that arrived while the message was open (cover). Such a record must pass the
       data and gap flag checks like any other. rumur reports a cover that is never reached as an error.
   * - disturbed
     - A message in flight when a request descriptor was joined or the request-table entry was written is
       checked only for the PSN range of its record and may be queued twice. A joined message ahead of the
       flow's PSNs gives no record. Every message after the ``LIMIT`` First or Only packets that a
       joined E costs is held to the ownership check, so the flow must record again after the limit.
   * - order
     - Records leave in PSN order, and an acknowledgement that retires leaves no entry it covers.
   * - expected states
     - A First or Only never arrives at E with a message open, and a Middle or Last never arrives at E with none
       open, unless the flow is empty or resynchronizing.
   * - count
     - With a limit of two or more, an unconfirmed flow whose E came from its own PSNs counts fewer starts than
       the limit (invariant).
   * - deadlock
     - From every state the flow can return to a state in which the requester has nothing outstanding, its
       queue has room and the next fresh First or Only will be taken, because the flow is empty or
       resynchronizing, or E is the next PSN to be sent (liveness). An unconfirmed flow whose E came from a
       joined descriptor also counts, because it starts again after ``LIMIT`` more First or Only packets, which
       the model may not have left to send. The disturbed check covers the records after it.

A late message is one queued after an acknowledgement that covers it has passed the tap. The model marks such
an entry when it is queued, and the data check lets only a marked entry give a record after the completing
acknowledgement. A record that comes late for any other reason still fails. The allowance states the
specification's behaviour, which is to record the message from the timestamp the engine holds to the next
acknowledgement, usually the responder's duplicate. ``message-no-late-record`` shows the trace when it is
removed.

Pipeline model
--------------

The model is scaled to two flows, four queue slots a flow (16 in the design), 3-bit head and tail pointers (5
bits) and two retirements a cycle (four), so an ACK that retires k entries must leave M after ceil(k/2) cycles.
Each cycle one descriptor may enter the request R stage (a Last or Only of either flow, a First or Only of flow 0
counted behind E, or a request-table write of flow 0) and, unless M holds, one may enter the response R stage
(an ACK of either flow covering up to two more messages, or a response-table write of flow 0).

The stages follow :doc:`microarchitecture`. The assembler word and its valid flop are read in R, the valid with
the write of the same edge, and the word is bypassed in A from the write of the last edge. Q takes head and tail
from the flops in the cycle of its write and advances the tail at that edge. The response R stage snapshots head
and tail when it leaves for C, so an ACK held in R reads the queue late, as :doc:`interface` states. The queue
and ACK context reads are issued again while held, so C sees the macros as they were before the last edge's
write. The ACK context is bypassed in C from the word being written in M, then from the word written at the last
edge, and the valid flop is read in C. C registers for every slot whether it is covered or passed over, which it
is when the slot after it is covered and is not the slot at the tail snapshot. M retires the run of such slots
from the forwarded head up to the tail snapshot, two a cycle, writes the head, and writes the ACK context
when it leaves. A response-table write flushes in M (head takes the tail before a same-cycle enqueue) and clears
the ACK context valid bit. A request-table write clears the assembler valid bit in A. The head is forwarded into
the R-to-C and C-to-M registers whenever M writes the head of the same flow, and an ACK that moves past a flush
of its flow takes its own tail snapshot as head.

A First or Only counted behind E writes the word keeping E and queues nothing. One cycle later the W register
writes it into the flops that hold the flow's last counted start (``counted``). On an empty flow it takes E as
any start does. ``KEEP_WRITES`` false leaves it out. The next packet of the flow takes the word from the bypass
register after any write of the last edge, and its PSN compares from the bypass only after a write that advanced
E. After a write that kept E they come from the macro, whose old word holds the same E.

A start behind E on a flow that has counted compares its PSN with the last counted start. When the packet ahead
of it wrote the word at the edge of its read, the compare is the one made against that packet's PSN in the same
cycle (``r_bypass_beyond``). Otherwise it uses the flops read in R, or the W register when that holds a count of
the flow (``flow_counted`` into ``r_counted``). A word write that counts nothing leaves the flow confirmed or with
a count of zero, and then the compare is not used, so the model checks it only once the flow has counted since it
last took E or was cleared.

With ``STALE_ACKS`` set, flow 0 also takes ACKs one behind its newest cover and late entries two behind it. A
late entry enters only while flow 0 has no entry queued or in the request pipeline, so entries stay in PSN
order. C marks an ACK stale when the context read with its bypasses is valid and ahead of the ACK's cover. In M
an ACK writes the context, and offers it to the bypass of the ACK behind it, only when it is not stale or its
run holds the entry at the head (``m_ack`` in the RTL). A stale ACK's run is empty unless it holds the head, so
it retires nothing otherwise.

A reference queue per flow holds the messages enqueued and not yet retired or flushed. The checks are these.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - rule
   * - ownership
     - Every retired entry is the reference's oldest, was queued before the ACK's queue read and is covered by
       it, so no entry is passed over while the entries lie in PSN order, and an ACK leaving M leaves no such
       entry behind.
   * - data
     - The slots between head and tail equal the reference after every cycle and the others hold no entry, so
       no entry is lost, overwritten or retired twice and the head never passes the tail. The assembler word and
       the ACK context read are the last written for their flow, or empty after a clear, the PSN compares use the
       E of the last written word, and a start behind E is compared with the flow's last counted start. The stale bit that an ACK brings into M agrees with the last written
       context and its own cover.
   * - order
     - Entries retire oldest first, and every ACK leaves M after exactly ceil(k/2) cycles.
   * - deadlock
     - The request direction never holds and the response direction holds only while an ACK is in M, so the
       ceil(k/2) bound also shows that the pipelines never deadlock.

Results
-------

These are the figures of one ``make model`` run on commit e0437ef, which holds the models as this text describes
them. It took 38 min 19 s in all, compiling included, and every run passed or ended on its named counterexample.
Runs that must pass use four threads. Counterexample searches use one thread, so that each finds the same
shortest trace every time, except ``message-full-hold``, a liveness search over the whole space on four threads.

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 10 14

   * - run
     - settings
     - states
     - time (s)
     - result
   * - message
     - two queue slots, two losses, one RNR NAK, every resend
     - 4,784,804
     - 61
     - pass
   * - message-full
     - one queue slot
     - 5,567,197
     - 72
     - pass
   * - message-full-lag
     - one queue slot, dropped marker reported late
     - 5,713,829
     - 73
     - pass
   * - message-release
     - one response-table write, no RNR NAK
     - 2,827,692
     - 38
     - pass
   * - message-request-write
     - one request-table write, no RNR NAK
     - 14,063,896
     - 180
     - pass
   * - message-joined-request
     - one joined request, no RNR NAK
     - 13,018,926
     - 176
     - pass
   * - message-joined-ack
     - one joined acknowledgement, no RNR NAK
     - 1,920,772
     - 34
     - pass
   * - message-full-hold
     - one queue slot, hold kept when its marker is dropped
     - 5,375,384
     - 70
     - counterexample
   * - pipeline
     - flow 0 up to five messages ahead of the newest ACK with counted starts, flow 1 ACKs only
     - 2,033,858
     - 233
     - pass
   * - pipeline-two
     - flow 0 up to three messages ahead, flow 1 one, no counted starts
     - 1,867,468
     - 182
     - pass
   * - pipeline-keep-two
     - flow 0 up to two messages ahead with counted starts, flow 1 one
     - 1,513,526
     - 170
     - pass
   * - pipeline-stale
     - flow 0 up to three messages ahead with stale ACKs and late entries, flow 1 ACKs only, no counted starts
     - 1,986,043
     - 175
     - pass

The other counterexample searches each explore fewer than 140,000 states in at most 19 s, except
``message-count-every-start`` (662,346 states, 6 s), ``message-no-restart`` (7,182,655 states, 99 s),
``message-restart-at-e-minus-one`` (420,955 states, 3 s), ``message-stale-entry`` (3,978,447 states, 50 s),
``pipeline-head-in-m`` (1,222,028 states, 187 s) and ``pipeline-pass-at-tail`` (193,940 states, 20 s).

``message`` is the default run. Its resends are cut short and follow one another, and the count stays below
the limit in every state (``own starts stay below the limit``), so no message is queued twice, out of PSN order
or timed from a resend. A counted start leaves the open message as it is, so a go-back-N or timeout resend that
reaches a flow which took E from a First leaves that message to be queued at its Last. Its record then has the
message's last PSN, its full packet count, and the gap flag only when a hold began while it was open. The data
and gap flag checks hold every record to this, and the cover shows that such records are reached.
``message-close-open`` runs the same traffic under the rule of a word that holds either the open message or the
last counted start, and ends on its record (Counterexamples).

Every failure of the count of every start needs ``LIMIT`` First or Only packets behind E - 1 on an unconfirmed
flow whose E came from its own PSNs. With the last counted start these must lie at ``LIMIT`` different PSNs,
which takes more messages in flight than the queue holds. ``message-count-every-start`` shows that count ending
on resends cut short before E - 1.

``message-full-lag`` follows the RTL, which reports a dropped marker to the hold state two edges after the
packet that entered the hold leaves A, so a packet of the flow in the next cycle is still handled as held. The
model lets one more packet pass as held before the report.

``message-joined-request`` and ``message-joined-ack`` show what :doc:`interface` claims for descriptors joined
from two packets, within the limits of the disturbed check. After a joined request ahead of the flow's PSNs the
flow counts its own new First or Only packets up to the limit, starts again at the next one and records every
message from there on. A joined Only ahead of its PSNs is passed over without a record, and a joined First is
abandoned when the flow starts again. After a joined request behind them the flow holds at the joined E and
resynchronizes at the next acknowledgement. After a joined acknowledgement the flow's next acknowledgement that
reaches its oldest queued message restores the context. The messages that the join costs are those in flight
and, in two cases, those of one more round trip (see Readings).

``pipeline`` checks the last counted start with the stages of the RTL. A start that follows a counted start of
its flow at once takes A's same-edge compare, one that follows it a cycle later takes the W register, and a later
one takes the flops. ``pipeline-counted-w-bypass`` and ``pipeline-counted-compare`` show that each of the two
bypasses is needed.

Counterexamples
---------------

Each run switches one rule off or back to an earlier one, or adds a check of a reading that does not hold, and
must find its counterexample. Each trace is the shortest the checker found. PSNs and slots are those of the
scaled model.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - run
     - rule switched
     - trace
   * - message-close-open
     - the first counted start queues the open message with E as its last PSN, a count of one and the gap
       flag, because the word holds either the message or the last counted start
     - With the first message an Only, Only 0 is missed at the tap and First 1 starts the empty flow at E = 2.
       Middle 2 is missed at the tap too, and a timeout resends Only 0, which is counted and queues message 1
       as it stands. The ACK of 2 records message 1 with last PSN 2, a count of one and the gap flag, where the
       message ends at 3 with three packets.
   * - message-count-every-start
     - every start behind E other than E - 1 counts, and an open message stays open (the count before the last
       counted start)
     - With the first message an Only, Only 0 is lost before the tap and First 1 starts the empty flow at E = 2.
       Three timeouts each resend Only 0 before the requester sends anything more, so E - 1 (First 1) is never
       repeated. The first two resends are counted up to the limit, and the third starts the flow again at 0,
       queues the Only and abandons message 1. The resent First 1 is then at E and confirms the flow, and the
       resent Middle 2 and Last 3 complete message 1, so the ACK of 3 records it with the timestamp of the
       resend.
   * - message-no-count
     - an unconfirmed flow starts again at once (``LIMIT`` 0, the rule before the count)
     - First 0 is taken and Last 1 is lost before the tap. First 2 is ahead of E on the unconfirmed flow, which
       starts again at 2 and abandons message 0. After a timeout the resent First 0 is three behind E and starts
       the flow again, and the resent Last 1 completes message 0 at E. The ACK of 1 records message 0 with the
       timestamp of the resend.
   * - message-ahead-restart
     - an unconfirmed flow below its limit starts again at a First or Only ahead of E
     - First 0 is taken and Last 1 is lost before the tap. First 2 starts the unconfirmed flow again at 2 and
       abandons message 0. After a timeout the resent First 0 is counted behind E, and the resent Last 1 is
       ignored. The ACK of 1 finds message 0 seen whole without a record, where a hold would have kept it open
       with its gap flag.
   * - message-no-restart
     - an unconfirmed flow at its limit does not start again
     - An Only (0) is queued, First 1 is lost before the tap and Middle 2 holds the flow at E = 1. The resent
       First ends the hold, the resent Middle 2 is lost before the tap, and Last 3 holds the flow with the queue
       full, so the dropped marker resynchronizes it. A joined First at PSN 7 starts it at E = 8, ahead of all
       its PSNs, and opens a message. After a timeout the resent Only 0 and First 1 are counted up to the limit,
       and the resent Middle 2 and Last 3 are ignored. The probe Only 4 is then still behind E and ignored, and
       its ACK finds it seen whole without a record.
   * - message-restart-at-e-minus-one
     - an unconfirmed flow counts a First or Only at E - 1 and starts again at it
     - With the first message an Only, Only 0 is lost before the tap and First 1 starts the empty flow at E = 2.
       After a timeout the resent Only 0 is counted, and the resent First 1 at E - 1 is counted up to the limit.
       After another timeout the resent Only 0 starts the flow again, is queued and abandons message 1. The
       resent First 1 is then at E and opens message 1 again, and Middle 2 and Last 3 queue it. The ACK of 3
       records it with the timestamp of the resend.
   * - message-no-pass-over
     - no entry is passed over
     - A joined Only at PSN 7 starts the empty flow and is queued. Only 0 and First 1 are counted up to the
       limit, and after a timeout the resent Only 0 starts the flow again and is queued behind the joined entry.
       The ACK of 0 covers the Only but not the joined entry at the head, so it retires nothing.
   * - message-no-stale-at-head
     - a stale acknowledgement never retires
     - A joined acknowledgement covering PSN 8 sets the context. The Only 0 is queued, and its ACK is behind the
       context and stale, so the Only has no record.
   * - message-stale-entry
     - an entry at or behind the context's covered PSN is retired without a record, and no late record
     - First 0 is taken, Middle 1 is missed at the tap and Last 2 starts a hold at E = 1. The responder refuses
       the Only 3 and holds back its RNR NAK. The resent Middle ends the hold, and the ACK of 2 reaches the
       requester before it resends Last 2, so the flow waits at E = 2 for a packet that is not sent again. The
       Only 3 is missed at the tap, its ACK passes, and the resent Only starts a hold at E = 2. The RNR NAK of 3
       is behind the context but covers the marker at the head, so it retires it and moves the context back to
       3. The Only, resent after another timeout, starts the resynchronizing flow and is queued late, and the
       duplicate ACK of 3, no longer behind the context, records it.
   * - message-plan
     - the plan: a PSN ahead sets the gap flag and moves E (R2-5)
     - First 0 is taken and Last 1 is lost before the tap. The First of the next message (2) is seen, E moves
       to 3 and the open message is dropped. After a timeout the resent 0 and 1 are behind E and ignored. The
       ACK of 1 covers a message the engine saw whole, which has no record.
   * - message-dr8
     - a First or Only behind E starts the message again (DR-8)
     - An Only (0) is queued, a spurious timeout resends it and it is queued again.
   * - message-resync-any
     - resynchronization at any PSN (R3-6)
     - An Only (0) is queued, First 1 is missed at the tap and Middle 2 starts a hold at E = 1. After a timeout
       the ACK of 1 records the Only and retires the marker, and the flow resynchronizes. It takes the resent
       Only and queues it a second time.
   * - message-resync-no-gap
     - the message started at a resynchronization has no gap flag
     - First 0 is taken, Middle 1 is missed at the tap and Last 2 starts a hold at E = 1. The ACK of 1 retires
       the marker and the flow resynchronizes. It starts again at the Only 3, whose record has no gap flag.
   * - message-no-late-record
     - no record after the completing acknowledgement
     - An Only (0) is missed at the tap, the requester times out, and the ACK of 0 passes the tap while the flow
       is still empty. The empty flow takes the resent Only and queues it, and the duplicate ACK records a
       latency from the resend to the duplicate.
   * - message-late-in-step
     - only an empty or resynchronizing flow queues a late message
     - An Only (0) is queued and First 1 and Middle 2 are taken. Last 3 is missed at the tap and the requester
       times out. The ACKs of 2 and 3 pass, and the resent Last arrives at E on a flow that never held. It is
       queued after its acknowledgement.
   * - message-late-first-sent
     - a late record measures from a resend
     - First 0 is taken and Last 1 is missed at the tap. After a timeout the resent First is behind E and
       ignored, the ACK of 1 passes, and the resent Last completes the message. Its record measures from the
       first transmission of the First to the next ACK.
   * - message-full-hold
     - a marker dropped at a full queue keeps the hold (R3-1)
     - With one slot, message 0 (0, 1) fills the queue. First 2 is missed at the tap and Last 3 starts a hold at
       E = 2 whose marker is dropped. The responder has PSN 2, so nothing ever resends it. Every later packet is
       ignored and the flow never gives a record again until its table entry is rewritten.
   * - pipeline-dr1
     - head and tail taken in R (DR-1)
     - Two Lasts of flow 0 in consecutive cycles both take tail 0 in R. The second overwrites the first in slot
       0 and the first message is lost.
   * - pipeline-dr2
     - only the word being written in M is bypassed (DR-2)
     - Two ACKs of flow 0 one empty cycle apart. The second's context read is issued at the edge at which the
       first writes, and when it leaves C the M stage is empty, so it takes the context from before the first.
   * - pipeline-dr3
     - C compares only the slots at the head snapshot (DR-3)
     - An ACK retires the one queued entry while the next ACK of its flow, right behind it, has compared the
       slots at the old head. The second spends a cycle comparing again and stays two cycles for k = 0.
   * - pipeline-r2-3
     - retire mask limited by the occupancy taken in R (R2-3)
     - Two ACKs of flow 0 back to back over one queued entry. The second takes an occupancy of one in R, the
       first then retires the entry, and counted from the forwarded head the second's slot lies past the tail,
       so it retires a slot that holds no entry. With a full queue that slot holds an entry just retired, which
       is retired twice.
   * - pipeline-r2-2
     - one valid bit for the assembler word and the ACK context (R2-2)
     - After reset a Last and an ACK of flow 0 enter together. The Last's assembler write sets the shared valid
       bit, and the ACK then reads a context that was never written as valid.
   * - pipeline-head-in-m
     - the head forwarded only in M, from the last head write
     - ACKs of flows 0, 1, 0 in consecutive cycles, the first two retiring one entry each. The second ACK of flow 0
       takes its head snapshot at the edge at which the first writes the head, and when it enters M the last head
       write is flow 1's. It falls back to its stale snapshot and retires the first ACK's slot again.
   * - pipeline-flush-head
     - a flush hands the ACK behind it the flushed head
     - An ACK of flow 0 follows a response-table write of flow 0, and a Last of flow 0 is queued at the edge of
       the ACK's snapshot. The flush sets the head to the new tail, one past the snapshot, and counted modulo the
       pointer width the ACK's range wraps and it retires a slot that holds no entry.
   * - pipeline-pass-at-tail
     - the pass-over also looks at the slot at the tail snapshot
     - A Last of flow 0 is queued in slot 0, and an ACK of flow 0 that covers nothing reads the queue. Slot 1,
       at the tail, holds no entry and reads as covered, so the entry in slot 0 is passed over and retired.
   * - pipeline-stale-bypass
     - C judges staleness without the context being written in M
     - An ACK of flow 0 is followed at once by an ACK one behind it. The second reads the context in C while the
       first writes it in M, finds it empty and is not marked stale, though it is behind the context that the
       first leaves.
   * - pipeline-word-bypass
     - the word is bypassed only from a write that advances E
     - An Only of flow 0 takes E on the empty flow, a First of flow 0 right behind it writes the word keeping E,
       and an Only of flow 0 in the next cycle reads the macro at the edge of that write. It takes the macro's
       old word, without the count that the First wrote.
   * - pipeline-compare-bypass
     - the PSN compares are bypassed from every word write
     - As ``pipeline-word-bypass``. The second Only compares its PSN with the First's PSN plus one, which is not
       E, because the First did not advance E.
   * - pipeline-counted-w-bypass
     - the last counted start is read from its flops alone, without the W bypass
     - An Only of flow 0 takes E on the empty flow and a counted First follows at once. After one empty cycle a
       second counted First reads the flops at the edge at which W writes them, so it compares with their old
       value.
   * - pipeline-counted-compare
     - the last counted start is taken from the R read alone, without the same-edge compare in A
     - An Only of flow 0 takes E on the empty flow, and two counted Firsts follow it in consecutive cycles.
       The second reads the flops while the first is still in A, so it compares with their old value.

Readings of the specification
-----------------------------

The models pass with the message rules and the start count of the RTL, within the limits of the checks above.
Writing them needed the readings below, and the runs show where :doc:`interface` says less or more than the
design does.

* Late messages are not limited to empty or resynchronizing flows. A Last that only the tap missed, resent
  after a timeout that races its ACK, reaches a flow in step after the ACK has passed
  (``message-late-in-step``). The record of such a message measures from the First the engine took, which can
  be the first transmission (``message-late-first-sent``). The design records both cases like any other late
  message.
* An acknowledgement behind the context can cover a late entry. When it covers or passes over the entry at the
  head of the queue, as it does whenever the entries lie in PSN order, it is not stale. It retires the late entry
  with its record, and its PSN and MSN replace the context. In the model this happens when an ACK follows an RNR
  NAK with a higher PSN. A responder whose duplicate ACK carries the resent PSN would make it the usual case.
* In the RTL a dropped marker takes effect one cycle late, so a First of the flow in the cycle right behind the
  packet that entered the hold is ignored as held rather than taken. ``message-full-lag`` shows that every check
  still holds.
* A response-table write ends a resynchronization as well as a hold, and the flow goes on at E. This follows
  the RTL, where the write leaves the resync bit set without the held bit, which only carries the gap flag.
* The head snapshot is forwarded at every stage, R-to-C and C-to-M, from the head write of the same edge, and an
  ACK that moves past a flush of its flow takes its own tail snapshot as head. :doc:`microarchitecture` leaves
  both open. ``pipeline-head-in-m`` and ``pipeline-flush-head`` show what each prevents.
* The abandon and ignore cases at E cannot arise from a correct requester on a flow in step, and the model
  asserts that, so the testbench can reach them only with malformed traffic.
* A message sent before the First or Only at which an empty flow starts, and resent after it, is behind E, is
  counted in ``RETRANS`` and gives no record. While the flow is unconfirmed its First or Only also adds to the
  count when it lies beyond the last start counted, and at E - 1 it confirms the flow.
* The count is cleared when the flow takes a packet at E, holds, takes a First or Only at E - 1 or starts
  again. Repeats of starts already counted add nothing, so resends of the same messages, whole or cut short
  before E - 1, as after repeated timeouts, NAKs or RNR NAKs, count each start once. Under the count of every
  start they add up to the limit with fewer messages in flight than the queue holds, and the flow starts again
  behind the packets it has taken, queueing a message again from its resend (``message-count-every-start``).
* A flow that took E from a First and then counts a resend from behind E, as after a go-back-N resend, keeps
  that First's message open. Its next packets at E complete it, and it gives one record with its own last PSN,
  count and gap flag, timed from its First and made by the acknowledgement of its Last. An acknowledgement of one
  of its Middles records nothing.
* At the limit a First or Only abandons the open message (``ABANDONED``), as a start at E does. Only a joined E
  or more messages in flight than the queue holds take a flow to the limit. With a joined E the open message is
  the joined one, and the checks excuse a message lost there only when a join explains it.
* A request-table write empties the flow and leaves its queue, so a message that was queued before the write and
  is resent after it can be taken again by the empty flow and queued a second time. The model checks the
  messages in flight at the write only for the PSN range of their records, and every message sent after the
  write in full.
* After a join behind the flow's PSNs, a Middle or Last of a message in flight is ahead of E and starts a hold at
  the joined E, which nothing resends. A flow that started again at a resend can likewise hold at a PSN that the
  responder already has and the requester does not send again. Such a hold lasts until the next acknowledgement
  retires its marker, and the messages that the flow ignores meanwhile give no record, so a joined request can
  cost one round trip of messages beyond those in flight. The ownership check leaves out exactly those messages.
* A stale acknowledgement that covers a marker at the head of the queue also replaces the context, so in the
  model a late marker and an RNR NAK that leaves the responder after an ACK of a higher PSN move the context back
  (``message-stale-entry``). The flow resynchronizes one acknowledgement earlier than it would have.
* In the pipeline model a retired or flushed slot holds a value that every ACK covers, as an old entry does in
  the macro, and slots that were never written start so. M retires from the slot contents, which equal the
  window read in C for every slot between the head and the tail snapshot.
* Ids are counted from the newest ACK's cover and pointers from the head, and both are renumbered every cycle.
  Only differences are compared, as in the design.

What the models leave out
-------------------------

The message model has one flow, four request PSNs and two probes, and no PSN wrap, so neither the serial order
edge at 2^23 nor the wrap of the 2-bit hold number is checked. It has at most two losses and one RNR NAK, so at
most two holds. A packet that only the responder misses is left out, because the engine sees it as a packet
followed by its resend, as after a spurious timeout. The model leaves out the MSN check and packet count
saturation. A run has at most one response-table write, one request-table write or one joined descriptor, at
one of two fixed PSNs, and such a run leaves out the RNR NAK.

The count is checked with a limit of two, the model's queue depth. This shows the rule at the RTL's ratio of
limit to messages in flight: the flow's own resends, whole or cut short, count at most one start, so they never
start the flow again, are never queued twice and never give a record out of PSN order or from a resend
(``message``). It also shows that a joined E ahead of the flow's PSNs costs the messages whose First or Only
arrives behind it before the limit and that the flow records again after the limit (``message-joined-request``,
``message-no-restart``). It does not check the value 16, the count's place in bits 6:2 of the word, the values
held in the flops of the last counted start and their serial compare, the boundary between the 16th and 17th
start, or traffic with more messages in flight than the queue holds, in which a flow's own message can be open
at the limit. ``message-count-every-start`` fails at any scale, because there the counts of repeated resends add
up. A message has at most three packets, so a message inside which a start is counted has at most two packets
after its First.

The pipeline model leaves out the D and T stages and the lanes (a descriptor enters R directly), output
back-pressure and the records register, the marker, dropped-marker and release reports to the assembler and the
assembler's hold and unconfirmed state (the message model covers their rules), the 64-cycle cancel of a table
access and table writes of flow 1. The valid flop is written at the edge after A, which stands for the RTL's W
register with its bypass into the read, and the hold, epoch, resync and unconfirmed flops are read in the same
way. Only the last counted start has its own W register in the model. The word is checked as a whole, for
whether it and the E that the compares use are the last written, and the last counted start for whether the
compared start is the flow's last counted one, so neither their fields nor the PSN values are checked. Counted
starts are of flow 0 only and queue nothing. A start behind E that is not counted writes nothing and compares as
a counted one does, and the confirmation of an unconfirmed flow writes the word as a counted start does without
the flops, so the model leaves both out. ``pipeline-two`` and ``pipeline-stale`` also leave out counted starts to
stay within the time limit, and ``pipeline-keep-two`` checks them with both flows queueing and flow 0 at most two
messages ahead. Stale ACKs are of flow 0 only, one behind its newest cover, and a late entry enters only an empty
queue, with the ACK's MSN check and ``STALE`` count left out. Entries enter in PSN order, so the pass-over is
checked only to pass nothing over, and ``pipeline-pass-at-tail`` shows why the slot at the tail snapshot is left
out. The model runs in two sizes to stay within the time limit. The first size fills flow 0's queue and meets
the full check while flow 1 only acknowledges, and the second lets both flows queue with flow 0 at most three
messages ahead. ``pipeline-stale`` keeps flow 0 to three messages ahead as well.

Bench cases
-----------

Each counterexample and each reading above is proposed as a testbench case, at the design's full size.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - stimulus and expected result
   * - ``msg_lost_last_resend``
     - First and Last with the Last lost before the tap, then the next message, NAK and go-back-N resend: one
       record for each message.
   * - ``msg_only_timeout_resend``
     - On a confirmed flow an Only, a timeout resend of the Only and one ACK: one record, ``RETRANS`` counts the
       resend.
   * - ``msg_resync_resent_only``
     - Only, First missed at the tap, Middle, ACK of the First, resend of the Only, duplicate ACK: one record
       for the Only, ``RETRANS`` counts the resend.
   * - ``msg_resync_gap``
     - First, Middle missed at the tap, Last, ACK of the Middle, then an Only ahead of E: the Only's record has
       the gap flag, and ``ABANDONED`` counts the open message when the Only arrives.
   * - ``msg_resend_after_ack``
     - On an empty flow an Only missed at the tap, its ACK, the resent Only and a duplicate ACK: one record,
       measured from the resend to the duplicate.
   * - ``msg_last_resent_after_ack``
     - On a confirmed flow a First and Last with the Last missed at the tap, a timeout resend of both, and the
       ACK of the Last between the resent First and the resent Last, then a duplicate ACK: one record, from the
       first transmission of the First to the duplicate.
   * - ``msg_late_behind_stale``
     - A late entry at the head of the queue followed by an acknowledgement behind the context that covers it:
       that acknowledgement gives the record and replaces the context, and counts in neither ``STALE`` nor
       ``MSN_ERR``.
   * - ``msg_full_queue_loss``
     - 16 messages queued and unacknowledged, a First missed at the tap, its Middle seen, then ACKs and more
       messages: the flow resynchronizes at once and gives records again.
   * - ``msg_full_queue_back_to_back``
     - As above with the next First ahead of E in the cycle right after the packet whose marker is dropped: that
       First is ignored as held, and the next First starts a message with the gap flag.
   * - ``msg_resync_table_write``
     - A resynchronizing flow whose response entry is rewritten: a packet at E continues the open message with
       the gap flag, and a packet ahead of E starts a new hold.
   * - ``pipe_last_back_to_back``
     - Lasts and Onlys of one flow in consecutive cycles, and a 16th and 17th Last at 15 entries.
   * - ``pipe_ack_gap_ack``
     - Two ACKs of one flow one empty cycle apart, and f, g, f, with stale and duplicate ACKs: stale and MSN
       counts as for the last written context.
   * - ``pipe_ack_behind_ack``
     - An ACK retiring four entries followed at once by an ACK of the same flow: each stays ceil(k/4) cycles in
       retirement.
   * - ``pipe_acks_full_queue``
     - ACKs of one flow back to back on a full queue, the first retiring eight entries: every message gives
       one record.
   * - ``pipe_request_ack_after_reset``
     - After reset a request and an ACK of one flow in the same cycle, from random macro contents: the context
       reads empty (no ``STALE``, no ``MSN_ERR``).
   * - ``pipe_acks_f_g_f``
     - ACKs of flows f, g, f in consecutive cycles, each retiring entries: no message gives two records.
   * - ``pipe_ack_behind_flush``
     - An ACK of flow f right behind a response-table write of f, with a Last of f queued between the ACK's
       lookup and the flush: no record, and the new entry stays queued.
   * - ``msg_unconfirmed_only_resend``
     - On an empty flow an Only, a timeout resend of the Only before any other packet, and one ACK: one record,
       ``RETRANS`` counts the resend.
   * - ``msg_unconfirmed_hold``
     - On an empty flow a First, its Last lost before the tap, the next First, then a go-back-N resend of both
       messages: the second First holds the flow (``GAPS``), the resent First counts in ``RETRANS``, and
       message 0's record measures from its first transmission and has the gap flag.
   * - ``msg_unconfirmed_count_limit``
     - On an empty flow the Onlys at P to P + 16 are lost before the tap and First P + 17 starts the flow. The
       17 Onlys are then resent in order before anything else: each counts in ``RETRANS``, the first 16 are
       counted and leave the message of P + 17 open, and the 17th starts the flow again, abandons that message
       (``ABANDONED``) and is queued. No record has the PSN of P + 17.
   * - ``msg_unconfirmed_stacked_resends``
     - A First starts an empty flow, and the nine Onlys sent before it were not seen at the tap. Two go-back-N
       resends from the oldest Only follow, the second starting before the first reaches the First: the first
       resent Only is counted and leaves the First's message open, the second resend counts nothing, the flow
       does not start again, and no message is queued twice or recorded from a resend.
   * - ``msg_unconfirmed_whole_resends``
     - On an empty flow an Only at P is lost before the tap and First P + 1 starts the flow. 17 timeout resends
       of Only P and First P + 1 follow, each whole, then the rest of message P + 1 and its ACK: every resend
       counts in ``RETRANS``, none starts the flow again, and message P + 1 gives one record with its full
       packet count and no gap flag, from its first transmission.
   * - ``msg_unconfirmed_counted_open``
     - On an empty flow an Only at P is lost before the tap, First P + 1 starts the flow, and a timeout resends
       Only P and First P + 1 before Middle P + 2 is sent: the resent Only is counted and message P + 1 stays
       open, the resent First confirms the flow, and Middle P + 2 and Last P + 3 complete it. An ACK of P + 2
       records nothing, and the ACK of P + 3 records message P + 1 with last PSN P + 3, a count of three and no
       gap flag, from the first transmission of its First.
   * - ``msg_counted_open_hold``
     - As ``msg_unconfirmed_counted_open``, with Middle P + 2 lost before the tap, Last P + 3, the NAK of P + 2
       and its resend, then Only P + 4 and its ACK: the Last holds the flow, message P + 1's record has a count
       of three and the gap flag, and the record of Only P + 4 has no gap flag.
   * - ``msg_table_write_go_back_n``
     - Only P and its ACK, then Only P + 1, which only the responder misses, a request-table write of the flow,
       First P + 2, the NAK of P + 1, the resend of Only P + 1, First P + 2 and Middle P + 3, then Last P + 4
       and its ACK: Only P + 1 gives its record, and message P + 2 gives one record with last PSN P + 4, a count
       of three and no gap flag, made by the ACK of its Last and timed from its first transmission.
   * - ``pipe_count_write_then_packet``
     - On an unconfirmed flow a First behind E and, in the next cycle, a packet of the flow at E, which is taken.
       Then, on a flow with 15 counted starts, a First behind E beyond the last counted start and, in the next
       cycle, a First behind E beyond that one: the second starts the flow again. With the second First at the
       PSN of the first, nothing is counted. The same with one and with two empty cycles between the two Firsts.
   * - ``msg_joined_only_ahead``
     - A joined Only far ahead of the flow's PSNs on an empty flow, then messages and their ACKs: the next 16
       First or Only packets at new PSNs count in ``RETRANS`` without records, the joined entry is passed over without a
       record, and every message from the 17th on gives its record.
   * - ``msg_joined_first_after_resync``
     - A resynchronizing flow, a joined First far ahead of its PSNs, then Onlys and their ACKs: the first 16
       Onlys give no record, and the 17th starts the flow again and gives its record.
   * - ``msg_joined_ack_ahead``
     - A joined ACK far ahead of the flow's PSNs, then an Only and its ACK: the ACK retires the Only with its
       record, replaces the context and counts in neither ``STALE`` nor ``MSN_ERR``.
   * - ``msg_joined_behind_last``
     - A First, a joined First far behind the flow's PSNs, the First's Last and the next messages: the Last starts
       a hold at the joined E, and the messages up to the next ACK give no record.
   * - ``msg_stale_rnr_at_marker``
     - A late hold marker at the head of the queue and an RNR NAK behind the context that covers it: the marker
       is retired, the flow resynchronizes, and the context takes the RNR NAK's PSN and MSN.
   * - ``pipe_stale_behind_ack``
     - An ACK of flow f directly behind an ACK of f with a higher PSN, once with nothing queued and once with
       a late entry at the head that it covers: the first counts in ``STALE`` and leaves the context, the second
       retires the entry with its record and replaces the context.
   * - ``pipe_ack_covers_nothing``
     - An ACK of flow f that covers none of f's entries, with the slot at the tail holding a retired entry: no
       record, and every entry stays queued.
