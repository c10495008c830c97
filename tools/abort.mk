# ==========================================================================
#  abort.mk : aborted and held register accesses in Poppy
# ==========================================================================

ifndef ABORT_MK
ABORT_MK := 1

ABORT_FAULTS   := status_write core_then_port
ABORT_CONTROLS := status_read port_then_core both_clear held_request
ABORT_RUNS     := $(ABORT_FAULTS) $(ABORT_CONTROLS)
ABORT_GROUPS   := 2 3 4
ABORT_PERIOD   := 7.692
ABORT_SEED     ?= 1
ABORT_TRIALS   ?= 40
ABORT_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ABORT_CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

.PHONY: bench-abort bench-abort-negative

# --------------------------------------------------------------------------
#  Shell steps
# --------------------------------------------------------------------------

# File list of RTL folder $$rtl into $$build/files.f, and a second top that
# sets GROUPS to $$groups
define abort_files
mkdir -p $$build; \
{ echo +define+FUNCTIONAL; \
  echo $(ABORT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
  echo $(ABORT_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v; \
  echo $(ABORT_CELLS)/sg13g2_udp.v; \
  echo $(ABORT_CELLS)/sg13g2_stdcell.v; \
  ls $$rtl/*.v; \
  echo tb/snipefly_tb_checks.sv; \
  echo tb/abort/snipefly_abort_tb.sv; } > $$build/files.f; \
printf 'module snipefly_abort_groups;\n  defparam snipefly_abort_tb.dut.GROUPS = %s;\nendmodule\n' $$groups \
    > $$build/groups.sv
endef

# Run $$run into $$build/$$run.log, with a seed of its own at each size. A
# run passes on exit 0 with BENCH PASS as its last line and no BENCH FAIL,
# which sets $$passed.
define abort_judge
log=$$build/$$run.log; start=$$(date +%s.%N); seed=$$(( $(ABORT_SEED) * 10 + groups )); \
poppy sim -f $$build/files.f $$build/groups.sv --top snipefly_abort_tb --top snipefly_abort_groups \
    --timescale 1ns/1ps --seed $$seed --threads 1 --build-threads 4 --cache $$build/cache \
    +test=$$run +seed=$$seed +trials=$(ABORT_TRIALS) +groups=$$groups +period_ns=$(ABORT_PERIOD) \
    +max_errors=400 > $$log 2>&1; status=$$?; \
seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
    passed=1; verdict=PASS; \
else \
    passed=0; verdict=FAIL; \
fi; \
printf "ABORT %s: %-15s %-16s G = %s  seed %-3s %6.1f s\n" $$verdict $$run $$rtl $$groups $$seed $$seconds
endef

# --------------------------------------------------------------------------
#  Every run on release 1.4 at each size
# --------------------------------------------------------------------------

bench-abort:
	@failed=0; \
	rtl=release/1.4/rtl; \
	for groups in $(ABORT_GROUPS); do \
	    build=build/tb/abort-1.4-g$$groups; \
	    $(abort_files); \
	    for run in $(ABORT_RUNS); do \
	        $(abort_judge); \
	        if [ $$passed -eq 0 ]; then \
	            failed=1; grep -h "BENCH FAIL" $$log | head -8 | sed 's/^/    /'; \
	            [ -s $$log ] || echo "    empty log $$log"; \
	        fi; \
	        grep -h "^NOTE" $$log | sed 's/^/    /'; \
	    done; \
	done; \
	exit $$failed

# --------------------------------------------------------------------------
#  Release 1.3, which loses the abort in both fault runs
# --------------------------------------------------------------------------

# Lines that each fault run must print on release 1.3, separated by ';'
ABORT_CAUGHT_status_write   := STATUS write after reg_rst_n alone: PORT_ABORT lost in;STATUS write after rst_n alone: PORT_ABORT lost in
ABORT_CAUGHT_core_then_port := rst_n alone abort, then reg_rst_n alone: PORT_ABORT lost in

bench-abort-negative:
	@failed=0; \
	rtl=release/1.3/rtl; \
	for groups in $(ABORT_GROUPS); do \
	    build=build/tb/abort-1.3-g$$groups; \
	    $(abort_files); \
	    for run in $(ABORT_RUNS); do \
	        $(abort_judge); \
	        case $$run in \
	            status_write)   caught="$(ABORT_CAUGHT_status_write)" ;; \
	            core_then_port) caught="$(ABORT_CAUGHT_core_then_port)" ;; \
	            *)              caught="" ;; \
	        esac; \
	        if [ -z "$$caught" ]; then \
	            if [ $$passed -eq 1 ]; then \
	                echo "ABORT NEGATIVE PASS: control $$run passes on release 1.3 at G = $$groups"; \
	            else \
	                echo "ABORT NEGATIVE FAIL: control $$run failed on release 1.3 at G = $$groups"; \
	                grep -h "BENCH FAIL" $$log | head -8 | sed 's/^/    /'; failed=1; \
	            fi; \
	            continue; \
	        fi; \
	        missing=""; \
	        IFS=';'; for line in $$caught; do \
	            grep -qF "$$line" $$log || missing="$$line"; \
	        done; unset IFS; \
	        if [ $$passed -eq 0 ] && [ -z "$$missing" ]; then \
	            echo "ABORT NEGATIVE PASS: $$run fails on release 1.3 at G = $$groups"; \
	            grep -hF "PORT_ABORT lost in" $$log | sed 's/^/    /'; \
	        else \
	            echo "ABORT NEGATIVE FAIL: $$run did not fail on release 1.3 at G = $$groups with \"$${missing:-$$caught}\""; \
	            failed=1; \
	        fi; \
	    done; \
	done; \
	$(abort_held_fault); \
	exit $$failed

# --------------------------------------------------------------------------
#  Release 1.4 with rp_ack released under a held request
# --------------------------------------------------------------------------

ABORT_FAULT_RTL  := build/tb/abort-fault/rtl
ABORT_RELEASED   := wire released  = ~port_idle & ~port_wait & ~rp_req;
ABORT_UNHELD     := wire released  = ~port_idle & ~port_wait;
ABORT_CAUGHT_held_request := of the hold with rp_req high;a held request was acknowledged twice;held_request: acknowledge not held in

# The copy's sf_reg_port.v must differ from release 1.4's in that line
# alone, or the case fails without a run.
define abort_held_fault
rtl=$(ABORT_FAULT_RTL); \
rm -rf $$rtl; mkdir -p $$rtl; cp release/1.4/rtl/*.v $$rtl/; \
sed -i 's/$(ABORT_RELEASED)/$(subst &,\&,$(ABORT_UNHELD))/' $$rtl/sf_reg_port.v; \
changed=$$(diff release/1.4/rtl/sf_reg_port.v $$rtl/sf_reg_port.v | grep -c '^[<>]'); \
if [ "$$changed" != 2 ] || ! grep -qF '$(ABORT_UNHELD)' $$rtl/sf_reg_port.v; then \
    echo "ABORT NEGATIVE FAIL: sed left $$rtl/sf_reg_port.v with $$changed changed lines, expected 2"; \
    failed=1; \
else \
    run=held_request; \
    for groups in $(ABORT_GROUPS); do \
        build=build/tb/abort-fault-g$$groups; \
        $(abort_files); \
        $(abort_judge); \
        caught="$(ABORT_CAUGHT_held_request)"; missing=""; \
        IFS=';'; for line in $$caught; do \
            grep -qF "$$line" $$log || missing="$$line"; \
        done; unset IFS; \
        if [ $$passed -eq 0 ] && [ -z "$$missing" ]; then \
            echo "ABORT NEGATIVE PASS: held_request fails on release 1.4 with rp_ack released under a held request at G = $$groups"; \
            IFS=';'; for line in $$caught; do \
                grep -hF "$$line" $$log | head -1 | sed 's/^/    /'; \
            done; unset IFS; \
        else \
            echo "ABORT NEGATIVE FAIL: held_request did not fail on the faulty copy at G = $$groups with \"$${missing:-$$caught}\""; \
            failed=1; \
        fi; \
    done; \
fi
endef

endif
