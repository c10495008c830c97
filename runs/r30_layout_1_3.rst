..
   ==========================================================================
   r30_layout_1_3.rst : trial layouts of release 1.3
   ==========================================================================

=================================
R30: trial layouts of release 1.3
=================================

1. Method
=========

Release 1.3's RTL (``release/1.3/rtl``) was synthesized with release
1.0's script (93,888 cells, 11,694 registers, 28 clock gates) and laid out
by ``make final-1.3`` through every stage, eight threads a stage, in the
flow variant ``release_1_3``. Each stage took under a minute but the clock
tree (27 s) and the power-recovery stage (about two minutes), so a whole
layout took about six minutes. Each trial was judged by the sign-off
command's ``placement``, ``power``, ``slack``, ``clocks`` and
``electrical`` checks (``--only``, with ``signoff/snipefly_1_3.toml``),
in folders of their own under ``build/signoff/r30_try*``.

2. Trials
=========

The three trials are listed below. Power is over the workload window at
the typical corner, setup at the slow and hold at the fast corner, all on
extracted parasitics.

=====  =====================================  ========  ========  =========  ======  =========  ==========
Trial  Change                                 Setup     Hold      Insertion  Skew    Power      Die width
                                              (ns)      (ns)      (ns)       (ns)    (mW)       (um)
=====  =====================================  ========  ========  =========  ======  =========  ==========
a      first layout                           -0.124    +0.069    1.859      0.288   144.96     2,631.84
b      release 1.2's outline, recovery with   +0.165    +0.086    1.889      0.338   146.31     2,631.36
       0.3 ns in hand and a repair round
c      pads counted at 0.105 ns, gates at     +0.215    +0.098    1.944      0.214   145.92     2,631.36
       0.77 of their estimate
=====  =====================================  ========  ========  =========  ======  =========  ==========

Trial c is the layout of release 1.3. Its routed utilization is 55.76%
and its cell area 1,703,198 um2.

3. Causes and fixes
===================

**Outline.** Release 1.0's floorplan script sizes the core from the
synthesized area, and release 1.3's netlist came out a site wider (die
2,631.84 um against 2,631.36). The outline of release 1.2 is now set by
``flow/floorplan_1_3.tcl``, and the drop-in check passes on trials b and
c.

**Power recovery.** In trial a the recovery stage kept 0.15 ns of setup
slack on the resizer's estimates, but the extracted slack fell from +0.076
to -0.069 ns in the stage's own extraction, and to -0.124 ns in sign-off
(``u_crossbar.tap_index[19]`` to ``gen_group[1].u_group.op_tap[50]``).
The stage now keeps 0.3 ns, holds the hold buffers, and runs a setup
repair round where extraction reads under 0.1 ns. The stage's report in
trial b gave the lines below.

.. code-block:: text

   before  setup   0.088 ns  hold   0.068 ns  limit violators 0
   after   setup   0.207 ns  hold   0.086 ns  limit violators 0  nets rewired 4500

**Skew.** Trial b missed the 0.3 ns skew target. The extracted arrival at
every register, grouped by tap, rose with the tap's pads: a fit over 225
taps gave 0.036 ns less a pad than the 0.138 ns that the balance counts,
and 0.025 ns less below a gate. A ``buf_1`` pad's extracted cell delay
averaged 0.113 ns over its 1,509 instances, against 0.134 ns for a tap and
0.216 ns for a gate. The balance now counts a pad as 0.105 ns and scales a
gate's estimated delay by 0.77, its extracted share in run R10
(specification, section 3.5.2), where the buffers keep 0.87. The balance
then placed 1,955 pads against 1,520, and skew fell to 0.214 ns.

.. code-block:: text

   Clock balance: taps 1.445 to 2.379 ns estimated, 1.064 to 1.815 ns expected, 1520 pads
   Clock balance: taps 1.445 to 2.379 ns estimated, 1.042 to 1.791 ns expected, 1955 pads

4. Enable paths
===============

``make gate-enable-timing`` on trial b timed every gate's enable at both
corners. The worst setup slack was +0.744 ns (``u_delta.u_rmw_gate``,
from the baseline update's threshold compare), and the worst hold slack
+0.681 ns at the fast corner. The delta queue's gate is the only one whose
enable starts at a port, ``dlt_ready``, with +0.865 ns at the slow corner.

5. Not done
===========

The trials judged only the checks named above. The other checks, the
testbench and mutant checks, DRC and LVS ran in the record run of release
1.3 (run R32), on trial c's layout.
