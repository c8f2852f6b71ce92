MODEL_BUILD := build/model
MODEL_NAMES := link_protocol grant_pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR ?= rumur
MODEL_CC ?= cc

# A state with no enabled rule is a deadlock. Progress is judged by each model's liveness property,
# because the pipeline model idles in place once every window has gone.
RUMUR_FLAGS := --deadlock-detection stuck --threads $(MODEL_THREADS) --quiet

# Each case breaks one rule of a model and must fail with the given message.
MODEL_CASES := link_protocol.fcreq_once grant_pipeline.bypass_kept
link_protocol.fcreq_once_EXPECT := deadlock
grant_pipeline.bypass_kept_EXPECT := second pending grant|window started without a grant

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).log) \
       $(foreach case,$(MODEL_CASES),$(MODEL_BUILD)/cases/$(case).log)

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; echo "model $* failed"; exit 1; }
	@mv $@.tmp $@
	@echo "model $*: $$(grep -h 'states,' $@ | tr -s ' \t' ' ')"

define MODEL_CASE
$(MODEL_BUILD)/cases/$(1).log: model/$(firstword $(subst ., ,$(1))).m tests/cases/model_$(1).sed
	@mkdir -p $(MODEL_BUILD)/cases/$(1)
	sed -f tests/cases/model_$(1).sed $$< > $(MODEL_BUILD)/cases/$(1)/model.m
	@! cmp -s $$< $(MODEL_BUILD)/cases/$(1)/model.m || { echo "case $(1) changes nothing"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/cases/$(1)/model.c $(MODEL_BUILD)/cases/$(1)/model.m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/cases/$(1)/model.bin $(MODEL_BUILD)/cases/$(1)/model.c -lpthread
	@if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/cases/$(1)/model.bin > $$@.tmp 2>&1; then \
	  echo "case $(1) passed but must fail"; exit 1; fi
	@grep -qE "$($(1)_EXPECT)" $$@.tmp || { tail -n 20 $$@.tmp; echo "case $(1) failed for another reason"; exit 1; }
	@mv $$@.tmp $$@
	@echo "case $(1) fails as expected: $($(1)_EXPECT)"
endef

$(foreach case,$(MODEL_CASES),$(eval $(call MODEL_CASE,$(case))))
