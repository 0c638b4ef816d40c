# Flat timing sessions (laypnr)

FLAT_THREADS ?= 4

# One session: $(call flat_timing_command,MODE,CORNER,ROW)
flat_timing_command = FLAT_MODE=$(1) FLOW_CORNER=$(2) FLAT_RESULT=$(3) THREADS=$(FLAT_THREADS) \
  laypnr -threads $(FLAT_THREADS) -exit -no_splash scripts/flat_timing.tcl
