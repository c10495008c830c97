..
   ==========================================================================
   r18_release.rst : release 1.1 built from a clean checkout
   ==========================================================================

=======================================
R18: release 1.1 from a clean checkout
=======================================

1. Run
======

A clean clone of commit 82e0865, with an empty build folder and an empty
home folder, ran ``make signoff SIGNOFF_JOBS=8``: synthesis of release
1.0 from ``release/1.0/rtl``, its flow to GDS, the synthesis of the
changed RTL, the ECO stage of run R17, release 1.1's hand-off views and
their checks, the sign-off command with ``--release`` and the project's
own checks. It started at 06:19 and took 45 minutes 26 seconds of wall
time, ending with exit status 0. The extra-rule DRC run R19 ran beside
it, and the sign-off command's largest process held 15.5 GB.

Release 1.0's final DEF came out identical, byte for byte, to the one of
runs R11, R12 and R17, and release 1.1's DEF identical to that of run
R17.

2. Sign-off
===========

The sign-off command gave SIGNOFF PASS with the release bars. Its record
check compared every recorded figure with ``runs/signoff.csv`` (written by
R17), and none moved.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 342 s
   PASS  slack        36 of 36 items passed, 450 s
   PASS  frozen       5 of 5 items passed, 495 s
   PASS  routing      6 of 6 items passed, 951 s
   PASS  rtl          7 of 7 items passed, 1028 s
   PASS  lvs          10 of 10 items passed, 1309 s
   PASS  drc          3 of 3 items passed, 1358 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS snipefly: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check had nothing to compare against in the clean clone and was
not applicable there. The committed limits passed it in the working
checkout in run R17.

3. Own checks
=============

Every own check passed on the release layout, and each of the eleven
negative cases in the run was refused.

.. code-block:: text

   PASS scan_shift: 8 chains, 11741 flops, 1948 shift cycles, 256 bits each returned after exactly the chain length
   PASS em_check: worst 47.2% of the limit over 1284488 segments
   PASS clock_report (func, slow): clk insertion 1.969 ns, skew 0.207 ns, reg_clk skew 0.015 ns, SRAM advance 0.395 to 0.540 ns
   PASS clock_report (func, fast): clk insertion 0.865 ns, skew 0.118 ns, reg_clk skew 0.009 ns, SRAM advance 0.170 to 0.239 ns
   PASS scan_enable (slow): setup clk 10.574 ns, setup reg_clk 15.746 ns, hold clk 1.374 ns, hold reg_clk 4.100 ns
   PASS no_topmetal2: 0 TopMetal2 shapes, TopMetal1 68 lines, 0 wide, 0 spacing faults
   pass     first global-route overflow 0
   pass     final global-route overflow 0
   pass     router violations          0
   FLOW GATE PASS
   pass   utilization                  56.14% of the core (cells 1725667 um2, macros 1651126 um2) routed, target 56% +- 1
   pass   scan chains                  lengths 1658 1656 1659 1692 1663 1658 1659 96, 11741 of 11741 scan flip-flops
   FLOORPLAN CHECK PASSED
   PASS check_lef: the abstract matches the final layout
   PASS timing slow: every port within 10 ps and its table's interpolation bound
   PASS timing fast: every port within 10 ps and its table's interpolation bound
   PASS check_netlist: the view is the final netlist, 112007 instances
   PASS spare_reach: every logic cell within 300 um of a cluster, 950 spare cells
   PASS feed_points: signoff/snipefly_feed.toml matches build/flow/release_1_1/snipefly.def (VDD 816 points, VSS 782 points)
   PASS  ir           2 of 2 items passed, 626 s   (fed at the chip's straps)

The equivalence checker proved release 1.0's final netlist equal to
``release/1.0/rtl`` and release 1.1's equal to ``rtl`` (``equiv-final``
and ``equiv-eco``, exit status 0 each, ``scan_en`` held at 0). The feed
run gave 0.161% on ``VDD`` and 0.167% on ``VSS``, and ``make
feed-currents`` on it 68.81 mA on each rail, as in run R14. The layout
gate passed with nothing pending.

4. Clock report
===============

The clock report on the views' extracted parasitics (``make
clock-report`` within ``make signoff``, ``func`` mode) gave the trees of
release 1.1 below. At the slow corner only the earliest ``clk`` register
moved against R14, 2 ps earlier, which widens the skew by 1 ps.

.. code-block:: text

   slow corner
   clock    sinks       count      min     mean      max     skew  levels typical
   clk      registers   11645    1.762    1.867    1.969    0.207      12      11
   clk      srams          11    1.283    1.394    1.446    0.163       8       7
   reg_clk  registers      96    0.705    0.712    0.720    0.015       7       7

   fast corner
   clock    sinks       count      min     mean      max     skew  levels typical
   clk      registers   11645    0.747    0.805    0.865    0.118      12      11
   clk      srams          11    0.549    0.599    0.624    0.075       8       7
   reg_clk  registers      96    0.310    0.315    0.319    0.009       7       7
