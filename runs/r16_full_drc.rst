..
   ==========================================================================
   r16_full_drc.rst : the kit's extra DRC rules on release 1.1
   ==========================================================================

=============================================
R16: the kit's extra DRC rules on release 1.1
=============================================

1. Run
======

``make full-drc`` ran the sign-off command with the kit's extra rules
(``signoff/snipefly_full_drc.toml``, ``--only drc``, eight jobs) on the
GDS of release 1.1, the layout of run R14. The command cut the deck into
the same parts as in run R13 and ran up to four at once, each on one core
in flat mode. It started at 01:49. Eight of the nine parts finished, extra0 with its
181 rules after 166 minutes. The part of LU.c and LU.c1 had not finished
when it was stopped at 04:57, after 188 minutes, so that the results could
land within the session, and it wrote no marker database.

2. Parts
========

The parts, their rules, wall times and markers are listed below. Times
run from each part's command file to its marker database.

=========  ==========================================  ==============  ==============================
Part       Rules                                       Wall time       Markers
=========  ==========================================  ==============  ==============================
front      main deck, front end (41 rules)             10 min          0
back       main deck, back end (540 rules)             11 min          0
wells      main deck, wells (9 rules)                  11 min          0
extra1     LU.a                                        24 min          0
extra2     LU.d                                        20 min          0
extra3     LU.d1                                       20 min          0
extra5     M1.c to M5Fil.d, Slt.*, V1.b1 to V4.c1,     13 min          0
           TM1Fil.*, TM2Fil.* (90 rules)
extra0     NW.a to LBE.f: wells, implants, seal ring,  166 min         0
           pads, MIM, resistors, bipolars (181 rules)
extra4     LU.c, LU.c1                                 stopped at      none written
                                                       188 min
=========  ==========================================  ==============  ==============================

Every part that finished found no marker, so no marker has a place to
give and the flow needed no fix. Release 1.1's GDS has a result for every
extra rule but LU.c and LU.c1, which have no result on either release
(run R13). The latch-up rules LU.a, LU.d and LU.d1 took about 20 minutes
each, while LU.c and LU.c1 ran more than nine times as long without an
end. Density was not checked.
