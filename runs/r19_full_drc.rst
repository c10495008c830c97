..
   ==========================================================================
   r19_full_drc.rst : the kit's extra DRC rules on release 1.1 (R17 layout)
   ==========================================================================

=========================================================
R19: the kit's extra DRC rules on release 1.1, R17 layout
=========================================================

1. Run
======

``make full-drc`` ran the sign-off command with the kit's extra rules
(``signoff/snipefly_full_drc.toml``, ``--only drc``, eight jobs) on the
GDS of release 1.1 as run R17 built it, whose DEF run R18 rebuilt byte
for byte from a clean checkout. The command cut the deck into the
same nine parts as in runs R13 and R16 and ran up to four at once, each
on one core in flat mode. It started at 05:50 and began the parts at
05:56. The record run R17, the release run R18, a CI run and
the extra rules on release 1.0 (run R20) ran beside it.

All nine parts finished, each with no marker. The part of LU.c and LU.c1,
which runs R13 and R16 had stopped unfinished after 147 and 188 minutes,
ended after 262 minutes (15,746 seconds on one core), and the command
ended with its ``drc`` check passed after 4 hours 28 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 16107 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The items were the GDS against the database (no shape missing, no cell
different) and the deck, which ran 862 KLayout rules. The run was
``--only drc`` and so no sign-off: the command's verdict line reads
SIGNOFF PARTIAL, as it does for any run of some checks.

2. Parts
========

The parts, their rules, wall times and markers are listed below. Times
run from each part's command file to its marker database.

=========  ==========================================  ==============  ==============================
Part       Rules                                       Wall time       Markers
=========  ==========================================  ==============  ==============================
front      main deck, front end (41 rules)             9 min           0
back       main deck, back end (540 rules)             7 min           0
wells      main deck, wells (9 rules)                  10 min          0
extra1     LU.a                                        21 min          0
extra2     LU.d                                        18 min          0
extra3     LU.d1                                       18 min          0
extra5     M1.c to M5Fil.d, Slt.*, V1.b1 to V4.c1,     9 min           0
           TM1Fil.*, TM2Fil.* (90 rules)
extra0     NW.a to LBE.f: wells, implants, seal ring,  162 min         0
           pads, MIM, resistors, bipolars (181 rules)
extra4     LU.c, LU.c1                                 262 min         0
=========  ==========================================  ==============  ==============================

No part found a marker, so no marker has a place to give and the flow
needed no fix. Release 1.1's GDS, as built by runs R17 and R18, thus has
a result for every rule of the kit's deck with its extra rules, the
SRAMs excepted, which the command reads as black boxes. The latch-up
rules LU.c and LU.c1 took about thirteen times as long as LU.a, LU.d and
LU.d1, all on one core in flat mode. Density was not checked.
