MODEL_OUT := build/model
MODEL_CFLAGS := -O2 -mcx16 -pthread
MODEL_SECONDS := 300
MODEL_RUNS := ring_handshake flow_bank flow_bank_hold flow_bank_reorder

.PHONY: model $(addprefix model-,$(MODEL_RUNS))

model: $(addprefix model-,$(MODEL_RUNS))

$(MODEL_OUT)/ring_handshake.m: model/ring_handshake.m
	mkdir -p $(MODEL_OUT)
	cp $< $@

$(MODEL_OUT)/flow_bank.m: model/flow_bank.m
	mkdir -p $(MODEL_OUT)
	cp $< $@

# queue overflow and drain, with a reorder buffer deep enough to overflow the queue without the hold
$(MODEL_OUT)/flow_bank_hold.m: model/flow_bank.m
	mkdir -p $(MODEL_OUT)
	sed -e 's/^  ROB: 4;/  ROB: 6;/' -e 's/^  TICKS: true;/  TICKS: false;/' -e 's/^  CHECK_DRAIN: false;/  CHECK_DRAIN: true;/' $< > $@
	grep -q '^  ROB: 6;' $@
	grep -q '^  TICKS: false;' $@
	grep -q '^  CHECK_DRAIN: true;' $@

# release order and drain, with results from other banks
$(MODEL_OUT)/flow_bank_reorder.m: model/flow_bank.m
	mkdir -p $(MODEL_OUT)
	sed -e 's/^  OTHER_BANKS: false;/  OTHER_BANKS: true;/' -e 's/^  TICKS: true;/  TICKS: false;/' -e 's/^  CHECK_DRAIN: false;/  CHECK_DRAIN: true;/' $< > $@
	grep -q '^  OTHER_BANKS: true;' $@
	grep -q '^  TICKS: false;' $@
	grep -q '^  CHECK_DRAIN: true;' $@

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	rumur --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	cc $(MODEL_CFLAGS) -o $@ $<

.PRECIOUS: $(MODEL_OUT)/%.m $(MODEL_OUT)/%.c $(MODEL_OUT)/%.verifier

# a time-out, a crash or any error, uncovered cover or unproved liveness fails
$(addprefix model-,$(MODEL_RUNS)): model-%: $(MODEL_OUT)/%.verifier
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) ./$< > $(MODEL_OUT)/$*.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, cut off after $(MODEL_SECONDS) s"; \
	  exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$*.log; then \
	  echo "$*: FAIL, exit status $$status, see $(MODEL_OUT)/$*.log"; \
	  exit 1; \
	fi; \
	echo "$*: pass, $$(grep 'states,' $(MODEL_OUT)/$*.log | sed -e 's/^[[:space:]]*//' -e 's/\.$$//'), $$seconds s wall"
