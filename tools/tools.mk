# ---------------------------------------------------------------------------
# tools.mk : command lines of the synthesis, layout and check tools
# ---------------------------------------------------------------------------

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

# Liberty by corner and flavour
lib_files = $(foreach vt,$(2), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MACRO_LIBS   := $(LIB_DIR)/fakeram7_128x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
SLOW_LIBS    = $(call lib_files,SS,$(VT)) $(MACRO_LIBS)
TYPICAL_LIBS = $(call lib_files,TT,$(VT)) $(MACRO_LIBS)
FAST_LIBS    = $(call lib_files,FF,$(VT)) $(MACRO_LIBS)

# layout views of the cells by flavour
vt_tag       = $(if $(filter LVT,$(1)),L,$(if $(filter RVT,$(1)),R,SL))
KIT_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
KIT_GDS      = $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# cells kept out of synthesis: DFFHQx4 has no scan twin
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFHQN* ICGx*DC*

# synthesis
SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -1)

# place and route
PNR          := laypnr
PNR_RUN       = $(PNR) -exit -no_init
PNR_HOOKS    := tools/hooks/pnr.tcl
PNR_VERSION  := $(shell $(PNR) -version 2>/dev/null | head -1)

# A constraint that names nothing is only a warning of the timer: the stage
# fails on it.
PNR_LOG_CHECK = ! grep -H '\[WARNING STA-\|\[ERROR' $(1)

# equivalence
EQUIV        := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | head -1)

# simulation
SIM          := poppy

# open tools
OPENROAD     := openroad
KLAYOUT      := klayout
SIGNOFF      := signoff

TOOL_VERSIONS = $(SYNTH_VERSION) / $(PNR_VERSION) / $(EQUIV_VERSION)

# every tool of the flow is installed
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(EQUIV) $(SIM); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools: $(TOOL_VERSIONS)"
