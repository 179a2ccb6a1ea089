# ---------------------------------------------------------------------------
# model_check.mk : timing models against their layouts
# ---------------------------------------------------------------------------

# Each hand-off model and corner is timed twice, the layout first and the
# model in a wrapper after, each in a session of its own. The bad cases
# damage the base key bank's slow model and are compared with the layout
# figures of the full run.
MODEL_DIR    = $(CHECK_DIR)/model_check
MODEL_RUN    = BUILD=$(BUILD) GRADE=$(GRADE) $(CHECK_LIMIT) $(STA) -threads $(CHECK_THREADS) -exit -no_init -no_splash scripts/model_check.tcl
MODEL_REPORT = BUILD=$(BUILD) GRADE=$(GRADE) $(TCLSH) scripts/model_check.tcl
MODEL_LEVELS = base/kc_bank base/kc_lookup base/kc_slice eco/kc_bank eco/kc_slice
ifneq ($(GRADE),)
MODEL_LEVELS = $(GRADE)/kc_bank $(GRADE)/kc_lookup $(GRADE)/kc_slice
endif
model_libs   = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))

.PHONY: model-check

model-check:
	@mkdir -p $(MODEL_DIR)/cases
	@rm -f $(MODEL_DIR)/*/*.row $(MODEL_DIR)/*/*.notes $(MODEL_DIR)/report.txt
	@status=0; \
	for model in $(MODEL_LEVELS); do \
	  revision=$${model%/*}; level=$${model#*/}; \
	  mkdir -p $(MODEL_DIR)/$$revision; \
	  for corner in $(CORNERS); do \
	    case $$corner in slow) libs="$(call model_libs,slow)";; fast) libs="$(call model_libs,fast)";; *) libs="$(call model_libs,typical)";; esac; \
	    for side in layout model; do \
	      log=$(MODEL_DIR)/$$revision/$$level.$$corner.$$side.log; \
	      MODEL_SIDE=$$side MODEL_REVISION=$$revision MODEL_LEVEL=$$level MODEL_CORNER=$$corner MODEL_LIBS="$$libs" \
	        $(MODEL_RUN) > $$log 2>&1 || status=1; \
	      grep '^\(PASS\|FAIL\|OPEN\)  \|^Error\|^model_check' $$log; \
	      $(call verdict_seen,$$log,model_check $$side $$level/$$revision/$$corner); \
	    done; \
	  done; \
	done; \
	log=$(MODEL_DIR)/report.log; \
	MODEL_SIDE=report $(MODEL_REPORT) > $$log 2>&1 || status=1; \
	grep '^\(PASS\|FAIL\|OPEN\)  \|^Error\|^model_check' $$log; \
	$(call verdict_seen,$$log,model_check report); \
	for case in tests/cases/model_check_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  level=$$(echo $$name | sed 's/^model_check_\(kc_[a-z]*\)_.*/\1/'); \
	  log=$(MODEL_DIR)/cases/$$name.log; \
	  mkdir -p $(MODEL_DIR)/cases/$$name; \
	  MODEL_SIDE=model MODEL_REVISION=$(or $(GRADE),base) MODEL_LEVEL=$$level MODEL_CORNER=slow MODEL_LIBS="$(SLOW_LIBS)" \
	    MODEL_EDIT=$$case MODEL_OUT=$(MODEL_DIR)/cases/$$name $(MODEL_RUN) > $$log 2>&1 && $(call case_passed,$$case); \
	  $(call case_failed,$$log,$$case); \
	done; \
	exit $$status
