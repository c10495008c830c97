..
   ==========================================================================
   r42_record_1_4.rst : record sign-off of release 1.4
   ==========================================================================

=====================================
R42: record sign-off of release 1.4
=====================================

1. Run
======

``make signoff-record-1.4 SIGNOFF_JOBS=4`` ran the sign-off command with
``--record`` on release 1.4's layout (``signoff/snipefly_1_4.toml``,
layout of commit 6cb1250, DEF sha256 5f686dda...ddca, run R41) and ended
with SIGNOFF PASS after 36 minutes. It wrote 20 figures to
``runs/signoff.csv`` under the name ``snipefly-1.4``. The extra-rule run
of release 1.4 (R44) ran beside it. The lines below are quoted from its
log, with the run time of each check left out.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  antenna      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  placement    3 of 3 items passed
   PASS  coverage     8 of 8 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      12 of 12 items passed
   PASS  macros       7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS snipefly-1.4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The crossing check lists the reset copies that fall at once under its
``other`` scheme, which it does not verify:

.. code-block:: text

   crossings reset/rst_n | 8 crossings
   crossings other/rst_n | 6 crossings
   note: listed with a reason, and not verified: other/rst_n

2. Failed first try
===================

A first record run, at eight jobs beside the extra-rule run, failed its
crossing check, because the copies of the resets reached registers outside
a synchronizer chain, and was then killed by the kernel for memory during
its DRC and LVS:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed
           fail reset/rst_n: reg_rst_n to u_reg_port.rp_ack: stage 1 of 2 (u_reg_port.rp_ack) must feed one
           flip-flop of its own clock and nothing else, and feeds rp_ack, ...
   Out of memory: Killed process 14121 (python3) total-vm:17020344kB, anon-rss:12369816kB

The reset entry of ``snipefly_base.toml`` now names the synchronizer
stages, and release 1.4's configuration lists the six registers apart
(commit e62aae0). Its other checks up to ``gatesim`` had passed. The
second run used four jobs.

3. Figures
==========

The main figures of the run are listed below beside those of release
1.3.1 (run R38).

====================================  ===============  ===============
Figure                                Release 1.3.1    Release 1.4
====================================  ===============  ===============
Setup slack, slow corner              +0.380 ns        +0.323 ns
Hold slack, fast corner               +0.084 ns        +0.080 ns
Power over the workload window        148.67 mW        148.61 mW
Of it, the clock network              25.07 mW         25.07 mW
Of it, SRAM macros                    48.25 mW         48.25 mW
clk latency, slow corner              1.740 ns         1.731 ns
clk skew, slow corner                 0.234 ns         0.169 ns
Port skew                             0.100 ns         0.063 ns
Utilization, spares included          56.01%           56.25%
Cell area                             1,717,957 um2    1,732,712 um2
Synthesized cells                     93,877           94,301
Registers                             n/a              11,698
Static IR drop, all TopMetal1 pins    0.22%            0.30%
Line / branch coverage                100 / 99.37%     100 / 99.70%
Mutants, default draw, all / control  29/30, 18/20     29/30, 19/20
====================================  ===============  ===============

Release 1.4's synthesis has 424 cells more than release 1.3's, for the
synchronizers' extra stages, the output copies, the bank control
registers' synchronous clears and the port's two-edge pass. The IR drop is
worst on VSS at a free clock tap (3.55 mV); VDD's is 0.20%.

4. Whole-run power
==================

``make power-whole-1.4`` took the power check over the whole workload
run: 42.59 mW, against the target of 60 mW. ``make
power-breakdown-whole-1.4`` splits it as below.

=====================================  =============  ===========
Part                                   Release 1.3.1  Release 1.4
                                       (mW)           (mW)
=====================================  =============  ===========
Clock buffers and inverters, internal  6.98           6.63
Clock wires, switching                 8.13           7.75
Clock gates, internal                  0.06           0.06
Flop clock pins                        15.56          14.88
Flop data and internal                 6.46           5.33
SRAM clock pins                        0.09           0.07
SRAM access                            3.27           2.29
Combinational logic                    6.56           5.55
Leakage                                0.03           0.03
**Total**                              47.12          42.59
=====================================  =============  ===========

The run is longer, not the block thriftier: its coefficient loading,
which comes ahead of the workload and draws little power, takes 87 us
more, since every register access takes two ``reg_clk`` cycles more, so
every part's average falls. The window of the workload, 111.5 us in both,
draws the same power.

5. Not covered here
===================

The kit's extra DRC rules run apart (R44). The timer does not time paths
through clear arcs, so the settling of the synchronized reset within a
cycle at every register is not timed.
