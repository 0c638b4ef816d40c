# Latency bench on the RTL and on the final netlists, included by the Makefile

LATENCY_OUT ?= build/latency
LATENCY_BENCH := tb/latency/ifl_latency_tb.sv

# Kit models, with the bench's delay gate ahead of the cell library
LATENCY_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LATENCY_MODELS := +define+FUNCTIONAL tb/ifl_tb_delay_cell.v \
  $(LATENCY_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(LATENCY_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(LATENCY_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(addprefix $(LATENCY_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    RM_IHPSG13_2P_256x32_c2_bm_bist.v)
LATENCY_RTL = $(shell sed -e 's|//.*||' -e 's|#.*||' rtl/files.f)

# Final netlists of the chip and of the decoder partition
LATENCY_TOP_NETLIST ?= build/matariki_ifl/final.v
LATENCY_RSDEC_NETLIST ?= build/ifl_rsdec/final.v
LATENCY_NETLIST_FILES = flow/matariki_ifl/views/bondpad_70x70.v $(LATENCY_TOP_NETLIST) $(LATENCY_RSDEC_NETLIST) \
  +define+LATENCY_NETLIST

# $(call latency_run,FOLDER,FILES,PLUSARGS): write the file list, simulate with the progress shown, check the verdict
define latency_run
	@mkdir -p $(1)
	@printf '%s\n' $(LATENCY_MODELS) $(2) $(LATENCY_BENCH) > $(1)/files.f
	@echo "latency: simulating in $(1)"
	@set -o pipefail; $(call latency_simulation,$(1)/files.f,$(3)) 2>&1 | tee $(1)/sim.log \
	  | grep --line-buffered -E '(^| ns )latency:|^(FIGURE|BENCH)|ERROR|[Ee]rror'; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(1)/sim.log; then \
	  tail -5 $(1)/sim.log; echo "latency: FAILED in $(1)"; exit 1; fi
endef

# $(call latency_refused,FOLDER,FILES,PLUSARGS): the same run with a bad setting, which the bench must refuse
define latency_refused
	@mkdir -p $(1)
	@printf '%s\n' $(LATENCY_MODELS) $(2) $(LATENCY_BENCH) > $(1)/files.f
	@echo "latency: simulating in $(1), expected to fail"
	@$(call latency_simulation,$(1)/files.f,$(3)) > $(1)/sim.log 2>&1; \
	grep -E '^FIGURE|over the limit' $(1)/sim.log; \
	if grep -q '^BENCH FAIL' $(1)/sim.log && grep -q 'over the limit' $(1)/sim.log; then echo "latency: refused as expected"; \
	else echo "latency: the bad setting passed"; exit 1; fi
endef

# Run the bench on the RTL
.PHONY: latency-rtl
latency-rtl:
	$(call latency_run,$(LATENCY_OUT)/rtl,$(LATENCY_RTL),)

# Run the bench on the final netlists, with no stand-in where one is missing
.PHONY: latency-netlist
latency-netlist:
	@for netlist in $(LATENCY_TOP_NETLIST) $(LATENCY_RSDEC_NETLIST); do \
	  [ -s $$netlist ] || { echo "latency: no final netlist $$netlist"; exit 1; }; done
	$(call latency_run,$(LATENCY_OUT)/netlist,$(LATENCY_NETLIST_FILES),)

# Hold the RTL to budgets half a cycle under its figures, which the bench must refuse
.PHONY: latency-refused
latency-refused:
	$(call latency_refused,$(LATENCY_OUT)/refused,$(LATENCY_RTL),+uplink_limit=9.0 +downlink_limit=11.5)

.PHONY: latency
latency: latency-rtl latency-netlist
