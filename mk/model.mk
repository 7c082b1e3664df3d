# Murphi protocol models, checked with rumur outside CI

MODEL_DIR ?= build/model
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16
RUMUR ?= rumur

MODEL_MESSAGES := models/wct_messages.m
MODEL_PIPELINE := models/wct_pipeline.m
MODEL_HOLD := models/wct_pipeline_hold.m

# Build and run one model.
#   1 run name
#   2 model source
#   3 sed edit of one constant, or empty
#   4 verifier threads
#   5 text that the log must contain, or empty for a clean pass
# An expected failure runs on one thread, so that the search is breadth
# first and the counterexample is a shortest one.
define run_model
	@mkdir -p $(MODEL_DIR)
	sed -e '$(3)' $(2) > $(MODEL_DIR)/$(1).m
	$(if $(3),! cmp -s $(2) $(MODEL_DIR)/$(1).m)
	$(RUMUR) --threads $(4) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E 'failed|violated|not hit|No error found|error\(s\) found|states, ' $(MODEL_DIR)/$(1).log | grep -v 'explored in'; \
	if [ $$status -eq 124 ]; then \
	  echo "$(1): time limit of $(MODEL_TIME_LIMIT) s reached"; exit 1; \
	fi; \
	if [ -z '$(5)' ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	    echo "$(1): FAIL, see $(MODEL_DIR)/$(1).log"; exit 1; \
	  fi; \
	  echo "$(1): pass"; \
	else \
	  if [ $$status -ne 1 ] || ! grep -qF '$(5)' $(MODEL_DIR)/$(1).log; then \
	    echo "$(1): FAIL, the expected counterexample was not found"; exit 1; \
	  fi; \
	  echo "$(1): counterexample found as expected, see $(MODEL_DIR)/$(1).log"; \
	fi
endef

.PHONY: model model-messages model-messages-persist-offline \
        model-messages-persist-out-of-turn model-messages-ack-marks-all \
        model-pipeline model-pipeline-replay-at-result \
        model-pipeline-hold model-pipeline-hold-move-drops-wake model-pipeline-hold-deaf-in-relookup

# Every verifier starts its own threads, so the runs go one at a time.
.NOTPARALLEL: model

model: model-messages model-messages-persist-offline \
       model-messages-persist-out-of-turn model-messages-ack-marks-all \
       model-pipeline model-pipeline-replay-at-result \
       model-pipeline-hold model-pipeline-hold-move-drops-wake model-pipeline-hold-deaf-in-relookup

model-messages:
	$(call run_model,messages,$(MODEL_MESSAGES),,$(MODEL_THREADS),)

model-messages-persist-offline:
	$(call run_model,messages_persist_offline,$(MODEL_MESSAGES),s/^  PERSIST_ONLINE: true;/  PERSIST_ONLINE: false;/,1,invariant "acknowledgment kept for its PERSIST" failed)

model-messages-persist-out-of-turn:
	$(call run_model,messages_persist_out_of_turn,$(MODEL_MESSAGES),s/^  PERSIST_IN_TURN: true;/  PERSIST_IN_TURN: false;/,1,invariant "acknowledgment kept for its PERSIST" failed)

model-messages-ack-marks-all:
	$(call run_model,messages_ack_marks_all,$(MODEL_MESSAGES),s/^  ACK_FOR_ONE: true;/  ACK_FOR_ONE: false;/,1,PERSIST done without a covering acknowledgment)

model-pipeline:
	$(call run_model,pipeline,$(MODEL_PIPELINE),,$(MODEL_THREADS),)

model-pipeline-replay-at-result:
	$(call run_model,pipeline_replay_at_result,$(MODEL_PIPELINE),s/^  REPLAY_AT_RESULT: false;/  REPLAY_AT_RESULT: true;/,1,invariant "blocked read has a wake-up source" failed)

model-pipeline-hold:
	$(call run_model,pipeline_hold,$(MODEL_HOLD),,$(MODEL_THREADS),)

model-pipeline-hold-move-drops-wake:
	$(call run_model,pipeline_hold_move_drops_wake,$(MODEL_HOLD),s/^  MOVE_CARRIES_WAKE: true;/  MOVE_CARRIES_WAKE: false;/,1,invariant "blocked read has a wake-up source" failed)

model-pipeline-hold-deaf-in-relookup:
	$(call run_model,pipeline_hold_deaf_in_relookup,$(MODEL_HOLD),s/^  HOLD_WAKES_IN_RELOOKUP: true;/  HOLD_WAKES_IN_RELOOKUP: false;/,1,invariant "blocked read has a wake-up source" failed)
