# CI: every step runs, and the last line counts them
CI_STEPS := ci-function-kvsu_bank ci-function-kvsu ci-grade-kvsu_bank ci-grade-kvsu ci-flow ci-equiv ci-early-kvsu_bank ci-early-kvsu \
  ci-early-grade check-floorplan-cases bump-sites-check ci-bank-reset ci-mutant-proof
CI_OUT := $(PROJECT)/build/signoff
CI_THREADS := 4

.PHONY: ci ci-function-kvsu_bank ci-function-kvsu ci-grade-kvsu_bank ci-grade-kvsu ci-early-kvsu_bank ci-early-kvsu ci-early-grade
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then echo "PASS $$step"; passed=$$((passed + 1)); \
	  else echo "FAIL $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

# sources, bench, coverage and mutants of each level
ci_function = signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) \
  --out $(CI_OUT)/ci-$(1)
ci-function-kvsu_bank:
	$(call ci_function,kvsu_bank)
ci-function-kvsu:
	$(call ci_function,kvsu)

# The 1.25 GHz grade's configurations: the same sources and bench, so the lock and the design's
# description alone; its bench runs at 0.8 ns in the sign-off runs.
ci-grade-kvsu_bank:
	signoff run signoff/kvsu_bank_1250.toml --only lock,design -j $(CI_THREADS) --out $(CI_OUT)/ci-kvsu_bank_1250
ci-grade-kvsu:
	signoff run signoff/kvsu_1250.toml --only lock,design -j $(CI_THREADS) --out $(CI_OUT)/ci-kvsu_1250

# constraints and taps before routing: the partition as globally placed, the top as synthesized
ci-early-kvsu_bank: $(kvsu_bank_RESULTS)/3_3_place_gp.def
	signoff run signoff/$(BANK_CONFIG).toml --early $< -j $(CI_THREADS) --out $(CI_OUT)/early-$(BANK_CONFIG)

ci-early-kvsu: $(kvsu_DIR)/synth/kvsu.v
	signoff run signoff/$(TOP_CONFIG).toml --early $< -j $(CI_THREADS) --out $(CI_OUT)/early-$(TOP_CONFIG)

# the same early runs on the 1.25 GHz grade's own partition placement and top synthesis
ci-early-grade:
	@$(MAKE) --no-print-directory GRADE=1250 ci-early-kvsu_bank ci-early-kvsu

# the partition alone through resets in mid-stream: its outputs are zero in reset, which the top's
# pins cannot show
ci-bank-reset: $(CELL_MODELS)
	@mkdir -p $(CI_OUT)/bank-reset && cat $(CELL_MODELS) > $(CI_OUT)/bank-reset/files.f
	@printf '%s\n' $(RTL_kvsu_bank) model/macros/fakeram_256x128.sv tb/kvsu_bank_reset_tb.sv >> $(CI_OUT)/bank-reset/files.f
	@$(SIMULATE) -f $(CI_OUT)/bank-reset/files.f --top kvsu_bank_reset_tb > $(CI_OUT)/bank-reset/simulation.log 2>&1 \
	  && grep -h "BENCH PASS" $(CI_OUT)/bank-reset/simulation.log \
	  || { grep -h "ERROR\|FAIL" $(CI_OUT)/bank-reset/simulation.log | head; false; }

# the proof that top mutant 92 of the sign-off draw changes no output, and its failing control
ci-mutant-proof:
	@tb/formal/mutant92.sh $(CI_OUT)/formal

# the proof that two error counter clears are at least three axi_clk cycles apart
CI_STEPS += ci-clear-spacing
.PHONY: ci-clear-spacing
ci-clear-spacing:
	@tb/formal/clear_spacing.sh $(CI_OUT)/formal/clear_spacing

# the budgets manual's minimum input delays against the partition's constraints, and its bad input
CI_STEPS += ci-budget-doc case-budget-doc
.PHONY: ci-budget-doc
ci-budget-doc:
	@python3 scripts/check_budget_doc.py doc/budgets.rst constraints/kvsu_bank/func.sdc constraints/kvsu_bank/shift.sdc

# the descriptor queue alone, its counter driven by the bench and carried over idle gaps near 2^31 and 2^32
CI_STEPS += ci-queue-age
.PHONY: ci-queue-age
ci-queue-age: $(CELL_MODELS)
	@mkdir -p $(CI_OUT)/queue-age && cat $(CELL_MODELS) > $(CI_OUT)/queue-age/files.f
	@printf '%s\n' rtl/common/kvsu_clock_gate.sv rtl/top/kvsu_desc_queue.sv tb/kvsu_desc_queue_tb.sv >> $(CI_OUT)/queue-age/files.f
	@$(SIMULATE) -f $(CI_OUT)/queue-age/files.f --top kvsu_desc_queue_tb > $(CI_OUT)/queue-age/simulation.log 2>&1 \
	  && grep -h "BENCH PASS" $(CI_OUT)/queue-age/simulation.log \
	  || { grep -h "ERROR\|FAIL" $(CI_OUT)/queue-age/simulation.log | head; false; }
