# murphi models of the store protocol (rumur), outside CI

MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODELS := store_messages store_cycles

.PHONY: model model-east-plain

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

# plain valid and ready on the east port, expected to fail
model-east-plain:
	mkdir -p $(MODEL_DIR)
	sed 's/^  READY_LATENCY: 1;/  READY_LATENCY: 0;/' model/store_cycles.m > $(MODEL_DIR)/east_plain.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off --output $(MODEL_DIR)/east_plain.c $(MODEL_DIR)/east_plain.m
	cc -O2 -mcx16 -std=c11 -o $(MODEL_DIR)/east_plain $(MODEL_DIR)/east_plain.c -lpthread
	! timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/east_plain > $(MODEL_DIR)/east_plain.log 2>&1
	grep -q 'word lost or sent twice' $(MODEL_DIR)/east_plain.log
	grep -B2 -A60 'error' $(MODEL_DIR)/east_plain.log | head -80
