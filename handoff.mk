# Hand-off views for chip integration, from the final layouts of a run, one folder for each grade
# with its files named by the grade (kvsu_1250.gds, kvsu_bank_1250.lef and the rest; the modules
# inside keep their names). HANDOFF_BUILD may name another build folder (with flow/ and signoff/
# below it), which is then only read.
HANDOFF ?= $(PROJECT)/build/handoff
HANDOFF_GRADE := $(HANDOFF)/grade_$(GRADE)
HANDOFF_BUILD ?= $(PROJECT)/build
check_top_layout = $(if $(filter kvsu,$(2)),$(if $(TOP_ECO_NAME),$(1)/$(TOP_ECO_NAME),$(1)/flow/$(TOP_CONFIG)/$(RUN)),$(1)/$(2:kvsu_%=%))
# the top as the flow leaves it, or HANDOFF_TOP=kvsu_NAME for the top after the ECO of that name
HANDOFF_TOP ?= kvsu
handoff_top := $(call check_top_layout,$(HANDOFF_BUILD),$(HANDOFF_TOP))
handoff_top_signoff := $(HANDOFF_TOP)$(GRADE_SUFFIX)
handoff_bank := $(HANDOFF_BUILD)/flow/$(BANK_CONFIG)/$(BANK_RUN)
handoff_signoff := $(HANDOFF_BUILD)/signoff
handoff_layouts := $(if $(filter $(PROJECT)/build,$(HANDOFF_BUILD)),$(handoff_top)/results/6_final.gds $(BANK_VIEWS)/kvsu_bank.lef)

# per-corner parasitics come from the sign-off runs, which extract each corner from the final layout
CORNER_NAMES := SS:slow TT:typical FF:fast
HANDOFF_INPUTS = $(foreach level,$(handoff_top_signoff) $(BANK_CONFIG),$(handoff_signoff)/$(level)/parasitics/SS.spef \
  $(handoff_signoff)/$(level)/parasitics/TT.spef $(handoff_signoff)/$(level)/parasitics/FF.spef) \
  $(handoff_top)/results/6_final.odb $(handoff_top)/results/6_final.spef $(handoff_top)/results/6_final.gds \
  $(handoff_top)/results/6_final.v $(handoff_top)/results/6_final.def $(handoff_bank)/results/6_final.gds \
  $(handoff_bank)/results/6_final.v $(handoff_bank)/results/6_final.def \
  $(handoff_signoff)/$(handoff_top_signoff)/report.json $(handoff_signoff)/$(BANK_CONFIG)/report.json \
  $(handoff_bank)/views/kvsu_bank.lef $(foreach corner,slow typical fast,$(handoff_bank)/views/kvsu_bank_$(corner).lib \
  $(handoff_bank)/views/kvsu_bank_$(corner)_latency.txt) \
  doc/budgets.rst

.PHONY: handoff handoff-grade
handoff:
	@for grade in $(SIGNOFF_GRADES); do $(MAKE) --no-print-directory GRADE=$$grade handoff-grade || exit 1; done
	@cd $(HANDOFF) && find grade_* -type f | sort | xargs sha256sum > SHA256SUMS
	@echo "hand-off views in $(HANDOFF):" && cd $(HANDOFF) && ls grade_*

handoff-grade: $(handoff_layouts) $(CELL_MODELS)
	@for file in $(HANDOFF_INPUTS); do \
	  if [ ! -f $$file ]; then echo "FAIL handoff: no $$file"; exit 1; fi; \
	done
	@for pair in $(handoff_top_signoff):$(handoff_top) $(BANK_CONFIG):$(handoff_bank); do \
	  layout=$${pair#*:}/results/6_final.def; \
	  if ! grep -q $$(sha256sum $$layout | cut -c1-64) $(handoff_signoff)/$${pair%%:*}/report.json; then \
	    echo "FAIL handoff: the sign-off run in $(handoff_signoff)/$${pair%%:*} was not made on $$layout"; exit 1; \
	  fi; \
	done
	rm -rf $(HANDOFF_GRADE)
	mkdir -p $(HANDOFF_GRADE)/$(TOP_CONFIG) $(HANDOFF_GRADE)/$(BANK_CONFIG) $(HANDOFF_GRADE)/logs
	@$(call top_views,slow,$(CELL_LIBS))
	@$(call top_views,fast,$(FAST_CELL_LIBS))
	@$(call top_views,typical,$(subst _SS_,_TT_,$(CELL_LIBS)))
	cp $(handoff_top)/results/6_final.gds $(HANDOFF_GRADE)/$(TOP_CONFIG)/$(TOP_CONFIG).gds
	cp $(handoff_top)/results/6_final.v $(HANDOFF_GRADE)/$(TOP_CONFIG)/$(TOP_CONFIG).v
	cp $(handoff_bank)/results/6_final.gds $(HANDOFF_GRADE)/$(BANK_CONFIG)/$(BANK_CONFIG).gds
	cp $(handoff_bank)/results/6_final.v $(HANDOFF_GRADE)/$(BANK_CONFIG)/$(BANK_CONFIG).v
	cp $(handoff_bank)/views/kvsu_bank.lef $(HANDOFF_GRADE)/$(BANK_CONFIG)/$(BANK_CONFIG).lef
	@for corner in slow typical fast; do \
	  cp $(handoff_bank)/views/kvsu_bank_$$corner.lib $(HANDOFF_GRADE)/$(BANK_CONFIG)/$(BANK_CONFIG)_$$corner.lib; \
	  cp $(handoff_bank)/views/kvsu_bank_$${corner}_latency.txt $(HANDOFF_GRADE)/$(BANK_CONFIG)/$(BANK_CONFIG)_$${corner}_latency.txt; \
	done
	@for level in kvsu kvsu_bank; do \
	  name=$${level}$(GRADE_SUFFIX); run=$$name; [ $$level = kvsu ] && run=$(handoff_top_signoff); \
	  for pair in $(CORNER_NAMES); do \
	    cp $(handoff_signoff)/$$run/parasitics/$${pair%%:*}.spef $(HANDOFF_GRADE)/$$name/$${name}_$${pair##*:}.spef; \
	  done; \
	  for mode in func shift; do \
	    { echo "# core period of grade $(GRADE), ps"; echo "set ::env(CORE_PERIOD) $(CORE_PERIOD)"; cat constraints/$$level/$$mode.sdc; } \
	      > $(HANDOFF_GRADE)/$$name/$${name}_$$mode.sdc; \
	  done; \
	done
	@python3 scripts/check_budget_doc.py doc/budgets.rst constraints/kvsu_bank/func.sdc constraints/kvsu_bank/shift.sdc
	cp doc/budgets.rst $(HANDOFF_GRADE)/
	@RUN_NAME=$(RUN_NAME) COMMIT="$(COMMIT)" scripts/check_latency.sh $(HANDOFF_GRADE)/logs/latency $(HANDOFF_GRADE)/latency.rst \
	  $(handoff_bank)/results/6_final.v $(handoff_top)/results/6_final.v
	@{ echo "grade $(GRADE), core period $(CORE_PERIOD) ps"; echo "top run $(RUN), $(HANDOFF_TOP): $(handoff_top)"; \
	  echo "partition run $(BANK_RUN): $(handoff_bank)"; \
	  echo "sign-off outputs: $(handoff_signoff)"; echo "written at commit $$(git rev-parse --short HEAD)"; } > $(HANDOFF_GRADE)/runs.txt

# The top's LEF and Liberty views, one corner a session as the partition's are, with the
# partition's view of that corner for the four instances and no port drivers in the constraints.
top_views = ODB=$(handoff_top)/results/6_final.odb SPEF=$(handoff_top)/results/6_final.spef CORNER=$(1) \
  LIBS="$(2) $(NLDM)/fakeram_256x64.lib $(handoff_bank)/views/kvsu_bank_$(1).lib" SDC=constraints/kvsu/func.sdc \
  VIEWS=$(HANDOFF_GRADE)/$(TOP_CONFIG) VIEW_NAME=$(TOP_CONFIG) $(ROUTER) $(PROJECT)/flow/top_views.tcl \
  > $(HANDOFF_GRADE)/logs/views_$(1).log 2>&1 || { tail -30 $(HANDOFF_GRADE)/logs/views_$(1).log; false; }

# The one partition abstract in its four placements: its pins on the top's tracks, router markers
# at its edges, its supply straps and drop, its timing against flat timing and the clock at its
# port registers. ABSTRACT_BUILD names the build folder of the run, which is only read.
ABSTRACT_BUILD ?= $(PROJECT)/build
ABSTRACT_OUT ?= $(PROJECT)/build/abstract$(GRADE_SUFFIX)/$(RUN)
abstract_top := $(ABSTRACT_BUILD)/flow/$(TOP_CONFIG)/$(RUN)
abstract_def := $(call check_top_layout,$(ABSTRACT_BUILD),$(CHECK_TOP))/results/6_final.def
abstract_bank := $(ABSTRACT_BUILD)/flow/$(BANK_CONFIG)/$(BANK_RUN)
abstract_signoff := $(ABSTRACT_BUILD)/signoff
ABSTRACT_TIMING := $(foreach view,flat abstract,$(foreach corner,slow fast,$(foreach mode,func shift,\
  $(ABSTRACT_OUT)/timing/$(view)_$(corner)_$(mode).tsv)))

.PHONY: abstract-study abstract-timing case-abstract
abstract-study: abstract-timing
	@$(call abstract_study,$(abstract_def),$(ABSTRACT_OUT)/abstract_study.rst)

abstract-timing:
	@rm -rf $(ABSTRACT_OUT)/timing && mkdir -p $(ABSTRACT_OUT)/timing
	@for mode in func shift; do \
	  $(call abstract_timing,flat,slow,SS,$(CELL_LIBS) $(FLAT_MACRO_LIBS)) || exit 1; \
	  $(call abstract_timing,flat,fast,FF,$(FAST_CELL_LIBS) $(FLAT_MACRO_LIBS)) || exit 1; \
	  $(call abstract_timing,abstract,slow,SS,$(CELL_LIBS) $(NLDM)/fakeram_256x64.lib $(abstract_bank)/views/kvsu_bank_slow.lib) || exit 1; \
	  $(call abstract_timing,abstract,fast,FF,$(FAST_CELL_LIBS) $(NLDM)/fakeram_256x64.lib $(abstract_bank)/views/kvsu_bank_fast.lib) || exit 1; \
	done

# $(1) flat or abstract, $(2) corner, $(3) its parasitics, $(4) libraries; the mode comes from the loop
abstract_timing = ( stem=$(ABSTRACT_OUT)/timing/$(1)_$(2)_$$mode; \
  VIEW=$(1) CORNER=$(2) MODE=$$mode LIBS="$(4)" SDC=constraints/kvsu/$$mode.sdc \
  TOP_NETLIST=$(abstract_signoff)/$(CHECK_TOP)$(GRADE_SUFFIX)/layout/final.v \
  TOP_SPEF=$(abstract_signoff)/$(CHECK_TOP)$(GRADE_SUFFIX)/parasitics/$(3).spef \
  BLOCK_NETLIST=$(abstract_signoff)/$(BANK_CONFIG)/layout/final.v BLOCK_SPEF=$(abstract_signoff)/$(BANK_CONFIG)/parasitics/$(3).spef \
  OUT=$$stem.tsv $(ROUTER) scripts/abstract_timing.tcl > $$stem.log 2>&1; status=$$?; \
  grep -h "^PASS\|^FAIL" $$stem.log || echo "FAIL abstract timing $(1) $(2) $$mode: no verdict, see $$stem.log"; \
  [ $$status -eq 0 ] && grep -q "^PASS" $$stem.log )

# $(1) the top's DEF, $(2) the table
# the margins that the top's repair keeps on the abstract, as its settings give them
top_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/kvsu/config.mk $(filter-out flow/kvsu/config.mk,$(call level_config,kvsu)) | tail -1)
TOP_SETUP_MARGIN := $(call top_setting,SETUP_SLACK_MARGIN)
TOP_HOLD_MARGIN := $(call top_setting,HOLD_SLACK_MARGIN)

abstract_study = python3 scripts/abstract_study.py --run $(RUN) --lef $(abstract_bank)/views/kvsu_bank.lef \
  --tech-lef $(LEF)/asap7_tech_1x_201209.lef --def $(1) --drc $(abstract_top)/reports/5_route_drc.rpt \
  --route-log $(abstract_top)/logs/5_2_route.log --ir $(abstract_signoff)/$(CHECK_TOP)$(GRADE_SUFFIX)/ir \
  --signoff-report $(abstract_signoff)/$(CHECK_TOP)$(GRADE_SUFFIX)/report.json --timing $(ABSTRACT_OUT)/timing --period $(CORE_PERIOD) \
  --slow-view $(abstract_bank)/views/kvsu_bank_slow.lib --fast-view $(abstract_bank)/views/kvsu_bank_fast.lib --out $(2) \
  --setup-margin "$(TOP_SETUP_MARGIN)" --hold-margin "$(TOP_HOLD_MARGIN)"

# bad input: u_bank3 half an M5 pitch off its place, which puts its pins between the top's tracks
case-abstract:
	@$(call case_inputs,$(ABSTRACT_TIMING) $(abstract_def))
	@mkdir -p $(CASES) && python3 tests/cases/abstract_bank_off_track.py $(abstract_def) \
	  $(CASES)/abstract_off_track.def
	@$(call expect_failure,$@,$(call abstract_study,$(CASES)/abstract_off_track.def,$(CASES)/abstract_off_track.rst),u_bank3: .* pins lie off)
