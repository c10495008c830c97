..
   ==========================================================================
   r37_buffer_invariant.rst : buffer gate invariant, RTL of 1.3 against 1.2
   ==========================================================================

==================================================================
R37: the buffer gate invariant and release 1.3's RTL against 1.2's
==================================================================

1. Invariant
============

In release 1.2 the 96 words of the measurement buffer (``u_meas_buffer``)
take the clock of the buffer gate (``u_buffer_gate``), and each word loads
at that clock while its own load condition holds. In release 1.3 the words
of each half come in slices of twelve, each behind a slice gate that opens
on the load condition of its words, and the buffer gate clocks only the
crossbar's 49 registers. Both releases load the same words at the same
edges only if no word's load condition comes while the buffer gate is
closed. The signals are the same in the RTL of both releases and are
listed below.

==============================  ==========================================  ==========================
Signal                          Driven in the sequencer by                  Read by
==============================  ==========================================  ==========================
``u_meas_buffer.write_enable``  ``buffer_write = load_pipe_valid[2]``       words, slice gates (1.3)
``u_meas_buffer.write_half``    ``load_pipe_half[2]``                       words, slice gates (1.3)
``u_meas_buffer.write_step``    ``load_pipe_step[17:12]``                   words, slice gates (1.3)
``u_buffer_gate.enable``        register ``buffer_clock_enable``, loaded    buffer gate
                                with ``c0_valid | load_pipe_valid[1]``,
                                reset value 1
==============================  ==========================================  ==========================

The property (``formal/buffer_gate/buffer_gate.sv``) asserts at every step
that no word's load condition (``write_enable`` with the word's half and
step) is high while ``u_buffer_gate.enable`` is low. On release 1.3 a
second assertion requires that none of the eight slice gate enables is
high while the buffer gate enable is low. The enable is asserted rather
than the gated clock, because ``scan_en`` opens every gate and would
otherwise hide a miss. The gate enable is loaded from the pipeline stage
before ``buffer_write``, so the property is inductive in one step once
both registers are out of reset.

2. Proofs of the invariant
==========================

Each proof runs on the whole top of its release, with the sequencer's
inputs from the raw writer, the register file, the coefficient port and
the delta stage cut to free values, so it holds for any behaviour of those
blocks. The SRAM macros are black boxes and fall outside the cone. The
clock gate cell is modelled as its latch and AND gate, both clocks run
free under multiclock, and both resets are held low up to the first
``clk`` edge. ``scan_en`` and ``test_mode`` are free. The proofs are run by
``make formal-buffer-gate`` with k-induction (smtbmc, Yices), and their
results are given below.

=======  =========================  =========  ==================  =========  =======
Release  RTL                        Base case  Induction closed    Wall time  Result
=======  =========================  =========  ==================  =========  =======
1.2      ``build/release_1_2/rtl``  24 steps   second step tried   3 s        pass
1.3      ``release/1.3/rtl``        24 steps   second step tried   3 s        pass
=======  =========================  =========  ==================  =========  =======

The steps are those of the global clock, two or more for each ``clk``
cycle.

3. Negative of the invariant
============================

``make formal-buffer-gate-negative`` runs the same proof on a copy of
release 1.2's sequencer whose gate enable is loaded from
``load_pipe_valid[2]``, so the gate opens a cycle after the first word
write. The copy was refused with a trace::

    failed assertion buffer_gate_harness.word_load_gate_open at buffer_gate.sv:100.9-100.67 step 13
    DONE (FAIL, rc=0)

The same copy on release 1.3, run by hand outside the target, failed both
the word assertion and the slice gate assertion at step 13.

4. Equivalence of the RTL
=========================

4.1 Route
---------

The equivalence checker's job file has no key for an assumption or a
constraint, and its hints are not believed, so the invariant can't be
given to it. The proof was made instead as an SBY miter of the two RTL
tops (``formal/equiv_1_2_1_3``), with ``make formal-equiv-1.2-1.3``.
Release 1.2's RTL is copied with its modules renamed (``r12_`` prefix),
and both tops take the same inputs. The miter rests on the assumptions
below.

* Both resets are held low up to the first ``clk`` edge, and every
  register pair is equal up to then, since both parts power up alike.
* Release 1.2's buffer gate invariant holds at every step (section 2).
* Each pair of SRAMs holds the same contents at power-up.

Every register of release 1.2 and its namesake in release 1.3 are
asserted equal at every step, which makes the 636 pairs the induction's
strengthening invariants (``register_pairs.py`` lists them from both
netlists and stops on any register without a pair). The outputs of both
tops are asserted equal at every step. ``scan_en``, ``test_mode`` and both
clocks are free.

The sequencer, the crossbar, the four multiply-reduce groups and the
eleven SRAMs are the same source in both releases. Their outputs in
release 1.3 are cut and taken from release 1.2's instances, and their
inputs are asserted equal. The five changed instances (measurement
buffer, register file, delta stage, raw writer, coefficient store) are
checked one per run, and each run shares the other four in the same way.
An instance with equal inputs from an equal start state gives equal
outputs, and neither top has a combinational loop (Yosys ``scc``: 0 on
both flattened tops), so at the first step where any shared output
differed, the run of its instance would fail. The five runs therefore make
one proof.

4.2 Tries
---------

Three tries were made, each with one reason, as listed below. Each run had
a time-out of 1,800 s, and none of the first two was let run to it.

===  ========================================  =================================  ===================================
Try  Miter                                     Reason for the change              Result
===  ========================================  =================================  ===================================
1    Both tops whole, register pairs in one    first form                         base case unanswered after 14 min,
     conjunction                                                                  stopped
2    Unchanged instances shared                the solver matched 128             base case passed (8 s), induction
                                               multipliers and the crossbar bit   unanswered after 12 min, stopped
                                               by bit
3    Every equality a separate assertion,      the solver could not merge the     all five runs pass
     one run for each changed instance         two sides of each pair out of one
                                               wide conjunction, and the five
                                               changed instances together were
                                               too large for one induction
===  ========================================  =================================  ===================================

The task that pairs all five changed instances in one run (``prove``) was
started in the form of try 3 and stopped after 3 minutes to free threads.
It has not been run to an end.

4.3 Result
----------

The five runs of try 3, as repeated by ``make formal-equiv-1.2-1.3``,
gave the results below. Each base case ran 3 steps, and each induction
closed at the second step tried. One make call of this target and its
negative, with the proofs of the invariant that the target needs, took
11 min 14 s.

==========  ==============  =========  =======
Run         Register pairs  Wall time  Result
==========  ==============  =========  =======
buffer      96 + 46         66 s       pass
regs        429 + 46        459 s      pass
delta       38 + 46         55 s       pass
raw_writer  17 + 46         24 s       pass
coef_store  10 + 46         23 s       pass
==========  ==============  =========  =======

The 46 pairs common to every run are those of the resets, the
pass-through and the register port. Release 1.3's RTL is equivalent to
release 1.2's under the assumptions of section 4.1.

The buffer run without the invariant (task ``buffer_unassumed``) passed
its base case and failed its induction in 44 s (41 s in the negative
target), on a buffer word pair (``u_meas_buffer.gen_entry[9].value``) and
on the crossbar's buffer input. The invariant is thus what closes the
proof of the buffer words.

4.4 Negative
------------

``make formal-equiv-1.2-1.3-negative`` runs the buffer run on a release
1.3 copy whose words reach the crossbar with bit 0 inverted, and the
buffer run without the invariant. The copy failed in the base case with a
trace in 19 s, on the assertion that the crossbar's buffer input is equal
in both releases, and the run without the invariant failed its induction
in 41 s.

5. Open
=======

* The synthesized netlist of release 1.3 against release 1.2's RTL
  (``make equiv-rtl-1.2-1.3``) was not run again. Its answer now rests on
  the proofs of each netlist against release 1.3's own RTL and on this
  RTL proof.
* The clock gate cell is a behavioural model (latch and AND gate), not the
  kit's model.
* The equal power-up contents of the SRAMs and the equal power-up values
  of the registers without a reset are assumed, not proved.
* The proofs of the invariant cut the sequencer's inputs, so they say
  nothing about the blocks that drive them, which the property does not
  need.
