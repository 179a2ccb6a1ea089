# ---------------------------------------------------------------------------
# equiv.mk : equivalence check of a placed netlist against the RTL
# ---------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one folder below.
EQUIV_ROOT = $(realpath $(BUILD))

define equiv_rule
$(1)-equiv: $(BUILD)/$(1)/gplace.odb
	@rm -rf $(EQUIV_ROOT)/$(1)/equiv
	@mkdir -p $(EQUIV_ROOT)/$(1)/equiv/in
	$(SYNTH) ref --top $(1) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach box,$($(1)_BOXES),--blackbox $(box)) \
	  --remove-port scan_out -o $(EQUIV_ROOT)/$(1)/equiv/in/ref.v \
	  --findings $(EQUIV_ROOT)/$(1)/equiv/ref.findings $($(1)_RTL)
	python3 tools/strip_ports.py $(BUILD)/$(1)/gplace.v $(EQUIV_ROOT)/$(1)/equiv/in/net.v scan_out
	cp -r $(BUILD)/$(1)/stages $(EQUIV_ROOT)/$(1)/equiv/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(EQUIV_ROOT)/$(1)/equiv/job.yaml
	cd $(EQUIV_ROOT)/$(1)/equiv && $(EQUIV) --config job.yaml
endef

comma := ,
$(foreach level,kc_bank kc_lookup,$(eval $(call equiv_rule,$(level))))
