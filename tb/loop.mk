# Closed VCXO loop at the chip pins, on the RTL, on a copy with the density inverted and on the final netlist

LOOP_CHIP := build/own_sims/loop_chip
LOOP_CHIP_BENCH := tb/ifl_loop_tb.sv

# Final netlists with the kit models and bond pad model of the latency bench, from tb/latency/latency.mk
LOOP_CHIP_NETLIST_FILES = $(LATENCY_MODELS) flow/matariki_ifl/views/bondpad_70x70.v $(LATENCY_TOP_NETLIST) \
  $(LATENCY_RSDEC_NETLIST)

# Simulation of the bench in FOLDER: the RTL like the other chip benches, the netlist on the latency bench's threads
loop_chip_rtl_simulation = $(call own_simulation,$(1)/files.f,ifl_loop_tb,.,,$(1)/sim.log)
loop_chip_netlist_simulation = $(call latency_simulation,$(1)/files.f,+incdir+.,ifl_loop_tb) > $(1)/sim.log 2>&1

# $(call loop_chip_run,FOLDER,FILES,WORD,SIMULATION): simulate the bench with its figures shown, pass on WORD
define loop_chip_run
	@mkdir -p $(1)
	@printf '%s\n' $(2) $(LOOP_CHIP_BENCH) > $(1)/files.f
	@echo "simulation: ifl_loop_tb in $(1)"
	@start=$$(date +%s); $(call $(4),$(1)); status=$$?; \
	awk '/ERROR/ { if (++errors <= 12) print; next } /^(loop: window|DAC: in order)/ { next } \
	  /^(test|loop|DAC|xrun|BENCH)|errors$$/' $(1)/sim.log; \
	echo "simulation: ifl_loop_tb took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || ! grep -q '^$(3)' $(1)/sim.log; then tail -5 $(1)/sim.log; echo "simulation: ifl_loop_tb FAILED"; exit 1; fi
endef

.PHONY: loop-chip loop-chip-fault loop-chip-netlist
loop-chip: rtl/files.f
	$(call loop_chip_run,$(LOOP_CHIP)/rtl,$(KIT_MODELS) $(TOP_RTL),BENCH PASS,loop_chip_rtl_simulation)

# The carry on vcxo_ctl inverted, so that a higher control lowers the VCXO, which the bench must refuse
loop-chip-fault: rtl/files.f
	@mkdir -p $(LOOP_CHIP)/fault
	@perl -0pe 's/(\bvcxo_ctl\s*<=\s*+)(?!1.b0;)([^;]+);/$$1!($$2);/g' rtl/ifl_vcxo_loop.sv > $(LOOP_CHIP)/fault/ifl_vcxo_loop.sv
	@! cmp -s rtl/ifl_vcxo_loop.sv $(LOOP_CHIP)/fault/ifl_vcxo_loop.sv || { echo "loop chip fault: vcxo_ctl unchanged"; exit 1; }
	@diff rtl/ifl_vcxo_loop.sv $(LOOP_CHIP)/fault/ifl_vcxo_loop.sv | grep '^[<>]' || true
	$(call loop_chip_run,$(LOOP_CHIP)/fault,$(KIT_MODELS) $(patsubst rtl/ifl_vcxo_loop.sv,$(LOOP_CHIP)/fault/ifl_vcxo_loop.sv,$(TOP_RTL)),BENCH FAIL,loop_chip_rtl_simulation)
	@echo "loop chip fault: refused as expected"

# Run the bench on the final netlists, with no stand-in where one is missing
loop-chip-netlist:
	@$(if $(LATENCY_MODELS),true,echo "loop chip: no kit models, since tb/latency/latency.mk is not included"; exit 1)
	@for netlist in $(LATENCY_TOP_NETLIST) $(LATENCY_RSDEC_NETLIST); do \
	  [ -s $$netlist ] || { echo "loop chip: no final netlist $$netlist"; exit 1; }; done
	$(call loop_chip_run,$(LOOP_CHIP)/netlist,$(LOOP_CHIP_NETLIST_FILES),BENCH PASS,loop_chip_netlist_simulation)
