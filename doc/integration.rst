..
   ==========================================================================
   integration.rst : notes for chip integration of snipefly
   ==========================================================================

====================================
Snipefly-TDEC integration notes
====================================

1. Views
========

The block is a flat IHP SG13G2 hard macro of 2,631.36 x 2,400.3 um. It is
handed over as the views below, all built by ``make views`` from a clean
checkout, into ``build/flow/views_1_4/`` for release 1.4 (section 12),
into ``build/flow/views_1_3_1/`` for release 1.3.1 with ``RELEASE=1.3.1``
(section 11), into ``build/flow/views_1_3/`` for release 1.3 with
``RELEASE=1.3`` (section 10) and into ``build/flow/views/`` for release
1.2 with ``RELEASE=1.2``. Sections 1 to 9 give release 1.2's figures, and
the behaviour at the ports of release 1.4, which sections 5, 8 and 12.2
describe. Every figure in these notes names the
run that gave it. Release 1.1 is release 1.0's layout (runs R11 and R12)
after the functional ECO of run R17, release 1.2 is release 1.1's layout
after the metal-only ECO of run R22, and the views are those of release
1.2. Pins, outline and every layer from Via4 up are the same in both
(run R22).

==================  ===============================  ===========================================
View                File                             Content
==================  ===============================  ===========================================
Layout              ``snipefly.gds``                 merged GDS, cells and SRAMs included
Abstract            ``snipefly.lef``                 outline, pins, obstructions
Timing, slow        ``snipefly_slow.lib``            slow_1p08V_125C, written alone
Timing, fast        ``snipefly_fast.lib``            fast_1p32V_m40C, written alone
Netlist             ``snipefly.v``                   final netlist, with scan
Parasitics          ``snipefly_slow.spef``,          extracted at each corner
                    ``snipefly_fast.spef``
Constraints         ``snipefly_func.sdc``,           one file for each mode
                    ``snipefly_shift.sdc``
==================  ===============================  ===========================================

The SPEF files are the nominal extraction with the capacitance scaled by
1.12 and 0.88. Each timing view is written in a session with its own
corner alone, because with several corners loaded the fast view takes the
slow clock-to-output and hides hold misses at the chip level. The mode
SDC files name ``sg13g2_buf_4`` as the driver of every input.

1.1 View checks
---------------

``make views`` holds each view to the layout it came from and fails on any
difference. Each check was seen to fail on a bad input (``make
views-check-negative``).

=============  ====================================================================
View           Check
=============  ====================================================================
LEF            size equal to the DEF's die; every signal and supply pin with its
               direction, use, layer, edge and shapes as in the final DEF;
               obstructions on Metal1 to Metal5 and TopMetal1 that cover the die
               except within one routing pitch of a pin, and no pin covered
               within the layer's minimum spacing
Timing models  setup and hold of every input and clock-to-output of every
               output against flat timing of the final netlist with the view's
               own SPEF at the same corner, within 10 ps
Netlist        the same instances, masters and connections as the final netlist,
               the netlist written from the final DEF and the netlist that the
               final equivalence proof read
=============  ====================================================================

The timing models are compared with every port at zero slew and every
output at the SDC's 20 fF, so the setup and hold tables are read at their
first index and carry no interpolation error. The clock-to-output tables
are interpolated on load, with an error bounded by (C - C0)(C1 - C)|f''| / 2
from the table's own second difference, which is under 1 ps on every
output. The mode's derates (0.95 early, 1.05 late) are applied to the
model's delay arcs, as the chip's timer applies them to any cell, and not
to its check arcs, which already hold them. The rest is the difference
between the layout tool that writes the model and the timer of the flat
netlist on the same parasitics. It is given 10 ps, a fifth of the 50 ps
hold uncertainty, so a model that passes costs the chip at most a fifth of
its hold margin. A model written with a driver on the clock port counts
that driver into every arc (about 25 ps) and fails.

The worst differences (model minus flat) in run R11, on release 1.0's
views, are listed below. Release 1.1's views passed the same check within
10 ps in runs R17 and R18, and release 1.2's in runs R22 and R23.

========================  ========  =========  =========
Class                     Clock     Slow (ps)  Fast (ps)
========================  ========  =========  =========
Input setup               clk       +1.5       +0.5
Input setup               reg_clk   +0.4       +0.2
Input hold                clk       -1.1       +0.4
Input hold                reg_clk   +7.8       +2.0
Reset recovery            clk       -0.3       +0.1
Reset recovery            reg_clk   +0.2       -0.2
Clock to output, late     clk       -2.6       +1.3
Clock to output, late     reg_clk   -0.9       +1.0
Clock to output, early    clk       -3.1       -1.2
Clock to output, early    reg_clk   -1.2       -0.5
========================  ========  =========  =========

``clk`` and ``reg_clk`` are left out of the comparison, because their
arcs are period, pulse width and tree insertion. ``test_mode`` and
``scan_en`` are held at 0 in the functional mode and have no arcs. The
resets are compared as recovery. Their SDC bound
(``set_max_delay -ignore_clock_latency``, no hold check) can't be carried
by a Liberty arc, so the chip must repeat it on its own ports. The hold of
the ``rp_*`` inputs for falling data is up to 8 ps pessimistic in the slow
model.

2. Outline and pins
===================

The block is a rectangle of 2,631.36 x 2,400.3 um (6.316 mm2) with a core
ring of 30 um. Signals use Metal1 to Metal5. The pins stand on the edges
and layers below, so that the block joins the chip's floorplan without a
channel.

=========  ======================================================  ==================================
Edge       Pins                                                    Layers
=========  ======================================================  ==================================
South      ``clk``, ``rst_n``, ``afe_*``, ``ft_in_*``              Metal2 (84 pins), Metal4 (82 pins)
North      ``dlt_*``, ``ft_out_*``                                 Metal2 (83 pins), Metal4 (81 pins)
West       ``reg_clk``, ``reg_rst_n``, ``rp_*``                    Metal3 (40 pins), Metal5 (40 pins)
East       ``test_mode``, ``scan_en``, ``scan_in[7:0]``,           Metal3 (9 pins), Metal5 (9 pins)
           ``scan_out[7:0]``
=========  ======================================================  ==================================

The supply pins ``VDD`` and ``VSS`` are the vertical TopMetal1 straps,
4 um wide at a pitch of 75.6 um for each net, which run the full height of
the block. The LEF obstructs Metal1 to Metal5 and TopMetal1 over the whole
block except within one routing pitch of each pin.

2.1 TopMetal2 corridor
----------------------

The block draws nothing on TopMetal2, which belongs to the chip over the
whole block (checked on the final GDS by ``make no-topmetal2``). The chip
may run its own supply straps and signals there. Wide TopMetal2 lines
must keep the kit's rule TM2.bR: lines wider than 5 um that run side by
side for more than 50 um stand at least 5 um apart, and signals that run
beside a wide strap for more than 50 um keep 5 um from it.

3. Supply feed
==============

The chip feeds the block's TopMetal1 straps from its own TopMetal2 grid,
through TopVia2 arrays where its straps cross them. The block draws
82.6 mW on the sustained workload at the typical corner
(typ_1p20V_25C, run R17), which is 68.8 mA on each rail.

3.1 Chip straps
---------------

The figures of this section assume the strap set below, which the chip's
grid must provide or better. Positions count from the block's lower-left
corner.

==================================  ======================================
Item                                Value
==================================  ======================================
Layer                               TopMetal2, horizontal
Width                               15 um
Pitch, straps of one net            100 um
VDD to VSS, centre to centre        50 um
First VDD strap centre              y = 50 um
First VSS strap centre              y = 100 um
TopVia2 at a crossing               2 x 7 cuts (4 um x 15 um overlap)
==================================  ======================================

The straps are wider than 5 um and run side by side over the whole block,
so TM2.bR applies. Neighbouring straps are 35 um apart. The minimum width
and space of TM2.a and TM2.b (2 um each) are met as well, and the straps
cover 30% of the block, within the TopMetal2 density limits of TM2.c and
TM2.d (25% to 70%). The feed-point generator refuses a strap set that
breaks TM2.a, TM2.b or TM2.bR.

3.2 Static IR drop
------------------

Every crossing of a strap with a TopMetal1 strap of its own net is a feed
point: 816 on ``VDD`` and 782 on ``VSS``. ``make ir-feed`` generates the points from the
final DEF into the sign-off configuration ``signoff/snipefly_feed.toml``,
stops if the committed copy differs from the layout, and runs the
sign-off command's grid, power and IR checks with the supplies held at
these points alone. The drop of each rail is listed below.

=====================  ================  ================  ================  ================
Figure                 VDD, all pins     VDD, feed points  VSS, all pins     VSS, feed points
=====================  ================  ================  ================  ================
Worst drop             1.93 mV           1.94 mV           1.98 mV           2.00 mV
Worst drop, share      0.161%            0.161%            0.165%            0.167%
=====================  ================  ================  ================  ================

The "all pins" columns are those of the sign-off run of release 1.1 (R17),
which holds the supplies on every TopMetal1 pin shape. The "feed points"
columns are the feed run of the same layout (``make ir-feed``, R18).

3.3 Budget and chip grid
------------------------

The limit is 3% of the supply on each rail, 36 mV at 1.2 V. The block's
own drop is the share given above, so the chip's grid has the rest of the
3% on each rail, from its supply pads to every feed point, TopVia2
included. The block takes at most 0.167%, about 6% of the budget, so the
chip has 2.83% (34 mV) on each rail. Its grid must carry the block's
currents below (``make feed-currents``, R18).

=========================  ===============================  ===============================
Current                    VDD                              VSS
=========================  ===============================  ===============================
Whole rail                 68.8 mA                          68.8 mA
Strap, mean                2.87 mA over 24 straps           2.99 mA over 23 straps
Strap, largest             4.84 mA (y = 250 um)             5.00 mA (y = 300 um)
Feed point, mean           0.084 mA                         0.088 mA
Feed point, largest        0.30 mA at (837.64, 250) um      0.34 mA at (875.44, 200) um
=========================  ===============================  ===============================

A 15 um TopMetal2 strap may carry 240 mA (16 mA per um in the technology
LEF), so the block takes at most 2% of a strap's limit.

The project's DC electromigration check on the currents of the feed run
found the worst segment at 47.2% of its limit, a 0.16 um Metal1 cell pin
of ``VSS``, and 18.1% on the supply wires themselves (R18). TopVia2 and TopMetal2 were
not modelled, and only static drop at the typical corner was analysed.

4. Clocks
=========

``clk`` and ``reg_clk`` are asynchronous to each other and run at the
periods that the block interface, section 1, allows, at most 130 MHz and
50 MHz. Both run at 25 MHz in scan shift. The insertion delay from each
clock port to the registers, for the chip's clock balancing, is listed
below for release 1.1 (run R18) on the extracted parasitics. The ECO's
registers and spare flops left every figure as it was in release 1.0
(R11) but the slow minimum, 1 ps earlier, which widens the skew by 1 ps.

===========  ======  =======================  =========  ========
Clock        Corner  Min / mean / max (ns)    Skew (ns)  Levels
===========  ======  =======================  =========  ========
``clk``      slow    1.762 / 1.867 / 1.969    0.207      12
``clk``      fast    0.747 / 0.805 / 0.865    0.118      12
``reg_clk``  slow    0.705 / 0.712 / 0.720    0.015      7
``reg_clk``  fast    0.310 / 0.315 / 0.319    0.009      7
===========  ======  =======================  =========  ========

Each SRAM clock pin is clocked ahead of its capture flops, 0.395 to
0.540 ns at the slow corner and 0.170 to 0.239 ns at the fast corner
(R18), so that the read has that much more time and the SRAM inputs keep
their hold. This advance is inside the block. The chip balances only
against the register insertion above.

4.1 Port budgets
----------------

Port delays count from the mean clock arrival at the block's registers
(the mean insertion above), and are listed below for the functional mode,
with the registers behind each port. The budgets assume a ``sg13g2_buf_4``
driving each input and a load of 20 fF on each output.

=====================================  ===========  ==========  ===========  =============================================
Ports                                  Clock        Input       Output       Registers in the block
=====================================  ===========  ==========  ===========  =============================================
``afe_valid``, ``afe_sop``,            ``clk``      3.1 ns                   beat registers of the raw writer
``afe_data``
``afe_ready``                          ``clk``                  3.5 ns       ``u_raw_writer.afe_ready``
``ft_in_*``                            ``clk``      3.1 ns                   feed-through stage 1
``ft_out_*``                           ``clk``                  3.9 ns       feed-through stage 2
``dlt_valid``, ``dlt_last``,           ``clk``                  3.9 ns       output registers of the delta unit
``dlt_data``
``dlt_ready``                          ``clk``      3.9 ns                   output registers and read pointer of the
                                                                             delta unit
``rp_req``                             ``reg_clk``  8 ns                     request sampling and port state
``rp_we``, ``rp_addr``, ``rp_wdata``   ``reg_clk``  8 ns                     held request fields
``rp_ack``, ``rp_rdata``               ``reg_clk``              8 ns         port registers of the same names
``rp_irq``                             ``reg_clk``              8 ns         second stage of the interrupt synchronizer
other ports, and every port in shift   own clock    40%         50%
=====================================  ===========  ==========  ===========  =============================================

5. Resets
=========

``rst_n`` and ``reg_rst_n`` are active low and may fall and rise at any time.
Each must stay low for at least 4 ``reg_clk`` periods (80 ns at 50 MHz) with
both clocks running. At power-up both are asserted together, which also
clears the register-port crossing. Either may later be pulsed alone, and the
block interface, section 6, gives the effect of each. Each passes a
two-stage synchronizer in its domain for its assertion and for its release,
so the block's registers take and leave the reset at clock edges. Only
``afe_ready``, ``dlt_valid``, ``ft_out_valid``, ``rp_ack`` and ``rp_irq`` go
low at once. The block's SDC bounds each port path by one core period
(7.692 ns) from the mean clock arrival, which the chip must keep on its
side.

6. Feed-through
===============

The stylus-demodulator bus (``ft_in_valid``, ``ft_in_data[95:0]``) crosses
the block from the south edge to the north edge with a latency of exactly
two ``clk`` cycles. Its first register stage stands within 80 um of the
south core edge and its second within 80 um of the north core edge, each
over the span of its pins. The chip must treat ``ft_out_*`` as a registered
output of ``clk`` with the budget above.

7. Test
=======

Every register of the block is a scan flop. The eight chains were
stitched by location after placement in release 1.0 (1,650 or 1,651 flops
on each ``clk`` chain, run R11). The ECO of release 1.1 put its 43 new
registers and the 49 spare flops into chains 0 to 6, each just ahead of
the nearest flop of release 1.0, which gives the lengths below (run R17).

=======  ===========  =========  ==================================
Chain    Clock        Length     Ports
=======  ===========  =========  ==================================
0        ``clk``      1,658      ``scan_in[0]``, ``scan_out[0]``
1        ``clk``      1,656      ``scan_in[1]``, ``scan_out[1]``
2        ``clk``      1,659      ``scan_in[2]``, ``scan_out[2]``
3        ``clk``      1,692      ``scan_in[3]``, ``scan_out[3]``
4        ``clk``      1,663      ``scan_in[4]``, ``scan_out[4]``
5        ``clk``      1,658      ``scan_in[5]``, ``scan_out[5]``
6        ``clk``      1,659      ``scan_in[6]``, ``scan_out[6]``
7        ``reg_clk``  96         ``scan_in[7]``, ``scan_out[7]``
=======  ===========  =========  ==================================

In shift both clocks run at 25 MHz with ``test_mode`` high, ``scan_en``
high and both resets held high. ``test_mode`` bypasses the reset
synchronizers, and the clock gates pass the clock while ``scan_en`` is
high. ``scan_en`` may change at up to 40% of the shift period after each
clock's mean arrival, which the project's own scan-enable check times on
the final layout at both corners. ``make scan-shift`` shifts a pattern
through every chain of the final netlist.

8. Firmware
===========

Firmware must observe four rules that follow from the block interface.

* The step-order table is a gather index: entry j is the step at which
  pattern j was driven, the inverse of the drive sequence.
* Coefficient sets, tables and shifts in use by a queued or decoding scan
  cannot be written, and such writes set ``STATUS.REJECTED``. Load a spare
  set and switch to it by the header's set index.
* Scans decode without loss when they start at least 11,520 / G cycles
  apart, plus one cycle for each register access that reaches a
  coefficient bank during the scan (block interface, section 3.4).
* After ``STATUS.PORT_ABORT``, the access that was acknowledged without
  confirmation must be repeated. It was performed at most once.

8.1 Clip status (release 1.1)
-----------------------------

Release 1.1 adds the register bits below, so that firmware can tune each
set's ``SET_SHIFT[s]`` (block interface, sections 3.1 and 5.2). A decoded
output is clipped when its 16-bit saturation changes it, before the
baseline is subtracted.

===========  ==================  ======  ==================================================
Address      Bits                Access  Use
===========  ==================  ======  ==================================================
0x000        ``ID[7:4]``         RO      REVISION, 1 in release 1.1 and 0 in release 1.0
0x003        ``STATUS[6]``       W1C     CLIPPED, sticky, set by any clipped output
0x004        ``IRQ_ENABLE[6]``   RW      brings CLIPPED onto ``rp_irq``
0x00B        ``CLIP_COUNT``      WC      clipped outputs, 32 bits, wraps, cleared by a write
===========  ==================  ======  ==================================================

Firmware reads ``ID.REVISION`` before it uses the other three, because
release 1.0 reads 0 at each of them. A shift that clips at the largest
expected signal is one step too small for that set.

8.2 Scan interrupt (release 1.2)
--------------------------------

Release 1.2 adds the register bits below, so that firmware can wait for an
interrupt in place of polling ``SCAN_COUNT``. ``ID.REVISION`` reads 2.

===========  ==================  ======  ==================================================
Address      Bits                Access  Use
===========  ==================  ======  ==================================================
0x000        ``ID[7:4]``         RO      REVISION, 2 in release 1.2
0x003        ``STATUS[7]``       W1C     DONE, sticky, set as a scan's last delta word is
                                         taken
0x004        ``IRQ_ENABLE[7]``   RW      brings DONE onto ``rp_irq``
===========  ==================  ======  ==================================================

DONE is set at the ``clk`` edge at which ``dlt_valid``, ``dlt_last`` and
``dlt_ready`` are high together, once for each decoded scan. By then
``SCAN_COUNT`` counts the scan and ``CLIP_COUNT`` and ``CLIPPED`` hold its
clipped outputs, so an interrupt handler that reads them sees the whole
scan (block interface, section 5.2). The handler clears DONE by writing
``0x80`` to ``STATUS``. A scan that is dropped or cut short sets no DONE.
Releases 1.0 and 1.1 read 0 at both new bits.

9. Spare cells
==============

Release 1.1 carries 71 clusters of spare cells, 950 cells in all, in free
sites beside the logic, so that a later change can be made in the metal
layers alone. Every logic cell lies within 300 um of a cluster centre.
Each cluster contains two inverters, two NAND2, two NOR2, one AND2, one
OR2, one MUX2 and four tie cells, and 49 of them also a scan flop
(``sg13g2_sdfrbpq_1``).
The cells, the rule and its derivation are given in the specification,
section 4.4.

9.1 Names
---------

Every spare instance is named ``spare_c<NN>_<cell>_<n>``, where NN is the
cluster and cell is one of ``inv``, ``nand2``, ``nor2``, ``and2``, ``or2``,
``mux2``, ``sdff``, ``tielo`` and ``tiehi``. The nets from the tie cells
are ``spare_c<NN>_lo_<n>`` and ``spare_c<NN>_hi_<n>``. The gates, tie
cells and tie nets are ``dont_touch``. The flops are not, because a
``dont_touch`` register stops the clock tree builder.

9.2 Places
----------

The clusters are listed below with their centres, the unit that holds most
of the named logic round them and the ``clk`` leaf net of their flop,
with the distance from the centre to the nearest pin of that net. The
table is written by ``scripts/spares_table.py`` from the report that
``flow/spares.tcl`` writes in the ECO stage of release 1.1
(``make spares-table``).

=======  =======  =======  ===================  =========  =======================================
Cluster  x (um)   y (um)   Unit                 Leaf (um)  Clock leaf nets
=======  =======  =======  ===================  =========  =======================================
c01      1,140.2  1,300.2  group 0              162        ``clknet_leaf_0_clk_free_tap_37732752``
c02      1,240.2  1,920.2  group 1              0
c03      1,880.2  1,200.2  group 2              0
c04      1,800.2  2,020.2  group 3              0
c05      280.2    1,220.2  register port        34         ``clknet_leaf_1_clk_free_tap_41932794``
c06      800.2    480.2    register file        16         ``clknet_leaf_0_clk_free_tap_32732702``
c07      860.2    1,040.2  sequencer            16         ``clknet_leaf_1_clk_free_tap_36532740``
c08      1,320.2  180.2    spine                16         ``clknet_leaf_3_clk_free_tap_34532720``
c09      1,320.2  460.2    spine                97         ``clknet_leaf_2_clk_free_tap_34332718``
c10      1,320.2  760.2    spine                79         ``clknet_leaf_5_clk_free_tap_36232737``
c11      1,320.2  1,060.2  spine                0
c12      1,320.2  1,340.2  spine                167        ``clknet_leaf_0_clk_free_tap_38732762``
c13      1,320.2  1,640.2  spine                131        ``clknet_leaf_2_clk_free_tap_38732762``
c14      1,320.2  2,220.2  spine                82         ``clknet_leaf_0_clk_free_tap_39932774``
c15      260.2    1,600.2  bank capture, 3      19         ``clknet_leaf_0_clk_free_tap_30232677``
c16      240.2    2,120.2  delta                7          ``clknet_leaf_4_clk_free_tap_40532780``
c17      2,360.2  800.2    bank capture, 5      23         ``clknet_leaf_6_clk_free_tap_30732682``
c18      2,380.2  260.2    raw bank capture, 1  61         ``clknet_leaf_0_clk_free_tap_47432849``
c19      2,360.2  1,580.2  bank capture, 6      15         ``clknet_leaf_5_clk_free_tap_31232687``
c20      240.2    280.2    register file        26         ``clknet_leaf_2_clk_free_tap_44032815``
c21      2,360.2  1,860.2  group 2              0
c22      2,380.2  1,060.2  group 2              0
c23      2,000.2  400.2    measurement buffer   0
c24      880.2    1,840.2  group 0              109        ``clknet_leaf_6_clk_free_tap_41432789``
c25      2,080.2  2,100.2  group 3              145        ``clknet_leaf_1_clk_free_tap_43832813``
c26      1,740.2  260.2    measurement buffer   150        ``clknet_leaf_5_clk_free_tap_34732722``
c27      880.2    2,140.2  delta                12         ``clknet_leaf_2_clk_free_tap_39432769``
c28      1,680.2  920.2    group 2              0
c29      1,700.2  1,480.2  group 2              0
c30      640.2    1,280.2  register file        14         ``clknet_leaf_1_clk_free_tap_43132806``
c31      280.2    1,840.2  delta                8          ``clknet_leaf_6_clk_free_tap_40232777``
c32      2,120.2  1,240.2  group 2              0
c33      840.2    1,480.2  register file        13         ``clknet_leaf_1_clk_free_tap_37932754``
c34      540.2    2,020.2  delta                11         ``clknet_leaf_5_clk_free_tap_41132786``
c35      480.2    380.2    register file        4          ``clknet_leaf_4_clk_free_tap_45032825``
c36      860.2    680.2    register file        4          ``clknet_leaf_2_clk_free_tap_34932724``
c37      1,800.2  680.2    measurement buffer   112        ``clknet_leaf_1_clk_free_tap_30532680``
c38      2,400.2  1,220.2  group 2              0
c39      1,580.2  1,960.2  group 3              0
c40      1,760.2  2,260.2  group 3              40         ``clknet_leaf_4_clk_free_tap_40132776``
c41      1,020.2  2,220.2  delta                6          ``clknet_leaf_3_clk_free_tap_39832773``
c42      2,140.2  460.2    measurement buffer   0
c43      440.2    1,100.2  register file        101        ``clknet_leaf_2_clk_free_tap_42132796``
c44      480.2    800.2    bank capture, 1      18         ``clknet_leaf_0_clk_free_tap_29832673``
c45      1,100.2  760.2    register file        25         ``clknet_leaf_1_clk_free_tap_36132736``
c46      460.2    1,600.2  bank capture, 3      20         ``clknet_leaf_0_clk_free_tap_30332678``
c47      1,820.2  1,840.2  group 3              0
c48      1,880.2  780.2    bank capture, 4      21         ``clknet_leaf_3_clk_free_tap_30532680``
c49      1,460.2  1,200.2  group 0              0
c50      1,500.2  520.2    measurement buffer   0
c51      1,080.2  280.2    register file        10         ``clknet_leaf_1_clk_free_tap_33432709``
c52      1,420.2  120.2    feed-through         11         ``clknet_leaf_5_clk_free_tap_34432719``
c53      820.2    240.2    register file        13         ``clknet_leaf_5_clk_free_tap_45932834``
c54      1,040.2  1,720.2  group 1              0
c55      120.2    520.2    none named           101        ``clknet_leaf_4_clk_free_tap_44432819``
c56      940.2    60.2     raw writer           39         ``clknet_leaf_4_clk_free_tap_31632691``
c57      1,420.2  1,720.2  group 1              125        ``clknet_leaf_2_clk_free_tap_38732762``
c58      1,900.2  1,600.2  bank capture, 7      16         ``clknet_leaf_3_clk_free_tap_31032685``
c59      1,820.2  1,040.2  group 2              0
c60      60.2     1,840.2  none named           152        ``clknet_leaf_1_clk_free_tap_40232777``
c61      1,960.2  2,260.2  group 3              40         ``clknet_leaf_1_clk_free_tap_43832813``
c62      800.2    540.2    register file        6          ``clknet_leaf_3_clk_free_tap_46932844``
c63      60.2     780.2    bank capture, 1      20         ``clknet_leaf_1_clk_free_tap_29632671``
c64      1,280.2  2,280.2  group 1              128        ``clknet_leaf_2_clk_free_tap_39932774``
c65      2,340.2  1,120.2  group 2              0
c66      2,160.2  500.2    measurement buffer   0
c67      2,360.2  1,600.2  bank capture, 7      21         ``clknet_leaf_6_clk_free_tap_31232687``
c68      2,360.2  780.2    bank capture, 4      19         ``clknet_leaf_5_clk_free_tap_30732682``
c69      1,880.2  1,840.2  group 3              0
c70      820.2    1,100.2  sequencer            10         ``clknet_leaf_6_clk_free_tap_42932804``
c71      1,860.2  240.2    measurement buffer   0
=======  =======  =======  ===================  =========  =======================================

The clusters marked ``spine`` stand down the middle of the spine. A
cluster beside a coefficient bank stands in the bank's pin channel or
column gap, beside its capture flops.

9.3 Use in a metal-only change
------------------------------

A change takes the cells of the cluster nearest the logic it changes, and
is made in the layers from Metal1 up, with the base layers unchanged.

* A gate input is cut from its tie net and wired to the new signal. Inputs
  that the change does not use stay on the tie net, and an input that must
  be high moves to the cluster's ``tiehi`` net, which drives one pin and
  takes up to seven more.
* A gate output is wired to its new loads. Unused outputs stay open.
* A flop is clocked and on a scan chain already. ``D`` is wired as a
  gate input and ``Q`` takes its new loads beside the chain's next
  ``SCD``. ``RESET_B`` moves from the ``tiehi`` net to the ``clk``
  domain's synchronized reset where the register needs one.
* The changed nets are routed again and the layout is extracted and timed
  in both modes at both corners, as for a release. A spare flop's leaf
  may end up to 200 um from its cluster, so the timing of its clock pin
  must be read from the extracted layout.

The spare instances keep their names through such a change, so the
sign-off's frozen-netlist check can except them by the pattern
``spare_*``.

9.4 Scan
--------

Every spare flop is on a scan chain, as every register of the block is.
The ECO stage stitches each one, and each new register of release 1.1,
into the chain of the nearest ``clk`` flop of release 1.0, just ahead of
it. Chains 0 to 6 grow by 92 flops in all, and the new chain lengths are
in the ECO stage's ``scan_chains.rpt`` (section 7). In shift a spare flop
shifts like any other. In the functional mode it loads its ``D``, which
is tied low.

9.5 Spares after release 1.2
----------------------------

Release 1.2 takes 18 spares from clusters c05, c27, c30, c33 and c43 for
its scan interrupt (specification, section 10.2), and 670 gates and flops
are left for later changes. The count of each cell is given below.

======================  =========  ===================  ====
Cell                    Placed     Used in release 1.2  Left
======================  =========  ===================  ====
``sg13g2_inv_1``        142        4                    138
``sg13g2_nand2_1``      142        2                    140
``sg13g2_nor2_1``       142        1                    141
``sg13g2_and2_1``       71         3                    68
``sg13g2_or2_1``        71         3                    68
``sg13g2_mux2_1``       71         3                    68
``sg13g2_sdfrbpq_1``    49         2                    47
======================  =========  ===================  ====

The used spares keep their names. Clusters c30 and c43 have no flop left,
and c30 keeps one inverter, one NAND2 and two NOR2 gates. Tie cells whose
nets lost every load keep their place and their net, which has no wire.

10. Release 1.3
===============

Release 1.3 replaced release 1.2 at the chip, and release 1.3.1
replaces it (section 11). It is a new layout of the
same function, register map and ``ID`` value, with 28 clock gates where
release 1.2 has five, and it draws 146.3 mW over the sustained workload's
decode window against release 1.2's 190.9 mW, and 44.7 mW averaged over
the whole workload run against 82.6 mW (runs R29, R32 and R33). Its views
are built by ``make views`` into ``build/flow/views_1_3/`` (section 1
names them), and release 1.2's stay in ``build/flow/views/`` when built
with ``RELEASE=1.2``.

10.1 What stays
---------------

The items below are release 1.2's, byte for byte in the abstract and the
DEF, as ``make check-dropin`` holds them (``scripts/check_dropin.py``
against ``release/1.2/snipefly.lef`` and ``release/1.2/dropin_reference.txt``).

* The outline, 2,631.36 x 2,400.30 um, and the core.
* Every pin: name, direction, use, layer and shapes, on the same edges.
* The eleven SRAMs, at the same places and orientations.
* The supply grid from Metal1 to TopMetal1, and the 102 TopMetal1 pin
  shapes of each rail on which the chip's feed points land, so section 3.1
  holds unchanged.
* The port budgets of section 4.1, the feed-through of section 6, and
  release 1.2's resets and firmware rules, which release 1.4 changes
  (section 12.2).

The abstract's cover obstructions are the same, and the antenna figures
of 425 of its 430 pins differ, since the wires inside changed. The chip's
antenna check must read release 1.3's abstract.

10.2 What changes
-----------------

The items below change, and the chip must take them from release 1.3's
views.

=================================  =====================  =====================
Item                               Release 1.2            Release 1.3
=================================  =====================  =====================
``clk`` latency, slow, sign-off    1.760 ns               1.956 ns
``clk`` skew, slow, sign-off       0.194 ns               0.201 ns
Power, decode window, typical      190.9 mW               146.3 mW
Power, whole workload run          82.6 mW                44.7 mW
Supply current per rail, window    159 mA                 122 mA
Static IR drop, all pins           0.17%, whole run       0.24% (2.82 mV), window
Spare cells                        670 left (section 9)   none
Scan chains                        8, see section 7       8, see below
=================================  =====================  =====================

The clock arrives about 0.2 ns later than in release 1.2, so the chip's
clock balance must be redone with release 1.3's timing views. The own
clock report on the extracted layout gives the figures below (run R34).

===========  ======  =======================  =========  ========
Clock        Corner  Min / mean / max (ns)    Skew (ns)  Levels
===========  ======  =======================  =========  ========
``clk``      slow    1.966 / 2.081 / 2.201    0.235      15
``clk``      fast    0.821 / 0.874 / 0.937    0.116      15
``reg_clk``  slow    0.548 / 0.551 / 0.554    0.006      8
``reg_clk``  fast    0.226 / 0.234 / 0.237    0.010      8
===========  ======  =======================  =========  ========

The slow corner's latest arrival misses the block's target of 2.0 ns
(runs R34 and R35). Each SRAM clock pin leads its capture flops by 0.417
to 0.575 ns at the slow corner, inside the block.

Release 1.3 was laid out from its RTL, not from release 1.2's layout, so
it carries none of release 1.2's spare cells, and a later change can't be
made in the metal layers alone. Its eight chains were stitched by
location after placement (the flow's ``scan_chains.rpt``), seven of 1,656
or 1,657 ``clk`` flops and one of 96 ``reg_clk`` flops, with the same
ports as in section 7. All 28 gates pass the clock while ``scan_en`` is
high, so the test rules of section 7 hold.

The sign-off command takes release 1.3's power, and with it the static IR
drop, over the decode window, which is the block's heaviest sustained
load. The chip's grid should be sized for the window's current. Fed only at the chip's
straps of section 3.1, release 1.3 drops 0.236% on ``VDD`` and 0.214% on
``VSS`` at the window's power, and its worst segment carries 50.3% of its
DC electromigration limit (run R34).

11. Release 1.3.1
=================

Release 1.3.1 replaces release 1.3 at the chip. It is a new layout of
release 1.3's RTL and synthesis, with the same function, register map
and ``ID`` value, so software can't tell the two apart by ``ID``. Its
clock tree meets the block's insertion target, which release 1.3 missed,
and it carries spare cells again. Its views are built by ``make views``
into ``build/flow/views_1_3_1/`` (section 1 names them). Release 1.3's
stay in ``build/flow/views_1_3/`` when built with ``RELEASE=1.3``.

11.1 What stays
---------------

The outline, the pins, the eleven SRAMs and the supply grid are release
1.2's, as for release 1.3 (section 10.1), and ``make check-dropin`` holds
release 1.3.1's abstract and DEF to them. The feed points of section 3.1,
the port budgets and the firmware rules hold unchanged. The antenna
figures of the abstract's pins differ from release 1.3's, so the chip's
antenna check must read release 1.3.1's abstract.

11.2 What changes
-----------------

The items below change against release 1.3, and the chip must take them
from release 1.3.1's views.

=================================  =====================  =====================
Item                               Release 1.3            Release 1.3.1
=================================  =====================  =====================
``clk`` latency, slow, sign-off    1.956 ns               1.740 ns
``clk`` skew, slow, sign-off       0.201 ns               0.234 ns
``clk`` insertion, own report      2.201 ns               1.935 ns
Power, decode window, typical      146.3 mW               148.7 mW
Power, whole workload run          44.7 mW                47.1 mW
Spare cells                        none                   1,106 in 79 clusters
Scan chains 0 to 6                 1,656 or 1,657 flops   1,664 to 1,672 flops
=================================  =====================  =====================

The own clock report on the extracted layout gives the figures below
(run R36).

===========  ======  =======================  =========  ========
Clock        Corner  Min / mean / max (ns)    Skew (ns)  Levels
===========  ======  =======================  =========  ========
``clk``      slow    1.704 / 1.824 / 1.935    0.231      12
``clk``      fast    0.736 / 0.804 / 0.862    0.126      12
``reg_clk``  slow    0.549 / 0.553 / 0.558    0.009      8
===========  ======  =======================  =========  ========

The ``clk`` tree arrives about 0.26 ns earlier at its latest register
than release 1.3's, so the chip's clock balance must be redone with
release 1.3.1's timing views. Each SRAM clock pin leads its capture flops
by 0.340 to 0.586 ns at the slow corner, inside the block. The ``buf_16``
hubs and the spare flops draw 2.4 mW more than release 1.3 over the whole
run (runs R33 and R38).

11.3 Spare cells
----------------

Release 1.3.1 carries 79 clusters of release 1.1's mix (section 9), 1,106
cells in all: two inverters, two NAND2, two NOR2, one AND2, one OR2, one
MUX2, one scan flop (``sg13g2_sdfrbpq_1``) and four tie cells each. Every
logic cell lies within 300 um of a cluster centre (``make spare-reach``),
and the placement keeps every centre 15 um clear of the macros. The names and the use in a
metal-only change are those of sections 9.1 and 9.3, with the differences
below.

* The clusters were placed by the clock stage, ahead of the tree, so every
  spare flop takes ``clk`` from a tap of the tree and is timed and
  balanced with the registers. No leaf has to be found for it.
* Every spare flop is on a scan chain, stitched just ahead of its nearest
  ``clk`` flop, so every register of the block is scanned, as section 9.4
  gives for release 1.1. A change that takes a spare flop keeps its scan
  input, scan enable and output in the chain. The chains' new lengths are
  in the flow's ``scan_chains.rpt``.
* The spare cells stand in the routed utilization.

The clusters are listed below with their centres and the unit that holds
most of the named logic round them. The table is written by
``scripts/spares_table.py`` from the report that ``flow/spares.tcl``
writes in release 1.3.1's clock stage (``make spares-table``).

=======  =======  =======  ===================
Cluster  x (um)   y (um)   Unit
=======  =======  =======  ===================
c01      1,500.2  760.2    group 0
c02      1,340.2  1,940.2  group 1
c03      1,960.2  1,180.2  group 2
c04      1,840.2  2,000.2  group 3
c05      280.2    1,260.2  register port
c06      980.2    1,280.2  register file
c07      500.2    480.2    sequencer
c08      1,320.2  180.2    spine
c09      1,320.2  460.2    spine
c10      1,320.2  760.2    spine
c11      1,320.2  1,060.2  spine
c12      1,320.2  1,340.2  spine
c13      1,320.2  1,640.2  spine
c14      1,320.2  2,220.2  spine
c15      220.2    1,900.2  delta
c16      2,340.2  340.2    raw bank capture, 1
c17      2,360.2  1,580.2  bank capture, 6
c18      280.2    1,600.2  bank capture, 3
c19      2,360.2  800.2    bank capture, 5
c20      2,360.2  2,340.2  none named
c21      2,380.2  1,300.2  group 2
c22      2,340.2  1,840.2  group 2
c23      280.2    240.2    raw bank capture, 0
c24      660.2    2,000.2  delta
c25      1,720.2  460.2    group 0
c26      840.2    300.2    measurement buffer
c27      660.2    1,140.2  register file
c28      1,700.2  1,440.2  group 3
c29      880.2    2,120.2  delta
c30      940.2    920.2    register file
c31      920.2    1,740.2  register file
c32      60.2     460.2    none named
c33      2,020.2  380.2    measurement buffer
c34      2,340.2  1,040.2  group 2
c35      1,680.2  200.2    measurement buffer
c36      280.2    1,040.2  register port
c37      1,760.2  920.2    group 2
c38      2,360.2  520.2    none named
c39      2,340.2  2,040.2  group 2
c40      280.2    2,160.2  base
c41      1,800.2  1,720.2  group 3
c42      1,000.2  280.2    measurement buffer
c43      760.2    1,580.2  bank capture, 2
c44      840.2    680.2    group 0
c45      1,040.2  2,100.2  delta
c46      1,900.2  780.2    bank capture, 4
c47      2,060.2  2,140.2  group 3
c48      1,480.2  1,140.2  group 2
c49      2,360.2  240.2    raw bank capture, 1
c50      1,540.2  2,100.2  group 1
c51      460.2    800.2    bank capture, 1
c52      1,900.2  1,600.2  bank capture, 7
c53      2,380.2  1,200.2  group 2
c54      2,340.2  1,940.2  group 2
c55      2,400.2  2,180.2  none named
c56      1,120.2  1,660.2  register file
c57      1,020.2  660.2    measurement buffer
c58      280.2    1,120.2  register port
c59      1,800.2  2,260.2  group 3
c60      1,540.2  1,780.2  group 1
c61      960.2    60.2     raw writer
c62      540.2    1,340.2  register file
c63      900.2    2,340.2  delta
c64      1,880.2  1,880.2  group 3
c65      280.2    1,320.2  register port
c66      280.2    2,040.2  delta
c67      480.2    2,000.2  delta
c68      2,040.2  1,220.2  group 2
c69      580.2    420.2    measurement buffer
c70      2,340.2  440.2    none named
c71      1,460.2  200.2    measurement buffer
c72      1,280.2  1,520.2  register file
c73      1,080.2  1,040.2  register file
c74      60.2     1,580.2  bank capture, 2
c75      1,680.2  540.2    group 0
c76      60.2     780.2    bank capture, 1
c77      2,360.2  1,600.2  bank capture, 7
c78      2,340.2  1,140.2  group 2
c79      2,360.2  780.2    bank capture, 4
=======  =======  =======  ===================

12. Release 1.4
===============

Release 1.4 replaces release 1.3.1 at the chip. Its RTL mends the register
port's report of an aborted access and the way each reset reaches the
registers (specification, section 13), and it is a new layout of that RTL
by release 1.3.1's flow. Its register map and ``ID`` value are release
1.3's, so software can't tell it apart by ``ID``. Its views are built by
``make views`` into ``build/flow/views_1_4/``. Release 1.3.1's stay in
``build/flow/views_1_3_1/`` when built with ``RELEASE=1.3.1``.

12.1 What stays
---------------

The outline, the pins, the eleven SRAMs and the supply grid are release
1.2's, and ``make check-dropin`` holds release 1.4's abstract and DEF to
them. The feed points of section 3.1 and the port budgets hold unchanged.
The antenna figures of the abstract's pins differ from release 1.3.1's,
so the chip's antenna check must read release 1.4's abstract.

12.2 What changes
-----------------

The behaviour at the ports changes as below, each given in full in the
block interface.

* Each reset acts on the block's registers from the second edge of their
  clock after the input falls, and only ``afe_ready``, ``dlt_valid``,
  ``ft_out_valid``, ``rp_ack`` and ``rp_irq`` go low at once (section 5).
  The chip's reset must therefore stay low for at least four ``reg_clk``
  periods, as before, and a pulse below that length is not allowed.
* A register access takes two ``reg_clk`` cycles more, since the port
  passes a request to the ``clk`` domain two edges after it takes it. The
  bound of 40 ``reg_clk`` cycles holds.
* ``STATUS.PORT_ABORT`` is set by the access after an abort even when that
  access writes 1 to it, and a pending report survives a reset of the port
  alone. Firmware that clears ``STATUS`` with all ones as the first access
  after a reset still sees the abort (section 8).

The figures below change against release 1.3.1, and the chip must take
them from release 1.4's views.

=================================  =====================  =====================
Item                               Release 1.3.1          Release 1.4
=================================  =====================  =====================
``clk`` latency, slow, sign-off    1.740 ns               1.731 ns
``clk`` skew, slow, sign-off       0.234 ns               0.169 ns
``clk`` insertion, own report      1.935 ns               1.896 ns
Power, decode window, typical      148.7 mW               148.6 mW
Power, whole workload run          47.1 mW                42.6 mW
Spare cells                        1,106 in 79 clusters   1,134 in 81 clusters
Scan chains 0 to 6                 1,664 to 1,672 flops   1,664 to 1,672 flops
Scan chain 7 (``reg_clk``)         96 flops               98 flops
=================================  =====================  =====================

The own clock report on the extracted layout gives the figures below
(run R43). The sign-off figures are those of run R42.

===========  ======  =======================  =========  ========
Clock        Corner  Min / mean / max (ns)    Skew (ns)  Levels
===========  ======  =======================  =========  ========
``clk``      slow    1.730 / 1.820 / 1.896    0.165      13
``clk``      fast    0.759 / 0.803 / 0.874    0.115      13
``reg_clk``  slow    0.495 / 0.502 / 0.506    0.011      6
===========  ======  =======================  =========  ========

Each SRAM clock pin leads its capture flops by 0.434 to 0.513 ns at the
slow corner, inside the block.

12.3 Spare cells
----------------

Release 1.4 carries 81 clusters of release 1.1's mix, 1,134 cells, placed
and scanned as release 1.3.1's are (section 11.3). The table below gives
each cluster's centre and the unit whose logic lies nearest, as ``make
spares-table`` writes it from the clock stage's report.

=======  =======  =======  ===================
Cluster  x (um)   y (um)   Unit
=======  =======  =======  ===================
c01      1,160.2  1,340.2  group 0
c02      1,260.2  1,880.2  group 1
c03      1,840.2  1,200.2  group 2
c04      1,840.2  1,980.2  group 3
c05      280.2    1,200.2  register port
c06      780.2    520.2    register file
c07      1,100.2  300.2    sequencer
c08      1,320.2  180.2    spine
c09      1,320.2  460.2    spine
c10      1,320.2  760.2    spine
c11      1,320.2  1,060.2  spine
c12      1,320.2  1,340.2  spine
c13      1,320.2  1,640.2  spine
c14      1,320.2  2,220.2  spine
c15      320.2    2,080.2  delta
c16      2,340.2  340.2    measurement buffer
c17      2,360.2  1,580.2  bank capture, 6
c18      280.2    800.2    bank capture, 1
c19      2,360.2  800.2    bank capture, 5
c20      2,380.2  2,320.2  none named
c21      2,360.2  1,040.2  group 2
c22      2,340.2  1,840.2  group 3
c23      1,760.2  400.2    measurement buffer
c24      840.2    2,100.2  delta
c25      860.2    1,120.2  group 0
c26      1,660.2  1,480.2  group 2
c27      940.2    1,720.2  group 0
c28      2,340.2  1,340.2  group 2
c29      780.2    240.2    register file
c30      300.2    1,840.2  delta
c31      1,720.2  920.2    group 2
c32      1,900.2  2,260.2  group 3
c33      620.2    1,260.2  register file
c34      2,060.2  440.2    none named
c35      1,620.2  280.2    measurement buffer
c36      2,400.2  500.2    measurement buffer
c37      2,340.2  2,040.2  group 3
c38      1,800.2  1,720.2  group 3
c39      280.2    520.2    register file
c40      1,020.2  2,160.2  delta
c41      840.2    1,480.2  coefficient store
c42      1,820.2  780.2    group 2
c43      300.2    1,040.2  register port
c44      580.2    2,000.2  delta
c45      1,100.2  840.2    register file
c46      280.2    1,320.2  register port
c47      1,560.2  1,980.2  group 1
c48      660.2    800.2    bank capture, 1
c49      1,480.2  640.2    measurement buffer
c50      420.2    360.2    register file
c51      1,760.2  220.2    measurement buffer
c52      2,360.2  240.2    raw bank capture, 1
c53      60.2     2,000.2  delta
c54      480.2    1,600.2  bank capture, 3
c55      1,540.2  2,200.2  group 1
c56      1,900.2  1,600.2  bank capture, 7
c57      2,340.2  1,940.2  group 3
c58      2,340.2  2,140.2  group 3
c59      2,000.2  1,180.2  group 2
c60      1,460.2  1,160.2  group 0
c61      920.2    2,340.2  none named
c62      60.2     240.2    raw bank capture, 0
c63      1,360.2  120.2    feed-through
c64      2,060.2  2,060.2  group 2
c65      560.2    1,860.2  delta
c66      2,460.2  1,160.2  group 2
c67      280.2    1,120.2  register port
c68      920.2    60.2     raw writer
c69      960.2    600.2    register file
c70      1,880.2  780.2    bank capture, 4
c71      960.2    1,480.2  group 0
c72      2,340.2  2,240.2  none named
c73      1,320.2  1,700.2  group 1
c74      280.2    1,220.2  register port
c75      1,900.2  2,340.2  group 3
c76      440.2    1,040.2  coefficient store
c77      60.2     1,580.2  bank capture, 2
c78      1,760.2  1,840.2  group 3
c79      2,360.2  1,600.2  bank capture, 7
c80      60.2     780.2    bank capture, 0
c81      2,360.2  780.2    bank capture, 4
=======  =======  =======  ===================
