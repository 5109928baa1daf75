Protocol models
===============

Two Murphi models check the engine's protocol before and alongside its RTL. ``model/message.m`` follows the
message rules of one watched flow between a requester, the tap and a responder. ``model/pipeline.m`` follows the
request and response pipelines cycle by cycle, with the queue, the pointer flops, the assembler word, the ACK
context and their valid bits. Both are checked with rumur by ``make model``, which runs outside CI. Each run is
listed in ``model/model.mk`` and checked by ``model/check.sh``, which sets the run's constants in a copy of the
model under ``build/model/``, builds the verifier with ``cc -O2 -mcx16`` and four threads, and requires either a
pass or the named counterexample.

Message model
-------------

One flow carries four request PSNs in two messages, followed by two Only probes. The first message is one, two
or three packets long, so an Only, a First and Last, and a First, Middle and Last all occur. The requester
sends in order, resends by go-back-N after a NAK or an RNR NAK, and times out at any moment, spurious timeouts
included. A packet can be lost before the tap (neither the engine nor the responder sees it) or only at the tap
(the responder takes it), at most twice in a run, and the responder can refuse one packet with an RNR NAK. The
responder sends cumulative ACKs at any PSN it has taken, NAKs one PSN short, re-acknowledges duplicates, and its
responses pass the tap as they leave and reach the requester later, two at most in flight. The engine applies
the rules of :doc:`interface` (expected PSN, hold with marker and epoch, resynchronization, retransmissions
ignored, stale acknowledgements, ACK context) with a queue of two entries, and of one entry in a second run.

The checks are these.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - rule
   * - ownership
     - A message gives at most one record. When the first acknowledgement that covers a message leaves the tap,
       the message has a record if the engine saw every packet of it, no packet at or before its last PSN was
       missed at the tap, it was not dropped at a full queue, and it does not lie before the First or Only at
       which the empty flow started.
   * - data
     - A record's PSN range is the message's, its timestamp is that of the first transmission of its First or
       Only that the engine took, and it is made by the acknowledgement that completed the message.
   * - order
     - Records leave in PSN order.
   * - expected states
     - Under the interface rules a First or Only never arrives at E with a message open, and a Middle or Last
       never arrives at E with none open.
   * - deadlock
     - From every state the flow can return to a state in which the requester has nothing outstanding, the
       flow is not held, its queue has room and the next fresh First or Only will be taken (liveness).

Pipeline model
--------------

The model is scaled to two flows, four queue slots a flow (16 in the design), 3-bit head and tail pointers (5
bits) and two retirements a cycle (four), so an ACK that retires k entries must leave M after ceil(k/2) cycles.
Each cycle one descriptor may enter the request R stage (a Last or Only of either flow, or a request-table write
of flow 0) and, unless M holds, one may enter the response R stage (an ACK of either flow covering up to two
more messages, or a response-table write of flow 0).

The stages follow :doc:`microarchitecture`. The assembler word and its valid flop are read in R, the valid with
the write of the same edge, and the word is bypassed in A from the write of the last edge. Q takes head and tail
from the flops in the cycle of its write and advances the tail at that edge. The response R stage snapshots head
and tail at its edge; the queue and ACK context reads are issued again while held, so C sees the macros as they
were before the last edge's write. The ACK context is bypassed in C from the word being written in M, then from
the word written at the last edge, and the valid flop is read in C. C registers the covered bit of every slot.
M retires the run of covered slots from the forwarded head up to the tail snapshot, two a cycle, writes the head,
and writes the ACK context when it leaves. A response-table write flushes in M (head takes the tail before a
same-cycle enqueue) and clears the ACK context valid bit; a request-table write clears the assembler valid bit in
A. The head is forwarded into the R-to-C and C-to-M registers whenever M writes the head of the same flow, and an
ACK that moves past a flush of its flow takes its own tail snapshot as head.

A reference queue per flow holds the messages enqueued and not yet retired or flushed. The checks are these:
every retired entry is the reference's oldest, was queued before the ACK's R stage and is covered by it; an ACK
leaving M leaves no such entry behind; the slots between head and tail equal the reference after every cycle and
the others hold no entry, so no entry is lost, overwritten or retired twice and the head never passes the tail;
the assembler word and the ACK context read are the last written for their flow, or empty after a clear; every
ACK leaves M after exactly ceil(k/2) cycles. The request direction never holds and the response direction holds
only while an ACK is in M, so that bound is also the proof that the pipelines never deadlock.

Results
-------

Times were measured with four threads on the project machine while other work shared it.

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 10 14

   * - run
     - size
     - states
     - time (s)
     - result
   * - message
     - two queue slots, two losses, one RNR NAK
     - 4,154,440
     - 35
     - pass
   * - message-full
     - one queue slot
     - 4,774,198
     - 36
     - pass
   * - pipeline
     - flow 0 up to five messages ahead of the newest ACK, flow 1 ACKs only
     - 960,050
     - 48
     - pass
   * - pipeline-two
     - flow 0 up to three messages ahead, flow 1 one
     - 2,059,842
     - 121
     - pass

The other runs of ``make model`` switch one rule back and must find a counterexample, and all of them do. They
run on one thread, so that each finds the same shortest trace every time, except the full-queue liveness run,
which explores the whole space on four threads in about 40 s. ``make model`` takes about six minutes in all,
compiling included.

Counterexamples
---------------

Each trace is the shortest the checker found. PSNs and slots are those of the scaled model.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - run
     - rule switched back
     - trace
   * - message-plan
     - the plan: a PSN ahead sets the gap flag and moves E (R2-5)
     - First 0 is taken and Last 1 is lost before the tap. The First of the next message (2) is seen, E moves
       to 3 and the open message is dropped. After a timeout the resent 0 and 1 are behind E and ignored. The
       ACK of 1 covers a message the engine saw whole, which has no record.
   * - message-dr8
     - a First or Only behind E starts the message again (DR-8)
     - An Only (0) is queued, a spurious timeout resends it and it is queued again. The ACK of 0 gives two
       records.
   * - message-resync-any
     - resynchronization at any PSN, as :doc:`interface` states
     - First 0 is taken, Middle 1 is missed at the tap, Last 2 starts a hold at E = 1. The ACK of 1 retires the
       marker and the flow resynchronizes, abandoning the message. A timeout resends 0, 1 and 2, the flow starts
       again at the resent First and the ACK of 2 records the message from the resend's timestamp.
   * - message-interface
     - resynchronization at any PSN, no stale-entry rule
     - An Only (0) is queued, First 1 is missed at the tap and Middle 2 starts a hold at E = 1. A spurious
       timeout follows. The ACK of 1 records the Only and retires the marker, and the flow resynchronizes. It
       takes the resent Only and queues it, and the responder's duplicate ACK of 1, which is not stale, gives
       the Only a second record.
   * - message-no-stale-entry
     - no stale-entry rule
     - An Only (0) is missed at the tap, the requester times out, and the ACK of 0 passes the tap while the flow
       is still empty. The empty flow takes the resent Only and queues it, and the duplicate ACK records a
       latency from the resend to the duplicate.
   * - message-full-drop
     - a marker is dropped at a full queue, as :doc:`interface` states
     - With one slot, an Only (0) fills the queue. First 1 is missed at the tap and Middle 2 starts a hold at
       E = 1 whose marker is dropped. The ACK of 1 retires the Only. The responder has PSN 1, so nothing ever
       resends it: every later packet is ignored and the flow never gives a record again until its table entry
       is rewritten.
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

Rules the models needed
-----------------------

The interface rules fail three checks of the message model. The model passes with the rules below, which are its
defaults, and each constant named restores the stated rule.

``RESYNC_NOT_BEHIND``
  A resynchronizing flow keeps E and starts again only at a First or Only that is not behind E. A resync at any
  PSN takes resends of messages that were abandoned or already recorded, which gives a record with a resend's
  timestamp or a second record. Only a flow emptied by reset or by a request-table write starts at any PSN.

``STALE_ENTRY``
  When the ACK context is not empty, an entry whose last PSN is at or behind the context's covered PSN, before
  the acknowledgement at hand, is retired without a record and counted. Such an entry was queued from a resend
  after its message was acknowledged: by an empty flow, by a resynchronized flow, or after a hold ended by a
  resend that raced the responder's ACK. The duplicate ACK would otherwise record a latency from the resend. The
  rule needs a second compare per slot, against the context's PSN, in C.

``FULL_ENDS_HOLD``
  A packet ahead of E that finds the queue full does not start a hold (it is ignored and counted in ``QFULL``).
  A hold without its marker can end only by a resend of E, which never comes when the responder has E. In the
  RTL the hold is decided in A and the full check made in Q, so Q must report the dropped marker back to end
  the hold.

The pipeline model passes as the documents describe it, with two readings that :doc:`microarchitecture` leaves
open and that the model needs: the head snapshot is forwarded at every stage, R-to-C and C-to-M, from the head
write of the same edge; and an ACK that moves past a flush of its flow takes its own tail snapshot as head. The
two runs ``pipeline-head-in-m`` and ``pipeline-flush-head`` show what each prevents.

Other decisions taken while writing the models:

* A response never meets in the engine the request that it answers, because the round trip through the
  responder is far longer than the pipelines. With that, the RTL's choice of resynchronizing when a marker is
  retired in the same cycle as the packet at E that ends its hold (``SAME_CYCLE_MARKER``) is safe: the marker then
  shows the responder had E before that packet.
* The abandon and ignore cases at E in :doc:`interface` cannot arise from a correct requester; the model asserts
  that, so the testbench can reach them only with malformed traffic.
* A message sent before the First or Only at which an empty flow starts, and resent after it, is behind E and is
  counted in ``RETRANS`` without a record.
* In the pipeline model a retired or flushed slot holds a value that every ACK covers, as an old entry does in
  the macro, and slots that were never written start so. M retires from the slot contents, which equal the
  window read in C for every slot between the head and the tail snapshot.
* Ids are counted from the newest ACK's cover and pointers from the head, and both are renumbered every cycle;
  only differences are compared, as in the design.

What the models leave out
-------------------------

The message model has one flow, four request PSNs and two probes, no PSN wrap, at most two losses and one RNR
NAK, so at most two holds and never a wrap of the 2-bit epoch. It leaves out the gap flag, the MSN check, packet
count saturation and table writes. A run with three losses (``LOSSES=3``) passed once with 12,970,569 states
in 116 s and is not part of ``make model``.

The pipeline model leaves out the D and T stages and the lanes (a descriptor enters R directly), output
back-pressure and the records register, the marker report to the assembler and the assembler's hold logic (the
message model covers them), the 64-cycle cancel of a table access, stale ACKs (covers never decrease) and table
writes of flow 1. It runs in two sizes because one run with both flows queueing up to five messages took over
seven minutes: the first size fills flow 0's queue and meets the full check while flow 1 only acknowledges, the
second lets both flows queue with flow 0 at most three messages ahead.

Bench cases
-----------

Each counterexample becomes a case of the testbench, at the design's full size.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - stimulus and expected result
   * - ``msg_lost_last_resend``
     - First and Last with the Last lost before the tap, then the next message, NAK and go-back-N resend: one
       record for each message.
   * - ``msg_only_timeout_resend``
     - Only, timeout resend of the Only, one ACK: one record, ``RETRANS`` counts the resend.
   * - ``msg_resync_resent_first``
     - First, Middle (missed at the tap), Last, ACK of the Middle, timeout resend of all three: no record,
       ``ABANDONED`` 1, the resent First counted in ``RETRANS``.
   * - ``msg_resync_resent_only``
     - Only, First missed at the tap, Middle, Last, ACK of the First, resend of the Only, duplicate ACK: one
       record for the Only.
   * - ``msg_resend_after_ack``
     - On an empty flow an Only missed at the tap, its ACK, the resent Only and a duplicate ACK: no record.
   * - ``msg_full_queue_hold``
     - 16 messages queued and unacknowledged, a First missed at the tap, its Middle seen, then ACKs and more
       messages: the flow gives records again.
   * - ``pipe_last_back_to_back``
     - Lasts and Onlys of one flow in consecutive cycles, and a 16th and 17th Last at 15 entries.
   * - ``pipe_ack_gap_ack``
     - Two ACKs of one flow one empty cycle apart, and f, g, f, with stale and duplicate ACKs: stale and MSN
       counts as for the last written context.
   * - ``pipe_ack_behind_ack``
     - An ACK retiring four entries followed at once by an ACK of the same flow: each holds ceil(k/4) cycles.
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
