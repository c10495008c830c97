..
   ==========================================================================
   interface.rst : ports, streams, registers and resets of snipefly
   ==========================================================================

==============================
Snipefly-TDEC block interface
==============================

1. Ports
========

The block ``snipefly`` has one parameter, ``GROUPS`` (G, 2 to 4, default 4),
and the ports listed below. Every data port is sampled or driven on the
rising edge of its clock.

=================  =====  ======  ========  ===========================================
Port               Dir    Width   Clock     Function
=================  =====  ======  ========  ===========================================
``clk``            in     1                 core clock, up to 130 MHz
``rst_n``          in     1                 core reset, active low
``reg_clk``        in     1                 register-port clock, up to 50 MHz
``reg_rst_n``      in     1                 register-port reset, active low
``afe_valid``      in     1       clk       AFE beat valid
``afe_sop``        in     1       clk       beat is a scan header
``afe_data``       in     64      clk       header fields or four samples
``afe_ready``      out    1       clk       block accepts a beat
``ft_in_valid``    in     1       clk       pass-through valid, south
``ft_in_data``     in     96      clk       pass-through data, south
``ft_out_valid``   out    1       clk       pass-through valid, north
``ft_out_data``    out    96      clk       pass-through data, north
``dlt_valid``      out    1       clk       delta word valid
``dlt_last``       out    1       clk       last word of a scan
``dlt_data``       out    64      clk       four signed 16-bit deltas
``dlt_ready``      in     1       clk       MCU accepts a delta word
``rp_req``         in     1       reg_clk   register request
``rp_we``          in     1       reg_clk   request is a write
``rp_addr``        in     10      reg_clk   register word address
``rp_wdata``       in     32      reg_clk   write data
``rp_ack``         out    1       reg_clk   register acknowledge
``rp_rdata``       out    32      reg_clk   read data, valid with ``rp_ack``
``rp_irq``         out    1       reg_clk   interrupt, level
``test_mode``      in     1                 test mode, bypasses reset synchronizers
``scan_en``        in     1                 scan shift enable
``scan_in``        in     8                 scan chain inputs
``scan_out``       out    8                 scan chain outputs
=================  =====  ======  ========  ===========================================

The period of ``clk`` may lie anywhere from 7.692 to 15 ns and that of
``reg_clk`` from 20 to 50 ns. The two clocks are asynchronous to each other.

Scan chains 0 to 6 hold the ``clk`` registers and chain 7 the ``reg_clk``
registers. The chains are stitched after placement. In the RTL ``scan_in``
is unread and ``scan_out`` is driven low.

In functional operation ``test_mode`` and ``scan_en`` are held low.

2. Streams
==========

2.1 Handshake
-------------

The AFE stream and the delta stream are valid/ready streams. A beat is
transferred on a rising ``clk`` edge where valid and ready are both high.
A source holds its beat until it is transferred.

``afe_ready`` is low while ``rst_n`` is low and rises at the third ``clk``
edge after ``rst_n`` rises, so the first beat is transferred at the fourth.
It then stays high and the AFE is never stalled. Beats that the block cannot
use are accepted and dropped as section 4 states.

2.2 AFE scan
------------

One AFE scan is one header beat followed by 480 sample beats.

The header beat has ``afe_sop`` high and carries the fields below. All other
bits are ignored.

===============  ======================================
Bits             Field
===============  ======================================
``[3:0]``        set index s (coefficient set)
``[11:8]``       order index o (step-order table)
===============  ======================================

Sample beat n (0 to 479, ``afe_sop`` low) holds transmit step t = n / 10 and
beat b = n mod 10 of that step. Lane k (bits ``16k+15`` to ``16k``, k = 0 to
3) is the signed 16-bit sample of receive line r = 4b + k at step t.

2.3 Delta stream
----------------

Each decoded scan leaves as 480 delta words, receive line by receive line
(r = 0 to 39), with the 12 words of a line in transmit order (w = 0 to 11).
Lane k of word w is the signed 16-bit delta of output i = 4w + k.
``dlt_last`` is high on the last word of a scan (r = 39, w = 11) and low on
every other word.

Scans are delivered in the order in which they were completed. When
``dlt_ready`` is low the decode pauses, and no result is lost.

2.4 Pass-through
----------------

``ft_out_valid`` and ``ft_out_data`` equal ``ft_in_valid`` and
``ft_in_data`` delayed by exactly two ``clk`` cycles. There is no
handshake. ``ft_out_valid`` is low while ``rst_n`` is low, and the
pass-through carries ``ft_in_*`` as sampled from the third ``clk`` edge after
``rst_n`` rises.

3. Decode
=========

3.1 Arithmetic
--------------

A scan with set s and order o is decoded line by line. For receive line r,
the measurement vector is gathered through the step-order table:

    m[j] = x(t = ORDER[o][j], r),   j = 0 to 47

where x(t, r) is the sample of line r at step t. An entry of 48 to 63 gives
m[j] = 0. Each output i (0 to 47) is

    acc[i] = sum over j of C[s][i][j] * m[j]          (exact, 40-bit)

    y[i] = sat16((acc[i] + h) >>> SHIFT[s])

with h = 2^(SHIFT[s]-1) for SHIFT[s] > 0 and h = 0 otherwise. The right
shift is arithmetic, so a tie rounds up (towards plus infinity). ``sat16``
limits to -32,768 and +32,767.

An output is clipped when ``sat16`` changes y here, that is when
(acc[i] + h) >>> SHIFT[s] lies outside -32,768 to +32,767. Each clipped
output of a decoded scan sets ``STATUS.CLIPPED`` and adds one to
``CLIP_COUNT`` (section 5.2). The saturation of the delta (section 3.3) is
not counted. Release 1.0 has neither.

3.2 Step-order table
--------------------

Entry j of order table o is the step at which pattern j was driven. If
firmware drives pattern p(t) at step t, it writes ORDER[o][p(t)] = t, which
is the inverse of its drive sequence. The table is therefore a gather index:
tap j of the array reads the sample of step ORDER[o][j].

3.3 Baseline and delta
----------------------

Each output i of line r has a signed 16-bit baseline b in the baseline bank,
at word r * 12 + i / 4, lane i mod 4. The delta unit forms

    d = y - b                         (17-bit, signed)

    delta = sat16(d)                  (the value sent)

If ``CTRL.UPDATE`` is 1 and \|d\| < ``THRESH.LEVEL``, with \|d\| taken as an
unsigned 16-bit value, the baseline is written back as

    b' = b + (d >>> k)

where k is ``THRESH.SHIFT`` limited to the range 2 to 6. b' lies between b
and y, so it cannot overflow. With ``THRESH.LEVEL`` at 0 no baseline is
ever changed.

3.4 Throughput and latency
--------------------------

The array consumes 8 G coefficients a cycle. A scan takes 11,520 / G array
cycles (2,880 at G = 4). A scan that finds no other scan queued or decoding
at its last sample beat leaves its last delta word within 11,520 / G + 220
cycles of that beat, with ``dlt_ready`` high and no register access to a
coefficient bank in that time.

The loader fetches the first line of the next queued scan while the last line
of the current scan is decoded, so the array runs without a gap from scan to
scan. Scans are decoded without loss when they start at least
11,520 / G cycles apart (header to header), with ``dlt_ready`` high. Each
register access that reaches a coefficient bank during a scan adds one cycle
to it. A rejected write or an access to a missing bank adds none.

4. Scan acceptance
==================

The block has two raw banks. A bank is free, being written, full (queued for
decode) or being decoded, and is freed after the loader's last read of it.

A header is handled as the table below states, checked from the top.

=====================================  =========================================================
Condition at the header                Result
=====================================  =========================================================
``CTRL.ENABLE`` is 0                   header and samples dropped, nothing counted
s >= MAX_SETS or o >= 8                scan dropped, ``STATUS.BAD_HEADER`` set, ``BAD_HEADER_COUNT`` + 1
no raw bank free                       scan dropped, ``STATUS.OVERRUN`` set, ``OVERRUN_COUNT`` + 1
otherwise                              scan written into the free bank with the lower number
=====================================  =========================================================

A dropped scan (disabled, bad or overrun) takes every sample beat up to the
next header without setting ``STATUS.STRAY``, and that header cuts nothing
short.

A header that arrives before the 480th sample of a scan that is being
written cuts that scan short. The partial scan is discarded, its bank is
freed, ``STATUS.TRUNCATED`` is set and ``TRUNC_COUNT`` is incremented. The
new header is then handled as above, with that bank free.

A sample beat that belongs to no scan (before the first header, or after the
480th sample of a scan) is dropped and sets ``STATUS.STRAY``, except while
``CTRL.ENABLE`` is 0 at that beat.

A scan is complete with its 480th sample, and is then queued for decode with
its set and order index. A scan takes ``ENABLE`` at its header only.

A header or sample beat changes ``STATUS`` and the counters at the ``clk``
edge after the one that transfers it.

MAX_SETS is 7 at G = 4, 5 at G = 3 and 3 at G = 2.

5. Register port
================

5.1 Handshake
-------------

The port is a four-phase handshake on ``reg_clk``. The MCU raises
``rp_req`` with ``rp_we``, ``rp_addr`` and ``rp_wdata`` stable. The block
performs the access and raises ``rp_ack``, and for a read ``rp_rdata`` is
valid while ``rp_ack`` is high. The MCU then drops ``rp_req``, and the block
drops ``rp_ack`` at the first ``reg_clk`` edge at which ``rp_req`` is low.
The request fields must not change while ``rp_req`` or ``rp_ack`` is high.

An access is taken only on a new rise of ``rp_req``. The port takes a request
at the first ``reg_clk`` edge at which ``rp_req`` is high, provided that the
``clk`` domain is out of reset and has answered the previous request. It
passes the request to the ``clk`` domain two ``reg_clk`` edges later, if the
synchronized port reset is still high then. A port reset that falls before
the edge at which the port took the request therefore cancels it.

After a reset of either domain, a request that is already high is
acknowledged without an access, with ``rp_rdata`` at 0, and the next access
sets ``STATUS.PORT_ABORT`` (section 5.2). A request cancelled by a port reset
is acknowledged in this way. While the ``clk`` domain is in reset, a new
request waits and is performed once it is out of reset.

5.2 Register map
----------------

Addresses are 10-bit word addresses. An address not listed reads 0 and
ignores writes. Bits not listed read 0.

===========  ====================  ======  ==========================================================
Address      Name                  Access  Contents
===========  ====================  ======  ==========================================================
0x000        ``ID``                RO      [31:16] 0x5F1D, [11:8] MAX_SETS, [7:4] REVISION, [3:0] GROUPS
0x001        ``CTRL``              RW      [0] ENABLE, [1] UPDATE
0x002        ``THRESH``            RW      [15:0] LEVEL, [18:16] SHIFT
0x003        ``STATUS``            W1C/RO  sticky: [0] OVERRUN, [1] BAD_HEADER, [2] TRUNCATED,
                                           [3] STRAY, [4] REJECTED, [5] PORT_ABORT, [6] CLIPPED,
                                           [7] DONE; state: [8] DECODING, [9] RAW0_BUSY,
                                           [10] RAW1_BUSY
0x004        ``IRQ_ENABLE``        RW      [7:0], one bit for each sticky bit of STATUS
0x005        ``SCAN_COUNT``        WC      scans decoded
0x006        ``OVERRUN_COUNT``     WC      scans dropped for want of a raw bank
0x007        ``BAD_HEADER_COUNT``  WC      scans dropped for a bad index
0x008        ``TRUNC_COUNT``       WC      scans cut short
0x009        ``COEF_BUSY``         WC      cycles with every coefficient bank read
0x00A        ``COEF_SPAN``         WC      cycles from each scan's first to last coefficient read
0x00B        ``CLIP_COUNT``        WC      clipped outputs of decoded scans
0x010-0x017  ``SET_SHIFT[s]``      RW      [4:0] output shift of set s
0x020        ``COEF_ADDR``         RW      [11:9] bank, [8:0] word
0x021        ``COEF_DATA_LO``      RW      coefficient window, bits 31:0
0x022        ``COEF_DATA_HI``      RW      coefficient window, bits 63:32
0x024        ``BASE_ADDR``         RW      [8:0] word
0x025        ``BASE_DATA_LO``      RW      baseline window, bits 31:0
0x026        ``BASE_DATA_HI``      RW      baseline window, bits 63:32
0x200-0x3FF  ``ORDER[o][j]``       RW      [5:0] at 0x200 + 64 o + j, for j < 48
===========  ====================  ======  ==========================================================

Every register resets to 0. RO registers ignore writes. A WC (write clears)
counter is 32 bits wide, wraps, and is cleared by a write of any value. A
write to either ``COEF_BUSY`` or ``COEF_SPAN`` clears both. Writing 1 to a sticky bit of
``STATUS`` clears it; a bit that is set in the same cycle stays set.
``rp_irq`` is high while any sticky bit of ``STATUS`` is set with its bit of
``IRQ_ENABLE``. Entries j = 48 to 63 of each order table read 0 and ignore
writes.

``STATUS.PORT_ABORT`` reports a request that was acknowledged without an
access (sections 5.1 and 6). The next access sets it in its own first cycle,
before it is performed, so a read of ``STATUS`` by that access shows the bit
and a write of 1 to it by that access leaves it set. A reset of either domain
alone keeps a pending report, and only both resets low together clear it.

``STATUS.DECODING`` is 1 from the second ``clk`` edge after a scan's 480th
sample is transferred until the edge at which the last queued scan's last
output is shifted, one edge before ``SCAN_COUNT`` counts it.
``STATUS.RAWn_BUSY`` is 1 from the ``clk`` edge after the one that transfers
the header claiming bank n until the bank is freed.

``ID.REVISION`` reads 2 in releases 1.2 to 1.4 and 1 in release 1.1;
release 1.0 lists no such field and reads 0 there. Release 1.3 changes only
the layout and the clocking inside the block, so firmware cannot tell it
from release 1.2 and needs not. ``STATUS.CLIPPED`` is set, and
``CLIP_COUNT`` counts, as section 3.1 defines: one count for each clipped
output, up to G in one cycle. Both follow the output's saturation by two ``clk`` cycles, so a
register read that is requested after the scan's last delta word has left
sees the whole scan.

``STATUS.DONE`` (release 1.2) is set at the ``clk`` edge at which the last
delta word of a decoded scan is taken, that is the edge at which
``dlt_valid``, ``dlt_last`` and ``dlt_ready`` are all high, once for each
decoded scan. A scan that is dropped or cut short (section 4) sets no DONE.
By that edge the scan is complete in every other register, so the order
seen by firmware is fixed:

* ``SCAN_COUNT`` counts the scan from an earlier edge. The count is taken
  as the scan's last outputs leave the groups, some cycles before its last
  delta word is formed, and the gap grows while ``dlt_ready`` is low.
* ``CLIP_COUNT`` and ``STATUS.CLIPPED`` hold every clipped output of the
  scan, because they follow the saturation by two cycles and the last
  delta word follows it by more.

With ``IRQ_ENABLE[7]`` set, ``rp_irq`` rises two or three ``reg_clk``
edges after the ``clk`` edge that follows the one that sets DONE, and
stays high until firmware clears DONE by writing 1 to ``STATUS[7]``. A
firmware that is woken by DONE therefore reads a ``SCAN_COUNT``,
``CLIP_COUNT`` and ``CLIPPED`` that include the scan, and also any scan
that has completed since. Releases 1.0 and 1.1 read 0 at ``STATUS[7]``
and ``IRQ_ENABLE[7]`` and ignore writes to them.

``COEF_BUSY`` counts the cycles in which all 2G coefficient banks are read
for the decode. ``COEF_SPAN`` counts, for each scan, the cycles from its
first coefficient read to its last, both included. Both add over scans.

5.3 Windows
-----------

A coefficient bank word holds four coefficients. Lane k (bits ``16k+15`` to
``16k``) of word a in bank q holds C[s][i][j] with

    g = q / 2,   s = a / W,   p = (a mod W) / 6,   c = a mod 6

    i = p G + g,   j = 8 c + 4 (q mod 2) + k

where W = 288 / G words of each bank belong to one set. Words from
MAX_SETS x W up belong to no set.

The baseline bank holds the baselines of section 3.3. The raw banks cannot be
reached from the port.

A window is used as follows for both the coefficient and the baseline window.

=====================  ===============================================================
Access                 Effect
=====================  ===============================================================
write ``DATA_LO``      stages bits 31:0
write ``DATA_HI``      writes {``DATA_HI``, staged bits} to the word at ``ADDR``, then
                       ``ADDR`` word + 1
read ``DATA_LO``       reads the word at ``ADDR``, returns bits 31:0 and stages bits 63:32
read ``DATA_HI``       returns the staged bits 63:32, then ``ADDR`` word + 1
=====================  ===============================================================

The word field wraps from 511 to 0, and the bank field of ``COEF_ADDR`` does
not change. A bank number of 2G or more drops writes, without ``REJECTED``,
and reads 0.
The word field steps after a ``DATA_HI`` access even where the write was
rejected or dropped, so firmware that streams a set keeps its place.

5.4 Requests that meet one resource
-----------------------------------

A set is in use from the acceptance of a header that names it until its scan
is discarded or the last output of its decode has been shifted. An order table
is in use over the same time for the scans that name it. The outcomes below
apply wherever a register access and the decode meet.

========================================================  ========================================================
Case                                                      Outcome
========================================================  ========================================================
write to a coefficient word of a set in use               not performed, ``STATUS.REJECTED`` set, acknowledged
write to ``SET_SHIFT[s]`` of a set in use                 not performed, ``STATUS.REJECTED`` set, acknowledged
write to an entry of an order table in use                not performed, ``STATUS.REJECTED`` set, acknowledged
other coefficient bank access during a decode             performed; the array pauses one cycle for it
read of a table or set shift in use                       performed, returns the value in use
baseline access during the delta unit's updates           performed between two word updates, never inside a
                                                          word's read and write-back; a word that is ready in
                                                          the same cycle as the access goes first
AFE header while both raw banks are busy                  scan dropped as an overrun (section 4)
header with a bad set or order index                      scan dropped as a bad header (section 4)
scan cut short by a new header                            partial scan discarded as truncated (section 4)
========================================================  ========================================================

A register write and a header that meet in the same cycle are ordered as
follows. A write to a set, table or shift that is checked in the cycle before
the header naming it is accepted is performed, and the header is then taken
with the new value. A raw bank that the loader frees in the cycle in which a
header arrives is not yet free for that header, which is an overrun if the
other bank is busy.

A register access is performed in one ``clk`` cycle, after the crossing and
a decode cycle, and the port gives no fixed latency to that cycle. The table
below gives the outcome when the cycle in which a write is performed is also
the cycle of an event that changes the same register. The same rules hold for
every size of the block.

========================================================  ========================================================
Write, in the cycle of                                    Outcome
========================================================  ========================================================
a WC counter, an increment of it                          the count held before that cycle is cleared and the
                                                          cycle's increment is kept, so the counter then reads
                                                          the increment (1, or up to G for ``CLIP_COUNT``)
``COEF_BUSY`` or ``COEF_SPAN``, an increment of either    both are cleared, and each keeps its own increment of
                                                          that cycle
1 to a sticky bit of ``STATUS``, the event that sets it   the bit stays set (OVERRUN, BAD_HEADER, TRUNCATED,
                                                          STRAY, CLIPPED, DONE)
``STATUS``, an access that sets REJECTED                  cannot occur, because only a write to a coefficient
                                                          word, a set shift or an order table sets REJECTED,
                                                          and the port performs one access at a time
1 to ``STATUS.PORT_ABORT``, the same access setting it    the bit stays set, because the access sets it in its
                                                          first cycle (section 5.2)
``IRQ_ENABLE``, a sticky bit being set                    both take effect; ``rp_irq`` follows the new enable
                                                          and the new bit from the next cycle
``CTRL.ENABLE``, an AFE header                            the header is handled with ENABLE as it was before the
                                                          write
``THRESH`` or ``CTRL.UPDATE``, a scan's baseline          each word of the scan uses the value that stands in the
updates                                                   cycle of its own update, so one scan can use both
========================================================  ========================================================

A read returns the register as it stands one cycle before the cycle in
which a write made at the same point would be performed. An event in the
cycle of the read shows in the next read.

Every register access is acknowledged within 40 ``reg_clk`` cycles while
both domains are out of reset.

6. Resets
=========

Each clock domain has its own reset input, which may fall and rise at any
time. Each input passes a two-stage synchronizer in its own domain, for its
assertion and for its release. The domain's registers take the reset from the
second rising edge of their clock after the input falls, and leave it at the
second rising edge after it rises. ``afe_ready``, ``dlt_valid`` and
``ft_out_valid`` go low at once when ``rst_n`` falls, and ``rp_ack`` and
``rp_irq`` go low at once when ``reg_rst_n`` falls. Every other register
changes only at a clock edge, also when a reset falls. A core reset therefore
changes no baseline or coefficient bank word other than by completing a
write that the bank has already taken, and neither reset can load a crossing
register within a cycle. ``test_mode`` bypasses the synchronizers.

The register-port crossing (request and acknowledge toggles, their
synchronizers, the held request and the held read data) is cleared only while
both resets are low together. A reset of one domain alone leaves it as it
is, and each side learns of the other side's reset through a synchronizer, so
neither reset can clear a register in the other domain or produce a strobe
there.

==========================  ====================================================================
Reset                       Effect
==========================  ====================================================================
``rst_n`` alone             ``clk`` logic reset: raw banks freed, queued and decoding scans lost,
                            registers and counters cleared, ``afe_ready``, ``dlt_valid`` and
                            ``ft_out_valid`` low. A register request in flight is acknowledged
                            normally, with its read data and no ``PORT_ABORT``, if the ``clk``
                            domain completed its access before the port saw the core reset,
                            which can happen only by the third ``reg_clk`` edge after
                            ``rst_n`` falls. Otherwise it is acknowledged without
                            confirmation, with ``rp_rdata`` at 0, and the next access sets
                            ``STATUS.PORT_ABORT``. The access may then have been performed
                            or not. Either way it was performed at most once. Baseline and
                            coefficient bank contents are kept.
``reg_rst_n`` alone         port handshake reset, ``rp_ack`` and ``rp_irq`` low. The ``clk``
                            domain goes on. A request already passed to it is performed once
                            and its acknowledge is discarded, and one that the port took
                            after ``reg_rst_n`` fell is cancelled (section 5.1).
both                        all of the above, and the crossing cleared
==========================  ====================================================================

Each reset must stay low for at least 4 ``reg_clk`` periods (80 ns at
50 MHz) with both clocks running, so that its own synchronizer and the other
domain's see it. At power-up both resets are asserted together. No port
accepts a transfer while the logic behind it is in reset. A request that
rises in the first ``reg_clk`` cycle after ``reg_rst_n`` ends is performed.
One that rises while ``rst_n`` is low, or just after it ends, waits until the
synchronized level shows the ``clk`` domain out of reset, at most three
``clk`` periods and two ``reg_clk`` periods after ``rst_n`` rises. The port sees
the fall of ``rst_n`` through the same synchronizer, so a request that rises
within 3 ``reg_clk`` cycles after ``rst_n`` falls can be passed on and is then
acknowledged as aborted, without an access.
