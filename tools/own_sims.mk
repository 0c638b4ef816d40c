# Simulator commands for the project's own benches, included by tools.mk

OWN_SIM_SEED ?= 1

# Four-state run (poppy) of RTL or a netlist: $(call own_simulation,FILE_LIST,TOP,INCLUDE_DIRS,DEFINES,LOG)
# The kit's models check setup and hold against zero-delay edges and report every SRAM access, so timing stays off.
# The command runs in a shell condition too, and its status is the simulation's: 1 on $error.
own_simulation = poppy sim -nospecify -f $(1) --top $(2) $(addprefix +incdir+,$(3)) $(addprefix +define+,$(4)) --seed $(OWN_SIM_SEED) > $(5) 2>&1
