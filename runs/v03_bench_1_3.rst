..
   ==========================================================================
   v03_bench_1_3.rst : locked testbench, mutants and coverage on release 1.3
   ==========================================================================

===================================================
V03: the locked testbench on release 1.3's RTL
===================================================

1. Result
=========

Release 1.3's RTL was judged by release 1.2's testbench, which is locked,
with its twelve runs and their plusargs unchanged
(``release/1.3/design.json``). Every run passed in the simulator at G = 4
before any layout (``tools/run_bench.sh`` with release 1.3's RTL), and the
sign-off command's bench, coverage and mutant checks passed in the record
run R32 (default draw) and in ``make signoff-bench-seed2`` (second draw,
``build/signoff/bench_seed2_1_3``). The figures are listed below beside
those of release 1.2 (run V02).

==================================  ============  ============  ============  ============  ===========
Figure                              1.2 default   1.2 second    1.3 default   1.3 second    Bar
==================================  ============  ============  ============  ============  ===========
Runs passing                        12 of 12      12 of 12      12 of 12      12 of 12      all
Mutants caught, all modules         29 of 30      28 of 30      29 of 30      28 of 30      26 of 30
Mutants caught, control logic       18 of 20      20 of 20      18 of 20      20 of 20      14 of 20
Line coverage, no exclusion         99.78%        99.78%        99.78%        99.78%        90%
Branch coverage, no exclusion       99.10%        99.10%        97.90%        97.90%        90%
Simulated time of all runs          11.3 s        11.3 s        16.4 s        13.8 s        40 s
==================================  ============  ============  ============  ============  ===========

The simulated times were taken on a machine busy with other runs.

2. Coverage
===========

Branch coverage fell by four arms. Each is the hold arm of a register that
keeps its load condition behind a gate that opens on that condition alone
(the delta queue's entries, the raw write-data registers) or on the
conditions of all its arms (the word assembly's ``else if (emit)``). The
register gets a clock edge only when it loads, so the arm that keeps its
value is unreachable by construction. One more arm, the ``COEF_LO`` read
of a bank that does not exist, went unreached in release 1.2's runs too:
at G = 4 the bank field of ``COEF_ADDR`` has three bits and every value
names one of the eight banks.

``signoff/snipefly_1_3.toml`` excludes those arms with their reasons. An
exclusion names a line by its text, and the same text stands on one line
of each module whose arms are reached (the assembly's count, the queue's
write pointer, the raw bank addresses), so those points leave the count
as well: 16 of 418 points in all. The check then gave the lines below
(``build/signoff/cov_try``, the bench and coverage checks alone).

.. code-block:: text

   lines pass 100 % (at least 90), 876 of 876 covered
   branches pass 99.371 % (at least 90), 316 of 318 covered; not release/1.3/rtl/sf_raw_writer.v:102 (cond_then), release/1.3/rtl/sf_reg_port.v:138 (else)

The two arms left are those of release 1.2: a truncated scan in raw bank 1
and a port request that stays high in the done state.

3. Survivors
============

Both draws left the survivors of release 1.2 at the same places. The
modules in which they stand, ``sf_reg_port``, ``sf_sequencer`` and
``sf_mac_group``, are release 1.2's, byte for byte, so the mutations are
the same edits of the same text; the draw only numbers them differently,
since release 1.3 has more places to mutate.

=======  =======  ======  ==========================================  ==========================================
1.3      Draw     V02     Change                                      Answer
=======  =======  ======  ==========================================  ==========================================
6        default  6       ``access_we`` cleared while the core side   shown only by a core reset shorter than
                          sees the core down                          the interface's 80 ns
103      default  99      loader term of ``set_in_use`` stuck at 0    equivalent, k-induction with ten proved
                                                                      invariants (``make formal-mutant99``)
111      default  106     ``half_order`` of half 0 loaded on every    equivalent by the equivalence checker on
                          cycle                                       release 1.2's sequencer, the same text
4        second   4       ``product_valid`` of group 2 never reset    cleared by every reset of 80 ns or more,
                                                                      because the group's clock runs in reset
23       second   23      ``queue_head`` loaded with 1 on a take      equivalent, miter of the sequencer and
                                                                      its mutated copy (``make
                                                                      formal-mutant23``)
=======  =======  ======  ==========================================  ==========================================

The formal proofs read the sequencer and the raw writer of ``rtl/``. The
sequencer is release 1.3's; release 1.3's raw writer differs from it only
in the gated clock of its two write-data registers, which feed no
sequencer input. The proof of mutant 106 was run again on release 1.3's
RTL (``make mutant-equiv-106 MUTANT_RTL=release/1.3/rtl``) on a loaded
machine, with two threads and 900 s, and ended undecided after 622 s of
search, and a second try with three threads and 1,800 s ended undecided
after 1,148 s. Release 1.3's answer for it thus rests on the proof of
release 1.2's identical sequencer.

4. Collision tests
==================

The two collision runs of the testbench notes, section 11, passed on
release 1.3's RTL in both simulators (``make bench-collide``, ``make
bench-collide-verilator``), and each failed on its faulty copy (``make
bench-collide-negative``).
