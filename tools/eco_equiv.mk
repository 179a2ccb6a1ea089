# ---------------------------------------------------------------------------
# eco_equiv.mk : equivalence of an edited layout against patched RTL
# ---------------------------------------------------------------------------

# The reference is the revision's patched RTL, the candidate the final
# netlist of the edited layout, and the hints come from the revision's own
# synthesis. As for the base, the check runs in the real build folder with
# its inputs one folder below, the scan outputs are taken off both sides and
# the scan enable is held at 0. A level with two clocks names both in
# LEVEL_CLOCKS, and its crossings are then left to sign-off.
# After a pass, each bad case tests/cases/eco_equiv_LEVEL_*.py edits a copy
# of the candidate (case IN.v OUT.v), and the same job runs on it in a
# folder of its own under equiv_cases. eqcheck must not pass it: exit 1
# (not equivalent) and 2 (no answer) count as the case failing, any other
# exit as the case not run.
# $(1) revision, $(2) level
define eco_equiv_rule
$(2)-$(1)-equiv: $(BUILD)/$(2)_$(1)/final.odb
	@rm -rf $(EQUIV_ROOT)/$(2)_$(1)/equiv $(EQUIV_ROOT)/$(2)_$(1)/equiv_cases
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
	@for case in tests/cases/eco_equiv_$(2)_*.py; do \
	  work=$(EQUIV_ROOT)/$(2)_$(1)/equiv_cases/$$$$(basename $$$$case .py); \
	  mkdir -p $$$$work/in; \
	  cp -r $(EQUIV_ROOT)/$(2)_$(1)/equiv/in/ref.v $(EQUIV_ROOT)/$(2)_$(1)/equiv/in/ref.v.boxes \
	    $(EQUIV_ROOT)/$(2)_$(1)/equiv/in/stages $$$$work/in/; \
	  cp $(EQUIV_ROOT)/$(2)_$(1)/equiv/job.yaml $$$$work/; \
	  python3 $$$$case $(EQUIV_ROOT)/$(2)_$(1)/equiv/in/net.v $$$$work/in/net.v || exit 1; \
	  start=$$$$(date +%s); \
	  ( cd $$$$work && $(EQUIV) --config job.yaml > run.log 2>&1 ); result=$$$$?; \
	  verdict=$$$$(sed -n 's/.*Verdict: \([A-Z -]*[A-Z]\).*/\1/p' $$$$work/equiv.log 2>/dev/null | tail -1); \
	  output=$$$$(sed -n 's/.*Found difference for PO: \([^ ]*\).*/, first at output \1/p' $$$$work/equiv.log 2>/dev/null | head -1); \
	  took="$$$$(( $$$$(date +%s) - start )) s"; \
	  if [ $$$$result = 1 ] || [ $$$$result = 2 ]; then \
	    echo "bad case $$$$case fails: $$$${verdict:-no verdict line}$$$$output (exit $$$$result, $$$$took)"; \
	  elif [ $$$$result = 0 ]; then \
	    echo "bad case $$$$case passed: $$$$verdict, see $$$$work/equiv.log"; exit 1; \
	  else \
	    echo "bad case $$$$case did not run: exit $$$$result, see $$$$work/run.log"; exit 1; \
	  fi; \
	done
endef
