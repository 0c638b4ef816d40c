# DAC transmitter unit bench and its fault

DAC_UNIT := build/own_sims/dac_unit

# $(call dac_unit_run,FOLDER,FILE_LIST,WORD): simulate the bench, show its checks, pass on WORD as its last line
define dac_unit_run
	@mkdir -p $(1)
	@echo "simulation: ifl_dac_tx_tb in $(1)"
	@$(call own_simulation,$(2),ifl_dac_tx_tb,,,$(1)/sim.log); status=$$?; \
	grep -E '^(ifl_dac_tx|  pass|  FAIL|BENCH)' $(1)/sim.log; \
	if [ $$status -ne 0 ] || ! tail -1 $(1)/sim.log | grep -qx '$(3)'; then \
	  tail -5 $(1)/sim.log; echo "simulation: ifl_dac_tx_tb did not end in $(3)"; exit 1; fi
endef

.PHONY: dac-unit dac-unit-fault
dac-unit:
	$(call dac_unit_run,$(DAC_UNIT)/rtl,tb/unit/ifl_dac_tx.f,BENCH PASS)

# The read request of release 1.3, which never asked an empty FIFO and so never raised EGRESS_XRUN
dac-unit-fault:
	@mkdir -p $(DAC_UNIT)/no_underflow
	@perl -0pe 's/assign rd_en = running && fifo_ready;/assign rd_en = running && fifo_ready && !fifo_empty;/' \
	  rtl/ifl_dac_tx.sv > $(DAC_UNIT)/no_underflow/ifl_dac_tx.sv
	@! cmp -s rtl/ifl_dac_tx.sv $(DAC_UNIT)/no_underflow/ifl_dac_tx.sv || { echo "dac unit fault: nothing changed"; exit 1; }
	@sed 's|^rtl/ifl_dac_tx.sv$$|$(DAC_UNIT)/no_underflow/ifl_dac_tx.sv|' tb/unit/ifl_dac_tx.f > $(DAC_UNIT)/no_underflow/files.f
	$(call dac_unit_run,$(DAC_UNIT)/no_underflow,$(DAC_UNIT)/no_underflow/files.f,BENCH FAIL)
	@echo "dac unit fault: refused as expected"
