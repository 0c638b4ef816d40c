# Bus plan of the chip top, included by the Makefile

BUS_PLAN_BUILD ?= build/bus_plan
BUS_PLAN_RUN ?= top_route_12
BUS_PLAN_TOP_DEF ?= build/matariki_ifl/final.def
BUS_PLAN_PARTITION_DEF ?= build/ifl_rsdec/final.def
BUS_PLAN_TIMING ?= build/signoff/matariki_ifl/timing/func/slow_1p08V_125C/sta.tsv
BUS_PLAN_KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
BUS_PLAN_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
BUS_PLAN_LEFS := $(BUS_PLAN_KIT_LEF)/sg13g2_tech.lef $(BUS_PLAN_KIT_LEF)/sg13g2_stdcell.lef $(BUS_PLAN_KIT_LEF)/sg13g2_io.lef \
  $(BUS_PLAN_KIT_LEF)/bondpad_70x70.lef $(BUS_PLAN_SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
  $(BUS_PLAN_SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef build/ifl_rsdec/views/ifl_rsdec.lef

# $(call bus_plan_command,TOP_DEF,RST,CSV)
bus_plan_command = $(PYTHON) scripts/bus_plan.py $(1) --partition-def $(BUS_PLAN_PARTITION_DEF) \
  $(addprefix --lef ,$(BUS_PLAN_LEFS)) --timing $(BUS_PLAN_TIMING) \
  --run $(BUS_PLAN_RUN) --output $(2) --csv $(3)

.PHONY: bus-plan bus-plan-check bus-plan-check-fault bus-plan-fault docs-integration

# Write the plan and its list of routes into doc/
bus-plan:
	@mkdir -p $(BUS_PLAN_BUILD)
	$(call bus_plan_command,$(BUS_PLAN_TOP_DEF),doc/bus_plan.rst,doc/bus_plan.csv) | tee $(BUS_PLAN_BUILD)/bus_plan.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Regenerate both into the build folder and compare them with the committed ones
BUS_PLAN_COMMITTED ?= doc
bus-plan-check:
	@mkdir -p $(BUS_PLAN_BUILD)/check
	@$(call bus_plan_command,$(BUS_PLAN_TOP_DEF),$(BUS_PLAN_BUILD)/check/bus_plan.rst,$(BUS_PLAN_BUILD)/check/bus_plan.csv) \
	  > $(BUS_PLAN_BUILD)/check/bus_plan.log 2>&1; status=$$?; \
	grep -E "FAIL|failures" $(BUS_PLAN_BUILD)/check/bus_plan.log; \
	differ=0; \
	for file in bus_plan.rst bus_plan.csv; do \
	  if ! diff -q $(BUS_PLAN_COMMITTED)/$$file $(BUS_PLAN_BUILD)/check/$$file > /dev/null 2>&1; then \
	    diff $(BUS_PLAN_COMMITTED)/$$file $(BUS_PLAN_BUILD)/check/$$file | head -20; \
	    echo "bus plan check: $(BUS_PLAN_COMMITTED)/$$file differs from the routed layout"; differ=1; \
	  fi; \
	done; \
	test $$status -eq 0 || echo "bus plan check: the plan of the routed layout fails"; \
	test $$status -eq 0 && test $$differ -eq 0 && echo "bus plan check: the plan and its list match the routed layout"

# The same comparison with one committed figure changed, which must fail
bus-plan-check-fault:
	@rm -rf $(BUS_PLAN_BUILD)/fault/doc && mkdir -p $(BUS_PLAN_BUILD)/fault/doc
	@cp doc/bus_plan.rst $(BUS_PLAN_BUILD)/fault/doc/
	@sed -e '3s/,[0-9]/,9/' doc/bus_plan.csv > $(BUS_PLAN_BUILD)/fault/doc/bus_plan.csv
	@if $(MAKE) --no-print-directory bus-plan-check BUS_PLAN_COMMITTED=$(BUS_PLAN_BUILD)/fault/doc > $(BUS_PLAN_BUILD)/fault/check.log 2>&1; then \
	  cat $(BUS_PLAN_BUILD)/fault/check.log; echo "bus plan check fault: a changed figure was accepted"; exit 1; \
	elif grep -q "bus_plan.csv differs from the routed layout" $(BUS_PLAN_BUILD)/fault/check.log; then \
	  grep "differs" $(BUS_PLAN_BUILD)/fault/check.log; echo "bus plan check fault: refused as expected"; \
	else \
	  cat $(BUS_PLAN_BUILD)/fault/check.log; echo "bus plan check fault: failed for another reason"; exit 1; \
	fi

# Refused inputs: a top DEF cut short inside its components, and a tie cell driving through a repeater
bus-plan-fault:
	@mkdir -p $(BUS_PLAN_BUILD)/fault
	@if $(call bus_plan_command,tests/cases/bus_plan_truncated.def,$(BUS_PLAN_BUILD)/fault/truncated.rst,$(BUS_PLAN_BUILD)/fault/truncated.csv) \
	    > $(BUS_PLAN_BUILD)/fault/truncated.log 2>&1; then \
	  cat $(BUS_PLAN_BUILD)/fault/truncated.log; echo "bus plan fault: a truncated DEF was accepted"; exit 1; \
	elif grep -q "FAIL .*cut short" $(BUS_PLAN_BUILD)/fault/truncated.log; then \
	  grep FAIL $(BUS_PLAN_BUILD)/fault/truncated.log; echo "bus plan fault: truncated DEF refused as expected"; \
	else \
	  cat $(BUS_PLAN_BUILD)/fault/truncated.log; echo "bus plan fault: truncated DEF failed for another reason"; exit 1; \
	fi
	@if $(call bus_plan_command,tests/cases/bus_plan_tie.def,$(BUS_PLAN_BUILD)/fault/tie.rst,$(BUS_PLAN_BUILD)/fault/tie.csv) \
	    > $(BUS_PLAN_BUILD)/fault/tie.log 2>&1; then \
	  cat $(BUS_PLAN_BUILD)/fault/tie.log; echo "bus plan fault: a tie net through a repeater was accepted"; exit 1; \
	elif grep -q "FAIL tie net" $(BUS_PLAN_BUILD)/fault/tie.log; then \
	  grep "FAIL tie net" $(BUS_PLAN_BUILD)/fault/tie.log; echo "bus plan fault: tie net refused as expected"; \
	else \
	  cat $(BUS_PLAN_BUILD)/fault/tie.log; echo "bus plan fault: tie case failed for another reason"; exit 1; \
	fi

# Render the notes and the bus plan, any docutils warning failing the build
docs-integration: doc/integration.rst doc/bus_plan.rst
	@mkdir -p $(BUS_PLAN_BUILD)
	@for page in integration bus_plan; do \
	  echo "docs: $$page"; \
	  $(PYTHON) -m docutils --halt=warning --report=warning doc/$$page.rst $(BUS_PLAN_BUILD)/$$page.html || exit 1; \
	done
