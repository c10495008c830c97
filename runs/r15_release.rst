..
   ==========================================================================
   r15_release.rst : release 1.1 built from a clean checkout
   ==========================================================================

=======================================
R15: release 1.1 from a clean checkout
=======================================

1. Run
======

A clean clone of commit 324d90a, with an empty build folder and an empty
home folder, ran ``make signoff``: synthesis of release 1.0 from
``release/1.0/rtl``, its flow to GDS, the synthesis of the changed RTL,
the ECO stage, release 1.1's hand-off views and their checks, the
sign-off command with ``--release`` and the project's own checks.

The first attempt built both layouts and the views in 15 minutes, and
then lost the sign-off command's process to the kernel's out-of-memory
killer (14.8 GB resident), with the CI run and the extra-rule DRC of run
R16 on the machine beside it. ``make signoff`` was run again in the same
clone with six sign-off jobs (``SIGNOFF_JOBS=6``). It redid only the view
checks, the sign-off command and the own checks, since every flow stage's
inputs were unchanged. The second run took 47 minutes 21 seconds of wall time and ended with exit
status 0.

Release 1.0's final DEF and netlist came out identical, byte for byte, to
those of runs R11 and R12, and release 1.1's DEF identical to that of
run R14.

2. Sign-off
===========

The sign-off command gave SIGNOFF PASS with the release bars. Its record
check compared every recorded figure with ``runs/signoff.csv`` (written by
R14), and none moved.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS snipefly: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check had nothing to compare against in the clean clone and was
not applicable there. The committed limits passed it in the working
checkout in run R14.

3. Own checks
=============

Every own check passed on the release layout, and every negative case
was refused.

.. code-block:: text

   PASS scan_shift: 8 chains, 11741 flops, 1948 shift cycles, 256 bits each returned after exactly the chain length
   PASS em_check: worst 47.2% of the limit over 1285854 segments
   PASS clock_report (func, slow): clk insertion 1.969 ns, skew 0.206 ns, reg_clk skew 0.015 ns, SRAM advance 0.395 to 0.540 ns
   PASS scan_enable (slow): setup clk 10.574 ns, setup reg_clk 15.788 ns, hold clk 1.374 ns, hold reg_clk 4.062 ns
   pending  first global-route overflow 52
   pending  final global-route overflow 3
   FLOW GATE PASS
   pass   utilization                  56.16% of the core (cells 1727185 um2, macros 1651126 um2) routed, target 56% +- 1
   equiv-final: release 1.0's final netlist proved equal to release/1.0/rtl (exit 0)
   equiv-eco: release 1.1's final netlist proved equal to rtl (exit 0)
   PASS spare_reach: every logic cell within 300 um of a cluster, 950 spare cells
   PASS  ir           2 of 2 items passed    (fed at the chip's straps)

The layout gate passes with its two overflow items pending, as listed in
``signoff/pending`` (run R14). A CI run of ``.ci/run`` on a fresh clone of
the same commit, with an empty home folder, passed in 26 minutes 57
seconds beside the first attempt.
