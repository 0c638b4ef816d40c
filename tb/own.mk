# Scan shift and four-state reset simulations, included by the Makefile

OWN := build/own_sims
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
IO_MODELS := $(KIT_VERILOG)/sg13g2_io/verilog/sg13g2_io.v
SRAM_MODELS := $(addprefix $(KIT_VERILOG)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v)
KIT_MODELS := $(CELL_MODELS) $(IO_MODELS) $(SRAM_MODELS)
NETLIST_MODELS := $(KIT_MODELS) tb/reset_x/bondpad_70x70.v

# Netlists: the partition's stitched one from global placement, and the chip's once its flow stitches the chains
SCAN_RSDEC_NETLIST ?= build/ifl_rsdec/6_global_place.v
SCAN_TOP_NETLIST ?= build/matariki_ifl/matariki_ifl.placed.v
SCAN_PARTITION_NETLIST ?= $(SCAN_RSDEC_NETLIST)
RESET_X_RSDEC_NETLIST ?= $(SCAN_RSDEC_NETLIST)
RESET_X_TOP_NETLIST ?= $(SCAN_TOP_NETLIST)

build/ifl_rsdec/6_global_place.v: build/ifl_rsdec/6_global_place.odb

# Chain tracing, in test mode with scan_en and rst_n high
SCAN_FIXED := --fixed test_mode=1 --fixed scan_en=1 --fixed rst_n=1

# At the chip, chip select stays high, reset-register bits go in active (1) and reset synchronizer stages asserted (0)
SCAN_TOP_FIXED := $(SCAN_FIXED) --fixed spi_cs_n=1
SCAN_TOP_HOLD := --hold 'u_core.u_regs.reset_bits*=1' --hold 'u_core.u_clocks.u_*_reset.stage*=0'

# $(call own_run,FOLDER,TOP,FILES,INCLUDE_DIRS,DEFINES,WORD): write the file list, simulate, show the bench's lines
define own_run
	@mkdir -p $(1)
	@printf '%s\n' $(3) > $(1)/files.f
	@echo "simulation: $(2) in $(1)"
	@$(call own_simulation,$(1)/files.f,$(2),$(4),$(5),$(1)/sim.log); status=$$?; \
	grep -E '^(scan|reset x|SCAN|RESET|ERROR)' $(1)/sim.log; \
	if [ $$status -ne 0 ] || ! grep -q '^$(6) PASS' $(1)/sim.log; then tail -5 $(1)/sim.log; echo "simulation: $(2) FAILED"; exit 1; fi
endef

# $(call own_refused,FOLDER,TOP,FILES,INCLUDE_DIRS,DEFINES,WORD): the same run on a bad input, which must fail its check
define own_refused
	@mkdir -p $(1)
	@printf '%s\n' $(3) > $(1)/files.f
	@echo "simulation: $(2) in $(1), expected to fail"
	@$(call own_simulation,$(1)/files.f,$(2),$(4),$(5),$(1)/sim.log); status=$$?; \
	grep -E '^(scan|reset x|SCAN|RESET)' $(1)/sim.log | tail -4; \
	if [ $$status -ne 0 ] && grep -q '$(6) FAIL' $(1)/sim.log; then echo "simulation: refused as expected"; \
	else echo "simulation: the bad input passed"; exit 1; fi
endef

# Spare flip-flops, which stay off the chains until an ECO uses them
SCAN_SPARES := --off-chain '*spare_g*_flop0'

# Scan shift through the partition's four chains, traced afresh each run
SCAN_RSDEC := $(OWN)/scan/ifl_rsdec
SCAN_RSDEC_CHAINS := --top ifl_rsdec --scan-in scan_in --scan-out scan_out --chains 4 $(SCAN_FIXED) $(SCAN_SPARES)

.PHONY: scan-ifl_rsdec-chains scan-ifl_rsdec
scan-ifl_rsdec-chains: $(SCAN_RSDEC_NETLIST)
	@mkdir -p $(SCAN_RSDEC)
	$(PYTHON) scripts/scan_chains.py $(SCAN_RSDEC_NETLIST) $(SCAN_RSDEC_CHAINS) \
	  --json $(SCAN_RSDEC)/chains.json --include $(SCAN_RSDEC)/chains.svh

scan-ifl_rsdec: scan-ifl_rsdec-chains
	$(call own_run,$(SCAN_RSDEC),ifl_scan_tb,$(KIT_MODELS) $(SCAN_RSDEC_NETLIST) tb/scan/ifl_scan_tb.sv,$(SCAN_RSDEC),,SCAN)

# A copy of the partition netlist with the middle scan link tied low, which the tracer and the bench must refuse
SCAN_FAULT := $(OWN)/scan/ifl_rsdec_fault

.PHONY: scan-fault
scan-fault: scan-ifl_rsdec-chains
	@mkdir -p $(SCAN_FAULT)
	@links=$$(grep -c '\.SCD(' $(SCAN_RSDEC_NETLIST)); \
	awk -v cut=$$((links / 2)) '/\.SCD\(/ && ++seen == cut { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)") } { print }' \
	  $(SCAN_RSDEC_NETLIST) > $(SCAN_FAULT)/netlist.v
	@! cmp -s $(SCAN_RSDEC_NETLIST) $(SCAN_FAULT)/netlist.v || { echo "scan fault: no link cut"; exit 1; }
	@diff $(SCAN_RSDEC_NETLIST) $(SCAN_FAULT)/netlist.v | grep '^>' || true
	@if $(PYTHON) scripts/scan_chains.py $(SCAN_FAULT)/netlist.v $(SCAN_RSDEC_CHAINS) > $(SCAN_FAULT)/trace.log 2>&1; then \
	  cat $(SCAN_FAULT)/trace.log; echo "scan fault: the tracer passed a cut chain"; exit 1; \
	else \
	  grep FAIL $(SCAN_FAULT)/trace.log; echo "scan fault: tracer refused as expected"; \
	fi
	$(call own_refused,$(SCAN_FAULT),ifl_scan_tb,$(KIT_MODELS) $(SCAN_FAULT)/netlist.v tb/scan/ifl_scan_tb.sv,$(SCAN_RSDEC),,SCAN)

# Scan shift through the chip's eight chains, adc_data[7:0] to lo_data[7:0], the partition's segments included
SCAN_TOP := $(OWN)/scan/matariki_ifl

.PHONY: scan-matariki_ifl
scan-matariki_ifl:
	@for netlist in $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST); do \
	  test -f $$netlist || { echo "scan: no stitched netlist $$netlist"; exit 1; }; \
	done
	@mkdir -p $(SCAN_TOP)
	$(PYTHON) scripts/scan_chains.py $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST) --top matariki_ifl \
	  --scan-in adc_data --scan-out lo_data --chains 8 $(SCAN_TOP_FIXED) $(SCAN_TOP_HOLD) $(SCAN_SPARES) \
	  --json $(SCAN_TOP)/chains.json --include $(SCAN_TOP)/chains.svh
	$(call own_run,$(SCAN_TOP),ifl_scan_tb,$(NETLIST_MODELS) $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST) tb/scan/ifl_scan_tb.sv,$(SCAN_TOP),SCAN_CHIP,SCAN)

# A copy of the chip netlist with its first lockup latch replaced by a buffer, which leaves a falling-edge flip-flop
# right behind a rising-edge one: the tracer and the bench, with the chains of the whole netlist, must refuse it
SCAN_LOCKUP_FAULT := $(OWN)/scan/matariki_ifl_lockup_fault

.PHONY: scan-lockup-fault
scan-lockup-fault: scan-matariki_ifl
	@mkdir -p $(SCAN_LOCKUP_FAULT)
	$(PYTHON) tb/scan/remove_lockup_latch.py $(SCAN_TOP_NETLIST) $(SCAN_LOCKUP_FAULT)/netlist.v
	@if $(PYTHON) scripts/scan_chains.py $(SCAN_LOCKUP_FAULT)/netlist.v $(SCAN_PARTITION_NETLIST) --top matariki_ifl \
	  --scan-in adc_data --scan-out lo_data --chains 8 $(SCAN_TOP_FIXED) $(SCAN_TOP_HOLD) $(SCAN_SPARES) > $(SCAN_LOCKUP_FAULT)/trace.log 2>&1; then \
	  cat $(SCAN_LOCKUP_FAULT)/trace.log; echo "scan lockup fault: the tracer passed a chain without its latch"; exit 1; \
	elif grep -q 'FAIL falling-edge .* follows rising-edge .* with no lockup latch between' $(SCAN_LOCKUP_FAULT)/trace.log; then \
	  grep FAIL $(SCAN_LOCKUP_FAULT)/trace.log; echo "scan lockup fault: tracer refused as expected"; \
	else \
	  cat $(SCAN_LOCKUP_FAULT)/trace.log; echo "scan lockup fault: the tracer failed for another reason"; exit 1; \
	fi
	$(call own_refused,$(SCAN_LOCKUP_FAULT),ifl_scan_tb,$(NETLIST_MODELS) $(SCAN_LOCKUP_FAULT)/netlist.v $(SCAN_PARTITION_NETLIST) tb/scan/ifl_scan_tb.sv,$(SCAN_TOP),SCAN_CHIP,SCAN)

# Small chains with a good, a missing and a wrongly clocked lockup latch, each traced and shifted
# The refused ones shift with the good chain's three bits, which they cannot hold.
SCAN_CASES := $(OWN)/scan/lockup_cases
SCAN_CASE_NETLIST := tb/scan/lockup_cases.v
SCAN_CASE_TRACE = $(PYTHON) scripts/scan_chains.py $(SCAN_CASE_NETLIST) --top $(1) --scan-in scan_in --scan-out scan_out \
  --chains 1 --include $(SCAN_CASES)/$(1)/chains.svh > $(SCAN_CASES)/$(1)/trace.log 2>&1

# $(call scan_case_passes,CASE,BITS): trace a case that must pass with that many bits, then shift it
define scan_case_passes
	@mkdir -p $(SCAN_CASES)/$(1)
	@$(SCAN_CASE_TRACE) || { cat $(SCAN_CASES)/$(1)/trace.log; echo "scan cases: the tracer refused $(1)"; exit 1; }
	@grep -v 'no Liberty' $(SCAN_CASES)/$(1)/trace.log
	@grep -q 'shifts $(2) bits' $(SCAN_CASES)/$(1)/trace.log || { echo "scan cases: $(1) does not shift $(2) bits"; exit 1; }
	$(call own_run,$(SCAN_CASES)/$(1),ifl_scan_tb,$(CELL_MODELS) $(SCAN_CASE_NETLIST) tb/scan/ifl_scan_tb.sv,$(SCAN_CASES)/$(1),SCAN_CASE=$(1),SCAN)
endef

# $(call scan_case_refused,CASE,MESSAGE): a case that the tracer must refuse with that message and the bench must fail
define scan_case_refused
	@mkdir -p $(SCAN_CASES)/$(1)
	@if $(SCAN_CASE_TRACE); then \
	  cat $(SCAN_CASES)/$(1)/trace.log; echo "scan cases: the tracer passed $(1)"; exit 1; \
	elif grep -q 'FAIL .*$(2)' $(SCAN_CASES)/$(1)/trace.log; then \
	  grep FAIL $(SCAN_CASES)/$(1)/trace.log; echo "scan cases: $(1) refused as expected"; \
	else \
	  cat $(SCAN_CASES)/$(1)/trace.log; echo "scan cases: the tracer refused $(1) for another reason"; exit 1; \
	fi
	$(call own_refused,$(SCAN_CASES)/$(1),ifl_scan_tb,$(CELL_MODELS) $(SCAN_CASE_NETLIST) tb/scan/ifl_scan_tb.sv,$(SCAN_CASES)/lockup_pass,SCAN_CASE=$(1),SCAN)
endef

.PHONY: scan-lockup-cases
scan-lockup-cases:
	$(call scan_case_passes,lockup_pass,3)
	$(call scan_case_passes,lockup_extra_bit,3)
	$(call scan_case_refused,lockup_missing,with no lockup latch between)
	$(call scan_case_refused,lockup_open_high,with latch lockup open while the clock is high between)

# Four-state reset of the partition, RTL and stitched netlist
RESET_X := $(OWN)/reset_x

.PHONY: reset-x-ifl_rsdec-rtl reset-x-ifl_rsdec-netlist
reset-x-ifl_rsdec-rtl:
	$(call own_run,$(RESET_X)/ifl_rsdec_rtl,ifl_rsdec_reset_x_tb,$(KIT_MODELS) $(RSDEC_RTL) tb/reset_x/ifl_rsdec_reset_x_tb.sv,,,RESET X)

reset-x-ifl_rsdec-netlist: $(RESET_X_RSDEC_NETLIST)
	$(call own_run,$(RESET_X)/ifl_rsdec_netlist,ifl_rsdec_reset_x_tb,$(KIT_MODELS) $(RESET_X_RSDEC_NETLIST) tb/reset_x/ifl_rsdec_reset_x_tb.sv,,,RESET X)

# Four-state reset of the chip, RTL and final netlist
.PHONY: reset-x-matariki_ifl-rtl reset-x-matariki_ifl-netlist
reset-x-matariki_ifl-rtl: rtl/files.f
	$(call own_run,$(RESET_X)/matariki_ifl_rtl,ifl_reset_x_tb,$(KIT_MODELS) $(TOP_RTL) tb/reset_x/ifl_reset_x_tb.sv,,,RESET X)

reset-x-matariki_ifl-netlist:
	@for netlist in $(RESET_X_TOP_NETLIST) $(RESET_X_RSDEC_NETLIST); do \
	  test -f $$netlist || { echo "reset x: no netlist $$netlist"; exit 1; }; \
	done
	$(call own_run,$(RESET_X)/matariki_ifl_netlist,ifl_reset_x_tb,$(NETLIST_MODELS) $(RESET_X_TOP_NETLIST) $(RESET_X_RSDEC_NETLIST) tb/reset_x/ifl_reset_x_tb.sv,,,RESET X)

# Scratch RTL copies with one register's reset taken out, which the reset benches must refuse
RESET_X_FAULT := $(OWN)/reset_x/fault

# $(call drop_reset,SOURCE,COPY,VARIABLE): copy a source without the one line that holds the variable's text
define drop_reset
	@mkdir -p $(dir $(2))
	@grep -v -F -e "$$$(3)" $(1) > $(2) || true
	@test $$(diff $(1) $(2) | grep -c '^<') -eq 1 || { echo "reset x fault: no single line '$$$(3)' in $(1)"; exit 1; }
	@echo "reset x fault: $(1) without '$$$(3)'"
endef

.PHONY: reset-x-fault
reset-x-fault: export RSDEC_RESET_LINE := cw_error_count   <= '0;
reset-x-fault: export CHIP_RESET_LINE := vcxo_ctl <= 1'b0;
reset-x-fault: rtl/files.f
	$(call drop_reset,rtl/ifl_rsdec.sv,$(RESET_X_FAULT)/rsdec/ifl_rsdec.sv,RSDEC_RESET_LINE)
	$(call own_refused,$(RESET_X_FAULT)/rsdec,ifl_rsdec_reset_x_tb,$(KIT_MODELS) $(patsubst rtl/ifl_rsdec.sv,$(RESET_X_FAULT)/rsdec/ifl_rsdec.sv,$(RSDEC_RTL)) tb/reset_x/ifl_rsdec_reset_x_tb.sv,,,RESET X)
	$(call drop_reset,rtl/ifl_vcxo_loop.sv,$(RESET_X_FAULT)/chip/ifl_vcxo_loop.sv,CHIP_RESET_LINE)
	$(call own_refused,$(RESET_X_FAULT)/chip,ifl_reset_x_tb,$(KIT_MODELS) $(patsubst rtl/ifl_vcxo_loop.sv,$(RESET_X_FAULT)/chip/ifl_vcxo_loop.sv,$(TOP_RTL)) tb/reset_x/ifl_reset_x_tb.sv,,,RESET X)

# A copy of the chip netlist whose vcxo_ctl register has its clear tied off, which the chip's reset bench must refuse
RESET_X_NETLIST_FAULT := $(OWN)/reset_x/netlist_fault
RESET_X_FAULT_CELL := u_core.u_vcxo_loop.vcxo_ctl$$_DFF

.PHONY: reset-x-netlist-fault
reset-x-netlist-fault:
	@for netlist in $(RESET_X_TOP_NETLIST) $(RESET_X_RSDEC_NETLIST); do \
	  test -f $$netlist || { echo "reset x: no netlist $$netlist"; exit 1; }; \
	done
	@mkdir -p $(RESET_X_NETLIST_FAULT)
	@awk -v cell='$(RESET_X_FAULT_CELL)' 'index($$0, cell) && /^ *sg13g2_/ { inside = 1 } \
	  inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); inside = 0 } /;/ { inside = 0 } { print }' \
	  $(RESET_X_TOP_NETLIST) > $(RESET_X_NETLIST_FAULT)/netlist.v
	@test $$(diff $(RESET_X_TOP_NETLIST) $(RESET_X_NETLIST_FAULT)/netlist.v | grep -c '^>') -eq 1 || \
	  { echo 'reset x fault: no single clear of $(RESET_X_FAULT_CELL) in $(RESET_X_TOP_NETLIST)'; exit 1; }
	@echo 'reset x fault: $(RESET_X_FAULT_CELL) with its clear tied off'
	$(call own_refused,$(RESET_X_NETLIST_FAULT),ifl_reset_x_tb,$(NETLIST_MODELS) $(RESET_X_NETLIST_FAULT)/netlist.v $(RESET_X_RSDEC_NETLIST) tb/reset_x/ifl_reset_x_tb.sv,,,RESET X)

# Equivalence proofs of mutant survivors, each a miter of the module and its mutant
PROOFS := $(OWN)/mutant_proofs

# $(call mutant_proof,TASK): write the mutant and run its proof task
define mutant_proof
	@mkdir -p $(PROOFS) build/proofs
	@$(PYTHON) tb/mutants/mutate.py $(1) build/proofs/$(1).sv
	@echo "proof: $(1) in $(PROOFS)/$(1)"
	@sby -f -d $(PROOFS)/$(1) tb/mutants/mutants.sby $(1) > $(PROOFS)/$(1).log 2>&1; status=$$?; \
	grep -E 'summary: (successful|engine_0 .* returned)|Assert failed' $(PROOFS)/$(1).log | head -4; \
	if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS' $(PROOFS)/$(1).log; then tail -3 $(PROOFS)/$(1).log; echo "proof: $(1) FAILED"; exit 1; fi
endef

.PHONY: mutant-proofs mutant-proofs-fault
mutant-proofs:
	$(call mutant_proof,chien_lambda_term)
	$(call mutant_proof,chien_omega_term)
	$(call mutant_proof,syndrome_q)

# The same miter on a mutant that the outputs show must fail
mutant-proofs-fault:
	@mkdir -p $(PROOFS) build/proofs
	@$(PYTHON) tb/mutants/mutate.py chien_stage1_valid build/proofs/chien_stage1_valid.sv
	@echo "proof: chien_stage1_valid in $(PROOFS)/chien_stage1_valid, expected to fail"
	@sby -f -d $(PROOFS)/chien_stage1_valid tb/mutants/mutants.sby chien_stage1_valid > $(PROOFS)/chien_stage1_valid.log 2>&1; \
	status=$$?; grep -E 'Assert failed' $(PROOFS)/chien_stage1_valid.log | head -2; \
	if [ $$status -ne 0 ] && grep -q 'DONE (FAIL' $(PROOFS)/chien_stage1_valid.log; then echo "proof: refused as expected"; \
	else echo "proof: the observable mutant passed"; exit 1; fi

# Groups: what runs now, and what waits for the chip's stitched netlist
.PHONY: own-sims own-sims-chip
own-sims: scan-ifl_rsdec scan-fault scan-lockup-cases reset-x-ifl_rsdec-rtl reset-x-ifl_rsdec-netlist reset-x-matariki_ifl-rtl reset-x-fault \
  mutant-proofs mutant-proofs-fault
own-sims-chip: scan-matariki_ifl scan-lockup-fault reset-x-matariki_ifl-netlist reset-x-netlist-fault
