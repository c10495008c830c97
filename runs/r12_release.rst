..
   ==========================================================================
   r12_release.rst : release 1.0 built from a clean checkout
   ==========================================================================

=======================================
R12: release 1.0 from a clean checkout
=======================================

1. Run
======

Release 1.0 is commit 2a26a27. A clean clone of that commit, with an empty
build folder and an empty home folder, ran ``make signoff`` in one
command: synthesis, the flow to GDS, the hand-off views and their checks,
the sign-off command with ``--release``, and the project's own checks. It
took 43 minutes 26 seconds of wall time on 15 cores and ended with exit
status 0.

The final DEF and netlist came out identical, byte for byte, to those of
run R11, so every figure of R11 holds for the release.

2. Sign-off
===========

The sign-off command gave SIGNOFF PASS with the release bars. Its record
check compared every recorded figure with ``runs/signoff.csv`` (written by
R11), and none moved.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 473 s
   PASS  ir           2 of 2 items passed, 1024 s
   PASS  drc          3 of 3 items passed, 1215 s
   PASS  lvs          10 of 10 items passed, 1223 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS snipefly: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check had nothing to compare against in the clean clone and was
not applicable there. The committed limits passed ``signoff lock`` in the
working checkout of run R11.

========================  ==========  ==========
Figure                    R11         R12
========================  ==========  ==========
Setup slack (ns)          +0.139      +0.139
Hold slack (ns)           +0.062      +0.062
Die area (um2)            6,316,050   6,316,050
Cell area (um2)           1,709,080   1,709,080
Power (mW)                81.94       81.94
Drain over decode         75          75
========================  ==========  ==========

3. Own checks
=============

Every own check passed on the release layout.

.. code-block:: text

   PASS check_lef: the abstract matches the final layout
   PASS timing slow: every port within 10 ps and its table's interpolation bound
   PASS timing fast: every port within 10 ps and its table's interpolation bound
   PASS check_netlist: the view is the final netlist, 110645 instances
   PASS scan_shift: 8 chains, 11649 flops, 1907 shift cycles, 256 bits each returned after exactly the chain length
   PASS em_check: worst 47.2% of the limit over 1276376 segments
   PASS clock_report (func, slow): clk insertion 1.969 ns, skew 0.206 ns, SRAM advance 0.394 to 0.540 ns
   PASS clock_report (shift, slow): clk insertion 1.969 ns, skew 0.206 ns, SRAM advance 0.394 to 0.540 ns
   PASS scan_enable (slow): setup clk 10.632 ns, setup reg_clk 15.853 ns, hold clk 1.374 ns, hold reg_clk 4.005 ns
   PASS no_topmetal2: 0 TopMetal2 shapes, TopMetal1 68 lines, 0 wide, 0 spacing faults
   FLOW GATE PASS
   pass   utilization   55.86% of the core (cells 1709078 um2, macros 1651126 um2) routed, target 56% +- 1
   equiv-final: final netlist proved equal to the RTL (exit 0), scan_en held at 0
   PASS feed_points: signoff/snipefly_feed.toml matches build/flow/final/snipefly.def (VDD 816 points, VSS 782 points)
   PASS  ir           2 of 2 items passed, 706 s   (feed points)

4. Not in this run
==================

The kit's extra DRC rules are not part of a release of this size. They
ran apart on the same GDS (``make full-drc``), and their result is given
in the README. Density was not checked.
