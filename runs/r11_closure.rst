..
   ==========================================================================
   r11_closure.rst : closing layout and its recorded sign-off
   ==========================================================================

=====================================
R11: closing layout and sign-off
=====================================

1. Layout
=========

Run R11 is the flow of commit 2a26a27 from synthesis to the hand-off
views, with ``FLOW_THREADS=8``, followed by ``make signoff-record``
(``signoff run signoff/snipefly.toml --record``) and the project's own
checks. It joins the outline and grid of run R09 with the clock tree of
run R10, and sizes the core for a growth of 1.115, the growth measured on
R10's layout with the designed tree (the stock tree had given 1.084). The
placed and routed layout came out the same, byte for byte in the DEF and
netlist, from a clean clone in CI and from this build, so the flow repeats
exactly at a fixed thread count.

The figures before and after the closure are listed below.

=====================================  ==================  ==================
Figure                                 R08                 R11
=====================================  ==================  ==================
Die (mm2)                              5.988               6.316
Utilization, routed                    58.2%               55.9%
Global-route overflow, first / last    26 / 35             0 / 0
Router violations                      0                   0
Setup slack, sign-off (ns)             +0.089              +0.139
Hold slack, sign-off (ns)              +0.074              +0.062
clk insertion, slow, max (ns)          3.691               1.969
clk skew, slow (ns)                    0.505               0.206
clk levels, max                        43                  12
Power, sustained workload (mW)         69.8                81.9
Static IR drop, worst rail             0.04%               0.17%
DC electromigration, worst             18.3%               47.2%
=====================================  ==================  ==================

The power rose by 12 mW with the clock tree's wide trunk wires, its
balancing pads and its hub buffers. The worst electromigration figure is a
0.16 um Metal1 cell pin of ``VSS``, and the worst supply wire stands at
18.0% of its limit.

2. Sign-off
===========

The recorded run gave SIGNOFF PASS in both modes at every corner, with 29
checks passed and the pending list empty.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 512 s
   PASS  clocks       16 of 16 items passed, 811 s
   PASS  ir           2 of 2 items passed, 1192 s
   PASS  lvs          10 of 10 items passed, 1471 s
   PASS  drc          3 of 3 items passed, 1494 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS snipefly: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goal on the outline reads 6.3161e+06 um2 against 6.10 to 6.35 mm2. The
mutant check caught 29 of 30 mutants over all modules and 17 of 20 in
control logic. The survivors are mutant 6 over all modules and 99, 102
and 106 in control logic, each accounted for in the testbench notes. The
run left the kit's extra DRC rules and density out, as at a release, and
read IR drop with ideal supplies on the TopMetal1 pins. The extra rules
ran apart (``make full-drc``) and the drop fed at the chip's straps in the
feed run below.

3. Own checks
=============

The project's own checks read this layout and the sign-off results. Each
passed, with the lines below.

.. code-block:: text

   pass   utilization   55.86% of the core (cells 1709078 um2, macros 1651126 um2) routed, target 56% +- 1
   pass   outline       2631.4 x 2400.3 um = 6.316 mm2, 6.10 to 6.35 mm2 planned
   PASS scan_shift: 8 chains, 11649 flops, 1907 shift cycles, 256 bits each returned after exactly the chain length
   PASS em_check: worst 47.2% of the limit over 1276376 segments
   PASS clock_report (func, slow): clk insertion 1.969 ns, skew 0.206 ns, reg_clk skew 0.015 ns, SRAM advance 0.394 to 0.540 ns
   PASS clock_report (func, fast): clk insertion 0.865 ns, skew 0.118 ns, reg_clk skew 0.009 ns, SRAM advance 0.170 to 0.239 ns
   PASS scan_enable (slow): setup clk 10.632 ns, setup reg_clk 15.853 ns, hold clk 1.374 ns, hold reg_clk 4.005 ns
   PASS scan_enable (fast): setup clk 18.238 ns, setup reg_clk 20.249 ns, hold clk 0.452 ns, hold reg_clk 1.348 ns
   PASS no_topmetal2: 0 TopMetal2 shapes, TopMetal1 68 lines, 0 wide, 0 spacing faults
   FLOW GATE PASS (overflow 0 / 0, router violations 0, setup 0.583 ns, hold 0.080 ns)
   equiv-final: final netlist proved equal to the RTL (exit 0), scan_en held at 0
   PASS check_lef: the abstract matches the final layout
   PASS timing slow: every port within 10 ps and its table's interpolation bound
   PASS timing fast: every port within 10 ps and its table's interpolation bound
   PASS check_netlist: the view is the final netlist, 110645 instances
   PASS feed_points: signoff/snipefly_feed.toml matches build/flow/final/snipefly.def (VDD 816 points, VSS 782 points)
   PASS  ir           2 of 2 items passed, 732 s   (feed run: VDD 0.162%, VSS 0.167%)

The flow gate's slack is the flow's own figure on its extracted parasitics
after the ECO stage. Each own check was also seen to fail on its bad input
in the same run (``views-check-negative``, ``scan-enable-timing-negative``,
``feed-negative`` and ``checks-negative`` in CI).

4. Worst path of each class
===========================

The worst setup path of each class at the slow corner in the ``func``
mode, on extracted parasitics (``make route-timing``), is listed below
with what limits it.

=================================  ==========  =====================================================
Class                              Slack (ns)  Limited by
=================================  ==========  =====================================================
Crossbar broadcast                 0.133       the 96-entry tap multiplexer and the wire from the
                                               buffer in the south-east spine to group 2's taps
SRAM read to capture flop          0.598       the SRAM's 6.5 ns read, less the 0.39 to 0.54 ns
                                               clock advance
Multiplier, partial products       0.561       the operand fan-out into the partial-product array
Multiplier, products               0.805       the adder tree of the products
Reduce                             1.009       the reduction adder
Accumulate                         1.235       the accumulator adder and its enable
Round and shift                    1.033       the shift and rounding adder
Delta unit                         0.889       the baseline subtract and threshold compare
Capture flop to group operand      4.936       wire from the channel to the fenced operand registers
Feed-through, input to stage 1     3.060       the 3.1 ns input budget
Feed-through, stage 1 to stage 2   2.960       2.3 mm of repeated wire up the spine
Feed-through, stage 2 to output    2.238       the 3.9 ns output budget
AFE inputs                         2.960       the 3.1 ns input budget
Delta ready input                  0.914       the 3.9 ns input budget and the output registers'
                                               load enable
Delta stream outputs               1.888       the 3.9 ns output budget
Register port inputs               7.518       the 8 ns input budget of ``reg_clk``
Register port outputs              10.472      the 8 ns output budget of ``reg_clk``
Port to core crossing              5.759       the one-period bound of 7.692 ns
Core to port crossing              6.512       the one-period bound of 7.692 ns
Reset inputs                       1.657       the one-period bound counted from the mean clock
                                               arrival, and the wire from ``rst_n`` to the
                                               crossing's reset synchronizer
=================================  ==========  =====================================================

Hold is +0.065 ns at the fast corner and +0.192 ns at the slow corner, and
no slew, capacitance or fanout limit is broken. In the ``shift`` mode the
worst setup slack is +5.759 ns.

5. Not covered
==============

Density and the kit's extra rules were not part of this run. IR drop was
read with ideal supplies here. The equivalence proof of sign-off's ``rtl``
check rests on random simulation for 1,414 of 38,269 compare points, as
its note states, and the project's own proof of the final netlist
(``make equiv-final``) covers the whole design with ``scan_en`` held low.
