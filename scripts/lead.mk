# SRAM clock lead on the final layouts, included by the Makefile

# Every SRAM clock pin must lead the mean rising-edge arrival of its clock's registers by 0.02 to 0.30 ns, at the
# slow and fast corners, with the parasitics of each level's sign-off run. The plan bounds the lead at 0.3 ns. The low
# end tells a lead built into the tree from the spread of the leaves, where the release 1.1 tree read -0.005 to 0.006
# ns at five pins. Point LEAD_PARASITICS_LEVEL at another
# run's parasitics folder, or set it to "extract" to extract them in the session.

LEAD ?= build/phys_checks/sram_lead
LEAD_LOW := 0.02
LEAD_HIGH := 0.30
LEAD_LEVELS := matariki_ifl ifl_rsdec
LEAD_CORNERS := slow fast
LEAD_SPEF_slow := slow_1p08V_125C
LEAD_SPEF_fast := fast_1p32V_m40C
LEAD_VIEW_slow := slow_1p08V_125C
LEAD_VIEW_fast := fast_1p32V_m55C

# Layouts, constraints and parasitics of each level
LEAD_DB_matariki_ifl ?= build/matariki_ifl/13_final.odb
LEAD_DB_ifl_rsdec ?= build/ifl_rsdec/13_final.odb
LEAD_PARASITICS_matariki_ifl ?= build/signoff/matariki_ifl/parasitics
LEAD_PARASITICS_ifl_rsdec ?= build/signoff/ifl_rsdec/parasitics
LEAD_VIEWS ?= build/ifl_rsdec/views
LEAD_SDC_matariki_ifl := constraints/matariki_ifl_func.sdc
LEAD_SDC_ifl_rsdec := constraints/ifl_rsdec.sdc

# One session a level and corner, each run also after another fails
.PHONY: phys-sram-lead
phys-sram-lead:
	@mkdir -p $(LEAD)
	@failed=0; \
	for level in $(LEAD_LEVELS); do \
	  for corner in $(LEAD_CORNERS); do \
	    case $$level in \
	      matariki_ifl) db=$(LEAD_DB_matariki_ifl); parasitics=$(LEAD_PARASITICS_matariki_ifl); sdc=$(LEAD_SDC_matariki_ifl); \
	        partition=$(LEAD_VIEWS)/ifl_rsdec_$$( [ $$corner = slow ] && echo $(LEAD_VIEW_slow) || echo $(LEAD_VIEW_fast) ).lib;; \
	      ifl_rsdec) db=$(LEAD_DB_ifl_rsdec); parasitics=$(LEAD_PARASITICS_ifl_rsdec); sdc=$(LEAD_SDC_ifl_rsdec); partition=none;; \
	    esac; \
	    spef=$$parasitics/$$( [ $$corner = slow ] && echo $(LEAD_SPEF_slow) || echo $(LEAD_SPEF_fast) ).spef; \
	    [ $$parasitics = extract ] && spef=extract; \
	    log=$(LEAD)/$${level}_$$corner.log; \
	    FLOW_CORNER=$$corner IFL_MODE=func THREADS=$(THREADS) LEAD_LEVEL=$$level LEAD_DB=$$db LEAD_SDC=$$sdc LEAD_SPEF=$$spef \
	      LEAD_PARTITION_LIB=$$partition LEAD_LOW=$(LEAD_LOW) LEAD_HIGH=$(LEAD_HIGH) LEAD_WORK=$(LEAD) \
	      $(PNR) scripts/check_sram_lead.tcl > $$log 2>&1; status=$$?; \
	    grep -E "^(FAIL|sram lead:)" $$log; \
	    leads=$$(sed -n "s/^sram lead: $$level $$corner: PASS, \([0-9]*\) leads within .*/\1/p" $$log); \
	    passed=$$(grep -c "^sram lead: $$level $$corner [^ :]* .* lead -*[0-9.]* ns, pass$$" $$log); \
	    if [ $$status -ne 0 ] || [ -z "$$leads" ] || [ "$$leads" -ne "$$passed" ] || grep -q "^FAIL" $$log; then \
	      grep -q "^FAIL" $$log || { tail -5 $$log; echo "FAIL sram lead: $$level $$corner: status $$status, no verdict in $$log"; }; \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL sram lead: $$failed of $(words $(LEAD_LEVELS)) x $(words $(LEAD_CORNERS)) sessions failed"; exit 1; fi; \
	echo "sram lead: PASS at both levels and corners"
