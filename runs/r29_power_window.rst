..
   ==========================================================================
   r29_power_window.rst : power of release 1.2 over the workload window
   ==========================================================================

============================================
R29: power of release 1.2 over the workload
============================================

1. Method
=========

The signed-off power of release 1.2, 82.58 mW (run R22), is averaged over
the whole 439 us of the workload run, whose first 326 us are configuration
writes through the register port. Run R29 takes the same power check over
the workload window alone, from the first scan header to the last delta
word. The testbench prints both times as ``workload_from_ns`` and
``workload_to_ns``. The measurement configuration
``signoff/snipefly_1_2_window.toml`` is release 1.2's with ``[power]
from_ns`` and ``to_ns`` set to those figures, and it writes nothing that
release 1.2's sign-off reads. ``make power-window-1.2`` ran the sign-off
command's power and slack checks with it into
``build/signoff/power_window_1_2``. ``make power-breakdown-window-1.2``
then ran the breakdown of run R26 over that folder into
``build/power_window_1_2``. Release 1.2's layout, netlist and sign-off
were not changed.

The power check gave the lines below.

.. code-block:: text

   PASS  power        4 of 4 items passed, 407 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 325953 to 437457 ns of the run's 439093
   figures: power_mw=190.94 period_ns=7.692 setup_slack_ns=0.13883 hold_slack_ns=0.062205

The slack figures are those of the record run R28, since the layout is the
same.

2. Breakdown
============

The window draws 190.94 mW, 2.3 times the whole-run average. The parts of
both figures are listed below. Each adds up to the sign-off total to
within 1 nW.

=============================================  ===========  ===========
Part                                           Whole run    Window
                                               (mW, R26)    (mW, R29)
=============================================  ===========  ===========
Clock buffers and inverters, internal          12.385       18.518
Clock wires, switching of the clock nets       16.856       25.349
Flop clock pins                                37.170       51.062
Clock gates, internal                          0.012        0.017
SRAM clock pins                                0.089        0.350
**Clock network**                              66.511       95.296
SRAM access                                    3.266        47.898
Flop data and internal, apart from the clock   6.326        23.286
Combinational logic                            6.450        24.437
Leakage, all cells                             0.026        0.027
**Total**                                      82.579       190.942
=============================================  ===========  ===========

The SRAMs, the flops' data and the logic draw four to fifteen times their
whole-run figures, since the coefficient banks are read and the four
groups multiply in almost every cycle of the window. The four groups'
multipliers take 13.9 mW of the logic and the crossbar 3.2 mW.

The enable duty of each of the five gates over the window is listed below.

============================================  ===========  =======
Gate                                          Enable duty  Flops
============================================  ===========  =======
``gen_group[0..3].u_group.u_clock_gate``      0.7965       1,074
``u_buffer_gate``                             0.7990       1,585
============================================  ===========  =======

The gates are open four times as long as over the whole run (0.20), so the
gated flops draw close to the free ones in the window.

3. Clock network
================

The clock network over the window is split by level below.

=========================  =====  ========  =========
Level                      Cells  Internal  Switching
                                  (mW)      (mW)
=========================  =====  ========  =========
Root, trunk and centre     4      0.078     0.112
Repeaters                  36     0.621     0.413
Hubs                       146    2.593     2.028
Clock gates                5      0.017     0.015
Pads                       774    3.324     0.959
Taps                       414    3.541     3.143
Leaf trees                 2,225  7.795     18.314
Leaf buffers under taps    57     0.470     0.282
``reg_clk`` tree           34     0.096     0.083
**Total**                  3,695  18.535    25.349
=========================  =====  ========  =========

The 4,422 free flops that load through an enable draw 23.6 mW in their
clock pins over the window, and their leaf trees and taps another 13.3 mW
(``tree_share.py``). The register file's share is 14.8 mW of clock pins.

4. Reductions by a new layout
=============================

The what-if sessions of run R26 ran again over the window. They give the
figures below, each counted from the step before it.

=====================================  ===========  ===========
Part                                   Whole run    Window
                                       (mW, R26)    (mW, R29)
=====================================  ===========  ===========
Free flops with a load enable, gated   about 30     about 30
in clusters under their own taps
Leaf trees sized for their loads       7.02         10.63
Pads to ``buf_1``                      1.53         2.37
Hubs to ``buf_8``                      1.20         1.50
=====================================  ===========  ===========

The gating estimate is the clock-pin saving and the leaf-tree and tap
saving of ``tree_share.py`` over the window (19.6 and 10.8 mW). The
what-if timing is that of run R26, since timing does not depend on the
window.

.. code-block:: text

   Total                1.409308e-01 4.998247e-02 2.646797e-05 1.909398e-01 100.0%
   Total                1.366270e-01 4.365641e-02 2.559483e-05 1.803090e-01 100.0%
   Total                1.344508e-01 4.345855e-02 2.541937e-05 1.779348e-01 100.0%
   Total                1.331741e-01 4.323750e-02 2.531739e-05 1.764369e-01 100.0%
   total 4422 3727 23.643 10.865 2.427 1.521 2.532 19.555 10.845

5. Runs
=======

The power check took 407 s of the sign-off run, and the breakdown about
8 minutes, at ``-j 4`` and two threads a session. The breakdown's own
checks passed: 112,039 instances in the netlist and the table, the clock
group traced to the same 3,695 cells as the sign-off's, and the session
within 0 W of the sign-off table on every flop, SRAM and gate.

Release 1.3's power goal is 80% of the window figure, 152.75 mW
(specification, section 11). Glitch power is left out, as in run R26.
