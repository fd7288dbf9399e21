# Protocol models

PROTOCOL_MODELS := credit_messages credit_pipeline credit_pool credit_pool_pipeline
PROTOCOL_BUILD := $(BUILD)/protocol
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

model: $(PROTOCOL_MODELS:%=$(PROTOCOL_BUILD)/%.log)

# Run the checkers one after the other, so that make -j stays within four threads
$(PROTOCOL_BUILD)/credit_pipeline.log: | $(PROTOCOL_BUILD)/credit_messages.log
$(PROTOCOL_BUILD)/credit_pool.log: | $(PROTOCOL_BUILD)/credit_pipeline.log
$(PROTOCOL_BUILD)/credit_pool_pipeline.log: | $(PROTOCOL_BUILD)/credit_pool.log

# Generate the checker
$(PROTOCOL_BUILD)/%.c: protocol/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

# Compile it for any x86-64 host; -mcx16 enables the 16-byte atomics it uses
$(PROTOCOL_BUILD)/%.checker: $(PROTOCOL_BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

.PRECIOUS: $(PROTOCOL_BUILD)/%.c $(PROTOCOL_BUILD)/%.checker

# Run it; the log is kept only from a run that finished without error
$(PROTOCOL_BUILD)/%.log: $(PROTOCOL_BUILD)/%.checker
	@echo "model: checking $* (limit $(MODEL_SECONDS) s)"
	@set -o pipefail; \
	if timeout $(MODEL_SECONDS) $< 2>&1 | tee $@.partial && grep -q "No error found" $@.partial; then \
	  mv $@.partial $@; \
	  echo "model: $* passed"; \
	else \
	  echo; echo "model: $* failed or did not finish, see $@.partial"; \
	  exit 1; \
	fi

# Seeded bugs
# Each line of protocol/seeded_bugs.txt names a model, a value of its SEEDED_BUG constant and the
# check that must then fail. A copy that passes, stops for another reason or runs out of time fails
# the target. The copies leave out the cover statements, because a cover that a bug makes
# unreachable would end the run before the liveness pass.
SEEDED_BUGS := protocol/seeded_bugs.txt

model-bugs: $(SEEDED_BUGS) $(PROTOCOL_MODELS:%=protocol/%.m)
	@mkdir -p $(PROTOCOL_BUILD)/bugs
	@status=0; \
	while read -r model bug check; do \
	  case "$$model" in ''|'#'*) continue ;; esac; \
	  copy=$(PROTOCOL_BUILD)/bugs/$${model}_bug$$bug; \
	  echo "model: seeded bug $$bug in $$model, expecting \"$$check\" to fail"; \
	  sed -e "s/^  SEEDED_BUG: 0;/  SEEDED_BUG: $$bug;/" -e '/^ *cover "/d' protocol/$$model.m > $$copy.m; \
	  if ! grep -q "^  SEEDED_BUG: $$bug;" $$copy.m; then \
	    echo "model: $$model has no SEEDED_BUG constant"; status=1; continue; \
	  fi; \
	  rumur --threads $(MODEL_THREADS) --pack-state off --output $$copy.c $$copy.m && \
	  $(CC) -std=c11 -O2 -mcx16 -o $$copy.checker $$copy.c -lpthread || { status=1; continue; }; \
	  timeout $(MODEL_SECONDS) $$copy.checker > $$copy.log 2>&1; \
	  if grep -q "No error found" $$copy.log || ! grep -qF "\"$$check\"" $$copy.log; then \
	    echo "model: seeded bug $$bug in $$model was not caught, see $$copy.log"; status=1; \
	  else \
	    echo "model: seeded bug $$bug in $$model caught by \"$$check\" after $$(grep -o '[0-9]* states' $$copy.log | tail -1)"; \
	  fi; \
	done < $(SEEDED_BUGS); \
	exit $$status

.PHONY: model model-bugs
