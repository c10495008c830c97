..
   ==========================================================================
   r20_release_1_0.rst : release 1.0's extra DRC rules and own sign-off
   ==========================================================================

==========================================================
R20 and R21: release 1.0's extra DRC rules and sign-off
==========================================================

1. Extra DRC rules (R20)
========================

``make full-drc-1.0`` ran the sign-off command with the kit's extra rules
(``--only drc``, eight jobs) on release 1.0's GDS, rebuilt from
``release/1.0/rtl`` and identical to that of runs R11, R12 and R13. It
started at 07:08 and began the nine parts at 07:14, beside the extra-rule
run R19 on release 1.1, the CI run and run R21. Run R13 had stopped its
parts of LU.c and LU.c1 and of the 181 rules after 147 minutes.

Eight of the nine parts finished, each with no marker, among them the
part of the 181 rules from NW.a to LBE.f, which R13 had stopped after 42
of them. The part of LU.c and LU.c1 was stopped at 10:34, after 200
minutes on one core, so that the results could land within the session;
on release 1.1 the same part took 262 minutes (run R19). It wrote no
marker database. The parts are listed below; times run from each part's
command file to its marker database.

=========  ==========================================  ==============  ==============================
Part       Rules                                       Wall time       Markers
=========  ==========================================  ==============  ==============================
front      main deck, front end (41 rules)             10 min          0
back       main deck, back end (540 rules)             8 min           0
wells      main deck, wells (9 rules)                  10 min          0
extra1     LU.a                                        21 min          0
extra2     LU.d                                        18 min          0
extra3     LU.d1                                       18 min          0
extra5     M1.c to M5Fil.d, Slt.*, V1.b1 to V4.c1,     10 min          0
           TM1Fil.*, TM2Fil.* (90 rules)
extra0     NW.a to LBE.f: wells, implants, seal ring,  165 min         0
           pads, MIM, resistors, bipolars (181 rules)
extra4     LU.c, LU.c1                                 stopped at      none written
                                                       200 min
=========  ==========================================  ==============  ==============================

Release 1.0's GDS thus has a result for every rule of the deck with its
extra rules but LU.c and LU.c1, and no part found a marker. Density was
not checked.

2. Sign-off under its own configuration (R21)
=============================================

The sign-off command ran with the release bars on release 1.0's layout,
RTL and testbench (``signoff/snipefly_1_0.toml``, with three jobs; ``make
signoff-1.0 SIGNOFF_JOBS=3`` now gives the same command). A first attempt with
six jobs was stopped by the kernel's out-of-memory killer 15 minutes in,
with the sign-off command's process at 11.7 GB beside the two extra-rule
runs; the second, started at 08:49, took 46 minutes and ended with SIGNOFF
PASS.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  bench        16 of 16 items passed, 571 s
   PASS  rtl          7 of 7 items passed, 1024 s
   PASS  lvs          10 of 10 items passed, 1449 s
   PASS  slack        36 of 36 items passed, 1699 s
   PASS  drc          3 of 3 items passed, 2314 s
   PASS  mutants      2 of 2 items passed, 2753 s
           note: survivor 102 (control): release/1.0/rtl/sf_mac_group.v:88: gen_group[3].u_group.round_valid stuck at 0
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS snipefly: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are those of run R11: setup +0.139 ns, hold +0.062 ns, cell
area 1,709,078 um2, utilization 55.86% and 81.94 mW on the workload. The
record check compared them with ``runs/signoff.csv``, which holds release
1.1's record (run R17), within the command's bounds for each figure.
Mutant 102 survives release 1.0's testbench, which has no clip run; the
release 1.1 testbench catches it.
