# hand-off views for chip integration, from the final layouts
HANDOFF := $(PROJECT)/build/handoff

.PHONY: handoff
handoff: $(kvsu_RESULTS)/6_final.gds $(BANK_VIEWS)/kvsu_bank.lef
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/kvsu $(HANDOFF)/kvsu_bank
	cp $(kvsu_RESULTS)/6_final.gds $(HANDOFF)/kvsu/kvsu.gds
	cp $(kvsu_RESULTS)/6_final.v $(HANDOFF)/kvsu/kvsu.v
	cp $(kvsu_RESULTS)/6_final.spef $(HANDOFF)/kvsu/kvsu.spef
	cp constraints/kvsu/func.sdc $(HANDOFF)/kvsu/kvsu_func.sdc
	cp constraints/kvsu/shift.sdc $(HANDOFF)/kvsu/kvsu_shift.sdc
	cp $(kvsu_bank_RESULTS)/6_final.gds $(HANDOFF)/kvsu_bank/kvsu_bank.gds
	cp $(kvsu_bank_RESULTS)/6_final.v $(HANDOFF)/kvsu_bank/kvsu_bank.v
	cp $(kvsu_bank_RESULTS)/6_final.spef $(HANDOFF)/kvsu_bank/kvsu_bank.spef
	cp $(BANK_VIEWS)/kvsu_bank.lef $(BANK_VIEWS)/kvsu_bank_slow.lib $(BANK_VIEWS)/kvsu_bank_typical.lib \
	  $(BANK_VIEWS)/kvsu_bank_fast.lib $(HANDOFF)/kvsu_bank/
	cp constraints/kvsu_bank/func.sdc $(HANDOFF)/kvsu_bank/kvsu_bank_func.sdc
	cp constraints/kvsu_bank/shift.sdc $(HANDOFF)/kvsu_bank/kvsu_bank_shift.sdc
