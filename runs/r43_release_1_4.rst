..
   ==========================================================================
   r43_release_1_4.rst : release 1.4 from a clean checkout
   ==========================================================================

=======================================
R43: release 1.4 from a clean checkout
=======================================

1. Run
======

A clean clone of commit 9dacab6, with an empty build folder, ran ``make
signoff SIGNOFF_JOBS=4``: the synthesis of release 1.4's RTL, release
1.4's flow to GDS from the committed balance table, the patched copy of
release 1.2's testbench, the hand-off views, the sign-off command with
``--release`` and the project's own checks, among them the aborted-access
bench and the reset reach check. It started at 20:16, the sign-off command
ended with SIGNOFF PASS and its record check 22 of 22 against
``runs/signoff.csv``, and the own checks ended at 21:53 with exit status
0. The same clone then ran ``make eco-metal final-1.3 final-1.3.1``,
which rebuilt releases 1.0 to 1.3.1 from their RTL by 22:06. CI and the
extra-rule run R44 ran beside it.

.. code-block:: text

   SIGNOFF PASS snipefly-1.4: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       22 of 22 items passed

The lock check has nothing to compare in a clone outside the workspace. A
first clone, of commit 547a833, gave the same SIGNOFF PASS, but its own
checks found no rule for the final netlist of ``equiv-1.4``: the
prerequisite named a variable that ``flow/release_1_4.mk`` sets only after
it includes ``tools/release_1_4.mk``, so the final netlist was not proved
there and the view checks' negative target missed the proven netlist.
Commit 9dacab6 names the netlist by its folder. Its other own checks
passed, and it rebuilt the earlier releases as below.

2. Byte for byte
================

The final DEF of each release came out identical to that of the working
build: release 1.4's to that of runs R41 and R42, release 1.3.1's to that
of runs R38 and R39, release 1.3's to that of runs R32 and R34, and
releases 1.0 to 1.2 to those of run R39, in both clones.

.. code-block:: text

   094b6fdf02b09a998a9ec33495e710325e878def0499dd4ed844d090e5b19874  build/flow/final/snipefly.def
   7885d91c0932e7e014e3d175dc43e93bb499d13298d67662a8d9c4428d4db4dd  build/flow/release_1_1/snipefly.def
   ed8a4c6629acc252e6d45f4fa37923a31706f7ac13fdd875214ed63dad9b9ab9  build/flow/release_1_2/snipefly.def
   05418a70a3ac976d39f606875978dac9b78726b5f385374818073c70b5250706  build/flow/release_1_3/snipefly.def
   72121b131b6fb1d7c383d71c0f2e8950079fb227882205258a0f905064be0717  build/flow/release_1_3_1/snipefly.def
   5f686dda4141c7d7fadec024b9bc7978eafcc6d52af9d40cef2a593a5a03ddca  build/flow/release_1_4/snipefly.def

Release 1.4 changed ``scan.tcl``, ``scan_stitch.tcl`` and
``fastroute.tcl``, which every release's flow reads; the changes act only
where release 1.4's settings ask for them, and the earlier layouts came
out as before.

3. Own checks
=============

The own checks gave the results below on release 1.4's layout. Each of
their negative targets refused its bad input.

==============================  ======  ==================================================
Check                           Result  Figure
==============================  ======  ==================================================
Views (abstract, timing,        pass    430 pins; every port within 10 ps of flat timing;
netlist)                                the view is the final netlist, 115,435 instances
Scan shift                      pass    8 chains, 11,779 flops, 256 bits each
EM, TopMetal1 pins              pass    worst 43.4% of the limit
Clock report, slow / fast       pass    insertion 1.896 / 0.874 ns, skew 0.165 /
                                        0.115 ns, SRAM advance 0.434 to 0.513 ns
Scan enable, slow / fast        pass    setup clk 10.062 / 18.203 ns, hold clk 1.126 /
                                        0.388 ns
TopMetal2                       pass    0 shapes
Layout gate                     pass    0 overflow before all ten detailed routes,
                                        0 router violations
Outline after routing           pass    feed-through stages within 300 um of their edge
Final netlist against the RTL   pass    equivalent (eqcheck, replace mode)
Gate enables                    pass    28 gates, worst setup 0.497 ns, hold 0.595 ns
Drop-in against release 1.2     pass    outline, macros, pins and grid
IR drop at the chip's feed      pass    0.30% (VSS), 0.20% (VDD)
EM at the chip's feed           pass    worst 43.5% of the limit
Clock budget                    pass    latest register 1.896 ns
Spare reach                     pass    1,134 spare cells, every logic cell within
                                        300 um
Aborted-access bench            pass    6 runs at G = 2, 3 and 4; both faults fail on
                                        release 1.3, held_request on the faulty copy
Reset reach                     pass    no violation at G = 2, 3 and 4; release 1.3
                                        and the faulty copy fail
==============================  ======  ==================================================
