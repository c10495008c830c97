..
   ==========================================================================
   r39_release_1_3_1.rst : release 1.3.1 from a clean checkout
   ==========================================================================

=========================================
R39: release 1.3.1 from a clean checkout
=========================================

1. Run
======

A clean clone of commit b7dffac, with an empty build folder, ran ``make
signoff SIGNOFF_JOBS=4``: the synthesis of release 1.3's RTL, release
1.3.1's flow to GDS from the committed balance table, the patched copy of
release 1.2's testbench, the hand-off views, the sign-off command with
``--release`` and the project's own checks. It started at 08:11, the sign-off
command ended with SIGNOFF PASS and its record check 22 of 22 against
``runs/signoff.csv``, and the own checks ended at 09:32 with exit status
0. The same clone then ran ``make eco-metal final-1.3``, which rebuilt
releases 1.0, 1.1, 1.2 and 1.3 from their RTL. CI and the extra-rule run
R31 ran beside it.

.. code-block:: text

   SIGNOFF PASS snipefly-1.3.1: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       22 of 22 items passed

The lock check has nothing to compare in a clone outside the workspace. A
first clone, of commit 469394c, ended with the same 28 checks passed and
its record check in error, since release 1.3.1's rows were not yet
committed to ``runs/signoff.csv``. It was stopped in its own checks.

2. Byte for byte
================

The final DEF of each release came out identical to that of the working
build: release 1.3.1's to that of run R38, release 1.3's to that of runs
R32 and R34, and releases 1.0 to 1.2 to those of run R34. The make call of
the earlier releases ended at 09:40 with exit status 0.

.. code-block:: text

   094b6fdf02b09a998a9ec33495e710325e878def0499dd4ed844d090e5b19874  build/flow/final/snipefly.def
   7885d91c0932e7e014e3d175dc43e93bb499d13298d67662a8d9c4428d4db4dd  build/flow/release_1_1/snipefly.def
   ed8a4c6629acc252e6d45f4fa37923a31706f7ac13fdd875214ed63dad9b9ab9  build/flow/release_1_2/snipefly.def
   05418a70a3ac976d39f606875978dac9b78726b5f385374818073c70b5250706  build/flow/release_1_3/snipefly.def
   72121b131b6fb1d7c383d71c0f2e8950079fb227882205258a0f905064be0717  build/flow/release_1_3_1/snipefly.def

Release 1.1's ECO stage reads ``flow/spares.tcl``, which release 1.3.1
changed for spares placed ahead of the tree, and its layout came out as
before.

3. Own checks
=============

The own checks gave the results below on release 1.3.1's layout. Each of
their negative targets refused its bad input.

==============================  ======  ==================================================
Check                           Result  Figure
==============================  ======  ==================================================
Hand-off views                  pass    LEF, timing models within 10 ps of flat timing at
                                        both corners, netlist equal to the proven one
Scan shift                      pass    8 chains, 11,773 flops with the 79 spare flops,
                                        256 bits each
DC electromigration             pass    41.6% of the limit at worst (Metal1 cell pin)
Clock report, slow corner       pass    insertion 1.935 ns, skew 0.231 ns
Clock report, fast corner       pass    insertion 0.862 ns, skew 0.126 ns
Scan enable in shift            pass    slow and fast, no limit miss on 2,200 nets
TopMetal layers                 pass    no TopMetal2
Layout gate                     pass    overflow 0 at the start of all six detailed
                                        routes, no router violation
Outline and scan, routed        pass    56.01% utilization, chains of 1,664 to 1,672
                                        and 96 flops
Final netlist against the RTL   pass    equivalent to release 1.3's RTL, scan held off
Gate enables                    pass    28 gates at both corners, worst setup 0.449 ns
                                        extracted
Drop-in against release 1.2     pass    abstract, die, macros and grid alike
IR drop at the chip's feeds     pass    0.222% on VDD, 0.204% on VSS, window power
DC electromigration, feeds      pass    41.7% of the limit at worst
Clock budget                    pass    as in the specification, section 12.1
Spare reach                     pass    1,106 spare cells, every logic cell within
                                        300 um of a cluster
==============================  ======  ==================================================

The clock report gave the lines below at the slow corner.

.. code-block:: text

   clock    sinks       count      min     mean      max     skew  levels typical
   clk      registers   11677    1.704    1.824    1.935    0.231      12      11
   clk      srams          11    1.257    1.363    1.527    0.270       7       6

4. Not covered here
===================

The kit's extra DRC rules did not run on release 1.3.1's GDS.
