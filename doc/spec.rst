..
   ==========================================================================
   spec.rst : Snipefly-TDEC block specification
   ==========================================================================

=================================
Snipefly-TDEC block specification
=================================

1. Design
=========

Snipefly-TDEC decodes one mutual-capacitance scan of a foldable touch panel.
The analog front end (AFE) drives up to 48 transmit lines with phase-coded or
partial-drive patterns and samples up to 40 receive lines. For each receive
line r the block forms

    x_r = C_s m_r

where m_r holds the line's 48 samples gathered in the scan's step order and
C_s is the 48 x 48 least-squares inverse of pattern set s, precomputed by
firmware and held in signed 16-bit fixed point. The results are rounded,
shifted and saturated to 16 bits, compared with a per-node baseline, and sent
to the MCU as deltas. The baseline tracks slow drift below a programmed
threshold.

The block is one flat level, ``snipefly``, on IHP SG13G2. It is closed at
130 MHz at the slow corner (1.08 V, 125 C). The size parameter ``GROUPS``
(G) is the number of output groups; it is 4, and 2 to 4 are accepted. At
G = 4 the block holds eleven 512 x 64 single-port SRAMs
(RM_IHPSG13_1P_512x64_c2_bm_bist).

The ports, streams, registers, conflict rules and resets are specified in the
Snipefly-TDEC block interface. This document gives the structure, the clocks,
the floorplan and the budgets derived from them.

2. Structure
============

2.1 Units
---------

The block is built from the units below, one module each.

==============================  =======================  ==========================================================
Unit                            Module                   Function
==============================  =======================  ==========================================================
Raw-frame writer                ``sf_raw_writer``        AFE stream into raw banks 0 and 1, ping-pong by scan
Coefficient store               ``sf_coef_store``        2G banks of four coefficients a word, port window
Measurement buffer              ``sf_meas_buffer``       ping-pong 2 x 48 x 16-bit flop buffer and its loader
Crossbar                        ``sf_crossbar``          8 taps a cycle gathered by the step-order table
Multiply-reduce group (x G)     ``sf_mac_group``         8 signed 16 x 16 multipliers, adder tree, 40-bit accumulator
Baseline and delta              ``sf_delta``             baseline subtract and update, delta queue
Sequencer                       ``sf_sequencer``         scan queue, line and pass loops, throughput counters
Registers                       ``sf_regs``              register file, step-order tables, status
Register port                   ``sf_reg_port``          ``reg_clk`` handshake and the crossing to ``clk``
Feed-through                    ``sf_feedthrough``       97 bits, two ``clk`` stages
Wrappers                        ``sf_sram``,             SRAM with its read-data register, clock gate,
                                ``sf_clock_gate``,       synchronizers
                                ``sf_sync``
==============================  =======================  ==========================================================

2.2 Array schedule
------------------

Each array cycle multiplies 8 taps by 8 G coefficients. Group g computes
outputs i = p G + g in passes p = 0 to 48 / G - 1, and each pass takes six
cycles (c = 0 to 5) over taps j = 8c to 8c + 7. At G = 4 the four groups
complete one 64-bit delta word every six cycles, a receive line takes 72
cycles and a scan takes

    48 x 40 x 48 / (8 G) = 11,520 / G cycles      (2,880 at G = 4)

Group g reads coefficient banks 2g and 2g + 1, which hold taps 8c to 8c + 3
and 8c + 4 to 8c + 7 of the group's output. One set fills W = 288 / G words
of each bank, so a 512-word bank holds MAX_SETS sets as the table below shows.

=====  =========  ================  ==========
G      W (words)  Decode (cycles)   MAX_SETS
=====  =========  ================  ==========
4      72         2,880             7
3      96         3,840             5
2      144        5,760             3
=====  =========  ================  ==========

2.3 Decode pipeline
-------------------

The decode pipeline is listed below. Three latencies are fixed by the
architecture and are marked.

=========  ===========================================================================
Cycle      Work
=========  ===========================================================================
C0         sequencer registers the coefficient word address of every bank and the tap indices
C1         SRAM read; read data is captured in flops beside the macro
C2         coefficients move to the group's operand register; taps gathered and broadcast
           to every group's tap register (fixed: one cycle)
C3, C4     multiply, products kept in carry-save form
C5         reduce eight products to one sum
C6         40-bit accumulate (fixed: one cycle)
C7         round half up, shift by the set's shift, saturate to 16 bits
C8 to C10  baseline subtract, threshold compare, baseline write-back, delta queue
=========  ===========================================================================

The loader fills the idle half of the measurement buffer with 48 raw-bank
reads during the 72 cycles of the line before, and fetches the first line of
the next queued scan during the last line of the current one. The array
therefore runs from scan to scan without a gap. The sequencer starts a pass
only while the delta queue has room for every word in flight, so
backpressure on ``dlt_ready`` pauses the issue and never a pipeline stage.

2.4 Memories
------------

All eleven SRAMs are instantiated through ``sf_sram`` with ``A_DLY`` tied to
1 and the BIST inputs tied off. Their use is given below.

=========================  ==============  =======================================================
Instance                   Use             Access
=========================  ==============  =======================================================
``u_raw0``, ``u_raw1``     raw frames      AFE writes one bank while the loader reads the other
``gen_coef[k].u_coef``     coefficients    read every array cycle (k = 0 to 2G - 1), written
                                           through the port window
``u_base``                 baselines       read and written once each every six cycles
=========================  ==============  =======================================================

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The two clocks are asynchronous, and each may run at any period that the
block interface, section 1, allows. The register file, the tables and all
SRAM traffic are in the ``clk`` domain. The ``reg_clk`` domain holds only the
port handshake and its held request. Their constraints, at the shortest
periods, are listed below.

===========  ===========  ==========  ===========  ===============  ==============
Clock        Port         Functional  Scan shift   Setup uncert.    Hold uncert.
===========  ===========  ==========  ===========  ===============  ==============
``clk``      ``clk``      7.692 ns    40 ns        0.231 ns         0.05 ns
``reg_clk``  ``reg_clk``  20 ns       40 ns        0.6 ns           0.05 ns
===========  ===========  ==========  ===========  ===============  ==============

In scan shift the setup uncertainty of both clocks is 1.2 ns (3% of 40 ns).
Timing is checked with 5% derates, early and late, on cells and nets.

3.2 Crossings
-------------

Requests cross from ``reg_clk`` to ``clk`` by a toggle and a two-stage
synchronizer, with the request fields held stable from before the toggle
until the acknowledge. The acknowledge toggle and the held read data return
the same way. ``rp_irq`` and the level that tells the port the ``clk``
domain is out of reset cross by two-stage synchronizers. Every crossing is
bounded by ``set_max_delay -ignore_clock_latency`` of one core period
(7.692 ns) and has no hold check.

3.3 Resets
----------

Each domain has its own reset input, which passes a two-stage synchronizer in
its domain for its assertion and for its release, so the domain's registers
take and leave the reset at clock edges. Only the outputs that must be low
during a reset take it at once. The crossing registers are cleared only
while both resets are low, so a reset of one domain never clears a register
of the other domain and can never raise a strobe there. The port learns of a
``clk`` reset through a synchronizer, and a request that the ``clk`` domain
has not answered by then is acknowledged without confirmation. The behaviour
of each reset and its minimum length are given in the block interface,
section 6.

3.4 Modes
---------

There are two modes. In ``func`` the block runs at the clocks above with
``test_mode`` and ``scan_en`` low. In ``shift`` both clocks run at 25 MHz,
``test_mode`` and ``scan_en`` are high, and the chains are shifted. The
sign-off timing of ``shift`` holds ``scan_en`` high, because an input timed
against both asynchronous clocks gives a path into the other domain that
the one-period crossing bound can't hold. Its buffer tree is timed apart,
as an input of each clock at 40% of the shift period on that clock's own
registers, with the slew, capacitance and fanout limits. Every
register is a scan flop. Eight chains are stitched after placement: seven for
``clk`` and one for ``reg_clk``. No chain ends on a synchronizer's first
stage.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``sf_clock_gate``, one for
each output group and one for the measurement buffer and crossbar. Their test
input is ``scan_en``, so they pass the clock in shift.

3.5 Clock tree
--------------

``clk`` enters on the south edge in the middle of the spine and clocks
11,553 registers and the 11 SRAM macros. Five clock gates
(``sg13g2_slgcp_1``) sit in the network: ``u_buffer_gate`` with 1,585
registers and the four group gates with 1,073 each. The other 5,676
registers are free. ``flow/clock_tree.tcl`` builds every level down to the
taps before the tree builder runs, and the builder makes only the leaf
trees below the taps. The SRAM clock pins are then moved up their branch
by ``flow/sram_clocks.tcl``.

The levels from the port down to a register are listed below for both
kinds of branch. A repeater is added on any wire longer than 700 um, and
pads stand above the taps that would otherwise arrive early.

=====  =======================  =======================  ======  ==================
Level  Free branch              Gated branch             Fanout  Wire driven (um)
=====  =======================  =======================  ======  ==================
1      root buffer at the port  same                     1       50
2      trunk repeater           same                     2       590
3      centre hub, one of two   same                     4       up to 650 each
4      column or spine hub      clock gate               8, 1    up to 700, 8
5      hub                      gate hub                 2 to 8  up to 700
6      hub                      hub                      2 to 8  up to 700
7      pads, if any             pads, if any             1       none
8      tap                      tap                      1 to 3  to the leaf tree
9-10   leaf tree                leaf tree                8       within 200
=====  =======================  =======================  ======  ==================

Each hub splits its heads into a power of two of parts, eight at most,
across the axis that leaves the shorter routes below the two new hubs. A
hub over one strip stands among its taps, and a hub over several strips
stands at the spine's edge, where the routes into the strips part. A wire
out of a strip runs along the strip to the spine before it turns, so no
repeater lands on a macro.

The gates are moved from where placement left them. Each stands on a
plain wire of at most 600 um from the centre hubs, at the point from which
its farthest tap is nearest, and drives one hub beside it. The gate and
its hub take the place of the column hub and one hub level of a free
branch.

3.5.1 Cells and spacing
~~~~~~~~~~~~~~~~~~~~~~~

The cells and wires of the tree are given below.

==================  ===================  ==========================================
Element             Cell                 Rule
==================  ===================  ==========================================
Root, trunk, hubs   ``sg13g2_buf_16``    a repeater every 700 um at most
Clock gates         ``sg13g2_slgcp_1``   at most 600 um from the centre hubs
Taps                ``sg13g2_buf_8``     64 sinks and 200 um span at most
Leaf buffers        ``sg13g2_buf_8``     8 sinks, under a tap the builder left
Pads                ``sg13g2_buf_4``     ``sg13g2_buf_8`` where an SRAM pin hangs
Trunk and hub nets  Metal3 to Metal5     double width and double spacing
==================  ===================  ==========================================

Liberty limits every net to a fanout of 8, clock nets included, so no hub
drives more than eight loads. The centre is split into two hubs of four
side by side, because one hub with all eight wires is about 0.05 ns
slower. The tree builder gets ``-sink_clustering_size 8`` and
``-distance_between_buffers 160`` below each tap.

3.5.2 Delay per level
~~~~~~~~~~~~~~~~~~~~~

The stage delays below were measured at the slow corner (1.08 V, 125 C)
on the final layout of run R10, once from the placement estimates that the clock
stage uses and once from the extracted parasitics. A stage is the wire
into a cell and the cell itself, averaged over every cell of its kind.

==================  ===  ======  =========  ========  =========
Stage               n    Fanout  Wire (um)  Estimate  Extracted
==================  ===  ======  =========  ========  =========
Root buffer         1    1       50         0.166     0.165
Trunk repeater      1    2       590        0.251     0.158
Centre hub          2    4       580        0.310     0.210
Repeater            29   1       480        0.343     0.224
Free hub            99   2.9     310        0.224     0.174
Gate hub            45   6.3     360        0.298     0.227
Clock gate          5    1       500        0.362     0.280
Tap                 436  1.7     20         0.132     0.130
Leaf buffer         66   5.6     30         0.120     0.120
Pad                 714  1       75         0.150     0.144
==================  ===  ======  =========  ========  =========

A repeated branch costs about 0.47 ns/mm extracted and 0.72 ns/mm on the
estimates, and the trunk, with a sharp input edge, 0.27 ns/mm extracted.
Most of the difference is wire delay: over 500 um of double-width wire
the estimate gives 0.12 ns where extraction gives 0.03 ns, while the cell
delays come out 10 to 20% above their extracted values. The leaf tree of
the builder adds 0.15 to 0.20 ns below a tap of 30 to 60 sinks in two
inverter levels. The latest register, in the west column, takes 0.53 ns
to the centre hubs, 0.83 ns over the three hub levels below them, 0.27 ns
in two pads and 0.30 ns in the tap and the leaf tree.

3.5.3 Balance
~~~~~~~~~~~~~

The branches are equal by construction only to within the differences of
their wire lengths and fanouts, 0.47 ns on the estimates. Early taps are
padded in one round after the builder has run. A tap is compared by its
expected extracted latency, which is 0.87 times the sum of the estimated
cell delays from the port to the tap input, plus the estimated delay from
the tap input to its registers. Over 436 taps the extracted arrival at
the tap inputs follows that sum with a standard deviation of 0.017 ns,
against 0.04 ns for the plain estimated arrival, whose wire delays carry
most of the error. Each pad counts for 0.138 ns. A second round is never
run, because it would count the pads at their estimate again.

The tree builder would otherwise delay a whole leaf tree, by
up to 0.27 ns, to spare hold buffers on a few paths into it, and every
other tap would then be padded up to that tree. The flow turns
that off, and hold repair takes those paths instead. The builder also
leaves a tap of 10 to 18 sinks without a tree, so such a tap gets leaf
buffers of eight sinks each before the balance.

3.5.4 SRAM clock advance
~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM clock pin joins the input of the tap that holds most of its
capture flops, and ``advance_sram_clocks`` then moves it up one cell at a
time until it leads the mean of its capture flops by 0.4 to 0.6 ns at the
slow corner. The pads of a tap that carries an SRAM pin are
``sg13g2_buf_8``, because the pin hangs a few hundred microns of wire on
the pad that it lands on.

4. Floorplan
============

4.1 Outline
-----------

The outline follows from the cell area as routed at 56% utilization, with
a width to height ratio of 1.1. Placement repair, the clock tree and hold
buffers add to the area that synthesis gives. The core is sized for the
synthesized area, with every register counted as a scan flop, times the
growth measured on this design. With the stock clock tree that growth was
1.084 (run R08), and with the clock tree of section 3.5 it is 1.115 (run
R10: 1,713,808 um2 routed against 1,536,554 um2). The derivation is given
below, with the run that gave each figure.

==============================  =====================  ======
Item                            Value                  Run
==============================  =====================  ======
Standard cells, synthesized     1,536,554 um2          R11
Growth to routed                1.115                  R10
Standard cells, routed          1,713,257 um2 planned  R11
SRAMs                           1,651,126 um2          R11
Core at 56%                     6.015 mm2              R11
Core, W x H                     2,570.9 x 2,339.8 um   R11
Die, W x H                      2,631.4 x 2,400.3 um   R11
Outline                         6.316 mm2              R11
Utilization, routed             55.86%                 R11
==============================  =====================  ======

The die adds a core margin of 30 um on each side, which leaves a vertical
routing channel along the macro columns, because the SRAMs block every
vertical layer. The outline must lie between 6.10 and 6.35 mm2, about one
point of utilization either way, and the routed utilization within one
point of 56%.

4.2 Macro placement
-------------------

The SRAMs stand in two columns against the west and east core edges and
leave a spine about 1,000 um wide in the middle. Every SRAM pin is on the
macro's bottom edge. Coefficient banks face each other in pairs across a pin
channel of 50 to 80 um (the lower bank mirrored about the x axis, the upper
one unrotated), and the group that reads the pair sits at the channel's
mouth in the spine. The raw banks stand at the south ends of the columns,
beside the raw writer, and the baseline bank at the north end of the west
column, beside the delta unit.

.. code-block:: text

                  north: dlt_*, ft_out_*
     +------------+----------------------+------------+
     | u_base     |  delta unit  ft st.2 |            |
     | coef 3     | group 1      group 3 | coef 7     |
     | == chan == |                      | == chan == |
     | coef 2     |  buffer + crossbar   | coef 6     |
     | coef 1     |     sequencer        | coef 5     |
     | == chan == | group 0      group 2 | == chan == |
     | coef 0     |                      | coef 4     |
     | u_raw0     |  raw writer  ft st.1 | u_raw1     |
     +------------+----------------------+------------+
     west: rp_*   south: afe_*, ft_in_*  east: scan_*

The SRAMs block Metal1 to Metal4 and Metal5 runs horizontally, so no signal
can cross a macro north to south. Everything that runs from south to north
uses the spine, and the feed-through takes a corridor along its east side.
The first feed-through stage is placed within 300 um of the south edge and
the second within 300 um of the north edge.

Placement keeps out of each pin channel beyond the two capture-flop rows and
one spare row beside each bank, so that the channel's tracks serve the
bank's own nets. Each group's 128 operand registers are fenced in a box
240 um deep and 200 um tall at the spine end of its channel, 20 um clear of
the column edge, where the read data leaves the channel. Left free, the
operand registers of groups 0 and 2 settled in the column gaps, and the
read data then ran round a bank along the die-edge ring (run R09).

4.3 Power grid
--------------

The grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps, which are the block's supply pins. The via stack from each rail to
a TopMetal1 strap is two cuts wide. A stack as wide as the 4 um strap took
most of the Metal2 and Metal4 tracks under every strap, and the crossbar's
wires overflowed there (run R09). Over each SRAM, Metal5 straps
cross its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). The strap
pitch over the macros leaves at least 70% of the Metal5 tracks for signals,
because the buses have no other layer there. TopMetal2 is kept for the chip.
Static IR drop must stay within 3% on each rail, and currents within the
technology's DC electromigration limits.

4.4 Spare cells
---------------

Release 1.1 adds clusters of spare cells to the routed layout of release
1.0, so that a later change can be made in the metal layers alone.
``flow/spares.tcl`` creates them inside the ECO stage, after the fill cells
are removed and before the detailed placement with every existing cell
locked, so no existing cell moves. Every spare instance and every new net
is named ``spare_*`` (``spare_c07_nand2_1``, ``spare_c07_lo_1``), which
the sign-off's frozen-netlist check can name by pattern.

Every logic cell must lie within 300 um of a cluster centre. The distance
is Manhattan, between cell centres, along one of the two L-shaped routes
that runs north or south across no macro, because no signal layer crosses
an SRAM in that direction. A cell and its spare are then at most 300 um
apart, so a change with a wire into and out of the spare stays under
600 um, short of the 700 um at which section 3.5 needs a repeater. The
spares must number at least 940, about 1% of the 93,808 cells that
synthesis gives for release 1.0.

Clusters are placed in three steps. The first seven go to the median of
the named cells (mostly registers) of each group, the register port, the
register file and the sequencer. Then one goes every 292 um down the
middle of the spine, where none of those is within 150 um. Last, while any
logic lies farther than 260 um from every cluster, one goes beside the
farthest of it, at the place that brings the most cells within 260 um, and
a cluster of this step that no cell needs is taken out again. A centre
must lie out of every fence and 15 um clear of each macro, in a 60 um
window at most 70% full. The channel rows are allowed, because an unused
spare blocks no routing layer above Metal1. The 40 um between the planned
260 um and the rule's 300 um covers the 20 um bins of the plan and the
spread of a cluster's cells round its centre.

Each cluster holds the cells below. Every gate input and the flop's ``D``
are tied low, and ``RESET_B`` high, each tie cell driving at most eight
pins, the Liberty fanout limit. The gate outputs are left open, and the
flop's output feeds the next flop of its scan chain.

=====================  ========  =======================================
Cell                   Count     Inputs
=====================  ========  =======================================
``sg13g2_inv_1``       2         tied low
``sg13g2_nand2_1``     2         tied low
``sg13g2_nor2_1``      2         tied low
``sg13g2_and2_1``      1         tied low
``sg13g2_or2_1``       1         tied low
``sg13g2_mux2_1``      1         tied low
``sg13g2_sdfrbpq_1``   0 or 1    ``CLK`` on a free ``clk`` leaf net, scan
``sg13g2_tielo``       3         drives the low inputs
``sg13g2_tiehi``       1         drives ``RESET_B``
Total                  13 or 14
=====================  ========  =======================================

The spare flop is ``sg13g2_sdfrbpq_1``, the scan flop of nearly every
register in the block, so that a change that needs a register gets the
same timing and footprint as the registers round it, and every register
stays a scan flop.
Its ``CLK`` joins the nearest leaf net of the ``clk`` tree
(``clknet_leaf_*_clk_free_tap_*``) that reaches the port through no clock
gate and has fewer than eight sinks, so the flop is clocked before any
change. The gates, the tie cells and their nets are ``dont_touch``, and
the flops are left free, because a ``dont_touch`` register stops the
tree builder. A cluster whose nearest free leaf lies more than 200 um
away gets no flop, because such a stub broke the clock slew limit (158 ps
for 150 ps at 287 um, run R14). The ECO stage stitches each spare flop
into the scan chain of the nearest ``clk`` flop (section 9).

The figures below were measured on release 1.1's layout (run R17) by
``make spare-reach`` (``scripts/spare_reach.py``), which fails on a cell
beyond 300 um or on fewer than 940 spares.

======================================  ==============================================
Item                                    Value
======================================  ==============================================
Logic cells, routed                     111,046
Clusters                                71 (7 at units, 7 on the spine, 57 for reach)
Spare cells                             950, 49 of them flops
Worst distance                          272.1 um (``u_feedthrough.ft_stage2_data[45]``)
Mean distance                           138.5 um
Spare cell area                         10,424 um2 (0.17% of the core)
Existing cells moved                    0
Free ``clk`` leaf nets taken            47, for 49 flops
Farthest leaf pin from a centre         167 um
======================================  ==============================================

5. Timing budgets
=================

5.1 SRAM read
-------------

The SRAM read binds the core clock. At the slow corner the clock-to-output
time is 6.4 to 6.6 ns, so the capture flop stands beside the ``A_DOUT``
pins with nothing in between. The budget is derived below.

==================================  ===========
Item                                ns
==================================  ===========
Period                              7.692
Setup uncertainty                   -0.231
Read, 6.48 ns with 5% derate        -6.804
Scan flop setup                     -0.32
Left for wire and skew              0.337
==================================  ===========

The SRAM inputs need 0.85 to 1.05 ns of hold at the slow corner, about
0.5 ns more than a flop's clock-to-output gives. Each SRAM clock pin is
therefore clocked 0.3 to 0.6 ns ahead of its capture flops. The address path
has about 5 ns to spare and pays for the advance.

5.2 Other paths
---------------

The remaining budgets at the slow corner are listed below.

=====================================================  ==========================================
Path                                                   Budget
=====================================================  ==========================================
Capture flop to group operand register (to 1.2 mm)     one cycle
Buffer through crossbar to all groups                  one cycle, mux about 2 ns, wire to 0.8 mm
Feed-through input to stage 1                          7.692 - 0.231 - 3.1 - setup, about 4.05 ns
Stage 1 to stage 2 (about 1.9 mm)                      one cycle
Stage 2 to output                                      7.692 - 0.231 - 3.9 - clock to output, about 3.0 ns
=====================================================  ==========================================

Placed timing, with scan flops, clock gates, derates and uncertainty, must be
within 5% of the period (0.385 ns) before routing is started.

6. Throughput and latency
=========================

6.1 Drain
---------

A scan that finds no other scan queued or decoding at its last sample beat
must leave its last delta word within 11,520 / G + 220 cycles of that beat.
The drain is made up as below, at G = 4 with an idle array.

==================================================  ================
Step                                                Cycles
==================================================  ================
Load line 0 into the buffer (48 reads, 2 latency)   about 52
Decode                                              2,880
Pipeline C0 to C10 and the delta queue              about 14
Total                                               about 2,946
Limit                                               3,100
==================================================  ================

6.2 Lossless scan period
------------------------

A raw bank is freed after the loader's last read of it, during the last line
of its scan. With the next scan's first line fetched during that line, scans
are decoded back to back, and scans that start at least 11,520 / G cycles
apart (header to header) are decoded without loss with ``dlt_ready`` high.
Each register access that reaches a coefficient bank during a scan adds one
cycle to it. A rejected write or an access to a missing bank adds none.

6.3 Coefficient bandwidth
-------------------------

The array reads every coefficient bank on every cycle of a decode, except a
cycle given to a register access. The block counts these cycles
(``COEF_BUSY``) against the cycles from each scan's first to last coefficient
read (``COEF_SPAN``). The sustained workload must show at least 95%.

7. Verification
===============

The reference model is validated before it judges the RTL. It must recover a
synthetic panel, chosen and committed before the model was run, from every
stored set and every step order, to within one LSB. Only then does it write
the testbench's inputs and expected outputs. The testbench is written from
this specification and the block interface, not from the RTL.

The figures that the sign-off command judges are printed by the testbench as
listed below.

===============================  ====================  =============================================
Figure                           Run                   Goal
===============================  ====================  =============================================
``groups``                       every run             G, read from the ``ID`` register
``drain_cycles``                 workload              drain - 11,520 / G at most 220
``coef_busy_pct``                workload              at least 95
``panel_err_lsb``                panel                 at most 1
===============================  ====================  =============================================

The sustained workload sends one sample beat every six cycles (a scan every
2,886 cycles) with ``dlt_ready`` high and the baseline update on, and gives
the activity for power.

8. Status of the RTL
====================

The RTL is frozen at commit 65c4710. A later change to it needs a reason
from a report, a review or a failing test, recorded with the change. The
changes since then are listed below.

=======  ==========================================================  ==================================================
Release  Change                                                      Reason
=======  ==========================================================  ==================================================
1.0      coefficient read-back from the groups' operand registers    global-route overflow of run R06 (run R08)
         (commit a180c34)
1.1      ``STATUS.CLIPPED``, ``IRQ_ENABLE[6]``, ``CLIP_COUNT`` and   change request: firmware tunes each set's
         ``ID.REVISION`` (interface, sections 3.1 and 5.2)           ``SET_SHIFT[s]`` and needs to know when decoded
                                                                     outputs clip
1.2      ``STATUS.DONE``, ``IRQ_ENABLE[7]`` and ``ID.REVISION`` 2    change request: firmware polls ``SCAN_COUNT`` to
         (interface, section 5.2)                                    learn that a scan is decoded and asks for an
                                                                     interrupt, made in the metal layers alone
1.3      23 clock gates on registers that load through an enable     power: 66.5 mW of the 82.6 mW is clock network
         (section 11), with function, registers and ``ID`` as 1.2's  (runs R26 and R29)
1.4      the register port's report of an aborted access, and both   faults 1 to 4 of section 13.1
         edges of each reset through the domain's synchronizer
         (section 13)
=======  ==========================================================  ==================================================

Release 1.0 keeps its own copy of the RTL in ``release/1.0/rtl``, from which
its layout is rebuilt. Release 1.1 is made from that layout by a functional
ECO (section 9), not by a new layout from the RTL. Release 1.2's RTL and
testbench are release 1.1's with ``eco/release_1_2.patch`` applied to a
copy under ``build/``, and its layout is made from release 1.1's by a
metal-only ECO (section 10). Release 1.3's RTL, in ``release/1.3/rtl``, is
release 1.2's patched copy with the clock gates of section 11, and its
layout is made anew from its own synthesis. Release 1.3.1 lays out that
RTL unchanged (section 12). Release 1.4's RTL, in ``release/1.4/rtl``, is
release 1.3's with the changes of section 13, and its layout is made anew
from its own synthesis.

The block is one flat level, so timing across a hierarchy of hardened
partitions does not apply. Its timing is judged flat by the sign-off
command, with the SRAMs by their Liberty views.

9. Functional ECO
=================

9.1 Method
----------

Release 1.1 is made from release 1.0's routed layout, which one command
rebuilds from ``release/1.0/rtl`` by the flow of sections 3 and 4. The
changed RTL is synthesized by the same script, and ``flow/eco_patch.py``
compares the two syntheses register by register. An input of a register,
a macro or an output port has changed when its logic gives other values
over 16,384 random patterns driven from the registers, ports and macro
outputs, or when a new register reaches it. The values of random patterns
can miss a change that shows only under a rare condition, such as one
register address, so the reach of the new registers is taken as well, and
the final netlist is proved equal to the RTL.

For each changed input the cone of the new synthesis is copied into
release 1.0's final netlist, down to registers, macros and ports, and
down to any net of the routed design that carries the same values. Of
several such nets the branch that the input's old logic read is taken, so
that new gates sit where the old ones did. Gates that drive nothing
afterwards are removed. New registers take the scan twin of their
synthesized flop.

``flow/eco_function.tcl`` applies the patch to release 1.0's final
database in a flow variant of its own, in the order below. Every start
cell stays locked throughout, because the legalizer and the router
otherwise shift a few of them by a site.

==========================  ==================================================================
Step                        Action
==========================  ==================================================================
Netlist                     new nets and cells, rewired pins, dead gates removed
Placement                   each new cell at the mean of the cells that it meets, moved off any
                            macro that the mean falls on, then legalized
Clock                       each new register on the nearest leaf of its clock under fanout 8
Spares                      the clusters of section 4.4
Scan                        new and spare flops stitched ahead of the nearest ``clk`` flop
Route                       incremental global route of the changed nets, the nets over any
                            crowded edge routed again, then detailed route
Repair                      sizing and buffering, start cells and start-only nets untouched
==========================  ==================================================================

A mean that falls on an SRAM goes to the side of the SRAM whose point
lies nearest to the cells that the new cell meets, by summed distance,
15 um clear of its edge. Left on the SRAM, the legalizer took each cell
to the nearest edge, so that chains of new cells crossed the SRAM and
their wires ran round its corner, and the cells packed into the row along
its edge, where the SRAM's pins and the wires that turn round it already
crowd the tracks. The incremental global route moves only the nets whose
pins changed; where it leaves gcell edges over capacity, the signal nets
that cross them, release 1.0's own included, are routed again together,
up to four times, so that the old ones can give way. Clock nets keep their
routes. Each detailed route thus starts from a global route without
overflow, as the flow's does.

The repair aims 0.1 ns above zero and, where the extracted layout still
misses, 0.2 ns more in a further round, because the repair times changed
nets by their global route. It may size the ECO's own cells and buffer
any net that reaches them, so that paths of release 1.0 stay as they were.

9.2 Frozen layout
-----------------

The sign-off command holds release 1.1 to release 1.0's pins, outline,
placement and clock tree. The changes that the function needs are named
in a generated file (``signoff/snipefly_eco.toml``, written by
``flow/eco_frozen.py`` from the patch report): the gates that the patch
removes, the 43 new registers that join the clock tree, and the spare
flops. Fill cells are not compared.

10. Metal-only ECO
==================

10.1 Change request
-------------------

Release 1.2 adds an interrupt for each decoded scan, because firmware of
release 1.1 must poll ``SCAN_COUNT`` to learn that a scan is done. The
change adds ``STATUS[7]`` DONE, ``IRQ_ENABLE[7]`` and ``ID.REVISION`` 2
(interface, section 5.2). Release 1.1's base layers are fixed, so the
change is made from its spare cells (section 4.4) in the metal layers
alone. DONE is set by the acceptance of the scan's last delta word,
because release 1.1 carries both halves of that event on nets beside the
delta output, within reach of a spare cluster.

10.2 Gates
----------

Each function of the change is built from nets that release 1.1 already
has, as listed below. The nets are named as in release 1.1's routed
netlist, in which synthesis merged the register file's decode and enable
logic. The function of each was read from that netlist, and the proof of
the patched layout against the patched RTL holds the patch to it.

=====================  =========================================  ==========================================
Function               Nets of release 1.1 that carry its inputs  Gates
=====================  =========================================  ==========================================
Last delta word taken  ``_011776_`` (not ``dlt_valid`` and        INV of ``dlt_last``, OR2 (its complement),
                       ``dlt_ready``), the port net ``dlt_last``  INV at 700 um as a repeater
DONE register          ``_023380_`` (no write to ``STATUS``),     INV, NAND2, AND2, OR2, scan flop
                       write data bit 7
``IRQ_ENABLE[7]``      ``_009557_`` (write to ``IRQ_ENABLE``),    MUX2, scan flop
                       write data bit 7
Interrupt level        ``eco_net_246`` (CLIPPED term of the       NAND2, AND2
                       interrupt level's NAND4)
Read-back of bit 7     ``_038024_``, ``_037774_`` (decode of      AND2, MUX2, OR2
                       0x003 and 0x004), read stage's bit 7
``ID.REVISION`` 2      ``_038413_`` (decode of 0x000), read       INV, NOR2 (bit 4 cleared), MUX2 with the
                       stage's bits 4 and 5                       tie-high net (bit 5 set)
=====================  =========================================  ==========================================

The event is formed beside the delta output, as the complement of
``dlt_valid``, ``dlt_ready`` and ``dlt_last``, and travels 1.1 mm to the
register file. An inverter at 700 um restores it, so no wire of the change
is longer than the 700 um of section 3.5. ``dlt_last`` is taken from the
port's net behind its output buffer, because the flop's own net runs on
Metal5. The interrupt term joins the existing NAND4 by an AND2 on its
CLIPPED input, and the read-back and revision bits by a gate between the
read stage's old logic and its flops, so no gate of release 1.1 changes.

The change takes 16 gates and 2 flops from five clusters. Each spare is
listed below with its function.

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

Clusters c30, c43 and c05 lie beside the register file and the register
port, c27 beside the delta output and c33 between them. Both gates that
read write data bit 7 sit in c30, beside the end of that net's Metal5
branch. Both flops keep their clock leaf and their place on the scan
chain. Their ``RESET_B`` moves from the cluster's tie-high net to a buffer
of the ``clk`` domain's synchronized reset beside them (``net22069`` and
``net22393``). Three tie cells are left without loads, and keep their
nets without wire, so that the netlist still holds them. Every gate and flop that the change needs was found among the
spares, so the spare mix of section 4.4 was enough for it.

10.3 Method
-----------

``flow/eco_metal.tcl`` applies the gate patch (``flow/eco_metal_patch.tcl``)
to release 1.1's routed database in a flow variant of its own. It moves
each pin that the patch names onto its net, routes the changed nets, and
leaves every cell, the fill and the power grid as they are. A net that
lost a pin is routed again whole, because its old wires still reach that
pin. A net that only gained pins keeps its wires, and the router joins
the new pins to them.

A metal spin pays for each mask, so the changed nets are held to Metal2 to
Metal4 in the global and the detailed route. Write data bit 7 already runs
on Metal5, and held in the detailed route it lost that wire, so it is held
in the global route only. Its new loads were first placed in clusters c43
and c05, 60 to 90 um from the nearest part of the net, and the detailed
route reached each of them by a new Metal5 wire. In c30, beside the end of
the net's Metal5 branch, they are reached below Metal5. The same held for
``dlt_last``, whose flop's net also runs on Metal5.

10.4 Frozen layout
------------------

The sign-off command holds release 1.2 to release 1.1's pins, outline,
base layers (every cell and fill cell in its place) and clock tree, and
the vias and wires from Via4 up, with nothing excepted
(``signoff/snipefly_1_2.toml``). The netlist against which it proves the
layout is the synthesis of the patched RTL.

11. Release 1.3 power plan
==========================

Release 1.3 is a new full layout of release 1.2's function that draws less
power. Its ports, register map, ``ID`` value and behaviour at every port
are release 1.2's, and it is judged by release 1.2's testbench unchanged.
The outline, the macro positions and orientations, the pins and the power
grid are release 1.2's, so that it drops into the chip in its place. Its
RTL is in ``release/1.3/rtl``, and its layout is made from its own
synthesis through every stage of the flow.

11.1 Baseline
-------------

Release 1.2 draws 82.6 mW averaged over the whole workload run (run R22)
and 190.9 mW over the workload window, from the first scan header to the
last delta word (run R29). The first 326 us of the 437 us run are
configuration writes, during which the decode path is idle. The two
figures are split below by the same method (runs R26 and R29).

=========================================  ===========  ===========
Part                                       Whole run    Window
                                           (mW)         (mW)
=========================================  ===========  ===========
Flop clock pins                            37.2         51.1
Clock buffers and inverters, internal      12.4         18.5
Clock wires                                16.9         25.3
SRAM clock pins and clock gates            0.1          0.4
SRAM access                                3.3          47.9
Flop data                                  6.3          23.3
Combinational logic                        6.5          24.4
Leakage                                    0.03         0.03
**Total**                                  82.6         190.9
=========================================  ===========  ===========

In the window the five gates are open 80% of the time, against 20% over
the whole run. The 5,764 free ``clk`` registers draw their clock pins at
every edge in both. Of these, 4,422 load through an enable that is rarely
high: the register file's tables never load while scans are decoded, and
the delta unit loads on about one cycle in eight. The leaf trees below the
taps take 26.1 mW in the window. Their bottom inverters are ``inv_8`` and
``inv_16`` cells that present more capacitance than the registers they
drive.

11.2 Clock gates
----------------

Release 1.3 adds 23 clock gates, all ``sg13g2_slgcp_1`` cells behind
``sf_clock_gate``, on the registers that load through an enable. They are
listed below with the registers that each clocks in the synthesized
netlist.

=========================================  =========  ================================================
Gate                                       Registers  Opens in the cycles of
=========================================  =========  ================================================
``u_regs.u_access_gate``                   215        the decode state, a register write, a window
                                                      address step
``u_regs.gen_order_gate[0..7]``            288 each   a write to that step-order table
``u_delta.u_assembly_gate``                176        a batch from the groups, and while it empties
``u_delta.u_rmw_gate``                     324        a word read, the difference, a baseline update,
                                                      a window write and a window read
``u_delta.u_queue_gate``                   520        an enqueue into the delta queue
``u_coef_store.u_window_gate``             128        a coefficient window write, the end of a read
``u_raw_writer.u_raw0_gate``, ``raw1``     64 each    a sample write into that raw bank
``u_meas_buffer.gen_slice[0..7]``          192 each   a write to one of twelve steps of one half
=========================================  =========  ================================================

A gate's condition is the OR of the load conditions of its registers, and
each register keeps its own load condition behind the gate, so every
register loads at exactly the edges at which it loads in release 1.2. The
measurement buffer's words were clocked by the buffer gate, which is open
whenever a word is written. They now take the slice gates from ``clk``,
and the buffer gate, with its condition unchanged, clocks the crossbar's
49 registers alone. The gates are grouped by unit and by table, so that a
gate's registers lie close together and share taps.

``u_access_gate`` clocks the decode stage (the selects, the read register
and the busy flags), the ``CTRL``, ``THRESH`` and ``IRQ_ENABLE`` fields,
the set shifts and the window address and staging registers. The status
bits, the interrupt level, the counters, the clip flags, the access state
and the read data register load in every cycle or on events of the
pipeline, and stay on free branches, as do the SRAM read registers and
the delta output register.

Each gate's test input is ``scan_en``, as for the five gates of release
1.2, so every gate passes the clock in shift and every chain shifts through
all its registers. The registers with an asynchronous reset are cleared
whether their gate is open or not. After a reset every gate's condition
is low until the register port or the AFE stream starts an access.

With the gates, 1,922 ``clk`` registers and the 11 SRAM clock pins remain
on free branches: the state machines, counters, pipelines and port
registers that load every cycle or have no enable.

11.3 Enable timing
------------------

A gate stands at the head of its branch, where release 1.2's gates stand,
about 1.2 ns ahead of its registers at the slow corner. An enable path
thus has that much less time than a path into the registers that it
gates. Every condition above is decoded from registers in one to three
gate levels, so the paths need under 2 ns of the 7.692 ns period. The
register file's conditions start at the request fields that the register
port holds from ``reg_clk``, and those paths are bounded by the crossings'
one-period maximum delay, which ignores clock latency.

The enable paths are timed as a class of their own (``gate_enable``), at
the slow and the fast corner, behind the clock tree on placement
estimates and on the extracted final layout
(``flow/report_gate_enables.tcl``). One condition takes an input: the
delta queue's enqueue is a push that does not pass straight to the output
register, which depends on ``dlt_ready``. That path is timed with the
port's input budget of 3.9 ns.

11.4 Clock tree
---------------

``flow/clock_tree_1_3.tcl`` builds the tree as in section 3.5, with the
changes below.

* Every gate gets taps of its own, so that no tap mixes the registers of
  two gates, or of a gate and a free branch. The gated branch below a gate
  then stops whole while the gate is closed.
* The heads at the centre (28 gates and up to three free branches) are
  spread over as many centre hubs as the fanout limit of eight needs, in
  the order of their direction from the centre.
* Hubs below the centre are ``sg13g2_buf_8`` in place of ``buf_16``, and
  pads are ``sg13g2_buf_1`` in place of ``buf_4``. A ``buf_1`` pad at a
  tap input has the delay of a ``buf_4`` pad (0.144 against 0.145 ns at
  the slow corner, run R26) for a third of the energy. The pads of a tap
  that carries an SRAM clock pin stay ``sg13g2_buf_8``.
* The balance counts a ``buf_1`` pad as 0.105 ns, and a gate's estimated
  delay at 0.77 of itself against 0.87 for the buffers, from the first
  layout's extraction (run R30).
* The tree builder makes the leaf trees from ``sg13g2_inv_2``, ``inv_4``
  and ``inv_8`` alone, so that a leaf inverter is sized for its eight
  registers.

The balance of section 3.5.3 runs again on the new tree. Insertion must
stay within 2.0 ns and skew within 0.3 ns at the slow corner on extracted
parasitics. The SRAM capture registers stay free, so every SRAM clock pin
joins a free tap. The released layout keeps skew at 0.235 ns but its
latest register arrives at 2.201 ns, which misses the insertion target
(runs R34 and R35).

11.4.1 Latency budget of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget below is read from release 1.3's final layout at the slow
corner on its extracted parasitics (run R34, ``make clock-budget``,
``scripts/clock_budget.tcl``). Each stage's cell delay runs from its input
to its output, and its wire delay from its output to the next stage's
input. The first path leads to the latest ``clk`` register
(``u_sequencer.c2_step[1]``, 2.201 ns), which lies on a free branch. The
second leads to the register that is earliest once the balance pads are
taken out (``u_regs.gen_order[114].value[1]``, 1.295 ns without its
pads), on the branch of ``gen_order_gate[2]``.

=========================  ========  ====================  ==========  ==========  ==========  ==========
Stage                      Cell      Load                  Latest      Latest      Earliest    Earliest
                                                           cell (ns)   wire (ns)   cell (ns)   wire (ns)
=========================  ========  ====================  ==========  ==========  ==========  ==========
Port to root               n/a       40 um                 0.000       0.029       0.000       0.029
Root                       buf_16    610 um                0.141       0.019       0.141       0.019
Trunk repeater             buf_16    4 hubs, 611 um        0.159       0.026       0.159       0.025
Centre hub                 buf_16    8 heads               0.214       0.029       0.174       0.034
Head                       buf_8 /   1,460 um / 2 um       0.311       0.023       0.205       0.000
                           slgcp_1
Repeater                   buf_16    607 um                0.218       0.019       n/a         n/a
Hub                        buf_8     1,166 um / 714 um     0.239       0.024       0.203       0.019
Repeater                   buf_16    524 um                0.194       0.012       n/a         n/a
Hub                        buf_8     1,071 um / 36 um      0.218       0.008       0.161       0.001
Pads                       buf_1     1 / 7                 0.189       0.001       0.719       0.002
Tap                        buf_8     2 registers / leaves  0.128       0.000       0.125       0.000
**Arrival**                                                **2.201**               **2.015**
=========================  ========  ====================  ==========  ==========  ==========  ==========

The head of the latest path is the free branch's first hub, and that of
the earliest path is the gate. The wires add 0.18 ns to the latest path
and the cells 2.02 ns. Three stages set the 2.201 ns:

* The free branch runs through three ``buf_8`` hubs and two repeaters
  below its centre hub (1.27 ns), where a gated branch runs through the
  gate and two hubs (0.57 ns before pads). Each of the three hubs drives
  over 1,000 um of wire to four loads, at 0.22 to 0.31 ns.
* The centre hub drives eight heads over 1,940 um of wire (0.21 ns).
* The balance put one pad (0.19 ns) on the latest tap, whose arrival it
  had estimated too early. The pad's delay is twice its count of
  0.105 ns, because it takes the slow edge of the hub above it.

Below the centre the taps' inputs, without their pads, spread from
1.16 ns (``gen_order_gate[0]``) to 1.90 ns (the west free branch). The
balance fills that spread with 1,955 ``buf_1`` pads.

11.5 Logic power
----------------

After routing and the timing ECO, a stage of its own
(``flow/power_recovery.tcl``) downsizes cells and removes buffers on paths
with slack, keeping 0.3 ns of setup slack at the slow corner in hand on
the resizer's estimates. The clock network, the buffers at the ports and
the hold buffers are held as they are. Resized cells are placed again and
their nets routed again, and hold is repaired within the same footprints.
The recovery changes a few thousand nets, and an incremental route of
them left edges over capacity, so every signal net is then routed again
in full, globally and in detail. Where the extracted setup slack then
reads under 0.1 ns, a setup repair round follows, with only its changed
nets routed again.

The global-route stage ends, as in release 1.0's flow, with a timing
repair and an incremental route, which left an edge over capacity. In
release 1.3 the stage's hook (``flow/after_global_route_1_3.tcl``) routes
every net again in full before the antenna repair.

11.6 Expected savings and costs
-------------------------------

The savings below are estimates from the breakdowns of section 11.1, with
each newly gated register's clock pin and its share of the leaf tree, tap
and pads counted at its gate's open share.

=========================================  ===========  ===========
Change                                     Whole run    Window
                                           (mW)         (mW)
=========================================  ===========  ===========
Register file gated (2,519 registers)      20           20
Delta unit, window and raw data gated      5            6
Buffer slices (1,536 registers)            2            8
Leaf inverters sized for their loads       3            5
Pads and hubs                              3            3
Logic downsizing                           under 1      about 1
**Total**                                  about 33     about 43
=========================================  ===========  ===========

Release 1.3 should thus draw about 50 mW over the whole run and about
148 mW in the window, against targets of 60 mW and 152.7 mW (80% of
190.9 mW). The window figure leaves little margin, since 48 mW of it is
SRAM access, which no clock change reduces.

Measured on the final layout, release 1.3 draws 44.7 mW over the whole
run and 146.3 mW over the window (runs R32 and R33), 37.8 and 44.7 mW less
than release 1.2, all of it in the clock network.

The costs are 23 gate cells, about 1.2 ns less for each enable path, and
more taps, each with fewer registers (about 560 taps against release
1.2's 414, run R26). The
smaller leaf inverters and hubs slow the tree, and the balance must then
keep insertion under 2.0 ns. Skew between gated and free branches is set
by the balance, which is no finer than one pad delay.

11.7 Layout
-----------

Release 1.3 uses release 1.0's pin, macro, row, grid, placement and
routing scripts unchanged. Release 1.0's floorplan script sizes the core
from the netlist, and release 1.3's netlist gave a core 0.48 um wider, so
release 1.3's floorplan hook (``flow/floorplan_1_3.tcl``) sets release
1.2's die (2,631.36 x 2,400.30 um) and core instead. Its macros, pins and
grid then come out as release 1.2's. Release 1.3 has no spare cells, since
release 1.2's came from the functional ECO of release 1.1 and not from the
flow. ``scripts/check_dropin.py`` compares release 1.3's
abstract with release 1.2's (``release/1.2/snipefly.lef``), and its DEF
with the macro places and the grid from Metal5 to TopMetal1 of release
1.2's DEF (``release/1.2/dropin_reference.txt``).

11.8 Verification
-----------------

Release 1.3 is judged by release 1.2's testbench and its twelve runs
unchanged, by the two collision tests of the testbench notes, by the
equivalence of its synthesized and final netlists with its RTL, and by the
sign-off command with its own configuration
(``signoff/snipefly_1_3.toml``), whose power is taken over the workload
window. Every other target of release 1.2 holds.

12. Release 1.3.1
=================

Release 1.3.1 is a new layout of release 1.3's RTL, unchanged, and of its
synthesis. It keeps release 1.2's outline, macros, pins and grid, as
release 1.3 does, and is judged by the same locked testbench. It differs
from release 1.3 in its clock tree, which meets the insertion limit of
section 11.4, and in its spare cells. Its flow is ``flow/release_1_3_1.mk``
with ``flow/config_1_3_1.mk``.

12.1 Clock tree
---------------

The tree was designed to release 1.3's budget (section 11.4.1), at the
stages that set its latest arrival. The changes below were each kept from
the trials of run R36.

* Every hub is ``sg13g2_buf_16``. A ``buf_8`` hub that drives 1,000 to
  2,000 um of wire takes 0.22 to 0.33 ns, and a ``buf_16`` 0.20 to
  0.28 ns.
* The free taps of each column and of the spine are split into heads of
  up to 40 taps. Each head is a hub placed as a gate would be, with one
  level of hubs below, so that a free register lies no more hubs below the
  centre than a gated one. Release 1.3's free branches ran through three
  hubs and two repeaters.
* The gates go four to a centre hub and the free heads, which come about
  0.3 ns earlier, eight to a hub, so that the gated branches, which set
  the latest arrival, start from lightly loaded hubs. The trunk's last
  buffer drives the eight centre hubs, the fanout limit. The script stops
  if the heads need more, since repair would then buffer the trunk with
  the smallest buffer.
* The balance pads each tap from the extracted arrivals of a first layout
  of the same tree, in place of its placement estimates. The first layout
  (flow variant ``release_1_3_1_first``) is balanced on estimates, and
  ``make clock-balance-table-1.3.1`` writes its arrivals to
  ``flow/clock_balance_1_3_1.tsv``. Each tap's pads then aim 0.08 ns
  before the latest tap, with the chain of ``buf_1`` pads that comes
  nearest, scaled by the speed that the tap's own chain had in the first
  layout.

The design aim is 1.95 ns, 0.05 ns inside the limit. The margin covers
the drift of the arrivals above the pads from the first layout to the
release layout, 0.011 ns (standard deviation) with single branches up to
0.09 ns where a long hub leg is routed otherwise, and the error of a pad
chain once its own speed is known, 0.005 ns with single chains up to
0.04 ns (run R36). Insertion below the first layout's latest tap can't be
reached by the balance, and that tap arrived at 1.914 ns.

The path to release 1.3.1's latest register (``u_regs.access_done``) is
given below at the slow corner on the extracted layout (run R36), in the
form of section 11.4.1.

=========================  ========  ====================  =========  =========
Stage                      Cell      Load                  Cell (ns)  Wire (ns)
=========================  ========  ====================  =========  =========
Port to root               n/a       34 um                 0.000      0.027
Root                       buf_16    620 um                0.138      0.024
Trunk repeater             buf_16    8 hubs, 642 um        0.172      0.038
Centre hub                 buf_16    5 heads, 1,762 um     0.238      0.024
Head (free hub)            buf_16    8 legs, 2,021 um      0.252      0.055
Hub                        buf_16    6 legs, 2,041 um      0.246      0.088
Pads                       buf_1     4                     0.499      0.001
Tap                        buf_8     2 registers           0.131      0.002
**Arrival**                                                **1.935**
=========================  ========  ====================  =========  =========

The latest register is a padded one: the hub's long leg gives its first
pad a slow input (0.175 ns for that pad, 0.10 ns for the others). The
taps' inputs before their pads spread from 1.18 ns (the step-order gates)
to about 1.6 ns (the group gates and the far free heads), and 1,326 pads
fill that spread, against release 1.3's 1,955. Insertion is 1.935 ns and
skew 0.231 ns at the slow corner, 0.862 and 0.126 ns at the fast corner.

12.2 Spare cells
----------------

Release 1.3.1 carries spare clusters of release 1.1's mix (section 4.4):
two inverters, two NAND2, two NOR2, one AND2, one OR2, one MUX2, one
``sg13g2_sdfrbpq_1`` scan flop and their tie cells. ``flow/spares.tcl``
places them in the clock stage, ahead of the tree, by release 1.1's
rule: every logic cell within 300 um of a cluster centre by a route that
crosses no macro, and no centre within 15 um of a macro. Ahead of the tree
the buffers that tree building and repair add later are not placed yet,
and they can land in rows that hold no logic then, so every free point of
a 100 um grid off the macros counts as logic as well. This gives 79
clusters of 14 cells, 1,106 cells, where release 1.1 had 71 clusters
placed after repair. The spare cells stand in the routed utilization.

Each spare flop takes ``clk`` from a tap of the tree like any register.
``flow/spare_scan.tcl`` stitches it into the scan chain of its nearest
``clk`` flop, just ahead of that flop, as release 1.1's ECO did. Every
register of the block is thus on a chain, the test rule of section 3.4,
and a spare flop that a later change takes is already scanned and
shifts like any other. Until then its data input is tied low.

12.3 Verification
-----------------

Release 1.3.1 is judged as release 1.3 is (section 11.8), with its own
sign-off configuration (``signoff/snipefly_1_3_1.toml``): release 1.3's
limits, power window and power goal. Its final netlist is proved equal to
release 1.3's RTL, and release 1.3's RTL is proved equal to release 1.2's
with the buffer gate invariant, itself proved on both releases (run R37).
The spare cells' reach is checked by ``make spare-reach``, the clock by
the own clock report and ``make clock-budget``, and the drop-in by ``make
check-dropin`` against release 1.2.

13. Release 1.4
===============

Release 1.4 changes release 1.3.1's RTL at the register port and the
resets, and is laid out anew by release 1.3.1's flow. Four faults of
release 1.3.1 are mended, two in which the report of an aborted register
access was lost and two in which a reset falling within a cycle reached
the inputs of storage that it must not change. Its RTL is
``release/1.4/rtl``, its flow ``flow/release_1_4.mk`` with
``flow/config_1_4.mk``, and its sign-off configuration
``signoff/snipefly_1_4.toml``, with release 1.3's limits, power window and
goal. Its function, register map and ``ID`` value are release 1.3's
otherwise.

13.1 Faults and changes
-----------------------

The table below gives each fault with the case that shows it and the
change that mends it.

=====  ==========================================  ==========================================
Fault  Case                                        Change
=====  ==========================================  ==========================================
1      The access after an abort writes 1 to       The clear of bit 5 is masked while the
       ``STATUS.PORT_ABORT``. The bit is set in    access is the one after an abort, so the
       the access's first cycle and cleared by     access sets the bit before it is performed
       its write two cycles later, so firmware     and its own write leaves it set.
       never learns of the lost access.
2      An abort by ``rst_n``, then ``reg_rst_n``   The pending report (``aborted`` in
       alone before the next access. The port's    ``sf_reg_port``) is cleared only while both
       reset cleared the pending report.           resets are low.
3      ``rst_n`` falls 0.4 to 0.8 ns after the     Both edges of each reset pass the
       edge that starts a bank write. The bank     domain's two-stage synchronizer, and the
       control registers were cleared at once,     bank control registers take the reset at
       inside the macro's hold window (0.37 ns     the clock edge, so every macro pin changes
       for ``A_MEN`` and ``A_WEN``, 0.85 ns for    only at a clock edge.
       ``A_ADDR``), so a word could be written
       at a mixed address.
4      A reset falls just before the edge at       With both edges synchronized, no reset
       which a crossing register loads. Its        reaches a crossing register within a
       enable and data changed within the          cycle. A request passes to the crossing
       registers' setup window, so one access      two ``reg_clk`` edges after the port takes
       could take fields of two requests, or a     it, and only if the synchronized port
       read be acknowledged with part of its       reset is still high then.
       data.
=====  ==========================================  ==========================================

13.2 Resets
-----------

Each reset input is sampled by two flops of its domain without an
asynchronous clear (``sf_reset_sync``), and their output resets the
domain's registers. A reset input that falls at any time therefore clears
the registers just after the second rising edge of their clock, where
they change as at any other edge, and the crossing resets, taken from
both inputs together, do the same. The release is unchanged, at the
second edge after the input rises. The five outputs that must be low
while their reset is low (``afe_ready``, ``dlt_valid``, ``ft_out_valid``,
``rp_ack`` and ``rp_irq``) and ``core_up``, which the port synchronizes to
learn of a core reset, take a copy that falls with the input at once and
rises with the synchronized reset. ``afe_ready`` and ``dlt_valid`` are
duplicated for this, since the block reads its own copies, and no other
register reads these six.

A register takes its reset up to two periods of its clock after the input
falls (15.4 ns for ``clk`` at 130 MHz), which the minimum reset length of
four ``reg_clk`` periods covers at every period that the block interface,
section 1, allows. The bank control
registers of the eleven macros take the synchronized reset as a data
input, so no clear arc reaches a macro pin, and the end of a register
access in the ``clk`` domain is gated by it in the same way, so that a
core reset loads no part of it into the crossing.

A request that is high when ``reg_rst_n`` falls, before any ``reg_clk``
edge has seen it, must not be performed (block interface, section 5.1).
The port still takes the request at its first edge, but passes it to the
crossing two edges later and only if the synchronized port reset, which
sampled the input at that first edge, is still high. Every register
access therefore takes two ``reg_clk`` cycles more than in release 1.3.1.

13.3 Layout
-----------

Release 1.4 keeps release 1.2's outline, macros, pins and grid, and
release 1.3.1's floorplan, clock tree and spare cells. The clock balance
reads the extracted arrivals of a first layout of release 1.4
(``flow/clock_balance_1_4.tsv`` from the variant ``release_1_4_first``).
Three settings differ from release 1.3.1:

* The timing repair of global placement buffered the net between the two
  stages of a reset synchronizer, which then fed the buffer alone, so the
  nets behind every synchronizer's first stage are kept from buffering
  (``SYNC_NETS_FIXED``).
* Global routing kept tracks over capacity where the crossbar's mux trees
  had landed beside the feed-through bus at the south-west corner of
  coefficient bank 4, so the placer's routability mode aims at 90% of the
  routing capacity (``-routability_target_rc_metric 0.9``).
* Metal2 keeps 35% of its tracks for pin access in global routing, against
  40% in the other releases, since the power recovery's route kept one
  track over at the west edge of the east macro column.

Run R41 gives the trials that led to these settings.

13.4 Verification
-----------------

Release 1.4 is judged by the locked testbench, at G = 4 in the sign-off
command and at G = 2 and 3 in the simulator, and by the collision bench.
Two checks cover the mended faults. The testbench of aborted accesses
(``make bench-abort``) covers faults 1 and 2, and must see both fail on
release 1.3's RTL (``make bench-abort-negative``). Faults 3 and 4 lie in
the timing of a reset's assertion, which no zero-delay simulation shows,
so ``make reset-reach`` checks the RTL's structure instead: for each
reset alone and both together, it follows the reset's assertion through
logic and asynchronous clears to the storage inputs that it reaches
within the cycle, and fails on any that the reset must not change. It
also fails on a macro pin driven by a register with an asynchronous
clear. Release 1.3's RTL fails it (``make reset-reach-negative``). Both
run at G = 2, 3 and 4.

The sign-off command's crossing check holds each reset input to reach
only synchronizer chains. The copies of section 13.2 that fall at once
reach ``afe_ready``, ``dlt_valid``, the pass-through's valid stages,
``rp_ack`` and ``core_up`` outside such a chain, so its configuration
lists those registers under a scheme that it takes on the reason alone
and does not verify. ``make reset-reach`` stands in: it holds the reset
inputs to reach no other register and no macro pin within a cycle.
