..
   ==========================================================================
   r31_full_drc_1_3.rst : the kit's extra DRC rules on release 1.3
   ==========================================================================

===============================================
R31: the kit's extra DRC rules on release 1.3
===============================================

1. Run
======

The sign-off command ran the kit's DRC deck with its extra rules on
release 1.3's GDS, with the command of ``make full-drc``
(``signoff/snipefly_full_drc.toml -D layout=release_1_3 -D
synth=synth_1_3 --only drc -j 8``), as soon as the final layout was built.
It started at 00:39 and split the deck into nine parts from 00:46. A
first run, started at 23:51 on the third trial layout of run R30, was
stopped at 00:36 when the layout changed. The record run R32, the release
run R34, the power runs of R33, the trials of R35 and three CI runs
shared the machine with it.

2. Parts
========

The parts are listed below, with the time from each part's command file
to its marker database, beside release 1.2's (run R25).

=========  ==========================================  ===========  =======  ===============  =======
Part       Rules                                       Release 1.2  Markers  Release 1.3      Markers
=========  ==========================================  ===========  =======  ===============  =======
back       main deck, back end (540 rules)             9 min        0        10 min           0
front      main deck, front end (41 rules)             9 min        0        12 min           0
wells      main deck, wells (9 rules)                  10 min       0        13 min           0
extra1     LU.a                                        25 min       0        24 min           0
extra2     LU.d                                        22 min       0        23 min           0
extra3     LU.d1                                       17 min       0        20 min           0
extra5     M1.c to M5Fil.d, Slt.*, V1.b1 to V4.c1,     11 min       0        12 min           0
           TM1Fil.*, TM2Fil.* (90 rules)
extra0     NW.a to LBE.f: wells, implants, seal ring,  158 min      0        189 min          0
           pads, MIM, resistors, bipolars (181 rules)
extra4     LU.c, LU.c1                                 254 min      0        not finished     none
=========  ==========================================  ===========  =======  ===============  =======

3. Result
=========

Eight of the nine parts finished with no marker: the main deck's 590
rules and every extra rule but LU.c and LU.c1. The part of LU.c and LU.c1
had run 204 minutes at 04:10, when the session had to land and the run
was stopped with it, so the command gave no verdict and the two rules
have no result on release 1.3. On release 1.2 that part took 254 minutes
on its own, and this run's other long part took 189 minutes against 158,
beside the other runs, so about five hours would have been needed. The part's command, ``make full-drc``, must run
again on release 1.3's GDS, for about four and a half hours.

4. Second run
=============

``make full-drc`` (now ``make full-drc-1.3``) ran again on release 1.3's
GDS, unchanged (DEF sha256 05418a70...0706), all nine parts in one run. A
first try at 04:37 was stopped at 05:25 with the machine's other runs
when the disk filled, and the run was started again at 05:28. The release
1.3.1 runs R38 and R39, its clock-stage trials (R36), the proofs of R37
and two CI runs shared the machine with it. The parts took the times
below, from the deck's split at 05:37.

=========  ==========================================  ============  =======
Part       Rules                                       Time          Markers
=========  ==========================================  ============  =======
back       main deck, back end (540 rules)             34 min        0
front      main deck, front end (41 rules)             48 min        0
wells      main deck, wells (9 rules)                  46 min        0
extra1     LU.a                                        25 min        0
extra2     LU.d                                        24 min        0
extra3     LU.d1                                       70 min        0
extra5     M1.c to M5Fil.d, Slt.*, V1.b1 to V4.c1,     37 min        0
           TM1Fil.*, TM2Fil.* (90 rules)
extra0     NW.a to LBE.f (181 rules)                   216 min       0
extra4     LU.c, LU.c1                                 not finished  none
=========  ==========================================  ============  =======

Eight parts finished with no marker again. The part of LU.c and LU.c1 had
run about 290 minutes at 10:25, against 254 minutes alone on release
1.2's GDS, when the work had to be handed in and the run was stopped with
it, so release 1.3 still has no single verdict. Beside other runs the
part takes longer than the time that was left, so its next run should
have the machine to itself.
