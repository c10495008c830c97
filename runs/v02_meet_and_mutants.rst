..
   ==========================================================================
   v02_meet_and_mutants.rst : write collisions, both mutant draws, proofs
   ==========================================================================

==============================================================
V02: requests that meet, both mutant draws and their survivors
==============================================================

1. Result
=========

Release 1.2's testbench gained two run parts, joined to the aligned run as
``+test=aligned,meet,in_use`` so that the sign-off command still takes
twelve runs. The meet part places register writes against the events that
change the same register, one core cycle apart, and checks the outcomes
that the block interface gives in section 5.4 (testbench notes, section 9).
The in-use part writes the sets, shifts and tables of scans held in a raw
bank, in the loader and at the tail of a decode, queues two scans, and
writes every counter after it has counted (testbench notes, section 10).
The RTL and the layout of release 1.2 did not change.

On commit 6de4663 every run passes at G = 4, 3 and 2 in the simulator and
in the Verilator build. ``make signoff-bench`` and ``make
signoff-bench-seed2`` gave the figures below.

==================================  ====================  ====================  ===========
Figure                              Default draw          Second draw           Bar
==================================  ====================  ====================  ===========
Runs passing                        12 of 12              12 of 12              all
Mutants caught, all modules         29 of 30              28 of 30              26 of 30
Mutants caught, control logic       18 of 20              20 of 20              14 of 20
Line coverage                       99.78%                99.78%                90%
Branch coverage                     99.10%                99.10%                90%
Simulated time of all runs          11.3 s                11.3 s                40 s
==================================  ====================  ====================  ===========

At release 1.2's landing (run R22) the second draw caught 26 of 30 and 18
of 20, and the simulated time was 15.7 s on a machine busy with other runs.
The joined run takes 297,659 cycles at G = 4, against 101,867 for the
aligned run alone.

2. Survivors
============

Every survivor of both draws is listed below with its answer. The sign-off
command counts all five as survivors, because it reads none of the proofs.

=======  =======  ===========================================  ==========================================
Mutant   Draw     Change                                       Answer
=======  =======  ===========================================  ==========================================
6        default  ``access_we`` cleared while the core side    shown only by a core reset shorter than
                  sees the core down                           the interface's 80 ns
99       default  loader term of ``set_in_use`` stuck at 0     equivalent, k-induction with ten proved
                                                               invariants (``make formal-mutant99``)
106      default  ``half_order`` of half 0 loaded on every     equivalent, equivalence checker
                  cycle                                        (``make mutant-equiv-106``)
4        second   ``product_valid`` of group 2 never reset     cleared by every reset of 80 ns or more,
                                                               because the group's clock runs in reset
23       second   ``queue_head`` loaded with 1 on a take       equivalent, miter of the sequencer and
                                                               the mutated copy by k-induction
                                                               (``make formal-mutant23``)
=======  =======  ===========================================  ==========================================

Mutants 19 and 98 of the second draw, the bank term of ``order_in_use`` and
the tail term of ``set_in_use``, fail the in-use part, and mutant 22, the
clear of ``BAD_HEADER_COUNT``, fails its counter writes. Mutant 108 is
reported on ``coef_bank_valid``, but the comparison that it changes enables
the whole decode stage of the register file, so every read is taken one
cycle early; the meet part's sweeps catch it. The two formal proofs each
pass in about a second and have a negative target that passes only when
the proof fails on its bad inputs (45 s each). Before them, the equivalence
checker left mutant 99 undecided with budgets up to 4,800 s, and mutants 4
and 23 with 900 s and 1,800 s.

3. Requests that meet
=====================

The interface gives, for every register, the outcome of a write performed
in the cycle of an event on the same register. The meet part finds, for
each counter and sticky bit, the last delay of the event at which a read
still sees it, and places four points one core cycle apart from there.
A write to the counter and a write of 1 to the sticky bit must keep the
event from point 2 on, two points after the read, as the interface's
read-before-write rule gives. The design gave the pattern below for every
counter and bit, at every size.

.. code-block:: text

   NOTE: BAD_HEADER: delays 5 to 8: read found 1000, count kept 0011, bit kept 0011, counted after ENABLE off 1110, on 0001, rp_irq 1111
   NOTE: BAD_HEADER: write and event in one cycle at points 0010

Each check was seen to fail on a copy of the RTL with a hand-made fault,
for example a counter whose clear drops the increment of its cycle, a
clear that wins over a set, or read data taken one cycle early (testbench
notes, section 9.5).

4. Sign-off record
==================

Run R28 is ``make signoff-record`` on commit f6b15ef, with this bench and
release 1.2's layout, four jobs, beside the extra-rule runs of R25. It
took 40 minutes and gave SIGNOFF PASS with 30 checks passed, and every
figure that it writes to ``runs/signoff.csv`` came out as in R22, so the
file did not change. Its main figures are listed below.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 405 s
   PASS  slack        36 of 36 items passed, 590 s
   PASS  mutants      2 of 2 items passed, 2153 s
   SIGNOFF PASS snipefly: 30 passed; not applicable: rebuilt, levels, faults, record

=========================================  ==============
Figure                                     R28
=========================================  ==============
Setup slack, slow corner, ``func``         +0.139 ns
Hold slack, fast corner                    +0.062 ns
Cells added, removed, resized, moved       0, 0, 0, 0
Mutants caught, all and control            96.7% and 90%
Line and branch coverage                   99.78% and 99.10%
Simulated time of all runs                 11.3 s
Power on the workload                      82.58 mW
Static IR drop                             0.165%
=========================================  ==============

5. Not checked
==============

``CTRL.UPDATE`` written in mid-scan, and a ``CLIP_COUNT`` write against
more than one clip in its cycle, are not run. Which word first uses a new
``THRESH``, the rule that a baseline word ready in the cycle of a window
access goes first, and the cycle in which the interrupt level follows a
write are checked only inside the block, in the simulator's builds; the
ports show the order changing once over each sweep. The in-use part's
queued and tail writes cover the sets and tables named in the testbench
notes, section 10.1, so a term lost for another single index is not seen.
