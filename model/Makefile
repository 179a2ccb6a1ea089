# ---------------------------------------------------------------------------
# Makefile : protocol models, checked outside CI
# ---------------------------------------------------------------------------

BUILD   ?= ../build/model
THREADS := 4
LIMIT   := 300
RUMUR   := rumur --threads $(THREADS) --deadlock-detection stuck --colour off
CC      := cc
CFLAGS  := -std=c11 -O2 -mcx16
FAULT   := ^  FAULT       : 0;

MODELS  := kc_messages kc_pipeline
MUTANTS := $(foreach f,$(shell seq 1 23),kc_messages_fault$(f)) \
           $(foreach f,$(shell seq 1 8),kc_pipeline_fault$(f))

.PHONY: model mutants clean
.SECONDARY:

# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------

# A model that finds an error, leaves a cover unhit or runs past the limit fails.
model: $(MODELS:%=$(BUILD)/%)
	@for name in $(MODELS); do \
	  echo "$$name"; \
	  timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E 'not hit|states, .* rules fired' $(BUILD)/$$name.log; \
	  if [ $$status -ne 0 ]; then \
	    grep -A2 'error trace for' $(BUILD)/$$name.log; \
	    echo "$$name failed (exit $$status), see $(BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

# ---------------------------------------------------------------------------
# Seeded faults
# ---------------------------------------------------------------------------

# Every seeded fault must be found, which shows each check failing once.
mutants: $(MUTANTS:%=$(BUILD)/%)
	@survivors=0; \
	for name in $(MUTANTS); do \
	  timeout $(LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  if [ $$? -eq 0 ]; then \
	    echo "$$name: not found"; \
	    survivors=$$((survivors + 1)); \
	  else \
	    echo "$$name: $$(grep -A2 'error trace for' $(BUILD)/$$name.log | sed -n '3s/^[[:space:]]*//p')"; \
	  fi; \
	done; \
	test $$survivors -eq 0

$(BUILD)/kc_messages_fault%.m: kc_messages.m | $(BUILD)
	grep -q '$(FAULT)' $<
	sed 's/$(FAULT)/  FAULT       : $*;/' $< > $@

$(BUILD)/kc_pipeline_fault%.m: kc_pipeline.m | $(BUILD)
	grep -q '$(FAULT)' $<
	sed 's/$(FAULT)/  FAULT       : $*;/' $< > $@

# ---------------------------------------------------------------------------
# Verifiers
# ---------------------------------------------------------------------------

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
