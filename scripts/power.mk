# Workload power of the final layouts, included by the Makefile

# The report reads the sign-off runs of both levels and runs nothing again.
POWER := build/power
POWER_TOP ?= build/signoff/matariki_ifl
POWER_PARTITION ?= build/signoff/ifl_rsdec

POWER_MACRO_TOP ?= signoff/matariki_ifl.power.toml
POWER_MACRO_PARTITION ?= signoff/ifl_rsdec.power.toml

# The report fails where a committed macro power and this run's count differ by more than 0.05 mW
.PHONY: power-report power-report-fault power-macro-update
power-report:
	@mkdir -p $(POWER)
	$(PYTHON) scripts/power_report.py $(POWER_TOP) $(POWER_PARTITION) --macro-mw $(POWER_MACRO_TOP) \
	  --partition-macro-mw $(POWER_MACRO_PARTITION) --out $(POWER)/power_report.txt

# Copy each level's fresh macro power into its sign-off configuration, to be committed with the layout that gave it
# The report's own failure is expected here when the committed values are out of date.
power-macro-update:
	@rm -f $(POWER)/matariki_ifl.power.toml $(POWER)/ifl_rsdec.power.toml
	-@$(MAKE) --no-print-directory power-report > $(POWER)/update.log 2>&1
	@test -f $(POWER)/matariki_ifl.power.toml && test -f $(POWER)/ifl_rsdec.power.toml || { tail -5 $(POWER)/update.log; exit 1; }
	cp $(POWER)/matariki_ifl.power.toml $(POWER_MACRO_TOP)
	cp $(POWER)/ifl_rsdec.power.toml $(POWER_MACRO_PARTITION)
	@grep -h "^macro_mw" $(POWER_MACRO_TOP) $(POWER_MACRO_PARTITION)

# Copies of the top's run with one file changed, which the report must refuse
# Each copy links to the run's files, so only the changed one takes room.
POWER_FAULT := $(POWER)/fault

# $(call power_fault_case,CASE,FAILURE): run the report on one copy and look for its FAIL line
define power_fault_case
	@if $(PYTHON) scripts/power_report.py $(POWER_FAULT)/$(1) $(POWER_PARTITION) --macro-mw $(POWER_MACRO_TOP) \
	  --partition-macro-mw $(POWER_MACRO_PARTITION) --out $(POWER_FAULT)/$(1).txt \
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
	@for copy in truncated no_total more_reads; do cp -rs $(abspath $(POWER_TOP)) $(POWER_FAULT)/$$copy; done
	@rm $(POWER_FAULT)/truncated/power/instances.tsv $(POWER_FAULT)/no_total/report.json $(POWER_FAULT)/more_reads/activity/activity.tcl
	@head -n -200 $(POWER_TOP)/power/instances.tsv > $(POWER_FAULT)/truncated/power/instances.tsv
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["power_mw"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(POWER_TOP)/report.json $(POWER_FAULT)/no_total/report.json
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"(u_interleaver\.u_bank0\.u_macro\.A_[MW]EN\)\" \{\S+) (\S+)\}", lambda m: f"{m[1]} {float(m[2]) * 1.2:g}}}", text); \
	  open(sys.argv[2], "w").write(text)' $(POWER_TOP)/activity/activity.tcl $(POWER_FAULT)/more_reads/activity/activity.tcl
	$(call power_fault_case,truncated,the sums disagree with report.json)
	$(call power_fault_case,more_reads,the committed macro power differs from this run)
	$(call power_fault_case,no_total,$(POWER_FAULT)/no_total/report.json has no figure power_mw)
