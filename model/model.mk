# Murphi models of the release rule, checked with rumur

MODEL_CHECK := bash model/check_model.sh
MODEL_MESSAGES := model/release_messages.m
MODEL_PIPELINE := model/release_pipeline.m

export MODEL_BUILD ?= build/model
export MODEL_THREADS ?= 4
export MODEL_TIME_LIMIT ?= 300

# Pipeline configurations: two streams for order and loss, one stream
# holding a long run for the refill rate
MODEL_ORDER := STREAMS=2 MAX_LEN=1 SEGMENTS=8 EGRESS_DEPTH=2
MODEL_RATE := STREAMS=1 MAX_LEN=0 EGRESS_DEPTH=6 CHECK_RATE=true

.PHONY: model model-faults model-table

model:
	$(MODEL_CHECK) messages pass $(MODEL_MESSAGES)
	$(MODEL_CHECK) pipeline_order_d4 pass $(MODEL_PIPELINE) $(MODEL_ORDER) HEAD_DEPTH=4 LAT=3
	$(MODEL_CHECK) pipeline_order_d5 pass $(MODEL_PIPELINE) $(MODEL_ORDER) HEAD_DEPTH=5 LAT=3
	$(MODEL_CHECK) pipeline_rate_d4 pass $(MODEL_PIPELINE) $(MODEL_RATE) HEAD_DEPTH=4 LAT=3 SEGMENTS=16
	$(MODEL_CHECK) pipeline_rate_d5 pass $(MODEL_PIPELINE) $(MODEL_RATE) HEAD_DEPTH=5 LAT=3 SEGMENTS=17

# Each variant breaks one rule and must be caught. One thread keeps the
# search order, and so the first error found, the same from run to run.
model-faults: export MODEL_THREADS = 1
model-faults:
	$(MODEL_CHECK) fault_early_complete 'lost without a drop|synced without a drop' \
	  $(MODEL_MESSAGES) FAULT_EARLY_COMPLETE=true
	$(MODEL_CHECK) fault_no_late_pop 'late front released|out of order|synced without a drop' \
	  $(MODEL_MESSAGES) FAULT_NO_LATE_POP=true
	$(MODEL_CHECK) fault_old_leaves_at_start 'lost without a drop' \
	  $(MODEL_MESSAGES) FAULT_OLD_LEAVES_AT_START=true
	$(MODEL_CHECK) fault_no_join_timeout 'completes after its first new-epoch release|mw0 unused' \
	  $(MODEL_MESSAGES) FAULT_NO_JOIN_TIMEOUT=true
	$(MODEL_CHECK) fault_bypass 'lost in the head|out of order' \
	  $(MODEL_PIPELINE) $(MODEL_RATE) HEAD_DEPTH=4 LAT=3 SEGMENTS=16 FAULT_BYPASS_IGNORES_REFILL=true
	$(MODEL_CHECK) fault_room_by_total 'SRAM' \
	  $(MODEL_PIPELINE) $(MODEL_RATE) HEAD_DEPTH=4 LAT=3 SEGMENTS=16 FAULT_ROOM_BY_TOTAL=true
	$(MODEL_CHECK) fault_no_credit_check 'credits|egress queue overrun' \
	  $(MODEL_PIPELINE) $(MODEL_RATE) HEAD_DEPTH=4 LAT=3 SEGMENTS=16 FAULT_NO_CREDIT_CHECK=true
	$(MODEL_CHECK) fault_outcome_before_credit 'comparison bits' \
	  $(MODEL_PIPELINE) $(MODEL_ORDER) HEAD_DEPTH=4 LAT=3 FAULT_OUTCOME_BEFORE_CREDIT=true
	$(MODEL_CHECK) fault_refill_d4_lat4 'back to back|refill keeps' \
	  $(MODEL_PIPELINE) $(MODEL_RATE) HEAD_DEPTH=4 LAT=4 SEGMENTS=16
	$(MODEL_CHECK) fault_registered_issue 'back to back|refill keeps' \
	  $(MODEL_PIPELINE) $(MODEL_RATE) HEAD_DEPTH=4 LAT=3 SEGMENTS=16 ISSUE_SEES_POP=false

# Refill rate over HEAD_DEPTH 4 to 12 and LAT 2 to 5
model-table:
	bash model/refill_table.sh
