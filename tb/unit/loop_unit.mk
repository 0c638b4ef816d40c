# VCXO loop unit bench and its fault

LOOP_UNIT := build/own_sims/loop_unit
LOOP_UNIT_FAULT := $(LOOP_UNIT)/ki_step

# $(call loop_unit_run,FOLDER,FILE_LIST,FAILURES): simulate the bench, show its headings, verdict and first failures
# A run that crashes or ends without a verdict on its last line fails here, whatever the verdict asked for.
define loop_unit_run
	@mkdir -p $(1)
	@echo "simulation: ifl_vcxo_loop_tb in $(1)"
	@$(call own_simulation,$(2),ifl_vcxo_loop_tb,,,$(1)/sim.log); status=$$?; \
	awk '/^ifl_vcxo_loop|^[0-9]+ failures in|^BENCH/ { print; next } /^  FAIL/ && shown++ < $(3) { print }' $(1)/sim.log; \
	if [ $$status -ne 0 ] || ! tail -1 $(1)/sim.log | grep -qE '^BENCH (PASS|FAIL)$$'; then \
	  tail -5 $(1)/sim.log; echo "simulation: ifl_vcxo_loop_tb did not finish"; exit 1; fi
endef

.PHONY: loop-unit loop-unit-fault
loop-unit:
	$(call loop_unit_run,$(LOOP_UNIT)/rtl,tb/unit/ifl_vcxo_loop.f,400)
	@tail -1 $(LOOP_UNIT)/rtl/sim.log | grep -qx 'BENCH PASS' || \
	  { echo "loop unit: the RTL failed the bench"; exit 1; }

# KI_SHIFT - 5 in the acquisition gear, which the bench must refuse with failures beyond any of the RTL's own
loop-unit-fault:
	@mkdir -p $(LOOP_UNIT_FAULT)
	@perl -0pe 's/ki_shift - 4.d6;/ki_shift - 4'"'"'d5;/' rtl/ifl_vcxo_loop.sv > $(LOOP_UNIT_FAULT)/ifl_vcxo_loop.sv
	@! cmp -s rtl/ifl_vcxo_loop.sv $(LOOP_UNIT_FAULT)/ifl_vcxo_loop.sv || { echo "loop unit fault: nothing changed"; exit 1; }
	@diff rtl/ifl_vcxo_loop.sv $(LOOP_UNIT_FAULT)/ifl_vcxo_loop.sv | grep '^[<>]' || true
	@printf '%s\n' $(LOOP_UNIT_FAULT)/ifl_vcxo_loop.sv tb/unit/ifl_vcxo_loop_tb.sv > $(LOOP_UNIT_FAULT)/files.f
	$(call loop_unit_run,$(LOOP_UNIT_FAULT)/rtl,tb/unit/ifl_vcxo_loop.f,0)
	$(call loop_unit_run,$(LOOP_UNIT_FAULT),$(LOOP_UNIT_FAULT)/files.f,30)
	@tail -1 $(LOOP_UNIT_FAULT)/sim.log | grep -qx 'BENCH FAIL' || { echo "loop unit fault: the copy passed"; exit 1; }
	@grep '^  FAIL' $(LOOP_UNIT_FAULT)/rtl/sim.log > $(LOOP_UNIT_FAULT)/rtl_failures.txt || true
	@grep '^  FAIL' $(LOOP_UNIT_FAULT)/sim.log | grep -vxFf $(LOOP_UNIT_FAULT)/rtl_failures.txt \
	  > $(LOOP_UNIT_FAULT)/own_failures.txt || { echo "loop unit fault: no failure beyond those of the RTL"; exit 1; }
	@echo "loop unit fault: refused as expected," \
	  "$$(wc -l < $(LOOP_UNIT_FAULT)/own_failures.txt) failures beyond those of the RTL"
