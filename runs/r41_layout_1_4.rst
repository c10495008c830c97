..
   ==========================================================================
   r41_layout_1_4.rst : layout trials of release 1.4
   ==========================================================================

==================================
R41: the layout of release 1.4
==================================

1. Start
========

Release 1.4's RTL (specification, section 13) was laid out by release
1.3.1's flow, unchanged at first, in the variant ``release_1_4`` with its
own first layout for the clock balance (``release_1_4_first``). Each trial
ran from synthesis through every stage in the working tree and was judged
by the layout gate (``make flow-gate RELEASE=1.4``), which reads the
overflow of every global route that a detailed route starts from, the
router's violations and the flow's own timing. A trial whose placement
differs needs a first layout of its own, since the balance table names the
taps that the clock stage makes from the placement.

2. Trials
=========

The table gives each trial with its change over the one before it. Trials
a and b ran on the first version of release 1.4's RTL (commit 6513a57),
trials c and d on the RTL that was released (commit 6959249), which differs
only in the source of ``STATUS.DONE``.

=====  ==========================================  ============  ============  ==========  =========  ========
Trial  Change                                      Overflow,     Overflow,     Router      Setup      Hold
                                                   first route   last route    violations  (ns)       (ns)
=====  ==========================================  ============  ============  ==========  =========  ========
a      release 1.3.1's flow                        stopped in the chain stitch
b      a, synchronizer nets kept from buffering    8             13            0           +0.427     +0.067
c      b, placement aimed at 90% of routing        0             1             0           +0.239     +0.083
       capacity, released RTL
d      c, Metal2 keeps 35% of its tracks           0             0             0           +0.448     +0.080
=====  ==========================================  ============  ============  ==========  =========  ========

Trial a stopped in global placement, where the chain stitch found a reset
synchronizer's first stage driving a buffer in place of its second stage:

.. code-block:: text

   Error: global_place.tcl, 78 scan: synchronizer stage u_reg_cross_reset.sync_stage1$_SDFF_PP1_
   has no second stage among the scan flops, Q drives: {u_reg_cross_reset.sync_stage1$_SDFF_PP1_/Q} rebuffer26194/A

In release 1.4 the first stage of each reset synchronizer samples the
reset input, and the timing repair of global placement rebuffered that
net. A buffer there also takes time from the first stage's settling, so
the nets behind every synchronizer's first stage are now marked
``dont_touch`` after the scan swap (``SYNC_NETS_FIXED``, nine nets), and
the stitch lifts the mark only for its own connection.

Trial b routed without a violation but left 8 tracks over capacity at the
end of global routing, on seven gcell edges at the south-west corner of
coefficient bank 4 (x 1,706 to 1,822 um, y 554 to 569 um), and 13 after the
power recovery's route. The congested edges carry the east bits of the
feed-through bus and the crossbar's mux trees: 330 ``a221oi_1`` cells of
the crossbar, which reads the measurement buffer's words, lay within
170 x 120 um of that corner. Counted in bins of 200 um, release 1.3.1's
``a221oi_1`` cells lay densest between x 800 and 1,800 um, and trial b's
between 1,200 and 2,200 um. Trial c aims the placer's routability mode at
90% of the routing capacity in place of 100%
(``-routability_target_rc_metric 0.9``), so that it swells the crowded
cells earlier. The main route then ended with no overflow, and the power
recovery's full route with one Metal2 track over, in a gcell at the west
edge of the east macro column (x 1,814 to 1,822 um, y 1,015 um), which the
macros cut in part, on nets that leave the column's channels and turn
along its edge. Trial d keeps 35% of Metal2 for pin access where
``fastroute.tcl`` keeps 40% for the other releases, and every global route
ended with no overflow.

3. Result
=========

Trial d is release 1.4's layout (commit 6cb1250, final DEF sha256
5f686dda...ddca). Its gate:

.. code-block:: text

   global-route overflow at the start of each detailed route: 0 0 0 0 0 0 0 0 0 0
   pass     router violations          0
   pass     setup slack (ns)           0.447997
   pass     hold slack (ns)            0.0802258
   FLOW GATE PASS

The sign-off figures of this layout are those of run R42.

4. Not checked
==============

The trials other than d were not kept, and their timing is the flow's
own, not the sign-off command's. The Metal2 reserve of 35% was not tried
on the other releases, and the detailed router's margin at it rests on
this layout alone.
