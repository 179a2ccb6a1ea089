# ---------------------------------------------------------------------------
# model_check.mk : timing models against their layouts
# ---------------------------------------------------------------------------

# Each hand-off model, corner and mode is timed twice, the layout first and
# the model in a wrapper after, each in a session of its own. Up to
# MODEL_JOBS such pairs run side by side, the slice's first because they
# take longest. The bad cases damage the base key bank's slow model and are
# compared with the layout figures of the full run.
MODEL_DIR    = $(CHECK_DIR)/model_check
MODEL_JOBS  ?= 3
MODEL_RUN    = BUILD=$(BUILD) GRADE=$(GRADE) $(CHECK_LIMIT) $(STA) -threads $(CHECK_THREADS) -exit -no_init -no_splash scripts/model_check.tcl
MODEL_REPORT = BUILD=$(BUILD) GRADE=$(GRADE) $(TCLSH) scripts/model_check.tcl
MODEL_MODES  = func shift
MODEL_LEVELS = base/kc_slice eco/kc_slice base/kc_lookup base/kc_bank eco/kc_bank
ifneq ($(GRADE),)
MODEL_LEVELS = $(GRADE)/kc_slice $(GRADE)/kc_lookup $(GRADE)/kc_bank
endif
MODEL_PAIRS  = $(foreach model,$(MODEL_LEVELS),$(foreach corner,$(CORNERS),$(foreach mode,$(MODEL_MODES),model-pair/$(model)/$(corner)/$(mode))))
pair_word    = $(word $(1),$(subst /, ,$*))

.PHONY: model-check $(MODEL_PAIRS)

model-check:
	@mkdir -p $(MODEL_DIR)/cases
	@rm -f $(MODEL_DIR)/*/*.row $(MODEL_DIR)/*/*.notes $(MODEL_DIR)/report.txt
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j$(MODEL_JOBS) -O $(MODEL_PAIRS) || status=1; \
	log=$(MODEL_DIR)/report.log; \
	MODEL_SIDE=report $(MODEL_REPORT) > $$log 2>&1 || status=1; \
	grep '^\(PASS\|FAIL\|OPEN\)  \|^Error\|^model_check' $$log; \
	$(call verdict_seen,$$log,model_check report); \
	for case in tests/cases/model_check_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  level=$$(echo $$name | sed 's/^model_check_\(kc_[a-z]*\)_.*/\1/'); \
	  log=$(MODEL_DIR)/cases/$$name.log; \
	  mkdir -p $(MODEL_DIR)/cases/$$name; \
	  MODEL_SIDE=model MODEL_REVISION=$(or $(GRADE),base) MODEL_LEVEL=$$level MODEL_CORNER=slow MODEL_MODE=func \
	    MODEL_LIBS="$(SLOW_LIBS)" MODEL_EDIT=$$case MODEL_OUT=$(MODEL_DIR)/cases/$$name $(MODEL_RUN) > $$log 2>&1 \
	    && $(call case_passed,$$case); \
	  $(call case_failed,$$log,$$case); \
	  grep -q "^FAIL  $$level *case/" $$log || { echo "$$case: its own port check did not fail, see $$log"; exit 1; }; \
	done; \
	echo "model_check: $$(( $$(date +%s) - start )) s in all"; \
	exit $$status

# one model, corner and mode: layout, then model
$(MODEL_PAIRS): model-pair/%:
	@mkdir -p $(MODEL_DIR)/$(call pair_word,1)
	@status=0; \
	for side in layout model; do \
	  log=$(MODEL_DIR)/$(call pair_word,1)/$(call pair_word,2).$(call pair_word,3).$(call pair_word,4).$$side.log; \
	  MODEL_SIDE=$$side MODEL_REVISION=$(call pair_word,1) MODEL_LEVEL=$(call pair_word,2) \
	    MODEL_CORNER=$(call pair_word,3) MODEL_MODE=$(call pair_word,4) MODEL_LIBS="$(call corner_kit,$(call pair_word,3))" \
	    $(MODEL_RUN) > $$log 2>&1 || status=1; \
	  grep '^\(PASS\|FAIL\|OPEN\)  \|^Error\|^model_check' $$log; \
	  $(call verdict_seen,$$log,model_check $$side $(call pair_word,2)/$(call pair_word,1)/$(call pair_word,3)/$(call pair_word,4)); \
	done; \
	exit $$status
