# Commands of the team's tools, for the Makefile

THREADS ?= 4
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_SRAMS := $(foreach sram,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(KIT_LIB)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# Synthesis of one level (gatesyn): $(call run_synthesis,TOP,FOLDER,FILE_LIST,SDC,WORDS)
define run_synthesis
	@echo "synthesis: $(1) into $(2)"
	@THREADS=$(THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(2)/synth.log
endef

# One layout stage (laypnr): $(call run_stage,SCRIPT,LOG), or $(PNR) SCRIPT
PNR = laypnr -threads $(THREADS) -exit -no_splash
define run_stage
	@echo "layout: $(1)"
	@$(PNR) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Reference for equivalence (gatesyn ref): $(call write_reference,TOP,FILE,SOURCES)
define write_reference
	@gatesyn ref --top $(1) --lib $(SLOW_CELLS) $(foreach lib,$(SLOW_SRAMS),--lib $(lib)) -o $(2) --findings $(2).found $(3) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# Equivalence check (eqcheck) in a real folder, inputs one folder below: $(call run_equivalence,FOLDER)
# Only exit 0 is a proof; 2 is no answer and fails too.
define run_equivalence
	@echo "equivalence: $(1)"
	@cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; grep -h "Verdict" $(1)/eqcheck.log; exit $$status
endef

# Four-state simulation (poppy): $(call run_simulation,FILE_LIST,TOP,SEED)
define run_simulation
	@poppy sim -f $(1) --top $(2) --seed $(3)
endef

# Versions for the run records
tool_versions = { gatesyn --version; laypnr -version; eqcheck --version; poppy --version; } 2>&1
