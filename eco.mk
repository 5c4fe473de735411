# The default is a test change kept under tests/cases, in which the four ERR_OVF bits of IRQ_STATUS
# ignore the mask again. It keeps the metal-only flow and its cases ready on the release's routed
# top, and a real change gives its own ECO_PATCH and ECO_NAME. ECO 2 of release 1.4 was made with
# this flow (commit 123cd8a rebuilds it), and ECO 1 of release 1.2 ran the logic flow below from
# release 1.1's routed top (commit 31abc67 rebuilds it).
ECO_TEST_PATCH := tests/cases/eco_status_unmasked.patch
ECO_NAME ?= status_unmasked
ECO_PATCH ?= $(ECO_TEST_PATCH)
ECO_KIND ?= metal
ECO := $(PROJECT)/build/$(ECO_NAME)
ECO_SOURCES := $(ECO)/src
ECO_INPUTS := $(RTL_kvsu) doc/interface.rst model/kvsu_model.sv $(wildcard model/macros/*.sv) $(wildcard tb/*.sv) $(wildcard tb/netlist/*.sv)
ECO_RTL := $(addprefix $(ECO_SOURCES)/,$(RTL_kvsu))
ECO_RESULTS := $(ECO)/results
ECO_START := $(kvsu_RESULTS)/6_final
ECO_START_DB ?= $(ECO_START).odb
ECO_START_SHA := eco/start.sha256
ECO_SCRIPTS := $(PROJECT)/flow/eco

# the release's margins at the top, and the routing of its flow
ECO_SETUP_MARGIN := $(call top_setting,SETUP_SLACK_MARGIN)
ECO_HOLD_MARGIN := $(call top_setting,HOLD_SLACK_MARGIN)
ECO_SLOW_LIBS := $(CELL_LIBS) $(MACRO_LIBS_kvsu)
ECO_FAST_LIBS := $(FAST_CELL_LIBS) $(call fast_libs,$(MACRO_LIBS_kvsu))
ECO_COUNTEREXAMPLES := $(ECO)/patch/counterexamples.txt
ECO_REPLACE_NETS ?= 1
ECO_ENV := ECO_SCRIPTS=$(ECO_SCRIPTS) ECO_NAME=$(ECO_NAME) PLATFORM_DIR=$(PLATFORM_DIR) FLOW=$(PROJECT)/flow THREADS=$(THREADS) \
  ECO_REPLACE_NETS=$(ECO_REPLACE_NETS) \
  COUNTEREXAMPLES=$(ECO_COUNTEREXAMPLES)

.PHONY: eco eco-sources eco-synth eco-start
ifeq ($(ECO_KIND),metal)
# The router may find no access to a pin that the plan chose, or leave a violation beside it, where
# the held wires of other nets cover the tracks over it; the cells of such pins are kept from the
# next plan, for at most three rounds.
eco:
	@rm -f $(ECO)/patch/no_access.txt
	@for round in 1 2 3; do \
	  $(MAKE) --no-print-directory eco-proof || exit 1; \
	  if $(MAKE) --no-print-directory $(ECO_RESULTS)/6_1_fill.odb; then exit 0; fi; \
	  if [ ! -s $(ECO)/patch/no_access.txt ]; then exit 1; fi; \
	  echo "eco: round $$round found no access to $$(tr '\n' ' ' < $(ECO)/patch/no_access.txt), which the next plan avoids"; \
	  rm -f $(ECO)/patch/no_access.txt; \
	done; echo "FAIL eco: no plan in three rounds that the router can route"; exit 1
	@$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds
else
eco: $(ECO_RESULTS)/6_final.gds
endif

# ECO_BASE_PATCH, where the tree already holds the change (the 1.25 GHz top's mends), is first taken
# back from the copy, which gives the rtl that the start was laid out from.
ECO_BASE_PATCH ?=
eco-sources: $(ECO_SOURCES)/applied.txt
$(ECO_SOURCES)/applied.txt: $(call sha,$(ECO_PATCH) $(ECO_BASE_PATCH) $(ECO_INPUTS))
	@if [ -z "$(ECO_PATCH)" ]; then echo "FAIL eco sources: no patch, give ECO_PATCH"; exit 1; fi
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl model tb doc $(ECO_SOURCES)/
	$(if $(ECO_BASE_PATCH),patch -R -p1 -s -d $(ECO_SOURCES) --no-backup-if-mismatch < $(ECO_BASE_PATCH))
	patch -p1 -s -d $(ECO_SOURCES) --no-backup-if-mismatch < $(ECO_PATCH)
	sha256sum $(ECO_PATCH) > $@

# synthesis of the patched RTL with the release's settings
eco-synth: $(ECO)/synth/kvsu.v
$(ECO)/synth/kvsu.v: $(call sha,$(ECO_SOURCES)/applied.txt constraints/kvsu/func.sdc tools/synth.tcl $(MACRO_LIBS_kvsu))
	@mkdir -p $(@D)
	@SYNTH_TOP=kvsu SYNTH_OUT=$(@D) SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=constraints/kvsu/func.sdc \
	SYNTH_LIBS="$(CELL_LIBS) $(MACRO_LIBS_kvsu)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_BLACKBOX="$(BLACKBOX_kvsu)" \
	SYNTH_THREADS=$(THREADS) $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; false; }
	@$(call synth_summary,$(@D)/synth.log)

# The ECO starts only from the current release's routed top, as make rebuilds it from the release's
# scripts. The checksum leaves out the DEF's comment lines: the router writes a line naming itself
# at the head of some DEFs and not of others of the same database.
eco_start_check = if [ "$$(grep -v '^\#' $(1) | sha256sum | cut -c1-64)" != "$$(cut -c1-64 $(ECO_START_SHA))" ]; then \
    echo "FAIL eco start: $(1) is not the release's routed top ($(ECO_START_SHA)), so the ECO stops"; exit 1; fi
eco-start: $(ECO)/start.txt
$(ECO)/start.txt: $(call sha,$(ECO_START).def $(ECO_START_SHA))
	@mkdir -p $(@D)
	@$(call eco_start_check,$(ECO_START).def)
	@echo "release routed top: $(ECO_START).def, sha256 $$(cut -c1-64 $(ECO_START_SHA)) without its comment lines" | tee $@
	@mkdir -p $(ECO)/patch && touch $(ECO)/patch/avoid.txt $(ECO_COUNTEREXAMPLES)

# an ECO stage: $(1) script, $(2) log, then the stage's own variables
eco_stage = mkdir -p $(ECO)/logs $(ECO)/reports $(ECO_RESULTS) && $(2) $(ECO_ENV) $(ROUTER) $(ECO_SCRIPTS)/$(1) \
  > $(ECO)/logs/$(3) 2>&1 || { tail -30 $(ECO)/logs/$(3); false; }

# the patched netlist read into the lists that the comparison takes
$(ECO)/patch/netlist.lists: $(call sha,$(ECO)/synth/kvsu.v $(ECO_SCRIPTS)/netlist.tcl $(ECO_SCRIPTS)/signatures.tcl $(MACRO_LEFS_kvsu))
	@mkdir -p $(@D)
	@$(call eco_stage,netlist.tcl,LEFS="$(TECH_LEFS) $(MACRO_LEFS_kvsu)" SYNTH_NETLIST=$(ECO)/synth/kvsu.v \
	  DESIGN_NAME=kvsu NETLIST_LISTS=$@,1_netlist.log)

ifeq ($(ECO_KIND),metal)
# A metal-only change (ECO_KIND=metal) uses the spares and nets that the routed top holds, and routes
# the nets whose pins change on the masks that ECO_LAYERS and ECO_VIAS name, with every other net held.
ECO_LAYERS := M1 M2 M3 M4
ECO_VIAS := VIA12 VIA23 VIA34
ECO_ROUTE_LAYERS := M2-M4
ECO_MOVABLE_MARGIN := 10

$(ECO)/patch/plan.txt: $(call sha,$(ECO)/start.txt $(ECO)/patch/netlist.lists $(ECO)/patch/avoid.txt $(ECO_COUNTEREXAMPLES) $(ECO_SCRIPTS)/spare_plan.tcl $(ECO_SCRIPTS)/signatures.tcl)
	@$(call eco_stage,spare_plan.tcl,LIBS="$(ECO_SLOW_LIBS)" START_DB=$(ECO_START_DB) NETLIST_LISTS=$(ECO)/patch/netlist.lists AVOID=$(ECO)/patch/avoid.txt \
	  SPARE_REACH=$(SPARE_REACH_kvsu) PLAN=$@ PLAN_REPORT=$(ECO)/reports/patch.rpt REROUTED=$(ECO)/patch/rerouted.txt,2_plan.log)
	@grep -v "^  u_" $(ECO)/reports/patch.rpt

$(ECO_RESULTS)/1_patch.odb: $(call sha,$(ECO)/patch/verified.txt $(ECO)/patch/plan.txt $(ECO_SCRIPTS)/spare_patch.tcl)
	@$(call eco_stage,spare_patch.tcl,START_DB=$(ECO_START_DB) PLAN=$(ECO)/patch/plan.txt REROUTED=$(ECO)/patch/rerouted.txt \
	  TOUCHED_NETS=$(ECO)/patch/touched_nets.txt TOUCHED_PINS=$(ECO)/patch/touched_pins.txt PATCHED_DB=$@,3_patch.log)
	@grep "^patch" $(ECO)/logs/3_patch.log
$(ECO_RESULTS)/1_patch.def: $(ECO_RESULTS)/1_patch.odb
	@$(call export_stage,$(ECO_RESULTS)/1_patch,$(ECO_RESULTS)/1_patch.v)

# The patched layout's netlist is proved equal to the synthesis of the patched RTL before any wire is
# drawn (sign-off's equiv and rtl checks then compare the ECO'd top with that synthesis and with the
# RTL). The plan is chosen by simulation, which can miss a rare case; where the proof fails, each
# register whose next state differs gives a counterexample, which the next plan must meet too (at
# most six plans). A proof that ends without an answer is followed by the same comparison, because
# the search can fail to relate the registers of a plan that differs at one register; where the
# comparison finds no register that differs, the ECO stops.
ECO_PROOF_PLANS := 1 2 3 4 5 6
.PHONY: eco-proof eco-differences
eco-proof:
	@for plan in $(ECO_PROOF_PLANS); do \
	  rm -f $(ECO)/patch/disproved.txt; \
	  if $(MAKE) --no-print-directory $(ECO)/patch/proved.txt; then exit 0; fi; \
	  if [ ! -f $(ECO)/patch/disproved.txt ]; then exit 1; fi; \
	  $(MAKE) --no-print-directory eco-differences || exit 1; \
	  echo "eco: plan $$plan is not equal to the patched synthesis; the next plan meets $$(grep -c . $(ECO_COUNTEREXAMPLES)) counterexamples"; \
	done; echo "FAIL eco proof: no plan in $(words $(ECO_PROOF_PLANS)) that equals the patched synthesis"; exit 1

$(ECO_COUNTEREXAMPLES):
	@mkdir -p $(@D) && touch $@

ECO_PROOF = $(or $(realpath $(ECO)),$(error no folder $(ECO)))/proof
$(ECO)/patch/proved.txt: $(call sha,$(ECO_RESULTS)/1_patch.def $(ECO_SOURCES)/applied.txt $(ECO)/synth/kvsu.v)
	@rm -f $@ $(ECO)/patch/disproved.txt
	@$(call prove_netlist_equivalence,kvsu,$(ECO)/synth/kvsu.v,$(ECO_RESULTS)/1_patch.v,$(ECO_PROOF),$(CLOCKS_kvsu),$(CELL_LIBS) $(MACRO_LIBS_kvsu),$(ECO_RTL),$(BLACKBOX_kvsu)) \
	  > $(ECO)/logs/2_prove.log 2>&1 || { status=$$?; grep -h "Verdict" $(ECO)/logs/2_prove.log | tail -1 | cut -c1-200; \
	  if [ $$status -le 2 ]; then touch $(ECO)/patch/disproved.txt; fi; \
	  echo "FAIL eco proof: the patched layout's netlist is not proved equal to the patched synthesis, see $(ECO)/logs/2_prove.log"; false; }
	@echo "PASS eco proof: the patched layout's netlist ($$(grep -c . $(ECO)/patch/plan.txt) plan lines, $$(grep -c . $(ECO_COUNTEREXAMPLES)) counterexamples met) equals the patched synthesis" | tee $@

# the registers whose next state differs between the patched layout and the patched synthesis,
# each with the values of its sources, added to the counterexamples
eco-differences:
	@$(call find_differences,$(ECO)/synth/kvsu.v,$(ECO_PROOF)/in/netlist.v,$(ECO_PROOF)/in/reference.v.boxes,$(ECO_PROOF)/differences,$(CLOCKS_kvsu),$(CELL_LIBS) $(MACRO_LIBS_kvsu),$(ECO_COUNTEREXAMPLES))

# the wires that led to pins which left their nets, taken off back to the nearest junction
$(ECO_RESULTS)/2_pruned.def: $(call sha,$(ECO_RESULTS)/1_patch.def $(ECO)/patch/avoid.txt $(ECO_SCRIPTS)/metal_prune.py)
	@python3 $(ECO_SCRIPTS)/metal_prune.py --def $(ECO_RESULTS)/1_patch.def --pins $(ECO)/patch/touched_pins.txt --avoid $(ECO)/patch/avoid.txt \
	  --tech-lef $(LEF)/asap7_tech_1x_201209.lef --out $@ --anchors $(ECO)/patch/anchors.txt --report $(ECO)/reports/prune.rpt \
	  --layers "$(ECO_LAYERS)" --vias "$(ECO_VIAS)"

# new nets and the branches to added pins, routed in a session where every other wire is held
$(ECO_RESULTS)/3_route.def: $(call sha,$(ECO_RESULTS)/2_pruned.def $(ECO_SCRIPTS)/metal_route.tcl)
	@mkdir -p $(ECO)/logs $(ECO)/reports && LEFS="$(TECH_LEFS) $(MACRO_LEFS_kvsu)" PRUNED_DEF=$(ECO_RESULTS)/2_pruned.def \
	  TOUCHED_NETS=$(ECO)/patch/touched_nets.txt ANCHORS=$(ECO)/patch/anchors.txt ROUTE_LAYERS=$(ECO_ROUTE_LAYERS) \
	  MOVABLE_MARGIN=$(ECO_MOVABLE_MARGIN) MOVABLE_NETS=$(ECO)/patch/movable.txt \
	  ROUTE_REPORTS=$(ECO)/reports ROUTED_DEF=$@ $(ECO_ENV) $(ROUTER) $(ECO_SCRIPTS)/metal_route.tcl > $(ECO)/logs/5_2_route.log 2>&1 \
	  || { grep -h "^FAIL" $(ECO)/logs/5_2_route.log | cut -c1-200; \
	    grep -o "No access point for [^ ]*" $(ECO)/logs/5_2_route.log | sed 's/No access point for //' | sort -u > $(ECO)/patch/no_access.txt; \
	    cat $(ECO)/patch/no_access.txt >> $(ECO)/patch/avoid.txt; false; }
	@grep "^route" $(ECO)/logs/5_2_route.log

# the layout with the pruned wires and the new routes, which must keep every other net, cell and
# supply wire as at the start
$(ECO_RESULTS)/6_1_fill.def: $(call sha,$(ECO_RESULTS)/3_route.def $(ECO_SCRIPTS)/splice_def.py)
	@python3 $(ECO_SCRIPTS)/splice_def.py --start $(ECO_START).def --patched $(ECO_RESULTS)/1_patch.def \
	  --pruned $(ECO_RESULTS)/2_pruned.def --routed $(ECO_RESULTS)/3_route.def --touched $(ECO)/patch/touched_nets.txt \
	  --branches $(ECO)/logs/5_2_route.log --movable $(ECO)/patch/movable.txt --layers "$(ECO_LAYERS)" --vias "$(ECO_VIAS)" \
	  --out $@ --report $(ECO)/reports/masks.rpt

$(ECO_RESULTS)/6_1_fill.odb: $(call sha,$(ECO_RESULTS)/6_1_fill.def $(ECO_SCRIPTS)/load_def.tcl)
	@$(call eco_stage,load_def.tcl,LEFS="$(TECH_LEFS) $(MACRO_LEFS_kvsu)" DEF=$(ECO_RESULTS)/6_1_fill.def ODB=$@,6_1_load.log)
	cp $(ECO_START).sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_START).sdc $(ECO_RESULTS)/6_1_fill.sdc

else
# changed registers and the least logic that gives them their patched functions
$(ECO)/patch/plan.txt: $(call sha,$(ECO)/start.txt $(ECO)/patch/netlist.lists $(ECO_SCRIPTS)/compare.tcl $(ECO_SCRIPTS)/signatures.tcl)
	@$(call eco_stage,compare.tcl,LIBS="$(ECO_SLOW_LIBS)" START_DB=$(ECO_START).odb NETLIST_LISTS=$(ECO)/patch/netlist.lists \
	  PLAN=$@ PLAN_REPORT=$(ECO)/reports/patch.rpt,2_compare.log)
	@cat $(ECO)/reports/patch.rpt | grep -v "^  u_"

# the patch brought into the routed database
$(ECO_RESULTS)/1_patch.odb: $(call sha,$(ECO)/patch/verified.txt $(ECO)/patch/plan.txt $(ECO_SCRIPTS)/patch.tcl)
	@$(call eco_stage,patch.tcl,START_DB=$(ECO_START).odb PLAN=$(ECO)/patch/plan.txt TOUCHED_NETS=$(ECO)/patch/touched_nets.txt \
	  PATCH_CELLS=$(ECO)/patch/cells.txt PATCHED_DB=$@,3_patch.log)
	@grep "^scan\|^patch" $(ECO)/logs/3_patch.log

# placement of the new cells, every start cell locked
ECO_FILL_REACH := 1.0
$(ECO_RESULTS)/2_place.odb: $(call sha,$(ECO_RESULTS)/1_patch.odb $(ECO_SCRIPTS)/place.tcl)
	@$(call eco_stage,place.tcl,PATCHED_DB=$(ECO_RESULTS)/1_patch.odb PATCH_CELLS=$(ECO)/patch/cells.txt \
	  ECO_FILL_REACH=$(ECO_FILL_REACH) PLACE_REPORT=$(ECO)/reports/place.rpt PLACED_DB=$@,4_place.log)
	@grep "^place" $(ECO)/logs/4_place.log

# incremental global and detailed routing of the touched nets
$(ECO_RESULTS)/3_route.odb: $(call sha,$(ECO_RESULTS)/2_place.odb $(ECO_SCRIPTS)/route.tcl)
	@$(call eco_stage,route.tcl,PLACED_DB=$(ECO_RESULTS)/2_place.odb TOUCHED_NETS=$(ECO)/patch/touched_nets.txt \
	  SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 LAYER_ADJUSTMENT=0.25 ROUTE_REPORTS=$(ECO)/reports ROUTED_DB=$@,5_2_route.log)
	@grep "^route" $(ECO)/logs/5_2_route.log

# timing on extracted wires, repaired only where the release's margins or limits are missed
$(ECO_RESULTS)/4_repair.odb: $(call sha,$(ECO_RESULTS)/3_route.odb $(ECO_SCRIPTS)/repair.tcl tools/eco_repair.tcl)
	@$(call eco_stage,repair.tcl,SLOW_LIBS="$(ECO_SLOW_LIBS)" FAST_LIBS="$(ECO_FAST_LIBS)" ROUTED_DB=$(ECO_RESULTS)/3_route.odb \
	  CONSTRAINTS_SDC=$(ECO_START).sdc PARASITICS_HOOK=$(PROJECT)/tools/parasitics.tcl LAYER_RC_FILE=$(PROJECT)/flow/kvsu/set_rc.tcl \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules EXTRACT_ARGS="$(ECO_EXTRACT_ARGS)" PATCH_CELLS=$(ECO)/patch/cells.txt ECO_REPAIR_HOOK=$(PROJECT)/tools/eco_repair.tcl \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) REPAIRED_DB=$@,5_3_repair.log)
	@sed -n '/^== before repair/,/^Endpoint/p' $(ECO)/logs/5_3_repair.log | grep "^worst"
	@grep "^eco " $(ECO)/logs/5_3_repair.log

# fill, then the final report and GDS merge of the release's flow
$(ECO_RESULTS)/6_1_fill.odb: $(call sha,$(ECO_RESULTS)/4_repair.odb $(ECO_SCRIPTS)/fill.tcl)
	@$(call eco_stage,fill.tcl,REPAIRED_DB=$(ECO_RESULTS)/4_repair.odb FILLED_DB=$@,6_1_fill.log)
	@grep "^fill" $(ECO)/logs/6_1_fill.log
	cp $(ECO_START).sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_START).sdc $(ECO_RESULTS)/6_1_fill.sdc

endif

# the planned netlist simulated again against the patched one
eco_verify = $(call eco_stage,verify.tcl,LIBS="$(ECO_SLOW_LIBS)" START_DB=$(ECO_START_DB) NETLIST_LISTS=$(ECO)/patch/netlist.lists \
  PLAN=$(1) VERIFIED=$(2),$(3))
$(ECO)/patch/verified.txt: $(call sha,$(ECO)/patch/plan.txt $(ECO_COUNTEREXAMPLES) $(ECO_SCRIPTS)/verify.tcl $(ECO_SCRIPTS)/signatures.tcl)
	@$(call eco_verify,$(ECO)/patch/plan.txt,$@,2_verify.log)
	@grep "^PASS\|^FAIL" $(ECO)/logs/2_verify.log

eco_flow = $(call stock_flow,kvsu) WORK_HOME=$(ECO) RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO)/logs \
  REPORTS_DIR=$(ECO)/reports OBJECTS_DIR=$(ECO)/objects

$(ECO_RESULTS)/6_final.odb: $(call sha,$(ECO_RESULTS)/6_1_fill.odb)
	@$(eco_flow) do-6_final.sdc do-6_report > $(ECO)/logs/final.log 2>&1 || { tail -40 $(ECO)/logs/final.log; false; }
$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/6_final.odb
$(ECO_RESULTS)/6_final.gds: $(call sha,$(ECO_RESULTS)/6_final.odb $(BUILD)/$(BANK_CONFIG)/$(BANK_RUN)/results/6_final.gds)
	@$(eco_flow) do-gds > $(ECO)/logs/gds.log 2>&1 || { tail -40 $(ECO)/logs/gds.log; false; }
	@ls -la $@

# Sign-off of the ECO'd top is for a real change, which brings its own configuration (designs/ and
# signoff/ under kvsu_ECO_NAME), frozen table and targets. The test change has none and is not signed
# off.
.PHONY: eco-signoff
eco-signoff: $(ECO_RESULTS)/6_final.gds $(ECO)/synth/kvsu.v
	@if [ ! -f signoff/kvsu_$(ECO_NAME)$(GRADE_SUFFIX).toml ]; then \
	  echo "FAIL eco signoff: no configuration signoff/kvsu_$(ECO_NAME)$(GRADE_SUFFIX).toml for this change"; exit 1; fi
	$(call signoff_run,kvsu_$(ECO_NAME),-D run=$(RUN) -D bank_run=$(BANK_RUN))

# flat timing and the own checks on a signed-off ECO'd top, in folders of their own beside the base
# top's
.PHONY: eco-checks
eco-checks:
	@$(MAKE) --no-print-directory flat-timing $(OWN_CHECKS) CHECK_TOP=kvsu_$(ECO_NAME) RECORD= \
	  FLAT_TIMING_OUT=$(SIGNOFF_OUT)/flat_timing_$(ECO_NAME) CHECKS=$(PROJECT)/build/checks/$(ECO_NAME) \
	  ABSTRACT_OUT=$(PROJECT)/build/abstract/$(ECO_NAME)

# The bench runs that the ECO adds, in the simulator, on the patched RTL and on the ECO's synthesized
# and routed netlists, with the partition's routed netlist and the macro models.
ECO_BENCH_RUNS ?= irq_status
ECO_BENCH_FILES := $(addprefix $(ECO_SOURCES)/,model/kvsu_model.sv tb/kvsu_tb_assertions.sv tb/kvsu_tb.sv)
ECO_MACRO_MODELS := $(ECO_SOURCES)/model/macros/fakeram_256x128.sv $(ECO_SOURCES)/model/macros/fakeram_256x64.sv
eco_design_rtl = $(ECO_RTL)
eco_design_synth = $(BUILD)/$(BANK_CONFIG)/$(BANK_RUN)/results/6_final.v $(ECO)/synth/kvsu.v
eco_design_routed = $(BUILD)/$(BANK_CONFIG)/$(BANK_RUN)/results/6_final.v $(ECO_RESULTS)/6_final.v

.PHONY: eco-netlist-bench
eco-netlist-bench: $(CELL_MODELS) $(ECO_SOURCES)/applied.txt $(ECO)/synth/kvsu.v $(ECO_RESULTS)/6_final.v
	@if [ -z "$(ECO_BENCH_RUNS)" ]; then echo "FAIL eco bench: no runs, give ECO_BENCH_RUNS"; exit 1; fi
	@status=0; for design in rtl synth routed; do \
	  folder=$(ECO)/bench/$$design; mkdir -p $$folder; \
	  case $$design in rtl) files="$(eco_design_rtl) $(ECO_MACRO_MODELS)";; \
	    synth) files="$(ECO_MACRO_MODELS) $(eco_design_synth)";; *) files="$(ECO_MACRO_MODELS) $(eco_design_routed)";; esac; \
	  { cat $(CELL_MODELS); printf '%s\n' $$files $(ECO_BENCH_FILES); } > $$folder/files.f; \
	  for run in $(ECO_BENCH_RUNS); do \
	    if $(SIMULATE) -f $$folder/files.f --top kvsu_tb +test=$$run > $$folder/$$run.log 2>&1 && grep -q "BENCH PASS" $$folder/$$run.log; then \
	      echo "PASS eco bench: $$run on the $$design design"; \
	    else echo "FAIL eco bench: $$run on the $$design design, see $$folder/$$run.log"; status=1; fi; \
	  done; \
	done; exit $$status

# the ECO region of the routed top, the added cells (or the spares taken) in red over M2 to M4
.PHONY: eco-picture
ECO_PICTURE_CELLS := $(ECO)/patch/$(if $(filter metal,$(ECO_KIND)),spares,cells).txt
eco-picture: $(ECO_RESULTS)/6_final.def
	$(if $(filter metal,$(ECO_KIND)),awk '$$1 == "spare" {print $$2}' $(ECO)/patch/plan.txt > $(ECO_PICTURE_CELLS))
	LEFS="$(TECH_LEFS) $(MACRO_LEFS_kvsu)" DEF=$< CELLS=$(ECO_PICTURE_CELLS) METALS="2 3 4" WIDTH=700 \
	  PNG=doc/images/kvsu_$(ECO_NAME).png klayout -zz -r scripts/eco_picture.py

# Bad inputs of the ECO's own checks: a routed top that is not the release's, and a plan that lacks
# one input connection of the new logic. The plan is made for a change kept as a test input, error
# counter 0 cleared at both clk edges as in releases 1.0 and 1.1, on the current release's routed
# top. The flow handles added and changed registers, not removed ones, so the change keeps
# clear_seen in use.
.PHONY: case-eco-start case-eco-plan case-bench-clear-both-edges
check-cases: case-eco-start case-eco-plan case-bench-clear-both-edges
ECO_CASE := $(MAKE) --no-print-directory ECO_NAME=eco_case ECO_KIND=logic ECO_PATCH=tests/cases/eco_clear_both_edges.patch
ECO_CASE_DIR := $(PROJECT)/build/eco_case

case-eco-start:
	@$(call case_inputs,$(ECO_START).def)
	@mkdir -p $(CASES)/eco && sed '0,/^DIEAREA/s/^DIEAREA .*/DIEAREA ( 0 0 ) ( 1 1 ) ;/' $(ECO_START).def > $(CASES)/eco/start.def
	@$(call expect_failure,$@,$(call eco_start_check,$(CASES)/eco/start.def),not the release)

case-eco-plan:
	@$(ECO_CASE) $(ECO_CASE_DIR)/patch/plan.txt > $(CASES)/eco_plan_make.log 2>&1 || { tail -20 $(CASES)/eco_plan_make.log; \
	  echo "FAIL $@: no plan for the case's change, so the case cannot run"; exit 1; }
	@mkdir -p $(CASES)/eco && awk '/^connect eco_case_/ && !done && $$4 == "routed" && $$3 != "Y" {done = 1; next} {print}' $(ECO_CASE_DIR)/patch/plan.txt > $(CASES)/eco/plan.txt
	@if cmp -s $(ECO_CASE_DIR)/patch/plan.txt $(CASES)/eco/plan.txt; then echo "FAIL $@: the plan was not changed, so the case cannot run"; exit 1; fi
	@$(call expect_failure,$@,$(ECO_CASE) eco-case-verify CASE_PLAN=$(CASES)/eco/plan.txt CASE_VERIFIED=$(CASES)/eco/verified.txt,misses the patched function)

.PHONY: eco-case-verify
eco-case-verify:
	@$(call eco_verify,$(CASE_PLAN),$(CASE_VERIFIED),case_verify.log)

# the clear run on counter 0 cleared at both edges, which loses the event at the clear's first edge
# and must fail
case-bench-clear-both-edges: $(CELL_MODELS)
	@$(ECO_CASE) eco-sources > $(CASES)/clear_sources.log 2>&1 || { cat $(CASES)/clear_sources.log; exit 1; }
	@mkdir -p $(CASES)/clear && { cat $(CELL_MODELS); printf '%s\n' $(addprefix $(ECO_CASE_DIR)/src/,$(RTL_kvsu)) \
	  model/macros/fakeram_256x128.sv model/macros/fakeram_256x64.sv model/kvsu_model.sv tb/kvsu_tb_assertions.sv tb/kvsu_tb.sv; } \
	  > $(CASES)/clear/files.f
	@$(call expect_failure,$@,$(SIMULATE) -f $(CASES)/clear/files.f --top kvsu_tb +test=clear > $(CASES)/clear/clear.log 2>&1 \
	  && grep -q "BENCH PASS" $(CASES)/clear/clear.log \
	  || { grep -m4 "ERROR" $(CASES)/clear/clear.log; echo "FAIL bench: clear on the clear at both edges"; false; },clear at both edges)

# Bad input of the metal-only plan: the start with every free logic spare within 120 um of the AXI
# slave taken, as earlier changes would take them. The change then needs a kind that no free spare
# within the reach offers, and the plan must stop, name it and leave no patched layout.
.PHONY: case-eco-spares
check-cases: case-eco-spares
ECO_SPARES_CASE := $(MAKE) --no-print-directory ECO_NAME=eco_spares ECO_START_DB=$(CASES)/eco_spares/taken.odb

case-eco-spares:
	@$(call case_inputs,$(ECO_START).odb $(ECO_START).def)
	@mkdir -p $(CASES)/eco_spares && rm -rf $(PROJECT)/build/eco_spares
	@START_DB=$(ECO_START).odb TAKEN_DB=$(CASES)/eco_spares/taken.odb RADIUS=120 $(ROUTER) tests/cases/eco_spares_taken.tcl \
	  > $(CASES)/eco_spares/taken.log 2>&1 || { tail -20 $(CASES)/eco_spares/taken.log; exit 1; }
	@grep "^spares taken" $(CASES)/eco_spares/taken.log
	@$(call expect_failure,$@,$(ECO_SPARES_CASE) $(PROJECT)/build/eco_spares/results/1_patch.odb,needs a spare)
	@if [ -e $(PROJECT)/build/eco_spares/results/1_patch.odb ]; then echo "FAIL $@: a patched layout was written"; exit 1; fi

# the bench's irq_status run on an AXI slave whose IRQ_STATUS ignores the mask, as up to release
# 1.3; every error must be an IRQ_STATUS mismatch
.PHONY: case-bench-irq-status
check-cases: case-bench-irq-status

case-bench-irq-status: $(CELL_MODELS)
	@mkdir -p $(CASES)/irq_status
	@patch -s -o $(CASES)/irq_status/kvsu_axi_slave.sv rtl/top/kvsu_axi_slave.sv < tests/cases/irq_status_unmasked.patch \
	  || { echo "FAIL $@: tests/cases/irq_status_unmasked.patch does not apply, so the case cannot run"; exit 1; }
	@{ cat $(CELL_MODELS); printf '%s\n' $(filter-out rtl/top/kvsu_axi_slave.sv,$(RTL_kvsu)) $(CASES)/irq_status/kvsu_axi_slave.sv \
	  model/macros/fakeram_256x128.sv model/macros/fakeram_256x64.sv model/kvsu_model.sv tb/kvsu_tb_assertions.sv tb/kvsu_tb.sv; } \
	  > $(CASES)/irq_status/files.f
	@$(call expect_failure,$@,$(SIMULATE) -f $(CASES)/irq_status/files.f --top kvsu_tb +test=irq_status > $(CASES)/irq_status/irq_status.log 2>&1 \
	  && grep -q "BENCH PASS" $(CASES)/irq_status/irq_status.log \
	  || { grep -m4 "ERROR" $(CASES)/irq_status/irq_status.log; \
	       if grep "ERROR" $(CASES)/irq_status/irq_status.log | grep -qv "IRQ_STATUS"; then echo "FAIL bench: irq_status failed on more than IRQ_STATUS"; \
	       elif grep -q "^ERROR.*IRQ_STATUS" $(CASES)/irq_status/irq_status.log; then echo "FAIL bench: irq_status on the unmasked IRQ_STATUS"; \
	       else echo "FAIL bench: irq_status failed without an error line"; fi; false; },unmasked IRQ_STATUS)

# Bad inputs of the metal-only change's own checks, each made from the ECO's own files: a plan in
# which pins of two cells trade the existing nets that the plan joins them to, which the proof must
# refuse (the simulation of the plan is left out, so that the proof alone judges it); a routed
# layout whose branch puts a V1 cut within the cut spacing of its net's landing, which the splice
# must refuse; and a report of the equivalence tool that names no differing point, from which no
# counterexample can be drawn.
.PHONY: case-eco-proof case-eco-splice case-eco-differences eco-case-proof
check-cases: case-eco-proof case-eco-splice case-eco-differences

case-eco-proof:
	@$(call case_inputs,$(ECO)/patch/plan.txt $(ECO)/patch/rerouted.txt $(ECO)/patch/proved.txt)
	@mkdir -p $(CASES)/eco_proof && python3 tests/cases/eco_plan_swap.py $(ECO)/patch/plan.txt $(CASES)/eco_proof/plan.txt
	@$(call eco_stage,spare_patch.tcl,START_DB=$(ECO_START_DB) PLAN=$(CASES)/eco_proof/plan.txt REROUTED=$(ECO)/patch/rerouted.txt \
	  TOUCHED_NETS=$(CASES)/eco_proof/touched_nets.txt TOUCHED_PINS=$(CASES)/eco_proof/touched_pins.txt \
	  PATCHED_DB=$(CASES)/eco_proof/patch.odb,case_patch.log)
	@$(call export_stage,$(CASES)/eco_proof/patch,$(CASES)/eco_proof/patch.v)
	@$(call expect_failure,$@,$(MAKE) --no-print-directory eco-case-proof CASE_NETLIST=$(CASES)/eco_proof/patch.v,not proved equal)

eco-case-proof:
	@$(call prove_netlist_equivalence,kvsu,$(ECO)/synth/kvsu.v,$(CASE_NETLIST),$(or $(realpath $(CASES)),$(error no folder $(CASES)))/eco_proof/proof,$(CLOCKS_kvsu),$(CELL_LIBS) $(MACRO_LIBS_kvsu),$(ECO_RTL),$(BLACKBOX_kvsu)) \
	  > $(CASES)/eco_proof/prove.log 2>&1 || { echo "FAIL eco proof: the case's netlist is not proved equal to the patched synthesis"; false; }

# The splice case takes a test change of its own, the error bits of IRQ_STATUS read as 0 until the
# core is ready (tests/cases/eco_status_core_ready.patch), whose logic joins core_ready, a net with
# wires above M4, so that its route makes branches. The status test change's nets on the released
# 1.125 GHz top lie on M1 to M4 alone and are routed again whole, with no branch (runs eco-test-4
# and eco-test-5).
ECO_SPLICE_CASE := $(MAKE) --no-print-directory ECO_NAME=eco_branch ECO_PATCH=tests/cases/eco_status_core_ready.patch
case-eco-splice:
	@mkdir -p $(CASES)
	@$(ECO_SPLICE_CASE) eco > $(CASES)/eco_branch.log 2>&1 \
	  || { tail -5 $(CASES)/eco_branch.log; echo "FAIL $@: the splice case's test change did not reach a routed layout, so the case cannot run"; exit 1; }
	@$(ECO_SPLICE_CASE) case-eco-splice-branch

.PHONY: case-eco-splice-branch
case-eco-splice-branch:
	@$(call case_inputs,$(ECO_RESULTS)/3_route.def $(ECO_RESULTS)/2_pruned.def $(ECO_RESULTS)/1_patch.def $(ECO)/logs/5_2_route.log)
	@mkdir -p $(CASES)/eco_splice && python3 tests/cases/eco_branch_via.py $(ECO_RESULTS)/3_route.def $(ECO_RESULTS)/2_pruned.def \
	  $(ECO)/logs/5_2_route.log $(CASES)/eco_splice/route.def
	@$(call expect_failure,$@,python3 $(ECO_SCRIPTS)/splice_def.py --start $(ECO_START).def --patched $(ECO_RESULTS)/1_patch.def \
	  --pruned $(ECO_RESULTS)/2_pruned.def --routed $(CASES)/eco_splice/route.def --touched $(ECO)/patch/touched_nets.txt \
	  --branches $(ECO)/logs/5_2_route.log --movable $(ECO)/patch/movable.txt --layers "$(ECO_LAYERS)" --vias "$(ECO_VIAS)" \
	  --out $(CASES)/eco_splice/spliced.def --report $(CASES)/eco_splice/masks.rpt,within the cut spacing)

case-eco-differences:
	@mkdir -p $(CASES)/eco_differences && echo '{"verdict": "NOT-EQUIVALENT", "diagnosis": {"failing": []}}' > $(CASES)/eco_differences/report.json
	@$(call expect_failure,$@,python3 tools/differences.py $(CASES)/eco_differences/report.json,names no differing point)
