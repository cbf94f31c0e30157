BUILD ?= $(abspath ../../build/model)
THREADS ?= 4
LIMIT ?= 300

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection off
CFLAGS = -O2 -mcx16

MODELS = fold_protocol bank_pipeline
BROKEN = fold_protocol_variant1 fold_protocol_variant2 fold_protocol_variant4 \
         bank_pipeline_variant1 bank_pipeline_variant2 bank_pipeline_variant3

# Each verifier runs on THREADS threads, so runs go one at a time.
.NOTPARALLEL:
.PHONY: all models broken clean $(MODELS) $(BROKEN)
.SECONDARY:

all: models broken

models: $(MODELS)

broken: $(BROKEN)

$(BUILD):
	mkdir -p $@

# VARIANTS
$(BUILD)/fold_protocol_variant%.m: fold_protocol.m | $(BUILD)
	sed -e 's/^\(  VARIANT : \)[0-9]*;/\1$*;/' $< > $@

$(BUILD)/bank_pipeline_variant%.m: bank_pipeline.m | $(BUILD)
	sed -e 's/^\(  VARIANT : \)[0-9]*;/\1$*;/' $< > $@

# VERIFIERS
$(BUILD)/%.c: %.m | $(BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) -o $@ $< -lpthread

# RUNS
# A run that times out, crashes or reports an error fails the model.
$(MODELS): %: $(BUILD)/%
	timeout $(LIMIT) $< > $(BUILD)/$@.log; \
	status=$$?; \
	tail -n 4 $(BUILD)/$@.log; \
	test $$status -eq 0 && grep -q "No error found" $(BUILD)/$@.log

# A seeded fault must be caught, and the verifier must finish to say so.
$(BROKEN): %: $(BUILD)/%
	timeout $(LIMIT) $< > $(BUILD)/$@.log; \
	status=$$?; \
	sed -n -e '/error trace for the error/{n;n;p;q}' -e '/liveness property/{p;q}' $(BUILD)/$@.log; \
	test $$status -eq 1 && grep -q "error(s) found" $(BUILD)/$@.log

clean:
	rm -f $(BUILD)/*.m $(BUILD)/*.c $(BUILD)/*.log \
	      $(addprefix $(BUILD)/,$(MODELS) $(BROKEN))
