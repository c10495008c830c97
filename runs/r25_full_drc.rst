..
   ==========================================================================
   r25_full_drc.rst : the kit's latch-up rules on releases 1.2 and 1.0
   ==========================================================================

======================================================
R25: the kit's extra DRC rules on releases 1.2 and 1.0
======================================================

1. Runs
=======

The sign-off command ran the kit's DRC deck with its extra rules
(``signoff/snipefly_full_drc.toml``, ``--only drc``, eight jobs) twice,
so that the part of LU.c and LU.c1, which no earlier run of release 1.2
or 1.0 had finished, could run to its end. The run on release 1.2's GDS,
with the command of ``make full-drc``, started at 17:14 with its normal priority against the
out-of-memory killer, and split the deck into nine parts from 17:22. The
run on release 1.0's GDS, with the command of ``make full-drc-1.0``,
started at 17:32 with the
lowest priority, so that the killer would take it first, and began its
parts at 17:39. The testbench, formal and timing runs of V02 and R27, a
run of ``.ci/run`` and the record run R28 shared the machine with them.

2. Parts
========

The parts are listed below, with the time from each part's command file
to its marker database.

=========  ==========================================  ===========  =======  ===============  =======
Part       Rules                                       Release 1.2  Markers  Release 1.0      Markers
=========  ==========================================  ===========  =======  ===============  =======
back       main deck, back end (540 rules)             9 min        0        8 min            0
front      main deck, front end (41 rules)             9 min        0        8 min            0
wells      main deck, wells (9 rules)                  10 min       0        9 min            0
extra1     LU.a                                        25 min       0        24 min           0
extra2     LU.d                                        22 min       0        20 min           0
extra3     LU.d1                                       17 min       0        17 min           0
extra5     M1.c to M5Fil.d, Slt.*, V1.b1 to V4.c1,     11 min       0        10 min           0
           TM1Fil.*, TM2Fil.* (90 rules)
extra0     NW.a to LBE.f: wells, implants, seal ring,  158 min      0        stopped at 131   none
           pads, MIM, resistors, bipolars (181 rules)                        min
extra4     LU.c, LU.c1                                 254 min      0        250 min          0
=========  ==========================================  ===========  =======  ===============  =======

3. Result
=========

On release 1.2 every part finished with no marker. The part of LU.c and
LU.c1 ran 254 minutes, against 262 on release 1.1 (run R19), and the
command ended at 21:37 with its ``drc`` check passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 15737 s
   SIGNOFF PARTIAL snipefly (not signed off): 1 passed; not run: lock, design, ...

The check held the GDS to the database (0 shapes missing, 0 cells
different) and ran 862 rules of the kit's deck. Release 1.2 is thus clean
under every rule of the deck, the extra rules included, and nothing needed
a fix. Density was not checked.

On release 1.0 the out-of-memory killer stopped the run's part of the 181
rules at 19:50 and the command itself at 19:59, while the record run R28
took most of the memory; the command thus gave no verdict. The part of
LU.c and LU.c1 was not stopped. It ran on to its end and wrote its marker
database at 21:49, with no marker, and its log reads as below.

.. code-block:: text

   Rule LU.c: 0 error(s)
   Rule LU.c1: 0 error(s)
   Number of DRC errors for maximum rule set: 0
   2026-12-26 21:49:36 +0000: Memory Usage (3350180K) : KLayout DRC run for maximum ruleSet completed in 15023.79 seconds

Every part of the extra rules has now run on release 1.0 with no marker:
the 181 rules in R20 and LU.c and LU.c1 here. These results come from two
runs, and the sign-off command has given no single verdict on release
1.0's extra rules.
