# Command lines of the synthesis, layout, simulation and equivalence tools. The project's
# Makefile names only the variables below.

SYNTH_TOOL := gatesyn
ROUTER_EXE := $(shell command -v laypnr)
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesis: the environment carries SYNTH_TOP, SYNTH_RTL, SYNTH_LIBS, SYNTH_SDC, SYNTH_OUT and the rest
SYNTHESIZE = $(SYNTH_TOOL) --run-record "$$SYNTH_OUT/run.json" $(PROJECT)/tools/synth.tcl

# layout: the router runs the stock flow's Tcl in place of OpenROAD
ROUTER = $(ROUTER_EXE) -exit -no_init

# equivalence of a layout's netlist with the rtl, scan held off and the scan outputs left out
# $(1) top, $(2) rtl files, $(3) netlist, $(4) work folder (no links), $(5) clocks, $(6) libraries,
# $(7) the synthesis stages that guide the search, $(8) modules compared at their pins
define prove_equivalence
	rm -rf $(4) && mkdir -p $(4)/in
	cp -r $(7) $(4)/in/stages
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(6)) $(addprefix --blackbox ,$(8)) --remove-port scan_out \
	  -o $(4)/in/reference.v --findings $(4)/in/findings.txt $(2)
	python3 $(PROJECT)/scripts/remove_port.py $(3) $(4)/in/netlist.v $(1) scan_out
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(6)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(5))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: [in/stages]"; \
	  echo "control_rule: off"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_SL]"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equivalence.log"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: 4"; } > $(4)/job.yaml
	cd $(4) && $(EQUIV_TOOL) --config job.yaml
endef

# equivalence of a layout's netlist with a golden netlist, scan held off and the scan outputs left
# out: $(1) top, $(2) golden netlist, $(3) netlist, $(4) work folder (no links), $(5) clocks,
# $(6) libraries, $(7) rtl files, which give the modules compared at their pins, $(8) those modules
define prove_netlist_equivalence
	rm -rf $(4) && mkdir -p $(4)/in
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(6)) $(addprefix --blackbox ,$(8)) --remove-port scan_out \
	  -o $(4)/in/reference.v --findings $(4)/in/findings.txt $(7)
	python3 $(PROJECT)/scripts/remove_port.py $(2) $(4)/in/golden.v $(1) scan_out
	python3 $(PROJECT)/scripts/remove_port.py $(3) $(4)/in/netlist.v $(1) scan_out
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(1)"; \
	  echo "verilog_design2_top: $(1)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(6)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(5))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_SL]"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equivalence.log"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: 4"; } > $(4)/job.yaml
	cd $(4) && $(EQUIV_TOOL) --config job.yaml
endef

# the registers whose next states differ between a golden netlist and a candidate, compared one
# register with its namesake, each with the values of its sources, appended to a counterexample file
# $(1) golden netlist, $(2) candidate netlist without scan outputs, $(3) black boxes, $(4) work folder
# (no links), $(5) clocks, $(6) libraries, $(7) counterexample file
define find_differences
	rm -rf $(4) && mkdir -p $(4)/in
	python3 $(PROJECT)/scripts/remove_port.py $(1) $(4)/in/golden.v kvsu scan_out
	cp $(2) $(4)/in/candidate.v && cp $(3) $(4)/in/boxes.v
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/boxes.v']"; \
	  echo "  - ['in/candidate.v', 'in/boxes.v']"; \
	  echo "verilog_design1_top: kvsu"; \
	  echo "verilog_design2_top: kvsu"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(6)))]"; \
	  echo "registers: paired"; \
	  echo "cloned_gates: allow"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(5))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "ignored_cells: [TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_SL]"; \
	  echo "report_json: report.json"; \
	  echo "log_file: differences.log"; \
	  echo "budget_wall_s: 600"; \
	  echo "threads: 4"; } > $(4)/job.yaml
	cd $(4) && { $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  if [ $$status -gt 2 ]; then tail -3 run.log; echo "FAIL eco differences: the comparison could not run (exit $$status)"; exit 1; fi; }
	python3 $(PROJECT)/tools/differences.py $(4)/report.json > $(4)/counterexamples.txt
	cat $(4)/counterexamples.txt >> $(7)
	@echo "eco differences: $$(wc -l < $(4)/counterexamples.txt) registers differ: $$(cut -d' ' -f1 $(4)/counterexamples.txt | tr -d '{}' | tr '\n' ' ')"
endef

comma := ,
space := $(subst ,, )

# simulation in four states of a file list: $(SIMULATE) -f FILES --top BENCH +ARGUMENTS; netlists run
# with zero delay, so the cells' specify blocks are left out
SIMULATE = $(SIM_TOOL) sim -nospecify --threads $(THREADS) --seed 1

# the synthesis log's slack lines
synth_summary = grep -h "FLOW-040\|FLOW-042" $(1) || true

# the router's hooks and options, which the flow's settings name: estimates from the extraction rules,
# the repair on extracted wires after detailed routing, and the tree builder's bounds on skew (the
# level's TREE_SKEW) and on slew at the registers
ROUTER_HOOKS = PARASITICS_HOOK=$(PROJECT)/tools/parasitics.tcl ROUTED_REPAIR_HOOK=$(PROJECT)/tools/route_post.tcl \
  TREE_LIMITS='-max_skew $$(TREE_SKEW) -max_sink_slew 50'

# extraction for the ECO's timing reports, which the timer takes at once
ECO_EXTRACT_ARGS = -for_timing -ext_model_file $(PLATFORM_DIR)/rcx_patterns.rules
