..
   ==========================================================================
   design_review.rst : review findings, fixes and covering tests
   ==========================================================================

===============================
Snipefly-TDEC design review
===============================

1. Findings
===========

The plan was reviewed by reading, against the requirements, in two rounds,
and the routed layout of run R08 against the targets in a third (rows 15
to 18).
Each finding below gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Runs are those of the
top-level testbench (``+test=NAME``) unless another check is named.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Register-port toggle crossing with one domain reset alone. After an
       odd number of accesses both toggles are 1; clearing one side's toggle
       gives a false acknowledge while the core is in reset, or a replay of
       the held access after release.
     - high
     - The crossing registers are cleared only while both resets are low.
       Each side learns of the other side's reset through a synchronizer,
       and the port answers no request until the core is out of reset.
     - ``resets``: each reset alone in each cycle of a transfer, after odd
       and even access counts; no access lost, replayed or acknowledged in
       reset.
   * - 2
     - Baseline subtract in 16 bits. x = +32,767 with b = -1 gives
       d = +32,768, sent as -32,768, and a signed magnitude then drives the
       baseline away for good.
     - medium
     - d is formed in 17 bits, \|d\| compared as unsigned 16 bits, the
       update taken from the 17-bit d, and only the output lane saturated.
     - ``baseline``: x = +32,767 with b = -1, x = -32,768 with b = +1,
       threshold at full scale, against the model.
   * - 3
     - Sustained workload with the AFE at full rate. Scan n + 2 waits for
       scan n's raw bank, and a scan-interval goal measured only the
       bench's own pace.
     - medium
     - The sustained run paces the AFE at one beat every six cycles (a scan
       every 2,886 cycles). The drain figure is the largest over that run's
       scans, and throughput is the coefficient-bank busy figure.
     - ``workload``: prints ``drain_cycles``, ``coef_busy_pct`` and
       ``groups``, judged by the locked goals.
   * - 4
     - Delta backpressure with a paced AFE. Scan n + 2 is written into the
       bank that scan n is still loading from, and lines 35 to 39 are
       decoded from mixed data.
     - medium
     - A raw bank is freed only after the loader's last read of it. A header
       that finds no free bank drops its scan with ``afe_ready`` high,
       counts an overrun and raises ``rp_irq``.
     - ``backpressure``: long ``dlt_ready`` low stretches under a paced AFE;
       every delivered word matches its scan, dropped scans are counted.
   * - 5
     - Locked goals at G = 3 or G = 2. A fixed drain goal of 3,100 cycles
       could never be met by the fallback sizes.
     - medium
     - The drain goal is a formula over the testbench's ``groups`` figure:
       drain less 11,520 / G at most 220.
     - Goal ``drain_over_decode_cycles``; workload simulations at G = 2 and
       G = 3 in CI.
   * - 6
     - SRAM read to capture flop. The derated read leaves about 0.33 ns for
       wire and skew, and the SRAM inputs need 0.85 to 1.05 ns of hold at
       the slow corner.
     - medium
     - Capture flops beside the ``A_DOUT`` pins. Each SRAM clock pin is
       clocked 0.3 to 0.6 ns ahead of its capture flops, paid for by the
       address path.
     - Placed and routed timing reports of the SRAM read and SRAM input hold
       paths at both corners, and the flow's report of each macro's clock
       advance.
   * - 7
     - Panel error measured while the baseline update is on drifts by up to
       12 LSB against a goal of 1.
     - medium
     - The panel run zeroes the baseline bank and sets the threshold to 0, so
       no update happens. The workload keeps the update on.
     - ``panel``: prints ``panel_err_lsb``, judged by the locked goal.
   * - 8
     - The locked size of 210,000 cells is twice the planned 105,000.
     - high (as reported)
     - No change. The setting is a ceiling of twice the estimate. The logic
       cell count of the first synthesis is recorded and G is chosen from it.
     - First-synthesis record in the run records.
   * - 9
     - The clock table gave ``clk`` a shift-mode setup uncertainty of
       0.231 ns, where the limits require 1.2 ns.
     - low
     - Corrected: 1.2 ns on both clocks in shift.
     - Sign-off ``sdc`` check in the ``shift`` mode.
   * - 10
     - One domain's reset clears flops that drive logic in the other. With
       ``reg_rst_n`` falling just before a ``clk`` edge, the synchronized
       toggle and its last-seen flop clear at different times and give a
       one-cycle access strobe to a running core. ``rst_n`` alone drops
       ``rp_ack`` asynchronously to ``reg_clk``.
     - high
     - As finding 1: no register of one domain has the other domain's reset
       in its reset cone. The access strobe comes from registers cleared
       only with both resets.
     - ``resets`` and ``reset_sweep``: ``reg_rst_n`` alone during a decode
       and in each cycle of a register transfer; sign-off ``crossings`` on
       the raw resets.
   * - 11
     - A register write held across ``rst_n`` is issued again after the
       reset, at the window's reset address, and overwrites an unrelated
       coefficient.
     - high
     - After either reset, a request that is already high is acknowledged
       without an access and flags ``STATUS.PORT_ABORT``. Only a new rise of
       ``rp_req`` is taken, and a request absorbed during a core reset is
       never performed later.
     - ``resets``: window at bank 3 word 100, write, ``rst_n`` pulsed before
       ``rp_ack``; the words around it read back unchanged.
   * - 12
     - The direction of the step-order table was undefined, and the two
       natural readings are inverses. Self-inverse orders pass under both.
     - medium
     - Defined as a gather index, m[j] = x(ORDER[o][j]), the inverse of the
       drive sequence (block interface, section 3.2).
     - Model check with orders that are not their own inverse, and a check
       that the reversed reading fails; ``panel`` drives every order and
       ``datapath`` brings every buffer entry to every tap position.
   * - 13
     - A lossless scan period of 2,850 cycles is shorter than the 2,880-cycle
       decode, so losses recur at the stated period.
     - medium
     - The lossless period is 11,520 / G cycles, header to header. The
       loader fetches the next scan's first line during the current last
       line.
     - ``lossless``: scans back to back at 11,520 / G cycles.
   * - 14
     - A coefficient access during continuous scanning had no defined
       outcome and could wait without limit.
     - medium
     - Each coefficient bank access pauses the array for one cycle. Writes
       to a set, order table or shift in use are rejected and flagged.
     - ``regs``: accesses during a decode; ``datapath``: coefficient
       writes into both sets in use are refused and leave the words
       unchanged.
   * - 15
     - The core was sized from the synthesized area, so placement repair,
       the clock tree and hold buffers raised the routed utilization to 58%
       against 56%, and the floorplan check accepted up to 60%.
     - medium
     - The core is sized for 1.115 times the synthesized area with scan
       flops, the growth measured on the routed layout with the designed
       clock tree (specification, section 4.1). The check holds the routed layout to 56% within one
       point and the die to 6.10 to 6.35 mm2.
     - Floorplan check on the routed layout (``check-floorplan-routed``),
       which fails on the previous outline and on a core with 4% of its
       rows removed; sign-off ``goals`` on ``die_area_um2``.
   * - 16
     - Global routing overflowed at the group 1 channel mouth and in the
       south-east spine. The placer filled the pin channels with unrelated
       logic, whose wires ran round the columns on the die-edge ring, and
       the operand registers of groups 0 and 2 settled in the column gaps,
       so the read data ran round a bank to reach them.
     - medium
     - A soft placement blockage over each channel beyond the capture-flop
       rows, each group's operand registers fenced at its channel mouth, a
       placement density of 0.55 that spreads the crossbar, rail-to-TopMetal1
       via stacks two cuts wide, and a Metal2 reserve of 0.4.
     - Global-route overflow of the first and the last route of the stage
       in the flow gate, which fails on any overflow that the pending list
       does not name; runs R09 and R11.
   * - 17
     - The stock clock tree had about 17 levels and 3 ns of insertion, which
       costs on-chip variation on every path whose branches part near the
       root and eats the one-period bound of the reset inputs.
     - medium
     - The trunk, hubs and taps are built by script from the floorplan, and
       the tree builder makes only the leaves (specification, section 3.5).
     - Clock report on the extracted parasitics of the final layout, both
       modes and corners; sign-off ``slack`` and ``clocks``.
   * - 18
     - ``scan_en`` was held constant in both modes, so its buffer tree, which
       reaches every scan flop and clock gate, had no timing budget.
     - low
     - Sign-off keeps ``scan_en`` high in ``shift``, because an input timed
       against both asynchronous clocks gives paths into the other domain
       that the locked one-period crossing bound can't hold. The project's
       own check times ``scan_en`` in ``shift`` as an input of each clock at
       40% of the period on that clock's registers, with the slew,
       capacitance and fanout limits of its buffer tree.
     - Own check ``scan-enable-timing`` at both corners on the extracted
       final layout, which fails when the input moves at 97% of the period.

2. Release 1.3 power plan
=========================

The power plan of release 1.3 (specification, section 11) was reviewed
by reading the specification alone, sections 1 to 11, before the RTL was
changed. The RTL, the layout and the run records were not read in that
review. Each finding below gives the failing case, its severity, the fix
or the reason for none, and the check or run that covers it. High marks a
broken function or sign-off target, medium a likely miss or an assumption
that needs a test, and low a matter of clarity or margin.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P13-01
     - If ``STATUS``, the counters or the interrupt level sat behind
       ``u_access_gate``, a DONE or clip that comes after the decode state
       ends, with ``dlt_ready`` low, would be lost.
     - high
     - None needed in the RTL: status, interrupt level, counters and the
       clip flags load every cycle and stay on free branches. Section 11.2
       now lists the registers behind each gate and those left free.
     - The testbench's ``clip,done`` and ``meet`` runs on release 1.3; the
       ``clips`` collision test.
   * - P13-02
     - A register read that loads a gated register outside the gate's
       cycles would return stale data.
     - high
     - None needed: the read stage loads only in the decode state, which
       opens ``u_access_gate``, and the read data register stays free.
     - The testbench's ``regs`` and ``meet`` runs on release 1.3.
   * - P13-03
     - Nothing proves release 1.3's RTL equal to release 1.2's, so an
       incomplete condition shows only where a run reaches it.
     - medium
     - Release 1.3's RTL is release 1.2's patched copy with the gates
       added (specification, section 8). The release 1.2 testbench, all
       twelve runs, passes on it unchanged. A proof of release 1.3's
       synthesized netlist against release 1.2's RTL (``make
       equiv-rtl-1.2-1.3``) was tried three times, in the checker's
       replace mode and then from both resets with the gates taken as
       enables, and ended undecided each time: the measurement buffer's
       1,536 words rest on the invariant that a word write comes only
       while the buffer gate is open, which the search did not find.
     - Testbench runs of release 1.3; the equivalence of each netlist
       with release 1.3's RTL. The proof against release 1.2's RTL is
       open.
   * - P13-04
     - An SRAM clock pin joined to a tap whose capture flops became gated
       would sit below a gate.
     - high
     - None needed: every SRAM capture register loads every cycle and
       stays free, and the clock stage put all 11 SRAM clock pins on free
       hubs.
     - The clock stage's ``SRAM clock`` lines; sign-off ``clocks`` and
       ``slack``.
   * - P13-05
     - ``buf_8`` hubs and fuller centre hubs could push insertion over
       2.0 ns, which the balance cannot take back.
     - high
     - Found so. The sign-off command's mean latency was 1.859 ns on the
       first layout, but the project's clock report on the released layout
       put the latest register at 2.201 ns. Trials with ``buf_16`` hubs and
       then fuller centre hubs gave 2.049 and 2.021 ns (run R35), and the
       miss stays listed.
     - The project's clock report on extracted parasitics (run R34);
       sign-off ``clocks``.
   * - P13-06
     - The balance constants were fitted on release 1.0's tree, so the
       skew of the new tree is not known until extracted.
     - medium
     - Skew is measured on each layout at the slow corner against 0.3 ns.
     - Sign-off ``clocks``; the project's clock report.
   * - P13-07
     - Smaller hubs, leaf inverters and pads could break the clock slew
       limit, and an SRAM pin on a weak pad would slow it.
     - medium
     - The pads of a tap that carries an SRAM pin stay ``sg13g2_buf_8``
       (section 3.5.4), and slew is checked.
     - Sign-off ``electrical`` and ``clocks``.
   * - P13-08
     - The enable paths are timed only after routing, and the gates move
       away from their enable logic in the clock stage.
     - medium
     - The ``gate_enable`` class is reported after the clock tree and
       after routing, at both corners.
     - ``make gate-enable-timing``.
   * - P13-09
     - An enable taken from an input port would carry an external delay
       that the plan does not budget.
     - medium
     - Found so for one gate: the delta queue's entries load on an
       enqueue alone, but an enqueue is a push that does not bypass to the
       output register, which depends on ``dlt_ready``. That path is timed
       with the port's input budget of 3.9 ns and kept. Every other
       condition is decoded from registers, and DONE stays free.
     - ``make gate-enable-timing`` names each enable's start point
       (``dlt_ready`` into ``u_queue_gate``).
   * - P13-10
     - Power recovery could remove hold buffers and slow paths that it
       judges on estimates.
     - high
     - The stage holds the clock network, the port buffers and the hold
       buffers, repairs hold after it, and runs a setup repair round when
       extraction reads less than 0.1 ns. A first trial lost 0.145 ns of
       setup, and the stage was changed before it was kept.
     - The stage's own report; sign-off ``slack`` in both modes at every
       corner.
   * - P13-11
     - The whole-run and window columns of section 11.1 do not add up as
       one run, since the window's SRAM access alone would average 12 mW
       over the whole run.
     - medium
     - The power check weighs state-dependent tables by the static
       probabilities of a run, which do not average linearly over its
       parts, so each figure stands only for its own interval. Both
       columns come from one method, and release 1.3 is measured by it.
     - Runs R26 and R29; release 1.3's window and whole-run figures.
   * - P13-12
     - The window estimate left 4.7 mW of margin and priced none of the
       costs.
     - medium
     - The window power was measured on the first layout before the plan
       went on (144.96 mW against 152.75 mW).
     - Sign-off ``power`` with the window goal.
   * - P13-13
     - Sign-off judges only the window, so nothing checks the 60 mW
       whole-run target.
     - medium
     - A measurement configuration of release 1.3 without the window is
       run, and ``make power-breakdown`` splits it.
     - ``make power-whole-1.3`` and ``make power-breakdown-whole-1.3``.
   * - P13-14
     - Release 1.0's floorplan script sizes the core from the netlist, so
       release 1.3's own synthesis gives another outline.
     - medium
     - Found so: the first layout came out 0.48 um wider. Release 1.3's
       floorplan hook sets release 1.2's die and core.
     - ``make check-dropin``; sign-off ``placement`` utilization.
   * - P13-15
     - The plan does not say whether the new layout gets spare cells.
     - medium
     - Release 1.3 is laid out from RTL without the spare clusters that
       release 1.1's ECO added. This is listed as open.
     - Not covered.
   * - P13-16
     - Chains hop across more branches, and the new gates' test inputs
       join the ``scan_en`` tree.
     - medium
     - Hold is repaired in ``shift`` as in ``func``, and the gates' test
       inputs are endpoints of the ``scan_en`` tree's own timing.
     - Sign-off ``slack`` in ``shift`` at the fast corner; ``make
       scan-shift``; ``make scan-enable-timing``.
   * - P13-17
     - Up to 31 double-width clock wires leave the centre over the
       crossbar.
     - medium
     - The global route of the first layouts closed without overflow, but
       the incremental routes after the stage's timing repair and after the
       power recovery left 1 and 7 tracks over capacity (flow gate in a
       trial run). Both are now followed by a full route, and the detailed
       routes start from none.
     - The flow gate's global-route overflow.
   * - P13-18
     - The leaf and pad savings were priced on release 1.2's ungated tree.
     - low
     - Release 1.3 is judged by its measured power only.
     - Sign-off ``power``.
   * - P13-19
     - The access gate and the queue gate could be split further.
     - low
     - Not done, since the measured window power meets its goal.
     - Not covered.
   * - P13-20
     - Zero-delay simulation can misorder transfers between free and
       gated clocks, and the gate latch starts unknown.
     - low
     - The gate-level simulation of the sign-off command runs the final
       netlist. A simulation with delays was not run.
     - Sign-off ``gatesim``; the four-state reset simulation.
   * - P13-21
     - Counts and names in section 11 disagree.
     - low
     - Corrected in section 11.
     - None.
   * - P13-22
     - A gated register with a synchronous clear needs the clear in its
       gate's condition.
     - low
     - None needed: no gated register has a synchronous clear, and the
       gated registers with an asynchronous reset are cleared without a
       clock.
     - Testbench ``resets`` and ``reset_sweep`` runs on release 1.3.

3. Release 1.3.1
================

Release 1.3 was read again after its release, from its repository alone,
without running a flow, and the findings below came of it. Each finding below gives the failing case, its
severity, the fix and the run or test that covers it, as in section 2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R131-01
     - Release 1.3's latest ``clk`` register arrives at 2.201 ns, over the
       2.0 ns limit, and the two trials of run R35 changed only the hubs.
       The stages that R35 named were not tried, and the layout was kept
       to spare an extra-rule run that was owed anyway.
     - high
     - The latency budget of release 1.3 (specification, section 11.4.1)
       named the stages, and release 1.3.1's tree was designed to it:
       ``buf_16`` hubs, free heads that stand as gates do, light centre
       hubs for the gates, and a balance read from an extracted first
       layout (specification, section 12.1).
     - Run R36, with every trial; the own clock report of the release
       runs.
   * - R131-02
     - Release 1.3's GDS has no verdict of the kit's extra rules, so it
       can't be handed to the chip.
     - high
     - ``make full-drc`` runs all nine parts in one run. It ran on
       release 1.3's GDS while release 1.3.1 was laid out, since a run
       takes about four and a half hours. The run on release 1.3.1's GDS
       was stopped with seven parts clean when release 1.4 replaced it.
     - Runs R31 (release 1.3), R40 (release 1.3.1) and R44 (release
       1.4).
   * - R131-03
     - The README's picture was release 1.1's, though a commit said that it
       was release 1.3's.
     - low
     - ``doc/layout.png`` is drawn from release 1.3.1's final DEF by
       ``make layout-picture``, with a clock-tree picture beside it in
       ``runs/``.
     - The picture targets and their negative target.
   * - R131-04
     - Release 1.3's RTL was not proved equal to release 1.2's, because
       the buffer words' equality rests on an invariant that had no proof.
     - medium
     - The invariant is proved by k-induction on both releases, and the
       RTL equivalence is proved with it assumed, one changed unit a run
       (run R37).
     - ``make formal-buffer-gate``, ``make formal-equiv-1.2-1.3`` and
       their negative targets.
   * - R131-05
     - Release 1.3 carries no spare cells, so no later change can be made
       in the metal layers alone.
     - medium
     - Release 1.3.1 places spare clusters of release 1.1's mix ahead of
       the clock tree, with their flops on the scan chains (specification,
       section 12.2; integration notes, section 11).
     - ``make spare-reach`` and its negative target; the scan shift of
       every chain.

4. Release 1.4
==============

Release 1.3.1 was read again at its register port and resets, and the
findings below came of it. The last four arose while release 1.4 was
made. Each gives the failing case, its severity, the fix and the test or
run that covers it, as in section 2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14-01
     - A reset aborts a request, and the next access writes 0xFF to
       ``STATUS``. The write clears the ``PORT_ABORT`` that the same
       access set in its first cycle, so firmware never repeats the lost
       access.
     - high
     - The clear of bit 5 is masked while the access is the one after an
       abort (specification, section 13.1).
     - ``make bench-abort``, run ``status_write``; its negative on
       release 1.3.
   * - R14-02
     - ``rst_n`` aborts a request, then ``reg_rst_n`` is pulsed alone
       before the next access. The port's reset clears the pending
       report, and ``STATUS.PORT_ABORT`` stays 0.
     - high
     - The pending report is cleared only while both resets are low.
     - ``make bench-abort``, run ``core_then_port``; its negative on
       release 1.3.
   * - R14-03
     - ``rst_n`` falls 0.4 to 0.8 ns after the edge that starts a bank
       write. The bank control registers clear at once, within the
       macro's hold time, and a baseline or coefficient word is written
       at a mixed address.
     - high
     - Both edges of each reset pass the synchronizer, and the bank
       control registers take the reset at the clock edge (specification,
       section 13.2).
     - ``make reset-reach``, both rules; its negative on release 1.3.
   * - R14-04
     - A reset falls just before the edge at which a crossing register
       loads. The fall reaches the loading registers at different times,
       and one access takes the fields of two requests, or a read is
       acknowledged with part of its data.
     - high
     - As R14-03, and a request passes to the crossing two ``reg_clk``
       edges after the port takes it, gated by the synchronized port
       reset.
     - ``make reset-reach``, rule 1, cases port and core; the locked
       ``reset_sweep`` run.
   * - R14-05
     - With the port reset synchronized, a request already high when
       ``reg_rst_n`` falls, before any edge has seen it, was passed and
       performed, against the block interface, section 5.1.
     - high
     - The two-edge delay of the pass above, found by the locked
       ``reset_sweep`` run on the first version of release 1.4's RTL.
     - The locked ``reset_sweep`` run at G = 2, 3 and 4.
   * - R14-06
     - ``STATUS.DONE`` was set from the output copy of ``dlt_valid``,
       which falls at once with ``rst_n``, so a core reset reached
       ``status_sticky`` within the cycle.
     - medium
     - ``DONE`` is set from the delta stage's own valid.
     - ``make reset-reach``, rule 1, case core.
   * - R14-07
     - The timing repair of global placement buffered the net between
       the two stages of a reset synchronizer, so the first stage fed a
       buffer, and the chain stitch stopped.
     - low
     - The nets behind the synchronizers' first stages are kept from
       buffering in release 1.4's flow.
     - The chain stitch's own check; the scan shift of every chain.
   * - R14-08
     - The sign-off command's crossing check refuses the copies of the
       resets that fall at once, since a reset input may reach only
       synchronizer chains, and ``afe_ready``, ``dlt_valid``, the
       pass-through's valid stages, ``rp_ack`` and ``core_up`` are not.
     - medium
     - Their release passes the synchronizer's second stage, so they are
       listed under the command's ``other`` scheme with that reason, which
       it takes unverified. A reset pulse shorter than two clock periods,
       below the interface's minimum, would release them at once.
     - ``make reset-reach``, which holds the reset inputs to those
       registers and the synchronizers' first stages.
