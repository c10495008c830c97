..
   ==========================================================================
   r03_routing.rst : clock tree, routing and the first sign-off timing
   ==========================================================================

======================================
R04 to R06: clock tree and routing
======================================

1. Result
=========

The RTL of commit 65c4710 was taken from netlist to GDS in about five
minutes (``make final``): scan stitching after global placement, clock
trees, global and detailed routing, ECO, fill and the GDS merge. The
sign-off command's timing and layout groups were run after each layout
(``signoff run signoff/snipefly.toml --only timing,layout``). The figures of
the three runs are listed below.

=====================================  ==========  ==========  ==========
Figure                                 R04         R05         R06
=====================================  ==========  ==========  ==========
Setup, func, slow (ns)                 -0.046      -0.004      +0.047
Hold, fast (ns)                        +0.077      +0.082      +0.082
Endpoints missing setup                3           2           0
Port without a buffer                  0           1           0
Global-route overflow (tracks)         54          114         114
Router violations                      0           0           0
=====================================  ==========  ==========  ==========

In R06 every check of the timing and layout groups passes, with an IR drop
of 0.05% over the TopMetal1 pins and 71.6 mW from the workload.

2. Causes and fixes
===================

R04 missed setup by 46 ps on the crossbar broadcast
(``u_crossbar.tap_index[30]`` to ``gen_group[3].u_group.op_tap[86]``).
The flow's own extraction read 50 ps better than sign-off's, because the
platform's layer file gives the vias about 2 ohm where the technology LEF
gives 20. The flow now takes the LEF's values for its estimates and
extraction.

R05 missed by 4 ps on the same class and failed the port-buffer check on
``reg_rst_n``, whose input buffer a repair had removed. The ECO now
repairs with 100 ps in hand and puts a buffer back on any port that lost
one, and R06 passes.

3. Clock tree
=============

The trees keep the fanout limit of 8 (cluster size 8, 160 um between
buffers, skew bound 0.3 ns). Without further work the tree clocked each SRAM
0.16 to 0.21 ns ahead of its capture flops, and hold into the SRAM inputs
was 0.3 to 0.4 ns short before repair. Each SRAM clock pin is therefore
moved up its branch until it is 0.4 to 0.6 ns ahead at the slow corner
(``flow/sram_clocks.tcl``). The advance of each macro in R06 is listed
below.

==================  ===========
Macro               Advance (ns)
==================  ===========
coef 0, coef 1      0.511, 0.513
coef 2, coef 3      0.470, 0.462
coef 4, coef 5      0.456, 0.456
coef 6, coef 7      0.546, 0.539
base                0.459
raw 0, raw 1        0.421, 0.532
==================  ===========

The tree is deep (about 3.0 ns of insertion, 17 levels), which costs the
asynchronous reset inputs part of their one-period bound.

4. Global-route overflow
========================

Global routing does not reach zero overflow. The picture of the first global
route (``runs/congestion_first_global_route.png``, made by ``make
pictures``) shows the congestion at the mouths of the coefficient pin
channels and in the south-east of the spine. The overflow over the runs is
listed below.

=========================================================  ========
Settings                                                   Overflow
=========================================================  ========
Stock layer adjustments                                    1,658
Adjustments 0.5, 0.05, 0.1 and 0.05 on Metal2 to Metal5    54
With the SRAM clock advance, earlier RTL                   3
RTL of commit 65c4710                                      114
=========================================================  ========

What remains lies at the group 1 channel mouth, on the read data of
coefficient banks 2 and 3 and on the baseline read-back, and in the
south-east spine on the first feed-through stage and the measurement
buffer. An exclusive fence over the channels and read-back gates forced into
them made it four to ten times worse. Detailed routing ends with no
violation in every run. The fix that remains is in the RTL: read the
coefficient banks back from the groups' operand registers, which hold every
bank word one cycle later inside the spine, and so take the read-back
branches out of the channel mouths.

5. Not checked
==============

DRC and LVS were not run in these three runs, nor the stricter antenna deck
of the kit. IR drop was read with ideal supplies on the TopMetal1 pins, not
with the chip's own feed points.
