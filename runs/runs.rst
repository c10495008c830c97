..
   ==========================================================================
   runs.rst : table of flow runs
   ==========================================================================

==================
Snipefly-TDEC runs
==================

1. Runs
=======

Every run that decided something is listed below, with the stage it reached
and its figures at the slow corner in the ``func`` mode. A record of each
stands beside this table.

=====  ===============================  ==========  =========  ========  =========  ========  ======  ===============
Run    Record                           Stage       WNS (ns)   TNS (ns)  Hold (ns)  Overflow  DRC     Cell area (um2)
=====  ===============================  ==========  =========  ========  =========  ========  ======  ===============
R01    r01_first_synthesis.rst          synthesis   +0.12 est  0         n/a        n/a       n/a     1,363,265
R02    r02_placement.rst                placement   +0.142     0         -0.692     1,426     n/a     1,621,856
R03    r02_placement.rst                clock tree  +0.351     0         +0.100     n/a       n/a     n/a
R04    r03_routing.rst                  routed      -0.046     -0.055    +0.077     54        0       1,669,400
R05    r03_routing.rst                  routed      -0.004     -0.005    +0.082     114       0       1,658,400
R06    r03_routing.rst                  routed      +0.047     0         +0.082     114       0       1,658,400
R07    r07_signoff.rst                  sign-off    +0.047     0         +0.082     114       0       1,658,310
R08    r08_readback.rst                 sign-off    +0.089     0         +0.074     26 / 35   0       1,664,900
R09    r09_outline_congestion.rst       global rt.  +0.488 gr  n/a       +0.102 gr  0 / 0     n/a     1,738,320
R10    r10_clock_tree.rst               routed      +0.171 e   0         +0.076 e   8         0       n/a
R11    r11_closure.rst                  sign-off    +0.139     0         +0.062     0 / 0     0       1,709,078
R12    r12_release.rst                  release     +0.139     0         +0.062     0 / 0     0       1,709,078
R13    r13_full_drc.rst                 extra DRC   n/a        n/a       n/a        n/a       0 7/9   n/a
R14    r14_eco.rst                      ECO         +0.139     0         +0.062     52 / 3    0       1,727,185
R15    r15_release.rst                  release     +0.139     0         +0.062     52 / 3    0       1,727,185
R16    r16_full_drc.rst                 extra DRC   n/a        n/a       n/a        n/a       0 8/9   n/a
R17    r17_eco_routes.rst               ECO         +0.139     0         +0.062     0 / 0     0       1,725,667
R18    r18_release.rst                  release     +0.139     0         +0.062     0 / 0     0       1,725,667
R19    r19_full_drc.rst                 extra DRC   n/a        n/a       n/a        n/a       0 9/9   n/a
R20    r20_release_1_0.rst              extra DRC   n/a        n/a       n/a        n/a       0 8/9   n/a
R21    r20_release_1_0.rst              sign-off    +0.139     0         +0.062     n/a       0       1,709,078
R22    r22_metal_eco.rst                sign-off    +0.139     0         +0.062     0         0       1,725,667
R23    r23_release.rst                  release     +0.139     0         +0.062     0         0       1,725,667
R24    r24_full_drc.rst                 extra DRC   n/a        n/a       n/a        n/a       0 8/9   n/a
R25    r25_full_drc.rst                 extra DRC   n/a        n/a       n/a        n/a       0 9/9   n/a
R26    r26_power.rst                    power       n/a        n/a       n/a        n/a       n/a     n/a
R27    r22_metal_eco.rst                classes     +0.133 c   0         +0.065 c   n/a       n/a     n/a
R28    v02_meet_and_mutants.rst         sign-off    +0.139     0         +0.062     0         0       1,725,667
R29    r29_power_window.rst             power       +0.139     0         +0.062     n/a       n/a     n/a
R30    r30_layout_1_3.rst               routed      +0.215     0         +0.098     0         n/a     1,703,198
R31    r31_full_drc_1_3.rst             extra DRC   n/a        n/a       n/a        n/a       0 8/9   n/a
R32    r32_record_1_3.rst               sign-off    +0.165     0         +0.096     0 / 0     0       1,702,976
R33    r33_power_1_3.rst                power       +0.165     0         +0.096     n/a       n/a     n/a
R34    r34_release_1_3.rst              release     +0.165     0         +0.096     0 / 0     0       1,702,976
R35    r35_insertion_1_3.rst            clock tree  n/a        n/a       n/a        n/a       n/a     n/a
R36    r36_clock_tree_1_3_1.rst         clock tree  +0.380     0         +0.084     0 / 0     0       1,717,957
R37    r37_buffer_invariant.rst         formal      n/a        n/a       n/a        n/a       n/a     n/a
R38    r38_record_1_3_1.rst             sign-off    +0.380     0         +0.084     0 / 0     0       1,717,957
R39    r39_release_1_3_1.rst            release     +0.380     0         +0.084     0 / 0     0       1,717,957
R40    r40_full_drc_1_3_1.rst           extra DRC   n/a        n/a       n/a        n/a       0 7/9   n/a
R41    r41_layout_1_4.rst               routed      +0.448 f   0         +0.080 f   0 / 0     0       n/a
R42    r42_record_1_4.rst               sign-off    +0.323     0         +0.080     0 / 0     0       1,732,712
R43    r43_release_1_4.rst              release     +0.323     0         +0.080     0 / 0     0       1,732,712
R44    r44_full_drc_1_4.rst             extra DRC   n/a        n/a       n/a        n/a       0 8/9   n/a
=====  ===============================  ==========  =========  ========  =========  ========  ======  ===============

Routed figures are those of the sign-off command's timing and layout
groups (extracted parasitics, every mode and corner). Overflow is given as
the first and the last global route of the stage where both were read. R09
gives its last trial at global route (gr), with the estimates of that
stage, and R10 its last trial after the ECO stage (e). Hold at placement is read with ideal clocks, so the SRAM inputs show the
hold that the clock tree and its repair then fix. The overflow of R02 is
that of a trial global route of the placed design. R13 runs the kit's
extra DRC rules on release 1.0, and R14 to R16 are of release 1.1, the
functional ECO on release 1.0's layout. R14's overflow is that of the
ECO's incremental global routes. R17 and R18 are the same ECO with new
cells kept off the SRAMs and crowded nets routed again, and their
overflow is that which the first and the last detailed route of the ECO
start from. The DRC column of R13, R16, R19 and R20 gives the extra
rules' markers and the parts that finished of nine; R19 is of R17's
layout and R20 of release 1.0's. R21 signs off release 1.0 under its own
configuration. R22 to R24 are of release 1.2, the metal-only ECO on
release 1.1's spare cells, whose single detailed route starts from no
overflow; R24 and R25 run the extra rules on its GDS, and R25 also the
part of LU.c and LU.c1 on release 1.0's. R26 splits release 1.2's
power on the workload into its parts, and R27 times the path classes of
releases 1.1 and 1.2 again, each in a folder of its own, with the
project's class report (c), whose slack differs a little from the sign-off
command's. R28 is the record run of release 1.2 with the bench of V02.
R29 takes release 1.2's power check and its breakdown over the workload
window alone, with a measurement configuration of its own. R30 gives the
trial layouts of release 1.3, a new layout from its own RTL, with the
figures of its third trial; the fourth, with full routes after the
incremental ones, is the layout that R32 records and R33 splits the power
of, over the whole run and over the window. R31 runs the extra rules on release 1.3's GDS, whose LU.c part did not
finish. R34 builds and signs off release 1.3
from a clean checkout, and R35 gives the clock insertion that it misses,
with two trials of the clock stage. R36 gives the clock-stage trials of
release 1.3.1, a new layout of release 1.3's synthesis with spare cells,
and the figures of its last trial, which R38 records and R39 builds and
signs off from a clean checkout. R37 proves the buffer gate invariant and
release 1.3's RTL equal to release 1.2's. The locked testbench's runs, mutants
and coverage on release 1.3 are recorded in ``v03_bench_1_3.rst``. R40
runs the extra rules on release 1.3.1's GDS and was stopped for R44, the
same on release 1.4's, whose LU.c part did not finish. R41 gives the layout trials of release 1.4, with
the flow's own figures (f) of its last trial, which R42 records and R43
builds and signs off from a clean checkout. The testbenches, mutants and
coverage on release 1.4 are recorded in ``v04_bench_1_4.rst``.

The testbench, coverage and mutant runs are recorded apart, in
``v01_bench_and_mutants.rst`` and, for release 1.2's bench with both draws
of the mutant check, ``v02_meet_and_mutants.rst``. The sign-off command writes its recorded
figures to ``signoff.csv``.
