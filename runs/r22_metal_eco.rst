..
   ==========================================================================
   r22_metal_eco.rst : release 1.2, a metal-only ECO on spare cells
   ==========================================================================

==============================================
R22: release 1.2, a metal-only ECO on spares
==============================================

1. Change
=========

Release 1.2 adds ``STATUS.DONE``, ``IRQ_ENABLE[7]`` and ``ID.REVISION`` 2
to release 1.1 in the metal layers alone, from the spare cells that
release 1.1 placed. The gates that the change needs are derived in the
specification, section 10.2, from nets of release 1.1's routed netlist,
and written as a gate patch (``flow/eco_metal_patch.tcl``) of 57 pin
moves on named spares and four pins of release 1.1. ``flow/eco_metal.tcl``
applies it to release 1.1's routed database, built by ``make`` from
release 1.0's layout, and routes the changed nets. This run built the
stage at the pinned eight threads and signed off the result with ``make
signoff-record``.

2. Spares used
==============

The change took the 18 spares below from five clusters. No cell was
added, removed, moved or resized.

=====================  ====================  =======  ==================================
Instance               Cell                  Cluster  Function
=====================  ====================  =======  ==================================
``spare_c27_inv_1``    ``sg13g2_inv_1``      c27      ``dlt_last`` inverted
``spare_c27_or2_1``    ``sg13g2_or2_1``      c27      last word not taken
``spare_c33_inv_1``    ``sg13g2_inv_1``      c33      last word taken, repeated
``spare_c30_inv_1``    ``sg13g2_inv_1``      c30      write to ``STATUS``
``spare_c30_nand2_1``  ``sg13g2_nand2_1``    c30      DONE not cleared
``spare_c30_and2_1``   ``sg13g2_and2_1``     c30      DONE held
``spare_c30_or2_1``    ``sg13g2_or2_1``      c30      DONE next state
``spare_c30_sdff_1``   ``sg13g2_sdfrbpq_1``  c30      ``STATUS[7]`` DONE
``spare_c30_mux2_1``   ``sg13g2_mux2_1``     c30      ``IRQ_ENABLE[7]`` next state
``spare_c43_sdff_1``   ``sg13g2_sdfrbpq_1``  c43      ``IRQ_ENABLE[7]``
``spare_c43_nand2_1``  ``sg13g2_nand2_1``    c43      DONE and its enable, inverted
``spare_c43_and2_1``   ``sg13g2_and2_1``     c43      interrupt terms of bits 6 and 7
``spare_c43_inv_1``    ``sg13g2_inv_1``      c43      read stage bit 4 inverted
``spare_c43_nor2_1``   ``sg13g2_nor2_1``     c43      read stage bit 4, cleared at 0x000
``spare_c43_mux2_1``   ``sg13g2_mux2_1``     c43      read stage bit 5, set at 0x000
``spare_c05_and2_1``   ``sg13g2_and2_1``     c05      ``IRQ_ENABLE[7]`` read at 0x004
``spare_c05_mux2_1``   ``sg13g2_mux2_1``     c05      bit 7 read at 0x003 or 0x004
``spare_c05_or2_1``    ``sg13g2_or2_1``      c05      read stage bit 7
=====================  ====================  =======  ==================================

Both flops stay on their scan chains with their clock leaf. Their
``RESET_B`` left the tie-high net for the ``clk`` domain's synchronized
reset (``net22069`` at c30, ``net22393`` at c43). Three tie nets lost every
load (``spare_c30_hi_1``, ``spare_c30_lo_3``, ``spare_c43_lo_3``) and were
removed, with their tie cells' outputs left open.

3. Layers
=========

The changed nets were held to Metal2 to Metal4 (``set_net_routing``) so
that the masks from Via4 up stay as release 1.1 has them. Each trial below
ran the whole stage from the start database in about three minutes, and
``scripts/layer_changes.py`` compared its DEF with release 1.1's.

=====================================================  ===================  ==============================================
Trial                                                  Layers above Metal4  Cause read from the DEF, and what followed
=====================================================  ===================  ==============================================
changed nets routed on every layer                     Metal5 and Via4 on   long branches taken up to Metal5: the changed
                                                       13 nets              nets were held to Metal2 to Metal4
all changed nets held to Metal2 to Metal4              Metal5 and Via4 on   write data bit 7 and ``dlt_last`` (the flop's
                                                       2 nets, wire taken   net) lost the Metal5 wire that they had: the
                                                       away                 two were held in the global route only
the two held in the global route only                  Metal5 and Via4 on   the detailed route reached their new loads
                                                       2 nets, wire added   in c43 and c27 by new Metal5 wire of 58 and
                                                                            35 um; global route without timing weights
                                                                            and routing the two first changed nothing
their loads moved to clusters c05 and c34              the same, 92 and     the branches were longer still
                                                       213 um
both write-data loads in c30, beside the end of that   none                 kept
net's Metal5 branch, and ``dlt_last`` taken behind
its output buffer, whose net has no Metal5
=====================================================  ===================  ==============================================

The last trial is the stage as committed. The layers of the 47 nets whose
wires differ from release 1.1's are counted below from
``build/flow/release_1_2/layers.txt`` (``make metal-layers``).

=========  ============  =======  ============
Layer      Nets changed  Layer    Nets changed
=========  ============  =======  ============
Metal1     45            Via1     45
Metal2     47            Via2     43
Metal3     43            Via3     23
Metal4     23            Via4     0
Metal5     0             TopVia1  0
TopMetal1  0             TopVia2  0
TopMetal2  0
=========  ============  =======  ============

Components, special nets (the power grid) and pins are the same as in
release 1.1. Of the 47 nets, 16 are new, 3 are the removed tie nets,
26 are nets of release 1.1 that the patch names or that lost or gained a
pin, and two (``_026164_`` on Metal2 and ``net15183`` on Metal2 to Metal4)
are neighbours that the detailed route moved to make way.

4. Timing
=========

The stage timed the patched layout on its own extraction. The worst setup
and hold of the paths through the new nets are listed below; the layout's
worst slack stays at +0.133 ns setup and +0.065 ns hold.

================================================  ==========  =========
Path end                                          Setup (ns)  Hold (ns)
================================================  ==========  =========
``u_regs.read_register[7]`` (read-back of bit 7)  +0.39       +0.53
``u_regs.read_register[5]`` (revision bit 5)      +0.50       +0.52
``spare_c30_sdff_1`` (DONE)                       +0.89       +0.41
``u_regs.read_register[4]`` (revision bit 4)      +1.27       +0.47
``spare_c43_sdff_1`` (``IRQ_ENABLE[7]``)          +3.26       +0.52
``u_regs.irq_level``                              +5.40       +0.42
================================================  ==========  =========

``make route-timing`` timed each path class of the ``func`` mode at the
slow corner on extracted wires, once on release 1.1's layout
(``RELEASE=1.1``) and once on release 1.2's, with the same class list.
The worst path of each class is compared below.

===============================  ================  ================
Class                            Release 1.1 (ns)  Release 1.2 (ns)
===============================  ================  ================
SRAM read to capture flop        +0.598            +0.598
SRAM address and control         +2.321            +2.319
capture flop to group operand    +4.937            +4.937
crossbar broadcast               +0.133            +0.133
multiplier, partial products     +0.550            +0.550
multiplier, products             +0.805            +0.805
reduce                           +1.005            +1.005
accumulate                       +1.235            +1.235
round and shift                  +1.026            +1.025
delta unit                       +0.888            +0.888
feed-through input to stage 1    +3.060            +3.058
feed-through stage 1 to stage 2  +2.960            +2.960
feed-through stage 2 to output   +2.238            +2.265
AFE inputs                       +2.960            +2.958
AFE ready output                 +2.873            +2.997
delta stream outputs             +1.874            +1.876
delta ready input                +0.902            +0.889
register port inputs             +7.517            +7.517
register port outputs            +10.472           +10.472
port to core crossing            +5.759            +5.759
core to port crossing            +6.512            +6.508
reset inputs                     +1.656            +1.654
clip flags to register file      +4.770            +4.770
clip count                       +0.766            +0.766
register file                    +1.758            +1.757
DONE and IRQ_ENABLE[7] (1.2)     +6.596            +2.832
delta ready to DONE (1.2)        no path           +0.889
===============================  ================  ================

Every class of release 1.1 keeps its slack within 13 ps, apart from two
output classes that gained: the feed-through stage 2 to output (27 ps)
and the AFE ready output (124 ps). Both lie far from the changed nets;
section 7 gives the cause, a change of the register from which the
constraints count the port budgets. The new
path from ``dlt_ready`` through the event gates and the 1.1 mm event wire
into DONE has 0.889 ns and is now the worst of the delta-ready class,
13 ps below release 1.1's worst. The worst path into the two new flops
other than it is the reset recovery of ``IRQ_ENABLE[7]`` (2.832 ns);
on release 1.1 the only timed path into them is a scan path.

5. Sign-off
===========

``make signoff-record`` ran the sign-off command on release 1.2 with
``signoff/snipefly_1_2.toml``, eight jobs, in about 30 minutes with the
views, beside the
extra-rule run R24, and gave SIGNOFF PASS with 30 checks passed and
``runs/signoff.csv`` renewed. Its figures are listed below.

==============================  ============================================================
Item                            Result
==============================  ============================================================
Setup, worst                    +0.139 ns (``func``, slow), as in release 1.1
Hold, worst                     +0.062 ns (``func``, fast), as in release 1.1
Frozen against release 1.1      pins, outline, base layers, clock tree and each layer from
                                Via4 to TopMetal2: 0 changes
Frozen figures                  cells added 0, removed 0, resized 0, moved 0; nets
                                rerouted 47
Equivalence                     final netlist against the synthesis of the patched RTL,
                                and against the RTL: passed
Bench, coverage                 12 runs; lines 99.78%, branches 99.10%
Mutants                         29 of 30 (96.7%), control 18 of 20 (90%)
DRC, LVS                        590 rules, 0 markers; LVS clean
Static IR drop                  0.161% VDD, 0.165% VSS
Power on the workload           82.58 mW
Synthesis of the patched RTL    94,113 cells (93,985 for release 1.1)
==============================  ============================================================

Two lines of its log follow.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 496 s
   SIGNOFF PASS snipefly: 30 passed; not applicable: rebuilt, levels, faults, record

6. Picture
==========

The picture below shows the wires that the change added, coloured by
layer (Metal1 grey, Metal2 blue, Metal3 green, Metal4 orange), over the
cells, with the spares in use outlined in red (``make metal-picture``).
The event wire runs from c27 beside the delta output down the spine to
the inverter in c33 and on to c30 in the register file.

.. image:: r22_changed.png
   :width: 420

7. Gain of two output classes
=============================

The two output classes that gained slack in section 4 gained it in the
constraints, not in the layout. The SDC counts every port budget of the
``clk`` domain from the clock pin of the register nearest the mean clock
arrival (``at_mean_arrival clk`` in the ``func`` and ``shift`` modes). On
release 1.1 this register is ``gen_group[0].u_group.sum[31]``, and on release
1.2 it is ``u_regs.gen_order[123].value[2]``. The timer credits clock
reconvergence pessimism on the clock path that the launching flop shares
with that register, so the budget of a port depends on where its flop sits
in the clock tree relative to the register. The receiver outside the block
is not clocked through these buffers, so the credit is not a physical
margin.

The reference changed because the new wires couple to clock nets whose wires
did not change. Of the 3691 clock nets, 116 have other parasitics on release
1.2. The largest change is on ``clknet_leaf_4_clk_free_tap_42632801``, which
gained 2.13 fF at the slow corner, with 3.67 fF of coupling to
``spare_c30_sdff_1_scan_out``. At the slow corner 3592 of the 11656 clock
sinks arrive later, by up to 1.84 ps, and none earlier. The mean moves from
1.777493 ns to 1.777507 ns. The clock arrivals of the two registers nearest
the mean did not change. On release 1.1 they were 0.922 ps (``sum[31]``)
and 0.948 ps (``gen_order[123].value[2]``) from the mean. On release 1.2
they are 0.935 ps and 0.934 ps from it, so the choice flipped on a
difference of 1 fs.

The launch side of both paths is the same on both releases to 0.1 ps. The
launch clock, each stage's delay and slew, and the parasitics of each path
net are unchanged. No changed net is a coupling neighbour of any net on
either path. The AFE ready flop shares its clock path with
``gen_order[123].value[2]`` down to ``clkbuf_0_clk_free_tap_31632691``, but
with ``sum[31]`` only down to ``clk_center_59832972``. The feed-through flop
shares it with ``gen_order[123].value[2]`` down to
``clk_free_hub_59632970``. The new reference register also arrives 1.8 ps
later. The table below splits the required time of both paths at the slow
corner, from full-clock path reports made on each layout with the class
report's setup.

==============================  ===========  ===========  ===========  ===========
Item (ns)                       AFE ready    AFE ready    ft_out[60]   ft_out[60]
                                1.1          1.2          1.1          1.2
==============================  ===========  ===========  ===========  ===========
Launch clock at flop            1.8752       1.8752       1.7965       1.7965
Data arrival                    2.8258       2.8258       3.0605       3.0605
Reference register clock        9.3797       9.3815       9.3797       9.3815
Common clock path, late         0.5275       1.8104       0.5275       0.7858
Reconvergence credit            0.0502       0.1724       0.0502       0.0748
Output budget                   3.5000       3.5000       3.9000       3.9000
Required time                   5.6990       5.8229       5.2990       5.3254
Slack                           +2.8732      +2.9971      +2.2385      +2.2649
==============================  ===========  ===========  ===========  ===========

The AFE ready output gains 122.2 ps of credit and 1.8 ps of later reference,
124.0 ps in all. The feed-through output gains 24.6 ps and 1.8 ps, 26.4 ps in
all. Every other port class of ``clk`` moves by the 1.8 ps alone, inputs
down and outputs up.

The release 1.1 column of section 4 is not stale. The class report was run
again on both layouts with the committed scripts, SDC, libraries and
extraction, each into a folder of its own (run R27). Both columns came out as in
section 4. The logs of both runs read the same libraries and SDC, and the
extraction counts 112283 nets on release 1.1 and 112296 on release 1.2. To
confirm the cause, each layout was then timed with a copy of the SDC that
names the other release's reference register (A is ``sum[31]``, B is
``gen_order[123].value[2]``). The table below lists every class of the
``func`` mode at the slow corner from these four runs.

=================================  ==========  ==========  ==========  ==========
Class                              1.1         1.2         1.2, ref A  1.1, ref B
=================================  ==========  ==========  ==========  ==========
SRAM read to capture flop          +0.598      +0.598      +0.598      +0.598
SRAM address and control           +2.321      +2.319      +2.319      +2.321
capture flop to group operand      +4.937      +4.937      +4.937      +4.937
crossbar broadcast                 +0.133      +0.133      +0.133      +0.133
multiplier, partial products       +0.550      +0.550      +0.550      +0.550
multiplier, products               +0.805      +0.805      +0.805      +0.805
reduce                             +1.005      +1.005      +1.005      +1.005
accumulate                         +1.235      +1.235      +1.235      +1.235
round and shift                    +1.026      +1.025      +1.025      +1.026
delta unit                         +0.888      +0.888      +0.888      +0.888
feed-through input to stage 1      +3.060      +3.058      +3.060      +3.058
feed-through stage 1 to stage 2    +2.960      +2.960      +2.960      +2.960
feed-through stage 2 to output     +2.238      +2.265      +2.238      +2.265
AFE inputs                         +2.960      +2.958      +2.960      +2.958
AFE ready output                   +2.873      +2.997      +2.873      +2.997
delta stream outputs               +1.874      +1.876      +1.874      +1.876
delta ready input                  +0.902      +0.889      +0.891      +0.900
register port inputs               +7.517      +7.517      +7.517      +7.517
register port outputs              +10.472     +10.472     +10.472     +10.472
port to core crossing              +5.759      +5.759      +5.759      +5.759
core to port crossing              +6.512      +6.508      +6.508      +6.512
reset inputs                       +1.656      +1.654      +1.656      +1.654
clip flags to register file        +4.770      +4.770      +4.770      +4.770
clip count                         +0.766      +0.766      +0.766      +0.766
register file                      +1.758      +1.757      +1.757      +1.758
DONE and IRQ_ENABLE[7] (1.2)       +6.596      +2.832      +2.832      +6.596
delta ready to DONE (1.2)          no path     +0.889      +0.891      no path
=================================  ==========  ==========  ==========  ==========

With one reference for both releases, every port class of release 1.2 equals
release 1.1's. The differences that remain are 1 to 4 ps on the SRAM
address, round and shift, core to port and register file classes, and the
new paths into DONE. The ``shift`` mode shows the same +124 ps and +27 ps on
the same two classes. The lines below are from the AFE ready reports of the
two releases.

.. code-block:: text

   release 1.1
   0.0383    0.0010    9.3797 ^ gen_group[0].u_group.sum[31]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                       0.0502    9.1990   clock reconvergence pessimism
                                 2.8732   slack (MET)
   release 1.2
   0.0386    0.0006    9.3815 ^ u_regs.gen_order[123].value[2]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                       0.1724    9.3229   clock reconvergence pessimism
                                 2.9971   slack (MET)

Two faults of the flow were found beside the cause, and neither changed the
figures of section 4. ``make route-timing`` wrote both releases into one
report folder and decided by file dates whether to run. After a release 1.2
run, a run with ``RELEASE=1.1`` therefore counts as done and prints release
1.2's table, because release 1.1's layout is older than that report. This
was reproduced with the same rules on empty files. A class without a path
also leaves the previous run's class file in place (release 1.2's ``delta
ready to DONE`` file was found beside release 1.1's reports). The change to
``flow/flow.mk`` times each release into ``reports/route_release_1_1`` or
``reports/route_release_1_2`` and removes the class files before a run. With
the change to ``flow/report_timing.tcl``, the class report also writes the reference register of each clock and its
clock arrival into ``summary.txt``, so that a change of reference shows next
to the table. With both changes, ``make route-timing`` with and without
``RELEASE=1.1`` gave the two columns of section 4 again, class for class,
and named ``gen_group[0].u_group.sum[31]`` and
``u_regs.gen_order[123].value[2]`` as the references (run R27).

The port budgets themselves still depend on a register chosen to within
femtoseconds, and they still take the reconvergence credit. Taking the
credit out of the port budgets changes the constraints that sign-off reads,
and is left open. Sign-off's own timing of release 1.2 (section 5) referred the budgets
to ``gen_group[0].u_group.op_tap[49]`` and gave +3.003 ns at ``afe_ready``
and +2.391 ns at ``ft_out_data[60]``. Its reports do not list these two paths
in full, so its split into clock, credit and data delay was not read.

8. Not checked
==============

The kit's extra DRC rules ran apart on the release 1.2 GDS (run R24),
and the release build from a clean checkout is run R23. The first record
run of this stage removed the three tie nets that lost every load; the
tie cells then left the netlist, and the frozen check counted 3 cells
removed. The stage now keeps those nets, without loads or wire, and was
run and signed off again; ``scripts/layer_changes.py`` found no wire that
differs between the two layouts. Density and dynamic IR drop were not
checked. The testbench's limits for DONE are in the testbench notes,
section 8.5.
