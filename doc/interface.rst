Enderby-HPCD interface
======================

This is what is seen at the ports of ``hpcd`` and ``hpcd_part``. The behaviour
behind the ports is given in the specification.

Top level ports
---------------

All ports of the core domain are timed on the rising edge of ``clk`` and all
ring ports on the rising edge of ``ring_clk``.

=================  ====  =====  ========  ===========================================
Port               Dir   Width  Clock     Function
=================  ====  =====  ========  ===========================================
clk                in    1                core clock, 1.0625 GHz
rst_n              in    1                core reset, active low, asynchronous assertion
in_valid           in    1      clk       beat present
in_sof             in    1      clk       first beat of a frame (with ``in_valid``)
in_data            in    128    clk       beat, lanes 0 to 127
out_valid          out   1      clk       payload word present
out_sof            out   1      clk       first word of a frame
out_eof            out   1      clk       last word (word 207)
out_data           out   128    clk       payload word, zero when ``out_valid`` is low
out_status         out   64     clk       frame status, on the ``out_sof`` beat only
ring_clk           in    1                ring clock, 100 MHz
ring_rst_n         in    1                ring reset, active low, asynchronous assertion
ring_in_valid      in    1      ring_clk  ring word present
ring_in_sop        in    1      ring_clk  word is a command word
ring_in_data       in    16     ring_clk  ring word
ring_out_valid     out   1      ring_clk  forwarded word present
ring_out_sop       out   1      ring_clk  forwarded word is a command word
ring_out_data      out   16     ring_clk  forwarded word
scan_en            in    1      both      scan shift enable, 0 in func
scan_in            in    4      both      scan chain inputs
scan_out           out   4      both      scan chain outputs
=================  ====  =====  ========  ===========================================

Port budgets are the specification's: 376 ps of input delay on ``in_*``,
470 ps of output delay on ``out_*``, 4.5 ns each way on the ring ports, and
2.5 ns on the scan ports in shift. Every input is registered at the port and
every output is driven from a flip-flop.

Partition ports
---------------

=================  ====  =====  ==================================================
Port               Dir   Width  Function
=================  ====  =====  ==================================================
clk                in    1      core clock
rst_n              in    1      synchronous reset, one cycle ahead of the logic,
                                at least 8 cycles
ld_valid           in    1      beat present, one cycle ahead of ``ld_data``. A
                                beat with ``ld_valid`` low is taken as a zero
                                row. ``ld_valid`` outside a load is ignored.
ld_sof             in    1      first beat of a frame, one cycle ahead of beat 0
ld_data            in    128    beat r in cycle r
ul_valid           out   1      corrected row present, cycles 1,022 to 1,276
ul_sof             out   1      row 0, cycle 1,022
ul_data            out   128    row r in cycle 1,022 + r
ul_status          out   64     status with row 0, bits 2 and 63:48 zero
cfg_max_passes     in    4      pass limit, sampled in cycle 0. Values above
                                2 x DECODERS act as 2 x DECODERS.
scan_en            in    1      scan shift enable and clock-gate test enable
scan_in            in    4      scan chain inputs
scan_out           out   4      scan chain outputs
=================  ====  =====  ==================================================

Cycles are counted from the cycle in which beat 0 is on ``ld_data``, which is
the cycle after ``ld_sof`` is high. The partition registers ``rst_n``,
``ld_valid`` and ``ld_sof`` at its boundary, so each takes effect one cycle
after it is seen at the port. The distributor gives a partition at most one
``ld_sof`` in 1,020 cycles. All ``ul_`` outputs are zero outside the unload,
except ``ul_data`` in the first cycle after a reset takes effect.

Timing at the ports
-------------------

================================================  ===========================
Event                                             Cycle
================================================  ===========================
``in_sof`` at the top port                        0
``ld_sof`` at the partition port                  4
beat 0 on ``ld_data``, partition cycle 0          5
``ul_sof`` at the partition port                  1,027
``out_sof`` at the top port                       1,310
``out_eof`` at the top port                       1,517
================================================  ===========================

Reset at the ports
------------------

A domain leaves reset at the fourth rising edge of its clock after its reset
port rises. From the following cycle its inputs are accepted. The reset
reaches the logic at the third rising edge after it is asserted. From the
cycle after that edge until the domain leaves reset its inputs are ignored and
its outputs are zero. Edges are counted from the first one at least 100 ps
after the reset changes, and a change closer to an edge may count from that
edge or from the next. The minimum reset length is 8 cycles of the domain's
own clock, while that clock runs.

Register ring
-------------

The ring is a daisy chain of 16-bit words through the eight decoders of the
chip, clocked by ``ring_clk``. A packet is a command word, marked by
``ring_in_sop``, followed in the next cycle by a data word.

==========  ===========  ===================================================
Bits        Field        Meaning
==========  ===========  ===================================================
15          done         the packet has been executed by a node
14:12       hop          nodes to pass before the target
11          write        1 for a write, 0 for a read
10:8        reserved     0
7:0         address      register address
==========  ===========  ===================================================

Every node forwards each word one cycle later. A node that receives a command
word with done clear and hop zero is the target: it forwards the command with
done set, and when the data word follows in the next cycle it writes it, or
for a read forwards the register's value in its place. A command word with done
clear and hop not zero is forwarded with hop less one. A data word whose
preceding cycle did not carry a command word is dropped, so a word lost in a
reset cannot shift the framing of later packets. A command word without a data
word is forwarded and has no effect.

Registers
---------

=========  =============  ====  =====================================================
Address    Name           Type  Function
=========  =============  ====  =====================================================
0x00       id             RO    0x4843
0x01       config         RW    bits 3:0 max_passes, reset 2 x DECODERS; values
                                above 2 x DECODERS act as 2 x DECODERS, and 0
                                makes no pass (the frame leaves as loaded)
0x02       snapshot       WO    a write copies every counter into the snapshot
0x03       ring_status    RO    bit 0 config transfer pending, bit 1 snapshot busy
0x04       revision       RO    bits 7:0 metal revision, 0x00 in release 1.2
0x10-0x11  frames         RO    accepted frames, low and high half
0x12-0x13  dropped        RO    frames dropped by an early ``in_sof``
0x14-0x15  format_errors  RO    frames marked as format errors
0x16-0x17  failures       RO    frames that did not converge
0x18-0x19  flips          RO    sum of the flips field
0x1a-0x1b  backtracks     RO    sum of the backtracks field
0x1c-0x1d  cutoffs        RO    frames ended by the cut-off
=========  =============  ====  =====================================================

Reads of other addresses, of ``snapshot`` and of unused bits return zero, and
writes to read-only or unused addresses are ignored. ``config`` reads back the
four bits written, and the limit is applied to the core's copy. In
``ring_status``, bit 0 is set from a config write until the ring sees the
acknowledge of a transfer that carries it, from a ring reset until the ring
sees the acknowledge of the reset values, and while the ring sees the core's
request for configuration. The core raises that request when ``rst_n``
reaches its logic and drops it when it copies a transfer, so bit 0 is set
through a core reset and until the transfer after it is copied. Bit 1 is set from a
snapshot write until the snapshot registers are loaded. A snapshot write while
bit 1 is set makes one more copy.
``revision`` names the metal revision of the layout. Each of its bits is
driven by a tie cell of its own, and a metal-only change sets a bit by
moving it to the tie high cell placed beside that tie cell (Changes in
metal, section Metal revision).
The base layers of release 1.2 read 0x00, and each later metal revision
reads the value that its change list sets. Bits 15:8 read zero.
Counters are 32 bits in the core domain and wrap. A frame is counted in failures, flips,
backtracks and cutoffs when its status leaves the partition. Counter reads
return the last snapshot.

Where requests meet
-------------------

Where two requests can meet on one address or resource, the outcome is given
below, or the table says that the order is free. The reference model
reproduces the cases of the partition and the frame path. The cases of the
ring, the clock crossings and the resets are specified here and are not
modelled.

Partition
~~~~~~~~~

=================================================  =============================================
Case                                               Outcome
=================================================  =============================================
Two proposals of one slot on one plane word        Both take effect. The second proposal starts
(row 204, lanes 54 and 55)                         its reads after the first one's writes, so a
                                                   plane word is never read while a write to it
                                                   is in flight.
Two proposed bits of one proposal in one plane     One word is written with both bits applied.
word
Anchor clears of a backtrack and the conflicting   Every write carries all the clears made to its
anchor in one word                                 word, so a later write never restores a
                                                   cleared anchor.
Crossing updates to one bank in consecutive        All take effect. A bank word is never read in
proposals (components 37, 41, 37)                  the cycle it is written.
A commit or backtrack changes the syndrome of a    The component's result is dropped when it
component in flight                                reaches the flip unit, and it stays pending.
A backtrack of a component that has already been   Not made. The proposal is vetoed and nothing
backtracked in the frame                           changes.
Issue read and flip-unit access to one bank        Not possible. The issue reads only in the first
                                                   cycle of a slot time, which the flip unit
                                                   never uses for a bank.
Syndrome array and issue or flip unit on one       Not possible. The array owns every bank port
bank                                               up to cycle 288, and the first slot time begins
                                                   in cycle 289.
Load of a frame and flip-unit access to its bit    Not possible. The load ends in cycle 254 and
pair                                               the flip unit starts in cycle 289.
Unload of frame f and flip-unit access of frame f  Not possible. No proposal starts in cycle
                                                   1,005 or later, so the last plane access ends
                                                   by cycle 1,019, and the unload starts in cycle
                                                   1,020.
Unload of frame f and the anchors of the next      Not possible. The unload reads the pair that
frame of the partition, which use the same pair    the next frame uses for anchors and ends by
                                                   that frame's cycle 254, before its first anchor
                                                   read. Anchor words left from frame f read as
                                                   zero until written (anchor clear).
``ld_sof`` less than 1,020 cycles after the        Not given by the top level. The RTL asserts
previous one                                       against it and the outcome is undefined.
=================================================  =============================================

Frame path at the top
~~~~~~~~~~~~~~~~~~~~~

=================================================  =============================================
Case                                               Outcome
=================================================  =============================================
``in_sof`` inside an open slot, including the      The open frame is marked as a format error and
last beat (beat 254)                               takes the beat. The new frame is dropped and
                                                   counted.
``in_sof`` and ``in_valid`` in the cycle after     A new frame opens.
beat 254
Output buffer bank written and read in one cycle   Not possible. Frames use the two banks in
                                                   turn, and the next frame that writes a bank
                                                   opens at least 510 cycles after the frame
                                                   whose burst reads it. The burst's last read
                                                   is 1,515 cycles after the earlier ``in_sof``,
                                                   and the later frame's first write more than
                                                   1,537 cycles after it. The RTL asserts that
                                                   no bank is read and written in one cycle.
=================================================  =============================================

Ring and counters
~~~~~~~~~~~~~~~~~

=================================================  =============================================
Case                                               Outcome
=================================================  =============================================
Two ring packets back to back                      Executed in order. A command word immediately
                                                   after a data word starts a new packet.
Write of ``config``, then a read of it in the      The read returns the written value, also while
next packet                                        the transfer to the core is still pending.
Read of a counter after a ``snapshot`` write       The old snapshot until bit 1 of
                                                   ``ring_status`` clears, the new one after.
Low and high half of a counter read with a         The halves come from different snapshots. A
snapshot load between them                         snapshot loads only after a ``snapshot``
                                                   write, so both halves read while bit 1 is
                                                   clear, with no write between, come from one
                                                   snapshot.
``snapshot`` write while bit 1 of                  One more copy is made after the current one.
``ring_status`` is set                             Bit 1 stays set until that copy is loaded,
                                                   and reads in between return the old snapshot
                                                   or the first copy.
Counter event in the cycle of a snapshot capture   The snapshot holds the value before the event,
                                                   and the event is in the next snapshot.
Counter carry into the upper half during a         The capture waits until no carry is pending,
snapshot request                                   so every 32-bit value in a snapshot is exact.
Ring write of ``config`` during traffic            A frame whose ``in_sof`` comes 12 ``ring_clk``
                                                   cycles or more after the data word uses that
                                                   value or a later one, unless a reset comes
                                                   between them. Earlier frames use the old or
                                                   the new value, and each frame uses one value
                                                   throughout.
Second ``config`` write before the first has       The core ends with the last value written.
reached the core                                   The first value may never reach it, and frames
                                                   in between use either value.
Change of the core's copy at the ``clk`` edge      The frame takes the value held before the edge.
that samples it for a frame (``ld_sof``)           Each partition samples at its own ``ld_sof``.
=================================================  =============================================

Resets
~~~~~~

=================================================  =============================================
Case                                               Outcome
=================================================  =============================================
Ring access during ``ring_rst_n``                  Ignored from the cycle after the reset reaches
                                                   the logic. An access before that is executed,
                                                   and its answer may be cut off after the
                                                   command word, which the next node forwards
                                                   with no effect. A data word whose command
                                                   word was lost is dropped.
Ring access during ``rst_n`` alone                 Executed. The registers are in the ring domain.
                                                   The core uses the reset values until the
                                                   configuration has been transferred again.
``rst_n`` during a configuration transfer          The core returns to the reset values and
                                                   takes the ring's configuration again by a
                                                   transfer that starts after it has left
                                                   reset. A request raised before is
                                                   acknowledged without a copy. Frames use the
                                                   reset values until the new transfer
                                                   completes.
``config`` write during ``rst_n``                  The transfer that follows the reset carries
                                                   it. Frames use the reset values until that
                                                   transfer completes, within 12 ``ring_clk``
                                                   cycles after the core leaves reset.
``ring_rst_n`` during a configuration transfer     The core may still take the value of the
                                                   interrupted transfer at the first three
                                                   ``clk`` edges after the fall of
                                                   ``ring_rst_n`` reaches its synchronizer. It
                                                   then ignores the ring, whose reset holds the
                                                   request low, and the reset values follow in
                                                   a new transfer once the ring has left reset.
``rst_n`` during a counter snapshot                The counters restart from zero. The snapshot
                                                   holds the values of a capture made before the
                                                   reset, or of one made at least 31 ``clk``
                                                   cycles after the core leaves reset.
``ring_rst_n`` during a counter snapshot           The snapshot is abandoned. The snapshot
                                                   registers read zero until the next
                                                   ``snapshot`` write.
``rst_n`` and ``ring_rst_n`` together, also at     Both domains restart. At power-up both resets
power-up                                           are low from the start. They may be released
                                                   in either order, and ``ring_clk`` may start
                                                   after the core has left reset. Frames use the
                                                   reset values until a transfer that the ring
                                                   starts after both domains have left reset
                                                   completes, within 12 ``ring_clk`` cycles
                                                   after the later of the two leaves reset.
Frame in flight at ``rst_n``                       Lost. The output stops from the cycle after
                                                   the reset reaches the logic, and no partial
                                                   frame is released later.
=================================================  =============================================
