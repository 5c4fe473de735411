# Coupling between the levels. Each level is extracted alone at sign-off, so the top's wires over and
# beside the partitions and the partitions' wires beneath them never meet. The study places the
# partition's routed wires into the routed top in all four placements, extracts the whole as the flow
# does, splits the result into the top's nets and each placement's own, and times the flat design
# with these against each level extracted alone by the same extraction.
COUPLING_TOP_DIR ?= $(kvsu_DIR)
COUPLING_BANK_DIR ?= $(BUILD)/$(BANK_CONFIG)/$(BANK_RUN)
COUPLING_SIGNOFF ?= $(SIGNOFF_OUT)
COUPLING_OUT ?= $(PROJECT)/build/coupling_levels$(GRADE_SUFFIX)/$(RUN)
COUPLING_PERIODS ?= $(CORE_PERIOD)
COUPLING_INSTANCES := u_bank0 u_bank1 u_bank2 u_bank3

COUPLING_TOP_DEF = $(COUPLING_TOP_DIR)/results/6_final.def
COUPLING_BANK_DEF = $(COUPLING_BANK_DIR)/results/6_final.def
COUPLING_ABSTRACT = $(COUPLING_BANK_DIR)/views/kvsu_bank.lef
COUPLING_CELL_LEFS = $(wordlist 2,9,$(TECH_LEFS)) $(LEF)/fakeram_256x128.lef $(LEF)/fakeram_256x64.lef
COUPLING_INPUTS = $(COUPLING_TOP_DEF) $(COUPLING_BANK_DEF) $(COUPLING_ABSTRACT) \
  $(COUPLING_SIGNOFF)/$(TOP_CONFIG)/layout/final.v $(COUPLING_SIGNOFF)/$(BANK_CONFIG)/layout/final.v

# $(1) top DEF, $(2) folder, $(3) merged DEF, $(4) options
coupling_merge = python3 scripts/coupling_levels_merge.py --top $(1) --partition $(COUPLING_BANK_DEF) \
  --lef $(COUPLING_CELL_LEFS) --abstract $(COUPLING_ABSTRACT) --open-abstract $(2)/kvsu_bank_open.lef --out $(2)/$(3) $(4)

# $(1) DEF, $(2) LEFs besides the kit's, $(3) SPEF, $(4) extraction options
coupling_extraction = LEFS="$(TECH_LEFS) $(LEF)/fakeram_256x128.lef $(LEF)/fakeram_256x64.lef $(2)" DEF=$(1) SPEF=$(3) \
  EXTRACT_OPTIONS="$(4)" FLOW=$(PROJECT)/flow PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  THREADS=$(THREADS) $(ROUTER) scripts/coupling_levels_extract.tcl > $(3:.spef=.log) 2>&1
coupling_extract = $(call coupling_extraction,$(1),$(2),$(3),$(4)) \
  || { tail -5 $(3:.spef=.log); echo "FAIL coupling levels: extraction of $(1)"; exit 1; }

# flat timing as the Makefile's flat_timing runs it, with these parasitics: $(1) period, $(2) corner,
# $(3) role, $(4) cell libraries, $(5) top SPEF, $(6) instance and SPEF pairs, $(7) folder, $(8) the
# port reference registers to keep, or nothing
coupling_levels_timing = mkdir -p $(7) && $(if $(8),REFERENCE_PINS=$(8)) CORE_PERIOD=$(1) MODE=func CORNER=$(2) ROLE=$(3) LIBS="$(4) $(FLAT_MACRO_LIBS)" \
  SDC=constraints/kvsu/func.sdc TOP=kvsu INSTANCES="$(COUPLING_INSTANCES)" \
  TOP_NETLIST=$(COUPLING_SIGNOFF)/$(TOP_CONFIG)/layout/final.v TOP_SPEF=$(5) \
  BLOCK_NETLIST=$(COUPLING_SIGNOFF)/$(BANK_CONFIG)/layout/final.v BLOCK_SPEFS="$(6)" FLAT_TIMING=signoff/flat_timing.tcl \
  NET_GROUPS=$(COUPLING_OUT)/groups.txt OUT=$(7)/groups.tsv ENDPOINTS=$(7)/endpoints.tsv CHOSEN_PINS=$(7)/references.tsv THREADS=$(THREADS) \
  $(ROUTER) scripts/coupling_levels_timing.tcl > $(7)/timing.log 2>&1 \
  && grep -h "^coupling levels timing" $(7)/timing.log \
  || { grep -h "^FAIL coupling levels" $(7)/timing.log; tail -3 $(7)/timing.log; exit 1; }

COUPLING_ALONE_SPEFS = $(foreach instance,$(COUPLING_INSTANCES),$(instance) $(COUPLING_OUT)/kvsu_bank_alone.spef)
COUPLING_MERGED_SPEFS = $(foreach instance,$(COUPLING_INSTANCES),$(instance) $(COUPLING_OUT)/merged_$(instance).spef)

.PHONY: coupling-levels case-coupling-levels
coupling-levels:
	@$(call case_inputs,$(COUPLING_INPUTS))
	@mkdir -p $(COUPLING_OUT)
	@for part in merged supply; do \
	  $(call coupling_merge,$(COUPLING_TOP_DEF),$(COUPLING_OUT),$$part.def,$$([ $$part = supply ] && echo --supply-only)) \
	    > $(COUPLING_OUT)/$$part.merge.log 2>&1; status=$$?; grep -h "^PASS\|^FAIL" $(COUPLING_OUT)/$$part.merge.log; \
	  [ $$status -eq 0 ] || { grep -q "^FAIL" $(COUPLING_OUT)/$$part.merge.log || tail -3 $(COUPLING_OUT)/$$part.merge.log; exit 1; }; \
	done

	@$(call coupling_extract,$(COUPLING_TOP_DEF),$(COUPLING_ABSTRACT),$(COUPLING_OUT)/kvsu_alone.spef,)
	@$(call coupling_extract,$(COUPLING_BANK_DEF),,$(COUPLING_OUT)/kvsu_bank_alone.spef,)

# The top's wire and the partition's meet on each partition pin as two nets, which the extraction
# counts as a fault and then refuses the layout. A first extraction must count exactly one fault a
# pin, and the second keeps its result despite them.
	@$(call coupling_extraction,$(COUPLING_OUT)/merged.def,$(COUPLING_OUT)/kvsu_bank_open.lef,$(COUPLING_OUT)/faults.spef,); true
	@faults=$$(sed -n 's/.*RCX-0577\] \([0-9]*\) faults.*/\1/p' $(COUPLING_OUT)/faults.log); \
	  pins=$$(sed -n 's/.*placements, \([0-9]*\) partition pins.*/\1/p' $(COUPLING_OUT)/merged.merge.log); \
	  if [ -z "$$faults" ] || [ "$$faults" != "$$pins" ]; then \
	    echo "FAIL coupling levels: the merged layout has $${faults:-no count of} faults for $$pins partition pins"; exit 1; fi; \
	  echo "coupling levels: the merged layout's $$faults faults are its $$pins partition pins"
	@$(call coupling_extract,$(COUPLING_OUT)/merged.def,$(COUPLING_OUT)/kvsu_bank_open.lef,$(COUPLING_OUT)/merged.spef,-allow_connection_faults)
	@$(call coupling_extract,$(COUPLING_OUT)/supply.def,$(COUPLING_OUT)/kvsu_bank_open.lef,$(COUPLING_OUT)/supply.spef,)
	@grep -h "RCX-0577\|^\[INFO RCX-0045\]" $(addprefix $(COUPLING_OUT)/,kvsu_alone.log kvsu_bank_alone.log merged.log supply.log)

	@python3 scripts/coupling_levels_split.py --spef $(COUPLING_OUT)/merged.spef --instances $(COUPLING_INSTANCES) \
	  --top-out $(COUPLING_OUT)/merged_top.spef --block-out '$(COUPLING_OUT)/merged_{instance}.spef' \
	  --top-alone $(COUPLING_OUT)/kvsu_alone.spef --block-alone $(COUPLING_OUT)/kvsu_bank_alone.spef \
	  --nets $(COUPLING_OUT)/couplings.tsv
	@python3 scripts/coupling_levels_report.py groups --top-alone $(COUPLING_OUT)/kvsu_alone.spef \
	  --top-merged $(COUPLING_OUT)/merged_top.spef --block-alone $(COUPLING_OUT)/kvsu_bank_alone.spef \
	  --block-merged $(foreach instance,$(COUPLING_INSTANCES),$(instance)=$(COUPLING_OUT)/merged_$(instance).spef) \
	  --top-def $(COUPLING_TOP_DEF) --lef $(COUPLING_CELL_LEFS) $(COUPLING_ABSTRACT) \
	  --block-supply $(COUPLING_OUT)/supply.spef --changes $(COUPLING_OUT)/changes.tsv --groups $(COUPLING_OUT)/groups.txt

	@for period in $(COUPLING_PERIODS); do \
	  for corner in SS FF; do \
	    role=slow; libs="$(CELL_LIBS)"; [ $$corner = FF ] && { role=fast; libs="$(FAST_CELL_LIBS)"; }; \
	    alone=$(COUPLING_OUT)/$$period/$${corner}_alone; \
	    $(call coupling_levels_timing,$$period,$$corner,$$role,$$libs,$(COUPLING_OUT)/kvsu_alone.spef,$(COUPLING_ALONE_SPEFS),$$alone) || exit 1; \
	    $(call coupling_levels_timing,$$period,$$corner,$$role,$$libs,$(COUPLING_OUT)/merged_top.spef,$(COUPLING_MERGED_SPEFS),$(COUPLING_OUT)/$$period/$${corner}_merged,$$alone/references.tsv) || exit 1; \
	  done; \
	done
	@python3 scripts/coupling_levels_report.py table --out $(COUPLING_OUT)/table.rst --summary $(COUPLING_OUT)/summary.tsv \
	  --runs $(foreach period,$(COUPLING_PERIODS),$(period),setup,$(COUPLING_OUT)/$(period)/SS_alone,$(COUPLING_OUT)/$(period)/SS_merged \
	  $(period),hold,$(COUPLING_OUT)/$(period)/FF_alone,$(COUPLING_OUT)/$(period)/FF_merged)
	@column -t -s '	' $(COUPLING_OUT)/summary.tsv

# bad input: the top with u_bank1 moved one M5 track east, so that its pins leave the top's wire ends
check-cases: case-coupling-levels
case-coupling-levels:
	@$(call case_inputs,$(COUPLING_TOP_DEF) $(COUPLING_BANK_DEF) $(COUPLING_ABSTRACT))
	@mkdir -p $(CASES)/coupling_levels
	@python3 tests/cases/coupling_levels_moved.py $(COUPLING_TOP_DEF) $(CASES)/coupling_levels/moved.def
	@$(call expect_failure,$@,$(call coupling_merge,$(CASES)/coupling_levels/moved.def,$(CASES)/coupling_levels,merged.def),ends on the pin)
