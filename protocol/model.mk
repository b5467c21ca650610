# Protocol models, checked with rumur: make model

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODELS := message slice

# The message model ends in a state with no successor, so only a state with
# no rule enabled counts as a deadlock. The slice model always has a clock
# edge, so a state whose every edge changes nothing counts.
MODEL_FLAGS.message := --deadlock-detection stuck
MODEL_FLAGS.slice := --deadlock-detection stuttering --pack-state off

# broken variants of the message model, with the error each must end in
BROKEN := early_compack line_waits
BROKEN_SWITCH.early_compack := EARLY_COMPACK
BROKEN_ERROR.early_compack := invariant "one owner" failed
BROKEN_SWITCH.line_waits := LINE_WAITS_FOR_REQUEST
BROKEN_ERROR.line_waits := deadlock

.PHONY: model
model: $(foreach name,$(MODELS),$(MODEL_BUILD)/$(name).log) \
       $(foreach name,$(BROKEN),$(MODEL_BUILD)/message_$(name).log)

$(MODEL_BUILD)/%.c: protocol/%.m
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) $(MODEL_FLAGS.$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@echo "model: $*"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIMEOUT) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  grep -A2 "error trace for" $@.run >&2 || tail -3 $@.run >&2; \
	  echo "model: $* failed, trace in $@.run" >&2; exit 1; \
	fi; \
	mv $@.run $@; grep -E "states,|cover" $@

# broken variants

$(MODEL_BUILD)/message_%.m: protocol/message.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  $(BROKEN_SWITCH.$*): false;/  $(BROKEN_SWITCH.$*): true;/' $< > $@
	@grep -q '^  $(BROKEN_SWITCH.$*): true;' $@ || { echo "model: $< has no switch $(BROKEN_SWITCH.$*)" >&2; rm -f $@; exit 1; }

# One thread, so that the trace printed is a shortest one.
$(MODEL_BUILD)/message_%.c: $(MODEL_BUILD)/message_%.m
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	rumur --quiet --threads 1 $(MODEL_FLAGS.message) --output $@ $<

$(MODEL_BUILD)/message_%.log: $(MODEL_BUILD)/message_%.verifier
	@echo "model: message, $* variant, must fail"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: $* variant ran past $(MODEL_TIMEOUT) s" >&2; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -A2 "error trace for" $@.run | grep -qF '$(BROKEN_ERROR.$*)'; then \
	  grep -A2 "error trace for" $@.run >&2 || tail -3 $@.run >&2; \
	  echo 'model: $* variant did not fail with $(BROKEN_ERROR.$*), output in $@.run' >&2; exit 1; \
	fi; \
	mv $@.run $@; grep -A2 "error trace for" $@ | tail -1; grep "states," $@
