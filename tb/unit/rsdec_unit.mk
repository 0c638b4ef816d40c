# Decoder partition unit bench with the RS model's cases, and its fault

RSDEC_UNIT := build/own_sims/rsdec_unit
RSDEC_UNIT_CASES := $(RSDEC_UNIT)/cases.hex
RSDEC_UNIT_FAULT := $(RSDEC_UNIT)/no_length_check
RSDEC_UNIT_MODEL := tb/unit/rsdec_cases.py model/ifl_model/rs.py model/ifl_model/gf.py

# Received words, expected data and status of every case, from the model
$(RSDEC_UNIT_CASES): $(RSDEC_UNIT_MODEL)
	@mkdir -p $(@D)
	@$(PYTHON) tb/unit/rsdec_cases.py $@

# $(call rsdec_unit_run,FOLDER,FILE_LIST,PE_COUNT,FAILURES): simulate the bench on the cases, show its progress and
# its first failures as it runs
# A run that crashes, loads no case or ends without a verdict on its last line fails here, whatever the verdict.
define rsdec_unit_run
	@mkdir -p $(1)
	@printf '%s\n' '-f $(2)' '-G PE_COUNT=$(3)' '+cases=$(RSDEC_UNIT_CASES)' > $(1)/files.f
	@echo "simulation: ifl_rsdec_tb at PE_COUNT $(3) in $(1)"
	@: > $(1)/sim.log; start=$$(date +%s); \
	$(call own_simulation,$(1)/files.f,ifl_rsdec_tb,,,$(1)/sim.log) & simulation=$$!; \
	tail -n +1 -f --pid=$$simulation $(1)/sim.log 2>/dev/null | \
	  awk '/^ifl_rsdec_tb|^BENCH/ { print; fflush(); next } /^FAIL/ && shown++ < $(4) { print; fflush() }'; \
	wait $$simulation; status=$$?; \
	echo "simulation: ifl_rsdec_tb ended with status $$status in $$(($$(date +%s) - start)) s"; \
	if [ $$status -ne 0 ] || ! tail -1 $(1)/sim.log | grep -qE '^BENCH (PASS|FAIL)$$' || \
	  ! grep -qE '^ifl_rsdec_tb: [1-9][0-9]* model cases loaded' $(1)/sim.log; then \
	  tail -5 $(1)/sim.log; echo "simulation: ifl_rsdec_tb did not finish on the model cases"; exit 1; fi
endef

.PHONY: rsdec-unit rsdec-unit-fault
rsdec-unit: $(RSDEC_UNIT_CASES)
	$(call rsdec_unit_run,$(RSDEC_UNIT)/pe25,tb/unit/ifl_rsdec.f,25,20)
	$(call rsdec_unit_run,$(RSDEC_UNIT)/pe9,tb/unit/ifl_rsdec.f,9,20)
	@for count in 25 9; do \
	  tail -1 $(RSDEC_UNIT)/pe$$count/sim.log | grep -qx 'BENCH PASS' || \
	    { echo "rsdec unit: the RTL at PE_COUNT $$count failed the bench"; exit 1; }; \
	done
	@echo "rsdec unit: passed at PE_COUNT 25 and 9"

# The status test without the solver's length, which passed words whose locator degree is below L as clean
rsdec-unit-fault: $(RSDEC_UNIT_CASES)
	@mkdir -p $(RSDEC_UNIT_FAULT)
	@perl -0pe 's/lambda_zero_hold \| length_mismatch_hold \| /lambda_zero_hold | /' \
	  rtl/ifl_rs_chien_forney.sv > $(RSDEC_UNIT_FAULT)/ifl_rs_chien_forney.sv
	@! cmp -s rtl/ifl_rs_chien_forney.sv $(RSDEC_UNIT_FAULT)/ifl_rs_chien_forney.sv || \
	  { echo "rsdec unit fault: nothing changed"; exit 1; }
	@diff rtl/ifl_rs_chien_forney.sv $(RSDEC_UNIT_FAULT)/ifl_rs_chien_forney.sv | grep '^[<>]' || true
	@sed 's|^rtl/ifl_rs_chien_forney.sv$$|$(RSDEC_UNIT_FAULT)/ifl_rs_chien_forney.sv|' tb/unit/ifl_rsdec.f \
	  > $(RSDEC_UNIT_FAULT)/rtl.f
	@grep -qx '$(RSDEC_UNIT_FAULT)/ifl_rs_chien_forney.sv' $(RSDEC_UNIT_FAULT)/rtl.f || \
	  { echo "rsdec unit fault: the file list does not take the copy"; exit 1; }
	$(call rsdec_unit_run,$(RSDEC_UNIT_FAULT),$(RSDEC_UNIT_FAULT)/rtl.f,25,20)
	@tail -1 $(RSDEC_UNIT_FAULT)/sim.log | grep -qx 'BENCH FAIL' || { echo "rsdec unit fault: the copy passed"; exit 1; }
	@echo "rsdec unit fault: refused as expected, $$(grep -c '^FAIL' $(RSDEC_UNIT_FAULT)/sim.log) failures shown" \
	  "of $$(sed -n 's/^\([0-9]*\) failures$$/\1/p' $(RSDEC_UNIT_FAULT)/sim.log)"
