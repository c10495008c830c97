..
   ==========================================================================
   r35_insertion_1_3.rst : clock insertion of release 1.3
   ==========================================================================

=========================================
R35: clock insertion of release 1.3
=========================================

1. Miss
=======

Release 1.3's latest register takes its clock 2.201 ns after the port at
the slow corner on extracted parasitics, against the specification's
2.0 ns (run R34). Release 1.2's latest took 1.969 ns. The sign-off
command's clock check passed, since it judges the arrivals at the port
registers against their mean, and its mean latency is 1.956 ns (run R32).
The miss was found by the own clock report of the release run, after the
kit's extra rules had started on the GDS.

2. Cause
========

Two changes of the clock stage each slow the latest branch, and the
balance then pads every other tap up to it.

* The hubs below the centre are ``sg13g2_buf_8`` in place of ``buf_16``,
  for 1.5 mW over the window (run R29). Run R26 had estimated 0.16 ns more
  on the latest register for them, and the review of the plan (P13-05)
  warned of them.
* The 31 heads stand under four centre hubs of up to eight heads, where
  release 1.2 had two of four.

3. Trials
=========

Each trial was laid out anew from the same RTL in a clone of its own
(``/var/cache`` scratch, not kept), with one change to
``flow/clock_tree_1_3.tcl`` over the one before, and judged by the own
clock report on its extracted layout.

=====  ======================================  =========  ======  ======
Trial  Clock stage                             Insertion  Skew    Pads
                                               (ns)       (ns)
=====  ======================================  =========  ======  ======
R34    ``buf_8`` hubs, 4 centre hubs of 8      2.201      0.235   1,955
a      ``buf_16`` hubs                         2.049      0.205   1,590
b      ``buf_16`` hubs, 8 centre hubs of 4     2.021      0.210   1,537
=====  ======================================  =========  ======  ======

Neither trial reached 2.0 ns. The trunk's last repeater drives all the
centre hubs, eight in trial b, and is slower for it. A tree that meets the
target needs fewer pads below the centre or a faster trunk, which were not
tried.

4. Decision
===========

Release 1.3 keeps the layout of runs R32 and R34. Its extra-rule run
(R31) takes over four hours, which a new layout would have had to start
again, and trial b, the nearest, still missed. The miss stands in
``signoff/pending`` under ``clock-insertion`` and in the README, and the
chip takes release 1.3's clock arrival from its timing views
(integration notes, section 10.2). The power and timing of the trials
were not measured.
