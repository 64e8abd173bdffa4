Enderby-HPCD specification
==========================

Enderby-HPCD is the half-product code decoder with anchor protection for one
100G lane of an 800G optical DSP. It takes 128 bits a cycle from the
equalizer, deals frames round-robin to four identical hardened partitions
(``hpcd_part``), decodes each frame iteratively, and releases the information
bits from an output buffer at a fixed latency. The top level is ``hpcd``. The
design is built in ASAP7 for a 1.0625 GHz core clock (941 ps), and the chip
carries eight copies, one per lane.

The memory release withdrew the single-port 256x128 SRAM. Every 128-bit plane
row and output-buffer row is therefore held in two ``fakeram_256x64`` macros,
lanes 0 to 63 in the lower macro and lanes 64 to 127 in the upper one. Both
macros of a row receive the same address in the same cycle, so the rebank adds
no cycle to any path.

The Python reference model in ``model/`` implements this specification. It
defines the output words, the status and the latency, and the RTL matches it
bit for bit and cycle for cycle.

Code and frame format
---------------------

A frame is a symmetric 256x256 binary matrix M with a zero diagonal. Every row
is a codeword of the extended BCH(256,231) code with t = 3 over GF(2^8). The
field is built on the primitive polynomial x^8+x^4+x^3+x^2+1 and alpha is a
root of it. The generator is g(x) = m1(x) m3(x) m5(x), the product of the
minimal polynomials of alpha, alpha^3 and alpha^5, of degree 24. Encoding is
systematic by generator division (Reed and Solomon's encoding paper,
"Systematic encoding"), so column k < 24 holds the remainder, columns 24 to 254
hold information, and column 255 is the overall parity bit.

Test frames are made as M = X + X^T, where X is a product codeword whose
information square (rows and columns 24 to 254) holds the payload above its
diagonal and zeros on and below it. The information bits of a frame are
M[i][j] for 24 <= i < j <= 254, which is 26,565 bits.

Transfer order
~~~~~~~~~~~~~~

A frame travels as 255 beats of 128 bits in circulant half-row order. Beat r
(r = 0 to 254) carries M[r][(r+d) mod 255] in lane d-1 for d = 1 to 127, and
M[r][255] in lane 127. Every off-diagonal pair appears exactly once, which is
32,640 bits. Beat r is stored as plane row r.

Components
~~~~~~~~~~

Row c of M is component c. Component c < 255 is decoded in relative positions
p = (k - c) mod 255 for column k < 255, with the parity bit at position 255.
Position 0 is the diagonal. Its bits lie in the plane as follows.

=====================  ====================  ==========  ===========================
Relative position p    Plane row             Lane        Crossing component, position
=====================  ====================  ==========  ===========================
1 to 127               c                     p - 1       (c + p) mod 255, 255 - p
128 to 254             (c + p) mod 255       254 - p     (c + p) mod 255, 255 - p
255                    c                     127         255, c
=====================  ====================  ==========  ===========================

Component 255 uses absolute positions. Its bit at position k < 255 is
M[255][k], which lies in plane row k, lane 127, and is seen by component k at
its position 255. Position 255 of component 255 is its diagonal.

The syndromes of a component are S1, S3 and S5, where Sj is the sum of
alpha^(j p) over the set bits at positions p < 255, and the parity P, the
exclusive OR of all 256 bits. A flip at position p < 255 adds alpha^p,
alpha^3p and alpha^5p and inverts P. A flip at position 255 inverts P alone.
A component is zero when S1, S3, S5 and P are all zero.

Decoding algorithm
------------------

Decode of one component
~~~~~~~~~~~~~~~~~~~~~~~

The decoder proposes the unique set E of at most three positions whose flips
make the component zero. Because the extended code has minimum distance 8, at
most one such set exists. The decode fails if no such set exists, or if E holds
the component's diagonal (position 0 for c < 255, position 255 for component
255). A zero component gives an empty proposal.

The RTL finds E in closed form. With D = S1^3 + S3:

* If D = 0 and S1 = 0, the located set L is empty when S5 = 0, and the decode
  fails otherwise.
* If D = 0 and S1 is not zero, L = {log S1} when S3 = S1^3 and S5 = S1^5, and
  the decode fails otherwise.
* If D is not zero, sigma1 = S1, sigma2 = (S1^2 S3 + S5) / D and
  sigma3 = D + S1 sigma2. The locator x^3 + sigma1 x^2 + sigma2 x + sigma3 (or
  x^2 + sigma1 x + sigma2 when sigma3 = 0) must have as many distinct nonzero
  roots as its degree, found by table, and L holds their logarithms.

E is L when the size of L has the parity P, and L plus position 255 when it
does not and L has at most two positions. Otherwise the decode fails.

Passes and slots
~~~~~~~~~~~~~~~~

The partition is built with DECODERS = 2. At first synthesis, with four
decoders, a partition held 89,188 cells and the top 11,326, so two decoders
bring the total of four partitions and the top nearest the planned 116,000
cells. The flip unit, which takes proposals one at a time, limits the decode
rate, and every frame of the bench's workload run (24 frames at a bit error
rate of 1.5e-3) converges with two decoders.

Decoding runs in passes. At the start of a pass the partition takes a snapshot
of the pending vector, in which bit c is set when component c is not zero. A
pass issues every component of the snapshot once, in index order, in slots.
Components are grouped in runs of G = min(DECODERS, 4) consecutive indices
(group g holds components G g to G g + G - 1, and the last group is cut at 255),
and a slot carries the snapshot's components of one group, one to each
decoder. Groups without a pending component are skipped. Because bank =
component mod 4 and G <= 4, the components of a slot lie in distinct banks.

The decode ends when a pass would start with an empty snapshot, at the cut-off,
or after the last drain slot time of pass number ``cfg_max_passes`` (no
snapshot is then taken). A limit of 0 makes no pass, and the frame leaves as
loaded. A pass starts only
after every result of the previous pass has retired, so each pass sees all the
commits of the one before it.

Commit rules
~~~~~~~~~~~~

The flip unit takes proposals in component order, each against the state that
every earlier proposal left. For a proposal of component c it applies the
first rule that matches.

1. Stale. If the flip unit wrote the syndrome word of c after the decoder read
   it (a crossing update for another proposal, or a backtrack, including a
   backtrack of c itself), the proposal is dropped and c stays pending.
2. Empty or failed. Nothing changes.
3. Two or more proposed bits are anchored. The proposal is vetoed and nothing
   changes.
4. Exactly one proposed bit is anchored. Let o be the other component of that
   bit (the crossing component of the proposal at that position). If o has
   already been backtracked in this frame, the proposal is vetoed and nothing
   changes. Otherwise o is backtracked: every position in o's flip log is
   flipped back, with the update of its crossing component's syndrome and o's
   own; the anchors on those bits and the conflicting anchor are cleared; o's
   log is emptied and o is marked backtracked. The proposal itself is vetoed.
5. No proposed bit is anchored, and the net set of c's flips (its log, with the
   proposed positions added where absent and removed where present) would hold
   more than four positions. The proposal is vetoed.
6. Commit. Every proposed bit is flipped, each crossing component's syndrome is
   updated, c's syndrome becomes zero and its log becomes the net set. The own
   word is written from the word that the decoder read, with its backtracked
   flag kept. A flipped bit whose crossing component is then zero becomes an
   anchor, since both components agree on it.

The flip log of a component is the net set of its own flips since the frame
started. Crossing updates from other components do not enter it. Anchors are
cleared at the start of every frame.

Pipeline and cycle budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The issue stage, the four bank read ports, the decoders and the flip unit run
in lockstep. The unit of progress is the slot time: in its first cycle the
issue stage reads the syndrome words of one slot from the banks, and the flip
unit starts the proposals of the slot issued seven slot times earlier. A slot
time lasts as many cycles as the flip unit spends on its proposals, and at
least one cycle. Each proposal costs a fixed number of cycles:

===========================================================  ======
Outcome                                                      Cycles
===========================================================  ======
stale, empty or failed                                       1
vetoed by two or more anchors, or by the log limit           4
vetoed, one anchor, other component already backtracked      6
commit                                                       11
vetoed with a backtrack                                      15
===========================================================  ======

A pass issues its groups in consecutive slot times. After its last group, the
issue stage adds seven empty slot times, in which the flip unit retires the
last seven slots, and then one empty slot time that takes the snapshot of the
next pass. The first pass of a frame starts with that snapshot slot time. An
empty slot time lasts one cycle unless the flip unit is busy in it.

Because every stall freezes every stage together, the outcome depends only on
the sequence of slots and on the cycle budget above, never on where the stalls
fall.

The decoder stages take a clock that a clock gate opens only in the last cycle
of a slot time, and the decoders' read capture one that opens only in its
first cycle. The end of a slot time is known late, behind the anchor read of a
veto, so it drives two gate enables instead of a load enable on every decoder
register.

Cut-off
~~~~~~~

Partition cycles count from the cycle in which beat 0 is on ``ld_data`` at
the partition's port (cycle 0), one cycle after ``ld_sof`` is high there. The
first slot time of a frame begins in cycle 289. No proposal and no slot time
starts in cycle 1,005 or later, which is 1,020
less the longest proposal (15 cycles), so every plane access of the flip unit
ends before the unload starts in cycle 1,020. A decode that has not ended by
then is cut off: the proposal in the flip unit finishes, every later proposal
and every result in flight is discarded, and the components stay as they are.
The cutoff bit is set when a slot time (a snapshot slot time included) or a
proposal would start in cycle 1,005 or later. A frame can therefore end both
converged and cut off, when the snapshot that would have been empty falls
after the cut-off.

Status
~~~~~~

Every frame carries 64 bits of status.

========  =================  ==================================================
Bits      Field              Meaning
========  =================  ==================================================
0         converged          every component is zero at the end of the decode
1         cutoff             the decode was ended by the cut-off
2         format_error       the frame's input slot had a valid gap or an early
                             ``in_sof`` (set by the top level)
3         reserved           0
7:4       passes             snapshots that were not empty, 0 to 8
16:8      nonzero            components not zero at the end, 0 to 256
26:17     flips              bits flipped by commits, 0 to 1,023
35:27     backtracks         backtracks made, 0 to 256
45:36     retired            proposals that finished in the flip unit, 0 to 1,023
47:46     reserved           0
63:48     frame              frame number modulo 65,536 (set by the top level)
========  =================  ==================================================

The flips field is wide enough because a commit takes eleven cycles and flips
at most three bits, so at most 195 bits are flipped in the 716-cycle window
(cycles 289 to 1,004). Retired proposals take at least one cycle each, so at
most 716 retire. With the
retired count a model can replay a cut-off decode, and ``model/`` does so as a
check of its own cycle budget.

Partition schedule
------------------

All times are partition cycles. A partition receives a frame at
most once in 1,020 cycles. It owns two plane pairs, X and Y, each of two
``fakeram_256x64`` macros. For a frame, one pair holds the bits and the other
the anchors. The roles swap at every frame the partition receives.

=================  =====================  =====================  ======================================
Cycles             Bit pair               Anchor pair            Syndrome banks
=================  =====================  =====================  ======================================
0 to 254           load row r             unload of the          write component r (in cycle r + 2)
                                          earlier frame, if due
255 to 288                                                       flush the wrapped partials of
                                                                 components 0 to 126, write 255
289 to 1,004       flip unit reads and    flip unit reads and    issue reads, flip unit RMW
                   writes                 writes
1,020 to 1,274     unload row r
=================  =====================  =====================  ======================================

The unload of a frame is timed from the frame's own ``ld_sof``, so an idle gap
before the next frame does not move it. The unload reads the bit pair, which
the next frame of the partition (at the earliest in cycle 1,020) loads into the
other pair.

Anchor clear
~~~~~~~~~~~~

The anchor pair still holds the bits of an earlier frame when a frame starts.
It is cleared lazily by 510 valid bits, one for each row half, which are reset
at ``ld_sof``. A row half whose valid bit is clear reads as zero anchors, and
every anchor write to a half sets its valid bit, also when the word written is
zero. A flip writes only
one half, so whole-row valid bits would expose stale anchors in the other half.

Syndrome array
~~~~~~~~~~~~~~

While row r loads, a tree of constant multipliers forms the contribution of
the row to component r (lanes 0 to 126 at positions 1 to 127, lane 127 at
position 255), and a 127-stage systolic accumulator adds lane d-1 to the
partial syndrome of component (r+d) mod 255 at position 255-d. The stage for
component r leaves the accumulator as row r arrives, and component r is
written to its bank in cycle r + 2 (component 254 in cycle 287, where bank 2
is free of flush traffic). The partials of components 0 to 126 that rows
128 to 254 add are still in the accumulator at cycle 255. They are merged by
read-modify-write through fixed taps at stages 1, 34, 67 and 100, which hold
components of four different banks, in 33 cycles, and component 255, whose
bits arrive in lane 127 of every row, is written last, by cycle 288.

Memories
--------

================  ====================  =======  ======================================
Instance          Macro                 Count    Use
================  ====================  =======  ======================================
plane pair X, Y   fakeram_256x64        4 per    row r = lanes 0-63 and 64-127 of beat
                                        part.    r, two macros side by side
syndrome banks    fakeregfile_64x64     4 per    one word per component, bank =
                                        part.    component mod 4, address = component / 4
output buffer     fakeram_256x64        4 at     two banks of 208 x 128 bits, one
                                        the top  frame each
================  ====================  =======  ======================================

That is 36 macros. Every macro is reached through a wrapper (``sram_256x64``,
``regfile_64x64``). The ``fakeram_256x64`` is single-port and gives read data
218 ps after the clock edge. Its shipped model ORs a write into the old word,
so the wrapper always writes whole words computed from a prior read.

The ``fakeregfile_64x64`` has one read port (``ren_in``, ``raddr_in``,
``rdata_out``) and one write port with a bit mask (``wen_in``, ``waddr_in``,
``wdata_in``, ``wmask_in``), with ``rclk`` and ``wclk`` both on ``clk``. Its
shipped model has the ports of the single-port RAM, so the project supplies
its own model. The read is registered: the address is sampled at a rising
edge and the data holds until the next read. A read and a write of one address
at the same edge return the old word.

Syndrome word
~~~~~~~~~~~~~

=======  ===========  ===================================================
Bits     Field        Meaning
=======  ===========  ===================================================
7:0      s1           S1
15:8     s3           S3
23:16    s5           S5
24       parity       P
56:25    log          four positions of eight bits, entry i in 32+8i:25+8i
59:57    log_count    0 to 4 valid entries, from entry 0
60       backtracked  set by a backtrack of this component
63:61    reserved     0
=======  ===========  ===================================================

Syndrome read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~

A read-modify-write reads in cycle t, forms the new word in cycle t+1 and
drives the write port straight from that logic, so the word is written at the
end of cycle t+1. The flip unit's schedule reads a word at least one cycle
after its last write, and the issue stage reads only in the first cycle of a
slot time, in which the flip unit writes nothing. No read can therefore miss a
write, and the bypass set of the plan is empty. A bench assertion checks that
no bank is read at the address it writes in the same cycle.

Flip unit schedule
~~~~~~~~~~~~~~~~~~

Cycles count from the start of a proposal (cycle 0). Proposed bits are taken
in the decoder's order, up to three. Plane addresses and write words are
driven straight from the flip unit's registers, and only read data is
registered.

===========  ===============================================================
Cycle        Commit
===========  ===============================================================
0, 1, 2      read the bit word and the anchor word of proposed bit 1, 2, 3
3            decide and register the outcome
4            write the bit word of bit 1; write the own syndrome word;
             read crossing word 1
5, 6         write the bit word of bit 2, 3; read crossing word 2, 3;
             write crossing word 1, 2
7            write crossing word 3; register which crossings are zero
8, 9, 10     write the anchor word of bit 1, 2, 3
===========  ===============================================================

Every plane write carries the word read for it with every change that the
proposal makes to that word applied. Two proposed bits in one word share its
write, and in a backtrack the anchor clears of o's log bits and of the
conflicting bit are merged the same way, so the write in cycle 14 cannot
restore an anchor that cycles 10 to 13 cleared. The
first plane write of a proposal is made at the fifth edge after it starts,
which is the specification's bound. Writes for absent bits are not made.

===========  ===============================================================
Cycle        Veto with a backtrack of o
===========  ===============================================================
0, 1, 2      read the bit and anchor words of proposed bits 1, 2, 3
3            decide and register the outcome
4            read o's syndrome word
5            register o's log and backtracked flag; if o is already
             backtracked, the proposal ends here (6 cycles)
6 to 9       read the bit and anchor words of o's log entries 1 to 4
10 to 13     write the bit and anchor words of o's log entries 1 to 4;
             read crossing words 1 to 4; write o's word (10)
11 to 14     write crossing words 1 to 4
14           write the anchor word of the conflicting bit
===========  ===============================================================

The bank outputs of an issue read are held from the cycle after the read
until the decoders take them, because the flip unit's own bank reads, from
cycle 4 of a proposal, replace the regfile output.

Proposals are processed one at a time. A proposal starts its plane reads only
after every plane write of the proposal before it has been made, so the plane
words that it reads are never stale and need no forwarding.

Top level
---------

Input stage and distributor
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat is taken in a cycle with ``in_valid`` high. A frame opens with a beat
that has ``in_sof`` high while no slot is open, and its slot lasts 255 cycles:
the beat in cycle r of the slot is beat r. The next frame may open in the
cycle after the slot ends or later.

* A cycle of the slot with ``in_valid`` low gives a zero beat and marks the
  frame as a format error.
* A beat with ``in_sof`` high inside an open slot marks the open frame as a
  format error. The new frame is dropped and counted, and the beat is taken as
  an ordinary beat of the open frame.
* A beat outside a slot without ``in_sof`` is discarded.
* ``in_sof`` with ``in_valid`` low is ignored, and inside a slot that cycle is
  a gap.

A frame is counted in frames when its slot opens, in dropped at the early
``in_sof``, and in format_errors when its slot closes.

Accepted frames are numbered from 0 after reset and dealt to partition
(number mod 4). Since slots last 255 cycles, a partition never receives a new
``ld_sof`` less than 1,020 cycles after its previous one. The ``ld_data`` bus
is one broadcast bus, with ``ld_valid`` and ``ld_sof`` for each partition.
``ld_sof`` reaches the partition port four cycles after ``in_sof`` is at the
top port, through the same number of register stages for every partition, and
beat 0 follows on ``ld_data`` one cycle later. The partition registers
``ld_valid``, ``ld_sof`` and its reset once at the boundary, so they start
their fan-out from a flip-flop, and the top sends them one stage ahead of the
data (and the reset from the third stage of its synchronizer) to keep every
partition cycle where it was.

Return path and packer
~~~~~~~~~~~~~~~~~~~~~~

A partition drives ``ul_valid`` in cycles 1,022 to 1,276 with plane row r in
cycle 1,022 + r, ``ul_sof`` and ``ul_status`` with row 0, and zeros otherwise.
The four ``ul_`` buses merge through a registered OR chain of equal depth for
every partition. The packer drops the parity lanes and packs the information
bits of each row, in row order and ascending lane, into 128-bit words. Row r
holds information bits for r >= 24, in lanes d-1 for d = 1 to 127 except
d = 255-r to 278-r, and never in lane 127. Payload bit b goes to bit b mod 128
of output word b / 128, and word 207 carries 69 bits in bits 68:0.

Output buffer and output
~~~~~~~~~~~~~~~~~~~~~~~~

The output buffer holds two frames, each in two ``fakeram_256x64``. The packer
fills one bank during the unload and the output reads it as a burst later. The
frame latency is fixed: ``out_sof`` is high exactly 1,310 cycles after the
cycle in which the frame's ``in_sof`` was high at the input. A frame's output
is 208 consecutive beats with ``out_valid`` high, ``out_sof`` on the first,
``out_eof`` on the last, and ``out_status`` on the first. Between frames, and
on every beat but the first for ``out_status``, the outputs are zero.
Consecutive outputs are at least 255 cycles apart, which leaves at least 47
idle cycles.

Register ring
~~~~~~~~~~~~~

The ring node, the registers, the configuration crossing and the counters sit
in the hub. The packet format and the registers are given in the interface
description (``doc/interface.rst``).

Clocks, resets and modes
------------------------

=========  =======================  =========  ===========================================
Clock      Period                   Source     Domain
=========  =======================  =========  ===========================================
clk        0.941 ns func, 10 ns     port clk   datapath, partitions, counters
           shift
ring_clk   10 ns                    port       ring node, registers
                                    ring_clk
=========  =======================  =========  ===========================================

The clocks are asynchronous. The bounds in cycles given for the crossings
hold at any phase for ``clk`` periods of 0.941 to 2 ns and ``ring_clk``
periods of 9 to 12 ns. The configuration crosses to ``clk`` by a four-phase
request and acknowledge handshake: the ring side copies the registers into a
holding register, raises the request, and changes the holding register only
while request and acknowledge are both low. The core side copies the holding
register when the synchronized request rises while its acknowledge is low.
The core asks for a transfer by a request of its own (``need``), which is
high from the edge at which ``rst_n`` reaches the core logic until the core
copies a transfer, and which the ring samples through two flip-flops.

The core listens only while the ring is out of reset, which it learns from
the second stage of the ring's reset synchronizer through a two-stage
synchronizer of its own. That synchronizer and the one of the request are
cleared by the core's reset together, the first to "ring in reset", so the
core's first sample of the request after its reset is a valid one, and it
never takes the ring's state from before the ring's reset reached its logic.
A request that is already high at that first sample is acknowledged without
a copy, because it may have been raised before a config write made while the
core was in reset. The ring then starts a new transfer, since the core still
asks.

Each partition samples ``cfg_*`` at its own ``ld_sof``, so a frame never sees
a change in mid-decode. A frame whose ``in_sof`` is at the input 12
``ring_clk`` cycles or more after the data word of a config write was at
``ring_in_data`` uses the value of that write or of a later one, unless a
reset comes between them (see Resets). Earlier frames may use the old or the
new value, and frames take the values in the order of the writes. Counter
snapshots cross back by the same kind of handshake, without the core's
request and the wait for the ring. A ring reset clears the snapshot
registers, so a copy taken from the ring's state before its reset is never
read.

Clock tree
~~~~~~~~~~

Each level has one tree of LVT buffers (BUFx12, BUFx8 and BUFx4) for ``clk``,
with every clock gate as a sink, levels balanced across the gates, and its
wires are estimated on M5. The
macros' clock pins are kept out of the build and each is then hung, through
a BUFx12 of its own, on the leaf of the ungated tree of its own clock that
clocks it about 50 ps ahead of the mean register clock, since the reads that
start at the macros are the longest paths of the partition.

At the top, the partitions' registers sit 308.3 ps behind their clock
pin at SS (the mean register latency of the partition's timing view, which
is written without a driving cell on the pin, as the top drives it). The
routed clock report gives 344.8 ps, because the partition's SDC drives its
clock port from a BUFx4. Each partition pin is therefore fed first, by a chain of BUFx12 from
the clock port itself, one buffer every 90 um at most, that runs from the
port to 3 um beyond the partition's pin edge and along that margin or
channel. The top's own tree is then delayed at its root by a line of BUFx4
until the mean clock of the top's registers is as late as the latest
partition's registers, so that the registers on both sides of the ``ld_`` and
``ul_`` buses see the edge together. The port budgets count from that mean,
so the delay moves no budget. The framer registers in the output strip are
the furthest sinks from the port. Their leaf buffers hang on a trunk of
their own, which runs from the port down to the margin above P0, west along
it and down the strip, and takes its input from the point of the delay line
that brings the strip's registers nearest the mean of the top's registers.

The tree is aimed on estimated wires, and extraction of top-route-3 put the
partition pins 6 to 79 ps, and the top's registers 65 ps, earlier than the
placement estimate. The ECO stage therefore trims the skew on the extracted
routed top. Each buffer from the port to a partition pin, and each buffer of
the root delay line, may change to the RVT or SLVT cell of the same outline
(about +8 ps and -4 ps a BUFx4 at SS), so no wire changes. The swaps are
chosen one at a time, each the one that most lowers the worst skew between
the top's registers and any partition's at SS plus twice that at FF, where
a partition's registers are its pin's arrival plus the view's late latency at
SS and early latency at FF (``flow/hpcd/clock_trim.tcl``).
A clock gate's enable must
settle by the period less the uncertainty, the gate's setup (about 70 ps at
SS) and the delay of the gated subtree between the gate and its flops. Each
gate therefore drives at most about 220 flops, one decoder stage, so that its
subtree is one or two buffers deep and the late slot end still reaches it.

Resets
~~~~~~

Each domain has its own reset, ``rst_n`` for ``clk`` and ``ring_rst_n`` for
``ring_clk``. Each is asserted asynchronously at the port into two
synchronizer flip-flops, and their output passes through two more flip-flops
without asynchronous clear before it drives any logic, so the reset reaches
the synchronously reset flip-flops only at clock edges. Every other flip-flop
resets synchronously and can be a scan flop. A domain leaves reset at the
fourth rising edge of its clock after the reset rises, and its input ports
accept a transfer from the next cycle on. The reset reaches the logic at the
third rising edge after it is asserted, so the outputs are zero from the
cycle after that edge until the domain leaves reset, and its input ports
accept nothing in that time. Edges are counted from the first one at least
100 ps after the reset changes. A change closer to an edge may count from
that edge or from the next.

* ``rst_n`` alone clears the core: frames in flight are lost, the output stops,
  the counters and frame numbers restart from zero, and the core's copy of the
  configuration returns to the reset values. The core asks for the
  configuration again, and frames use the reset values until the transfer
  completes, which is within 12 ``ring_clk`` cycles after the core leaves
  reset. That transfer starts after the core has left reset, so it carries
  every config write made before then. The ring keeps its registers and its
  snapshot.
* ``ring_rst_n`` alone clears the ring node, the registers and the snapshot.
  The reset values are then transferred to the core, and frames use the old
  core copy (or the value of a transfer that the reset cut short) until the
  transfer completes, which is within 12 ``ring_clk`` cycles after the ring
  leaves reset. Decoding goes on.
* Both resets restart both domains. At power-up both are low from the start.
  They may be released in either order, and ``ring_clk`` may start after the
  core has left reset. Frames use the reset values until a transfer that the
  ring starts after both domains have left reset completes, which is within
  12 ``ring_clk`` cycles after the later of the two leaves reset.

The minimum length of ``rst_n`` is 8 ``clk`` cycles and of ``ring_rst_n`` 8
``ring_clk`` cycles. That covers the two synchronizer stages and the two plain
stages with margin, and for ``ring_rst_n`` they are cycles of a running
``ring_clk``. The resets need no order between them.

Modes
~~~~~

The modes are func and shift. In shift, ``scan_en`` is 1, both clocks run at
100 MHz, and clock gates are enabled through their test pin. Uncertainty is
28 ps for setup and 8 ps for hold. Timing is signed off at SS (0.63 V, 100 C)
and FF with 5% OCV on cells and nets, and 10% on the SRAMs, which have only a
typical view.

Scan
~~~~

Every flip-flop is a scan flop (SDFH) except the two asynchronously reset
stages of each reset synchronizer and both stages of each two-flop
synchronizer, which stay plain. Flops are swapped for their scan versions
before the floorplan, so the 52% utilization counts them, and are stitched by
location after global placement. Each level has four chains, from
``scan_in[i]`` to ``scan_out[i]``, ordered in a serpentine of columns within
each clock domain and cut into four equal runs. SDFH has only a QN output, so
a chain inverts at every flop. At the top, chain i runs from ``scan_in[i]`` through chain i of P0 to P3 in
turn, as the RTL connects them, and then through the top's own flops of that
run, the ``clk`` flops first and the ``ring_clk`` flops after a lockup latch
(DLLx1). Each chain ends on the top flop nearest its ``scan_out`` pin, never
on the first stage of a synchronizer. ``scan_out`` is gated with
``scan_en`` and reads 0 in functional mode. In shift, ``clk`` and
``ring_clk`` come from one tester clock and are in phase.

Ports
-----

The ports and registers are given in full in the interface description
(``doc/interface.rst``).

Floorplan
---------

The partition is a rectangle sized for 52% utilization, counted as standard
cells and macros over the core. Plane pair X stands on the west edge and pair Y
on the east edge, each pair as two macros stacked so that the two halves of a
row sit together, with pins facing the core. The four syndrome banks sit along
the south edge between them. The decoders lie between the banks and the
central flip unit, which reaches all eight macros. The syndrome array lies
along the north edge behind the ``ld_`` pins. All signal pins are on the north
edge, supply pins are M6 straps, and signals use M1 to M6.

The top outline is an L. The DSP equalizer tile takes the north-west corner,
about a quarter of the bounding rectangle. The south arm holds, from west to
east, a narrow output strip with the ``out_*`` pins and registers on the west
edge, then partitions P0, P1 and P2. The east arm holds the hub at the inner
corner and P3 to its east, above P1 and P2. The hub holds the input stage,
distributor, output buffer, packer, ring node and counters. The ``in_*`` pins
lie on both inner edges close to the inner corner, and the ``ring_*`` pins on
the north edge of the east arm. Channels between partitions are at most 12 um
wide and hold only routing and pipeline stages. Over a partition the top has
only M7, so every horizontal top run lies in a channel or margin on M2, M4 and
M6. M8 and M9 carry only the power grid.

The outline is fixed at RTL freeze. The die is 522.72 by 336.96 um (a
bounding box of 176,136 um2). These sizes follow from the partition outline
at 52% utilization, channels of 11.88 um in y and 10.368 um in x, the
17.28 um output strip and the margins. The hub is as wide as its content
needs: the two output buffer stacks (16.72 um macros with 2.16 um halos on
both sides) against its edges and a 30.24 um column of cells between them,
72.32 um in all. The hub's cells, about 2,500 um2, fill that column and the
free rows below the stacks at about 55%. The equalizer tile takes the rest of
the east arm's width, a notch of 273.888 by 154.44 um in the north-west
corner (42,299 um2, 24.0% of the box), which leaves 133,837 um2. The inner
corner lies at (273.888, 182.520) um, above the west half of P1. The
floorplan check fails a tile outside 22% to 28% of the box.

The margin between the south arm's partitions and the equalizer tile is two
channels high (23.76 um). The framer bus from the output buffer and P0's and
P1's own buses all run west in it. In a 12 um margin they needed 135% of the
derated tracks there and global routing did not converge. The floorplan check
counts, at cut lines 10 um apart across every partition, the nets that must
cross beside it, gives each net the free band nearest its pins, and fails a
band over 70% of its M2, M4 and M6 tracks after the 25% routing derate.

Framer bus
~~~~~~~~~~

The output buffer stands in the hub, and the framer registers stand in the
strip beside their pins, so that the 470 ps output budget is not spent
crossing the die. The 192 data and status bits that are not constant run
from the output buffer's read multiplexers to those registers, about 270 um
west along the margin and up to 110 um down the strip. Each such net is cut
by BUFx8 stages fixed at floorplan: one at the hub's south-west corner,
three more at equal steps of 66.9 um west along the margin, one where the
margin meets the strip, and one in the strip for a register more than 75 um
below the margin. Each station packs its buffers into the free sites of the
margin's rows nearest its point. The horizontal runs lie on M2, M4 and M6 in
the margin. The worst path, from bank 0's clock pin through the read multiplexer and
the stages to a framer register's D pin, takes 812 ps at SS in top-signoff-3
(240 ps of it the macro's derated access), against a period of 941 ps and a
register clocked with the top's mean. The stages along the margin are
66.9 um. The first stage, from the multiplexer beside the stacks to the
hub's corner, and the last one in the strip are not bounded by the plan and
reach about 190 um and 91 um.

Power
-----

Each partition has rails on M1 and M2, straps on M5 and M6, and a ring around
each macro. M5 straps cross every macro at a pitch of 2.16 um, and at 1.08 um
over the syndrome banks, which are half as wide as a plane macro and have a
third of its M4 supply pins. The top connects the partitions' M6 with M7 straps and feeds M7
from M8 and M9 straps under bumps, with a bump at least every 50 um on each
rail. The static drop budget of 3% per rail is split as 0.75% inside a
partition and 2.25% at the top, with 3.0 mW for each 256x64 macro and 2.0 mW
for each 64x64 macro. A partition draws about 2.7 W/mm2 at the workload
(67.0 mW over 24,686 um2 in part-signoff-2), more than the plan's 1.8 W/mm2,
and its own drop is set by its M1 and M2 rails under the strongest clock
buffers (0.64% in part-signoff-2), so it takes the larger share than first
planned (0.5%). The top's drop comes from its bumps down to the partitions'
M6 pins. In the top analysis each partition is a load equal to the power
of its own signed-off run, drawn through its M6 supply pins, so the four
partitions (about 25 mW each by the plan's density) are never left out. At
most 32% of the cells at each level are SLVT.

The sign-off analysis feeds a partition's 96 mA through the middle of each
of its M6 pin straps, all on the partition's centre line, and an SRAM's
through the middle of each of its M4 pin straps. The top's grid is built for
that current as well as for current spread over the pins:

* Over each partition M7 keeps the core's pairs of 0.544 um straps every
  10.8 um, set 5.4 um either side of the centre line, and adds a VDD and a
  VSS strap of 0.608 um that meet every pin strap within 0.34 um of the
  centre line.
* M8 runs over the whole core at the partition pins' pitch of 5.4 um, 1.7 um
  wide with the deck's 1 um spacing, VSS just below and VDD just above each
  pin pair of P0 to P2. P3 stands 4.32 um off that pitch, so its VDD pins
  are about 1 um further from their M8.
* M9 pairs stand every 21.276 um, an eighth of the partition pitch, so that
  one pair lies on each partition's centre line, and one more pair stands
  9 um in from the east edge.
* Bumps stand on every second M9 pair, the centre-line pairs among them, and
  on the outermost pairs, in rows 21.6 um apart with VDD and VSS in turn
  along each column. Each rail has a bump every 42.55 um in x and 43.2 um in
  y, no point of the core lies more than 42.8 um from a bump of either rail,
  and pads of the two rails are at least 2.9 um apart (2 um is the least
  that ``make top-bumps`` accepts). A column that falls outside the outline
  gives its bumps to the next pair inside, which puts both rails over bank 0
  of the output buffer beside the L's inner edge.

The trials on the routed top of release 1.0 that led to this grid are in
``runs/top-grid-1.rst``.
