# ---------------------------------------------------------------------------
# eco_equiv.mk : equivalence of an edited layout against patched RTL
# ---------------------------------------------------------------------------

# The reference is the revision's patched RTL, the candidate the final
# netlist of the edited layout, and the hints come from the revision's own
# synthesis. As for the base, the check runs in the real build folder with
# its inputs one folder below, the scan outputs are taken off both sides and
# the scan enable is held at 0. A level with two clocks names both in
# LEVEL_CLOCKS, and its crossings are then left to sign-off.
# $(1) revision, $(2) level
define eco_equiv_rule
$(2)-$(1)-equiv: $(BUILD)/$(2)_$(1)/final.odb
	@rm -rf $(EQUIV_ROOT)/$(2)_$(1)/equiv
	@mkdir -p $(EQUIV_ROOT)/$(2)_$(1)/equiv/in
	$(SYNTH) ref --top $(2) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach box,$($(2)_BOXES),--blackbox $(box)) \
	  --remove-port scan_out -o $(EQUIV_ROOT)/$(2)_$(1)/equiv/in/ref.v \
	  --findings $(EQUIV_ROOT)/$(2)_$(1)/equiv/ref.findings $(call eco_rtl,$(1),$(2))
	python3 tools/strip_ports.py $(BUILD)/$(2)_$(1)/final.v $(EQUIV_ROOT)/$(2)_$(1)/equiv/in/net.v scan_out
	cp -r $(BUILD)/$(2)_$(1)/stages $(EQUIV_ROOT)/$(2)_$(1)/equiv/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(or $($(2)_CLOCKS),clk),'$(clock)'))]"; \
	  $(if $(word 2,$($(2)_CLOCKS)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(EQUIV_ROOT)/$(2)_$(1)/equiv/job.yaml
	cd $(EQUIV_ROOT)/$(2)_$(1)/equiv && $(EQUIV) --config job.yaml
endef
