=====================================
Oswego-FEC design specification
=====================================

Oswego-FEC is the forward error correction back end of a multi-channel ATSC
8-VSB demodulator in IHP SG13G2. It takes equalized soft symbols from the chip's
time-shared equalizer, decodes the twelve interleaved trellis codes of every
channel, deinterleaves and Reed-Solomon corrects the bytes, derandomizes them and
hands 188-byte transport packets to the TS demultiplexer on an 8-bit AXI4-Stream
port. For every data symbol it also returns a tentative 3-bit decision to the
equalizer's decision feedback filter, five clock cycles after the symbol arrives.

The datapath runs on a switched supply (VDD_SW) that the board turns off in
standby. A strip of always-on logic (VDD) along the south edge keeps the
registers, sequences the supply and clamps every output of the switched domain.
Ports and registers are specified in the interface document; this document is
the plan: the algorithm, the pipeline, the memories, the floorplan and the
clocking, with the main sizes derived.

The channel count is the constant ``NUM_CHANNELS`` in ``fec_pkg``. Four
channels were planned for about 33,000 cells, and three were acceptable if the
trial synthesis ran over. The first synthesis gave 44,318 cells with four
channels (41,193 in the partition, 3,125 in the strip) and about 39,100 with
three (36,068 in the partition), so the design is built with three channels and
nine SRAMs. The block still sustains 43.0 Msym/s over all channels.

The design is built to the published standard (ATSC A/53 Part 2) rather than to
the 1994 prototype described in "The Grand Alliance HDTV System" (1994): 828 data
symbols and 4 sync symbols per segment, RS(207,187) with t = 10, the 52-branch
convolutional byte interleaver with 4-byte steps, and the 16-bit frame-locked
randomizer.

Signal chain
============

Transmitter, as the receiver assumes it
---------------------------------------

We restate the transmitter here because the receiver, the reference model and
the testbench transmitter are all written against it.

#. Each 188-byte transport packet loses its sync byte (0x47). The remaining 187
   bytes are XORed with the randomizer sequence.
#. The randomizer is a 16-bit maximal-length generator with polynomial
   G(X) = X^16 + X^13 + X^12 + X^11 + X^7 + X^6 + X^3 + X + 1, preloaded to
   F180 hex before the first data byte of every field and clocked once per data
   byte (never for sync or parity bytes). In the Galois form that we use
   everywhere, the 16-bit state ``r`` starts at 0x018F (F180 hex with its bits
   reversed). The randomizing byte is read from ``r`` before each step: its bits
   D0 to D7 are ``r`` bits 15, 13, 12, 9, 5, 4, 3 and 2 (the stages X, X^3,
   X^4, X^7, X^11, X^12, X^13 and X^14), with D7 the most significant. A step is
   ``r = ((r ^ 0xA638) >> 1) | 0x8000`` when bit 0 of ``r`` is 1, else
   ``r = r >> 1``.
#. RS(207,187), t = 10, over GF(256) with field polynomial
   x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02. The generator is
   g(x) = (x - alpha^0)(x - alpha^1)...(x - alpha^19). The 187 randomized bytes
   come first, highest-degree coefficient first, then the 20 parity bytes.
#. The convolutional byte interleaver has 52 branches. Byte ``t`` of the field
   (``t`` counted from 0 at the first data byte after the field sync) goes to
   branch ``t mod 52``; branch ``i`` delays by ``i x 4`` of its own cells, which
   is ``i x 4 x 52`` bytes. A field holds 312 x 207 = 64,584 bytes, a multiple
   of 52, so the commutator is back at branch 0 at every field start.
#. Trellis code interleaving. Data symbol ``j`` (0 to 827) of data segment ``s``
   (0 to 311, counted from the field sync) belongs to encoder
   ``e(s, j) = (j + 4 x (s mod 3)) mod 12``. The encoders run on through the four
   segment-sync symbols (832 = 12 x 69 + 4), so segment 1 starts on encoder 4 and
   segment 2 on encoder 8. Bytes are loaded in groups of 12: group ``g`` holds
   field bytes ``12g`` to ``12g + 11`` and occupies data symbols ``48g`` to
   ``48g + 47`` of the field, one row of 12 symbols for each dibit, most
   significant dibit (bits 7 and 6) first. Byte ``12g + k`` goes to encoder
   ``(e0(g) + k) mod 12``, where ``e0(g)`` is the encoder whose turn it is at the
   group's first symbol. Because 828 and 48g are multiples of 12, that is
   ``e0(g) = 4 x (floor(4g / 69) mod 3)``. Every encoder therefore receives one
   whole byte of every group, its four dibits on four consecutive steps.

   Examples, which the model checks against the A/53 byte-to-symbol table:
   segment 0 starts with bit pair (7,6) of bytes 0 to 11 on encoders 0 to 11;
   segment 0 ends with bit pair (7,6) of bytes 204 to 215; symbol 0 of segment 1
   is encoder 4 carrying bits (5,4) of byte 208; symbol 36 of segment 1 starts
   byte 216 on encoder 4; symbol 0 of segment 2 is encoder 8 carrying bits (3,2)
   of byte 412. The naive rule "byte n to encoder n mod 12" agrees with all of
   segment 0 but with only parts of the other eleven segments of the cycle.
#. Each encoder takes a dibit (x2, x1). The precoder gives
   ``z2 = x2 XOR z2'``, where ``z2'`` is the same encoder's previous ``z2``. The
   4-state systematic feedback encoder has two delays, ``s0`` then ``s1``:
   ``z1 = x1``, ``z0 = s1``, and the next state is ``s0 = s1``,
   ``s1 = x1 XOR s0``. We number states ``2 x s0 + s1``.
#. The 3-bit symbol ``v = 4 z2 + 2 z1 + z0`` maps to the level ``2v - 7``
   (-7, -5, ..., +7).
#. Each segment is 4 segment-sync symbols (+5, -5, -5, +5) and 828 data symbols.
   A field is one field-sync segment and 312 data segments. The decoder never
   reads the content of sync symbols.

Symbol input and lock
---------------------

The equalizer sends every symbol of every segment of every channel, sync symbols
and field-sync segments included, at most one symbol per clock cycle. A soft
symbol is a 10-bit two's complement number with the nominal level ``L`` at
``32 x L`` (so +7 is 224 and the range leaves more than two level steps of
headroom on either side). ``sym_seg_sync`` marks the first of the four
segment-sync symbols of each segment, and ``sym_field_sync`` marks, together with
``sym_seg_sync``, the first symbol of a field-sync segment.

Each channel has its own symbol counter (position 0 to 831 in the segment and
data segment 0 to 311). A channel locks on a field-sync tag; the next segment is
data segment 0. While locked, the counter expects ``sym_seg_sync`` exactly at
position 0 of every segment and ``sym_field_sync`` exactly after data segment
311. A tag where none is expected, or a missing expected tag, drops the lock; the
channel then waits for the next field-sync tag. An unexpected field-sync tag
(always together with ``sym_seg_sync``) drops the lock and relocks on that same
symbol. A ``sym_field_sync`` without ``sym_seg_sync`` is an unexpected tag and
never locks. Data symbols of a locked channel
go to the trellis engines. Symbols of an unlocked channel, sync symbols and the
symbols of field-sync segments produce no decision and no data.

Locking clears the channel's path metrics, register exchanges, traceback and
byte reassembly state, restarts its deinterleaver discard count, and restarts its
output sequence at a packet boundary (see below). A relock behaves exactly like
the first lock after reset.

Trellis engines and tentative decisions
---------------------------------------

Engine ``e`` (0 to 11) decodes encoder ``e`` of every channel. Its context for
channel ``c`` is four path metrics ``PM[0..3]`` (10 bits, unsigned, modulo 1024)
and a register exchange ``RE[0..3][0..2]`` of three 3-bit symbols per state,
``RE[s][0]`` the newest. Both are cleared at lock.

For a soft symbol ``r`` the branch metric of the subset ``(z1, z0)`` compares
``r`` with its two levels ``l0 = 2(2 z1 + z0) - 7`` and ``l1 = l0 + 8``:
``d0 = |r - 32 l0|``, ``d1 = |r - 32 l1|``, ``bm = min(min(d0, d1) >> 2, 127)``,
and the subset's uncoded bit is ``u = 1`` when ``d1 < d0``, else 0.

Add-compare-select for the next state ``n = 2 s0' + s1'``: its two predecessors
are ``q_p = 2p + s0'`` for ``p`` = 0 and 1, reached with ``z0 = s0'`` and
``z1 = x1 = s1' XOR p``. The candidates are ``m_p = PM[q_p] + bm(z1, z0)``
(modulo 1024). Metric ``a`` is smaller than ``b`` when ``(a - b) mod 1024`` is
512 or more. The survivor is ``p = 1`` when ``m_1`` is smaller than ``m_0``,
else ``p = 0``. The new ``PM[n]`` is ``m_p``, the new register exchange is
``RE[n] = (4u + 2 z1 + z0, RE[q_p][0], RE[q_p][1])``, and the survivor record
of state ``n`` is the predecessor bit ``p`` and the uncoded bit ``u`` of that
branch. With branch metrics of at most 127 the metrics of the four states never
spread by more than 254, so the modulo comparison is exact.

The best state is chosen among the new metrics by a fixed tree: ``b01`` is 1 if
``PM[1] < PM[0]`` else 0, ``b23`` is 3 if ``PM[3] < PM[2]`` else 2, and the best
is ``b23`` if ``PM[b23] < PM[b01]``, else ``b01``. The tentative decision is the
symbol that the best path held three steps back: ``RE[q][2]`` of the old
register exchange, where ``q`` is the chosen predecessor of the best state. So
the symbol of step ``k`` of encoder ``e`` completes, and returns, the decision
for step ``k - 3`` of the same encoder of the same channel (36 symbol slots of
that channel earlier, or 48 when a segment sync falls in between). Right after a lock the first three decisions come from the
cleared register exchange and are 0.

Survivors, traceback and bytes
------------------------------

Every engine step writes an 8-bit survivor record: bit ``2n`` is ``p`` and bit
``2n + 1`` is ``u`` of state ``n``. Each context keeps the records of its last 64
steps. Steps of a context are numbered ``k = 0, 1, 2, ...`` from its channel's
lock.

Traceback runs per context in blocks of 16 steps. When step ``k`` with
``k mod 16 = 15`` and ``k >= 31`` has been written, the traceback starts from
that step's best state and walks back through steps ``k, k-1, ..., k-32``. At
step ``m`` with state ``n = 2 s0' + s1'`` the record gives ``p`` and ``u``; the
decoded bits are ``x1 = s1' XOR p`` and ``z2 = u``, and the state before step
``m`` is ``2p + s0'``. The postcoder gives ``x2 = z2(m) XOR z2(m-1)`` along the
traced path. For the first block after a lock the step before step 0 does not
exist and its ``z2`` is taken as 0, so bit 7 of the channel's first byte can be
wrong when the transmitter was running before the lock; that byte lies in the
deinterleaver's discard window unless it is a byte of packet 0, where the RS
decoder corrects it. The traceback delivers the dibits of steps ``k-31`` to ``k-16``, a
block of 16 steps that is four bytes. Byte ``b`` of an encoder is made of steps
``4b`` to ``4b + 3``, with step ``4b`` giving bits 7 and 6. The traceback depth
is thus at least 16 steps beyond every delivered step.

Byte ``b`` of encoder ``e`` is byte ``m = b mod 5382`` of that encoder in its
field (a field gives every encoder 312 x 69 / 4 = 5,382 bytes), which is field
byte ``12m + ((e - e0(m)) mod 12)``. Byte reassembly emits each channel's bytes
in field byte order and marks field byte 0.

Deinterleaving, codewords and packets
-------------------------------------

The deinterleaver of each channel undoes the interleaver: byte ``t`` of the
field goes to branch ``i = t mod 52`` and leaves ``(51 - i) x 4 x 52`` bytes
later, so every byte is delayed by 51 x 4 x 52 = 10,608 bytes in all. Its branch
cells hold 4 x (0 + 1 + ... + 51) = 5,304 bytes.

After a lock, the first 10,608 output bytes of the channel are discarded. They
come from cells that this lock did not fill (memory BIST leaves the SRAMs at a
fixed pattern, and after a supply cycle they hold anything), and an all-zero
codeword is a valid RS codeword, so passing them on would emit false good
packets. Byte 10,608 after the field start is the first byte of a codeword,
because the interleaver moves byte ``u`` of the transmitter to byte
``u + 10,608`` and 10,608 = 51 x 207 + 51: codewords start at received bytes
``t`` with ``t mod 207 = 51``. From there every 207 bytes form one codeword.
The codeword that starts 10,608 bytes after a field start is packet 0 of a field,
where the derandomizer is preloaded.

The RS decoder corrects up to 10 byte errors. A codeword is uncorrectable when
the Berlekamp-Massey register length ``L`` is above 10, or when the Chien search
over the 207 positions of the shortened code finds a number of roots other than
``L``; its bytes then pass unchanged and the packet is flagged. The corrected
count of a codeword is the number of bytes changed. The
output packet is 0x47 followed by the 187 derandomized bytes, on ``m_axis`` with
``TID`` the channel and ``TUSER`` high on every beat of a flagged packet.

Output order and overflow
-------------------------

Codewords are decoded and sent in the order in which they were completed, over
all channels. A codeword is complete once the batch of four 12-byte groups
(48 bytes) that holds its last byte has left byte reassembly. The traceback
delivers that batch only after the channel's next 192 data symbols, so a
channel that pauses keeps its last codeword until its own symbols resume.
Packets never interleave on ``m_axis``: a packet's 188 beats go out back to
back apart from TREADY stalls.

The codeword buffer holds nine codeword slots. Three are always being filled
(one per channel) and one is being sent, so five complete codewords can wait. At
43.0 Msym/s over all channels, four symbols make a byte and 207 bytes a
codeword, so a new codeword is ready every 207 x 4 x 2.67 = 2,215 cycles
whatever the channel count, and a packet needs 188 cycles of TREADY high. We
carry without loss any TREADY pattern that is high for at least 188 cycles in
every window of 2,215 cycles, with single stalls of up to 64 cycles as the
demultiplexer's specification allows. A demultiplexer that takes packets more
slowly fills the buffer. When a channel completes a codeword and no slot is
free, that codeword is dropped whole: its channel's derandomizer is still
advanced past it, packets already queued are kept intact, the drop counter and
the sticky overflow interrupt are set. The dropped codeword's packet simply
never appears on ``m_axis``.

Pipeline and units
==================

Decision loop
-------------

The decision loop is five registers from input port to output port, and the
latency target (five ``clk`` cycles) is met by construction:

#. Edge 1: ``sym_in`` samples the port into its port register.
#. Edge 2: the channel counter has been advanced, the encoder number decoded, and
   the engine of that encoder registers the symbol, its branch metrics and the
   channel's context (4 path metrics and 12 register exchange entries, read by a
   channel multiplexer).
#. Edge 3: add-compare-select; the new metrics and register exchange are written
   back into the context, and the chosen predecessor of each state is
   registered together with the old oldest entries.
#. Edge 4: the best-state tree selects the decision, and the engine output
   register takes it.
#. Edge 5: ``dec_out`` takes the one valid engine output into the port register,
   which leaves through its clamp in the strip to the ``dec_*`` pins.

A context ``(channel, encoder)`` is used once every 12 symbols of its channel,
and sync symbols take their slots in that rotation, so a context is read again
no sooner than 12 cycles after it was written. The read-modify-write of a context
therefore never overlaps itself, needs no bypass, and this holds across segment
syncs, field syncs and any channel interleaving. The testbench checks it with an
assertion on the engines' context reuse distance.

Each engine holds ``NUM_CHANNELS`` contexts of 76 bits (40 bits of metrics and
36 of register exchange). Each context sits behind its own clock gate, which
opens only on the cycle its write-back happens, so three channels give 36 gated
context banks and 2,736 context flip-flops.

Survivor path
-------------

``surv_mem`` writes each 8-bit survivor record into a byte lane of SV0 (even
channels) or SV1 (odd channels), using the macros' bit mask. A word holds four
consecutive steps of one context, and each context owns 16 words (64 steps).
The address is ``{channel bit 1, encoder (4 bits), step bits 5..2}``, which uses
384 of 512 words; the words of encoders 12 to 15 are free. ``traceback`` reads
port B, four steps a word, and walks 33 steps per block (nine reads). Each
survivor SRAM sees one block of two contexts every 16 x 12 symbols of a channel
on average, far below its read rate; a small request queue absorbs the bursts.
``byte_asm`` collects each channel's bytes per group of 12 and emits them in
field order. Its buffering lives in flops sized for one four-group batch per
channel, because all twelve encoders of a channel finish a block within 12
symbols of each other.

Deinterleaver
-------------

Each channel's branch cells live in its own 512x64 and 512x32 SRAMs (6,144
bytes). Branch 51 has no delay and passes straight through. Branches 0 to 50 are
packed into ten groups of three to eight byte lanes, and the groups alternate
between the two macros. Each group has one circular row pointer, and lane ``l``
of a group is written ``4 l`` rows behind it, so every byte comes back after
exactly its branch's delay. One word read fetches all that a group hands out in
one rotation while the previous group writes the other macro, so a byte costs
one masked write and a share of a word read. A channel therefore takes a byte on
any cycle at a fixed latency of three cycles, and the channels' outputs can
never collide. The layout uses 5,796 of the 6,144 bytes, and the ten group
pointers (80 flip-flops) replace 52 branch pointers. The deinterleaver also keeps
the discard count and the codeword and field position of its channel.

RS decoder and codeword buffer
------------------------------

``u_cw`` (two-port 512x32) holds nine slots of 56 words (224 bytes for a
207-byte codeword). Port A writes bytes from the deinterleavers through the bit
mask, port B reads for syndromes and for output. ``rs_dec`` is shared by all
channels and serial within a codeword: a syndrome pass reads the codeword once
(52 words, 207 bytes at one byte a cycle into 20 syndrome accumulators),
a serial inversionless Berlekamp-Massey runs 20 passes of 12 cycles with at
most two chained GF(256) operations between registers, and the Chien search
stops at each root for an 8-cycle Forney division. A codeword takes at most 874
cycles (about 470 without errors), against one arriving every 2,215. The up to 10
error positions and values are kept in flops and applied as ``ts_out`` reads the
codeword, so the next codeword's search overlaps the current packet. Port B of
``u_cw`` is shared in a 4-cycle frame: the syndrome pass owns one cycle of four
and ``ts_out`` the others.

Output
------

``ts_out`` sends the queued codewords in order: it puts 0x47 first, then reads
the 187 data bytes, applies the corrections, XORs the channel's randomizer
sequence and presents them as an AXI4-Stream master to the strip. The channel's
randomizer state is kept by the codeword buffer manager: it is preloaded at
packet 0 of a field and advanced by 187 steps in one cycle at every completed
codeword of the channel, dropped ones included, and the start state travels with
the codeword through the queue, so a drop never disturbs queued packets. Because the packet
data waits in ``u_cw``, a 64-cycle TREADY stall needs no more buffering than the
read pipeline. The strip's output register (``u_axis_out``) is always-on. On a
supply fault it delivers the up to two beats that it holds and then closes the
open packet with one extra beat (TDATA 0, TLAST 1, TUSER 1, the open packet's
TID), so the demultiplexer never sees TVALID withdrawn or a packet without
TLAST.

Unit sizes
----------

The architecture estimated 35,800 cells for four channels. The first synthesis
(slow-corner mapping with the delay-oriented ABC script, buffers and ties not
counted; run record 001) gave the figures below. The engines came out a third
above their estimate, mostly because the delay script maps the add-compare-select
for speed, and set the channel count.

=======================================  ==============  ===============
part                                     four channels   three channels
=======================================  ==============  ===============
loop cluster (sym_in, engines, dec_out)  20,417          18,088
twelve engines                           20,016          17,916
partition ``fec_core``                   41,193          36,068
strip ``fec_top``                        3,125           2,539
both levels                              44,318          38,607
=======================================  ==============  ===============

Unit boundaries
---------------

All units of ``fec_core`` run on ``clk`` with the partition's reset ``rst_n``
(asynchronous assertion). Between units:

- ``byte_asm`` to the deinterleavers: ``ba_valid``, ``ba_chan``, ``ba_data[7:0]``,
  ``ba_first`` (field byte 0), at most one byte a cycle over all channels, and
  ``chan_lock[c]``, a one-cycle pulse when channel ``c`` locks or relocks (it
  restarts that channel's deinterleaver discard count and drops its codeword in
  assembly).
- Deinterleavers to the codeword buffer: ``dq_valid``, ``dq_chan``,
  ``dq_data[7:0]``, ``dq_cw_start`` (first byte of a codeword), ``dq_pkt0``
  (that codeword is packet 0 of a field), at most one byte a cycle.
- ``ts_out`` to the strip: ``ts_tvalid``, ``ts_tready``, ``ts_tdata[7:0]``,
  ``ts_tlast``, ``ts_tid[1:0]``, ``ts_tuser`` with AXI4-Stream rules, and
  ``drain_req`` / ``out_idle`` for standby entry.
- SRAM wrappers: ``sram_2p_512x32`` (port A write with bit mask, port B read),
  ``sram_1p_512x64`` and ``sram_1p_512x32`` (one port). Read data is registered
  at the macro's pins and is valid two edges after the read is issued. Every
  wrapper carries its BIST collar and a BIST port (``bist_mode``,
  ``bist_elem[2:0]``, ``bist_go``, ``bist_done``, ``bist_fail``).

Memories
========

=============================  =========================================  =====  ===================================
instance                       macro                                      count  use
=============================  =========================================  =====  ===================================
``u_sv0``, ``u_sv1``           RM_IHPSG13_2P_512x32_c2_bm_bist            2      survivors; A writes, B reads
``u_di64`` (per channel)       RM_IHPSG13_1P_512x64_c2_bm_bist            3      deinterleaver cells
``u_di32`` (per channel)       RM_IHPSG13_1P_512x32_c2_bm_bist            3      deinterleaver cells
``u_cw``                       RM_IHPSG13_2P_512x32_c2_bm_bist            1      codeword buffer; A writes, B reads
=============================  =========================================  =====  ===================================

The macros' slow-corner clock-to-output is 6.4 to 6.7 ns (6.9 to 7.0 ns with
OCV) against 8.435 ns of usable period, so about 1.2 ns is left for wire and
setup. No logic sits between a macro's output and its capture register, and the
capture registers are placed at the macro's pins (design review R5). The
wrappers tie ``A_DLY`` and ``B_DLY`` to 1 as the datasheet asks. Macro area is
1.141 mm2 (three 150,100, three 79,720 and three 150,650 um2).

Memory BIST runs a March C- test (up w0; up r0 w1; up r1 w0; down r0 w1;
down r1 w0; up r0) over every macro through the macro's own BIST port. The
controller ``mbist_ctrl`` in the strip broadcasts the march element to all
collars, waits until every collar reports the element done, and collects a fail
bit per macro. Macro numbering in the result register: 0 SV0, 1 SV1, 2 CW,
3 + 2c the 512x64 of channel ``c``, 4 + 2c its 512x32. The march itself takes
5,216 cycles.

The march overwrites every macro, the codeword buffer included, and an all-zero
codeword is a valid RS codeword. A codeword queued before the run and read after
it would leave as a false good packet, so a run is wrapped in a drain and a
partition reset (sequencer state BIST below). The datapath is drained as for
standby, the march runs with the clamps open so that ``bist_done`` and
``bist_fail`` reach the strip, and the partition is then reset as in a wake.
Every queue and pointer in the partition starts again from its reset value,
every channel relocks and discards its first 10,608 deinterleaved bytes, and
the memories keep the last march pattern until they are written again. The RS
decoder may be reading the codeword buffer when the march takes it over, so
codeword events from the first march element to the end of the run are not
counted.

Clocks, modes and resets
========================

=========  ==========  ============  ==========================================
clock      port        period        use
=========  ==========  ============  ==========================================
``clk``    ``clk``     8.695 ns      datapath, sequencer, BIST, status counters
``aclk``   ``aclk``    17.39 ns      AXI4-Lite slave and its register bank
=========  ==========  ============  ==========================================

The chip divides ``aclk`` from ``clk`` with rising edges aligned, so the two are
timed together and crossings between them are synchronous: a value held for one
``aclk`` cycle is seen by ``clk`` registers on two edges, and a ``clk`` event
that must reach ``aclk`` is kept as a level (a sticky bit or a counter) until
``aclk`` logic reads or clears it. ``u_core`` gets ``clk`` through one clock gate
in the strip (``u_core_cg``). Uncertainty is 0.26 ns for setup and 0.05 ns for
hold; OCV is 5% early and late. Scan shift runs both clocks at 40 ns.

=========  ==========================================  ==========================================
mode       conditions                                  timed
=========  ==========================================  ==========================================
func       ``test_mode`` = 0, ``scan_en`` = 0          everything
shift      ``test_mode`` = 1, ``scan_en`` = 1, 40 ns   scan chains
standby    clamps set, ``u_core`` clock gate off       the strip alone; AXI4-Lite must work
=========  ==========================================  ==========================================

``fec_core`` has the modes func and shift only; in standby it has no supply.

Two resets enter the chip, each asserted asynchronously and released through its
own two-stage synchronizer: ``rst_n`` for ``clk`` and ``aresetn`` for ``aclk``.
Every flip-flop whose output crosses between the two clocks has a synchronous
reset taken from the synchronized reset of its own clock. Otherwise one reset
asserting alone would change such a flop's output at an arbitrary time relative
to the other clock, which static timing does not cover. The partition's reset
comes from ``pwr_seq``. What each reset clears is listed in the interface
document.

Power intent
============

The UPF (``upf/fec_top.upf``) has two domains: PD_AON (``fec_top``, VDD) and
PD_SW (``u_core``, VDD_SW). The board switches VDD_SW on request of
``pwr_switch_en`` and reports it on ``pwr_rail_good``, an asynchronous input
with a two-stage synchronizer whose reset value is 1. The library has no
isolation cells, so every output of ``fec_core`` passes through a clamp built
from one standard AND or OR gate (``clamp_lo``, ``clamp_hi``, dont_touch) in the
strip, enabled by ``pwr_seq``. Clamped values: every output 0, except
``out_idle``, which clamps to 1. The ten clamps of ``dec_*`` take a copy of
the enable of their own (``dec_clamp_n``), and the UPF gives each enable net
an isolation strategy of its own.

Sequencer states
----------------

``pwr_seq`` resets to OFF: ``pwr_switch_en`` low, clamps set, partition clock
gated and partition reset asserted. In every state, ``CTRL.RUN`` (interface
document) decides where it goes.

#. OFF. With ``CTRL.RUN`` set, the sequencer raises ``pwr_switch_en`` only
   while the synchronized rail-good reads low. A stale high, such as the
   synchronizer's reset value or a rail that falls slowly after
   ``pwr_switch_en`` drops, never counts.
#. POWER_UP. Rail-good was low on entry, so its next rise is a fresh one, and
   the sequencer waits for it. The rise may also end a short glitch during which
   the rail never really fell; the 256 settle cycles and the partition reset
   that follow then still hold.
#. SETTLE. It counts 256 cycles with rail-good high.
#. RESET. The partition clock runs for 16 cycles with the partition reset
   asserted, then the reset is released.
#. RELEASE. Four cycles later the clamps are released and symbols are accepted.
   The first symbol taken is the one sampled 279 ``clk`` edges after the first
   edge that samples ``pwr_rail_good`` high. That is one edge for the
   synchronizer's second stage, one for the sequencer's step out of POWER_UP,
   256 settle cycles, 16 reset cycles, four release cycles and one edge for the
   symbol port register.
#. RUNNING.
#. DRAIN, entered from RUNNING when ``CTRL.RUN`` is cleared. Symbols are refused
   from the next edge, and ``drain_req`` is raised, so ``ts_out`` starts no other
   packet. After at least 5 cycles, so that every owed decision has left, and
   once ``ts_out`` has finished the packet in transfer through TLAST (TREADY may
   stall it) and ``u_axis_out`` has delivered that last beat, the clamps are set.
   On the next cycle the partition clock is gated and its reset asserted, and on
   the cycle after ``pwr_switch_en`` drops and the sequencer is in OFF. Data still
   in the deinterleavers and the codeword buffer is discarded: after the wake
   every channel relocks and discards again.
#. BIST, entered from RUNNING on ``CTRL.BIST_START``. Symbols are refused from
   the next edge, ``drain_req`` is raised, and the sequencer waits for the same
   condition as DRAIN. Instead of setting the clamps it then starts the march,
   which raises ``bist_mode`` on the next edge. Once every element has finished,
   ``mbist_ctrl`` drops ``bist_mode``. The clamps are set 9 cycles later, when
   every collar has left BIST, and on the next cycle the partition reset is
   asserted with the clock still running. From there the steps are those of
   RESET and RELEASE: 16 cycles under reset, the release, and four cycles later
   the clamps open, symbols are accepted and the sequencer is back in RUNNING.
   WAKE_DONE is not set. A run with no packet in transfer takes 5,252 cycles
   (45.7 us).

``CTRL.RUN`` acts as follows in each state. Cleared in POWER_UP, it drops
``pwr_switch_en`` and sends the sequencer straight back to OFF. Cleared in
SETTLE, RESET or RELEASE, it leads to DRAIN, which has nothing to wait for
because the clamps are still set: the next cycle gates the clock and asserts the
reset, and the one after drops ``pwr_switch_en``. Cleared in RUNNING, it starts
DRAIN. Cleared during a BIST run, it is ignored until the march has finished and
the clamps are set. The sequencer then leaves the reset steps for DRAIN's
shutdown steps with no wait, as it does from RESET or RELEASE. Set again in
DRAIN, RUN does not stop the drain. The sequencer reaches OFF and wakes from
there by the normal path.

A fall of the synchronized rail-good in SETTLE, RESET, RELEASE, RUNNING, DRAIN
or BIST is a rail fault: the clamps are set on the next edge, the partition clock
is gated and its reset asserted, ``pwr_switch_en`` drops, the RAIL_FAULT
interrupt is set and the sequencer goes to OFF. It wakes again by the normal
path if ``CTRL.RUN`` is still set. ``u_axis_out`` closes an open packet as
described above. A BIST run cut by a rail fault, at any of its steps, reports
every macro as failed. Register contents and counters live in the strip and
survive standby.

Under ``test_mode`` the sequencer's outputs are held: ``pwr_switch_en`` high,
clamps transparent, partition clock on, and the partition reset taken straight
from ``rst_n``, so that shifting never switches the supply or resets a chain
(design review R7).

Floorplan
=========

The outline is a 2:1 rectangle, long side west to east, sized for 53%
utilization: standard cells (without fill, decap and tap cells) plus SRAMs, over
the core, counted over both levels. With the architecture's estimate of
0.93 mm2 of cells and 1.371 mm2 of SRAM the core is 4.35 mm2, about 2,950 by
1,475 um; the first synthesis and the first full pass fix it.

The always-on strip runs the full width along the south edge and is at most a
tenth of the core height (about 140 um, 37 rows). The top has standard-cell rows
only in the strip. The partition sits 10 um above the strip and fills the rest.
From its north edge the partition stacks row A of deinterleaver SRAMs (pins
south), a 200 um channel for the deinterleaver control, row B (pins north), a
40 um gap, row C with SV0, SV1 and CW flush east (pins south) and a 40 um halo,
which leaves a south band of about 440 um. The loop cluster (``sym_in``, the
twelve engines and ``dec_out``) occupies the L-shaped region west of row C and
south of row B plus the west part of the south band, at least 0.65 mm2 for about
0.40 mm2 of cells, next to the partition's south-west pins, so that the decision
loop never crosses a macro (design review R2 and R3). All signal pins of
``fec_core`` are on its south edge. Top-level ports: ``sym_*`` and ``dec_*`` on
the west edge within the strip's height, ``m_axis_*`` on the east edge within the
strip's height, everything else on the south edge.

The grid uses Metal5 and TopMetal1 only; TopMetal2 belongs to the chip.
TopMetal1 straps run north to south over the partition in VDD_SW and VSS pairs
and continue across the strip; Metal5 straps run east to west, over the SRAMs
too, where they meet the macros' Metal4 supply pins. The strip's VDD has Metal5
straps east to west and short TopMetal1 straps between the VDD_SW and VSS pairs,
so that a vertical layer reaches every Metal1 VDD rail of the strip (design
review R10). Taps from the chip's TopMetal2 grid: VDD_SW and VSS at three points
each on the north and the south edge (x = W/6, W/2, 5W/6), VDD at four points in
the strip (x = W/8, 3W/8, 5W/8, 7W/8). Both levels' IR analyses are fed only at
these points. Static drop is linear in current, so 2% at 1.25 times the peak
workload is 1.6% at the peak workload; the partition takes 1.2% and the top
0.4% on every rail.

Metal fill
----------

Each level's GDS is filled after the flow (``make core-fill`` and ``make
top-fill``) on the kit's fill datatype for Activ and Metal1 to Metal5, in the
level's own top cell. The free area, at least 0.5 um from any drawn metal or
via and 1.6 um outside every placed cell for Activ, is cut into pieces of at
most 4 um, and each 40 um bin keeps only enough of them to reach 50% on metal
or 45% on Activ. The SRAMs keep fill off the layers that they use, and the
partition keeps the top's fill off every layer because it carries its own.
TopMetal2 belongs to the chip and gets no fill at either level.

The kit's density rules run on each level's final GDS in a sign-off
configuration of their own (``signoff/fec_core_density.toml`` and
``signoff/fec_top_density.toml``), and every rule on a layer that the block
owns must pass. The global TopMetal2 density (TM2.c, 25% of the die) can only
be met by the chip's grid and fill, so that rule stands as a pending row of
those runs and is left to the chip. The fill step also checks its own result
(``scripts/fill_gds.py check``): every filled layer must reach the kit's
global minimum and its minimum in every 800 um window, stay under the
maximum, and keep the fill shapes' width and spacing rules.

Spare cells and metal-only changes
----------------------------------

Both levels carry groups of spare cells, so that a late change to the
function (typically a few gates and a flop) can be made in the metal layers
alone. A change may rewire Metal2 to Metal5 and Via1 to Via4. The base layers
(wells, implants, Activ, GatPoly and Cont), Metal1 with the cells' rails and
pins, and the TopMetal1 grid stay as they are. The next functional change of
the block is to be made this way, on the layout of release 1.2.

======================  ======================  =====================  ================
cell                    kind                    per partition group    per strip group
======================  ======================  =====================  ================
``sg13g2_sdfrbpq_1``    scan flop with reset    2                      1
``sg13g2_mux2_1``       2:1 multiplexer         1
``sg13g2_nand2_1``      NAND2                   2                      1
``sg13g2_nor2_1``       NOR2                    2                      1
``sg13g2_xor2_1``       XOR2                    2
``sg13g2_a21oi_1``      AND-OR-invert           1
``sg13g2_inv_1``        inverter                2                      1
``sg13g2_buf_4``        buffer                  1
``sg13g2_tielo``        tie cell                4                      2
area                                            266.7 um2              98.0 um2
======================  ======================  =====================  ================

The partition's mix follows the changes that its units are most likely to
need. The trellis engines and the RS decoder are XOR arithmetic, so a group
has two XOR2. Control fixes (an extra state bit, an enable or a qualifier)
need flops with reset, NAND, NOR and AND-OR-invert terms, a multiplexer for a
select or a hold, and inverters for polarity. The buffer drives a net that a
change lengthens. The strip is small, and 2% of its cell area allows about
1,150 um2, so its groups hold one flop and one gate of each basic kind.

The groups are placed on a grid and fixed before the logic is placed
(``flow/lib/spares.tcl``), so that the logic flows round them. In the
partition the grid pitch is 230 um over the rows, and each grid point takes
the nearest free place within half a pitch. A group is added wherever a row
site is still more than 144 um from a group, which keeps every standard cell
within 150 um of one (the 6 um allow for sampling the rows every 10 um). The
strip gets one row of groups along its middle at a pitch of 270 um. The
partition's groups are powered from VDD_SW and the strip's from VDD, like
the cells around them. A partition group is two rows of 42.2 by 7.6 um and a
strip group one row of 25.9 um.

Every input of a spare is tied low by a tie cell of its own group, at most
eight inputs to a tie cell as for any other driver. A spare flop therefore
sits in reset with its clock low, and stays out of the scan chains, since it
would only lengthen them and add shift paths. A change that uses it connects
its clock to the nearest leaf of the register tree and its reset to the
nearest leaf of the reset tree, and stitches it into the nearest chain
between two neighbours. Spare outputs are left open. The spares and their
tie nets are marked dont_touch, so that no later stage removes, moves or
resizes them.

The spares are 1 to 2% of each level's standard-cell area and count in
utilization. ``make spares-check`` lists the groups by kind and place, gives
the nearest spare of each kind for a point of the layout, and fails when a
group is incomplete, a spare input is not tied within its group, or a
standard cell lies more than 150 um from every group. After a metal-only
change, ``SPARES_USED`` names the spares that it used (the ECO stage writes
the list). Those are listed and must drive a net from at least one signal
input, the tie and open-output items judge the rest, and a group counts and
covers while it keeps an unused spare.

Revision 2 as a metal-only change
---------------------------------

Revision 2 (release 1.3) adds the transport error indicator to the packet
output and raises the ID register's revision to 0x02 (the interface
specification gives both). It is made on release 1.2's final layouts in the
metal layers alone, from the spare groups and new wiring. ``rtl/``, ``tb/``,
``constraints/`` and the flow up to release 1.2's final databases stay as
released, so that ``make`` rebuilds those databases unchanged. The RTL, bench
and model changes are patches in ``eco/rev2``, which ``make rev2-tree``
applies to a copy in the build folder.

Logic
~~~~~

In ``ts_out`` the byte of a beat is ``beat_data``, and its bit 7 is inverted
once in the released netlist (net ``u_ts_out/_0881_``, which drives only the
port register's and the skid register's input gates). Revision 2 sets that bit
on the first data byte of an uncorrectable packet:

.. code-block:: text

   first_byte  = !header_q & (index_q == 0)
   beat_bit7_n = !(beat_bit7 | (first_byte & bad_q))

The byte counter ``index_q`` is 0 on both the sync byte and the first data
byte, and the sync byte is told apart by ``header_q``. Both registers that
take ``beat_data`` (``ts_tdata`` and ``skid_data_q``) read the new bit, so a
TREADY stall in the skid register keeps it. The supply-fault closing beat is
made in the strip's ``axis_out`` and does not pass through this logic.

The gates come from the two partition groups that the spare script's point
query gives as nearest to the byte counter (group 022, 80 to 100 um from the
``index_q`` registers) and to the beat path (group 023, about 100 um from the
two loads of the inverted bit). An AND-OR-invert with both AND inputs on one
net serves as a NOR, and a multiplexer whose data input 1 stays on its tie
cell serves as an AND with one inverted input (``X = A0 & !S``). The inverted
``index_q[6]`` is taken from the released inverter  ``u_ts_out/_1036_``.

=========================  =====================  =======================================  ===========================
spare                      kind                   function                                 net made
=========================  =====================  =======================================  ===========================
``spare_022_nor0``         NOR2                   ``!(index_q[1] | index_q[0])``           ``eco_rev2_index_zero_1_0``
``spare_022_nor1``         NOR2                   ``!(index_q[3] | index_q[2])``           ``eco_rev2_index_zero_3_2``
``spare_022_aoi``          AND-OR-invert          ``!(index_q[5] | index_q[4])``           ``eco_rev2_index_zero_5_4``
``spare_022_mux``          multiplexer            ``!index_q[6] & !index_q[7]``            ``eco_rev2_index_zero_7_6``
``spare_022_nand0`` NAND2  ``index_q[3:0] != 0``  ``eco_rev2_index_any_3_0``
``spare_022_nand1`` NAND2  ``index_q[7:4] != 0``  ``eco_rev2_index_any_7_4``
``spare_023_nor0``         NOR2                   ``index_q[7:4] == 0 & !header_q``        ``eco_rev2_first_clear``
``spare_023_mux``          multiplexer            ``first_clear & index_q[3:0] == 0``      ``eco_rev2_first_byte``
``spare_023_inv0``         inverter               ``beat_bit7``                            ``eco_rev2_beat_bit7``
``spare_023_aoi``          AND-OR-invert          ``!((first_byte & bad_q) | beat_bit7)``  ``eco_rev2_beat_bit7_n``
=========================  =====================  =======================================  ===========================

In the strip, ``RDATA`` is loaded from the read mux when ``read_go`` is high
(net ``u_regs/_0103_``). The released netlist decodes the ID word
(``ar_word_q == 0``) into net ``u_regs/_0242_``, but the ID constant's own
bits are merged into the other words' terms, so the change is made at the two
``RDATA`` registers' inputs. An ID read is ``id_read = read_go & (ar_word_q ==
0)``, and on it the read mux gives 1 on bit 8 and 0 on bit 9 in revision 1.
Revision 2 takes ``D8' = D8 & !id_read`` and ``D9' = D9 | id_read``, where D8
and D9 are the released register inputs (nets ``u_regs/_0067_`` and
``u_regs/_0066_``). A NAND2 with both inputs on one net serves as an inverter.

=========================  ========================  ======================  ======================
spare                      kind                      function                net made
=========================  ========================  ======================  ======================
``spare_005_nand0`` NAND2  ``!(read_go & id_word)``  ``eco_rev2_id_read_n``
``spare_005_inv0``         inverter                  ``id_read``             ``eco_rev2_id_read``
``spare_005_nor0``         NOR2                      ``!(D9 | id_read)``     ``eco_rev2_rdata_9_n``
``spare_004_inv0``         inverter                  ``D9 | id_read``        ``eco_rev2_rdata_9``
``spare_004_nand0`` NAND2  ``!D8``                   ``eco_rev2_rdata_8_n``
``spare_004_nor0``         NOR2                      ``D8 & !id_read``       ``eco_rev2_rdata_8``
=========================  ========================  ======================  ======================

Group 005 lies 30 um from the ``RDATA`` registers. A strip group holds one
gate of each kind, so the second half is taken from group 004, 270 um west,
the nearer of its two neighbours. No spare flop is used at either level, so
no clock, reset or scan chain changes.

Connections
~~~~~~~~~~~

``eco/rev2/fec_core.eco`` and ``eco/rev2/fec_top.eco`` list every pin that
changes net. A spare input leaves its group's tie net, and a released cell's
input moves from its old net to a new one (in the partition the two loads of
``u_ts_out/_0881_``, in the strip the two ``RDATA`` register inputs).

=====================================  ==============================  ==============================
nets                                   partition                       strip
=====================================  ==============================  ==============================
cut (a pin leaves them)                7 (6 tie nets, ``_0881_``)      6 (4 tie nets, ``_0066_``,
                                                                       ``_0067_``)
extended (only gain pins)              10 (``index_q`` but bit 6,      2 (``_0103_``, ``_0242_``)
                                       ``_0941_``, ``header_q``,
                                       ``bad_q``)
made                                   10                              6
moved (routed again, no pin change)    0                               3
routed                                 27                              17
=====================================  ==============================  ==============================

Two of the strip's tie nets keep only their tie cell, so they lose their
wiring and get none. In the strip, released Metal2 wiring of three nets
(``u_regs/_0610_``, ``drop_count[15]`` and ``fanout_net_46``) covers the
output pins of the three spares of group 005, which the router cannot reach
otherwise. The plan names them with ``reroute``, and they are routed again
with the change. Every spare input that the plan does not name stays on its
group's tie net, which is a tie-low cell, so the multiplexers' data input 1
reads 0. The AND-OR-invert spares are ``sg13g2_a21oi_1``, the 2-1 kind.

The stage (``flow/lib/metal_eco.py``, ``make core-rev2`` and ``make
top-rev2``) starts from the level's release 1.2 database, makes the
connections, and deletes the wiring of every net in the table. Every other net
is held as fixed wiring, its patches included, while both routers run, so that the detailed router
routes only those nets and moves no neighbour or clock trunk, and gets its own
wiring back afterwards. New wiring keeps 2 um clear, on their own layer, of
the wires longer than 10 um of the nets that a plan names with ``clear``: the
strip's plan names the ``clk`` and ``aclk`` input nets, since a new net that
runs along such a trunk couples onto the clock's edge. In the stage's first
version (run 025), 260 um of ``eco_rev2_id_read`` ran on Metal5 on the second
track beside the ``clk`` input trunk, added 6 fF to that net at fast and took
9 ps of hold from strip register paths that the change does not touch. The
partition's plan names no net, as its timing did not move. Routing is on
Metal2 to Metal5. The new wiring
therefore changes Metal2 to Metal5 and Via1 to Via4. Metal1 changes only
where a new Via1 lands on a cell's Metal1 pin, whose bottom enclosure is drawn
in Metal1, and where a cut pin's old Via1 goes. No connection to be cut is
drawn in Metal1 beyond such vias. The metal fill within 1 um of new wiring on
its layer is removed, and the GDS fill step runs again on the result. No cell
is added, removed, moved or resized, so timing can be repaired only by wiring
and spares, and no delay cell is added. Antennas are checked on the result
and could be repaired only by routing.

Timing
~~~~~~

In release 1.2's sign-off extraction the paths through the inverted bit 7
have 5.1 ns of setup slack at the slow corner (``ts_tdata[7]`` 5.14 ns,
``skid_data_q[7]`` 5.37 ns), so about 250 um of new wire and two gates fit.
The ``ts_tdata`` output budget runs from the port register's clock pin to the
port and does not change. Every new path adds gates and wire to a path that
met hold, and the strip's ``RDATA`` paths are on aclk with half the clock's
rate. The revised design is signed off as its own configurations
(``signoff/fec_core_rev2.toml`` and ``signoff/fec_top_rev2.toml``), with the
same limits, the patched RTL's synthesis for equivalence, and a ``[frozen]``
table that holds the base layers, pins and outline to release 1.2's database
and the changed layers to Metal2 to Metal5 and Via1 to Via4. Their goals allow
no cell added, removed, moved or resized, and at most the table's routed nets.
``make spares-check`` lists the used spares from the stage's
``spares_used.txt`` and judges the rest.

Outline from the first full pass
--------------------------------

The first full pass (run records 006 to 008) gives the areas after scan, the
clock trees, timing repair and the ECO round. ``make outline-final`` reads them
from both levels' final databases (``scripts/layout_area.tcl``) and sizes the
outline as above (``scripts/outline_at_utilization.py``).

=============================================  ==================================
item                                           value
=============================================  ==================================
standard cells, both levels, fill aside        1,090,835 um2
SRAMs (nine macros)                            1,141,417 um2
used area                                      2,232,252 um2
core at 53% (used area / 0.53)                 4,211,798 um2
core outline, 2:1, on the site and row grid    2,903.04 x 1,451.52 um
die outline (10.08 and 11.34 um margins)       2,923.20 x 1,474.20 um
=============================================  ==================================

The width is the square root of twice the core area, rounded up to two sites
(0.96 um), and the height is half the width rounded up to whole rows
(3.78 um). The first full pass was built on the outline from the first
synthesis, 2,815.68 by 1,409.94 um of core (the die 2,835.84 by 1,432.62 um),
which the used area fills to 56.2%. That outline assumed 15% of growth from
the scan netlist to the routed one, and the routed standard cells came out 31%
above the scan netlist (hold buffers on the boundary inputs, the tree, and the
ECO round). Both levels are now built on the outline at 53%, whose die of
2,923.20 by 1,474.20 um is the die-area goal.

Port budgets
============

Ports are driven and loaded as ``sg13g2_buf_4`` and 10 fF. Budgets count from
the mean clock arrival at the registers.

==============  ======  ==============  =========  ================================
interface       edge    ports           budget     clock
==============  ======  ==============  =========  ================================
symbols in      west    ``sym_*``       4.0 ns in  clk
decisions out   west    ``dec_*``       4.3 ns     clk
packets         east    ``m_axis_*``    3.5 ns     clk, in and out
control         south   ``s_axil_*``    7.8 ns     aclk, in and out, func and standby
==============  ======  ==============  =========  ================================

The partition's budgets count from the mean clock arrival at its own
registers, as the top's count from the strip's, and the top brings the two
means together. Each boundary path is split at the partition's pin, and the
partition's maximum is the outside budget, if any, plus the top's share of
the interface.

The shares come from release 1.1's flat timing, run 019, at the slow corner.
There the top's use of an input is its arrival at the first cell inside the
partition, and of an output the time from the pin to the strip register's
setup, both counted from the partition's mean. Each share covers the worst
use of its interface by at least 0.4 ns, rounded up to 0.1 ns. The two means
may stand up to 0.1 ns apart either way, which can move a use by 0.2 ns, and
the other 0.2 ns is kept for changes to the top's placement and routing.
Where a share of 1.0 ns in or 1.2 ns out already covers that, it stays. The
table gives the share and the worst use in ns, and the partition's margin,
which is the slack left on its side of the worst path in the same run.

=================================================  =========  =======  =============  =========  ================
partition ports                                    top share  top use  maximum        minimum    partition margin
=================================================  =========  =======  =============  =========  ================
``sym_*`` in (4.0 ns outside)                      1.0        0.578    5.0 ns in      -0.2 ns    1.124
``dec_*`` out (4.3 ns outside)                     1.2        0.510    5.5 ns out     -0.2 ns    1.412
``ts_*`` out to ``u_axis_out``                     2.0        1.533    2.0 ns out     -0.2 ns    4.685
control from strip registers, ``rst_n`` included   1.5        1.088    1.5 ns in      -0.2 ns    2.742
status to strip registers                          1.4        0.922    1.4 ns out     -0.2 ns    5.104
``scan_*`` outside shift (1.0 ns outside)          1.0 / 1.2  0.323 /  2.0 / 2.2 ns   -0.2 ns    4.086 / 4.532
                                                              0.308
``scan_*`` in shift (10 ns at the tester)          1.0 / 1.2           11.0 / 11.2    -0.2 ns
=================================================  =========  =======  =============  =========  ================

The packet outputs need the largest share, because the top's side runs on
through the take logic and beat multiplexer of ``u_axis_out`` before its
registers. The control inputs include ``ts_tready``, which uses 0.542 ns,
and ``rst_n`` sets their share. The flat timing runs in the functional mode
only, so scan shift has no figures of its own.

The minimum follows from the top's clock plan. A strip port register may lead
the strip's mean by 0.2 ns and the partition's mean may trail the strip's by
0.1 ns, while a strip flop takes at least 0.12 ns from clock to output at the
fast corner, so data from the strip can reach a partition pin 0.2 ns before
the partition's mean. On the way out a clamp adds only 0.045 ns at the fast
corner, and the strip's scan flops, whose hold time is about -0.09 ns, carry
the rest. The top's own minimum of 0 ns at ``sym_*`` and ``dec_*`` leaves
more margin than this. The flat timing check holds the strip's port
registers to 0.2 ns of its mean. In run 019 every pin kept time on both
sides of its minimum at the fast corner, at least 0.199 ns on the top's side
and 0.046 ns on the partition's.

The flat timing check times setup and hold at the slow corner and hold at
the fast corner, as sign-off times each level, in one session each. It
splits a setup budget from the partition's mean latest clock arrival and a
hold budget from its mean earliest arrival. The timer
takes the partition's reference register at its latest arrival in a setup
check and at its earliest in a hold check, so this is where the partition's
own sign-off puts the handover. Counted from the latest arrival, a hold
split moves the spread between the two arrivals (about 0.09 ns at the fast
corner) from the partition's side to the top's. In run 022 that put
``ts_tdata[0]`` and ``ts_tuser`` 16 and 25 ps under the partition's side.
Counted from the earliest arrival, the same layouts leave every pin time on
both sides: at least 0.056 ns on the partition's side (``scan_in[3]``) and
0.186 ns on the top's (``bist_fail[5]``).

Clock balance
-------------

The partition's registers sit about 1.5 ns behind its clock pin at the slow
corner. The top pays that insertion delay outside the partition: the gate
``u_core_cg`` takes ``clk`` straight from the port, ahead of the strip's tree,
and drives the 0.19 pF clock pin through its own ``sg13g2_buf_16``. The
strip's trees of ``clk`` and ``aclk`` then get the same delay at their roots,
one ``sg13g2_buf_8`` at a time, until the strip's mean at the slow corner
reaches the partition pin's arrival plus the partition's mean insertion. The
partition's views record that insertion for each corner. ``aclk`` gets its
own root delay up to the strip's ``clk`` mean, so the two clocks stay aligned
for their synchronous crossings. The flat timing check measures both means
at the slow and the fast corner and fails when they differ by more than
0.1 ns.

Sign-off holds every register on a port path within 0.5 ns of its level's
mean clock arrival. The partition's port registers stay on its main tree.
Any that the tree puts more than 0.25 ns from the mean at the slow or the
fast corner gets a branch of its own at the mean. Clock gates on port paths
stay where the tree builder puts them. The partition's output port registers
are placed beside their output buffers at the south pins.

The SRAMs are not balanced by the tree builder. It would bring them to the
registers' arrival through chains of delay buffers, and a read takes 7.6 ns
from clock to output at the slow corner, so the read registers' own skew comes
straight out of the 8.7 ns period. The macros' clock pins leave the clock net
before the tree is built, and after it each macro hangs on a buffer of its own,
fed from the nearest tree net that puts it 0.25 to 0.6 ns ahead of the mean
register. The write side has over 2 ns to spare, and the macros' input hold
times (up to 1.3 ns at the fast corner) gain from the early clock too. Without
the macros the tree needs 29 delay buffers instead of 119, and its mean
insertion at the slow corner falls from 2.85 ns to 1.94 ns.

Nets over the fanout limit of 8 are built as buffer trees before the resizer
repairs the placement: the loads are grouped by location in eights, with a
buffer at each group's centre, and the buffers are grouped again until the
driver sees eight loads at most.

Control nets are built the same way first, and then kept as built. A net is
a control net when most of its loads are asynchronous reset, set or scan
enable pins, which makes the partition's ``rst_n``, ``scan_en`` and
``test_mode`` and the strip's resets behind their synchronizers control
nets. A group's box may reach 160 um at the leaves, then 500 and 1,000 um
(half its perimeter); above the leaves' two levels, groups that no longer
halve the count take any reach, so that the tree ends. Levels are added
while the driver would see more than eight loads, or its loads and itself
spread over more than 1,000 um, so that the top level ends in one buffer at
the loads' centre. A driver that is a
logic gate, such as the strip's reset synchronizers' test-mode bypass, gets a
buffer beside it. Each buffer is sized up from ``sg13g2_buf_2`` until the
slew at its loads is under 0.3 ns at the slow corner. The partition's output
port registers go to their pins before the trees are built, so that each
register's reset and scan-enable leaves are built where it stays. The nets
and buffers are then marked
dont_touch, so that neither the resizer's repeaters nor hold repair lengthen
them. Each must stay within eight buffers from its driver to any load, with
no delay cell and at most 0.5 ns of slew at the slow corner (``make
control-nets``), and the reset's recovery and removal slack must be positive
at every corner.

Test
====

Full scan with chains inside one level and so inside one domain: 8 chains in
``fec_core`` and one per clock in ``fec_top``. No chain ends on a synchronizer's
first stage. The chains are stitched by location after the first global
placement. Once the partition's clock tree is built, the flops between the
ends of a chain and its synchronizer stages are taken again leaf net by leaf
net, each leaf where the chain first reached it, since a shift between two
leaves is a hold path across the tree's skew. Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate``
wrapper with ``test_mode`` on the test enable. Scan, memory BIST and the standby
power cycle are simulated on the final netlists of both levels.
