# ---------------------------------------------------------------------------
# Makefile : builds every level from RTL to layout, with checks
# ---------------------------------------------------------------------------

LEVELS  := kc_bank kc_lookup kc_slice
LEVEL   ?= kc_bank
THREADS ?= 8
SEED    ?= 1
VT      ?= LVT RVT SLVT
BUILD   ?= build
RELEASE_BUILD := $(BUILD)

# A speed grade builds the base revision at its own clock in a folder of its
# own, with its own constraints and the settings in flow/GRADE/LEVEL.tcl.
GRADES  := g1300
GRADE   ?=
ifneq ($(GRADE),)
override BUILD := $(BUILD)/$(GRADE)
endif
grade_tag = $(if $(GRADE),.$(GRADE))

include tools/tools.mk

SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE all ci ci-grade check model signoff handoff handoff-views handoff-base handoff-eco

# ===========================================================================
# RTL by level
# ===========================================================================

SECDED      := rtl/kc_secded_enc.sv rtl/kc_secded_syndrome.sv rtl/kc_secded_correct.sv rtl/kc_secded_dec.sv
kc_bank_RTL := rtl/kc_pkg.sv rtl/kc_clock_gate.sv rtl/kc_tag_ram.sv rtl/kc_counter_ram.sv $(SECDED) \
               rtl/kc_bank_hash.sv rtl/kc_bank_tag_match.sv rtl/kc_bank.sv
kc_lookup_RTL := rtl/kc_pkg.sv rtl/kc_clock_gate.sv $(SECDED) rtl/kc_update_table.sv rtl/kc_lookup.sv
kc_slice_RTL  := rtl/kc_pkg.sv $(filter-out rtl/kc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# partitions are black boxes at the top
kc_slice_BOXES := kc_bank kc_lookup

# memories by level
kc_bank_MACROS := fakeram7_128x64 fakeregfile_128x64

# ===========================================================================
# Stages and their inputs
# ===========================================================================

STAGES      := synth floorplan gplace place cts route eco final
prev_floorplan := synth
prev_gplace    := floorplan
prev_place     := gplace
prev_cts       := place
prev_route     := cts
prev_eco       := route
prev_final     := eco

# The level's script for a stage, else the shared one. The clock tree and
# ECO stages always run the shared body, which sources the level's own part
# (clock.tcl, eco.tcl).
part_cts     = clock
part_eco     = eco
stage_script = $(if $(part_$(2)),flow/stages/$(2).tcl,$(firstword $(wildcard flow/$(1)/$(2).tcl) flow/stages/$(2).tcl))
stage_part   = $(if $(part_$(2)),$(wildcard flow/$(1)/$(part_$(2)).tcl))

FLOW_COMMON  = flow/run.tcl $(sort $(wildcard flow/lib/*.tcl)) tools/tools.mk $(PNR_HOOKS)
SDC_FUNC     = constraints/$(1)$(grade_tag).func.sdc
SDC_SHIFT    = $(firstword $(wildcard constraints/$(1)$(grade_tag).shift.sdc) constraints/$(1).shift.sdc)

CORNERS     := slow typical fast

# Files of other levels that a stage reads: the lookup/replay floorplan lines
# its pins up with the bank's, and the top places the partitions' abstracts
# and times them by their views. The top takes its pins from the committed
# list of release 1.2's, and a grade's top from a list written from the
# release's top floorplan, which a rule of the release builds.
kc_lookup_floorplan_reads = $(BUILD)/kc_bank/floorplan.def
kc_slice_floorplan_reads  = $(foreach block,$(kc_slice_BOXES),$(BUILD)/$(block)/$(block).lef) \
                            $(if $(GRADE),$(BUILD)/kc_slice/release.pins,flow/kc_slice/top.pins)
kc_slice_stage_reads      = $(foreach block,$(kc_slice_BOXES),$(foreach corner,$(CORNERS),$(BUILD)/$(block)/$(block)_$(corner).lib))
stage_reads  = $($(1)_$(2)_reads) $($(1)_stage_reads)
stage_needs  = $(patsubst %.def,%.odb,$(call stage_reads,$(1),$(2)))

synth_inputs = $($(1)_RTL) $(call SDC_FUNC,$(1)) $(SYNTH_SCRIPT) tools/tools.mk
synth_settings = VT=$(VT) DONT_USE=$(DONT_USE) BOXES=$($(1)_BOXES) $(SYNTH_VERSION)$(if $(GRADE), GRADE=$(GRADE))
grade_setup  = $(if $(GRADE),flow/$(GRADE)/$(1).tcl)
pnr_inputs   = $(FLOW_COMMON) flow/$(1)/setup.tcl $(call grade_setup,$(1)) $(call stage_script,$(1),$(2)) $(call stage_part,$(1),$(2)) \
               $(call SDC_FUNC,$(1)) $(if $(filter final,$(2)),$(GDS_SCRIPT)) $(call stage_reads,$(1),$(2))
pnr_settings = VT=$(VT) SEED=$(SEED) DONT_USE=$(PNR_DONT_USE) $(PNR_VERSION)$(if $(GRADE), GRADE=$(GRADE))

# ===========================================================================
# Content-hash stamps
# ===========================================================================

# $(1) level, $(2) stage, $(3) input files, $(4) settings, $(5) previous stage,
# $(6) the stage's output.
# The hash file is rewritten only when its content changes, so only a change
# of content makes the stage stale. A hash that returns to the one of the
# last build (kept as .done) takes the output's date, so nothing reruns. The
# recipe runs under make -n too, so that a dry run shows what would run.
define hash_rule
$(BUILD)/$(1)/$(2).hash: FORCE $(if $(5),$(BUILD)/$(1)/$(5).hash)
	+@mkdir -p $$(@D)/reports $$(@D)/logs
	+@{ sha256sum $(3); echo '$(4)'; $(if $(5),cat $(BUILD)/$(1)/$(5).hash;) } > $$@.new
	+@if cmp -s $$@.new $$@; then rm $$@.new; \
	elif cmp -s $$@.new $(BUILD)/$(1)/$(2).done && test -f $(6); then mv $$@.new $$@; touch -r $(6) $$@; \
	else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi
endef

FORCE:

# ===========================================================================
# Synthesis
# ===========================================================================

define synth_rule
$(call hash_rule,$(1),synth,$(call synth_inputs,$(1)),$(call synth_settings,$(1)),,$(BUILD)/$(1)/synth.v)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	@echo "$(1) synth: log in $(BUILD)/$(1)/logs/synth.log"
	@LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
	LIBS="$(SLOW_LIBS)" DONT_USE="$(DONT_USE)" RTL="$($(1)_RTL)" \
	BLACKBOXES="$($(1)_BOXES)" SDC=$(call SDC_FUNC,$(1)) \
	$(SYNTH_RUN) > $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@python3 scripts/count_cells.py $(BUILD)/$(1)/synth.v | tee $(BUILD)/$(1)/reports/synth.count
	@cp $(BUILD)/$(1)/synth.hash $(BUILD)/$(1)/synth.done

$(1)-synth: $(BUILD)/$(1)/synth.v
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

# ===========================================================================
# Layout stages
# ===========================================================================

# The final layout is streamed with the platform's layer map, each cell
# taken from its library's GDS and each hardened block from its own build.
# The fake memories have no layout and stay empty.
GDS_SCRIPT      := flow/gds.py
GDS_ALLOW_EMPTY := fake.*
GDS_MERGE = LEFS="$(KIT_LEFS) $(foreach macro,$($(1)_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  $(foreach block,$($(1)_BOXES),$(BUILD)/$(block)/$(block).lef)" \
	GDS_FILES="$(KIT_GDS) $(foreach block,$($(1)_BOXES),$(BUILD)/$(block)/final.gds)" \
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' LAYER_MAP=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	DEF=$(BUILD)/$(1)/final.def GDS=$(BUILD)/$(1)/final.gds \
	$(KLAYOUT) -zz -r $(GDS_SCRIPT) > $(BUILD)/$(1)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }

PNR_ENV = BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) SEED=$(SEED) \
	PLATFORM_DIR=$(PLATFORM_DIR) VT="$(VT)" DONT_USE="$(PNR_DONT_USE)" \
	SLOW_LIBS="$(SLOW_LIBS)" TYPICAL_LIBS="$(TYPICAL_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	SDC=$(call SDC_FUNC,$(1)) PNR_HOOKS=$(PNR_HOOKS) GRADE=$(GRADE) \
	RELEASE_PINS=$(if $(and $(GRADE),$(filter kc_slice,$(1))),$(BUILD)/kc_slice/release.pins)

define pnr_rule
$(call hash_rule,$(1),$(2),$(call pnr_inputs,$(1),$(2)),$(call pnr_settings,$(1)),$(prev_$(2)),$(BUILD)/$(1)/$(2).odb)

$(BUILD)/$(1)/$(2).hash: | $(call stage_needs,$(1),$(2))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).hash | $(BUILD)/$(1)/$(if $(filter floorplan,$(2)),synth.v,$(prev_$(2)).odb)
	@echo "$(1) $(2): log in $(BUILD)/$(1)/logs/$(2).log"
	@LEVEL=$(1) STAGE=$(2) PREVIOUS=$(prev_$(2)) STAGE_SCRIPT=$(call stage_script,$(1),$(2)) $(call PNR_ENV,$(1)) \
	$(PNR_RUN) -threads $(THREADS) flow/run.tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@$(call PNR_LOG_CHECK,$(BUILD)/$(1)/logs/$(2).log) || { rm -f $$@; exit 1; }
	$(if $(filter final,$(2)),@$(call GDS_MERGE,$(1)))
	@cp $(BUILD)/$(1)/$(2).hash $(BUILD)/$(1)/$(2).done
	@cat $(BUILD)/$(1)/reports/$(2).summary

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef

$(foreach level,$(LEVELS),$(foreach stage,$(filter-out synth,$(STAGES)),$(eval $(call pnr_rule,$(level),$(stage)))))

ifneq ($(GRADE),)
$(RELEASE_BUILD)/kc_slice/floorplan.odb:
	$(MAKE) GRADE= kc_slice-floorplan

# The list is written again whenever the release's floorplan or the script
# is newer; the grade's floorplan hashes its content.
$(BUILD)/kc_slice/release.pins: $(RELEASE_BUILD)/kc_slice/floorplan.odb flow/kc_slice/release_pins.tcl
	@mkdir -p $(@D)/logs
	@PIN_DB=$(RELEASE_BUILD)/kc_slice/floorplan.odb PIN_LIST=$@ \
	$(PNR_RUN) -threads 1 flow/kc_slice/release_pins.tcl > $(@D)/logs/release_pins.log 2>&1 || { tail -20 $(@D)/logs/release_pins.log; exit 1; }
endif

# plain stage names act on LEVEL
$(STAGES) views: %: $(LEVEL)-%

# ===========================================================================
# Hand-off views
# ===========================================================================

# Abstract and timing views of a partition, each corner in its own session,
# because with several corners loaded every view gets the slow corner's
# clock to output. VIEW_STAGE=place gives early views for the top.
VIEW_STAGE ?= final
VIEW_LEVELS := kc_bank kc_lookup

# The router's timer computes a driver's delay into the via stack of an
# output pin differently from the sign-off timer, so each model's clock to
# output tables are set to the sign-off timer's figures for the extracted
# layout (flow/views/output_timing.tcl). A view without extracted wires
# (VIEW_STAGE=place) keeps the router's tables. The timer's notes on the
# kit's own Liberty, on the physical cells, which have no timing, and on
# the top's two clocks, whose periods have no common multiple, are the only
# ones that its log may hold.
STA             ?= sta
STA_VERSION     := $(shell $(STA) -version 2>/dev/null | head -1)
corner_kit       = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))
VIEW_NOTES_KNOWN = Warning 1212: .*/asap7sc7p5t_SIMPLE_.*timing group from output port\|Warning 198: .* module \(FILLER\|TAPCELL\|DECAP\)[A-Za-z0-9_]* not found\|Warning 1010: No common period was found between clocks clk and ring_clk\.
# $(1) level, $(2) model as the router wrote it, $(3) its constraints,
# $(4) netlist, $(5) SPEF, $(6) Liberty of the corner, $(7) prefix of the
# work files, $(8) model out, $(9) log
output_tables = { python3 flow/views/output_tables.py --plan $(2) $(7).plan \
	  && LEVEL=$(1) LIBS="$(6)" NETLIST=$(4) SDC=$(3) SPEF=$(5) PLAN=$(7).plan OUT=$(7).outputs.txt \
	     $(STA) -threads 1 -exit -no_init -no_splash flow/views/output_timing.tcl \
	  && python3 flow/views/output_tables.py $(2) $(7).outputs.txt $(8).part; } > $(9) 2>&1 \
	  && ! grep '^Warning\|^Error' $(9) | grep -v '$(VIEW_NOTES_KNOWN)' \
	  && mv $(8).part $(8) || { tail -20 $(9); exit 1; }

# $(1) level, $(2) corner, $(3) build folder, $(4) stage, $(5) settings: the
# router's session, then the output tables
view_corner = echo "$(1) views: $(2), logs in $(3)/logs/views_$(2).log and outputs_$(2).log" \
	  && { STAGE=views CORNER=$(2) VIEW_STAGE=$(4) $(5) \
	       $(PNR_RUN) -threads $(THREADS) flow/stages/views.tcl > $(3)/logs/views_$(2).log 2>&1 \
	       || { tail -30 $(3)/logs/views_$(2).log; exit 1; }; } \
	  && $(call PNR_LOG_CHECK,$(3)/logs/views_$(2).log) \
	  && if [ -f $(3)/$(4).spef ]; then \
	    $(call output_tables,$(1),$(3)/$(1)_$(2).model.lib,$(3)/views_$(2).sdc,$(3)/$(4).v,$(3)/$(4).spef,$(call corner_kit,$(2)),$(3)/$(1)_$(2),$(3)/$(1)_$(2).lib,$(3)/logs/outputs_$(2).log); \
	  else mv $(3)/$(1)_$(2).model.lib $(3)/$(1)_$(2).lib; fi
VIEW_INPUTS = flow/stages/views.tcl flow/views/output_timing.tcl flow/views/output_tables.py

define views_rule
$(call hash_rule,$(1),views,$(FLOW_COMMON) flow/$(1)/setup.tcl $(call grade_setup,$(1)) $(VIEW_INPUTS) $(call SDC_FUNC,$(1)),VIEW_STAGE=$(VIEW_STAGE) $(PNR_VERSION) $(STA_VERSION)$(if $(GRADE), GRADE=$(GRADE)),$(VIEW_STAGE),$(BUILD)/$(1)/$(1).lef)

$(BUILD)/$(1)/$(1).lef $(foreach corner,$(CORNERS),$(BUILD)/$(1)/$(1)_$(corner).lib) &: $(BUILD)/$(1)/views.hash | $(BUILD)/$(1)/$(VIEW_STAGE).odb
	@$(foreach corner,$(CORNERS),$(call view_corner,$(1),$(corner),$(BUILD)/$(1),$(VIEW_STAGE),LEVEL=$(1) $(call PNR_ENV,$(1))) && ) true
	@cp $(BUILD)/$(1)/views.hash $(BUILD)/$(1)/views.done

$(1)-views: $(BUILD)/$(1)/$(1).lef
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call views_rule,$(level))))

# ===========================================================================
# Equivalence, early sign-off, pictures
# ===========================================================================

include tools/equiv.mk

# early sign-off on the placed layout, or on another stage's
EARLY_STAGE ?= place
$(addsuffix -early,$(LEVELS)): %-early: $(BUILD)/%/$(EARLY_STAGE).odb
	$(SIGNOFF) run -j $(THREADS) signoff/$*.toml --early $(BUILD)/$*/$(EARLY_STAGE).def --out $(BUILD)/signoff/$*.early

# picture of the latest stage, or of IMAGE_STAGE
$(addsuffix -image,$(LEVELS)): %-image:
	@stage=$${IMAGE_STAGE:-$$(for s in $(STAGES); do test -f $(BUILD)/$*/$$s.def && echo $$s; done | tail -1)}; \
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$*/$$stage.def PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=runs/$(if $(GRADE),$(GRADE)-)$*-$$stage.png \
	  $(OPENROAD) -exit -no_init -no_splash $(firstword $(wildcard flow/$*/image.tcl) flow/image.tcl) > $(BUILD)/$*/logs/image.log 2>&1 && echo "runs/$(if $(GRADE),$(GRADE)-)$*-$$stage.png"

# picture of the final layout with its hold buffers marked
hold_image_resolution = $(if $(filter kc_slice,$(1)),0.15,0.06)
$(addsuffix -hold-image,$(LEVELS)): %-hold-image: $(BUILD)/%/final.odb
	@QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$*/final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  BLOCK_LEFS="$(foreach block,$($*_BOXES),$(BUILD)/$(block)/$(block).lef)" RESOLUTION=$(call hold_image_resolution,$*) \
	  IMAGE=runs/$(if $(GRADE),$(GRADE)-)$*-hold.png \
	  $(OPENROAD) -gui -no_init -no_splash flow/hold_image.tcl > $(BUILD)/$*/logs/hold_image.log 2>&1 \
	  || { tail -5 $(BUILD)/$*/logs/hold_image.log; exit 1; }
	@grep '^hold_image:' $(BUILD)/$*/logs/hold_image.log && echo "runs/$(if $(GRADE),$(GRADE)-)$*-hold.png"

# worst slack by path class at a stage, for run records
CLASS_STAGE ?= place
$(addsuffix -classes,$(LEVELS)): %-classes: $(BUILD)/%/$(CLASS_STAGE).odb
	@LEVEL=$* STAGE=$(CLASS_STAGE) $(call PNR_ENV,$*) $(PNR_RUN) -threads $(THREADS) scripts/stage_slack.tcl > $(BUILD)/$*/logs/classes.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/classes.log; exit 1; }
	@python3 scripts/class_slack.py $* $(BUILD)/$*/reports/$(CLASS_STAGE).slack | tee $(BUILD)/$*/reports/$(CLASS_STAGE).classes

# setup slack through the hold buffers of a final layout, for run records
$(addsuffix -hold-buffers,$(LEVELS)): %-hold-buffers: $(BUILD)/%/final.odb
	@BUILD=$(BUILD) GRADE=$(GRADE) HOLD_LEVEL=$* HOLD_LIBS="$(SLOW_LIBS)" $(STA) -threads $(THREADS) -exit -no_init -no_splash \
	  scripts/hold_buffers.tcl > $(BUILD)/$*/logs/hold_buffers.log 2>&1 || { tail -20 $(BUILD)/$*/logs/hold_buffers.log; exit 1; }
	@grep '^hold_buffers:' $(BUILD)/$*/logs/hold_buffers.log | tee $(BUILD)/$*/reports/final.hold_buffers

# Hold buffers of a final layout by the path that each repairs, in both
# modes at both corners, each in a session of its own. The bad cases edit
# a copy of the key bank's rows.
CENSUS_DIR = $(BUILD)/checks/hold_census
$(addsuffix -hold-census,$(LEVELS)): %-hold-census: $(BUILD)/%/final.odb
	@mkdir -p $(CENSUS_DIR)
	@for run in func.fast func.slow shift.fast shift.slow; do \
	  mode=$${run%.*}; corner=$${run#*.}; libs="$(SLOW_LIBS)"; test $$corner = fast && libs="$(FAST_LIBS)"; \
	  BUILD=$(BUILD) GRADE=$(GRADE) CENSUS_LEVEL=$* CENSUS_MODE=$$mode CENSUS_CORNER=$$corner CENSUS_LIBS="$$libs" \
	    CENSUS_OUT=$(CENSUS_DIR)/$*.$$run.tsv $(STA) -threads $(THREADS) -exit -no_init -no_splash scripts/hold_census.tcl \
	    > $(CENSUS_DIR)/$*.$$run.log 2>&1 || { tail -20 $(CENSUS_DIR)/$*.$$run.log; exit 1; }; \
	  grep '^hold_census:' $(CENSUS_DIR)/$*.$$run.log; \
	done
	@python3 scripts/hold_census.py $* $(CENSUS_DIR) $(CENSUS_DIR)/$*.buffers.tsv | tee $(BUILD)/$*/reports/final.hold_census; \
	  test $${PIPESTATUS[0]} -eq 0
	@$(if $(filter kc_bank,$*),for case in tests/cases/hold_census_kc_bank_*.py; do \
	  copy=$(CENSUS_DIR)/cases/$$(basename $$case .py); rm -rf $$copy; mkdir -p $$copy; \
	  cp $(CENSUS_DIR)/kc_bank.*.*.tsv $$copy/ && rm -f $$copy/kc_bank.buffers.tsv && python3 $$case $$copy || exit 1; \
	  if python3 scripts/hold_census.py kc_bank $$copy > $$copy/census.log 2>&1; then echo "bad case $$case passed"; exit 1; fi; \
	  echo "bad case $$case fails:"; grep '^FAIL' $$copy/census.log || { echo "$$case stopped without a FAIL line"; exit 1; }; \
	done)

$(addsuffix -clean,$(LEVELS)): %-clean:
	rm -rf $(BUILD)/$*

# ===========================================================================
# Checks
# ===========================================================================

# The plan measures placement density at the floorplan, so the density is
# read from that stage's layout and the rest from global placement, where
# the chains are stitched. A level without either fails.
CHECK_LEVELS ?= $(LEVELS)
CHECK_RUN = PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

# A top is read with its partitions' abstracts.
check_env = CHECK_LEVEL=$(1) CHECK_LEFS="$(foreach block,$($(1)_BOXES),$(BUILD)/$(block)/$(block).lef)"

check:
	@$(foreach level,$(CHECK_LEVELS),for stage in floorplan gplace; do \
	    test -f $(BUILD)/$(level)/$$stage.def || { echo "check: $(level) has no $$stage layout to check"; exit 1; }; \
	    $(call check_env,$(level)) CHECK_STAGE=$$stage CHECK_DEF=$(BUILD)/$(level)/$$stage.def $(CHECK_RUN) 2>&1 | grep -v '^\[INFO\|^read ' ; \
	    test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  done; )
	@$(foreach level,$(CHECK_LEVELS),for case in $$(ls tests/cases/check_floorplan_$(level)_*.tcl tests/cases/check_density_$(level)_*.tcl 2>/dev/null); do \
	    stage=gplace; test "$${case#*check_density_}" = "$$case" || stage=floorplan; \
	    log=$(BUILD)/$(level)/reports/$$(basename $$case .tcl).log; \
	    if $(call check_env,$(level)) CHECK_STAGE=$$stage CHECK_DEF=$(BUILD)/$(level)/$$stage.def CHECK_EDIT=$$case $(CHECK_RUN) > $$log 2>&1; then \
	      echo "check: bad case $$case passed"; exit 1; \
	    fi; \
	    echo "check: bad case $$case fails:"; grep '^FAIL' $$log || { echo "check: $$case stopped without a verdict"; exit 1; }; \
	  done; )

# ===========================================================================
# Builds and integration
# ===========================================================================

all: $(addsuffix -place,$(LEVELS))

# The key bank runs to global placement and is proved equal to its RTL; every
# level's constraints pass early sign-off on what it has, a layout or its
# synthesized netlist.
CI_CHECKS ?= lock,design,bench,coverage,mutants

ci: tools-check
	$(MAKE) kc_bank-gplace
	$(MAKE) kc_bank-equiv
	$(MAKE) check CHECK_LEVELS=kc_bank
	$(MAKE) kc_bank-early EARLY_STAGE=gplace
	for level in $(LEVELS); do \
	  test -f signoff/$$level.toml || { echo "ci: no sign-off configuration for $$level"; exit 1; }; \
	  $(SIGNOFF) run -j $(THREADS) signoff/$$level.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci-$$level || exit 1; \
	done
	$(MAKE) kc_lookup-synth
	$(SIGNOFF) run -j $(THREADS) signoff/kc_lookup.toml --early $(BUILD)/kc_lookup/synth.v --out $(BUILD)/signoff/kc_lookup.early
	$(MAKE) kc_slice-synth
	$(SIGNOFF) run -j $(THREADS) signoff/kc_slice.toml -D partitions=boxes --early $(BUILD)/kc_slice/synth.v --out $(BUILD)/signoff/kc_slice.early
	for grade in $(GRADES); do \
	  $(MAKE) GRADE=$$grade ci-grade || exit 1; \
	done

# A grade's configurations hold its limits, design and bench, and each
# level's constraints pass early sign-off on its synthesized netlist.
GRADE_CI_CHECKS ?= lock,design,bench

ci-grade:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run -j $(THREADS) signoff/$$level.$(GRADE).toml --only $(GRADE_CI_CHECKS) --out $(BUILD)/signoff/ci-$$level || exit 1; \
	done
	$(MAKE) $(addsuffix -synth,$(LEVELS))
	$(SIGNOFF) run -j $(THREADS) signoff/kc_bank.$(GRADE).toml --early $(BUILD)/kc_bank/synth.v --out $(BUILD)/signoff/kc_bank.early
	$(SIGNOFF) run -j $(THREADS) signoff/kc_lookup.$(GRADE).toml --early $(BUILD)/kc_lookup/synth.v --out $(BUILD)/signoff/kc_lookup.early
	$(SIGNOFF) run -j $(THREADS) signoff/kc_slice.$(GRADE).toml -D partitions=boxes --early $(BUILD)/kc_slice/synth.v --out $(BUILD)/signoff/kc_slice.early

# protocol models, outside CI
model:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model model

# The late changes: ECO 1 on the key bank, ECO 2 on the top that takes the
# ECO 1 banks (the ECO revision), and ECO 2 alone on the base top. Their
# builds run the equivalence proof, the instance count and the scan shift.
ECO_BUILDS  := kc_bank-eco1 kc_slice-eco12 kc_slice-eco2
ECO_CONFIGS := kc_bank.eco1 kc_slice.eco12 kc_slice.eco2

ifeq ($(GRADE),)
signoff: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb) $(foreach level,$(VIEW_LEVELS),$(BUILD)/$(level)/$(level).lef)
	failed=""; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run -j $(THREADS) signoff/$$level.toml --out $(BUILD)/signoff/$$level || failed="$$failed $$level"; \
	done; \
	for build in $(ECO_BUILDS); do \
	  $(MAKE) $$build || failed="$$failed $$build"; \
	done; \
	for config in $(ECO_CONFIGS); do \
	  $(SIGNOFF) run -j $(THREADS) signoff/$$config.toml --out $(BUILD)/signoff/$${config/./-} || failed="$$failed $$config"; \
	done; \
	$(MAKE) handoff-views || failed="$$failed handoff-views"; \
	$(MAKE) own-checks || failed="$$failed own-checks"; \
	for grade in $(GRADES); do \
	  $(MAKE) GRADE=$$grade signoff || failed="$$failed $$grade"; \
	done; \
	test -z "$$failed" || { echo "signoff: failed:$$failed"; exit 1; }
else
# A grade holds neither late change, and its runs and checks stay in its
# own build folder.
signoff: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.odb) $(foreach level,$(VIEW_LEVELS),$(BUILD)/$(level)/$(level).lef)
	failed=""; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run -j $(THREADS) signoff/$$level.$(GRADE).toml --out $(BUILD)/signoff/$$level || failed="$$failed $$level.$(GRADE)"; \
	done; \
	$(MAKE) handoff-views || failed="$$failed handoff-views.$(GRADE)"; \
	$(MAKE) own-checks || failed="$$failed own-checks.$(GRADE)"; \
	test -z "$$failed" || { echo "signoff $(GRADE): failed:$$failed"; exit 1; }
endif

# ===========================================================================
# Hand-off to chip integration
# ===========================================================================

# The views of a revision go to build/handoff/REV, their logs to
# build/handoff/logs/REV. A revision is named by its builds of the slice,
# the key bank and the lookup/replay partition, each of which holds its
# files under the base level's name, and every file handed off keeps that
# name. The ECO revision joins once its slice is built.
HANDOFF_DIR        = $(BUILD)/handoff
HANDOFF_MODES     := func shift
HANDOFF_ECO_SLICE ?= $(BUILD)/kc_slice_eco12
HANDOFF_ECO_BANK  ?= $(BUILD)/kc_bank_eco1
HANDOFF_REVISIONS ?= $(if $(GRADE),$(GRADE),base $(if $(wildcard $(HANDOFF_ECO_SLICE)/final.odb),eco))

HANDOFF_ENV    = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) VT="$(VT)" PNR_HOOKS=$(PNR_HOOKS)
# $(1) corner, $(2) bank folder, $(3) lookup folder
handoff_libs   = $(call corner_kit,$(1)) $(2)/kc_bank_$(1).lib $(3)/kc_lookup_$(1).lib
# $(1) log, $(2) settings, $(3) script
handoff_run    = { $(2) $(HANDOFF_ENV) $(PNR_RUN) -threads $(THREADS) $(3) > $(1) 2>&1 || { tail -30 $(1); exit 1; }; } \
                 && $(call PNR_LOG_CHECK,$(1))

# $(1) revision, $(2) slice folder, $(3) bank folder, $(4) lookup folder
define handoff_rule
handoff-$(1): $(2)/final.odb $(3)/kc_bank.lef $(4)/kc_lookup.lef
	@echo "handoff $(1): $(2), $(3) and $(4) to $(HANDOFF_DIR)/$(1), logs in $(HANDOFF_DIR)/logs/$(1)"
	@rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs/$(1)
	@mkdir -p $(addprefix $(HANDOFF_DIR)/$(1)/,gds lef lib netlist spef sdc) $(HANDOFF_DIR)/logs/$(1)
	@cp $(2)/final.gds $(HANDOFF_DIR)/$(1)/gds/kc_slice.gds
	@$(foreach corner,$(CORNERS),$(call handoff_run,$(HANDOFF_DIR)/logs/$(1)/views_$(corner).log, \
	  LEVEL=kc_slice CORNER=$(corner) SOURCE_DIR=$(2) OUT_DIR=$(HANDOFF_DIR)/$(1) WORK_DIR=$(HANDOFF_DIR)/logs/$(1) \
	  SDC=$(call SDC_FUNC,kc_slice) LIBS="$(call handoff_libs,$(corner),$(3),$(4))",flow/handoff/views.tcl) \
	  && $(call output_tables,kc_slice,$(HANDOFF_DIR)/logs/$(1)/kc_slice_$(corner).model.lib,$(HANDOFF_DIR)/logs/$(1)/views_$(corner).sdc,$(2)/final.v,$(2)/final.spef,$(call handoff_libs,$(corner),$(3),$(4)),$(HANDOFF_DIR)/logs/$(1)/kc_slice_$(corner),$(HANDOFF_DIR)/$(1)/lib/kc_slice_$(corner).lib,$(HANDOFF_DIR)/logs/$(1)/outputs_$(corner).log) && ) true
	@cp $(3)/kc_bank.lef $(4)/kc_lookup.lef $(HANDOFF_DIR)/$(1)/lef/
	@cp $(foreach corner,$(CORNERS),$(3)/kc_bank_$(corner).lib $(4)/kc_lookup_$(corner).lib) $(HANDOFF_DIR)/$(1)/lib/
	@cp $(2)/final.v $(HANDOFF_DIR)/$(1)/netlist/kc_slice.v
	@cp $(3)/final.v $(HANDOFF_DIR)/$(1)/netlist/kc_bank.v
	@cp $(4)/final.v $(HANDOFF_DIR)/$(1)/netlist/kc_lookup.v
	@$(call handoff_run,$(HANDOFF_DIR)/logs/$(1)/parasitics_kc_slice.log, \
	  LEVEL=kc_slice SOURCE_DIR=$(2) OUT_DIR=$(HANDOFF_DIR)/$(1) CORNERS="$(CORNERS)" \
	  LIBS="$(call handoff_libs,slow,$(3),$(4))",flow/handoff/parasitics.tcl)
	@$(call handoff_run,$(HANDOFF_DIR)/logs/$(1)/parasitics_kc_bank.log, \
	  LEVEL=kc_bank SOURCE_DIR=$(3) OUT_DIR=$(HANDOFF_DIR)/$(1) CORNERS="$(CORNERS)" \
	  LIBS="$(SLOW_LIBS)",flow/handoff/parasitics.tcl)
	@$(call handoff_run,$(HANDOFF_DIR)/logs/$(1)/parasitics_kc_lookup.log, \
	  LEVEL=kc_lookup SOURCE_DIR=$(4) OUT_DIR=$(HANDOFF_DIR)/$(1) CORNERS="$(CORNERS)" \
	  LIBS="$(SLOW_LIBS)",flow/handoff/parasitics.tcl)
	@$(foreach mode,$(HANDOFF_MODES),$(call handoff_run,$(HANDOFF_DIR)/logs/$(1)/constraints_$(mode).log, \
	  LEVEL=kc_slice MODE=$(mode) SOURCE_DIR=$(2) OUT_DIR=$(HANDOFF_DIR)/$(1) SDC=$(if $(filter func,$(mode)),$(call SDC_FUNC,kc_slice),$(call SDC_SHIFT,kc_slice)) \
	  LIBS="$(SLOW_LIBS)",flow/handoff/constraints.tcl) && ) true
	@git log -1 --format='commit %H' > $(HANDOFF_DIR)/$(1)/SOURCE
	@git status --porcelain --untracked-files=no | sed 's/^.. /changed /' >> $(HANDOFF_DIR)/$(1)/SOURCE
	@cd $(HANDOFF_DIR)/$(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff $(1): $$$$(find $(HANDOFF_DIR)/$(1) -type f | wc -l) files in $(HANDOFF_DIR)/$(1)"
endef

ifeq ($(GRADE),)
$(eval $(call handoff_rule,base,$(BUILD)/kc_slice,$(BUILD)/kc_bank,$(BUILD)/kc_lookup))
$(eval $(call handoff_rule,eco,$(HANDOFF_ECO_SLICE),$(HANDOFF_ECO_BANK),$(BUILD)/kc_lookup))
else
$(eval $(call handoff_rule,$(GRADE),$(BUILD)/kc_slice,$(BUILD)/kc_bank,$(BUILD)/kc_lookup))
endif

handoff-views: $(addprefix handoff-,$(HANDOFF_REVISIONS))
	@$(if $(GRADE)$(filter eco,$(HANDOFF_REVISIONS)),true,echo "handoff: ECO revision left out, $(HANDOFF_ECO_SLICE)/final.odb is not built")

# The timing models are then held to the layouts that they were written
# from, and a missing revision fails that check.
handoff: handoff-views
	@$(MAKE) --no-print-directory model-check
	@$(if $(GRADE),true,for grade in $(GRADES); do $(MAKE) --no-print-directory GRADE=$$grade handoff || exit 1; done)

include scripts/checks.mk
include eco/eco.mk
