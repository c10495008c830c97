# ==========================================================================
#  bench.mk : testbench runs in the simulators
# ==========================================================================

ifndef BENCH_MK
BENCH_MK := 1

BENCH_RUNS ?= all

.PHONY: bench bench-verilator

# Every run in Poppy, or those named in BENCH_RUNS
bench:
	tools/run_bench.sh -s poppy $(BENCH_RUNS)

# The same runs in Verilator, as sign-off builds them
bench-verilator:
	tools/run_bench.sh -s verilator $(BENCH_RUNS)

endif
