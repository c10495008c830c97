..
   ==========================================================================
   r38_record_1_3_1.rst : record sign-off of release 1.3.1
   ==========================================================================

=========================================
R38: record sign-off of release 1.3.1
=========================================

1. Run
======

``make signoff-record-1.3.1 SIGNOFF_JOBS=6`` ran the sign-off command with
``--record`` on release 1.3.1's layout (``signoff/snipefly_1_3_1.toml``,
layout of commit 0d64ae5, DEF sha256 72121b13...0717) and ended with
SIGNOFF PASS after 41 minutes, which include the layout's rebuild from
the clock stage and its views. It wrote 20 figures to ``runs/signoff.csv``
under the name ``snipefly-1.3.1``, beside release 1.3's rows. The
extra-rule run of release 1.3 (R31) and the whole-run power of release
1.3.1 ran beside it. The lines below are quoted from its log, with the run
time of each check left out.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     8 of 8 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      12 of 12 items passed
   PASS  macros       7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS snipefly-1.3.1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2. Figures
==========

The main figures of the run are listed below beside those of release 1.3
(run R32).

====================================  ===============  ===============
Figure                                Release 1.3      Release 1.3.1
====================================  ===============  ===============
Setup slack, slow corner              +0.165 ns        +0.380 ns
Hold slack, fast corner               +0.096 ns        +0.084 ns
Power over the workload window        146.29 mW        148.67 mW
Of it, the clock network              23.13 mW         25.07 mW
Of it, SRAM macros                    48.25 mW         48.25 mW
clk latency, slow corner              1.956 ns         1.740 ns
clk skew, slow corner                 0.201 ns         0.234 ns
Port skew                             0.083 ns         0.100 ns
Utilization, spares included          55.76%           56.01%
Cell area                             1,702,976 um2    1,717,957 um2
Synthesized cells                     93,877           93,877
Static IR drop, all TopMetal1 pins    0.24%            0.22%
Line / branch coverage                100 / 99.37%     100 / 99.37%
Mutants, default draw, all / control  29/30, 18/20     29/30, 18/20
====================================  ===============  ===============

The sign-off command's latency is the mean arrival at the port registers,
and its skew their spread against that mean, so they differ from the own
clock report's insertion (1.935 ns) and skew (0.231 ns) over every
register (run R36). The coverage leaves out the arms that release 1.3's
configuration names, with the same reasons. The RTL and the testbench
are release 1.3's, so the figures without the exclusions are release
1.3's, 99.78% / 97.90% (run R32); this run did not report them.

3. Whole-run power
==================

``make power-whole-1.3.1`` took the power check over the whole workload
run: 47.12 mW, against release 1.3's 44.75 mW (run R33) and the target of
60 mW. ``make power-breakdown-whole-1.3.1`` splits it as below.

=====================================  ===========  ===========
Part                                   Release 1.3  Release 1.3.1
                                       (mW)         (mW)
=====================================  ===========  ===========
Clock buffers and inverters, internal  5.80         6.98
Clock wires, switching                 7.37         8.13
Clock gates, internal                  0.06         0.06
Flop clock pins                        15.12        15.56
Flop data and internal                 6.49         6.46
SRAM clock pins                        0.09         0.09
SRAM access                            3.27         3.27
Combinational logic                    6.52         6.56
Leakage                                0.03         0.03
**Total**                              44.75        47.12
=====================================  ===========  ===========

The tree costs 1.9 mW more over the whole run than release 1.3's, in its
``buf_16`` hubs and their wires, and the 79 spare flops' clock pins
0.4 mW. Over the window the clock network draws 1.9 mW more (the table
of section 2).

4. Not covered here
===================

The kit's extra DRC rules did not run on this layout. The second draw of
the mutant check was not run again on release 1.3.1, since its RTL and
testbench are release 1.3's (run V03).
