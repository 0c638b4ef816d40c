# Simulator command of the latency bench, included by tools.mk

LATENCY_SEED ?= 1

# Four-state run (poppy) of a latency bench: $(call latency_simulation,FILE_LIST,PLUSARGS[,TOP])
# The top is ifl_latency_tb unless a third argument names another bench.
# Timing checks stay off, since the netlists run with zero-delay cells and the kit's models would flag every edge.
latency_simulation = poppy sim -nospecify -f $(1) --top $(or $(3),ifl_latency_tb) --seed $(LATENCY_SEED) \
  --threads $(THREADS) --build-threads $(THREADS) +seed=$(LATENCY_SEED) $(2)
