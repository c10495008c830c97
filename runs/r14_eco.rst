..
   ==========================================================================
   r14_eco.rst : release 1.1 by a functional ECO on release 1.0
   ==========================================================================

===============================================
R14: release 1.1 by a functional ECO
===============================================

1. Change
=========

Release 1.1 adds the clip status to the function: ``STATUS[6]`` CLIPPED,
``IRQ_ENABLE[6]``, the counter ``CLIP_COUNT`` at 0x00B and
``ID.REVISION`` (specification, section 8). It was made as a scripted
ECO on release 1.0's routed database, which ``make final`` rebuilds from
``release/1.0/rtl``, not as a new layout (specification, section 9). The
start database was the one of runs R11 and R12, rebuilt here with a final
DEF and netlist identical byte for byte to those of R11.

The synthesis of the changed RTL gives 93,996 cells against 93,808, with
43 more registers. The patch taken from the two syntheses is given below
(``patch.rpt`` of ``flow/eco_patch.py``).

======================================  ======
Item                                    Count
======================================  ======
Register and macro inputs changed       162
New registers                           43
Gates copied from the new synthesis     475
Nets of the routed design reused        457
Pins of the routed design rewired       33
Gates left without loads and removed    295
======================================  ======

The copied cones are the read multiplexer of ``read_register`` (32 bits),
the interrupt level, the new select bit, ``STATUS[6]``, ``IRQ_ENABLE[6]``,
the batch flags ``clip_seen``, the counter, and the groups' clip flags.

2. Trials
=========

Each trial below ran the whole ECO stage, from the start database to GDS,
in about four minutes. The cause of each miss was read from the stage's
report and its worst paths.

========================================  ===========  ===================================================
Trial                                     Setup (ns)   Cause of the miss, and the fix that followed
========================================  ===========  ===================================================
New cells at the mean of all pins on      -0.731       cells pulled towards far loads of wide nets (0.22 pF,
their nets                                             4.2 ns slew on a read-multiplexer decode): mean of the
                                                       drivers of the inputs and loads of the outputs only
Drivers and loads only                    +0.133       a clock leaf at fanout 43 (limit 8): each new register
                                                       on the nearest leaf of its clock with room
Leaves with room                          +0.133       seven start cells shifted by one site: start cells
                                                       locked for the whole stage
Scan flops, spares, chains stitched       -0.354       the setup repair stopped 0.44 ns short, pricing area
                                                       against slack: repair settings of ``tools/``
Repair settings, 0.5 ns aim               +0.474       420 buffers, also on release 1.0's own paths: aim
                                                       0.1 ns, start cells and start-only nets untouched
Aim 0.1 ns, start logic untouched         +0.133       a spare flop's clock pin at 157.6 ps slew (limit
                                                       150), 287 um from its leaf: no spare flop beyond
                                                       200 um of a leaf
Final                                     +0.133       none
========================================  ===========  ===================================================

3. Result
=========

The ECO stage's own report gives the state after each step, with the
timing extracted from the detailed routes.

.. code-block:: text

   start   setup   0.133 ns  hold   0.065 ns  limit violators 0
   scan   92 flops stitched into chains 0 to 6
   patch   setup  -1.597 ns  hold   0.065 ns  limit violators 34  nets rerouted 1498
   cells added 518  removed 295
   round 1  setup   0.133 ns  hold   0.065 ns  limit violators 0  nets rerouted 581

The sign-off command's ``frozen`` check compared the ECO'd layout with
release 1.0's final DEF and gave the figures below.

==========================  ======
Figure                      Value
==========================  ======
Cells added                 1,796
Cells removed               295
Cells resized               0
Cells moved                 0
Nets rerouted               2,557
==========================  ======

The cells added are the patch's 518 (475 gates and 43 registers), 950
spare cells, the repair's buffers and the hold buffers. Of 1,796, 92 are
flops stitched into chains 0 to 6 (43 new registers and 49 spare flops).
The removed cells are the gates that the patch left without loads, each
named in ``signoff/snipefly_eco.toml``.

6. Sign-off
===========

``make signoff-record`` ran the sign-off command with ``--record`` on the
ECO'd layout and renewed ``runs/signoff.csv``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 330 s
   PASS  slack        36 of 36 items passed, 450 s
   PASS  frozen       5 of 5 items passed, 496 s
           note: placement: frozen.except allows 295 changes
           note: clock_tree: frozen.except allows 92 changes
   PASS  clocks       16 of 16 items passed, 705 s
   PASS  routing      6 of 6 items passed, 869 s
   PASS  rtl          7 of 7 items passed, 976 s
   PASS  lvs          10 of 10 items passed, 1280 s
   PASS  drc          3 of 3 items passed, 1282 s
   SIGNOFF PASS snipefly: 30 passed; not applicable: rebuilt, levels, faults, record

=====================================  ===============  ===============
Figure                                 R11 (1.0)        R14 (1.1)
=====================================  ===============  ===============
Setup slack (ns)                       +0.139           +0.139
Hold slack (ns)                        +0.062           +0.062
Synthesized cells                      93,797           93,985
Cell area (um2)                        1,709,080        1,727,185
Utilization, routed                    55.86%           56.16%
Wire length (um)                       7,610,980        7,705,088
Power on the workload (mW)             81.94            82.59
IR drop, VDD / VSS, all pins           0.161 / 0.165    0.161 / 0.165
Mutants, all / control (%)             96.7 / 85        96.7 / 90
=====================================  ===============  ===============

The project's own checks passed on the layout: scan shift through the
eight chains of the ECO'd netlist (11,741 flops, 1,948 shift cycles), EM
at 47.2% of the limit, the scan-enable timing, the TopMetal layers, the
spare cells' reach (950 spares, worst 272.1 um), the frozen-layout
settings against the patch, the equivalence of the ECO'd netlist to the
changed RTL (proved equal) and of release 1.0's to its own, and the IR run
at the chip's feed points (0.161% on VDD, 0.167% on VSS). The layout gate
passes with its two overflow items pending (section 7). The clock report
failed at first, because the spare gates' open outputs stopped its
lookup of unannotated drivers; the check was mended to pass over a pin
without a net, and then passed.

4. Worst path of each class
===========================

The worst setup path of each class at the slow corner in the ``func``
mode, on extracted parasitics, is listed below for release 1.0
(``make route-timing-1.0``) and release 1.1 (``make route-timing``). The
last three classes are new in this run.

=================================  ===========  ===========
Class                              1.0 (ns)     1.1 (ns)
=================================  ===========  ===========
SRAM read to capture flop          0.598        0.598
SRAM address and control           2.427        2.244
Capture flop to group operand      4.936        4.934
Crossbar broadcast                 0.133        0.133
Multiplier, partial products       0.561        0.548
Multiplier, products               0.805        0.805
Reduce                             1.009        1.006
Accumulate                         1.235        1.235
Round and shift                    1.033        1.017
Delta unit                         0.889        0.889
Feed-through, input to stage 1     3.060        3.058
Feed-through, stage 1 to stage 2   2.960        2.960
Feed-through, stage 2 to output    2.238        2.265
AFE inputs                         2.960        2.958
AFE ready output                   2.873        2.997
Delta stream outputs               1.888        1.875
Delta ready input                  0.914        0.900
Register port inputs               7.518        7.517
Register port outputs              10.472       10.472
Port to core crossing              5.759        5.758
Core to port crossing              6.512        6.512
Reset inputs                       1.657        1.653
Clip flags to register file        no cells     4.843
Clip count                         no cells     0.566
Register file                      1.766        1.703
=================================  ===========  ===========

The worst path of release 1.1 is still the crossbar broadcast, which the
ECO did not touch. The clip counter, a ripple of 29 gates in synthesis,
has +0.566 ns after its repair. The classes that moved by a few
picoseconds read nets that the ECO rerouted or loaded.

The clock report on the views' extracted parasitics gives the tree of
release 1.1 below (``make clock-report``, slow corner, ``func`` mode).
The new registers and spare flops took leaves with room under the fanout
limit, up to 98 um and 167 um away, and moved neither the insertion nor
the skew.

.. code-block:: text

   clock    sinks       count      min     mean      max     skew  levels typical
   clk      registers   11645    1.764    1.867    1.969    0.206      12      11
   clk      srams          11    1.283    1.395    1.446    0.163       8       7
   reg_clk  registers      96    0.705    0.712    0.720    0.015       7       7

At the fast corner clk insertion is 0.865 ns and skew 0.118 ns, and the
SRAM advance is 0.395 to 0.540 ns at the slow corner and 0.170 to 0.239 ns
at the fast one, all as in release 1.0.

5. Layout
=========

The picture below shows the spare clusters (red, ringed) over release
1.1's placement (``make spares-picture``).

.. image:: r14_spares.png
   :width: 600

7. Not met or not covered
=========================

The ECO's incremental global routes leave gcell edges over the adjusted
capacity: 41 edges by 52 tracks after the patch and 3 edges by 3 tracks
after the repair, all with free tracks, round the north-east corner of
``gen_coef[2]``, where the copied read multiplexer reaches registers in
the spine. Padding the copied cells by two sites and giving the upper
layers' reserve to the ECO's routes were tried and changed neither, so
neither is kept. The detailed router ends with 0 violations and sign-off's
routing check passes. The target of no global-route overflow is not met,
and ``signoff/pending`` lists it for the layout gate.

The copied read multiplexer is a second copy of logic that release 1.0
already had, because the patch copies the new synthesis's cone where the
new register ``CLIP_COUNT`` reaches it, and matches old nets only by their
values. A patch that put a multiplexer in front of the old cone would have
added fewer gates; none was tried.

The kit's extra DRC rules on release 1.1 are recorded in run R16.
Density was not checked.
