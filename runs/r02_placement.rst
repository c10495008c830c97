..
   ==========================================================================
   r02_placement.rst : floorplan and placed timing
   ==========================================================================

================================
R02: floorplan and placement
================================

1. Result
=========

The floorplan was derived from the measured synthesis area: cells counted
as scan flops (1.533 mm2) plus the SRAMs, over 0.56, gives a core of
2,501.3 x 2,275.6 um (ratio 1.099) in a die of 2,561.8 x 2,336.0 um
(5.98 mm2). ``make place`` then gives 57.5% utilization with every flop a
scan flop. The worst path of each class at the slow corner is listed below.

======================================  =========  ===============
Class                                   Placed     After the tree
======================================  =========  ===============
SRAM read to capture flop               +0.372     +0.514
SRAM address and control                +2.822     +1.90
Capture flop to group operand           +4.680     +4.21
Crossbar broadcast                      +0.224     +0.39
Multiplier, partial products            +0.142     +0.35
Multiplier, products                    +0.855     +0.77
Reduce                                  +0.889     +0.79
Accumulate                              +1.151     +0.97
Round and shift                         +1.050     +0.98
Delta unit                              +0.741     +0.60
Feed-through input to stage 1           +3.808     +3.34
Feed-through stage 1 to stage 2         +3.761     +3.60
Feed-through stage 2 to output          +2.893     +2.45
AFE inputs                              +3.672     +3.33
AFE ready output                        +2.987     +2.79
Delta stream outputs                    +2.519     +2.37
Delta ready input                       +0.733     +0.84
Register port inputs                    +9.010     +8.87
Register port outputs                   +10.589    +10.55
======================================  =========  ===============

Placed WNS is +0.142 ns against the target of -0.385 ns (5% of the period).
The clock-tree trial (R03) gives setup +0.351 ns and hold +0.195 ns slow and
+0.100 ns fast, both with TNS 0.

2. Causes and fixes
===================

The SRAM capture flops were first placed up to 600 um from their macro, with
a buffer on ``A_DOUT``, and the read path failed by 0.155 ns. All 704 capture
flops are now fixed in the two rows beside their pins, and the path passes by
0.372 ns.

The multiplier carry chains were spread over about 500 um and failed by 0.28
to 0.55 ns. Synthesis now maps with a late derate of 1.10 in place of 1.05,
which kept the cells together at no measurable cost in area.

A trial global route at placement overflowed on 8,700 tracks, at the mouths
of the pin channels and along the die edge, where the macros block every
vertical layer. Wider channels (77 um), a 30 um core margin, a lower Metal3
adjustment and the register-port pins moved to the middle of the west edge
brought it to 1,426. What remains is driven by the register read-back of the
eight coefficient banks and the baseline bank into one multiplexer.

3. Not checked
==============

Scan chains were not yet stitched and the SRAM clock advance was not yet
built. The overflow was read from a trial global route, not a routed design.
