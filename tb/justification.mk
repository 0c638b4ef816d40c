# Justification vote on the downlink, on the RTL and on copies of the destuffer with its copy or vote misplaced

JUSTIFICATION := build/own_sims/justification
JUSTIFICATION_FILES = $(KIT_MODELS)

# $(call justification_run,FOLDER,RTL,WORD): simulate the bench with its progress shown, pass on WORD
define justification_run
	@mkdir -p $(1)
	@printf '%s\n' $(JUSTIFICATION_FILES) $(2) tb/ifl_justification_tb.sv > $(1)/files.f
	@echo "simulation: ifl_justification_tb in $(1)"
	@$(call own_simulation,$(1)/files.f,ifl_justification_tb,.,,$(1)/sim.log); status=$$?; \
	grep -E '^(test|locked|frame|DAC)|ERROR' $(1)/sim.log | head -60; grep '^BENCH' $(1)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^$(3)' $(1)/sim.log; then tail -5 $(1)/sim.log; echo "simulation: ifl_justification_tb FAILED"; exit 1; fi
endef

# $(call justification_fault,NAME,PERL): apply one change to a copy of the destuffer, which the bench must refuse
define justification_fault
	@mkdir -p $(JUSTIFICATION)/$(1)
	@perl -0pe '$(2)' rtl/ifl_destuffer.sv > $(JUSTIFICATION)/$(1)/ifl_destuffer.sv
	@! cmp -s rtl/ifl_destuffer.sv $(JUSTIFICATION)/$(1)/ifl_destuffer.sv || { echo "justification fault $(1): nothing changed"; exit 1; }
	@diff rtl/ifl_destuffer.sv $(JUSTIFICATION)/$(1)/ifl_destuffer.sv | grep '^[<>]' || true
	$(call justification_run,$(JUSTIFICATION)/$(1),$(patsubst rtl/ifl_destuffer.sv,$(JUSTIFICATION)/$(1)/ifl_destuffer.sv,$(TOP_RTL)),BENCH FAIL)
	@echo "justification fault $(1): refused as expected"
endef

.PHONY: justification justification-fault justification-fault-vote
justification: rtl/files.f
	$(call justification_run,$(JUSTIFICATION)/rtl,$(TOP_RTL),BENCH PASS)

# Copy 0 loaded in every justification codeword, so that the vote takes copy 1 twice
justification-fault: rtl/files.f
	$(call justification_fault,copy,s/if \(codeword == 3.d0\) begin(\n\s*copy0 <=)/if (1'"'"'b1) begin$$1/)

# The count taken at codewords 0 and 1, before the third copy has arrived
justification-fault-vote: rtl/files.f
	$(call justification_fault,vote,s/if \(codeword == 3.d2\) begin(\n\s*samples_current <=)/if (!(codeword == 3'"'"'d2)) begin$$1/)
