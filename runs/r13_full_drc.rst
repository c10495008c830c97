..
   ==========================================================================
   r13_full_drc.rst : the kit's extra DRC rules on release 1.0
   ==========================================================================

=============================================
R13: the kit's extra DRC rules on release 1.0
=============================================

1. Run
======

The sign-off command ran the kit's DRC deck with its extra rules
(``signoff/snipefly_full_drc.toml``, ``--only drc``) on the GDS of
release 1.0, rebuilt from ``release/1.0/rtl`` and identical to that of run
R11. The earlier run of this deck with two jobs took the deck whole, on
one core, and had not finished after 4 hours 50 minutes. This run had
eight jobs (``-j 8``), so the command cut the deck into parts by rule and
ran up to four at once, each on one core in flat mode. It started at
23:26 and was stopped at 02:00, when two parts had run for 147 minutes,
to free memory for the release run of release 1.1 (run R15) beside the
extra rules on release 1.1's GDS (run R16).

2. Parts
========

The parts, their rules, wall times and markers are listed below. Times
run from each part's command file to its marker database. The part logs
were written to ``/dev/null`` by the command, but a part that is stopped
still writes the rules it has finished to its marker database, which
shows how far it came.

=========  ==========================================  ==============  ==============================
Part       Rules                                       Wall time       Markers
=========  ==========================================  ==============  ==============================
front      main deck, front end (41 rules)             8 min           0
back       main deck, back end (540 rules)             7 min           0
wells      main deck, wells (9 rules)                  9 min           0
extra1     LU.a                                        20 min          0
extra2     LU.d                                        18 min          0
extra3     LU.d1                                       18 min          0
extra5     M1.c to M5Fil.d, Slt.*, V1.b1 to V4.c1,     9 min           0
           TM1Fil.*, TM2Fil.* (90 rules)
extra0     NW.a to LBE.f: wells, implants, seal ring,  stopped at      0 in the 42 rules from NW.a
           pads, MIM, resistors, bipolars (181 rules)  147 min         to pSD.c that finished
extra4     LU.c, LU.c1                                 stopped at      none written
                                                       147 min
=========  ==========================================  ==============  ==============================

Every part that finished found no marker, and so did the first 42 rules
of extra0, so no marker has a place to give. The two latch-up parts LU.a
and LU.d took about 20 minutes each, while the part of LU.c and LU.c1 had
not finished after seven times as long. Part extra0 came as far as
``pSD.c``, the 42nd of its rules, in 147 minutes on one core in flat mode.

3. Not covered
==============

LU.c, LU.c1 and the rules of extra0 from ``pSD.d`` on have no result on
release 1.0. The
same parts of the run on release 1.1 (run R16) are the next result for
those rules.
