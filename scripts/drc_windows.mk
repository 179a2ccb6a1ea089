# ---------------------------------------------------------------------------
# drc_windows.mk : sign-off DRC at further seeds, and the windows drawn
# ---------------------------------------------------------------------------

# Sign-off's drc checks a sample of windows in each run. make drc-windows
# runs it again, as it is, at the seeds of the run record DRC windows of
# release 1.2, each with an --out of its own, and fails unless every
# window to cover of each GDS has been drawn. Seed 0 is the run of make
# signoff. A seed is run again only when its run is missing, did not pass
# or read files that have changed since. A slice top's run takes about a
# quarter of an hour on four cores. A seed draws other windows on other
# layouts, so the seeds are those chosen for release 1.2's GDS files; a
# list that does not yet cover its GDS names the seeds run so far, and the
# target then fails, as signoff/pending lists. Release 1.3 builds the
# partitions from release 1.2's inputs, and their seeds draw every window of
# its GDS files too; every top was laid out again, so the tops have no seeds
# beyond 0 yet, and release 1.2's lists for its tops stand at commit 28611e6.
DRC_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_CONFIGS := kc_bank kc_bank.eco1 kc_lookup kc_slice kc_slice.eco12
# Each configuration's seeds beyond 0; its build folder is its name with _
# for the dot.
drc_seeds.kc_bank         := 1 2 3 4 5 6 7 8 9 11 18
drc_seeds.kc_bank.eco1    := 1 2 3 8 9 11 18
drc_seeds.kc_lookup       :=
drc_seeds.kc_slice        :=
drc_seeds.kc_slice.eco12  :=

# A grade's configurations are named LEVEL.GRADE, and their runs and layouts
# stand under the level's own name in the grade's build folder. Each grade
# has its own seeds, chosen by the windows that each draws on the grade's
# GDS. The grade's bank seeds cover its GDS of releases 1.2 and 1.3; its
# top's further seeds have not been run.
drc_seeds.kc_bank.g1300   := 1 2 3 4 5 6 7 10 11
drc_seeds.kc_lookup.g1300 :=
drc_seeds.kc_slice.g1300  :=
ifneq ($(GRADE),)
DRC_CONFIGS := kc_bank.$(GRADE) kc_lookup.$(GRADE) kc_slice.$(GRADE)
endif
drc_name   = $(if $(GRADE),$(basename $(1)),$(subst .,-,$(1)))
drc_folder = $(if $(GRADE),$(basename $(1)),$(subst .,_,$(1)))

.PHONY: drc-windows $(addprefix drc-windows-,$(DRC_CONFIGS))

drc-windows:
	@failed=""; \
	for config in $(DRC_CONFIGS); do $(MAKE) --no-print-directory drc-windows-$$config || failed="$$failed $$config"; done; \
	for grade in $(if $(GRADE),,$(GRADES)); do $(MAKE) --no-print-directory GRADE=$$grade drc-windows || failed="$$failed $$grade"; done; \
	if [ -n "$$failed" ]; then echo "drc-windows: failed:$$failed"; exit 1; fi; \
	echo "drc-windows: passed"

# $(1) configuration
define drc_windows_rule
drc-windows-$(1):
	@name=$(call drc_name,$(1)); \
	$(DRC_PYTHON) scripts/drc_windows.py --current $(BUILD)/signoff/$$$$name || { echo "drc-windows: $(1) needs a current make signoff run"; exit 1; }; \
	folders="$(BUILD)/signoff/$$$$name/drc"; \
	for seed in $(drc_seeds.$(1)); do \
	  out=$(BUILD)/signoff/drc-$$$$name-s$$$$seed; \
	  if ! $(DRC_PYTHON) scripts/drc_windows.py --current $$$$out > /dev/null; then \
	    echo "drc-windows: $(1) seed $$$$seed, log in $$$$out.log"; \
	    $(SIGNOFF) run -j $(THREADS) signoff/$(1).toml --only drc --seed $$$$seed --out $$$$out > $$$$out.log 2>&1; \
	    $(DRC_PYTHON) scripts/drc_windows.py --current $$$$out || exit 1; \
	  fi; \
	  folders="$$$$folders $$$$out/drc"; \
	done; \
	$(DRC_PYTHON) scripts/drc_windows.py $(BUILD)/$(call drc_folder,$(1))/final.def $$$$folders > $(BUILD)/signoff/drc-windows-$$$$name.txt \
	  || { cat $(BUILD)/signoff/drc-windows-$$$$name.txt; exit 1; }; \
	echo "drc-windows $(1): $$$$(tail -1 $(BUILD)/signoff/drc-windows-$$$$name.txt)"
endef
$(foreach config,$(DRC_CONFIGS),$(eval $(call drc_windows_rule,$(config))))
