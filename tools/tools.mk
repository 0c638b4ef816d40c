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
# laypnr's options beyond OpenROAD's, which the layout stages read when the file is named
export LAYOUT_HOOKS := tools/layout_hooks.tcl
define run_stage
	@echo "layout: $(1)"
	@$(PNR) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Reference for equivalence (gatesyn ref): $(call write_reference,TOP,FILE,SOURCES,REMOVED_OUTPUTS,PARAMETERS)
define write_reference
	@gatesyn ref --top $(1) --lib $(SLOW_CELLS) $(foreach lib,$(SLOW_SRAMS),--lib $(lib)) $(foreach port,$(4),--remove-port $(port)) $(foreach parameter,$(5),-G $(parameter)) \
	  -o $(2) --findings $(2).found $(3) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# Files behind an equivalence job
EQUIV_INPUTS := tools/equivalence_job.yaml.in tools/drop_ports.py

# Equivalence job (eqcheck) against the RTL: $(call prepare_equivalence,FOLDER,TOP,NETLIST,SOURCES,STAGES,REMOVED_OUTPUTS,PARAMETERS)
# The checker refuses inputs in its working folder and paths through links, so they go one folder below a real path.
# Stitched scan outputs are taken off both designs, since the RTL ties them low.
define prepare_equivalence
	@rm -rf $(1)
	@mkdir -p $(1)/in
	$(call write_reference,$(2),$(1)/in/reference.v,$(4),$(6),$(7))
	@$(if $(6),python3 tools/drop_ports.py $(3) $(6) > $(1)/in/netlist.v,cp $(3) $(1)/in/netlist.v)
	@cp -r $(5) $(1)/in/stages
	@sed -e 's|@TOP@|$(2)|g' -e "s|@LIBERTY@|$(foreach lib,$(SLOW_CELLS) $(SLOW_SRAMS),'$(lib)',)|" -e 's|,]|]|' \
	  -e "s|@HINTS@|'in/stages'|" -e 's|@THREADS@|$(THREADS)|' tools/equivalence_job.yaml.in > $(1)/job.yaml
endef

# Equivalence check in that folder: $(call run_equivalence,FOLDER)
# Only exit 0 is a proof, and 2 (no answer) fails too.
define run_equivalence
	@echo "equivalence: $(1)"
	@cd "$$(readlink -f $(1))" && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; grep -h "Verdict" eqcheck.log; exit $$status
endef

# Simulator commands of the project's own benches
include tools/own_sims.mk
include tools/latency_sim.mk
include tools/bench_sim.mk
include tools/flat_timing.mk

# Four-state simulation (poppy): $(call run_simulation,FILE_LIST,TOP,SEED)
define run_simulation
	@poppy sim -f $(1) --top $(2) --seed $(3)
endef

# Versions for the run records
.PHONY: tool-versions
tool-versions:
	@gatesyn --version
	@laypnr --version
	@eqcheck --version
	@poppy --version
