# Protocol models

BUILD := $(abspath $(CURDIR)/../build/proto)
CHECK := ./check_model.sh
export THREADS ?= 4
export TIME_LIMIT ?= 300

.PHONY: model rumur link ownership counterexamples clean

model: link ownership

rumur:
	@command -v rumur >/dev/null || { \
	  echo "installing rumur"; \
	  if [ "$$(id -u)" = 0 ]; then apt-get install -y rumur; else sudo apt-get install -y rumur; fi; }
	@command -v rumur >/dev/null || { echo "FAIL rumur is not installed"; exit 1; }

link: rumur
	$(CHECK) link.m $(BUILD) stuck

ownership: rumur
	$(CHECK) ownership.m $(BUILD) stuttering

# each fix taken out again must bring its counterexample back
counterexamples: rumur
	$(CHECK) link.m $(BUILD) stuck FREE_IN_ORDER=false "job reads a lost or reused group"
	$(CHECK) link.m $(BUILD) stuck HOLD_CUT_CTU=false "result missing without a result-link loss"
	$(CHECK) link.m $(BUILD) stuck CREDIT_RESEND=false "deadlock"
	$(CHECK) link.m $(BUILD) stuck RETRAIN_REPEAT=false "deadlock"
	$(CHECK) ownership.m $(BUILD) stuttering RELEASE_AT_DECISION=false "deadlock"
	$(CHECK) ownership.m $(BUILD) stuttering FREE_CTUS_IN_ORDER=false "column group written into a slot in use"

clean:
	rm -rf $(BUILD)
