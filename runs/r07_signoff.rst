..
   ==========================================================================
   r07_signoff.rst : whole sign-off run of the routed block
   ==========================================================================

=============================
R07: whole sign-off, recorded
=============================

1. Result
=========

The sign-off command was run whole on the routed layout of run R06, in both
modes and at every corner, and recorded its figures in
``runs/signoff.csv`` (``signoff run signoff/snipefly.toml --record``, RTL
of commit 65c4710, layout from the flow of commit 6a76030, configuration
of commit 78f1395). Its verdict
was SIGNOFF PASS. The lines of its report are reproduced below.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  macros       7 of 7 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS snipefly: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The main figures are listed below.

==================================  ==============
Figure                              Value
==================================  ==============
Setup slack, worst mode and corner  +0.047 ns
Hold slack, worst mode and corner   +0.082 ns
Die area                            5.984 mm2
Cell area                           1.658 mm2
Power, sustained workload           71.6 mW
Drain less decode                   75 cycles
Synthesized cells                   93,842
==================================  ==============

2. What the run left out
========================

The run notes what it did not judge. The kit's extra DRC rules were not run
(``[decks] extra_rules = false``, as at a release of a block of this
size), and density was not checked, since the block carries no metal fill.
The eleven SRAMs are the kit's black boxes, checked at their pins only.
Static IR drop was read with ideal supplies on the 99 TopMetal1 pin shapes
of each rail, not with the chip's own feed points. Gate-level simulation
ran without cell delays.

3. Own checks on the same layout
================================

The project's own checks were run on the same layout and on the currents of
this run. Each passed, with the figures below.

==================================  =============================================
Check                               Result
==================================  =============================================
Scan shift, final netlist           8 chains, 11,641 flops, 256 bits returned
DC electromigration                 worst 27.1% of the limit (VSS, Metal1)
Clock tree, slow corner             clk skew 0.423 ns, SRAM advance 0.427 to 0.533 ns
Clock tree, fast corner             clk skew 0.156 ns, reg_clk skew 0.027 ns
TopMetal2 and TopMetal1 spacing     no TopMetal2 shape, no TopMetal1 spacing fault
Flow gate                           passes, with the listed global-route overflow
Equivalence, final netlist          equivalent with scan_en held at 0
==================================  =============================================

The clock report reads placement-estimate parasitics, not the extracted
ones, so its skew differs from that of the sign-off command.
