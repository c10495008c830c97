..
   ==========================================================================
   r17_eco_routes.rst : release 1.1's ECO without global-route overflow
   ==========================================================================

=======================================================
R17: release 1.1's ECO without global-route overflow
=======================================================

1. Change
=========

Run R14 built release 1.1 by the functional ECO on release 1.0's routed
layout, but the ECO's incremental global routes left gcell edges over the
adjusted capacity: 41 edges by 52 tracks after the patch and 3 by 3 after
the repair. This run finds the cause, changes the ECO's placement and
routing steps, and signs off the rebuilt layout with ``make
signoff-record``. The patch itself (``flow/eco_patch.py``) and its
figures are unchanged: 162 changed inputs, 43 new registers, 475 gates
copied, 457 routed nets reused, 33 pins rewired and 295 gates removed.

2. Cause
========

The R14 layout and its congestion report showed where the copied gates
went. Each new cell was placed at the mean of the cells that it meets,
and for most gates of the copied read multiplexer that mean fell on
``gen_coef[2]``, because they read registers above the SRAM column and
feed the read register below it. The legalizer then took each to the
nearest edge of the SRAM: 50 cells into the row just below it
(y = 1,353.2 um) and 21 into the row just above (y = 1,568.7 um). Chains
of new gates thus crossed the SRAM, and eight address-decode nets ran
along its lower edge and round its east end (x = 814.7 um), where its
pins and the wires that turn round it already fill the tracks. The
overflowing edges lay along that edge and at that corner.

3. Trials
=========

Each trial below ran the whole ECO stage from the start database in about
four minutes, at four threads in a flow variant of its own; the last one
was then run by ``make eco-function`` at the pinned eight threads and gave
the same figures. Overflow is the router's total after the incremental
route of the patch's changed nets, as edges by tracks.

=========================================  ===============  ==============================================
Trial                                      Overflow         Cause read from the report, and what followed
=========================================  ===============  ==============================================
R14: mean of the cells met, legalized      41 by 52         cells on the SRAM taken to its edges (above)
A mean on a macro moved to the side        6 by 6           the rest at the SRAM's south-east corner: the
nearest to the cells met, one row clear                     read register bits from above ``gen_coef[3]``
                                                            come down east of the column to gates in the
                                                            row along the lower edge
The side chosen by the length round the    6 by 6           the same places: the decode and the output
SRAM, not across it                                         below outweigh one register input above
Each new gate on the place of the removed  21 by 27         180 of 518 gates placed so, many of them at the
gate that read the most of its nets                         same corner, which drew more wires to it
The incremental route given 50 rounds      6 by 6           it still ran its three passes
15 um (four rows) clear of the macro       5 by 5           the row along the edge freed; the corner stays
30 um clear of the macro                   6 by 6           no better than 15 um
15 um, the drivers of wide input nets      9 by 9           gates drawn away from the decode wires made
left out of the mean                                        those longer, and setup after the patch fell
                                                            from -1.2 to -2.3 ns before repair
15 um, the nets over the crowded edges     4 by 4           no net was routed again: the router moves a
disconnected and reconnected in one                         net only when its pins differ at the end of a
session                                                     session
15 um, those nets routed again over two    1 by 1           one load of each taken off in one session and
sessions, one pass                                          given back in the next; one edge left
Up to four such passes (kept)              5 by 5, then 0   two passes cleared it
=========================================  ===============  ==============================================

The kept steps are described in section 9.1 of the specification: a
mean that falls on a macro goes to the side nearest to the cells that
the new cell meets, 15 um clear of the edge, and where the incremental
route leaves edges over capacity the signal nets over them, release
1.0's own included, are routed again together in up to four passes.
Clock nets keep their routes.

4. Result
=========

The ECO stage's report (``eco_function.rpt``) gives the state after each
step. A congested gcell is one entry of the router's congestion report.

.. code-block:: text

   start   setup   0.133 ns  hold   0.065 ns  limit violators 0
   scan   92 flops stitched into chains 0 to 6
   route 1  changed nets 1497  edges over capacity 4
   route 1  pass 1  nets routed again 31  edges over capacity 1
   route 1  pass 2  nets routed again 8  edges over capacity 0
   patch   setup  -1.226 ns  hold   0.065 ns  limit violators 36  nets rerouted 1497
   cells added 518  removed 295
   route 2  changed nets 382  edges over capacity 0
   round 1  setup   0.133 ns  hold   0.065 ns  limit violators 0  nets rerouted 382

This report was written before its wording was changed to "congested
gcells" (commit 27849d6), which changed no figure. The router's own
totals in the stage's log were 5 edges by 5 tracks after the first route,
1 by 1 after the first pass and none after the second; the repair's route
ended with none. Both detailed routes started from a global route
without overflow and ended with 0 violations, and the layout gate passed
with both overflow figures at 0 and nothing pending.

The sign-off command's ``frozen`` check compared the rebuilt layout with
release 1.0's final DEF and gave the figures below, against R14's.

==========================  ==========  ==========
Figure                      R14         R17
==========================  ==========  ==========
Cells added                 1,796       1,657
Cells removed               295         295
Cells resized               0           0
Cells moved                 0           0
Nets rerouted               2,557       2,300
==========================  ==========  ==========

Fewer cells were added because the repair after the patch needed fewer
buffers with the copied gates nearer to their loads. The scan chains and
the spare clusters came out as in R14: chain lengths 1,658, 1,656, 1,659,
1,692, 1,663, 1,658, 1,659 and 96, and the same 71 clusters (integration
notes, sections 7 and 9).

5. Sign-off
===========

``make signoff-record`` ran the sign-off command with ``--record`` on the
rebuilt layout at commit 1298d9d and renewed ``runs/signoff.csv``; commit
27849d6 later changed only the wording of the ECO's report. It ran beside
the extra-rule DRC run R19.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 453 s
           note: placement: frozen.except allows 295 changes
           note: clock_tree: frozen.except allows 92 changes
   PASS  routing      6 of 6 items passed, 829 s
   PASS  ir           2 of 2 items passed, 956 s
   PASS  rtl          7 of 7 items passed, 984 s
   PASS  lvs          10 of 10 items passed, 1257 s
   PASS  drc          3 of 3 items passed, 1331 s
   SIGNOFF PASS snipefly: 30 passed; not applicable: rebuilt, levels, faults, record

=====================================  ===============  ===============
Figure                                 R14              R17
=====================================  ===============  ===============
Setup slack (ns)                       +0.139           +0.139
Hold slack (ns)                        +0.062           +0.062
Cell area (um2)                        1,727,185        1,725,667
Utilization, routed                    56.16%           56.14%
Wire length (um)                       7,705,088        7,677,055
Power on the workload (mW)             82.59            82.58
IR drop, all pins                      0.165%           0.165%
Clock skew, sign-off (ns)              n/a              0.194
=====================================  ===============  ===============

6. Worst path of each class
===========================

The worst setup path of each class at the slow corner in the ``func``
mode, on extracted parasitics (``make route-timing``), against R14 and
release 1.0 (R11, as read by ``make route-timing-1.0`` in run R14).

=================================  ===========  ===========  ===========
Class                              R11 (ns)     R14 (ns)     R17 (ns)
=================================  ===========  ===========  ===========
SRAM read to capture flop          0.598        0.598        0.598
SRAM address and control           2.427        2.244        2.321
Capture flop to group operand      4.936        4.934        4.937
Crossbar broadcast                 0.133        0.133        0.133
Multiplier, partial products       0.561        0.548        0.550
Multiplier, products               0.805        0.805        0.805
Reduce                             1.009        1.006        1.005
Accumulate                         1.235        1.235        1.235
Round and shift                    1.033        1.017        1.026
Delta unit                         0.889        0.889        0.888
Feed-through, input to stage 1     3.060        3.058        3.060
Feed-through, stage 1 to stage 2   2.960        2.960        2.960
Feed-through, stage 2 to output    2.238        2.265        2.238
AFE inputs                         2.960        2.958        2.960
AFE ready output                   2.873        2.997        2.873
Delta stream outputs               1.888        1.875        1.874
Delta ready input                  0.914        0.900        0.902
Register port inputs               7.518        7.517        7.517
Register port outputs              10.472       10.472       10.472
Port to core crossing              5.759        5.758        5.759
Core to port crossing              6.512        6.512        6.512
Reset inputs                       1.657        1.653        1.656
Clip flags to register file        no cells     4.843        4.770
Clip count                         no cells     0.566        0.766
Register file                      1.766        1.703        1.758
=================================  ===========  ===========  ===========

The worst path is still the crossbar broadcast, at +0.133 ns, which the
ECO does not touch. The classes that moved by more than a few
picoseconds read nets that the ECO placed or routed anew: the clip
counter (+0.766 ns), the register file, the clip flags, the AFE ready
output and the SRAM address and control.

7. Layout
=========

The picture below shows the spare clusters (red, ringed) over the rebuilt
layout's placement (``make spares-picture``); ``doc/layout.png`` is its
routed picture (``make pictures``).

.. image:: r17_spares.png
   :width: 600

8. Not covered here
===================

The project's own checks and the build from a clean checkout are those of
run R18, and the kit's extra DRC rules on this layout are run R19. Run
R14's record and run R16's extra-rule result belong to the earlier
layout.
