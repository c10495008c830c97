..
   ==========================================================================
   r08_readback.rst : coefficient read-back moved into the spine
   ==========================================================================

===========================================
R08: read-back from the operand registers
===========================================

1. Cause
========

The global route of run R06 overflowed on 114 tracks. Its congestion report
named the read data of coefficient banks 2 and 3 (``dout_q``, 71 nets), the
baseline read-back (``u_regs.base_read_hi``, ``u_delta.port_rdata``) and
about 120 buffered copies of them in the gcells at the group 1 channel
mouth. Every bank's capture register fed both its group and one register
read-back multiplexer in the middle of the spine, so 512 bits of read data
left the channel mouths twice.

2. Fix
======

The register port now reads a coefficient word from its group's operand
register (``op_coef``), which holds the word one cycle after the capture
register and already stands in the spine. The port opens the group's clock
gate for that cycle, and a window read takes one ``clk`` cycle more, well
within the 40 ``reg_clk`` cycles that the interface allows. This RTL change
came after the freeze, with the R06 report as its reason (commit a180c34).
Reading the baseline back from the delta unit's port register as well was
tried and left out: it moved the congestion to the group 0 mouth and raised
the overflow to 52.

3. Result
=========

All eleven testbench runs pass in both simulators, at G = 2, 3 and 4 and
from random starts, and a copy without the gate opening fails three of
them. The whole sign-off run (``signoff run signoff/snipefly.toml
--record``) gave SIGNOFF PASS in both modes at every corner, with 29 checks
passed. The figures before and after are listed below.

=====================================  ===============  ===============
Figure                                 R06 and R07      R08
=====================================  ===============  ===============
Global-route overflow (tracks)         114              26
Router violations                      0                0
Setup slack, sign-off (ns)             +0.047           +0.089
Hold slack, sign-off (ns)              +0.082           +0.074
Cell area (mm2)                        1.658            1.665
Die area (mm2)                         5.984            5.988
Power, sustained workload (mW)         71.6             69.8
Synthesized cells                      93,842           93,797
SRAM clock advance, slow (ns)          0.427 to 0.533   0.303 to 0.558
DC electromigration, worst             27.1%            18.3%
=====================================  ===============  ===============

The own checks passed on the new layout: scan shift through all eight
chains (11,649 flops), DC electromigration, clock skew (clk 0.420 ns slow,
0.199 ns fast) and SRAM clock advance, the TopMetal layers, the layout gate
and the equivalence of the final netlist with ``scan_en`` held at 0.

4. What remains
===============

The 26 tracks of overflow that remain lie at the group 1 channel mouth
(22), now on the operand path itself (the banks' capture registers to the
group's operand register), and in the south-east spine (4), on
measurement-buffer entries. Detailed routing ends with no violation. The
run left the kit's extra DRC rules and density out, and read IR drop with
ideal supplies, as R07 did.
