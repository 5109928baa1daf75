# protocol models, run outside CI: make model

model_previous_goal := $(.DEFAULT_GOAL)

MODEL_BUILD := build/model
MODEL_CHECK := bash model/check.sh $(MODEL_BUILD)

# counterexample searches run on one thread, so that each finds the same shortest trace every time
MODEL_TRACE := MODEL_THREADS=1 $(MODEL_CHECK)

.PHONY: model model-message model-pipeline

model: model-message model-pipeline

# message protocol of one flow: resends cut short before E - 1 reaching an unconfirmed flow, with a start
# counted inside an open message, then one queue slot, table writes and joined descriptors, then each rule
# switched off or back to an earlier one
model-message:
	$(MODEL_CHECK) message message pass
	$(MODEL_CHECK) message-full message pass SLOTS=1 STACKED_RESENDS=false
	$(MODEL_CHECK) message-full-lag message pass SLOTS=1 DROP_LAG=true STACKED_RESENDS=false
	$(MODEL_CHECK) message-release message pass RELEASES=1 RNRS=0 STACKED_RESENDS=false
	$(MODEL_CHECK) message-request-write message pass REQUEST_WRITES=1 RNRS=0
	$(MODEL_CHECK) message-joined-request message pass REQUEST_JOINS=1 RNRS=0 STACKED_RESENDS=false
	$(MODEL_CHECK) message-joined-ack message pass ACK_JOINS=1 RNRS=0 STACKED_RESENDS=false
	$(MODEL_TRACE) message-close-open message "record count or last PSN differs from its message" CLOSE_OPEN=true
	$(MODEL_TRACE) message-count-every-start message "record timestamp is not the first accepted First or Only" COUNT_EVERY_START=true
	$(MODEL_TRACE) message-no-count message "record timestamp is not the first accepted First or Only" LIMIT=0
	$(MODEL_TRACE) message-ahead-restart message "an acknowledged message seen whole has no record" AHEAD_RESTART=true STACKED_RESENDS=false
	$(MODEL_TRACE) message-no-restart message "an acknowledged message seen whole has no record" REQUEST_JOINS=1 RNRS=0 STACKED_RESENDS=false RESTART=false
	$(MODEL_TRACE) message-restart-at-e-minus-one message "record timestamp is not the first accepted First or Only" STACKED_RESENDS=false RESEND_AT_E_MINUS_ONE=false
	$(MODEL_TRACE) message-no-pass-over message "an acknowledgement left an entry it covers" REQUEST_JOINS=1 RNRS=0 STACKED_RESENDS=false PASS_OVER=false
	$(MODEL_TRACE) message-no-stale-at-head message "an acknowledged message seen whole has no record" ACK_JOINS=1 RNRS=0 STACKED_RESENDS=false STALE_AT_HEAD=false
	$(MODEL_TRACE) message-stale-entry message "record made by an acknowledgement after the one that completed the message" STALE_ENTRY=true LATE_RECORD=false STACKED_RESENDS=false
	$(MODEL_TRACE) message-plan message "an acknowledged message seen whole has no record" VARIANT=1
	$(MODEL_TRACE) message-dr8 message "a message queued twice" VARIANT=2
	$(MODEL_TRACE) message-resync-any message "a message queued twice" RESYNC_NOT_BEHIND=false STACKED_RESENDS=false
	$(MODEL_TRACE) message-resync-no-gap message "record gap flag differs from the holds of its message" RESYNC_GAP=false STACKED_RESENDS=false
	$(MODEL_TRACE) message-no-late-record message "record made by an acknowledgement after the one that completed the message" LATE_RECORD=false STACKED_RESENDS=false
	$(MODEL_TRACE) message-late-in-step message "a message queued after its acknowledgement on a flow in step" LATE_NEEDS_UNSYNCED_FLOW=true STACKED_RESENDS=false
	$(MODEL_TRACE) message-late-first-sent message "a late record measures from the first transmission of its First" LATE_MEASURES_FROM_RESEND=true STACKED_RESENDS=false
	$(MODEL_CHECK) message-full-hold message "the flow comes back into step" SLOTS=1 DROPPED_MARKER_RESYNC=false STACKED_RESENDS=false

# response and enqueue pipelines with counted starts, stale acknowledgements, then the rules the review
# replaced, two readings of the head, the pass-over at the tail, the stale bit without the context written
# in M, the two bypasses of a write that keeps E and the two sources of the last counted start
model-pipeline:
	$(MODEL_CHECK) pipeline pipeline pass
	$(MODEL_CHECK) pipeline-two pipeline pass ISSUE_LIMIT=3 SECOND_LIMIT=1 KEEP_WRITES=false
	$(MODEL_CHECK) pipeline-keep-two pipeline pass ISSUE_LIMIT=2 SECOND_LIMIT=1
	$(MODEL_CHECK) pipeline-stale pipeline pass STALE_ACKS=true ISSUE_LIMIT=3 KEEP_WRITES=false
	$(MODEL_TRACE) pipeline-dr1 pipeline "queue holds exactly the reference entries" VARIANT=1
	$(MODEL_TRACE) pipeline-dr2 pipeline "ACK context read is not the last written context" VARIANT=2
	$(MODEL_TRACE) pipeline-dr3 pipeline "an ACK stayed in M longer than ceil(k/2) cycles" VARIANT=3 TABLE_WRITES=false
	$(MODEL_TRACE) pipeline-r2-3 pipeline "retired a slot that holds no entry" VARIANT=4 TABLE_WRITES=false
	$(MODEL_TRACE) pipeline-r2-2 pipeline "read is not the last written" VARIANT=5
	$(MODEL_TRACE) pipeline-head-in-m pipeline "retired a slot that holds no entry" VARIANT=6 TABLE_WRITES=false ISSUE_LIMIT=3 SECOND_LIMIT=1
	$(MODEL_TRACE) pipeline-flush-head pipeline "retired a slot that holds no entry" VARIANT=7
	$(MODEL_TRACE) pipeline-pass-at-tail pipeline "retired an entry its ACK does not cover" VARIANT=8
	$(MODEL_TRACE) pipeline-stale-bypass pipeline "stale bit differs from the last written context" VARIANT=9 STALE_ACKS=true ISSUE_LIMIT=3
	$(MODEL_TRACE) pipeline-word-bypass pipeline "assembler word read is not the last written word" VARIANT=10
	$(MODEL_TRACE) pipeline-compare-bypass pipeline "PSN compares are not against the last written E" VARIANT=11
	$(MODEL_TRACE) pipeline-counted-w-bypass pipeline "last counted start compared is not the last counted" VARIANT=12
	$(MODEL_TRACE) pipeline-counted-compare pipeline "last counted start compared is not the last counted" VARIANT=13

.DEFAULT_GOAL := $(model_previous_goal)
