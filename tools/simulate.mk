# Simulator settings

# The netlist checks reach the simulator only through this wrapper:
#   $(SIMULATOR) FILELIST TOP SEED LOG [+PLUSARG ...]
# It runs four states on one thread and exits 0 when the run ended without an error. SIM_ACTIVITY,
# SIM_ACTIVITY_SCOPE, SIM_ACTIVITY_FROM_NS and SIM_STOP_NS in the environment add a SAIF and a stop.
ifndef SIMULATOR
SIMULATOR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/simulate.sh
endif

# The unit benches build their binaries through this command, with Verilator's options:
#   $(BENCH_SIMULATOR) --binary --timing ... --top-module TOP -Mdir DIR FILES
ifndef BENCH_SIMULATOR
BENCH_SIMULATOR := poppy verilate
endif
