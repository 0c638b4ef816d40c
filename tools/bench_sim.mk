# Simulator command of the chip testbench's own runs, included by tools.mk

BENCH_SIM_SEED ?= 1

# Four-state run (poppy) of a testbench on the RTL: $(call bench_simulation,FILE_LIST,TOP,PLUSARGS)
# Timing checks stay off, since the kit's SRAM models check setup and hold against zero-delay edges.
bench_simulation = poppy sim -nospecify -f $(1) --top $(2) --seed $(BENCH_SIM_SEED) \
  --threads $(THREADS) --build-threads $(THREADS) $(3)
