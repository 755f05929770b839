# Protocol models

BUILD := $(abspath $(CURDIR)/../build/proto)
CHECK := ./check_model.sh
# A replay runs on one thread, which finds the shortest trace first, so that
# a fix that guards two checks always names the same failure.
REPLAY := THREADS=1 ./check_model.sh
export THREADS ?= 4
export TIME_LIMIT ?= 300

.PHONY: model rumur link ownership ownership-full counterexamples clean

model: link ownership

rumur:
	@command -v rumur >/dev/null || { \
	  echo "installing rumur"; \
	  if [ "$$(id -u)" = 0 ]; then apt-get install -y rumur; else sudo apt-get install -y rumur; fi; }
	@command -v rumur >/dev/null || { echo "FAIL rumur is not installed"; exit 1; }

# Two faults for safety and deadlock, one fault for liveness as well,
# because the liveness proof with two faults runs past five minutes.
link: rumur
	$(CHECK) link.m $(BUILD) stuck CHECK_LIVENESS=false
	$(CHECK) link.m $(BUILD) stuck LOSSES=1

# Both hand-overs at once and a hand-over behind a fourth pass with the
# host sending at once, the host's pacing at one context per job, and a
# step behind two queued builds with three pages.
ownership: rumur
	$(CHECK) ownership.m $(BUILD) stuttering
	$(CHECK) ownership.m $(BUILD) stuttering HOST_PACING=true CONTEXTS=3 WHOLE_CONTEXTS=1 ORIGINAL_WAIT=0
	$(CHECK) ownership.m $(BUILD) stuttering PAGES=3 WHOLE_JOBS=1 PART_CONTEXTS=2 WHOLE_CONTEXTS=1 MAX_PASSES=2

# Every part at once, the host's pacing with the hand-over shape. It runs
# past the five minutes of make model, so it has a target of its own.
ownership-full: rumur
	TIME_LIMIT=7200 $(CHECK) ownership.m $(BUILD) stuttering HOST_PACING=true

# each fix taken out again must bring its counterexample back
counterexamples: rumur
	$(REPLAY) link.m $(BUILD) stuck FREE_IN_ORDER=false "job reads a lost or reused group"
	$(REPLAY) link.m $(BUILD) stuck EARLY_FREE_OLDEST=false "job reads a lost or reused group"
	$(REPLAY) link.m $(BUILD) stuck HOLD_CUT_CTU=false "result missing without a result-link loss"
	$(REPLAY) link.m $(BUILD) stuck OWN_JOB_COUNT=false "result missing without a result-link loss"
	$(REPLAY) link.m $(BUILD) stuck DROP_HELD_PACKETS=false "result missing without a result-link loss"
	$(REPLAY) link.m $(BUILD) stuck CREDIT_RESEND=false "deadlock"
	$(REPLAY) link.m $(BUILD) stuck RETRAIN_REPEAT=false "deadlock"
	$(REPLAY) link.m $(BUILD) stuck DISCARD_DUPLICATES=false "result for a job that is not outstanding"
	$(REPLAY) link.m $(BUILD) stuck CREDIT_CARRIES_NUMBER=false "result missing without a missing number"
	$(REPLAY) link.m $(BUILD) stuck NUMBERS_SURVIVE_TX_RESET=false "result missing without a missing number"
	$(REPLAY) link.m $(BUILD) stuck REPLAY_WHILE_DRAINING=false "data sent before the new epoch's credit"
	$(REPLAY) ownership.m $(BUILD) stuttering RELEASE_AT_DECISION=false WHOLE_CONTEXTS=1 CONTEXTS=3 "deadlock"
	$(REPLAY) ownership.m $(BUILD) stuttering FREE_CTUS_IN_ORDER=false "window read of a slot that does not hold its group"
	$(REPLAY) ownership.m $(BUILD) stuttering TRAIL_BUILDS=false "target tile built again before its last read"
	$(REPLAY) ownership.m $(BUILD) stuttering HAND_OVER_WHOLE_ONLY=false "a context holds pages in one group except while its new target is built"

clean:
	rm -rf $(BUILD)
