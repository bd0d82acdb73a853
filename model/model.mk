MODEL_OUTPUT := build/model
MODEL_THREADS := 2
VARIANT_THREADS := 1
MODEL_SECONDS := 300
PIPELINE_CONFIGS := 0 1 2 3 4 5
MODEL_NAMES := cru_messages $(PIPELINE_CONFIGS:%=cru_pipeline-config%)
MODEL_VARIANTS := $(foreach variant,1 2 3 4 5,variant/cru_messages-$(variant)) \
                  $(foreach variant,$(shell seq 1 20),variant/cru_pipeline-$(variant))

# configuration in which a pipeline variant is run, 0 unless listed
PIPELINE_VARIANT_CONFIGS := 11:1 13:4 16:5 17:1
pipeline_config = $(or $(patsubst $(1):%,%,$(filter $(1):%,$(PIPELINE_VARIANT_CONFIGS))),0)

.PHONY: model model-broken model-variants
.SECONDARY: $(foreach name,$(MODEL_NAMES) $(MODEL_VARIANTS),$(MODEL_OUTPUT)/$(name).c $(MODEL_OUTPUT)/$(name).verifier) \
            $(MODEL_VARIANTS:%=$(MODEL_OUTPUT)/%.m) $(PIPELINE_CONFIGS:%=$(MODEL_OUTPUT)/cru_pipeline-config%.m)

model: $(MODEL_NAMES:%=$(MODEL_OUTPUT)/%.pass)

# variant 1 removes the relocation start mark, so both checks must fail here
model-broken: $(MODEL_OUTPUT)/variant/cru_messages-1.pass $(MODEL_OUTPUT)/variant/cru_pipeline-1.pass

model-variants: $(MODEL_VARIANTS:%=$(MODEL_OUTPUT)/%.fail)
	@cat $^

# verifiers
$(MODEL_OUTPUT)/%.c: model/%.m
	@command -v rumur > /dev/null || { echo "rumur not found: apt-get install rumur"; exit 1; }
	mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_OUTPUT)/%.c: $(MODEL_OUTPUT)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found: apt-get install rumur"; exit 1; }
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

# one thread searches breadth first, so a variant ends in its shortest trace
$(MODEL_OUTPUT)/variant/%.c: $(MODEL_OUTPUT)/variant/%.m
	@command -v rumur > /dev/null || { echo "rumur not found: apt-get install rumur"; exit 1; }
	rumur --threads $(VARIANT_THREADS) --pack-state off --output $@ $<

$(MODEL_OUTPUT)/%.verifier: $(MODEL_OUTPUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# configurations and variants are edited copies, and the grep fails when an
# edit found no line
$(MODEL_OUTPUT)/cru_pipeline-config%.m: model/cru_pipeline.m
	mkdir -p $(@D)
	sed 's/^  CONFIG: 0;$$/  CONFIG: $*;/' $< > $@
	grep -q '^  CONFIG: $*;$$' $@

$(MODEL_OUTPUT)/variant/cru_messages-%.m: model/cru_messages.m
	mkdir -p $(@D)
	sed 's/^  VARIANT: 0;$$/  VARIANT: $*;/' $< > $@
	grep -q '^  VARIANT: $*;$$' $@

$(MODEL_OUTPUT)/variant/cru_pipeline-%.m: model/cru_pipeline.m
	mkdir -p $(@D)
	sed -e 's/^  VARIANT: 0;$$/  VARIANT: $*;/' -e 's/^  CONFIG: 0;$$/  CONFIG: $(call pipeline_config,$*);/' $< > $@
	grep -q '^  VARIANT: $*;$$' $@
	grep -q '^  CONFIG: $(call pipeline_config,$*);$$' $@

# a run passes only on exit 0 with the verifier's own all-clear line, and a
# time-out, crash, error trace or missed cover fails
$(MODEL_OUTPUT)/%.pass: $(MODEL_OUTPUT)/%.verifier
	@echo "checking $*"
	@status=0; timeout $(MODEL_SECONDS) $< > $(MODEL_OUTPUT)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_OUTPUT)/$*.log; then \
	  tail -n 1 $(MODEL_OUTPUT)/$*.log; \
	else \
	  sed -n '/error trace for the error/,/End of the error trace/p' $(MODEL_OUTPUT)/$*.log \
	    | grep -E '^(Startstate|Rule)|^[[:space:]]+[a-z]'; \
	  grep -E 'not hit|states,' $(MODEL_OUTPUT)/$*.log; \
	  echo "$*: FAILED (exit $$status, log in $(MODEL_OUTPUT)/$*.log)"; \
	  exit 1; \
	fi
	@touch $@

# a variant must end in an error trace, whose length the counts give
$(MODEL_OUTPUT)/variant/%.fail: $(MODEL_OUTPUT)/variant/%.verifier
	@echo "checking variant $*"
	@status=0; timeout $(MODEL_SECONDS) $< > $(MODEL_OUTPUT)/variant/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'error trace for the error' $(MODEL_OUTPUT)/variant/$*.log; then \
	  echo "$*: no counterexample (exit $$status, log in $(MODEL_OUTPUT)/variant/$*.log)"; \
	  exit 1; \
	fi; \
	message=$$(grep -A2 'error trace for the error' $(MODEL_OUTPUT)/variant/$*.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	rules=$$(grep -c '^Rule' $(MODEL_OUTPUT)/variant/$*.log); \
	edges=$$(grep -c '^Rule "edge"' $(MODEL_OUTPUT)/variant/$*.log); \
	echo "$*: $$message, $$rules rules, $$edges clock edges" > $@
