# Register load duty in the chip testbench's workload, included by the Makefile

LOAD_DUTY ?= build/power/load_duty
LOAD_DUTY_TABLE ?= build/power/load_duty.txt
LOAD_DUTY_ROWS := tb/power/load_duty_rows.txt

# Kit models, with the bench's delay gate ahead of the cell library
LOAD_DUTY_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LOAD_DUTY_MODELS := +define+FUNCTIONAL tb/ifl_tb_delay_cell.v \
  $(LOAD_DUTY_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(LOAD_DUTY_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  -v $(LOAD_DUTY_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(addprefix $(LOAD_DUTY_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    RM_IHPSG13_2P_256x32_c2_bm_bist.v)
LOAD_DUTY_RTL = $(shell sed -e 's|//.*||' -e 's|#.*||' rtl/files.f)

# The counters, then one bind file for the clock gates and one for the groups that keep their clock
LOAD_DUTY_BENCH := tb/matariki_ifl_tb.sv tb/power/ifl_load_duty.sv
LOAD_DUTY_BINDS ?= tb/power/ifl_load_duty_gates.sv tb/power/ifl_load_duty_kept.sv

# The workload run as sign-off simulates it, at the core clock's period from the design description
LOAD_DUTY_PERIOD = $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
LOAD_DUTY_PLUSARGS ?= +test=workload +period_ns=$(LOAD_DUTY_PERIOD)

# Simulate with the progress shown, check the verdict, then write and check the table
.PHONY: load-duty
load-duty:
	@mkdir -p $(LOAD_DUTY) $(dir $(LOAD_DUTY_TABLE))
	@rm -f $(LOAD_DUTY_TABLE)
	@printf '%s\n' $(LOAD_DUTY_MODELS) $(LOAD_DUTY_RTL) $(LOAD_DUTY_BENCH) $(LOAD_DUTY_BINDS) > $(LOAD_DUTY)/files.f
	@echo "load duty: simulating $(LOAD_DUTY_PLUSARGS) in $(LOAD_DUTY)"
	@set -o pipefail; $(call bench_simulation,$(LOAD_DUTY)/files.f,matariki_ifl_tb,$(LOAD_DUTY_PLUSARGS)) 2>&1 \
	  | tee $(LOAD_DUTY)/sim.log | grep --line-buffered -E 'load duty:|^(FIGURE|BENCH)|ERROR|[Ee]rror'; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(LOAD_DUTY)/sim.log; then \
	  tail -5 $(LOAD_DUTY)/sim.log; echo "load duty: simulation FAILED in $(LOAD_DUTY)"; exit 1; fi
	$(PYTHON) tb/power/load_duty_table.py $(LOAD_DUTY)/sim.log $(LOAD_DUTY_ROWS) $(LOAD_DUTY_TABLE)

# Bad inputs, each of which the target must refuse with its own message
LOAD_DUTY_FAULT := build/power/load_duty_fault

# $(call load_duty_refused,CASE,MAKE_SETTINGS,MESSAGE): run the target with the settings and look for the message
define load_duty_refused
	@mkdir -p $(LOAD_DUTY_FAULT)/$(1)
	@echo "load duty fault: $(1), expected to fail"
	@if $(MAKE) --no-print-directory load-duty LOAD_DUTY=$(LOAD_DUTY_FAULT)/$(1) \
	  LOAD_DUTY_TABLE=$(LOAD_DUTY_FAULT)/$(1)/load_duty.txt $(2) > $(LOAD_DUTY_FAULT)/$(1).log 2>&1; then \
	  tail -5 $(LOAD_DUTY_FAULT)/$(1).log; echo "load duty fault: $(1) passed"; exit 1; \
	elif grep -q '$(3)' $(LOAD_DUTY_FAULT)/$(1).log; then \
	  grep '$(3)' $(LOAD_DUTY_FAULT)/$(1).log | head -3; echo "load duty fault: $(1) refused as expected"; \
	else \
	  tail -10 $(LOAD_DUTY_FAULT)/$(1).log; echo "load duty fault: $(1) failed for another reason"; exit 1; \
	fi
endef

# A run without the kept groups' binds, a run of a test that the bench does not have, and a copy of the good run's log
# whose core clock counted no cycle
.PHONY: load-duty-fault
load-duty-fault: load-duty
	$(call load_duty_refused,no_kept_binds,LOAD_DUTY_BINDS=tb/power/ifl_load_duty_gates.sv,^FAIL missing row: u_core.u_destuffer)
	$(call load_duty_refused,bad_test,LOAD_DUTY_PLUSARGS=+test=nosuch,simulation FAILED)
	@mkdir -p $(LOAD_DUTY_FAULT)/no_cycles
	@sed 's/^LOAD DUTY;run;core clock;0;[0-9]*;/LOAD DUTY;run;core clock;0;0;/' $(LOAD_DUTY)/sim.log > $(LOAD_DUTY_FAULT)/no_cycles/sim.log
	@! cmp -s $(LOAD_DUTY)/sim.log $(LOAD_DUTY_FAULT)/no_cycles/sim.log || { echo "load duty fault: no core clock row to change"; exit 1; }
	@echo "load duty fault: no_cycles, expected to fail"
	@if $(PYTHON) tb/power/load_duty_table.py $(LOAD_DUTY_FAULT)/no_cycles/sim.log $(LOAD_DUTY_ROWS) \
	  $(LOAD_DUTY_FAULT)/no_cycles/load_duty.txt > $(LOAD_DUTY_FAULT)/no_cycles.log 2>&1; then \
	  echo "load duty fault: no_cycles passed"; exit 1; \
	elif grep '^FAIL no cycles: run core clock' $(LOAD_DUTY_FAULT)/no_cycles.log; then \
	  echo "load duty fault: no_cycles refused as expected"; \
	else \
	  cat $(LOAD_DUTY_FAULT)/no_cycles.log; echo "load duty fault: no_cycles failed for another reason"; exit 1; \
	fi
