# ============================================================================
# model.mk
# Model checking of the recovery protocol
# ============================================================================

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_NAMES   := recovery_msgs recovery_msgs_faults ingress_dequeue ingress_dequeue_full
MODEL_THREADS := 2
# ingress_dequeue took 229 to 254 s on two threads of a loaded machine
MODEL_TIMEOUT := 600

RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --set-capacity 1000000000 --output $@ $<

# The slice model with endpoint 0 contained three times and endpoint 1 never,
# so that the queue reaches a full count and a placement waits on the full
# report. Both sizes together do not finish in the time limit.
$(MODEL_BUILD)/ingress_dequeue_full.m: $(MODEL_DIR)/ingress_dequeue.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  EPOCHS: .*/  EPOCHS:     4;/' -e 's/^  REPEATS: .*/  REPEATS:    2;/' \
	    -e 's/^  SECOND: .*/  SECOND:     0;/' $< > $@

$(MODEL_BUILD)/ingress_dequeue_full.c: $(MODEL_BUILD)/ingress_dequeue_full.m
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --set-capacity 1000000000 --output $@ $<

# The message model with four link faults and no APB write, so that a slot
# makes its last update and a further fault is merged. One slot is used, so
# the cover of a second drain goes.
$(MODEL_BUILD)/recovery_msgs_faults.m: $(MODEL_DIR)/recovery_msgs.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  EVENTS: .*/  EVENTS:     4;/' -e 's/^  APB_EVENTS: .*/  APB_EVENTS: 0;/' \
	    -e '/^cover "a full count behind another drain"/,/^  end end;/d' $< > $@

$(MODEL_BUILD)/recovery_msgs_faults.c: $(MODEL_BUILD)/recovery_msgs_faults.m
	$(RUMUR) --threads $(MODEL_THREADS) --pack-state off --set-capacity 1000000000 --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A verifier that finds an error, exceeds the time limit or crashes fails the
# target, and its log is kept under another name so make does not skip it.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@rm -f $@ $@.failed
	@if timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 && grep -q 'No error found' $@.run; then \
	    mv $@.run $@; \
	    grep -E 'states,|No error found' $@; \
	else \
	    mv $@.run $@.failed; \
	    grep -v 'states explored in' $@.failed | tail -40; \
	    echo "model $*: FAILED (see $@.failed)"; \
	    exit 1; \
	fi
