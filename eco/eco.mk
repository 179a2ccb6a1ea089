# ---------------------------------------------------------------------------
# eco.mk : late changes on patched copies and routed layouts
# ---------------------------------------------------------------------------

# A revision is a copy of rtl/ and tb/ with its patches applied in order.
# Each level that it changes is synthesized like the base, edited on the
# base level's routed layout by a script of its own in $(BUILD)/LEVEL_REVISION,
# and proved against the patched RTL.
ECO_REVISIONS := eco1
ECO_SOURCES   := $(sort $(wildcard rtl/*.sv tb/*))

# group-flag match in the key bank
eco1_PATCHES := eco/eco1/kc_bank.patch eco/eco1/bench.patch
eco1_LEVELS  := kc_bank
eco1_DESIGN  := designs/kc_bank_eco1.json

kc_bank_eco1_SCRIPT := flow/eco/kc_bank_eco1.tcl
kc_bank_eco1_MACROS := $(kc_bank_MACROS)

.PHONY: kc_bank-eco1

# ===========================================================================
# Patched sources
# ===========================================================================

# $(1) revision
define eco_source_rule
$(call hash_rule,$(1),src,$(ECO_SOURCES) $($(1)_PATCHES),,,$(BUILD)/$(1)/src/patched)

$(BUILD)/$(1)/src/patched: $(BUILD)/$(1)/src.hash
	@rm -rf $(BUILD)/$(1)/src
	@mkdir -p $(BUILD)/$(1)/src
	@cp -r rtl tb $(BUILD)/$(1)/src/
	@for patch in $($(1)_PATCHES); do \
	  echo "$(1): $$$$patch"; \
	  patch -d $(BUILD)/$(1)/src -p1 -s --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	@touch $$@
	@cp $(BUILD)/$(1)/src.hash $(BUILD)/$(1)/src.done

$(1)-src: $(BUILD)/$(1)/src/patched
endef

# ===========================================================================
# Synthesis of a changed level
# ===========================================================================

# Script, settings and constraints of the base level, on the patched RTL.
# $(1) revision, $(2) level
eco_rtl = $(addprefix $(BUILD)/$(1)/src/,$($(2)_RTL))

define eco_synth_rule
$(call hash_rule,$(2)_$(1),synth,$(call eco_rtl,$(1),$(2)) $(call SDC_FUNC,$(2)) $(SYNTH_SCRIPT) tools/tools.mk,$(call synth_settings,$(2)),,$(BUILD)/$(2)_$(1)/synth.v)

$(BUILD)/$(2)_$(1)/synth.hash: | $(BUILD)/$(1)/src/patched

$(BUILD)/$(2)_$(1)/synth.v: $(BUILD)/$(2)_$(1)/synth.hash
	@echo "$(2) $(1) synth: log in $(BUILD)/$(2)_$(1)/logs/synth.log"
	@LEVEL=$(2) OUT_DIR=$(BUILD)/$(2)_$(1) THREADS=$(THREADS) \
	LIBS="$(SLOW_LIBS)" DONT_USE="$(DONT_USE)" RTL="$(call eco_rtl,$(1),$(2))" \
	BLACKBOXES="$($(2)_BOXES)" SDC=$(call SDC_FUNC,$(2)) \
	$(SYNTH_RUN) > $(BUILD)/$(2)_$(1)/logs/synth.log 2>&1 || { tail -30 $(BUILD)/$(2)_$(1)/logs/synth.log; exit 1; }
	@python3 scripts/count_cells.py $(BUILD)/$(2)_$(1)/synth.v | tee $(BUILD)/$(2)_$(1)/reports/synth.count
	@cp $(BUILD)/$(2)_$(1)/synth.hash $(BUILD)/$(2)_$(1)/synth.done

$(2)-$(1)-synth: $(BUILD)/$(2)_$(1)/synth.v
endef

# ===========================================================================
# Edit of the routed layout
# ===========================================================================

# The base level's final database is read, never written. The edit leaves
# the final layout, netlist and parasitics in the revision's folder, and
# the GDS is merged from it as for the base.
# $(1) revision, $(2) level
ECO_COMMON := flow/eco/common.tcl
ECO_ENV = $(call PNR_ENV,$(2)) BUILD_DIR=$(BUILD)/$(2)_$(1) LEVEL=$(2) \
	ECO_BASE=$(BUILD)/$(2)/final.odb ECO_NETLIST=$(BUILD)/$(2)_$(1)/synth.v

define eco_layout_rule
$(call hash_rule,$(2)_$(1),final,$(FLOW_COMMON) flow/$(2)/setup.tcl $($(2)_$(1)_SCRIPT) $(ECO_COMMON) $(call SDC_FUNC,$(2)) $(GDS_SCRIPT) $(BUILD)/$(2)/final.odb,$(call pnr_settings,$(2)),synth,$(BUILD)/$(2)_$(1)/final.odb)

$(BUILD)/$(2)_$(1)/final.hash: | $(BUILD)/$(2)/final.odb

$(BUILD)/$(2)_$(1)/final.odb: $(BUILD)/$(2)_$(1)/final.hash | $(BUILD)/$(2)_$(1)/synth.v
	@echo "$(2) $(1) final: log in $(BUILD)/$(2)_$(1)/logs/final.log"
	@$(call ECO_ENV,$(1),$(2)) $(PNR_RUN) -threads $(THREADS) $($(2)_$(1)_SCRIPT) \
	  > $(BUILD)/$(2)_$(1)/logs/final.log 2>&1 || { tail -40 $(BUILD)/$(2)_$(1)/logs/final.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(BUILD)/$(2)_$(1)/logs/final.log) || { rm -f $$@; exit 1; }
	@$(call GDS_MERGE,$(2)_$(1))
	@cp $(BUILD)/$(2)_$(1)/final.hash $(BUILD)/$(2)_$(1)/final.done
	@cat $(BUILD)/$(2)_$(1)/reports/eco.count $(BUILD)/$(2)_$(1)/reports/final.summary

$(2)-$(1)-final: $(BUILD)/$(2)_$(1)/final.odb
endef

# Abstract and timing views, each corner in a session of its own, with the
# base level's name so that a top can take the revised partition.
define eco_views_rule
$(call hash_rule,$(2)_$(1),views,$(FLOW_COMMON) flow/$(2)/setup.tcl $(VIEW_INPUTS) $(call SDC_FUNC,$(2)),VIEW_STAGE=final $(PNR_VERSION) $(STA_VERSION),final,$(BUILD)/$(2)_$(1)/$(2).lef)

$(BUILD)/$(2)_$(1)/$(2).lef $(foreach corner,$(CORNERS),$(BUILD)/$(2)_$(1)/$(2)_$(corner).lib) &: $(BUILD)/$(2)_$(1)/views.hash | $(BUILD)/$(2)_$(1)/final.odb
	@$(foreach corner,$(CORNERS),$(call view_corner,$(2),$(corner),$(BUILD)/$(2)_$(1),final,$(call ECO_ENV,$(1),$(2))) && ) true
	@cp $(BUILD)/$(2)_$(1)/views.hash $(BUILD)/$(2)_$(1)/views.done

$(2)-$(1)-views: $(BUILD)/$(2)_$(1)/$(2).lef
endef

# ===========================================================================
# Checks of a revised level
# ===========================================================================

# Instances added, removed, moved and resized against the base layout, at
# most 1% of the level's placed instances. The bad cases must fail.
ECO_COUNT_RUN = PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init -no_splash scripts/eco_count.tcl

define eco_count_rule
$(2)-$(1)-count: $(BUILD)/$(2)_$(1)/final.odb
	@log=$(BUILD)/$(2)_$(1)/reports/eco_count.log; \
	ECO_LEVEL=$(2) ECO_BASE_DEF=$(BUILD)/$(2)/final.def ECO_DEF=$(BUILD)/$(2)_$(1)/final.def \
	  $(ECO_COUNT_RUN) > $$$$log 2>&1; status=$$$$?; \
	grep '^\(PASS\|FAIL\|OPEN\|INFO\)  \|^Error\|^eco_count' $$$$log; \
	$(call verdict_seen,$$$$log,eco_count); \
	for case in tests/cases/eco_count_*.tcl; do \
	  log=$(BUILD)/$(2)_$(1)/reports/$$$$(basename $$$$case .tcl).log; \
	  ECO_LEVEL=$(2) ECO_BASE_DEF=$(BUILD)/$(2)/final.def ECO_DEF=$(BUILD)/$(2)_$(1)/final.def ECO_EDIT=$$$$case \
	    $(ECO_COUNT_RUN) > $$$$log 2>&1 && $(call case_passed,$$$$case); \
	  $(call case_failed,$$$$log,$$$$case); \
	done; \
	exit $$$$status
endef

# The chains of the edited netlist, traced and shifted like the base level's,
# with the partitions' netlists that the revision takes. Every flip-flop
# that the change adds is found against the base netlists, and each new
# scan flip-flop is watched at its place in its chain. The revision's bad
# cases must fail.
define eco_scan_rule
$(2)-$(1)-scan: $(BUILD)/$(2)_$(1)/final.odb
	@dir=$(SCAN_DIR)/$(2)_$(1); log=$$$$dir.log; mkdir -p $(SCAN_DIR); \
	export SCAN_FOLDER=$(2)_$(1) SCAN_BLOCKS="$($(2)_$(1)_VIEWS)" SCAN_OUT=$$$$dir; \
	{ $(call scan_level,$(2),$$$$dir,$$$$log); }; status=$$$$?; \
	grep '^\(PASS\|FAIL\|OPEN\|INFO\)  \|^Error\|^scan_shift' $$$$log; \
	$(call verdict_seen,$$$$log,scan_shift $(2)); \
	for case in tests/cases/scan_shift_$(2)_$(1)_*.tcl; do \
	  dir=$(SCAN_DIR)/$$$$(basename $$$$case .tcl); log=$$$$dir.log; \
	  export SCAN_EDIT=$$$$case SCAN_OUT=$$$$dir; \
	  { $(call scan_level,$(2),$$$$dir,$$$$log); } && $(call case_passed,$$$$case); \
	  $(call case_failed,$$$$log,$$$$case); \
	done; \
	exit $$$$status
endef

# ===========================================================================
# Bench of a revision
# ===========================================================================

# Every run of the revision's design file, on its patched RTL and bench, in
# the simulator. RUNS narrows them, such as RUNS="test=flag".
ECO_BENCH_DIR = $(BUILD)/$(1)/bench

define eco_bench_rule
$(1)-bench: $(BUILD)/$(1)/src/patched
	@mkdir -p $(ECO_BENCH_DIR)
	@sed -e '/^\/\//d' -e 's|^rtl/|$(BUILD)/$(1)/src/rtl/|' -e 's|^tb/|$(BUILD)/$(1)/src/tb/|' \
	  $(BUILD)/$(1)/src/tb/kc_tb.f > $(ECO_BENCH_DIR)/files.f
	@runs="$$$${RUNS:-$$$$(python3 -c 'import json, sys; print(" ".join(a.strip("+").replace(" +", ",") for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $($(1)_DESIGN))}"; \
	test -n "$$$$runs" || { echo "$(1) bench: no runs"; exit 1; }; \
	failed=""; \
	for run in $$$$runs; do \
	  log=$(ECO_BENCH_DIR)/$$$$run.log; \
	  $(CHECK_LIMIT) $(call SIM_RTL,$(ECO_BENCH_DIR)/files.f,kc_tb) $$$$(echo +$$$$run | sed 's/,/ +/g') > $$$$log 2>&1; \
	  verdict=$$$$(grep -o '^BENCH [A-Z]*' $$$$log | tail -1); \
	  echo "$(1) bench $$$$run: $$$${verdict:-no verdict}"; \
	  test "$$$$verdict" = "BENCH PASS" || failed="$$$$failed $$$$run"; \
	done; \
	test -z "$$$$failed" || { echo "$(1) bench: failed:$$$$failed"; exit 1; }
endef

# ===========================================================================
# Rules
# ===========================================================================

include tools/eco_equiv.mk

$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_source_rule,$(revision))))
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_bench_rule,$(revision))))
$(foreach revision,$(ECO_REVISIONS),$(foreach level,$($(revision)_LEVELS), \
  $(eval $(call eco_synth_rule,$(revision),$(level))) \
  $(eval $(call eco_layout_rule,$(revision),$(level))) \
  $(eval $(call eco_views_rule,$(revision),$(level))) \
  $(eval $(call eco_count_rule,$(revision),$(level))) \
  $(eval $(call eco_scan_rule,$(revision),$(level))) \
  $(eval $(call eco_equiv_rule,$(revision),$(level)))))

kc_bank-eco1: kc_bank-eco1-views kc_bank-eco1-equiv kc_bank-eco1-count kc_bank-eco1-scan

# ===========================================================================
# ECO 2, multiple-hit flag at the top
# ===========================================================================

# Two revisions edit the same routed base top. eco2 keeps the base banks,
# and eco12 takes the ECO 1 banks, whose views and GDS come from their own
# folder, with both revisions' patches applied in order.
eco2_PATCHES  := eco/eco2/rtl.patch eco/eco2/tb.patch
eco2_DESIGN   := designs/kc_slice_eco2.json
eco12_PATCHES := $(eco1_PATCHES) $(eco2_PATCHES)
eco12_DESIGN  := designs/kc_slice_eco12.json

kc_slice_eco2_SCRIPT  := flow/eco/kc_slice_eco2.tcl
kc_slice_eco12_SCRIPT := flow/eco/kc_slice_eco2.tcl
kc_slice_CLOCKS       := clk ring_clk
kc_slice_eco2_VIEWS   := kc_bank=$(BUILD)/kc_bank kc_lookup=$(BUILD)/kc_lookup
kc_slice_eco12_VIEWS  := kc_bank=$(BUILD)/kc_bank_eco1 kc_lookup=$(BUILD)/kc_lookup

.PHONY: kc_slice-eco2 kc_slice-eco12

# folder of a partition's views in a revision, and the files taken from it
# $(1) revision, $(2) partition
eco_view_dir   = $(patsubst $(2)=%,%,$(filter $(2)=%,$(kc_slice_$(1)_VIEWS)))
eco_view_files = $(foreach block,$(kc_slice_BOXES),$(call eco_view_dir,$(1),$(block))/$(block).lef \
                   $(foreach corner,$(CORNERS),$(call eco_view_dir,$(1),$(block))/$(block)_$(corner).lib))

# The edit of the routed top follows the shared edit rule, but the
# partitions' views and GDS come from the revision's folders.
# $(1) revision
define eco_top_layout_rule
$(call hash_rule,kc_slice_$(1),final,$(FLOW_COMMON) flow/kc_slice/setup.tcl $(kc_slice_$(1)_SCRIPT) $(ECO_COMMON) $(call SDC_FUNC,kc_slice) $(GDS_SCRIPT) $(BUILD)/kc_slice/final.odb $(call eco_view_files,$(1)),$(call pnr_settings,kc_slice) $(kc_slice_$(1)_VIEWS),synth,$(BUILD)/kc_slice_$(1)/final.odb)

$(BUILD)/kc_slice_$(1)/final.hash: | $(BUILD)/kc_slice/final.odb $(call eco_view_files,$(1))

$(BUILD)/kc_slice_$(1)/final.odb: $(BUILD)/kc_slice_$(1)/final.hash | $(BUILD)/kc_slice_$(1)/synth.v
	@echo "kc_slice $(1) final: log in $(BUILD)/kc_slice_$(1)/logs/final.log"
	@$(call ECO_ENV,$(1),kc_slice) BLOCK_VIEWS="$(kc_slice_$(1)_VIEWS)" $(PNR_RUN) -threads $(THREADS) $(kc_slice_$(1)_SCRIPT) \
	  > $(BUILD)/kc_slice_$(1)/logs/final.log 2>&1 || { tail -40 $(BUILD)/kc_slice_$(1)/logs/final.log; exit 1; }
	@$(call PNR_LOG_CHECK,$(BUILD)/kc_slice_$(1)/logs/final.log) || { rm -f $$@; exit 1; }
	@LEFS="$(KIT_LEFS) $(foreach block,$(kc_slice_BOXES),$(call eco_view_dir,$(1),$(block))/$(block).lef)" \
	GDS_FILES="$(KIT_GDS) $(foreach block,$(kc_slice_BOXES),$(call eco_view_dir,$(1),$(block))/final.gds)" \
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' LAYER_MAP=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	DEF=$(BUILD)/kc_slice_$(1)/final.def GDS=$(BUILD)/kc_slice_$(1)/final.gds \
	$(KLAYOUT) -zz -r $(GDS_SCRIPT) > $(BUILD)/kc_slice_$(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/kc_slice_$(1)/logs/gds.log; exit 1; }
	@cp $(BUILD)/kc_slice_$(1)/final.hash $(BUILD)/kc_slice_$(1)/final.done
	@cat $(BUILD)/kc_slice_$(1)/reports/eco.count $(BUILD)/kc_slice_$(1)/reports/final.summary

kc_slice-$(1)-final: $(BUILD)/kc_slice_$(1)/final.odb
endef

# rules of both revisions
$(foreach revision,eco2 eco12,$(eval $(call eco_source_rule,$(revision))))
$(foreach revision,eco2 eco12,$(eval $(call eco_bench_rule,$(revision))))
$(foreach revision,eco2 eco12, \
  $(eval $(call eco_synth_rule,$(revision),kc_slice)) \
  $(eval $(call eco_top_layout_rule,$(revision))) \
  $(eval $(call eco_count_rule,$(revision),kc_slice)) \
  $(eval $(call eco_scan_rule,$(revision),kc_slice)) \
  $(eval $(call eco_equiv_rule,$(revision),kc_slice)))

kc_slice-eco2: kc_slice-eco2-equiv kc_slice-eco2-count kc_slice-eco2-scan
kc_slice-eco12: kc_slice-eco12-equiv kc_slice-eco12-count kc_slice-eco12-scan
