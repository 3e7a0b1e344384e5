# murphi models of the store protocol (rumur), outside CI

MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODELS := store_messages store_cycles

.PHONY: model model-east-pop model-east-overwrite

model: $(MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -std=c11 -o $@ $< -lpthread

# a verifier that times out or reports an error fails the target
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q 'No error found' $@.tmp
	mv $@.tmp $@
	grep -A2 'State Space Explored' $@

# cycle model variants that must fail, each with one thread so that the trace
# is the same in every run
define expect_failure
	mkdir -p $(MODEL_DIR)
	sed $(2) model/store_cycles.m > $(MODEL_DIR)/$(1).m
	! cmp -s model/store_cycles.m $(MODEL_DIR)/$(1).m
	rumur --threads 1 --deadlock-detection off --pack-state off --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	cc -O2 -mcx16 -std=c11 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	! timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1
	grep -q 'Assertion failed: .*$(3)' $(MODEL_DIR)/$(1).log
	sed -n '/error trace/,$$p' $(MODEL_DIR)/$(1).log | grep -E '^(Rule|east_|ready_q|out_seq)'
	grep -E 'Assertion failed|states, ' $(MODEL_DIR)/$(1).log
endef

# east buffer that pops on its registered ready alone and shows its head entry
model-east-pop:
	$(call expect_failure,east_pop,'s/^  EAST_POP_ON_READY: false;/  EAST_POP_ON_READY: true;/',word lost or sent twice)

# new word written over the shown one
model-east-overwrite:
	$(call expect_failure,east_overwrite,'s/^        east_entry\[1 - current\] := /        east_entry[current] := /',word withdrawn or changed)
