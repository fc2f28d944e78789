.PHONY: model

MODEL_DIR := $(BUILD)/model
MODEL_CHECK := model/murphi/check.sh
MESSAGES := model/murphi/wve_messages.m
PIPELINE := model/murphi/wve_pipeline.m

# protocol models, outside CI; each broken rule must give its counterexample
model:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	$(MODEL_CHECK) $(MESSAGES) $(MODEL_DIR) messages pass
	$(MODEL_CHECK) $(MESSAGES) $(MODEL_DIR) messages-first-plan deadlock \
	    CLOSE_ON_HELD_WRITE=false CLOSE_ON_HEAD_READ=false CLOSE_ON_PASSED=false CLOSE_ON_IDLE=false
	$(MODEL_CHECK) $(MESSAGES) $(MODEL_DIR) messages-no-idle-close deadlock CLOSE_ON_IDLE=false
	$(MODEL_CHECK) $(MESSAGES) $(MODEL_DIR) messages-no-read-hold "read returned another write's data" \
	    HOLD_AFTER_READ=false
	$(MODEL_CHECK) $(MESSAGES) $(MODEL_DIR) messages-host-waits-any deadlock HOST_WAITS_ANY_WRITE=true
	$(MODEL_CHECK) $(MESSAGES) $(MODEL_DIR) messages-pass-from-decision \
	    "more reads passed a line after its verify read than the limit" COUNT_FROM_VERIFY=false
	$(MODEL_CHECK) $(MESSAGES) $(MODEL_DIR) messages-verify-without-room "retirement found the response queue full" \
	    VERIFY_NEEDS_ROOM=false
	$(MODEL_CHECK) $(MESSAGES) $(MODEL_DIR) messages-no-read-turn "a waiting read was passed over by two batches" \
	    READ_TURN=false
	$(MODEL_CHECK) $(MESSAGES) $(MODEL_DIR) messages-no-idle-hold "a waiting read was passed over by two batches" \
	    IDLE_HOLD=false READ_PASS_LIMIT=0
	$(MODEL_CHECK) $(MESSAGES) $(MODEL_DIR) messages-no-take-ahead "a blocking line was passed over by two batches" \
	    TAKE_AHEAD=false
	$(MODEL_CHECK) $(MESSAGES) $(MODEL_DIR) messages-rewrite-in-scheduler "a blocking line was passed over by two batches" \
	    REWRITE_DELAYS_TAKE_AHEAD=false
	$(MODEL_CHECK) $(PIPELINE) $(MODEL_DIR) pipeline pass
	$(MODEL_CHECK) $(PIPELINE) $(MODEL_DIR) pipeline-no-flag "slot read within a clk_fe cycle of its macro write" \
	    READY_FROM_FLAG=false
	MODEL_FAIL_THREADS=2 $(MODEL_CHECK) $(PIPELINE) $(MODEL_DIR) pipeline-no-idle-close "violated" \
	    CLOSE_ON_IDLE=false
	$(MODEL_CHECK) $(PIPELINE) $(MODEL_DIR) pipeline-no-read-hold "read returned another write's data" \
	    HOLD_AFTER_READ=false
