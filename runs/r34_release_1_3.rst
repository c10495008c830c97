..
   ==========================================================================
   r34_release_1_3.rst : release 1.3 from a clean checkout
   ==========================================================================

=======================================
R34: release 1.3 from a clean checkout
=======================================

1. Run
======

A clean clone of commit 853edf4, with an empty build folder, ran ``make
signoff SIGNOFF_JOBS=4``: the synthesis of release 1.3's RTL and its flow
to GDS, the patched copy of release 1.2's testbench, release 1.3's
hand-off views, the sign-off command with ``--release`` and the project's
own checks. It started at 02:01 and the sign-off command ended with
SIGNOFF PASS, its record check 22 of 22 against ``runs/signoff.csv``. The
own checks ended at 03:10 with one miss, the clock report's insertion,
so the target exited with status 2. The same clone then ran ``make
eco-metal``, which rebuilt releases 1.0, 1.1 and 1.2 from release 1.0's
RTL, with exit status 0, at 03:14. The extra-rule run R31 ran beside it.

.. code-block:: text

   SIGNOFF PASS snipefly-1.3: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       22 of 22 items passed

The lock check has nothing to compare in a clone outside the workspace.

2. Byte for byte
================

The final DEF of each release came out identical to that of the working
build, release 1.3's to that of run R32.

.. code-block:: text

   094b6fdf02b09a998a9ec33495e710325e878def0499dd4ed844d090e5b19874  build/flow/final/snipefly.def
   7885d91c0932e7e014e3d175dc43e93bb499d13298d67662a8d9c4428d4db4dd  build/flow/release_1_1/snipefly.def
   ed8a4c6629acc252e6d45f4fa37923a31706f7ac13fdd875214ed63dad9b9ab9  build/flow/release_1_2/snipefly.def
   05418a70a3ac976d39f606875978dac9b78726b5f385374818073c70b5250706  build/flow/release_1_3/snipefly.def

3. Own checks
=============

The own checks gave the results below on release 1.3's layout. Each of
their negative targets refused its bad input.

==============================  ======  ==================================================
Check                           Result  Figure
==============================  ======  ==================================================
Hand-off views                  pass    LEF, timing models within 10 ps of flat timing at
                                        both corners, netlist equal to the proven one
Scan shift                      pass    8 chains, 11,694 flops, 256 bits each
DC electromigration             pass    50.2% of the limit at worst (Metal1 cell pin)
Clock report, slow corner       miss    insertion 2.201 ns over 2.0, skew 0.235 ns
Clock report, fast corner       pass    insertion 0.937 ns, skew 0.116 ns
Scan enable in shift            pass    slow and fast, no limit miss on 2,254 nets
TopMetal layers                 pass    no TopMetal2
Layout gate                     pass    overflow 0 at the first and the last detailed
                                        route, no router violation
Outline and scan, routed        pass    55.76% utilization, chains of 1,656 to 1,657
                                        and 96 flops
Final netlist against the RTL   pass    equivalent, scan held off
Gate enables                    pass    28 gates at both corners, after the tree and
                                        extracted
Drop-in against release 1.2     pass    abstract, die, macros and grid alike
IR drop at the chip's feeds     pass    0.236% on VDD, 0.214% on VSS, window power
DC electromigration, feeds      pass    50.3% of the limit at worst
==============================  ======  ==================================================

The clock report reads the extracted layout at each corner with the
registers' latest arrival. It gave the lines below at the slow corner.

.. code-block:: text

   clock    sinks       count      min     mean      max     skew  levels typical
   clk      registers   11598    1.966    2.081    2.201    0.235      15      12
   clk      srams          11    1.515    1.634    1.710    0.195       8       7
   reg_clk  registers      96    0.548    0.551    0.554    0.006       8       8

The insertion misses the specification's 2.0 ns by 0.201 ns. Run R35
gives its cause and the trials that followed.
