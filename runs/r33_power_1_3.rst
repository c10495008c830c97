..
   ==========================================================================
   r33_power_1_3.rst : power of release 1.3, whole run and window
   ==========================================================================

=============================================
R33: power of release 1.3 against release 1.2
=============================================

1. Method
=========

Release 1.3 signs off with its power over the workload window (run R32,
146.29 mW). Its whole-run figure, against which the target of 60 mW
stands, was taken by ``make power-whole-1.3``: the sign-off command's
power and slack checks with ``signoff/snipefly_1_3_whole.toml``, which is
release 1.3's configuration without the window, into
``build/signoff/power_whole_1_3``. ``make power-breakdown-whole-1.3`` and
``make power-breakdown-window-1.3`` then split both figures with the
scripts of run R26, into ``build/power_whole_1_3`` and
``build/power_window_1_3``. Every check of the breakdown passed in both:
the clock group traced to the sign-off's 5,105 cells, the session within
0 W of the sign-off table on every flop, SRAM and gate, and the parts
within 10 nW of the total. The what-if sessions of R26 were not run,
since they resize release 1.2's pads, hubs and leaf inverters to the cells
that release 1.3 already has.

.. code-block:: text

   figures: power_mw=44.748 period_ns=7.692 setup_slack_ns=0.16463 hold_slack_ns=0.095859
   total  44.75 mW on the run test=workload, mode func, corner typ_1p20V_25C
   TOTAL sign-off table 44.748395 mW, parts 44.748395 mW
   TOTAL sign-off table 146.288281 mW, parts 146.288283 mW

2. Breakdown
============

Both releases are split below by the same method (release 1.2: runs R26
and R29).

=============================================  ========  ========  ========  ========
Part                                           1.2       1.3       1.2       1.3
                                               whole     whole     window    window
                                               (mW)      (mW)      (mW)      (mW)
=============================================  ========  ========  ========  ========
Clock buffers and inverters, internal          12.385    5.802     18.518    9.521
Clock wires, switching of the clock nets       16.856    7.375     25.349    13.537
Flop clock pins                                37.170    15.118    51.062    26.225
Clock gates, internal                          0.012     0.058     0.017     0.069
SRAM clock pins                                0.089     0.089     0.350     0.350
**Clock network**                              66.511    28.441    95.296    49.701
SRAM access                                    3.266     3.266     47.898    47.899
Flop data and internal, apart from the clock   6.326     6.492     23.286    23.923
Combinational logic                            6.450     6.523     24.437    24.739
Leakage, all cells                             0.026     0.026     0.027     0.026
**Total**                                      82.579    44.748    190.942   146.288
=============================================  ========  ========  ========  ========

Release 1.3 draws 54.2% of release 1.2's power over the whole run and
76.6% over the window. All of the saving is in the clock network, which
falls to 43% of release 1.2's over the whole run and to 52% over the
window. The data, logic, SRAM and leakage parts are within 0.7 mW of
release 1.2's. Over the window the SRAMs take 47.9 mW, a third of release
1.3's power, which no clock change reduces.

3. Clock network
================

The clock network of release 1.3 over the window is split by level below.

=========================  =====  ========  =========  ==============================
Level                      Cells  Internal  Switching  Cells used
                                  (mW)      (mW)
=========================  =====  ========  =========  ==============================
Root, trunk and centre     6      0.116     0.196      ``buf_16``
Repeaters                  55     0.524     0.355      ``buf_16``
Hubs                       234    1.120     1.563      ``buf_8``
Clock gates                28     0.069     0.011      ``slgcp_1``
Pads                       1,955  1.303     0.841      1,944 ``buf_1``, 11 ``buf_8``
Taps                       559    2.926     1.448      ``buf_8``
Leaf trees                 2,126  2.966     8.752      2,091 ``inv_8``, 35 smaller
Leaf buffers under taps    104    0.535     0.288      ``buf_8``
``reg_clk`` tree           38     0.030     0.084      mixed
**Total**                  5,105  9.590     13.537
=========================  =====  ========  =========  ==============================

The tree builder, given ``inv_2``, ``inv_4`` and ``inv_8``, chose
``inv_8`` for almost every leaf, where release 1.2 had 791 ``inv_16`` and
1,375 ``inv_8``. The pin load that the leaf trees drive fell from 84.4 to
70.7 pF, and the wire from 24.7 to 24.1 pF.

The enable duty of each new gate is listed below. The five gates of
release 1.2 are open as before: 0.20 over the whole run and 0.80 over the
window.

=====================================  ============  ==========  =====
Gate                                   Whole run     Window      Flops
=====================================  ============  ==========  =====
``u_regs.u_access_gate``               0.0848        0.0000      215
``u_regs.gen_order_gate[0..7]``        0 to 0.0008   0.0000      288
``u_delta.u_assembly_gate``            0.1682        0.6622      176
``u_delta.u_rmw_gate``                 0.1079        0.3917      324
``u_delta.u_queue_gate``               0.0000        0.0000      520
``u_coef_store.u_window_gate``         0.0101        0.0000      128
``u_raw_writer.u_raw0_gate``, ``1``    0.0168        0.0662      64
``u_meas_buffer.gen_slice[0..7]``      0.0168        0.0662      192
=====================================  ============  ==========  =====

The delta queue takes no entry in the workload, since ``dlt_ready`` stays
high and every word passes straight to the output register.

4. Flop clock pins
==================

As in run R26, the flops' Liberty gives the clock pin a table without a
condition beside the conditional ones, which the timer adds in full.
Without that table the clock pins read 6.76 mW over the whole run and
9.88 mW over the window, against 15.12 and 26.22 mW. The signed-off
figures keep the timer's reading, as for release 1.2.

5. Limits of the figures
========================

The activity comes from a simulation without cell delays, so glitch power
is left out, as the power check notes. The power check weighs each state
table by the static probabilities of the interval it is given, so the
whole-run and window figures stand each for its own interval and do not
add up by time.
