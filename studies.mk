# Studies behind the run records: cells by kind and hold buffers by the pin they serve, clock
# latency per clock, the differences that set the repair margins, the hold paths into the top's
# station registers at a stage of the flow, and the coupling of the top's buses. They read a run's
# layouts and sign-off outputs, and write under build/studies.
STUDIES := $(PROJECT)/build/studies$(GRADE_SUFFIX)/$(RUN)
STUDY_LIBS_SS := $(CELL_LIBS) $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram_256x128.lib
STUDY_LIBS_FF := $(FAST_CELL_LIBS) $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram_256x128.lib
BANK_SIGNOFF = $(BANK_SIGNOFF_OUT)
TOP_SIGNOFF = $(SIGNOFF_OUT)/$(TOP_CONFIG)
PARTITIONS := u_bank0 u_bank1 u_bank2 u_bank3

.PHONY: cell-census clock-figures margin-study station-paths

cell-census:
	@mkdir -p $(STUDIES)
	@for level in kvsu_bank kvsu; do \
	  run=$(RUN); [ $$level = kvsu_bank ] && run=$(BANK_RUN); \
	  TECH_LEF="$(word 1,$(TECH_LEFS))" LEFS="$(wordlist 2,9,$(TECH_LEFS)) $(MACRO_LEFS_kvsu) $(MACRO_LEFS_kvsu_bank)" \
	    DEF=$(BUILD)/$${level}$(GRADE_SUFFIX)/$$run/results/6_final.def OUT=$(STUDIES)/census_$$level.tsv \
	    openroad -exit -no_init scripts/cell_census.tcl > $(STUDIES)/census_$$level.log 2>&1 \
	    || { echo "FAIL cell census of $$level, see $(STUDIES)/census_$$level.log"; exit 1; }; \
	  echo "== $$level"; cat $(STUDIES)/census_$$level.tsv; \
	done

clock-figures:
	@mkdir -p $(STUDIES)
	@for corner in SS FF; do \
	  libs="$(STUDY_LIBS_SS)"; [ $$corner = FF ] && libs="$(STUDY_LIBS_FF)"; \
	  LIBS="$$libs" NETLISTS="$(BANK_SIGNOFF)/layout/final.v" TOP=kvsu_bank SPEF=$(BANK_SIGNOFF)/parasitics/$$corner.spef \
	    INSTANCES="" BLOCK_SPEF="" CORNER=$$corner SDC=constraints/kvsu_bank/func.sdc OUT=$(STUDIES)/clocks_kvsu_bank_$$corner.tsv \
	    $(ROUTER) scripts/clock_figures.tcl > $(STUDIES)/clocks_kvsu_bank_$$corner.log 2>&1 || exit 1; \
	  LIBS="$$libs" NETLISTS="$(BANK_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v" TOP=kvsu \
	    SPEF=$(TOP_SIGNOFF)/parasitics/$$corner.spef INSTANCES="$(PARTITIONS)" BLOCK_SPEF=$(BANK_SIGNOFF)/parasitics/$$corner.spef \
	    CORNER=$$corner SDC=constraints/kvsu/func.sdc OUT=$(STUDIES)/clocks_kvsu_$$corner.tsv \
	    $(ROUTER) scripts/clock_figures.tcl > $(STUDIES)/clocks_kvsu_$$corner.log 2>&1 || exit 1; \
	  cat $(STUDIES)/clocks_kvsu_bank_$$corner.tsv $(STUDIES)/clocks_kvsu_$$corner.tsv; \
	done

# hold at the fast corner of every endpoint near the margin: the flow's extraction against
# sign-off's for each level, and each level alone against flat timing
margin_run = LIBS="$(1)" NETLISTS="$(2)" TOP=$(3) SPEF=$(4) INSTANCES="$(5)" BLOCK_SPEF="$(6)" SDC=$(7) OUT=$(8) $(9) \
  $(ROUTER) scripts/margin_study.tcl > $(8:.tsv=.log) 2>&1
TOP_FAST_LIBS = $(FAST_CELL_LIBS) $(NLDM)/fakeram_256x128.lib $(MACRO_COPIES)/fakeram_256x64_fast.lib $(BANK_VIEWS)/kvsu_bank_fast.lib

margin-study: $(MACRO_COPIES)/fakeram_256x64_fast.lib
	@mkdir -p $(STUDIES)/margins
	@( $(call margin_run,$(STUDY_LIBS_FF),$(BANK_SIGNOFF)/layout/final.v,kvsu_bank,$(BUILD)/$(BANK_CONFIG)/$(BANK_RUN)/results/6_final.spef,,,constraints/kvsu_bank/func.sdc,$(STUDIES)/margins/kvsu_bank_flow.tsv,PORTS=1) ) & \
	( $(call margin_run,$(STUDY_LIBS_FF),$(BANK_SIGNOFF)/layout/final.v,kvsu_bank,$(BANK_SIGNOFF)/parasitics/FF.spef,,,constraints/kvsu_bank/func.sdc,$(STUDIES)/margins/kvsu_bank_signoff.tsv,PORTS=1) ) & \
	( $(call margin_run,$(TOP_FAST_LIBS),$(TOP_SIGNOFF)/layout/final.v,kvsu,$(TOP_FINAL)/6_final.spef,,,constraints/kvsu/func.sdc,$(STUDIES)/margins/kvsu_flow.tsv,PORTS=1) ) & \
	( $(call margin_run,$(TOP_FAST_LIBS),$(TOP_SIGNOFF)/layout/final.v,kvsu,$(TOP_SIGNOFF)/parasitics/FF.spef,,,constraints/kvsu/func.sdc,$(STUDIES)/margins/kvsu_signoff.tsv,PORTS=1) ) & \
	wait
	@$(call margin_run,$(TOP_FAST_LIBS),$(TOP_SIGNOFF)/layout/final.v,kvsu,$(TOP_SIGNOFF)/parasitics/FF.spef,,,constraints/kvsu/func.sdc,$(STUDIES)/margins/kvsu_alone.tsv,PORTS=1)
	@$(call margin_run,$(STUDY_LIBS_FF),$(BANK_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/layout/final.v,kvsu,$(TOP_SIGNOFF)/parasitics/FF.spef,$(PARTITIONS),$(BANK_SIGNOFF)/parasitics/FF.spef,constraints/kvsu/func.sdc,$(STUDIES)/margins/flat.tsv,PORTS=1)
	@python3 scripts/margin_summary.py $(STUDIES)/margins

# the ten station registers that take a partition output behind the most hold buffers in the final
# layout, read at STAGE (4_cts or 5_1_grt) with its estimated wires and with ESTIMATES' layer values,
# and on the final layout with extracted wires
STAGE ?= 5_1_grt
ESTIMATES ?= $(PROJECT)/tools/parasitics.tcl
station_paths = FLOW=$(PROJECT)/flow LAYER_RC_FILE=$(PROJECT)/flow/kvsu/set_rc.tcl PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  SLOW_LIBS="$(CELL_LIBS) $(NLDM)/fakeram_256x64.lib $(BANK_VIEWS)/kvsu_bank_slow.lib" \
  FAST_LIBS="$(FAST_CELL_LIBS) $(MACRO_COPIES)/fakeram_256x64_fast.lib $(BANK_VIEWS)/kvsu_bank_fast.lib" \
  ODB=$(kvsu_RESULTS)/$(1).odb SDC=constraints/kvsu/func.sdc PARASITICS=$(2) ESTIMATES=$(ESTIMATES) \
  SPEF_SLOW=$(TOP_FINAL)/6_final.spef SPEF_FAST=$(TOP_FINAL)/6_final.spef \
  ENDPOINTS=$(STUDIES)/station_endpoints.txt REPORT=$(STUDIES)/station_$(1).rpt $(ROUTER) scripts/top_hold_paths.tcl

station-paths: $(MACRO_COPIES)/fakeram_256x64_fast.lib
	@mkdir -p $(STUDIES)
	@rm -f $(STUDIES)/station_endpoints.txt
	@$(call station_paths,6_final,spef) > $(STUDIES)/station_6_final.log 2>&1 || { tail -5 $(STUDIES)/station_6_final.log; exit 1; }
	@$(call station_paths,4_cts,$(if $(filter 5_1_grt,$(STAGE)),global_route,placement)) > $(STUDIES)/station_$(STAGE).log 2>&1 \
	  || { tail -5 $(STUDIES)/station_$(STAGE).log; exit 1; }
	@for file in station_6_final station_$(STAGE); do echo "== $$file"; sed -n '/^endpoint/,$$p' $(STUDIES)/$$file.log; done

# coupling capacitance of the top's nets by bus, from the flow's extraction and, where sign-off has
# run on the top, from sign-off's at the slow corner
BOUND ?= 0.5
LONG ?= 50
COUPLING_LEFS = $(TECH_LEFS) $(MACRO_LEFS_kvsu) $(MACRO_LEFS_kvsu_bank)
coupling_study = python3 scripts/coupling.py --spef $(1) --def $(2) --lef $(COUPLING_LEFS) --bound $(BOUND) --long $(LONG) \
  --nets $(3)_nets.tsv > $(3).tsv

.PHONY: coupling case-coupling-missing-net
coupling:
	@mkdir -p $(STUDIES)
	@$(call coupling_study,$(TOP_FINAL)/6_final.spef,$(TOP_FINAL)/6_final.def,$(STUDIES)/coupling_flow)
	@echo "== flow"; cat $(STUDIES)/coupling_flow.tsv
	@if [ -f $(TOP_SIGNOFF)/parasitics/SS.spef ]; then \
	  layout=$(TOP_SIGNOFF)/layout/final.def; [ -f $$layout ] || layout=$(TOP_FINAL)/6_final.def; \
	  $(call coupling_study,$(TOP_SIGNOFF)/parasitics/SS.spef,$$layout,$(STUDIES)/coupling_signoff) || exit 1; \
	  echo "== signoff"; cat $(STUDIES)/coupling_signoff.tsv; \
	else echo "no $(TOP_SIGNOFF)/parasitics/SS.spef, so the flow's extraction alone"; fi

# bad input: the flow's SPEF without the section of its first net
check-cases: case-coupling-missing-net
case-coupling-missing-net:
	@$(call case_inputs,$(TOP_FINAL)/6_final.spef $(TOP_FINAL)/6_final.def)
	@mkdir -p $(CASES) && sed -f tests/cases/coupling_missing_net.sed $(TOP_FINAL)/6_final.spef > $(CASES)/coupling_missing_net.spef
	@if cmp -s $(TOP_FINAL)/6_final.spef $(CASES)/coupling_missing_net.spef; then \
	  echo "FAIL $@: the edit did not change the SPEF, so the case cannot run"; exit 1; fi
	@$(call expect_failure,$@,$(call coupling_study,$(CASES)/coupling_missing_net.spef,$(TOP_FINAL)/6_final.def,$(CASES)/coupling_missing_net),missing from the SPEF)

# The coupling bound of the top's buses: the top timed with its extracted coupling doubled at the
# slow corner (setup) and left out at the fast corner (hold), the partitions by their views
COUPLING_TIMING_LIBS_SS := $(CELL_LIBS) $(NLDM)/fakeram_256x64.lib $(BANK_VIEWS)/kvsu_bank_slow.lib
COUPLING_TIMING_LIBS_FF := $(FAST_CELL_LIBS) $(NLDM)/fakeram_256x64.lib $(BANK_VIEWS)/kvsu_bank_fast.lib
coupling_timing = LIBS="$(COUPLING_TIMING_LIBS_$(2))" SDC=constraints/kvsu/$(1).sdc NETLIST=$(TOP_SIGNOFF)/layout/final.v TOP=kvsu \
  SPEF=$(TOP_SIGNOFF)/parasitics/$(2).spef FACTOR=$(3) CHECK=$(4) MODE=$(1) CORNER=$(2) \
  $(ROUTER) scripts/coupling_timing.tcl > $(STUDIES)/coupling_timing_$(1)_$(2).log 2>&1; status=$$?; \
  grep -h "^coupling timing\|^FAIL" $(STUDIES)/coupling_timing_$(1)_$(2).log; exit $$status

.PHONY: coupling-timing case-coupling-timing
coupling-timing:
	@mkdir -p $(STUDIES)
	@status=0; \
	( $(call coupling_timing,func,SS,2,max) ) || status=1; \
	( $(call coupling_timing,func,FF,0,min) ) || status=1; \
	exit $$status

# bad input: coupling counted ten times over, which no layout meets
check-cases: case-coupling-timing
case-coupling-timing:
	@$(call case_inputs,$(TOP_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/parasitics/SS.spef)
	@mkdir -p $(STUDIES)
	@$(call expect_failure,$@,$(call coupling_timing,func,SS,10,max),setup missed)

# The partition's inputs: the worst hold slack through each input pin in flat timing in all four
# placements, against the same in the partition alone, at the fast corner. Their difference is
# what the partition's minimum input delays may take (budgets manual, Minimum input delays).
PARTITION_INPUT_LIBS := $(FAST_CELL_LIBS) $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram_256x64.lib
PARTITION_INPUT_GROUPS := app_* append rdesc_* read_descriptor adesc_* append_descriptor rst_n reset scan_in* scan_in

.PHONY: partition-inputs
partition-inputs:
	@mkdir -p $(STUDIES)
	@python3 scripts/partition_inputs.py ports $(BANK_SIGNOFF)/layout/final.v > $(STUDIES)/partition_ports.txt
	@LIBS="$(PARTITION_INPUT_LIBS)" VIEW=flat SDC=constraints/kvsu/func.sdc TOP=kvsu INSTANCES="$(PARTITIONS)" \
	  TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v TOP_SPEF=$(TOP_SIGNOFF)/parasitics/FF.spef \
	  BLOCK_NETLIST=$(BANK_SIGNOFF)/layout/final.v BLOCK_SPEF=$(BANK_SIGNOFF)/parasitics/FF.spef \
	  PORTS="$$(cat $(STUDIES)/partition_ports.txt)" PIN_GROUPS="$(PARTITION_INPUT_GROUPS)" OUT=$(STUDIES)/partition_inputs_flat.tsv \
	  $(ROUTER) scripts/partition_inputs.tcl > $(STUDIES)/partition_inputs_flat.log 2>&1 || { tail -5 $(STUDIES)/partition_inputs_flat.log; exit 1; }
	@LIBS="$(PARTITION_INPUT_LIBS)" VIEW=alone SDC=constraints/kvsu_bank/func.sdc \
	  BLOCK_NETLIST=$(BANK_SIGNOFF)/layout/final.v BLOCK_SPEF=$(BANK_SIGNOFF)/parasitics/FF.spef \
	  PORTS="$$(cat $(STUDIES)/partition_ports.txt)" PIN_GROUPS="$(PARTITION_INPUT_GROUPS)" OUT=$(STUDIES)/partition_inputs_alone.tsv \
	  $(ROUTER) scripts/partition_inputs.tcl > $(STUDIES)/partition_inputs_alone.log 2>&1 || { tail -5 $(STUDIES)/partition_inputs_alone.log; exit 1; }
	@python3 scripts/partition_inputs.py compare $(STUDIES)/partition_inputs_flat.tsv $(STUDIES)/partition_inputs_alone.tsv constraints/kvsu_bank/func.sdc

# The spares' reach: the delay that a spare at distance R adds behind each kind of old driver, from
# the kit's slow tables, and the setup slack at the registers of the units that an ECO would touch,
# on the routed layouts of RUN (specification, Spare cells).
.PHONY: spare-reach spare-slack
spare-reach:
	@python3 scripts/spare_reach.py $(NLDM) 10,18,22,40

SPARE_SLACK_UNITS_kvsu_bank := u_append_buffer.head u_append_buffer.entry u_append_buffer.g_entry u_append_gen \
  u_read_gen u_read_select g_subbank
SPARE_SLACK_UNITS_kvsu := u_axi u_sequencer g_station u_crossbar u_east u_west u_errors
spare-slack:
	@mkdir -p $(STUDIES)
	@LIBS="$(CELL_LIBS) $(MACRO_LIBS_kvsu_bank)" ODB=$(kvsu_bank_RESULTS)/6_final.odb SPEF=$(kvsu_bank_RESULTS)/6_final.spef \
	  SDC=$(kvsu_bank_RESULTS)/6_final.sdc UNITS="$(SPARE_SLACK_UNITS_kvsu_bank)" OUT=$(STUDIES)/spare_slack_kvsu_bank.tsv \
	  $(ROUTER) scripts/unit_slack.tcl > $(STUDIES)/spare_slack_kvsu_bank.log 2>&1 || { tail -5 $(STUDIES)/spare_slack_kvsu_bank.log; exit 1; }
	@LIBS="$(CELL_LIBS) $(MACRO_LIBS_kvsu)" ODB=$(TOP_FINAL)/6_final.odb SPEF=$(TOP_FINAL)/6_final.spef \
	  SDC=$(TOP_FINAL)/6_final.sdc UNITS="$(SPARE_SLACK_UNITS_kvsu)" OUT=$(STUDIES)/spare_slack_kvsu.tsv \
	  $(ROUTER) scripts/unit_slack.tcl > $(STUDIES)/spare_slack_kvsu.log 2>&1 || { tail -5 $(STUDIES)/spare_slack_kvsu.log; exit 1; }
	@cat $(STUDIES)/spare_slack_kvsu_bank.tsv $(STUDIES)/spare_slack_kvsu.tsv

# the spares' leakage at the typical corner, at which sign-off states the power
.PHONY: spare-leakage
spare-leakage:
	@for level in kvsu_bank kvsu; do \
	  run=$(RUN); [ $$level = kvsu_bank ] && run=$(BANK_RUN); \
	  macros="$(NLDM)/fakeram_256x128.lib"; [ $$level = kvsu ] && macros="$(NLDM)/fakeram_256x64.lib $(BANK_VIEWS)/kvsu_bank_typical.lib"; \
	  LEVEL=$$level LIBS="$(subst _SS_,_TT_,$(CELL_LIBS)) $$macros" ODB=$(BUILD)/$${level}$(GRADE_SUFFIX)/$$run/results/6_final.odb \
	    $(ROUTER) scripts/spare_leakage.tcl 2>&1 | grep "^spare leakage" || { echo "FAIL spare leakage of $$level"; exit 1; }; \
	done

# A grade's reading of a run's sign-off layouts at CORE_PERIOD: both levels flat, setup at the slow
# corner and hold at the fast one, by unit (endpoints grouped by the register's instance path),
# through the partition pins and between the clocks, with the worst paths' stages, cells by
# threshold voltage and share of wire delay. Every endpoint must fall under a unit below.
GRADE_READING_UNITS_kvsu_bank := u_append_buffer u_append_gen u_append_gen.u_walk u_read_gen u_read_gen.u_walk \
  u_read_select g_subbank beat_ err_busy rst_n_q
GRADE_READING_UNITS_kvsu := u_axi u_sequencer g_station*.u_read g_station*.u_append g_station*.u_desc u_crossbar \
  u_east u_west u_errors u_reset st_ s_axi_ irq scan_out
GRADE_READING_OUT ?= $(STUDIES)/grade_reading_$(CORE_PERIOD)
GRADE_READING_PATHS ?= 12
grade_reading = CHECK=$(1) CORNER=$(2) LIBS="$(3) $(FLAT_MACRO_LIBS)" SDC=constraints/kvsu/func.sdc TOP=kvsu \
  INSTANCES="$(PARTITIONS)" TOP_NETLIST=$(CHECK_TOP_SIGNOFF)/layout/final.v \
  TOP_SPEF=$(CHECK_TOP_SIGNOFF)/parasitics/$(2).spef BLOCK_NETLIST=$(BANK_SIGNOFF)/layout/final.v \
  BLOCK_SPEF=$(BANK_SIGNOFF)/parasitics/$(2).spef UNITS_kvsu_bank="$(GRADE_READING_UNITS_kvsu_bank)" \
  UNITS_kvsu="$(4)" PATHS=$(GRADE_READING_PATHS) OUT=$(5) $(6) \
  $(ROUTER) scripts/grade_reading.tcl > $(5).log 2>&1; status=$$?; \
  grep -h "^grade reading\|^FAIL" $(5).log; exit $$status

# the coupling bound read the same way: the top alone with its partitions as their views and its
# coupling doubled at the slow corner
grade_reading_bound = $(call grade_reading,max,SS,$(COUPLING_TIMING_LIBS_SS),$(GRADE_READING_UNITS_kvsu),$(1),BLOCK_NETLIST= FACTOR=2)

.PHONY: grade-reading case-grade-reading
grade-reading:
	@mkdir -p $(GRADE_READING_OUT)
	@status=0; \
	( $(call grade_reading,max,SS,$(CELL_LIBS),$(GRADE_READING_UNITS_kvsu),$(GRADE_READING_OUT)/SS) ) & setup=$$!; \
	( $(call grade_reading,min,FF,$(FAST_CELL_LIBS),$(GRADE_READING_UNITS_kvsu),$(GRADE_READING_OUT)/FF) ) & hold=$$!; \
	( $(call grade_reading_bound,$(GRADE_READING_OUT)/bound_SS) ) || status=1; \
	wait $$setup || status=1; wait $$hold || status=1; exit $$status

# bad input: the top's units without the west port, whose registers then fall under no unit
check-cases: case-grade-reading
case-grade-reading:
	@$(call case_inputs,$(CHECK_TOP_SIGNOFF)/layout/final.v $(BANK_SIGNOFF)/layout/final.v)
	@mkdir -p $(CASES)/grade_reading
	@$(call expect_failure,$@,$(call grade_reading,max,SS,$(CELL_LIBS),$$(cat tests/cases/grade_reading_units.txt),$(CASES)/grade_reading/SS),under no unit)

# The top's static drop on a rail for a grid, from a layout with that grid (a floorplan serves) and
# the instance powers of a sign-off run, fed at the bump sites: what the M8 pitch of the 1.25 GHz
# grade was chosen by. GRID_DEF, GRID_POWER and GRID_PARTITION_MW name the inputs.
GRID_DEF ?= $(kvsu_RESULTS)/2_floorplan.def
GRID_POWER ?= $(TOP_SIGNOFF)/power/instances.tsv
GRID_PARTITION_MW ?= $(shell python3 -c "import json; print(json.load(open('$(BANK_SIGNOFF)/report.json'))['figures']['power_mw'])" 2>/dev/null)
.PHONY: grid-drop
grid-drop: $(GRID_DEF)
	@mkdir -p $(STUDIES)
	@for file in $(GRID_POWER) $(BUMP_SITES); do [ -f $$file ] || { echo "FAIL grid drop: no $$file"; exit 1; }; done
	@[ -n "$(GRID_PARTITION_MW)" ] || { echo "FAIL grid drop: no partition power, give GRID_PARTITION_MW"; exit 1; }
	@for net in VDD VSS; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) LEFS="$(TECH_LEFS) $(MACRO_LEFS_kvsu) $(LEF)/fakeram_256x128.lef" DEF=$(GRID_DEF) \
	    POWER_TABLE=$(GRID_POWER) PARTITION_MW=$(GRID_PARTITION_MW) NET=$$net BUMPS=$(BUMP_SITES) OUT=$(STUDIES)/grid_drop_$$net \
	    openroad -exit -no_init scripts/grid_drop.tcl > $(STUDIES)/grid_drop_$$net.log 2>&1 \
	    || { tail -5 $(STUDIES)/grid_drop_$$net.log; exit 1; }; \
	  grep "^grid drop" $(STUDIES)/grid_drop_$$net.log; \
	done
