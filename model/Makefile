# ============================================================================
# Makefile  Generate, compile and run the Murphi models
# ============================================================================

RUMUR   := rumur
CC      := gcc
CFLAGS  := -O2 -mcx16
THREADS := 4
SECONDS := 300
BUILD   := ../build/model

RUNS := credit pipeline_staging pipeline_credit

.PHONY: all clean
.SECONDARY:
all: $(RUNS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# model sources
$(BUILD)/credit.m: credit.m | $(BUILD)
	cp $< $@

$(BUILD)/pipeline_staging.m: pipeline.m | $(BUILD)
	sed 's/^  COMPLETIONS : true;/  COMPLETIONS : false;/' $< > $@
	grep -q '^  COMPLETIONS : false;' $@

$(BUILD)/pipeline_credit.m: pipeline.m | $(BUILD)
	sed 's/^  STAGING     : true;/  STAGING     : false;/' $< > $@
	grep -q '^  STAGING     : false;' $@

# verifiers
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	nice $(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier exits cleanly within the time limit
# and reports no error.
$(BUILD)/%.log: $(BUILD)/%.bin
	rm -f $@
	nice timeout $(SECONDS) $< > $@.part 2>&1 || { tail -40 $@.part; echo "FAIL $*"; exit 1; }
	grep -q 'No error found' $@.part || { tail -40 $@.part; echo "FAIL $*"; exit 1; }
	mv $@.part $@
	@grep -E '^[[:space:]]+[0-9]+ states,' $@ | sed 's/^[[:space:]]*/PASS $* /'

clean:
	rm -rf $(BUILD)
