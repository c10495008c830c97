# ==========================================================================
#  bench.mk : testbench runs in the simulators
# ==========================================================================

ifndef BENCH_MK
BENCH_MK := 1

BENCH_RUNS ?= all
XCHECK_BAD := build/tb/xcheck-bad

.PHONY: bench bench-verilator bench-groups bench-random xcheck xcheck-negative

# Every run in Poppy, or those named in BENCH_RUNS
bench:
	tools/run_bench.sh -s poppy $(BENCH_RUNS)

# The same runs in Verilator, as sign-off builds them
bench-verilator:
	tools/run_bench.sh -s verilator $(BENCH_RUNS)

# The workload, lossless and clip runs with the block built at G = 2 and G = 3
bench-groups:
	tools/run_bench.sh -s poppy -g 2 workload lossless clip
	tools/run_bench.sh -s poppy -g 3 workload lossless clip

# Release 1.2's copies, with the DONE run, at G = 2 and G = 3
REL12_BENCH = RTL_DIR=build/release_1_2/rtl TB_DIR=build/release_1_2/tb DESIGN_JSON=build/release_1_2/design.json

.PHONY: bench-groups-1.2
bench-groups-1.2: release-1.2-sources
	$(REL12_BENCH) BENCH_BUILD=$(abspath build/tb/poppy-1.2-g2) tools/run_bench.sh -s poppy -g 2 workload lossless clip,done
	$(REL12_BENCH) BENCH_BUILD=$(abspath build/tb/poppy-1.2-g3) tools/run_bench.sh -s poppy -g 3 workload lossless clip,done

# Release 1.3's RTL with release 1.2's testbench: every run, then G = 2
# and G = 3, resets from random start states and the four-state runs
R13_BENCH = RTL_DIR=release/1.3/rtl TB_DIR=build/release_1_2/tb DESIGN_JSON=release/1.3/design.json

.PHONY: bench-1.3 bench-verilator-1.3 bench-groups-1.3 bench-random-1.3 xcheck-1.3
bench-1.3: release-1.2-sources
	$(R13_BENCH) BENCH_BUILD=$(abspath build/tb/poppy-1.3) tools/run_bench.sh -s poppy all

bench-verilator-1.3: release-1.2-sources
	$(R13_BENCH) BENCH_BUILD=$(abspath build/tb/verilator-1.3) tools/run_bench.sh -s verilator all

bench-groups-1.3: release-1.2-sources
	$(R13_BENCH) BENCH_BUILD=$(abspath build/tb/poppy-1.3-g2) tools/run_bench.sh -s poppy -g 2 workload lossless clip,done
	$(R13_BENCH) BENCH_BUILD=$(abspath build/tb/poppy-1.3-g3) tools/run_bench.sh -s poppy -g 3 workload lossless clip,done

bench-random-1.3: release-1.2-sources
	$(R13_BENCH) BENCH_BUILD=$(abspath build/tb/poppy-1.3-r7) tools/run_bench.sh -s poppy -r 7 resets,feedthrough reset_sweep
	$(R13_BENCH) BENCH_BUILD=$(abspath build/tb/poppy-1.3-r11) tools/run_bench.sh -s poppy -r 11 resets,feedthrough workload

xcheck-1.3: release-1.2-sources
	$(R13_BENCH) BENCH_BUILD=$(abspath build/tb/poppy-1.3-x) tools/run_bench.sh -s poppy resets,feedthrough regs

# Release 1.4's RTL with release 1.2's testbench, the same runs
R14_BENCH = RTL_DIR=release/1.4/rtl TB_DIR=build/release_1_2/tb DESIGN_JSON=release/1.4/design.json

.PHONY: bench-1.4 bench-verilator-1.4 bench-groups-1.4 bench-random-1.4 xcheck-1.4
bench-1.4: release-1.2-sources
	$(R14_BENCH) BENCH_BUILD=$(abspath build/tb/poppy-1.4) tools/run_bench.sh -s poppy all

bench-verilator-1.4: release-1.2-sources
	$(R14_BENCH) BENCH_BUILD=$(abspath build/tb/verilator-1.4) tools/run_bench.sh -s verilator all

bench-groups-1.4: release-1.2-sources
	$(R14_BENCH) BENCH_BUILD=$(abspath build/tb/poppy-1.4-g2) tools/run_bench.sh -s poppy -g 2 workload lossless clip,done \
	    resets,feedthrough reset_sweep
	$(R14_BENCH) BENCH_BUILD=$(abspath build/tb/poppy-1.4-g3) tools/run_bench.sh -s poppy -g 3 workload lossless clip,done \
	    resets,feedthrough reset_sweep

bench-random-1.4: release-1.2-sources
	$(R14_BENCH) BENCH_BUILD=$(abspath build/tb/poppy-1.4-r7) tools/run_bench.sh -s poppy -r 7 resets,feedthrough reset_sweep
	$(R14_BENCH) BENCH_BUILD=$(abspath build/tb/poppy-1.4-r11) tools/run_bench.sh -s poppy -r 11 resets,feedthrough workload

xcheck-1.4: release-1.2-sources
	$(R14_BENCH) BENCH_BUILD=$(abspath build/tb/poppy-1.4-x) tools/run_bench.sh -s poppy resets,feedthrough regs

# Resets from random start states
bench-random:
	tools/run_bench.sh -s poppy -r 7 resets reset_sweep feedthrough
	tools/run_bench.sh -s poppy -r 11 resets workload

# Four-state runs: no control output may be unknown once reset has acted
xcheck:
	tools/run_bench.sh -s poppy feedthrough resets regs

# The same check on a copy whose dlt_last has lost its reset must fail
xcheck-negative:
	rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD)/rtl
	cp rtl/*.v $(XCHECK_BAD)/rtl/
	sed -i '/dlt_last    <= 1.b0;/d' $(XCHECK_BAD)/rtl/sf_delta.v
	! cmp -s rtl/sf_delta.v $(XCHECK_BAD)/rtl/sf_delta.v
	RTL_DIR=$(XCHECK_BAD)/rtl BENCH_BUILD=$(abspath $(XCHECK_BAD))/sim \
	    tools/run_bench.sh -s poppy feedthrough > $(XCHECK_BAD)/run.log 2>&1; \
	status=$$?; cat $(XCHECK_BAD)/run.log; \
	if [ $$status -ne 0 ] && grep -q 'unknown value on afe_ready, dlt_valid, dlt_last' $(XCHECK_BAD)/sim/*.log; then \
	    echo "XCHECK NEGATIVE PASS: the unknown dlt_last was caught"; \
	else \
	    echo "XCHECK NEGATIVE FAIL: the unknown dlt_last was not caught"; exit 1; \
	fi

endif
