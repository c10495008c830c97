# ==========================================================================
#  collide.mk : register-collision runs in Poppy and Verilator
# ==========================================================================

ifndef COLLIDE_MK
COLLIDE_MK := 1

COLLIDE_RUNS     := update clips
COLLIDE_PERIOD   := 7.692
COLLIDE_RELEASES := 1.2:build/release_1_2/rtl 1.3:release/1.3/rtl 1.4:release/1.4/rtl
COLLIDE_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
COLLIDE_CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
COLLIDE_BAD      := build/collide

.PHONY: bench-collide bench-collide-verilator bench-collide-negative

# --------------------------------------------------------------------------
#  Shell steps
# --------------------------------------------------------------------------

# File list of RTL folder $$rtl into $$build/files.f
define collide_files
mkdir -p $$build; \
{ echo +define+FUNCTIONAL; \
  echo $(COLLIDE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
  echo $(COLLIDE_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v; \
  echo $(COLLIDE_CELLS)/sg13g2_udp.v; \
  echo $(COLLIDE_CELLS)/sg13g2_stdcell.v; \
  ls $$rtl/*.v; \
  echo tb/snipefly_tb_checks.sv; \
  echo tb/collide/snipefly_collide_tb.sv; } > $$build/files.f
endef

# Run $$run into $$build/$$run.log with the command in $$command. A run
# passes on exit 0 with BENCH PASS as its last line and no BENCH FAIL.
define collide_judge
log=$$build/$$run.log; start=$$(date +%s.%N); \
$$command +test=$$run +period_ns=$(COLLIDE_PERIOD) > $$log 2>&1; status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
    printf "COLLIDE PASS: %-8s %-26s %6.1f s\n" $$run $$rtl $$seconds; \
else \
    printf "COLLIDE FAIL: %-8s %-26s %6.1f s\n" $$run $$rtl $$seconds; \
    grep -h "BENCH FAIL" $$log | head -8 | sed 's/^/    /'; failed=1; \
fi; \
grep -h "^NOTE" $$log | sed 's/^/    /'
endef

define collide_poppy_command
command="poppy sim -f $$build/files.f --top snipefly_collide_tb --timescale 1ns/1ps --seed 1 \
    --threads 1 --build-threads 4 --cache $$build/cache"
endef

# --------------------------------------------------------------------------
#  Both runs on releases 1.2, 1.3 and 1.4
# --------------------------------------------------------------------------

bench-collide: release-1.2-sources
	@failed=0; \
	for entry in $(COLLIDE_RELEASES); do \
	    release=$${entry%%:*}; rtl=$${entry#*:}; build=build/tb/collide-$$release; \
	    $(collide_files); \
	    $(collide_poppy_command); \
	    for run in $(COLLIDE_RUNS); do $(collide_judge); done; \
	done; \
	exit $$failed

bench-collide-verilator: release-1.2-sources
	@failed=0; \
	for entry in $(COLLIDE_RELEASES); do \
	    release=$${entry%%:*}; rtl=$${entry#*:}; build=build/tb/collide-verilator-$$release; \
	    $(collide_files); \
	    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module snipefly_collide_tb \
	        --timescale 1ns/1ps -j 4 -Mdir $$build/obj -o snipefly_collide_tb -f $$build/files.f \
	        > $$build/build.log 2>&1; then \
	        tail -30 $$build/build.log; echo "COLLIDE FAIL: Verilator build of $$rtl"; failed=1; continue; \
	    fi; \
	    command=$$build/obj/snipefly_collide_tb; \
	    for run in $(COLLIDE_RUNS); do $(collide_judge); done; \
	done; \
	exit $$failed

# --------------------------------------------------------------------------
#  Faulty copies of release 1.3, one for each run
# --------------------------------------------------------------------------

# update: a CTRL write during a decode leaves UPDATE as it was
# clips:  a CLIP_COUNT clear keeps at most one clip of its own cycle
COLLIDE_FAULT_update := s/ctrl_update <= access_wdata\[1\];/ctrl_update <= decoding ? ctrl_update : access_wdata[1];/
COLLIDE_FAULT_clips  := s/clip_count       <= (clear_clips    ? 32'd0 : clip_count)       + {29'd0, clips};/clip_count       <= clear_clips ? {31'd0, |clip_seen} : clip_count + {29'd0, clips};/
COLLIDE_CAUGHT_update := kept the old setting, but its delta word left
COLLIDE_CAUGHT_clips  := the write lost

bench-collide-negative:
	rm -rf $(COLLIDE_BAD)
	@failed=0; \
	for run in $(COLLIDE_RUNS); do \
	    rtl=$(COLLIDE_BAD)/$$run/rtl; build=build/tb/collide-bad-$$run; \
	    mkdir -p $$rtl; cp release/1.3/rtl/*.v $$rtl/; \
	    case $$run in \
	        update) sed -i "$(COLLIDE_FAULT_update)" $$rtl/sf_regs.v; caught="$(COLLIDE_CAUGHT_update)" ;; \
	        clips)  sed -i "$(COLLIDE_FAULT_clips)" $$rtl/sf_regs.v; caught="$(COLLIDE_CAUGHT_clips)" ;; \
	    esac; \
	    if cmp -s release/1.3/rtl/sf_regs.v $$rtl/sf_regs.v; then \
	        echo "COLLIDE NEGATIVE FAIL: the sed left $$rtl/sf_regs.v unchanged"; failed=1; continue; \
	    fi; \
	    diff release/1.3/rtl/sf_regs.v $$rtl/sf_regs.v | sed 's/^/    /'; \
	    $(collide_files); \
	    $(collide_poppy_command); \
	    outer=$$failed; failed=0; \
	    $(collide_judge); \
	    if [ $$failed -eq 1 ] && grep -q "$$caught" $$log; then \
	        echo "COLLIDE NEGATIVE PASS: $$run fails on its faulty copy"; failed=$$outer; \
	    else \
	        echo "COLLIDE NEGATIVE FAIL: $$run did not fail on its faulty copy with \"$$caught\""; failed=1; \
	    fi; \
	done; \
	exit $$failed

endif
