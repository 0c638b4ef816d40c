# Physical checks of the project's own, included by the Makefile

# These cover the targets that the sign-off command does not measure. They read each level's final layout and the
# sign-off run's own output (parasitics, netlist, current files and report) under build/signoff, so make signoff runs
# them after that command.

PHYS := build/phys_checks
PHYS_CASES := tests/cases/phys
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PHYS_LEVELS := ifl_rsdec matariki_ifl
comma := ,

# Final layouts and sign-off output of each level
PHYS_LAYOUT_ifl_rsdec ?= build/ifl_rsdec/final.def
PHYS_SIGNOFF_ifl_rsdec ?= build/signoff/ifl_rsdec
PHYS_LAYOUT_matariki_ifl ?= build/matariki_ifl/final.def
PHYS_GDS_matariki_ifl ?= build/matariki_ifl/final.gds
PHYS_SIGNOFF_matariki_ifl ?= build/signoff/matariki_ifl
PHYS_TOP := matariki_ifl
PHYS_PARTITION := u_core.u_rsdec

# Modes, as the sign-off configurations give them
PHYS_FUNC_ifl_rsdec := constraints/ifl_rsdec.sdc
PHYS_SHIFT_ifl_rsdec := constraints/ifl_rsdec.sdc
PHYS_ENV_ifl_rsdec := --env IFL_MODE={mode}
PHYS_FUNC_matariki_ifl := constraints/matariki_ifl_func.sdc
PHYS_SHIFT_matariki_ifl := constraints/matariki_ifl_shift.sdc
PHYS_CAPTURE_matariki_ifl := constraints/matariki_ifl_capture.sdc
phys_modes = --mode func=$(PHYS_FUNC_$(1)) --mode shift=$(PHYS_SHIFT_$(1)) $(PHYS_ENV_$(1))
# Every mode of the level, the scan capture mode too where the level has one
phys_all_modes = $(call phys_modes,$(1)) $(if $(PHYS_CAPTURE_$(1)),--mode capture=$(PHYS_CAPTURE_$(1)))

# Views by corner
# The corners are named as sign-off names the kit's. The SRAMs and the partition's fast views are made at -55 C.
PHYS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
PHYS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PHYS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
PHYS_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
PHYS_PADS_slow_1p08V_125C := sg13g2_io_slow_1p08V_3p0V_125C
PHYS_PADS_typ_1p20V_25C := sg13g2_io_typ_1p2V_3p3V_25C
PHYS_PADS_fast_1p32V_m40C := sg13g2_io_fast_1p32V_3p6V_m40C
phys_macro_corner = $(subst m40C,m55C,$(1))

# $(call phys_liberty,CORNER,PARTITION): --liberty options of one corner
define phys_liberty
--liberty $(1)=$(PHYS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
$(foreach sram,$(PHYS_SRAMS),--liberty $(1)=$(PHYS_KIT)/sg13g2_sram/lib/$(sram)_$(call phys_macro_corner,$(1)).lib) \
--liberty $(1)=$(PHYS_PLATFORM)/lib/$(PHYS_PADS_$(1)).lib \
$(if $(2),--liberty $(1)=build/ifl_rsdec/views/ifl_rsdec_$(call phys_macro_corner,$(1)).lib)
endef

# The bond pads of the chip top, a pin with no timing at every corner
PHYS_BONDPAD := flow/matariki_ifl/views/bondpad_70x70.lib

PHYS_LEFS := $(PHYS_PLATFORM)/lef/sg13g2_tech.lef $(PHYS_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(PHYS_SRAMS),$(PHYS_KIT)/sg13g2_sram/lef/$(sram).lef) $(PHYS_KIT)/sg13g2_io/lef/sg13g2_io.lef \
  $(PHYS_PLATFORM)/lef/bondpad_70x70.lef
PHYS_LEFS_ifl_rsdec := $(PHYS_LEFS)
PHYS_LEFS_matariki_ifl := $(PHYS_LEFS) build/ifl_rsdec/views/ifl_rsdec.lef
PHYS_VIEWS_matariki_ifl := partition

# $(call phys_spef,LEVEL): --spef options of every corner, from the sign-off run's extraction
phys_spef = $(foreach corner,$(PHYS_CORNERS),--spef $(corner)=$(PHYS_SIGNOFF_$(1))/parasitics/$(corner).spef)

# Checks of one level
define phys_level

# Clock-path slew at every corner and mode, which only an SDC with set_max_transition -clock_path asks for
.PHONY: phys-clock-slew-$(1)
phys-clock-slew-$(1):
	@if grep -q -- '-clock_path' $(PHYS_FUNC_$(1)) $(PHYS_SHIFT_$(1)) $(PHYS_CAPTURE_$(1)); then \
	  echo "$(PYTHON) scripts/run_clock_checks.py slew ($(1))"; \
	  $(PYTHON) scripts/run_clock_checks.py slew --design $(PHYS_LAYOUT_$(1)) $(foreach lef,$(PHYS_LEFS_$(1)),--lef $(lef)) \
	    $(foreach corner,$(PHYS_CORNERS),$(call phys_liberty,$(corner),$(PHYS_VIEWS_$(1)))) $(call phys_spef,$(1)) \
	    $(call phys_all_modes,$(1)) --out $(PHYS)/$(1)/clock_slew; \
	else \
	  echo "clock slew $(1): no SDC of this level sets set_max_transition -clock_path, so no clock-path limit is measured"; \
	fi

# Current in every supply wire segment and via
.PHONY: phys-current-$(1)
phys-current-$(1):
	$(PYTHON) scripts/check_em.py current --design $(PHYS_LAYOUT_$(1)) --ir $(PHYS_SIGNOFF_$(1))/ir \
	  $(foreach lef,$(PHYS_LEFS_$(1)),--lef $(lef)) --work $(PHYS)/$(1)/current

# A clock-path limit that no tree meets, which the slew check must refuse
.PHONY: phys-clock-slew-fault-$(1)
phys-clock-slew-fault-$(1):
	@mkdir -p $(PHYS)/$(1)
	@$(PYTHON) scripts/run_clock_checks.py slew --design $(PHYS_LAYOUT_$(1)) $(foreach lef,$(PHYS_LEFS_$(1)),--lef $(lef)) \
	  $(call phys_liberty,slow_1p08V_125C,$(PHYS_VIEWS_$(1))) --spef slow_1p08V_125C=$(PHYS_SIGNOFF_$(1))/parasitics/slow_1p08V_125C.spef \
	  --mode func=$(PHYS_FUNC_$(1)) --mode func=$(PHYS_CASES)/clock_slew_tight.sdc $(PHYS_ENV_$(1)) \
	  --out $(PHYS)/$(1)/clock_slew_fault > $(PHYS)/$(1)/clock_slew_fault.log; \
	status=$$$$?; grep -m 5 "^FAIL" $(PHYS)/$(1)/clock_slew_fault.log; \
	if [ $$$$status -ne 0 ] && grep -q "^FAIL clock slew func" $(PHYS)/$(1)/clock_slew_fault.log; then \
	  echo "clock slew fault $(1): refused as expected"; \
	else \
	  echo "clock slew fault $(1): a 1 ps clock-path limit passed"; exit 1; \
	fi
endef

$(foreach level,$(PHYS_LEVELS),$(eval $(call phys_level,$(level))))

# TopMetal2 wide-line spacing (the kit's TM2.bR)
# Only the top draws TopMetal2, and its GDS holds the partition's.
.PHONY: phys-tm2
phys-tm2:
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(PHYS_GDS_matariki_ifl)

# Static drop of each rail against its level's share
# The specification allows 3% of the supply on each rail, and the levels' drops add.
.PHONY: phys-drop
phys-drop:
	$(PYTHON) scripts/check_em.py drop --total 3.0 \
	  $(foreach level,$(PHYS_LEVELS),--level $(level)=$(PHYS_SIGNOFF_$(level))/report.json,signoff/$(level).limits.toml)

# Insertion delay and skew of every clock, flat across both levels
.PHONY: phys-clock-tree
phys-clock-tree:
	@mkdir -p $(PHYS)
	$(PYTHON) scripts/run_clock_checks.py tree --top $(PHYS_TOP) \
	  --netlist $(PHYS_SIGNOFF_ifl_rsdec)/layout/final.v --netlist $(PHYS_SIGNOFF_matariki_ifl)/layout/final.v \
	  $(foreach corner,$(PHYS_CORNERS),$(call phys_liberty,$(corner)) --liberty $(corner)=$(PHYS_BONDPAD)) $(call phys_spef,matariki_ifl) \
	  $(foreach corner,$(PHYS_CORNERS),--block-spef $(corner)=$(PHYS_PARTITION)=$(PHYS_SIGNOFF_ifl_rsdec)/parasitics/$(corner).spef) \
	  $(call phys_modes,matariki_ifl) --apart-from signoff/matariki_ifl.toml --out $(PHYS)/clock_tree | tee $(PHYS)/clock_tree.txt; exit $${PIPESTATUS[0]}

# Core clock arrival by group on the routed top (north and south halves, edges, memories, partition pin, registers
# clocked apart), with sign-off's parasitics at the slow and fast corners
.PHONY: clock-spread
clock-spread:
	@mkdir -p $(PHYS)
	@for corner in slow fast; do \
	  spef=$$(ls $(PHYS_SIGNOFF_matariki_ifl)/parasitics/$${corner}_*.spef 2>/dev/null | head -1); \
	  lib=$$(ls build/ifl_rsdec/views/ifl_rsdec_$${corner}_*.lib 2>/dev/null | head -1); \
	  FLOW_CORNER=$$corner TOP_BUILD=build/matariki_ifl CHECK_DB=build/matariki_ifl/13_final.odb CHECK_SPEF=$$spef \
	    CHECK_PARTITION_LIB=$$lib $(PNR) scripts/clock_spread.tcl > $(PHYS)/clock_spread_$$corner.log 2>&1 \
	    || { tail -20 $(PHYS)/clock_spread_$$corner.log; exit 1; }; \
	  grep "^clock spread" $(PHYS)/clock_spread_$$corner.log; \
	done

# Discrepancy broadcast of the partition's solver: load trees per register copy and the worst paths at the slow
# corner, on the routed partition
BROADCAST := $(PHYS)/broadcast

.PHONY: broadcast-report
broadcast-report:
	@mkdir -p $(BROADCAST)
	BROADCAST_DB=build/ifl_rsdec/13_final.odb BROADCAST_TAG=final BROADCAST_OUT=$(BROADCAST) \
	  $(PNR) scripts/broadcast_trees.tcl > $(BROADCAST)/trees.log 2>&1 || { tail -20 $(BROADCAST)/trees.log; exit 1; }
	$(PYTHON) scripts/broadcast_summary.py $(BROADCAST) final
	IFL_MODE=func BROADCAST_DB=build/ifl_rsdec/13_final.odb \
	  $(PNR) scripts/broadcast_slack.tcl > $(BROADCAST)/slack.log 2>&1 || { tail -20 $(BROADCAST)/slack.log; exit 1; }
	@grep -A3 "^=== worst from each copy" $(BROADCAST)/slack.log; grep "slack (" $(BROADCAST)/slack.log | head -8

# Every check on the final layouts, each run also after another fails
PHYS_STEPS := phys-tm2 $(foreach level,$(PHYS_LEVELS),phys-clock-slew-$(level) phys-current-$(level)) \
  phys-drop phys-clock-tree $(foreach level,$(PHYS_LEVELS),phys-clock-slew-fault-$(level))

.PHONY: phys-checks
phys-checks:
	@passed=0; failed=0; \
	for step in $(PHYS_STEPS); do \
	  echo "phys: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "phys: $$step FAILED"; fi; \
	done; \
	echo "physical checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Bad and good inputs written for the checks, which need no layout
# $(call phys_expect,NAME,EXPECTED_STATUS,PATTERN,COMMAND): run a check and hold its status and one line of its output
define phys_expect
	@mkdir -p $(PHYS)/cases
	@$(4) > $(PHYS)/cases/$(1).log 2>&1; status=$$?; \
	if { [ $(2) -eq 0 ] && [ $$status -eq 0 ]; } || { [ $(2) -ne 0 ] && [ $$status -ne 0 ]; }; then \
	  if grep -q -- "$(3)" $(PHYS)/cases/$(1).log; then echo "case $(1): as expected ($(3))"; exit 0; fi; \
	fi; \
	cat $(PHYS)/cases/$(1).log; echo "case $(1): status $$status, expected $(2) with '$(3)'"; exit 1
endef

.PHONY: phys-cases
phys-cases:
	$(call phys_expect,tm2_good,0,tm2 spacing: 0 violations,$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(PHYS_CASES)/tm2_good.gds)
	$(call phys_expect,tm2_bad,1,tm2 spacing: 4 violations,$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(PHYS_CASES)/tm2_bad.gds)
	$(call phys_expect,tm2_no_layer,1,no TopMetal2 layer,$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(PHYS_CASES)/tm2_no_layer.gds)
	$(call phys_expect,em_good,0,current: 0 over the limit,$(PYTHON) scripts/check_em.py current --design $(PHYS_CASES)/em_grid.def \
	  --lef $(PHYS_PLATFORM)/lef/sg13g2_tech.lef --ir $(PHYS_CASES)/em_good --work $(PHYS)/cases/em_good)
	$(call phys_expect,em_bad,1,current: 3 over the limit,$(PYTHON) scripts/check_em.py current --design $(PHYS_CASES)/em_grid.def \
	  --lef $(PHYS_PLATFORM)/lef/sg13g2_tech.lef --ir $(PHYS_CASES)/em_bad --work $(PHYS)/cases/em_bad)
	$(call phys_expect,em_unreadable,1,unreadable,$(PYTHON) scripts/check_em.py current --design $(PHYS_CASES)/em_grid.def \
	  --lef $(PHYS_PLATFORM)/lef/sg13g2_tech.lef --ir $(PHYS_CASES)/em_unreadable --work $(PHYS)/cases/em_unreadable)
	$(call phys_expect,drop_good,0,drop: 0 over the limit,$(PYTHON) scripts/check_em.py drop --total 3.0 \
	  --level matariki_ifl=$(PHYS_CASES)/drop_top.json$(comma)signoff/matariki_ifl.limits.toml \
	  --level ifl_rsdec=$(PHYS_CASES)/drop_rsdec_good.json$(comma)signoff/ifl_rsdec.limits.toml)
	$(call phys_expect,drop_bad,1,drop: 2 over the limit,$(PYTHON) scripts/check_em.py drop --total 3.0 \
	  --level matariki_ifl=$(PHYS_CASES)/drop_top.json$(comma)signoff/matariki_ifl.limits.toml \
	  --level ifl_rsdec=$(PHYS_CASES)/drop_rsdec_bad.json$(comma)signoff/ifl_rsdec.limits.toml)

# Scan enable pins driven from the scan_en pad through buffers alone
# This is the proof behind the functional mode's hold exception on the chain heads' scan inputs.
SCAN_ENABLE_TOP ?= $(TOP)/final.v
SCAN_ENABLE_PARTITION ?= $(RSDEC)/final.v
SCAN_ENABLE_FAULT := build/phys_checks/scan_enable_fault

.PHONY: scan-enable-check scan-enable-check-fault
scan-enable-check:
	$(PYTHON) scripts/check_scan_enable.py --top $(SCAN_ENABLE_TOP) --partition $(SCAN_ENABLE_PARTITION)

# A copy of the top's netlist with one scan flip-flop's enable on its own data net, which the check must refuse
scan-enable-check-fault:
	@mkdir -p $(SCAN_ENABLE_FAULT)
	@$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); \
	match = re.search(r'sg13g2_sdfrbpq_\d+ \\\\?u_core\S* +\(.*?\.D\(([^)]*)\).*?\.SCE\(([^)]*)\)', text, re.S); \
	text = text[:match.start(2)] + match.group(1) + text[match.end(2):]; \
	open(sys.argv[2], 'w').write(text); print('scan enable fault: one enable moved onto', match.group(1).strip())" \
	  $(SCAN_ENABLE_TOP) $(SCAN_ENABLE_FAULT)/final.v
	@if $(PYTHON) scripts/check_scan_enable.py --top $(SCAN_ENABLE_FAULT)/final.v --partition $(SCAN_ENABLE_PARTITION); then \
	  echo "scan enable fault: the moved enable passed"; exit 1; \
	else echo "scan enable fault: refused as expected"; fi
