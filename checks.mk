# the run's name and commit for the reports; a checkout with changes is marked so
RUN_NAME ?= $(RUN)
COMMIT := $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no), with uncommitted changes)

# the checks read the final layouts; CHECK_STAGE=3_placed runs them on the placed ones
CHECK_STAGE ?= 6_final
CHECKS := $(PROJECT)/build/checks$(GRADE_SUFFIX)/$(RUN)
BANK_RESULTS := $(BUILD)/$(BANK_CONFIG)/$(BANK_RUN)/results
SIGNOFF_OUT := $(PROJECT)/build/signoff
NETLIST_kvsu_bank := $(BANK_RESULTS)/$(CHECK_STAGE).v
CHECK_TOP_RESULTS := $(if $(filter kvsu,$(CHECK_TOP)),$(TOP_FINAL),$(PROJECT)/build/$(CHECK_TOP:kvsu_%=%)/results)
NETLIST_kvsu := $(CHECK_TOP_RESULTS)/$(CHECK_STAGE).v
DEF_kvsu_bank := $(BANK_RESULTS)/$(CHECK_STAGE).def
DEF_kvsu := $(CHECK_TOP_RESULTS)/$(CHECK_STAGE).def
PLACED_DEF_kvsu_bank := $(BANK_RESULTS)/3_placed.def

export SIMULATE

.PHONY: checks check-scan check-scan-kvsu_bank check-scan-kvsu check-xprop check-xprop-rtl check-xprop-netlist \
  check-latency check-layout check-ir check-skew check-spares check-cases
CHECK_STEPS := check-scan check-xprop check-latency check-layout check-ir check-skew check-spares abstract-study

# every check runs, so that one failure does not hide the others
checks:
	@failed=0; for step in $(CHECK_STEPS); do $(MAKE) --no-print-directory $$step || failed=$$((failed + 1)); done; \
	if [ $$failed -ne 0 ]; then echo "FAIL own checks: $$failed of $(words $(CHECK_STEPS)) failed"; exit 1; fi; \
	echo "PASS own checks: $(words $(CHECK_STEPS)) of $(words $(CHECK_STEPS))"

# the kit models only its RVT cells; the LVT and SLVT cells get copies under their own names
$(CELL_MODELS): scripts/netlist_cells.py
	python3 $< $(PLATFORM_DIR)/verilog/stdcell $(@:.f=.v)

# scan shift through every chain of each level, the top's 40 through the partitions
check-scan: check-scan-kvsu_bank check-scan-kvsu
check-scan-kvsu_bank: $(CELL_MODELS)
	@scripts/check_scan.sh kvsu_bank $(NETLIST_kvsu_bank) $(CHECKS)/scan/kvsu_bank
check-scan-kvsu: $(CELL_MODELS)
	@scripts/check_scan.sh kvsu $(NETLIST_kvsu) $(CHECKS)/scan/kvsu $(NETLIST_kvsu_bank)

# four-state reset of the rtl and of the netlists
check-xprop: check-xprop-rtl check-xprop-netlist
CHECK_RTL := $(if $(filter kvsu,$(CHECK_TOP)),$(RTL_kvsu),$(addprefix $(PROJECT)/build/$(CHECK_TOP:kvsu_%=%)/src/,$(RTL_kvsu)))
check-xprop-rtl: $(CELL_MODELS) $(if $(filter kvsu,$(CHECK_TOP)),,eco-sources)
	@scripts/check_xprop.sh rtl $(CHECKS)/xprop/rtl $(CHECK_RTL)
check-xprop-netlist: $(CELL_MODELS)
	@scripts/check_xprop.sh netlists $(CHECKS)/xprop/netlist $(NETLIST_kvsu_bank) $(NETLIST_kvsu)

# read latency per partition and sub-bank; RECORD=1 renews the run records' copy of the grade's report
check-latency: $(CELL_MODELS)
	@RUN_NAME=$(RUN_NAME) COMMIT="$(COMMIT)" scripts/check_latency.sh $(CHECKS)/latency $(CHECKS)/latency/latency.rst \
	  $(NETLIST_kvsu_bank) $(NETLIST_kvsu)
	@if [ -n "$(RECORD)" ]; then cp $(CHECKS)/latency/latency.rst runs/latency$(GRADE_SUFFIX).rst && echo "NOTE runs/latency$(GRADE_SUFFIX).rst renewed"; fi

# utilization of the placed partition, SLVT share, placement grid and channels of the layouts
check-layout: $(if $(wildcard $(BANK_RESULTS)/3_placed.odb),$(PLACED_DEF_kvsu_bank))
	@$(call layout_check,$(DEF_kvsu_bank),$(DEF_kvsu),$(CHECKS)/layout,$(PLACED_DEF_kvsu_bank))

layout_check = mkdir -p $(3) && for file in $(1) $(2) $(4); do \
    if [ ! -f $$file ]; then echo "FAIL layout targets: no layout at $$file, the layout is not finished"; exit 1; fi; \
  done; \
  LEVEL=kvsu_bank STAGE=placed DEF=$(4) FIGURES=$(3)/kvsu_bank_placed.figures \
    LEFS="$(TECH_LEFS) $(MACRO_LEFS_kvsu_bank)" openroad -exit -no_init scripts/check_layout.tcl > $(3)/kvsu_bank_placed.log 2>&1; \
  placed=$$?; grep "^NOTE\|^PASS\|^FAIL" $(3)/kvsu_bank_placed.log; \
  LEVEL=kvsu_bank STAGE=routed DEF=$(1) FIGURES=$(3)/kvsu_bank.figures \
    LEFS="$(TECH_LEFS) $(MACRO_LEFS_kvsu_bank)" openroad -exit -no_init scripts/check_layout.tcl > $(3)/kvsu_bank.log 2>&1; \
  partition=$$?; grep "^NOTE\|^PASS\|^FAIL" $(3)/kvsu_bank.log; \
  LEVEL=kvsu DEF=$(2) FIGURES=$(3)/kvsu.figures PARTITION_FIGURES=$(3)/kvsu_bank.figures \
    LEFS="$(TECH_LEFS) $(MACRO_LEFS_kvsu)" openroad -exit -no_init scripts/check_layout.tcl > $(3)/kvsu.log 2>&1; \
  top=$$?; grep "^NOTE\|^PASS\|^FAIL" $(3)/kvsu.log; \
  [ $$placed -eq 0 ] && [ $$partition -eq 0 ] && [ $$top -eq 0 ] || { echo "FAIL layout targets, logs in $(3)"; exit 1; }

# static IR drop of both levels added on each rail, from the sign-off reports
check-ir:
	@python3 scripts/check_ir.py --partition $(BANK_SIGNOFF_OUT)/report.json --top $(CHECK_TOP_SIGNOFF)/report.json \
	  --layout $(CHECK_STAGE)

# skew at the registers on both sides of the partition pins, flat, at every corner
SKEW_LIBS_SS := $(CELL_LIBS)
SKEW_LIBS_FF := $(FAST_CELL_LIBS)
SKEW_LIBS_TT := $(subst _SS_,_TT_,$(CELL_LIBS))
SKEW_MACROS := $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram_256x128.lib

check-skew:
	@$(call skew_check,$(BANK_SIGNOFF_OUT),$(CHECK_TOP_SIGNOFF),$(CHECKS)/skew,)

skew_check = mkdir -p $(3) && failed=0 && for corner in SS FF TT; do \
    for file in $(1)/layout/final.v $(2)/layout/final.v $(1)/parasitics/$$corner.spef $(2)/parasitics/$$corner.spef; do \
      if [ ! -f $$file ]; then echo "FAIL skew at the partition pins: no $$file, the sign-off runs are not finished"; exit 1; fi; \
    done; \
    case $$corner in SS) libs="$(SKEW_LIBS_SS)";; FF) libs="$(SKEW_LIBS_FF)";; *) libs="$(SKEW_LIBS_TT)";; esac; \
    LIBS="$$libs $(SKEW_MACROS)" CORNER=$$corner SDC=constraints/kvsu/func.sdc EXTRA=$(4) \
      PARTITION_NETLIST=$(1)/layout/final.v TOP_NETLIST=$(2)/layout/final.v \
      PARTITION_SPEF=$(1)/parasitics/$$corner.spef TOP_SPEF=$(2)/parasitics/$$corner.spef \
      $(ROUTER) scripts/check_port_skew.tcl > $(3)/$$corner.log 2>&1 || failed=1; \
    grep "^NOTE\|^PASS\|^FAIL" $(3)/$$corner.log; \
  done; [ $$failed -eq 0 ] || { echo "FAIL skew at the partition pins, logs in $(3)"; exit 1; }

# spare cells of each level: tie-offs, scan chains, reach and counts against the plan of the
# specification's table, less the spares that an ECO has used
SPARE_REACH_kvsu_bank := $(if $(GRADE_SUFFIX),13,18)
SPARE_REACH_kvsu := $(if $(GRADE_SUFFIX),15,22)
SPARE_PLAN_kvsu_bank_1125 := INVx1_ASAP7_75t_L:288 INVx3_ASAP7_75t_L:108 BUFx2_ASAP7_75t_L:108 BUFx4_ASAP7_75t_L:108 \
  NAND2x1_ASAP7_75t_L:252 NOR2x1_ASAP7_75t_L:252 AND2x2_ASAP7_75t_L:108 OR2x2_ASAP7_75t_L:108 AOI21x1_ASAP7_75t_L:144 \
  OAI21x1_ASAP7_75t_L:144 AO22x1_ASAP7_75t_L:108 XOR2x1_ASAP7_75t_L:108 DFFHQNx1_ASAP7_75t_L:108 TIELOx1_ASAP7_75t_L:252 \
  TIEHIx1_ASAP7_75t_L:108
SPARE_PLAN_kvsu_1125 := INVx1_ASAP7_75t_L:448 INVx3_ASAP7_75t_L:177 BUFx2_ASAP7_75t_L:177 BUFx4_ASAP7_75t_L:177 \
  NAND2x1_ASAP7_75t_L:401 NOR2x1_ASAP7_75t_L:401 AND2x2_ASAP7_75t_L:177 OR2x2_ASAP7_75t_L:177 AOI21x1_ASAP7_75t_L:224 \
  OAI21x1_ASAP7_75t_L:224 AO22x1_ASAP7_75t_L:177 XOR2x1_ASAP7_75t_L:177 DFFHQNx1_ASAP7_75t_L:177 \
  TIELOx1_ASAP7_75t_L:401 TIEHIx1_ASAP7_75t_L:177
SPARE_PLAN_kvsu_bank_1250 := INVx1_ASAP7_75t_L:442 INVx3_ASAP7_75t_L:174 BUFx2_ASAP7_75t_L:174 BUFx4_ASAP7_75t_L:174 \
  NAND2x1_ASAP7_75t_L:395 NOR2x1_ASAP7_75t_L:395 AND2x2_ASAP7_75t_L:174 OR2x2_ASAP7_75t_L:174 AOI21x1_ASAP7_75t_L:221 \
  OAI21x1_ASAP7_75t_L:221 AO22x1_ASAP7_75t_L:174 XOR2x1_ASAP7_75t_L:174 DFFHQNx1_ASAP7_75t_L:174 TIELOx1_ASAP7_75t_L:395 \
  TIEHIx1_ASAP7_75t_L:174
SPARE_PLAN_kvsu_1250 := INVx1_ASAP7_75t_L:914 INVx3_ASAP7_75t_L:371 BUFx2_ASAP7_75t_L:371 BUFx4_ASAP7_75t_L:371 \
  NAND2x1_ASAP7_75t_L:828 NOR2x1_ASAP7_75t_L:828 AND2x2_ASAP7_75t_L:371 OR2x2_ASAP7_75t_L:371 AOI21x1_ASAP7_75t_L:457 \
  OAI21x1_ASAP7_75t_L:457 AO22x1_ASAP7_75t_L:371 XOR2x1_ASAP7_75t_L:371 DFFHQNx1_ASAP7_75t_L:371 \
  TIELOx1_ASAP7_75t_L:828 TIEHIx1_ASAP7_75t_L:371
SPARE_PLAN_kvsu_bank = $(SPARE_PLAN_kvsu_bank_$(GRADE))
SPARE_PLAN_kvsu = $(SPARE_PLAN_kvsu_$(GRADE))

check-spares:
	@failed=0; { $(call spare_check,kvsu_bank,$(DEF_kvsu_bank),$(CHECKS)/spares); } || failed=1; \
	{ $(call spare_check,kvsu,$(DEF_kvsu),$(CHECKS)/spares); } || failed=1; \
	[ $$failed -eq 0 ] || { echo "FAIL spare cells, logs in $(CHECKS)/spares"; exit 1; }

# $(1) the level, $(2) its layout, $(3) the folder of its log and figures
spare_check = mkdir -p $(3) && { [ -n "$(SPARE_PLAN_$(1))" ] || { echo "FAIL spares $(1): no plan for grade $(GRADE)"; false; }; } && \
  python3 scripts/check_spares.py --level $(1) --def $(2) \
    --lefs "$(TECH_LEFS) $(MACRO_LEFS_$(1))" --reach $(SPARE_REACH_$(1)) --plan "$(SPARE_PLAN_$(1))" \
    --figures $(3)/$(1).json > $(3)/$(1).log 2>&1; \
  status=$$?; grep "^NOTE\|^PASS\|^FAIL" $(3)/$(1).log; \
  if [ $$status -ne 0 ] && ! grep -q "^FAIL" $(3)/$(1).log; then echo "FAIL spares $(1): the check stopped, see $(3)/$(1).log"; fi; \
  [ $$status -eq 0 ]

# bad inputs, kept in tests/cases: every check must fail on its own
CASES := $(CHECKS)/cases
CASE_CHECKS := case-scan-enable case-scan-macro case-xprop case-latency case-layout-channel case-layout-slvt case-layout-crowded \
  case-ir case-skew case-bump-sites case-abstract case-spares
.PHONY: $(CASE_CHECKS)
check-cases: $(CASE_CHECKS)

# $(1) the case, $(2) the command that must fail, $(3) what its FAIL lines must name
expect_failure = mkdir -p $(CASES) && if ( $(2) ) > $(CASES)/$(1).log 2>&1; then \
    echo "FAIL $(1): the check passed a bad input, see $(CASES)/$(1).log"; exit 1; \
  elif ! grep "^FAIL" $(CASES)/$(1).log | grep -q "$(3)"; then \
    echo "FAIL $(1): the check failed, but not on '$(3)', see $(CASES)/$(1).log"; exit 1; \
  else echo "PASS $(1): the check failed as it should"; grep "^FAIL" $(CASES)/$(1).log | head -4 | sed 's/^/  /'; fi

# inputs that a case needs before it can break them
case_inputs = for file in $(1); do \
    if [ ! -f $$file ]; then echo "FAIL $@: no $$file, so the case cannot run"; exit 1; fi; \
  done

case-scan-enable: $(CELL_MODELS)
	@$(call case_inputs,$(NETLIST_kvsu_bank))
	@mkdir -p $(CASES) && python3 tests/cases/scan_enable_tied.py $(NETLIST_kvsu_bank) $(CASES)/scan_enable_tied.v
	@$(call expect_failure,$@,scripts/check_scan.sh kvsu_bank $(CASES)/scan_enable_tied.v $(CASES)/scan_enable,scan chain)

case-scan-macro: $(CELL_MODELS)
	@$(call case_inputs,$(NETLIST_kvsu_bank))
	@mkdir -p $(CASES) && python3 tests/cases/scan_macro_enabled.py $(NETLIST_kvsu_bank) $(CASES)/scan_macro_enabled.v
	@$(call expect_failure,$@,scripts/check_scan.sh kvsu_bank $(CASES)/scan_macro_enabled.v $(CASES)/scan_macro,chip enable)

case-xprop: $(CELL_MODELS)
	@mkdir -p $(CASES) && python3 tests/cases/xprop_bvalid_unreset.py rtl/top/kvsu_axi_slave.sv $(CASES)/kvsu_axi_slave.sv
	@$(call expect_failure,$@,scripts/check_xprop.sh rtl $(CASES)/xprop \
	  $(patsubst rtl/top/kvsu_axi_slave.sv,$(CASES)/kvsu_axi_slave.sv,$(RTL_kvsu)),s_axi_bvalid)

case-latency: $(CELL_MODELS)
	@$(call case_inputs,$(NETLIST_kvsu_bank) $(NETLIST_kvsu))
	@$(call expect_failure,$@,RUN_NAME=$(RUN_NAME) COMMIT="$(COMMIT)" scripts/check_latency.sh $(CASES)/latency $(CASES)/latency.rst \
	  $(NETLIST_kvsu_bank) $(NETLIST_kvsu) tests/cases/latency_slow_macro.sv,latency 6)

case-layout-channel:
	@$(call case_inputs,$(DEF_kvsu_bank) $(DEF_kvsu))
	@mkdir -p $(CASES) && DEF=$(DEF_kvsu) BROKEN=$(CASES)/channel_wide.def LEFS="$(TECH_LEFS) $(MACRO_LEFS_kvsu)" \
	  openroad -exit -no_init tests/cases/layout_channel_wide.tcl > $(CASES)/channel_wide.def.log 2>&1
	@$(call expect_failure,$@,$(call layout_check,$(DEF_kvsu_bank),$(CASES)/channel_wide.def,$(CASES)/channel,$(PLACED_DEF_kvsu_bank)),channel between)

case-layout-slvt:
	@$(call case_inputs,$(DEF_kvsu_bank) $(DEF_kvsu))
	@mkdir -p $(CASES) && DEF=$(DEF_kvsu_bank) BROKEN=$(CASES)/slvt_swap.def LEFS="$(TECH_LEFS) $(MACRO_LEFS_kvsu_bank)" \
	  openroad -exit -no_init tests/cases/layout_slvt_swap.tcl > $(CASES)/slvt_swap.def.log 2>&1
	@$(call expect_failure,$@,$(call layout_check,$(CASES)/slvt_swap.def,$(DEF_kvsu),$(CASES)/slvt,$(PLACED_DEF_kvsu_bank)),SLVT cells)

case-layout-crowded: $(if $(wildcard $(BANK_RESULTS)/3_placed.odb),$(PLACED_DEF_kvsu_bank))
	@$(call case_inputs,$(DEF_kvsu_bank) $(DEF_kvsu) $(PLACED_DEF_kvsu_bank))
	@mkdir -p $(CASES) && DEF=$(PLACED_DEF_kvsu_bank) BROKEN=$(CASES)/placed_crowded.def LEFS="$(TECH_LEFS) $(MACRO_LEFS_kvsu_bank)" \
	  openroad -exit -no_init tests/cases/layout_placed_crowded.tcl > $(CASES)/placed_crowded.def.log 2>&1
	@$(call expect_failure,$@,$(call layout_check,$(DEF_kvsu_bank),$(DEF_kvsu),$(CASES)/crowded,$(CASES)/placed_crowded.def),placed utilization)

case-ir:
	@$(call expect_failure,$@,python3 scripts/check_ir.py --partition tests/cases/ir_over/kvsu_bank.json \
	  --top tests/cases/ir_over/kvsu.json,VDD drops)

case-skew:
	@$(call case_inputs,$(foreach level,$(BANK_SIGNOFF_OUT) $(CHECK_TOP_SIGNOFF),$(level)/layout/final.v \
	  $(foreach corner,SS FF TT,$(level)/parasitics/$(corner).spef)))
	@$(call expect_failure,$@,$(call skew_check,$(BANK_SIGNOFF_OUT),$(CHECK_TOP_SIGNOFF),$(CASES)/skew,$(PROJECT)/tests/cases/skew_late_partition.tcl),u_bank1 pins)

# a spare input moved from its tie net onto a logic net, and the partition's XOR2x1 spares taken
# out of its west part, which leaves the cells there beyond the reach
case-spares:
	@$(call case_inputs,$(DEF_kvsu_bank))
	@mkdir -p $(CASES) && python3 tests/cases/spare_input_on_logic.py $(DEF_kvsu_bank) $(CASES)/spare_input_on_logic.def
	@$(call expect_failure,$@-input,$(call spare_check,kvsu_bank,$(CASES)/spare_input_on_logic.def,$(CASES)/spares_input),which no tie cell drives)
	@python3 tests/cases/spare_kind_removed.py $(DEF_kvsu_bank) $(CASES)/spare_kind_removed.def XOR2x1 80
	@$(call expect_failure,$@-reach,$(call spare_check,kvsu_bank,$(CASES)/spare_kind_removed.def,$(CASES)/spares_reach),XOR2x1 reach)

# the clear spacing proof on a slave that takes writes back to back
.PHONY: case-clear-spacing-back-to-back
check-cases: case-clear-spacing-back-to-back
case-clear-spacing-back-to-back:
	@$(call expect_failure,$@,tb/formal/clear_spacing.sh $(CASES)/clear_spacing tests/cases/axi_slave_back_to_back.sed,counterexample)

# bad input: the manual's table back at the first derivation's 8 ps for the append inputs
check-cases: case-budget-doc
.PHONY: case-budget-doc
case-budget-doc:
	@mkdir -p $(CASES) && sed -f tests/cases/budgets_stale.sed doc/budgets.rst > $(CASES)/budgets_stale.rst
	@$(call expect_failure,$@,python3 scripts/check_budget_doc.py $(CASES)/budgets_stale.rst \
	  constraints/kvsu_bank/func.sdc constraints/kvsu_bank/shift.sdc,has 8 ps in the manual)
