include tools/tools.mk

PROJECT := $(CURDIR)
RUN ?= base
BANK_RUN ?= $(RUN)

# The top that flat timing and the own checks read: the top as the flow leaves it, or with
# CHECK_TOP=kvsu_NAME the top after the ECO of that name (eco-checks in eco.mk).
CHECK_TOP ?= kvsu
THREADS := 4

# Speed grades: 1125 (1.125 GHz) and 1250 (1.25 GHz), from the same RTL, outline and pins. The grade
# names the sign-off configurations and build folders (kvsu_1250 and the rest) and gives the
# constraints their core period, which is read from the grade's limits.
GRADE ?= 1125
GRADE_SUFFIX := $(if $(filter 1250,$(GRADE)),_1250,$(if $(filter 1125,$(GRADE)),,$(error GRADE is 1125 or 1250, not $(GRADE))))
export CORE_PERIOD := $(shell awk '/^period_ns/ {print $$3 * 1000; exit}' signoff/kvsu$(GRADE_SUFFIX).limits.toml)
BANK_CONFIG := kvsu_bank$(GRADE_SUFFIX)
TOP_CONFIG := kvsu$(GRADE_SUFFIX)

# TOP_ECO_PATCH=eco/mends.patch (on make's command line, outside the build and CI) makes kvsu-top lay
# the top out from the RTL with that patch taken back, which at 1.25 GHz gives release 1.5's layout
# bit for bit, and then make the patch by the logic ECO of eco.mk on its routed database, in
# build/mends_1250; the own checks, the studies and the hand-off then read that result, and the
# grade's sign-off configuration would have to name its files too. The patch holds the two RTL mends
# of release 1.6. Run mends-eco-1 planned, proved by simulation and placed them on release 1.5's
# 1.25 GHz top, but the ECO's routing left 11,344 violations where the new logic met the crowded
# queue, and its repair did not converge, so the grade's top is laid out from the tree's RTL.
TOP_ECO_PATCH ?=
TOP_ECO_NAME := $(if $(TOP_ECO_PATCH),mends$(GRADE_SUFFIX))
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM_DIR)/lib/NLDM
LEF := $(PLATFORM_DIR)/lef
BUILD := $(PROJECT)/build/flow
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

.PHONY: all ci ci-flow ci-equiv check-floorplan-cases
all: kvsu-place

# rtl of each level
RTL_kvsu_bank := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv))
RTL_kvsu := $(RTL_kvsu_bank) $(sort $(wildcard rtl/top/*.sv))

# cells: lvt first, as the first library gives the units; scan flops and flops with Q are left to the layout
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
TECH_LEFS := $(LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# the rtl that each level is laid out from: the top's with the ECO's patch taken back, where the
# grade's top is an ECO (TOP_ECO_PATCH)
LAYOUT_RTL_kvsu_bank := $(RTL_kvsu_bank)
TOP_BASE_SOURCES := $(BUILD)/$(TOP_CONFIG)/$(RUN)/base_src
LAYOUT_RTL_kvsu := $(if $(TOP_ECO_PATCH),$(addprefix $(TOP_BASE_SOURCES)/,$(RTL_kvsu)),$(RTL_kvsu))

# the partition's views, which the top reads in place of its rtl
BANK_VIEWS := $(BUILD)/$(BANK_CONFIG)/$(BANK_RUN)/views

MACRO_LIBS_kvsu_bank := $(NLDM)/fakeram_256x128.lib
MACRO_LIBS_kvsu := $(NLDM)/fakeram_256x64.lib $(BANK_VIEWS)/kvsu_bank_slow.lib
MACRO_LEFS_kvsu_bank := $(LEF)/fakeram_256x128.lef
MACRO_LEFS_kvsu := $(LEF)/fakeram_256x64.lef $(BANK_VIEWS)/kvsu_bank.lef
BLACKBOX_kvsu := kvsu_bank
CLOCKS_kvsu_bank := clk
CLOCKS_kvsu := clk axi_clk
METALS_kvsu_bank := 2 3 4 5 6
METALS_kvsu := 2 3 4 5 6 7

# the srams have one view; the fast corner gets a copy under its own library name, as a session
# keeps only the first library of a name
MACRO_COPIES := $(BUILD)/macros
fast_libs = $(foreach lib,$(1),$(if $(findstring fakeram,$(lib)),$(MACRO_COPIES)/$(notdir $(lib:.lib=_fast.lib)),$(subst _slow,_fast,$(lib))))
FAST_CELL_LIBS := $(subst _SS_,_FF_,$(CELL_LIBS))

$(MACRO_COPIES)/%_fast.lib: $(NLDM)/%.lib
	@mkdir -p $(@D)
	sed 's/^library *( *$*)/library($*_fast)/' $< > $@

# the stock flow, run by the router, in a folder of the level's run; it may size the clock gates,
# whose copies otherwise needed a buffer behind them and sat 120 ps up the tree. A grade's settings
# (flow/LEVEL_1250/config.mk) include the level's and change some of them.
level_config = flow/$(1)$(GRADE_SUFFIX)/config.mk
level_dir = $(BUILD)/$(1)$(GRADE_SUFFIX)/$(RUN)
stock_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/$(call level_config,$(1)) \
  PROJECT=$(PROJECT) BANK_VIEWS=$(BANK_VIEWS) BANK_GDS=$(BUILD)/$(BANK_CONFIG)/$(BANK_RUN)/results/6_final.gds WORK_HOME=$(call level_dir,$(1)) FLOW_VARIANT=$(RUN) \
  RESULTS_DIR=$(call level_dir,$(1))/results LOG_DIR=$(call level_dir,$(1))/logs \
  REPORTS_DIR=$(call level_dir,$(1))/reports OBJECTS_DIR=$(call level_dir,$(1))/objects \
  SYNTH_NETLIST_FILES=$(call level_dir,$(1))/synth/$(1).v MACRO_FAST_LIBS='$(call fast_libs,$(MACRO_LIBS_$(1)))' \
  OPENROAD_EXE=$(ROUTER_EXE) $(ROUTER_HOOKS) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(filter-out ICG*,$(DONT_USE))'

# a stage's database as DEF, and its netlist, for the open tools
export_stage = ODB=$(1).odb DEF=$(1).def NETLIST=$(2) $(ROUTER) $(PROJECT)/flow/export.tcl > $(1).export.log 2>&1

# a stage of the stock flow, with its log kept and its tail shown on failure
run_stage = $(call stock_flow,$(1)) $(2) > $(3) 2>&1 || { tail -40 $(3); false; }

# Stages depend on content stamps. A stamp is rewritten only when its file's content changes, so
# a stage runs again on new content and not on a new date. Every stage depends on the level's
# settings; the kit's files are taken by date, and settings in this file are not followed.
STAMPS := $(PROJECT)/build/stamps
sha = $(foreach file,$(1),$(if $(filter $(PROJECT)/build/%,$(file)),$(file).sha,$(if $(filter /%,$(file)),$(file),$(STAMPS)/$(file).sha)))

.PHONY: FORCE
.PRECIOUS: $(STAMPS)/%.sha $(PROJECT)/build/%.sha
$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D) && sha256sum $< | cmp -s - $@ || sha256sum $< > $@
$(PROJECT)/build/%.sha: $(PROJECT)/build/% FORCE
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

# The coupling bound's second pass (flow/coupling_bound.tcl): the sizes that the bound asks for are
# chosen on the first pass's routed layout, made on a copy of its global route, and the layout is
# routed in detail again from there, in a folder of its own, whose routed database then stands for
# the level's. Routed again in detail around the other nets' wires, the sized cells' nets had left
# the detailed router with over 50,000 violations.
COUPLING_SCRIPTS := flow/coupling_bound.tcl flow/coupling_size.tcl flow/coupling_apply.tcl
coupling_setting = $(shell sed -n 's/^export $(2) *= *//p' flow/$(1)/config.mk $(filter-out flow/$(1)/config.mk,$(call level_config,$(1))) | tail -1)
coupling_env = FLOW=$(PROJECT)/flow PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  LAYER_RC_FILE=$(PROJECT)/$(firstword $(wildcard flow/$(1)/set_rc.tcl) flow/set_rc.tcl) $(ROUTER_HOOKS) \
  SIZING=$($(1)_RESULTS)/coupling_sizing.txt OBJECTS_DIR=$($(1)_DIR)/objects MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 \
  MAX_ROUTING_LAYER=$(call coupling_setting,$(1),MAX_ROUTING_LAYER)
coupling_pass = mkdir -p $($(1)_DIR)/pass2/results && \
  $(call coupling_env,$(1)) ODB=$($(1)_RESULTS)/5_2_route.odb SDC=constraints/$(1)/func.sdc \
  SLOW_LIBS="$(CELL_LIBS) $(MACRO_LIBS_$(1))" FAST_LIBS="$(FAST_CELL_LIBS) $(call fast_libs,$(MACRO_LIBS_$(1)))" \
  DONT_USE_CELLS='$(filter-out ICG*,$(DONT_USE))' \
  COUPLING_SETUP_FACTOR=$(call coupling_setting,$(1),COUPLING_SETUP_FACTOR) \
  COUPLING_SETUP_MARGIN=$(call coupling_setting,$(1),COUPLING_SETUP_MARGIN) \
  COUPLING_SIZING_ROUNDS=$(call coupling_setting,$(1),COUPLING_SIZING_ROUNDS) \
  $(ROUTER) $(PROJECT)/flow/coupling_size.tcl > $($(1)_DIR)/logs/coupling_size.log 2>&1 \
  || { tail -30 $($(1)_DIR)/logs/coupling_size.log; false; } && grep -h "^coupling bound: [w0-9]" $($(1)_DIR)/logs/coupling_size.log && \
  cp $($(1)_RESULTS)/5_1_grt.odb $($(1)_RESULTS)/5_1_grt.sdc $($(1)_DIR)/pass2/results/ && \
  $(call coupling_env,$(1)) ODB=$($(1)_DIR)/pass2/results/5_1_grt.odb $(ROUTER) $(PROJECT)/flow/coupling_apply.tcl \
  > $($(1)_DIR)/logs/coupling_apply.log 2>&1 || { tail -30 $($(1)_DIR)/logs/coupling_apply.log; false; } && \
  grep -h "^coupling bound:" $($(1)_DIR)/logs/coupling_apply.log && \
  $(call stock_flow,$(1)) RESULTS_DIR=$($(1)_DIR)/pass2/results LOG_DIR=$($(1)_DIR)/pass2/logs \
  REPORTS_DIR=$($(1)_DIR)/pass2/reports do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
  > $($(1)_DIR)/logs/route_pass2.log 2>&1 || { tail -40 $($(1)_DIR)/logs/route_pass2.log; false; } && \
  cp $($(1)_DIR)/pass2/results/5_2_route.odb $($(1)_DIR)/pass2/results/5_route.odb \
  $($(1)_DIR)/pass2/results/5_route.sdc $($(1)_RESULTS)/

define LEVEL
$(1)_DIR := $(call level_dir,$(1))
SETTINGS_$(1) := flow/common.mk $(sort flow/$(1)/config.mk $(call level_config,$(1))) tools/parasitics.tcl tools/route_post.tcl
$(1)_RESULTS := $$($(1)_DIR)/results

.PHONY: $(1)-synth $(1)-floorplan $(1)-gp $(1)-place $(1)-timing $(1)-check $(1)-picture $(1)-equiv
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-layout-picture
$(1)-synth: $$($(1)_DIR)/synth/$(1).v
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.def
$(1)-gp: $$($(1)_RESULTS)/3_3_place_gp.def
$(1)-place: $$($(1)_RESULTS)/3_placed.def $$($(1)_DIR)/reports/placed_timing.rpt
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb
$(1)-grt: $$($(1)_RESULTS)/5_1_grt.odb
$(1)-route: $$($(1)_RESULTS)/5_route.odb
$(1)-final: $$($(1)_RESULTS)/6_final.gds

# placed timing again, with the paths to the pins in THROUGH as well
$(1)-timing: $$($(1)_RESULTS)/3_placed.odb
	rm -f $$($(1)_DIR)/reports/placed_timing.rpt
	$$(MAKE) --no-print-directory $$($(1)_DIR)/reports/placed_timing.rpt

# synthesis
$$($(1)_DIR)/synth/$(1).v: $$(call sha,$$(LAYOUT_RTL_$(1)) constraints/$(1)/func.sdc tools/synth.tcl $$(MACRO_LIBS_$(1)))
	@mkdir -p $$(@D)
	@SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_RTL="$$(LAYOUT_RTL_$(1))" SYNTH_SDC=constraints/$(1)/func.sdc \
	SYNTH_LIBS="$$(CELL_LIBS) $$(MACRO_LIBS_$(1))" SYNTH_DONT_USE="$$(DONT_USE)" \
	SYNTH_BLACKBOX="$$(BLACKBOX_$(1))" SYNTH_THREADS=$(THREADS) \
	$$(SYNTHESIZE) > $$(@D)/synth.log 2>&1 || { tail -40 $$(@D)/synth.log; false; }
	@$$(call synth_summary,$$(@D)/synth.log)

# floorplan: import, size, scan swap, pins, macros, taps, power grid
$$($(1)_RESULTS)/2_floorplan.odb: $$(call sha,$$($(1)_DIR)/synth/$(1).v constraints/$(1)/func.sdc flow/common.mk \
    $$(wildcard flow/$(1)/* flow/$(1)$(GRADE_SUFFIX)/*) flow/scan_swap.tcl $$(MACRO_LEFS_$(1)) $$(call fast_libs,$$(MACRO_LIBS_$(1))))
	mkdir -p $$($(1)_DIR)/logs
	@$$(call run_stage,$(1),clean_synth synth do-floorplan,$$($(1)_DIR)/logs/floorplan.log)

# global placement and scan stitching
$$($(1)_RESULTS)/3_3_place_gp.odb: $$(call sha,$$($(1)_RESULTS)/2_floorplan.odb flow/global_placed.tcl flow/scan_stitch.tcl flow/spares.tcl $$(SETTINGS_$(1)))
	@$$(call run_stage,$(1),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$$($(1)_DIR)/logs/global_place.log)

# repair, detailed placement, timing repair
$$($(1)_RESULTS)/3_placed.odb: $$(call sha,$$($(1)_RESULTS)/3_3_place_gp.odb $$(SETTINGS_$(1)))
	@$$(call run_stage,$(1),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing,$$($(1)_DIR)/logs/place.log)
	cp $$($(1)_RESULTS)/3_6_place_repair_timing.odb $$@

# clock tree and its timing repair, from the repaired placement
$$($(1)_RESULTS)/4_cts.odb: $$(call sha,$$($(1)_RESULTS)/3_placed.odb flow/cts_pre.tcl flow/cts_post.tcl $$(SETTINGS_$(1)))
	cp $$($(1)_RESULTS)/3_placed.odb $$($(1)_RESULTS)/3_place.odb
	@$$(call run_stage,$(1),do-4_1_cts do-4_cts,$$($(1)_DIR)/logs/cts.log)

# global route, with repair on its parasitics
$$($(1)_RESULTS)/5_1_grt.odb: $$(call sha,$$($(1)_RESULTS)/4_cts.odb flow/grt_pre.tcl $$(SETTINGS_$(1)))
	@$$(call run_stage,$(1),do-5_1_grt,$$($(1)_DIR)/logs/global_route.log)
	grep -h "overflow\|worst slack" $$($(1)_DIR)/logs/5_1_grt.log | tail -4

# detailed route and fill; at a level whose settings give COUPLING_SETUP_FACTOR, the coupling bound's
# second pass follows
$$($(1)_RESULTS)/5_route.odb: $$(call sha,$$($(1)_RESULTS)/5_1_grt.odb flow/clock_trim.tcl $$(COUPLING_SCRIPTS) $$(SETTINGS_$(1)))
	@$$(call run_stage,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$$($(1)_DIR)/logs/route.log)
	@$$(if $$(call coupling_setting,$(1),COUPLING_SETUP_FACTOR),$$(call coupling_pass,$(1)))

# final database, DEF, netlist and parasitics, then the GDS
$$($(1)_RESULTS)/6_final.odb: $$(call sha,$$($(1)_RESULTS)/5_route.odb $$(SETTINGS_$(1)))
	@$$(call run_stage,$(1),do-finish,$$($(1)_DIR)/logs/final.log)
$$($(1)_RESULTS)/6_final.gds: $$(call sha,$$($(1)_RESULTS)/6_final.odb)
	@$$(call run_stage,$(1),do-gds,$$($(1)_DIR)/logs/gds.log)

$$($(1)_RESULTS)/%.def: $$($(1)_RESULTS)/%.odb
	@$$(call export_stage,$$($(1)_RESULTS)/$$*,$$($(1)_RESULTS)/$$*.v)

$$($(1)_DIR)/reports/placed_timing.rpt: $$($(1)_RESULTS)/3_placed.odb flow/report_timing.tcl
	@ODB=$$< SDC=$$($(1)_RESULTS)/3_place.sdc REPORT=$$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	SLOW_LIBS="$$(CELL_LIBS) $$(MACRO_LIBS_$(1))" \
	FAST_LIBS="$$(FAST_CELL_LIBS) $$(call fast_libs,$$(MACRO_LIBS_$(1)))" \
	$$(ROUTER) $(PROJECT)/flow/report_timing.tcl > $$@.log 2>&1 || { tail -40 $$@.log; false; }
	head -3 $$@

# the floorplan and scan plan, held against the placed design and the flow's settings
$(1)-check: $$($(1)_RESULTS)/3_placed.def
	@$$(call check_floorplan,$(1),$$<,$$($(1)_DIR)/logs/check_floorplan.log,1)

$(1)-picture: $$($(1)_RESULTS)/3_placed.def
	LEFS="$$(TECH_LEFS) $$(MACRO_LEFS_$(1))" DEF=$$< PNG=doc/images/$(1)_placed.png klayout -zz -r scripts/picture.py

# the routed layout, signal layers shown and the supply mesh above them hidden
$(1)-layout-picture: $$($(1)_RESULTS)/6_final.gds
	LEFS="$$(TECH_LEFS) $$(MACRO_LEFS_$(1))" DEF=$$($(1)_RESULTS)/6_final.def PNG=doc/images/$(1)_routed.png \
	METALS="$(METALS_$(1))" klayout -zz -r scripts/picture.py

# equivalence of the globally placed netlist with the rtl
$(1)-equiv: $$($(1)_RESULTS)/3_3_place_gp.def
	$$(call prove_equivalence,$(1),$$(addprefix $(PROJECT)/,$$(RTL_$(1))),$$($(1)_RESULTS)/3_3_place_gp.v,$$(realpath $$($(1)_DIR))/equivalence,$$(CLOCKS_$(1)),$$(CELL_LIBS) $$(MACRO_LIBS_$(1)),$$(realpath $$($(1)_DIR))/synth/stages,$$(BLACKBOX_$(1)))
endef

$(eval $(call LEVEL,kvsu_bank))
$(eval $(call LEVEL,kvsu))

# the partition's abstract: LEF and one Liberty view a corner, each in a session of its own
.PHONY: kvsu_bank-views
kvsu_bank-views: $(BANK_VIEWS)/kvsu_bank.lef
BANK_FINAL := $(BUILD)/$(BANK_CONFIG)/$(BANK_RUN)/results/6_final.odb
$(BANK_VIEWS)/kvsu_bank.lef: $(call sha,$(BANK_FINAL) flow/views.tcl constraints/kvsu_bank/func.sdc)
	mkdir -p $(BANK_VIEWS)
	@$(call write_views,$(BANK_FINAL),slow,$(CELL_LIBS) $(MACRO_LIBS_kvsu_bank))
	@$(call write_views,$(BANK_FINAL),fast,$(FAST_CELL_LIBS) $(call fast_libs,$(MACRO_LIBS_kvsu_bank)))
	@$(call write_views,$(BANK_FINAL),typical,$(subst _SS_,_TT_,$(CELL_LIBS)) $(MACRO_LIBS_kvsu_bank))

write_views = ODB=$(1) SPEF=$(1:.odb=.spef) CORNER=$(2) LIBS="$(3)" SDC=constraints/kvsu_bank/func.sdc \
  VIEWS=$(BANK_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER) $(PROJECT)/flow/views.tcl > $(BANK_VIEWS)/$(2).log 2>&1 \
  || { tail -30 $(BANK_VIEWS)/$(2).log; false; }

$(kvsu_DIR)/synth/kvsu.v: $(call sha,$(BANK_VIEWS)/kvsu_bank.lef)

# the top's base rtl, where the grade's top is an ECO: the tree's rtl with the ECO's patch taken back
$(addprefix $(TOP_BASE_SOURCES)/,$(RTL_kvsu)): $(TOP_BASE_SOURCES)/applied.txt ;
$(TOP_BASE_SOURCES)/applied.txt: $(call sha,$(RTL_kvsu) $(TOP_ECO_PATCH))
	@if [ -z "$(TOP_ECO_PATCH)" ]; then echo "FAIL base rtl: grade $(GRADE) lays out the tree's rtl"; exit 1; fi
	@rm -rf $(@D) && mkdir -p $(@D) && cp --parents $(RTL_kvsu) $(@D)/
	@patch -R -p1 -s -d $(@D) --no-backup-if-mismatch < $(TOP_ECO_PATCH) \
	  || { echo "FAIL base rtl: $(TOP_ECO_PATCH) does not come off the tree's rtl"; exit 1; }
	@sha256sum $(TOP_ECO_PATCH) $(RTL_kvsu) > $@

# The grade's top as sign-off takes it: the flow's, or the ECO's result on the flow's routed top.
TOP_FINAL := $(if $(TOP_ECO_NAME),$(PROJECT)/build/$(TOP_ECO_NAME)/results,$(kvsu_RESULTS))
TOP_ECO_VARS = ECO_NAME=$(TOP_ECO_NAME) ECO_KIND=logic ECO_REPLACE_NETS=0 ECO_PATCH=$(TOP_ECO_PATCH) ECO_BASE_PATCH=$(TOP_ECO_PATCH) \
  ECO_START_SHA=eco/start$(GRADE_SUFFIX).sha256
.PHONY: kvsu-top
kvsu-top:
	@$(if $(TOP_ECO_NAME),$(MAKE) --no-print-directory eco $(TOP_ECO_VARS),$(MAKE) --no-print-directory $(kvsu_RESULTS)/6_final.gds)
$(kvsu_RESULTS)/2_floorplan.odb: $(call sha,$(BANK_VIEWS)/kvsu_bank.lef)
# the top's repair after routing reads the hold budgets' procedures (flow/kvsu/routed.tcl)
$(kvsu_RESULTS)/5_route.odb: $(call sha,flow/hold_budget.tcl)
$(kvsu_RESULTS)/6_final.gds: $(call sha,$(BUILD)/$(BANK_CONFIG)/$(BANK_RUN)/results/6_final.gds)
$(BANK_VIEWS)/kvsu_bank_slow.lib $(BANK_VIEWS)/kvsu_bank_fast.lib $(BANK_VIEWS)/kvsu_bank_typical.lib: $(BANK_VIEWS)/kvsu_bank.lef

# floorplan check: settings of the flow, then the script on the placed design
check_floorplan = ( LEVEL=$(1) DEF=$(2) LEGAL=$(4) LEFS="$(TECH_LEFS) $(MACRO_LEFS_$(1))" \
  SETTINGS="$$($(call stock_flow,$(1)) print-MAX_ROUTING_LAYER print-CORE_UTILIZATION_TARGET print-SCAN_CHAINS)" \
  openroad -exit -no_init scripts/check_floorplan.tcl > $(3) 2>&1; status=$$?; \
  grep "^NOTE\|^PASS\|^FAIL" $(3); exit $$status )

# the kit's cell models for the simulator, which CI's benches and the own checks read
export CELL_MODELS := $(PROJECT)/build/checks/cells/flavours.f

# CI: the partition through global placement, its checks, and its equivalence with the rtl
include ci.mk

ci-flow: $(kvsu_bank_RESULTS)/3_3_place_gp.def
	@$(call check_constraints,kvsu_bank,$<,func,1)
	@$(call check_constraints,kvsu_bank,$<,shift,1)
	@$(call check_floorplan,kvsu_bank,$<,$(kvsu_bank_DIR)/logs/check_floorplan_gp.log,0)

check_constraints = DEF=$(2) SDC=$(or $(5),constraints/$(1)/$(3).sdc) ENDPOINTS=$(4) LEFS="$(TECH_LEFS) $(MACRO_LEFS_$(1))" \
  LIBS="$(CELL_LIBS) $(MACRO_LIBS_$(1))" openroad -exit -no_init scripts/check_constraints.tcl \
  > $($(1)_DIR)/logs/constraints_$(3)$(if $(5),_case).log 2>&1; status=$$?; \
  grep "^PASS\|^FAIL" $($(1)_DIR)/logs/constraints_$(3)$(if $(5),_case).log; \
  exit $$status

ci-equiv: kvsu_bank-equiv

# the shift constraints with the scan enable held, which the endpoint search must fail
.PHONY: case-constraints-shift
case-constraints-shift: $(kvsu_bank_RESULTS)/3_3_place_gp.def
	@mkdir -p $(kvsu_bank_DIR)/cases
	@sed -f tests/cases/constraints_enable_held.sed constraints/kvsu_bank/shift.sdc > $(kvsu_bank_DIR)/cases/shift.sdc
	@if ( $(call check_constraints,kvsu_bank,$<,shift,1,$(kvsu_bank_DIR)/cases/shift.sdc) ); then \
	  echo "FAIL $@: the constraint check passed the shift constraints with the scan enable held"; exit 1; \
	else echo "PASS $@: the constraint check failed as it should"; fi

# floorplan check cases: each breaks a copy of the placed partition, and the check must fail on it
check-floorplan-cases: $(kvsu_bank_RESULTS)/3_placed.def
	for case in tests/cases/floorplan_*.tcl; do \
	  broken=$(kvsu_bank_DIR)/cases/$$(basename $$case .tcl).def; mkdir -p $$(dirname $$broken); \
	  DEF=$< BROKEN=$$broken LEFS="$(TECH_LEFS) $(MACRO_LEFS_kvsu_bank)" openroad -exit -no_init $$case > $$broken.log 2>&1 || exit 1; \
	  if $(call check_floorplan,kvsu_bank,$$broken,$$broken.check.log,1) > /dev/null; then \
	    echo "$$case: the check passed a broken floorplan"; exit 1; \
	  else echo "$$case: the check failed as it should"; grep "^FAIL" $$broken.check.log; fi; \
	done

include checks.mk
include studies.mk
include coupling.mk

# Sign-off from a clean checkout: both grades side by side, each with every level to GDS, the
# sign-off command on each, flat timing across both levels, then the project's own checks, which
# plug in through OWN_CHECKS. Runs of the sign-off command take a lock, since one can use 36 GB,
# so the grades' layouts overlap and their sign-off runs follow one another.
SIGNOFF_OUT ?= $(PROJECT)/build/signoff
SIGNOFF_GRADES := 1125 1250
SIGNOFF_THREADS := 8
OWN_CHECKS ?= checks

# RECORD=1 renews runs/signoff.csv and runs/latency.rst from the run's figures, after a change that
# moves them; otherwise a run writes only under build/
SIGNOFF_RECORD := $(if $(RECORD),--record)
SIGNOFF_TARGETS = kvsu_bank-signoff kvsu-signoff flat-timing $(OWN_CHECKS)
signoff_run = nice flock /tmp/kvsu-signoff.lock signoff run signoff/$(1)$(GRADE_SUFFIX).toml $(2) -j $(SIGNOFF_THREADS) \
  $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/$(1)$(GRADE_SUFFIX)
SIGNOFF_LOGS := $(PROJECT)/build/signoff_logs

.PHONY: signoff signoff-grade kvsu_bank-signoff kvsu-signoff flat-timing check-flat-timing-cases
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@jobs=""; for grade in $(SIGNOFF_GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade signoff-grade > $(SIGNOFF_LOGS)/grade_$$grade.log 2>&1 & jobs="$$jobs $$!"; \
	done; status=0; for job in $$jobs; do wait $$job || status=1; done; \
	for grade in $(SIGNOFF_GRADES); do \
	  echo "== grade $$grade ($(SIGNOFF_LOGS)/grade_$$grade.log)"; \
	  grep -h "^SIGNOFF\|^PASS\|^FAIL\|^flat timing" $(SIGNOFF_LOGS)/grade_$$grade.log; \
	done; exit $$status

signoff-grade:
	@status=0; for target in $(SIGNOFF_TARGETS); do $(MAKE) --no-print-directory $$target || status=1; done; \
	echo "$(if $(GRADE_SUFFIX),grade 1250,grade 1125): make signoff-grade $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
	exit $$status

kvsu_bank-signoff: $(kvsu_bank_RESULTS)/6_final.gds $(BANK_VIEWS)/kvsu_bank.lef
	$(call signoff_run,kvsu_bank,-D run=$(RUN))

kvsu-signoff: kvsu-top
	$(call signoff_run,kvsu,-D run=$(RUN) -D bank_run=$(BANK_RUN))

# flat timing on the sign-off runs' netlists and parasitics: setup at the slow corner and hold at
# the fast one, in both modes, with the partitions' parasitics under each instance
FLAT_MACRO_LIBS := $(NLDM)/fakeram_256x128.lib $(NLDM)/fakeram_256x64.lib
FLAT_TIMING_OUT ?= $(SIGNOFF_OUT)/flat_timing$(GRADE_SUFFIX)
CHECK_TOP_SIGNOFF = $(SIGNOFF_OUT)/$(CHECK_TOP)$(GRADE_SUFFIX)
BANK_SIGNOFF_OUT = $(SIGNOFF_OUT)/$(BANK_CONFIG)
flat_timing = MODE=$(1) CORNER=$(2) ROLE=$(3) LIBS="$(4) $(FLAT_MACRO_LIBS)" SDC=constraints/kvsu/$(1).sdc \
  TOP=kvsu INSTANCES="u_bank0 u_bank1 u_bank2 u_bank3" \
  TOP_NETLIST=$(CHECK_TOP_SIGNOFF)/layout/final.v TOP_SPEF=$(CHECK_TOP_SIGNOFF)/parasitics/$(2).spef \
  BLOCK_NETLIST=$(BANK_SIGNOFF_OUT)/layout/final.v BLOCK_SPEF=$(BANK_SIGNOFF_OUT)/parasitics/$(2).spef \
  $(ROUTER) $(5) > $(FLAT_TIMING_OUT)/$(1)_$(2).log 2>&1; status=$$?; \
  grep -h "^flat timing\|^FAIL" $(FLAT_TIMING_OUT)/$(1)_$(2).log; exit $$status

flat-timing:
	@mkdir -p $(FLAT_TIMING_OUT)
	@status=0; for mode in func shift; do \
	  ( $(call flat_timing,$${mode},SS,slow,$(CELL_LIBS),signoff/flat_timing.tcl) ) || status=1; \
	  ( $(call flat_timing,$${mode},FF,fast,$(FAST_CELL_LIBS),signoff/flat_timing.tcl) ) || status=1; \
	done; exit $$status

# each case breaks an input of flat timing, which must then fail
check-flat-timing-cases:
	@mkdir -p $(FLAT_TIMING_OUT)
	@for case in tests/cases/flat_timing_*.tcl; do \
	  if ( $(call flat_timing,func,SS,slow,$(CELL_LIBS),$$case) ); then \
	    echo "$$case: flat timing passed a broken input"; exit 1; \
	  else echo "$$case: flat timing failed as it should"; fi; \
	done

# the bump sites of the integration notes, which the top's IR check feeds
BUMP_SITES ?= signoff/kvsu.bumps.toml
BUMP_SITES_OUT := $(PROJECT)/build/bump_sites

.PHONY: bump-sites bump-sites-check case-bump-sites
bump-sites:
	tclsh scripts/bump_sites.tcl > $(BUMP_SITES).new && mv $(BUMP_SITES).new $(BUMP_SITES)

bump-sites-check:
	@mkdir -p $(BUMP_SITES_OUT)
	@[ -f $(BUMP_SITES) ] || { echo "FAIL bump sites: no table at $(BUMP_SITES)"; exit 1; }
	@tclsh scripts/bump_sites.tcl > $(BUMP_SITES_OUT)/generated.toml || { echo "FAIL bump sites: the generator stopped"; exit 1; }
	@if diff $(BUMP_SITES) $(BUMP_SITES_OUT)/generated.toml > $(BUMP_SITES_OUT)/check.diff; then \
	  echo "PASS bump sites: $(BUMP_SITES) is the output of scripts/bump_sites.tcl"; \
	else echo "FAIL bump sites: $(BUMP_SITES) differs from the output of scripts/bump_sites.tcl (make bump-sites)"; \
	  head -6 $(BUMP_SITES_OUT)/check.diff; exit 1; fi

# a copy of the table with one feed point moved by hand, which the check must reject
case-bump-sites:
	@mkdir -p $(CASES)
	@sed -f tests/cases/bump_sites_moved.sed signoff/kvsu.bumps.toml > $(CASES)/bump_sites_moved.toml
	@if cmp -s signoff/kvsu.bumps.toml $(CASES)/bump_sites_moved.toml; then \
	  echo "FAIL $@: the edit did not change the table, so the case cannot run"; exit 1; fi
	@$(call expect_failure,$@,$(MAKE) --no-print-directory bump-sites-check BUMP_SITES=$(CASES)/bump_sites_moved.toml,differs from)

# the README's picture of the routed top, from the layouts of RUN and BANK_RUN under PICTURE_FLOW,
# which can be the flow folder of another checkout
PICTURE_FLOW ?= $(BUILD)
PICTURE_DEF := $(PICTURE_FLOW)/$(TOP_CONFIG)/$(RUN)/results/6_final.def
PICTURE_PARTITION := $(PICTURE_FLOW)/$(BANK_CONFIG)/$(BANK_RUN)

.PHONY: kvsu-overview-picture
kvsu-overview-picture:
	@for file in $(PICTURE_DEF) $(PICTURE_PARTITION)/results/6_final.def $(PICTURE_PARTITION)/views/kvsu_bank.lef; do \
	  [ -f $$file ] || { echo "no $$file, so no picture"; exit 1; }; done
	LEFS="$(TECH_LEFS) $(LEF)/fakeram_256x64.lef $(LEF)/fakeram_256x128.lef $(PICTURE_PARTITION)/views/kvsu_bank.lef" \
	  DEF=$(PICTURE_DEF) PARTITION_DEF=$(PICTURE_PARTITION)/results/6_final.def METALS="$(METALS_kvsu)" \
	  PNG=doc/images/kvsu_overview.png WIDTH=700 klayout -zz -r scripts/overview_picture.py

include handoff.mk
include eco.mk
