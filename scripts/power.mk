# Workload power of the final layouts, included by the Makefile

# The report reads the sign-off runs of both levels and runs nothing again.
POWER := build/power
POWER_TOP ?= build/signoff/matariki_ifl
POWER_PARTITION ?= build/signoff/ifl_rsdec

.PHONY: power-report power-report-fault
power-report:
	@mkdir -p $(POWER)
	$(PYTHON) scripts/power_report.py $(POWER_TOP) $(POWER_PARTITION) --out $(POWER)/power_report.txt

# Copies of the top's run with one file changed, which the report must refuse
# Each copy links to the run's files, so only the changed one takes room.
POWER_FAULT := $(POWER)/fault

# $(call power_fault_case,CASE,FAILURE): run the report on one copy and look for its FAIL line
define power_fault_case
	@if $(PYTHON) scripts/power_report.py $(POWER_FAULT)/$(1) $(POWER_PARTITION) --out $(POWER_FAULT)/$(1).txt \
	  > $(POWER_FAULT)/$(1).log 2>&1; then \
	  echo "power report fault: the $(1) copy passed"; exit 1; \
	elif grep -q "^FAIL $(2)" $(POWER_FAULT)/$(1).log; then \
	  grep "^FAIL" $(POWER_FAULT)/$(1).log; echo "power report fault: the $(1) copy refused as expected"; \
	else \
	  tail -20 $(POWER_FAULT)/$(1).log; echo "power report fault: the $(1) copy failed for another reason"; exit 1; \
	fi
endef

power-report-fault:
	@rm -rf $(POWER_FAULT)
	@mkdir -p $(POWER_FAULT)
	@for copy in truncated no_total; do cp -rs $(abspath $(POWER_TOP)) $(POWER_FAULT)/$$copy; done
	@rm $(POWER_FAULT)/truncated/power/instances.tsv $(POWER_FAULT)/no_total/report.json
	@head -n -200 $(POWER_TOP)/power/instances.tsv > $(POWER_FAULT)/truncated/power/instances.tsv
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["power_mw"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(POWER_TOP)/report.json $(POWER_FAULT)/no_total/report.json
	$(call power_fault_case,truncated,the sums disagree with report.json)
	$(call power_fault_case,no_total,$(POWER_FAULT)/no_total/report.json has no figure power_mw)
