..
   ==========================================================================
   r44_full_drc_1_4.rst : the kit's extra DRC rules on release 1.4
   ==========================================================================

===============================================
R44: the kit's extra DRC rules on release 1.4
===============================================

1. Run
======

``make full-drc`` (``signoff/snipefly_full_drc.toml -D layout=release_1_4
-D synth=synth_1_4 --only drc -j 8``) ran the kit's DRC deck with its
extra rules on release 1.4's GDS, from the layout of runs R41 and R42
(final DEF sha256 5f686dda...ddca, which the release run R43 rebuilt byte
for byte). It started at 18:11 and split the deck into nine parts at
18:13, four at a time. The record run R42, a first record run that the
kernel stopped for memory, the release runs of R43, the power runs and
two CI runs shared the machine with it.

2. Parts
========

The parts are listed below, with the time from each part's command file
to its marker database, beside release 1.3's (run R31).

=========  ==========================================  ===============  =======  ===========  =======
Part       Rules                                       Release 1.3      Markers  Release 1.4  Markers
=========  ==========================================  ===============  =======  ===========  =======
back       main deck, back end (540 rules)             10 min           0        7 min        0
front      main deck, front end (41 rules)             12 min           0        9 min        0
wells      main deck, wells (9 rules)                  13 min           0        9 min        0
extra1     LU.a                                        24 min           0        20 min       0
extra2     LU.d                                        23 min           0        18 min       0
extra3     LU.d1                                       20 min           0        18 min       0
extra5     M1.c to M5Fil.d, Slt.*, V1.b1 to V4.c1,     12 min           0        9 min        0
           TM1Fil.*, TM2Fil.* (90 rules)
extra0     NW.a to LBE.f: wells, implants, seal ring,  189 min          0        172 min      0
           pads, MIM, resistors, bipolars (181 rules)
extra4     LU.c, LU.c1                                 not finished     none     unfinished    none
=========  ==========================================  ===============  =======  ===========  =======

3. Result
=========

Eight of the nine parts finished with no marker: the main deck's 590
rules and every extra rule but LU.c and LU.c1. The part of LU.c and LU.c1
had run 290 minutes at 23:03, beside the other runs, when work had to
stop, and the run ends with it, so the command gave no verdict and the two
rules have no result on release 1.4. On release 1.2's GDS that part took
254 minutes on its own, and on release 1.3's it did not finish in two
runs (R31). The part's command, ``make full-drc``, must run again on
release 1.4's GDS, for about five hours, best with the machine to itself.
