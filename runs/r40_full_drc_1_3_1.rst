..
   ==========================================================================
   r40_full_drc_1_3_1.rst : the kit's extra DRC rules on release 1.3.1
   ==========================================================================

=================================================
R40: the kit's extra DRC rules on release 1.3.1
=================================================

1. Run
======

``make full-drc``, then release 1.3.1's, ran the kit's DRC deck with its
extra rules on release 1.3.1's GDS, rebuilt in this build folder from
commit 364c1b9 (final DEF sha256 72121b13...0717, as in R38). It started
at 17:22 and split the deck into nine parts at 17:26. It was stopped at
18:12, after 46 minutes, when release 1.4 was laid out and its GDS took
the extra-rule run (run R44), since the machine holds one such run beside
a sign-off run and a run takes four and a half to five hours.

2. Parts
========

The parts that had finished are listed below, with the time from each
part's command file to its marker database.

=========  ==========================================  ============  =======
Part       Rules                                       Time          Markers
=========  ==========================================  ============  =======
back       main deck, back end                         8 min         0
front      main deck, front end                        9 min         0
wells      main deck, wells                            10 min        0
extra1     LU.a                                        19 min        0
extra2     LU.d                                        19 min        0
extra3     LU.d1                                       2 min         0
extra5     M1.c to M5Fil.d, Slt.*, V1.b1 to V4.c1,     10 min        0
           TM1Fil.*, TM2Fil.*
extra0     NW.a to LBE.f                               not finished  none
extra4     LU.c, LU.c1                                 not finished  none
=========  ==========================================  ============  =======

3. Result
=========

Seven of the nine parts finished with no marker, and the command gave no
verdict, so release 1.3.1 still has none. The part of LU.d1 wrote its
database two minutes after its command file, where it took 17 to 20
minutes on releases 1.2 and 1.3, so its time here is not explained and
its result is not counted on. Release 1.3.1 is replaced by release 1.4,
whose extra-rule run is R44.
