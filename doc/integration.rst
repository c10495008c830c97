..
   ==========================================================================
   integration.rst : notes for chip integration of snipefly
   ==========================================================================

====================================
Snipefly-TDEC integration notes
====================================

1. Views
========

The block is handed over as the views below, all built by ``make views``
from a clean checkout into ``build/flow/views/``.

==================  ===============================  ===========================================
View                File                             Content
==================  ===============================  ===========================================
Layout              ``snipefly.gds``                 merged GDS, cells and SRAMs included
Abstract            ``snipefly.lef``                 outline, pins, obstructions
Timing, slow        ``snipefly_slow.lib``            slow_1p08V_125C, written alone
Timing, fast        ``snipefly_fast.lib``            fast_1p32V_m40C, written alone
Netlist             ``snipefly.v``                   final netlist, with scan
Parasitics          ``snipefly_slow.spef``,          extracted at each corner
                    ``snipefly_fast.spef``
Constraints         ``snipefly_func.sdc``,           one file for each mode
                    ``snipefly_shift.sdc``
==================  ===============================  ===========================================

The SPEF files are the nominal extraction with the capacitance scaled by
1.12 and 0.88, as the sign-off command does. Each timing view is written
in a session with its own corner alone, because
with several corners loaded the fast view takes the slow clock-to-output and
hides hold misses at the chip level.

2. Outline and pins
===================

The block is a rectangle with a width to height ratio of 1.1. Signals use
Metal1 to Metal5. The supply pins ``VDD`` and ``VSS`` are the vertical
TopMetal1 straps. TopMetal2 is left free for the chip, which must keep the
kit's 5 um spacing (TM2.bR) between its wide TopMetal2 lines over the block.

Pins stand on the edges listed below, so that the block joins the
floorplan of the chip without a channel.

=========  ====================================================================
Edge       Pins
=========  ====================================================================
South      ``clk``, ``rst_n``, ``afe_*``, ``ft_in_*``
North      ``dlt_*``, ``ft_out_*``
West       ``reg_clk``, ``reg_rst_n``, ``rp_*``
East       ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
=========  ====================================================================

3. Clocks and port budgets
==========================

``clk`` runs at 130 MHz and ``reg_clk`` at 50 MHz, asynchronous to each
other. Both run at 25 MHz in scan shift. Port delays count from the mean
clock arrival at the block's registers, and are listed below for the
functional mode.

=====================================  ===========  ==========  ===========
Ports                                  Clock        Input       Output
=====================================  ===========  ==========  ===========
``afe_*``, ``ft_in_*``                 ``clk``      3.1 ns
``afe_ready``                          ``clk``                  3.5 ns
``dlt_ready``                          ``clk``      3.9 ns
``dlt_*``, ``ft_out_*``                ``clk``                  3.9 ns
``rp_*``                               ``reg_clk``  8 ns        8 ns
other ports, and every port in shift   own clock    40%         50%
=====================================  ===========  ==========  ===========

The budgets assume a ``sg13g2_buf_4`` driving each input and a load of
20 fF on each output.

4. Resets
=========

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and must each stay
low for at least 80 ns with both clocks running. At power-up both are
asserted together, which also clears the register-port crossing. Either may
later be pulsed alone; the block interface, section 6, gives the effect of
each.

5. Feed-through
===============

The stylus-demodulator bus (``ft_in_valid``, ``ft_in_data[95:0]``) crosses
the block from the south edge to the north edge with a latency of exactly
two ``clk`` cycles. Its first register stage stands within 300 um of the
south edge and its second within 300 um of the north edge. The chip must
treat ``ft_out_*`` as a registered output of ``clk`` with the budget above.

6. Test
=======

Every register of the block is a scan flop. There are eight chains:
chains 0 to 6 hold the ``clk`` registers and chain 7 the ``reg_clk``
registers. In shift both clocks run at 25 MHz with ``test_mode`` and
``scan_en`` high and both resets held high. ``test_mode`` bypasses the
reset synchronizers. The clock gates pass the clock while ``scan_en`` is
high.

7. Firmware
===========

Firmware must observe four rules that follow from the block interface.

* The step-order table is a gather index: entry j is the step at which
  pattern j was driven, the inverse of the drive sequence.
* Coefficient sets, tables and shifts in use by a queued or decoding scan
  cannot be written, and such writes set ``STATUS.REJECTED``. Load a spare
  set and switch to it by the header's set index.
* Scans decode without loss when they start at least 11,520 / G cycles
  apart, plus one cycle for each coefficient bank access during the scan.
* After ``STATUS.PORT_ABORT``, the access that was acknowledged without
  confirmation must be repeated. It was performed at most once.
