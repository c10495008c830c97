..
   ==========================================================================
   v04_bench_1_4.rst : testbenches, mutants and coverage on release 1.4
   ==========================================================================

===========================================================
V04: the testbenches, mutants and coverage on release 1.4
===========================================================

1. Result
=========

Release 1.4's RTL was judged by release 1.2's testbench, which is locked,
with its twelve runs and their plusargs unchanged
(``release/1.4/design.json``). Every run passed in the simulator at G = 4
(``make bench-1.4``) and at G = 3 and 2 (``tools/run_bench.sh -g``, all
twelve runs; ``make bench-groups-1.4`` runs five of them in CI), the
random-start and four-state runs and the collision bench passed on it
(``make bench-random-1.4``, ``xcheck-1.4``, ``bench-collide``), and the sign-off
command's bench, coverage and mutant checks passed in the record run R42
(default draw) and in ``make signoff-bench-seed2`` (second draw,
``build/signoff/bench_seed2_1_4``). The figures are listed below beside
those of release 1.3 (run V03), whose RTL release 1.3.1 shares.

==================================  ============  ============  ============  ============  ===========
Figure                              1.3 default   1.3 second    1.4 default   1.4 second    Bar
==================================  ============  ============  ============  ============  ===========
Runs passing                        12 of 12      12 of 12      12 of 12      12 of 12      all
Mutants caught, all modules         29 of 30      28 of 30      29 of 30      27 of 30      26 of 30
Mutants caught, control logic       18 of 20      20 of 20      19 of 20      20 of 20      14 of 20
Line coverage, with exclusions      100%          100%          100%          100%          90%
Branch coverage, with exclusions    99.37%        99.37%        99.70%        99.70%        90%
==================================  ============  ============  ============  ============  ===========

The first version of release 1.4's RTL, whose port passed a request at
the edge at which it took it, failed the locked ``reset_sweep`` run: a
request that was high when ``reg_rst_n`` fell, before any ``reg_clk`` edge,
was performed (eight points, port reset at clk 0 and 1). The released RTL
passes a request two edges later, gated by the synchronized port reset,
and passes every run.

2. Survivors
============

Every survivor of both draws is listed below with its answer. The draws
number the mutations anew, since release 1.4 has other places to mutate.

=======  =======  ===========================================  ==========================================
Mutant   Draw     Change                                       Answer
=======  =======  ===========================================  ==========================================
7        default  ``access_we`` cleared while the core side    release 1.2's mutant 6, the same edit of
                  sees the core down                           the same branch; shown only by a core
                                                               reset shorter than the interface's 80 ns
                                                               (V02), not derived again for release 1.4
108      default  loader term of ``set_in_use`` stuck at 0     release 1.2's mutant 99 on the same
                                                               sequencer, byte for byte; equivalent by
                                                               ``make formal-mutant99``
4        second   ``product_valid`` of group 2 never reset     as in V02 and V03: cleared by every reset
                                                               of the interface's length, because the
                                                               group's clock runs in reset
9        second   the port leaves its done state with          caught by the new ``held_request`` run of
                  ``rp_req`` still high                        the aborted-access bench, which the sign-off
                                                               command does not run
23       second   ``queue_head`` loaded with 1 on a take       as in V02 and V03: equivalent, ``make
                                                               formal-mutant23``
=======  =======  ===========================================  ==========================================

Mutant 9 survived because every bench dropped ``rp_req`` as soon as it
saw ``rp_ack``, so a port that drops its acknowledge a cycle after raising
it looked the same. The ``held_request`` run (testbench notes, section 12)
holds the request 1 to 20 ``reg_clk`` cycles after the acknowledge, and
``make bench-abort-negative`` sees it fail on a copy of release 1.4 with
that mutation, at G = 2, 3 and 4. The sign-off command runs only the locked
testbench, so it still counts mutant 9 as a survivor.

3. New checks
=============

``make bench-abort`` runs six runs of the aborted-access bench at G = 2, 3
and 4, 40 trials each, in about 6 s, and all pass. ``make
bench-abort-negative`` sees ``status_write`` and ``core_then_port`` fail on
release 1.3's RTL in 40 of 40 trials at every size, the three controls
and ``held_request`` pass there, and ``held_request`` fail on the faulty
copy.

``make reset-reach`` reads the RTL into Yosys at each size and finds no
violation in release 1.4 (four to six endpoints reached per case, each on
a register that the same reset clears or on a synchronizer's first
stage). On release 1.3's RTL it finds, at G = 4, 2,930 endpoints that
``rst_n`` alone must not reach within a cycle, among them 132 SRAM pins,
and 45 for ``reg_rst_n`` alone, the request toggle and the held fields.
On its first run the check also found that release 1.4's first RTL set
``STATUS.DONE`` from the output copy of ``dlt_valid``, which falls at once;
the released RTL takes it from the delta stage's own valid.

4. Not checked
==============

The answer for mutant 7 was derived on release 1.2 and not again on
release 1.4, whose core reset reaches the register port two ``clk`` edges
later. No proof relates release 1.4's RTL to release 1.3's.
