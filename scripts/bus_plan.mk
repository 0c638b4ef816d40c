# Bus plan and integration notes, included by the Makefile

BUS_PLAN_BUILD := build/b5
BUS_PLAN_TOP_DEF ?= build/matariki_ifl/final.def
BUS_PLAN_PARTITION_DEF ?= build/ifl_rsdec/final.def
BUS_PLAN_KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
BUS_PLAN_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
BUS_PLAN_LEFS := $(BUS_PLAN_KIT_LEF)/sg13g2_tech.lef $(BUS_PLAN_KIT_LEF)/sg13g2_stdcell.lef $(BUS_PLAN_KIT_LEF)/sg13g2_io.lef \
  $(BUS_PLAN_KIT_LEF)/bondpad_70x70.lef $(BUS_PLAN_SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(BUS_PLAN_SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef build/ifl_rsdec/views/ifl_rsdec.lef
bus_plan_command = $(PYTHON) scripts/bus_plan.py $(1) --partition-def $(BUS_PLAN_PARTITION_DEF) \
  $(addprefix --lef ,$(BUS_PLAN_LEFS)) --output $(2)

# Routes over 1 mm from the routed top and partition
doc/bus_plan.rst: $(BUS_PLAN_TOP_DEF) $(BUS_PLAN_PARTITION_DEF) scripts/bus_plan.py
	@mkdir -p $(BUS_PLAN_BUILD)
	$(call bus_plan_command,$(BUS_PLAN_TOP_DEF),$@) | tee $(BUS_PLAN_BUILD)/bus_plan.log; test $${PIPESTATUS[0]} -eq 0

.PHONY: bus-plan bus-plan-fault docs-integration
bus-plan: doc/bus_plan.rst

# A top DEF cut short inside its components, which the bus plan must refuse
bus-plan-fault:
	@mkdir -p $(BUS_PLAN_BUILD)
	@if $(call bus_plan_command,tests/cases/bus_plan_truncated.def,$(BUS_PLAN_BUILD)/fault.rst) > $(BUS_PLAN_BUILD)/fault.log 2>&1; then \
	  cat $(BUS_PLAN_BUILD)/fault.log; echo "bus plan fault: a truncated DEF was accepted"; exit 1; \
	elif grep -q "FAIL .*cut short" $(BUS_PLAN_BUILD)/fault.log; then \
	  grep FAIL $(BUS_PLAN_BUILD)/fault.log; echo "bus plan fault: refused as expected"; \
	else \
	  cat $(BUS_PLAN_BUILD)/fault.log; echo "bus plan fault: failed for another reason"; exit 1; \
	fi

# Render the notes and the bus plan, any docutils warning failing the build
docs-integration: doc/integration.rst doc/bus_plan.rst
	@mkdir -p $(BUS_PLAN_BUILD)
	@for page in integration bus_plan; do \
	  echo "docs: $$page"; \
	  $(PYTHON) -m docutils --halt=warning --report=warning doc/$$page.rst $(BUS_PLAN_BUILD)/$$page.html || exit 1; \
	done
