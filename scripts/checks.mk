# ---------------------------------------------------------------------------
# checks.mk : the project's own checks beside sign-off
# ---------------------------------------------------------------------------

include tools/sim.mk

TCLSH         ?= tclsh
CHECK_DIR     := $(BUILD)/checks
CHECK_LIMIT   := timeout 1800
CHECK_THREADS := 4
OWN_CHECKS    := check flat-timing flat-timing-eco scan-shift eco-scan xcheck model-check targets
ifneq ($(GRADE),)
OWN_CHECKS    := check flat-timing scan-shift xcheck model-check targets
endif

.PHONY: own-checks $(OWN_CHECKS)

# Every check runs, and the failed ones are named at the end. The floorplan
# check (make check) holds every level to the plan first. The targets
# read the flat timing, so they come last.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: passed"

# A run must end on its verdict line, and a bad case on a FAIL line of its
# own: a run that stops without one fails.
# $(1) log, $(2) verdict prefix
verdict_seen = grep -q "^$(2): \(passed\|OPEN\|FAILED\)" $(1) || { echo "$(2): stopped without a verdict, see $(1)"; exit 1; }
# $(1) log, $(2) case
case_failed  = echo "bad case $(2) fails:"; grep '^FAIL' $(1) || { echo "$(2): stopped without a FAIL line, see $(1)"; exit 1; }
# $(1) case that passed
case_passed  = { echo "bad case $(1) passed"; exit 1; }

# ===========================================================================
# Flat timing
# ===========================================================================

# A level without SPEF gets a placement estimate first, then each mode and
# corner is timed in a session of its own. FLAT_REVISION names a late
# revision, whose edited levels come from their own build folders.
FLAT_REVISION ?=
FLAT_CASES    ?= $(wildcard tests/cases/flat_timing_*.tcl)
FLAT_DIR      = $(CHECK_DIR)/flat_timing$(if $(FLAT_REVISION),_$(FLAT_REVISION))
FLAT_ENV      = BUILD=$(BUILD) GRADE=$(GRADE) FLAT_REVISION=$(FLAT_REVISION)
FLAT_RUN      = $(FLAT_ENV) $(CHECK_LIMIT) $(STA) -threads $(CHECK_THREADS) -exit -no_init -no_splash scripts/flat_timing.tcl
FLAT_ESTIMATE = $(FLAT_ENV) PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_LIMIT) $(OPENROAD) -threads $(CHECK_THREADS) -exit -no_init -no_splash scripts/flat_timing.tcl

# The ECO revision and ECO 2 alone add flip-flops on the clock leaves of the
# banks and of the top, so both are timed flat as the base is, each with the
# bad cases of a late bank and of an unjoined partition edge.
FLAT_ECO_CASES := tests/cases/flat_timing_late_bank.tcl tests/cases/flat_timing_crossing_unjoined.tcl

flat-timing-eco:
	@status=0; \
	for revision in eco12 eco2; do \
	  $(MAKE) --no-print-directory flat-timing FLAT_REVISION=$$revision FLAT_CASES="$(FLAT_ECO_CASES)" || status=1; \
	done; \
	exit $$status

flat-timing:
	@mkdir -p $(FLAT_DIR)
	@for level in $(LEVELS); do \
	  log=$(FLAT_DIR)/estimate_$$level.log; \
	  FLAT_ESTIMATE=$$level FLAT_LIBS="$(SLOW_LIBS)" $(FLAT_ESTIMATE) > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep '^flat_timing:' $$log; \
	done
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  log=$(FLAT_DIR)/$$mode.$$corner.log; \
	  libs="$(SLOW_LIBS)"; test $$corner = fast && libs="$(FAST_LIBS)"; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" $(FLAT_RUN) > $$log 2>&1 || status=1; \
	  grep '^\(PASS\|FAIL\|OPEN\|INFO\|NOTE\)  \|^Error\|^flat_timing' $$log; \
	  $(call verdict_seen,$$log,flat_timing $$mode/$$corner); \
	done; done; \
	test -n "$(FLAT_CASES)" || { echo "flat_timing: no bad cases"; exit 1; }; \
	for case in $(FLAT_CASES); do \
	  log=$(FLAT_DIR)/$$(basename $$case .tcl).log; \
	  FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(SLOW_LIBS)" FLAT_EDIT=$$case FLAT_SUMMARY=$(FLAT_DIR)/case.txt \
	    $(FLAT_RUN) > $$log 2>&1 && $(call case_passed,$$case); \
	  $(call case_failed,$$log,$$case); \
	done; \
	exit $$status

# ===========================================================================
# Scan shift
# ===========================================================================

# The chains are traced in each level's netlist, shifted in the simulator
# and the two compared. The top runs with its partitions' netlists, so its
# 27 chains are shifted whole.
SCAN_DIR = $(CHECK_DIR)/scan_shift
SCAN_RUN = BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) $(TCLSH) scripts/scan_shift.tcl

# A late change's bad cases run with its own netlists.
SCAN_CASES = $(filter-out $(wildcard tests/cases/scan_shift_*_eco*.tcl),$(wildcard tests/cases/scan_shift_*.tcl))

# $(1) level, $(2) folder, $(3) log of the verdicts
scan_level = $(SCAN_RUN) prepare $(1) > $(3) 2>&1 && { \
  $(CHECK_LIMIT) $(call SIM_NETLIST,$(2)/files.f,scan_shift_tb) > $(2)/sim.log 2>&1; \
  $(SCAN_RUN) judge $(1) >> $(3) 2>&1; }

scan-shift:
	@mkdir -p $(SCAN_DIR)
	@status=0; \
	for level in $(LEVELS); do \
	  dir=$(SCAN_DIR)/$$level; log=$$dir.log; \
	  { $(call scan_level,$$level,$$dir,$$log); } || status=1; \
	  grep '^\(PASS\|FAIL\|OPEN\)  \|^Error\|^scan_shift' $$log; \
	  $(call verdict_seen,$$log,scan_shift $$level); \
	done; \
	for case in $(SCAN_CASES); do \
	  level=$$(basename $$case .tcl | sed 's/^scan_shift_\(kc_[a-z]*\)_.*/\1/'); \
	  dir=$(SCAN_DIR)/$$(basename $$case .tcl); log=$$dir.log; \
	  export SCAN_EDIT=$$case SCAN_OUT=$$dir; \
	  { $(call scan_level,$$level,$$dir,$$log); } && $(call case_passed,$$case); \
	  $(call case_failed,$$log,$$case); \
	done; \
	exit $$status

# ===========================================================================
# Four-state check after reset
# ===========================================================================

# The RTL of every level from unknown registers, with each reset held for
# its minimum length. A bad case is a file of defines read ahead of the bench.
XCHECK_DIR    = $(CHECK_DIR)/xcheck
XCHECK_MODELS = model/kc_fault_pkg.sv model/fakeram7_128x64.sv model/fakeregfile_128x64.sv \
                model/DFFASRHQNx1_ASAP7_75t_R.v model/ICGx1_ASAP7_75t_R.v
XCHECK_JUDGE  = $(TCLSH) scripts/xcheck.tcl

# $(1) file list, $(2) level, $(3) log of the verdicts
xcheck_level = $(CHECK_LIMIT) $(call SIM_RTL,$(1),xcheck_$(2)_tb) > $(3).sim 2>&1; \
  $(XCHECK_JUDGE) $(2) $(3).sim > $(3) 2>&1

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_MODELS) $(kc_slice_RTL) tests/xcheck_tb.sv > $(XCHECK_DIR)/files.f
	@status=0; \
	for level in $(LEVELS); do \
	  log=$(XCHECK_DIR)/$$level.log; \
	  { $(call xcheck_level,$(XCHECK_DIR)/files.f,$${level},$$log); } || status=1; \
	  grep '^\(PASS\|FAIL\|OPEN\)  \|^Error\|^xcheck' $$log; \
	  $(call verdict_seen,$$log,xcheck $$level); \
	done; \
	for case in tests/cases/xcheck_*.sv; do \
	  name=$$(basename $$case .sv); \
	  printf '%s\n' $(XCHECK_MODELS) $(kc_slice_RTL) $$case tests/xcheck_tb.sv > $(XCHECK_DIR)/$$name.f; \
	  for level in $(LEVELS); do \
	    log=$(XCHECK_DIR)/$$name.$$level.log; \
	    { $(call xcheck_level,$(XCHECK_DIR)/$$name.f,$${level},$$log); } && $(call case_passed,$$case for $$level); \
	    $(call case_failed,$$log,$$case for $$level); \
	  done; \
	done; \
	exit $$status

# ===========================================================================
# Targets
# ===========================================================================

TARGETS_RUN = BUILD=$(BUILD) GRADE=$(GRADE) PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_LIMIT) $(OPENROAD) -threads $(CHECK_THREADS) -exit -no_init -no_splash scripts/targets.tcl

targets:
	@mkdir -p $(CHECK_DIR)
	@log=$(CHECK_DIR)/targets.log; \
	$(TARGETS_RUN) > $$log 2>&1; status=$$?; \
	grep '^\(PASS\|FAIL\|OPEN\|INFO\|NOTE\)  \|^Error\|^targets' $$log; \
	$(call verdict_seen,$$log,targets); \
	for case in tests/cases/targets_*.tcl; do \
	  log=$(CHECK_DIR)/$$(basename $$case .tcl).log; \
	  TARGETS_EDIT=$$case $(TARGETS_RUN) > $$log 2>&1 && $(call case_passed,$$case); \
	  $(call case_failed,$$log,$$case); \
	done; \
	exit $$status

# ===========================================================================
# Scan shift of the late changes
# ===========================================================================

# Each configuration shifts its chains through its own netlists, with its
# bad cases (eco/eco.mk).
ECO_SCANS := kc_bank-eco1-scan kc_slice-eco12-scan kc_slice-eco2-scan

eco-scan:
	@failed=""; \
	for scan in $(ECO_SCANS); do $(MAKE) --no-print-directory $$scan || failed="$$failed $$scan"; done; \
	if [ -n "$$failed" ]; then echo "eco-scan: failed:$$failed"; exit 1; fi

include scripts/model_check.mk
include scripts/drc_windows.mk
