..
   ==========================================================================
   r26_power.rst : power breakdown of release 1.2 on the workload
   ==========================================================================

=====================================
R26: power breakdown of release 1.2
=====================================

1. Method
=========

Release 1.2 draws 82.58 mW on the sign-off workload at the typical
corner (run R22, the sign-off's ``power`` group). Run R26 splits that
figure into its parts with ``make power-breakdown``, whose scripts are in
``scripts/power/`` and whose outputs and logs go to ``build/power``. The
sign-off command was not run again. Its power
check ran in ``build/signoff/full/power`` and left one row of internal,
switching and leakage power for every instance in ``instances.tsv``, and
run R26 reads that table together with the final netlist, the clock
groups of ``clocks.log`` and the workload activity of
``build/signoff/full/activity/activity.tcl``.

Two parts cannot be read from the table, because the timer books them
inside a cell's own figure: the clock pin of a flop and the clock pin of
an SRAM. A session of its own (``r26_power.tcl``) loaded the same inputs
as the power check (typical Liberty, ``macro0.lib``, ``final.odb``, the
typical SPEF, ``ports.sdc`` and the activity) and reproduced the power
of all 11,741 flops, 11 SRAMs and 5 clock gates exactly. It then set the
transition density of every flop's ``D``, ``SCD`` and ``Q`` to zero and
kept their static probabilities, so that the state-dependent tables of
the clock pin stay weighted as on the workload. What a flop still draws
is its clock pin, and the difference is its data power, the switching of
its ``Q`` net included. The SRAMs had every pin but ``A_CLK`` quietened
the same way and ``A_MEN`` held low, so what they still draw is the
clock energy of a deselected cycle (0.35 and 0.55 pJ in ``macro0.lib``).
The read and write energy, which the Liberty gives on ``A_CLK`` under
``A_MEN``, counts as SRAM access.

The clock network was traced from the ports ``clk`` and ``reg_clk``
through buffers, inverters and clock gates. It came to the same 3,695
cells as the sign-off's clock group, over 3,697 nets, with 11,741 flop
and 11 SRAM clock pins at its leaves. The clock wires are the switching
power of those nets, which the timer books on each net's driver, and
their load capacitances were read with ``report_net`` in the session.

The combinational cells carry the synthesis names (``_082851_``) or the
names of the repair steps (``rebuffer``, ``fanout``, ``hold``), so each
was given the unit of the registers, SRAM inputs or output ports that
its output cone reaches. A group's registers name the stage:
``part_low``, ``part_high`` and ``product`` for the multipliers, ``sum``
and ``acc`` for the reduce, ``rounded`` and ``out_value`` for the round,
and ``op_tap`` for the crossbar, whose gather feeds those registers
directly. A cell whose cone reaches several units took the unit of the
registers behind it when that was a single one (1,143 cells). Of 96,592
cells, 19 were left shared (0.1 uW), and 917 spares, ties and unloaded
cells draw no dynamic power.

2. Breakdown
============

The parts below add up to 82.5785 mW, the same as the sign-off total to
within 1 nW, because every instance falls in exactly one part.

=============================================  ==========  ======
Part                                           Power (mW)  Share
=============================================  ==========  ======
Clock buffers and inverters, internal              12.385  15.0%
Clock wires, switching of the clock nets           16.856  20.4%
Flop clock pins                                    37.170  45.0%
Clock gates, internal                               0.012   0.01%
SRAM clock pins                                     0.089   0.1%
**Clock network**                                  66.511  80.5%
SRAM access                                         3.266   4.0%
Flop data and internal, apart from the clock        6.326   7.7%
Combinational logic                                 6.450   7.8%
Leakage, all cells                                  0.026   0.03%
**Total**                                          82.579  100%
=============================================  ==========  ======

Of the SRAM access, the eight coefficient SRAMs take 3.02 mW, the two
raw buffers 0.15 mW and the baseline SRAM 0.09 mW.

The report lines that gave these figures are listed below.

.. code-block:: text

   total  82.58 mW on the run test=workload, mode func, corner typ_1p20V_25C
   STEP loaded 31 s / STEP base 67 s / STEP clock_nets 69 s / STEP quiet 80 s
   CHECK clock cells 3695, clock nets 3697, leaves {'flop CLK': 11741, 'SRAM A_CLK': 11}
   CHECK sign-off clock group 3695, traced 3695, only sign-off 0, only traced 0
   CHECK session against sign-off: 11757 instances, worst difference 0.000e+00 W
   TOTAL sign-off table 82.578537 mW, parts 82.578537 mW

3. Clock network
================

The clock network's power by level of the tree is listed below. Internal
power is the cells' own, switching is that of the nets that they drive.

=========================  =====  ========  =========  =======  =======  ==================================
Level                      Cells  Internal  Switching  Wire     Pins     Cells used
                                  (mW)      (mW)       (pF)     (pF)
=========================  =====  ========  =========  =======  =======  ==================================
Root, trunk and centre     4      0.078     0.112      0.47     0.13     ``buf_16``
Repeaters                  36     0.453     0.314      1.82     0.57     ``buf_16``
Hubs                       146    2.081     1.403      7.82     4.16     ``buf_16``
Clock gates                5      0.011     0.004      0.02     0.09     ``slgcp_1``
Pads                       774    2.194     0.633      0.71     5.01     757 ``buf_4``, 17 ``buf_8``
Taps                       414    2.193     2.007      2.13     16.73    ``buf_8``
Leaf buffers under taps    57     0.248     0.144      0.59     1.17     ``buf_8``
Leaf trees                 2,225  5.041     12.155     24.70    84.35    791 ``inv_16``, 1,375 ``inv_8``,
                                                                         59 others
``reg_clk`` tree           34     0.096     0.082      0.24     0.90     mixed
**Total**                  3,695  12.397    16.856     38.49    113.11
=========================  =====  ========  =========  =======  =======  ==================================

The leaf trees that the tree builder made below the taps take 17.2 mW,
more than the trunk, hubs, pads and taps together (11.5 mW). Their
inverters are large for their loads: an ``inv_8`` that drives six flops
sees 25.8 fF on average and presents 22.5 fF, and an ``inv_16`` at the
bottom sees 31.1 fF and presents 43.5 fF. Of the 16.86 mW of clock-net
switching, 4.30 mW charges wire, 3.90 mW the flops' clock pins, 7.39 mW
the inputs of the ``inv_16`` and ``inv_8`` cells, 1.26 mW the inputs of
the other buffers and 0.01 mW the SRAM clock pins. Gated branches count
at their gated activity.

4. Clock gates and gated flops
==============================

The enable of a group gate changes three times over the 439 us run, and
that of the buffer gate eleven times. The enable duty of each gate, the
static probability of its ``GATE`` pin in the workload activity, is
listed below.

============================================  ===========  =======  ===============
Gate                                          Enable duty  Flops    Internal (uW)
============================================  ===========  =======  ===============
``gen_group[0].u_group.u_clock_gate.u_cell``  0.2027       1,074    2.3
``gen_group[1].u_group.u_clock_gate.u_cell``  0.2027       1,074    2.3
``gen_group[2].u_group.u_clock_gate.u_cell``  0.2027       1,074    2.3
``gen_group[3].u_group.u_clock_gate.u_cell``  0.2027       1,074    2.3
``u_buffer_gate.u_cell``                      0.2034       1,585    2.3
============================================  ===========  =======  ===============

Traced back from its clock pin, every flop reaches its port through at
most one gate. The share behind a gate is given below.

=================================  =======  ======  ==================
Flops                              Count    Share   Clock pins (mW)
=================================  =======  ======  ==================
Behind a gate, ``clk``             5,881    50.1%   6.15
Free, ``clk``                      5,764    49.1%   30.83
Free, ``reg_clk``                  96       0.8%    0.19
=================================  =======  ======  ==================

A gated flop's clock pin costs 1.05 uW and a free one 5.35 uW on
``clk``. Of the free flops, 4,422 load through an enable that synthesis
built as a hold multiplexer (``$_DFFE_`` in the name), and their clock
pins draw 23.7 mW: the register file 14.5 mW, the delta unit 6.1 mW and
the coefficient store, raw writer, sequencer and register port 3.1 mW.

5. Combinational logic by unit
==============================

The combinational power (internal and switching, leakage apart) of each
unit is listed below.

=====================================  ==========  =======
Unit                                   Power (mW)  Cells
=====================================  ==========  =======
Crossbar gather and table lookup       0.800       17,750
Group 0: multipliers                   0.820       9,020
Group 0: reduce and accumulate         0.174       1,526
Group 0: round, shift and saturate     0.032       628
Group 0: operands and control          0.158       349
Group 1: multipliers                   0.896       9,152
Group 1: reduce and accumulate         0.163       1,506
Group 1: round, shift and saturate     0.031       634
Group 1: operands and control          0.086       172
Group 2: multipliers                   0.866       9,105
Group 2: reduce and accumulate         0.216       1,558
Group 2: round, shift and saturate     0.032       630
Group 2: operands and control          0.134       285
Group 3: multipliers                   0.944       9,236
Group 3: reduce and accumulate         0.158       1,507
Group 3: round, shift and saturate     0.030       635
Group 3: operands and control          0.075       167
Delta unit and baseline SRAM inputs    0.173       5,630
Sequencer                              0.016       554
Register file                          0.072       11,010
Register port                          0.042       573
Feed-through                           0.104       644
Coefficient store and SRAM inputs      0.191       3,751
Measurement buffer                     0.172       4,538
Raw writer and raw SRAM inputs         0.046       1,303
Reset and scan distribution            0.020       3,793
Rest (spares, ties, shared)            0.000       936
**Total**                              6.450       96,592
=====================================  ==========  =======

The four groups take 4.81 mW, of which 3.53 mW is in the multipliers.
Cells larger than size 1 draw 0.87 mW of the logic's power, and the
12,920 ``rebuffer`` cells of the repair steps 1.51 mW.

6. Limits of the figures
========================

The activity comes from a simulation without cell delays, so glitch
power is left out, as the power check notes. The timer evaluates a state
condition from the static probabilities of its pins as if they were
independent. The quiet run keeps every static probability, so the
clock-pin tables stay weighted by the workload's states, and it takes
out the energy of the data pins, of the clock-to-output arcs and of the
``Q`` nets. A clock edge that changes ``Q`` is booked by the Liberty on
the clock-to-output arc, so the split follows the Liberty's own
partition of a flop's energy.

The flop clock pins carry the largest figure. In ``sg13g2_sdfrbpq_1``
and ``_2`` the ``CLK`` pin has state-dependent tables and one table
without a ``when`` condition. A session with that unconditional table
taken out of a copy of the Liberty (``strip_default.py``,
``clock_pin_check.tcl``) gave 17.34 mW for the flops' clock pins against
37.17 mW, so the timer adds the unconditional table in full (19.83 mW)
beside the conditional ones. From the ratio of the two figures, and
because the tables differ by a few percent only, the conditional states
cover about 87% of the workload's cycles. If that table were weighed by
the uncovered states only, the clock pins would come to about 19.8 mW
and the total to about 65 mW. The breakdown above keeps the timer's
figures, which are those signed off.

7. Reductions by a new layout
=============================

The second and third parts below were tried in sessions of their own
(``whatif.tcl``) that replaced cells of the signed-off layout with
``replace_cell`` on its extracted parasitics, with no new placement,
route or balance, one group of cells after the other. Power was read at
the typical corner as the power check reads it, and timing in the
``func`` mode at the slow and fast corners with the sign-off's
constraints and SRAM libraries. The sessions first gave the signed-off
figures (82.578 mW, setup +0.139 ns slow, hold +0.062 ns fast). The
first part was estimated from the breakdown alone.

The three largest parts that a new layout of the same RTL could reduce
are listed below. Each cost is counted from the step before it.

=====================================  ===============  ==========================================
Part                                   Saving (mW)      Cost
=====================================  ===============  ==========================================
Free flops with a load enable, gated   about 30         +0.08 ns of insertion on each gated
in clusters under their own taps       (about 21)       branch at the slow corner, or as much
                                                        skew until balanced; the enable paths
                                                        end at a gate about 0.2 ns ahead of
                                                        their flops
Leaf trees: bottom inverters to        7.02 alone,      slow setup -0.025 ns, register spread
``inv_4``, upper ``inv_16`` to         about 2.6 after  0.204 to 0.238 ns, latest register
``inv_8``                              the first        unchanged; fast hold -0.017 ns
Trunk and balancing: pads to           2.73             slow setup -0.007 ns, latest register
``buf_1``, hubs to ``buf_8``                            +0.16 ns, spread +0.08 ns; fast hold
                                                        +0.002 ns
=====================================  ===============  ==========================================

**Free flops with a load enable.** The enables of 3,727 of the 4,422
flops were traced through the hold multiplexer (``a22oi``, the pin
paired with the flop's own ``Q``). Their mean duty is 0.04% in the
register file, 2.1% in the delta unit and 2 to 7% elsewhere, and 447
enable nets drive them. Each flop saves its clock pin times one less its
enable duty, 19.9 mW, and the leaf trees and taps above them another
11.1 mW where a tap serves only flops of one enable group. Their share
of the tree was found by dividing each clock cell's power evenly among
the sinks below it. A gate at each of their taps (about 130, at the mean
of 28 sinks a tap) costs about 2.3 uW, the figure of the present gates,
so the saving comes to about 30 mW by the timer, or about 21 mW with the
clock pins weighed as section 6 describes. The 695 flops whose enable
was not traced (3.6 mW of clock pins) are left out. A ``sg13g2_slgcp_1``
in place of a tap's ``buf_8`` takes 0.229 against 0.148 ns at the slow
corner (Liberty, at the leaf tree's and the tap's loads), so the other
taps need about 0.08 ns more pad delay or the gates must stand one level
higher. The present gates stand 1.1 ns ahead of the registers that
launch their enables (0.55 against 1.69 ns at the slow corner), and
gates at the taps would stand ahead by the leaf tree's delay only. The
register file's enables come over the register-port crossing, whose
worst setup slack was 5.759 ns at the slow corner, and the delta unit's
worst path had 0.889 ns (R11: closing layout and sign-off, section 4).
The gates join the scan enable as the present ones do, and the
equivalence proof must then model the gate.

**Leaf trees.** 1,816 leaf inverters that drive flops became ``inv_4``
and 339 ``inv_16`` above them became ``inv_8``. The upper inverters lose
half their load, so the tree arrives no later and the latest register
stays at 1.942 ns. The early registers come 0.035 ns earlier, which a
new balance would take up. The tree builder must be given the smaller
cells, with no change to the taps. After the first part the leaf trees
above the gated flops run gated, so this part then saves about 2.6 mW.

**Trunk and balancing.** The 757 ``buf_4`` pads became ``buf_1``, whose
delay at a tap's input is the same (0.144 against 0.145 ns at the slow
corner) for a third of the energy, and the 146 hubs became ``buf_8``.
The pads gave 1.53 mW and the hubs 1.20 mW. The pads moved the slow
setup slack by +0.034 ns and the hubs by -0.040 ns. The hubs cost 0.024
ns a stage, so the latest register moved to 2.101 ns and the spread to
0.320 ns, before any new balance. The pad delay of 0.138 ns must be
measured again for ``buf_1``. Taking the pads out altogether is no
option: 404 of the 414 taps stand below one to four pads, so the spread
would grow by up to 0.55 ns at the slow corner.

Sizing on paths with slack comes fourth. All logic cells above size 1
draw 0.87 mW and the ``rebuffer`` cells 1.51 mW, so downsizing and
unbuffering where slack allows would save well under 1.5 mW. It was not
tried.

The what-if sessions gave the lines below: the power totals in the order
signed off, leaf trees, pads and hubs, then the slow corner, then the
fast corner.

.. code-block:: text

   Total                5.920773e-02 2.334394e-02 2.621103e-05 8.257788e-02 100.0%
   Total                5.635378e-02 1.918013e-02 2.528890e-05 7.555920e-02 100.0%
   Total                5.495579e-02 1.905301e-02 2.510347e-05 7.403390e-02 100.0%
   Total                5.393041e-02 1.887515e-02 2.499890e-05 7.283055e-02 100.0%
   MEASURE signed_off setup 0.1388 hold 0.1778
   FLOPS signed_off clk pins 11645 late arrival 1.7378 to 1.9416 ns spread 0.2038 ns
   MEASURE leaf setup 0.1142 hold 0.1700
   FLOPS leaf clk pins 11645 late arrival 1.7032 to 1.9416 ns spread 0.2383 ns
   MEASURE pads setup 0.1477 hold 0.1757
   FLOPS pads clk pins 11645 late arrival 1.6842 to 1.9366 ns spread 0.2524 ns
   MEASURE hubs setup 0.1075 hold 0.1890
   FLOPS hubs clk pins 11645 late arrival 1.7809 to 2.1013 ns spread 0.3204 ns
   MEASURE signed_off setup 2.5161 hold 0.0622
   MEASURE leaf setup 2.5161 hold 0.0452
   MEASURE pads setup 2.5172 hold 0.0467
   MEASURE hubs setup 2.5168 hold 0.0476

8. Runs
=======

Every session ran with ``openroad -no_init -threads 2``. The breakdown
session loaded its inputs in 31 s and took 80 s in all, the clock-pin
check 85 s, the power what-if 107 s and the timing what-ifs 132 s (slow)
and 118 s (fast). The netlist scripts (``breakdown.py``,
``clock_levels.py``, ``clock_loads.py``, ``enables.py``,
``tree_share.py``, ``resize_lists.py``, ``leaf_delay.py``) ran in
seconds each. ``make power-breakdown`` then ran the whole chain again from
the committed scripts in 7 minutes 51 seconds and gave every figure and
quoted line above again. It stops with an error when a sign-off file is
missing, and it stopped on a power table with one flop's row taken out
(``FAIL 1 instances have no power``).

Not run: the sign-off command, a new layout of any kind, the typical
timing of the what-ifs, and any session with clock gates added. The
savings of the first part rest on the traced enables and on the timer's
per-flop figures, and the balance, placement and routing of all three
parts were not redone. The cone rule of section 1 was not checked
against the synthesis hierarchy, which the netlist no longer holds.
