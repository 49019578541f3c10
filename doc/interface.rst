==========================
Oswego-FEC interface
==========================

This document specifies what is seen at the ports and registers of ``fec_top``
and at the boundary of its partition ``fec_core``. The plan and the algorithm
are in the design specification. ``NUM_CHANNELS`` is 3; fields of channel 3 and
of macros 9 and 10 read 0.

Ports of fec_top
================

=====================  =====  ======  =============================================
port                   dir    width   description
=====================  =====  ======  =============================================
``clk``                in     1       datapath clock, 115 MHz
``aclk``               in     1       AXI4-Lite clock, ``clk`` / 2, rising edges aligned
``rst_n``              in     1       reset of the ``clk`` domain, active low
``aresetn``            in     1       reset of the ``aclk`` domain, active low
``sym_valid``          in     1       a symbol is presented this cycle
``sym_soft``           in     10      soft symbol, two's complement, level L at 32 L
``sym_chan``           in     2       channel of the symbol
``sym_seg_sync``       in     1       first segment-sync symbol of a segment
``sym_field_sync``     in     1       with ``sym_seg_sync``: first symbol of a field-sync segment
``dec_valid``          out    1       a tentative decision is presented this cycle
``dec_chan``           out    2       its channel
``dec_phase``          out    4       its encoder (0 to 11)
``dec_symbol``         out    3       decided symbol ``4 z2 + 2 z1 + z0`` (level ``2v - 7``)
``m_axis_tvalid``      out    1       AXI4-Stream packet output
``m_axis_tready``      in     1
``m_axis_tdata``       out    8
``m_axis_tlast``       out    1       last byte (188th) of a packet
``m_axis_tid``         out    2       channel
``m_axis_tuser``       out    1       packet flagged: uncorrectable, or closed by a supply fault
``s_axil_awvalid``     in     1       AXI4-Lite write address
``s_axil_awready``     out    1
``s_axil_awaddr``      in     8
``s_axil_wvalid``      in     1       write data
``s_axil_wready``      out    1
``s_axil_wdata``       in     32
``s_axil_wstrb``       in     4
``s_axil_bvalid``      out    1       write response
``s_axil_bready``      in     1
``s_axil_bresp``       out    2
``s_axil_arvalid``     in     1       read address
``s_axil_arready``     out    1
``s_axil_araddr``      in     8
``s_axil_rvalid``      out    1       read data
``s_axil_rready``      in     1
``s_axil_rdata``       out    32
``s_axil_rresp``       out    2
``pwr_rail_good``      in     1       VDD_SW is good; asynchronous
``pwr_switch_en``      out    1       request for VDD_SW
``irq``                out    1       interrupt, active high, level
``test_mode``          in     1       scan test mode
``scan_en``            in     1       scan shift enable
``scan_in``            in     10      scan chain inputs (7:0 partition, 8 ``clk`` strip, 9 ``aclk`` strip)
``scan_out``           out    10      scan chain outputs
=====================  =====  ======  =============================================

In the RTL bits 7:0 of ``scan_in`` and ``scan_out`` connect to the partition's
scan ports, ``scan_out[9:8]`` are driven low and ``scan_in[9:8]`` are unread;
the flow stitches the chains in the netlist.

Symbol input
------------

The interface is valid-only: a symbol is taken on every rising ``clk`` edge with
``sym_valid`` high while the datapath runs (``STATUS.PWR_STATE`` = RUNNING).
Symbols presented in any other state are ignored and not counted. The equalizer
sends all 832 symbols of every segment of a channel, including the four
segment-sync symbols and the whole field-sync segment, in order per channel;
channels may interleave in any pattern. Burst limit: at most one symbol a cycle
and at most 384 symbols in any window of 1,024 cycles, over all channels. The
sustained rate is 43.0 Msym/s over all channels, one symbol per 2.67 cycles.
One channel may take any share of the 43.0 Msym/s.

Tentative decisions
-------------------

For every data symbol of a locked channel, ``dec_valid`` is high for exactly one
cycle, 5 cycles after the edge that sampled the symbol (the decision is sampled
by the equalizer on the fifth rising edge after the symbol's own). ``dec_chan``
and ``dec_phase`` name the symbol's channel and encoder, and ``dec_symbol`` is
the decision for the step three trellis steps earlier of that encoder and
channel, as the design specification defines. Sync symbols, field-sync
segments and symbols of unlocked channels give no decision. ``dec_*`` other than
``dec_valid`` are 0 when ``dec_valid`` is low.

Packet output
-------------

``m_axis`` follows AXI4-Stream: TVALID, once high, stays high with stable TDATA,
TLAST, TID and TUSER until TREADY is sampled high. While TVALID is low, TDATA,
TLAST, TID and TUSER are zero. Each packet is 188 beats:
0x47, then 187 bytes. Packets of different channels never interleave. TREADY
may be low for any number of cycles; the rate at which packets can be taken
without loss is given in the design specification ("Output order and
overflow"). ``m_axis_tuser`` is high on every beat of a packet whose codeword
was uncorrectable (its bytes are sent uncorrected) and on the closing beat that
ends a packet cut by a supply fault. From revision 2 (ID[15:8] = 0x02) such a
packet also carries the transport_error_indicator of the MPEG-2 systems
standard (ISO/IEC 13818-1, transport packet header): bit 7 of beat 1, the byte
after 0x47, is sent as 1, so that a demultiplexer that reads only the header
sees the packet as damaged. Every other byte, and every byte of a packet that
decoded clean or was corrected, is sent as decoded, so a good packet whose
bit 7 is already 1 keeps it. Revision 1 sends beat 1 as decoded in every
packet. That closing beat is one extra beat with
TDATA 0 and TLAST 1 after the beats already sent, so a cut packet is shorter or
longer than 188 beats and always flagged. The closing beat's TDATA is 0 in
revision 2 too, also when the cut falls at beat 1. While ``rst_n`` is asserted
``m_axis_tvalid`` is low; an open packet is abandoned, so the demultiplexer
should be reset with ``rst_n``.

AXI4-Lite
---------

A 32-bit AXI4-Lite slave with an 8-bit byte address; only aligned word accesses
are meaningful (address bits 1:0 are ignored). Write address and write data may
arrive in either order or together; the slave takes one write at a time and
answers each with one B beat. Reads are taken one at a time. A write and a read
that are both pending in the same cycle are served write first, except that a
counter read pending with a write that sets CLEAR returns the count from before
the clear. The counters clear on the second ``clk`` edge after the write is
made, which is the edge that samples such a read, so this applies to a read
whose address is taken on the ``aclk`` edge that completes the CLEAR write or on
the next one. ``WSTRB`` is honoured per byte. Every response is OKAY
(``2'b00``); an unmapped address reads 0 and ignores writes. Registers are
reachable in every state, standby included.

Registers
=========

=========  ===============  ======  ==============================================================
address    name             access  fields
=========  ===============  ======  ==============================================================
0x00       ID               RO      [31:16] 0x0FEC, [15:8] revision (0x02; 0x01 in releases 1.0 to 1.2), [7:0] ``NUM_CHANNELS``
0x04       CTRL             RW      [0] RUN, [1] BIST_START (write 1; reads 0), [2] CLEAR (write 1 clears every counter; reads 0)
0x08       STATUS           RO      [2:0] PWR_STATE, [3] RAIL_GOOD, [7:4] LOCKED per channel, [8] BIST_BUSY
0x0C       IRQ_STATUS       W1C     [0] RAIL_FAULT, [1] UNCORRECTABLE, [2] OVERFLOW, [3] BIST_DONE, [4] WAKE_DONE, [5] SLEEP_DONE
0x10       IRQ_ENABLE       RW      [5:0], one enable for each IRQ_STATUS bit
0x14       BIST_RESULT      RO      [10:0] FAIL per macro of the last run, [16] DONE (a run has finished since ``rst_n``)
0x20+4c    CW_COUNT[c]      RO      [31:0] codewords of channel ``c`` decoded (wraps)
0x30+4c    ERR_COUNT[c]     RO      [15:0] bytes corrected in the 207-byte codeword, parity included, [31:16] uncorrectable codewords (both saturate)
0x40       DROP_COUNT       RO      [15:0] codewords dropped for overflow, all channels (saturates)
=========  ===============  ======  ==============================================================

Bits not listed read 0 and ignore writes. Reset values are 0 except ID.

PWR_STATE: 0 OFF, 1 POWER_UP, 2 SETTLE, 3 RESET, 4 RELEASE, 5 RUNNING, 6 DRAIN,
7 BIST. ``irq`` is high while any IRQ_STATUS bit and its enable are both set. An
event and a W1C clear of the same bit in the same cycle leave the bit set.
SLEEP_DONE is set when the sequencer reaches OFF through DRAIN, also after RUN
is cleared in SETTLE, RESET or RELEASE or during a BIST run. It is not set when
RUN is cleared in POWER_UP, nor on a rail fault.

A codeword is counted when it is decoded, also if standby, a BIST run or a fault
then discards its packet. CLEAR and a counter increment in the same cycle leave
the counter at 0.

BIST_START is taken only in RUNNING with no run in progress; otherwise it is
ignored. PWR_STATE reads BIST for the whole run, and BIST_BUSY is set from one
cycle later. Before the march starts, symbol intake stops and the packet in
transfer is finished as for a RUN clear (Standby), and owed decisions still
leave. No packet is sent during the run. After the march the partition is reset
as in a wake, so codewords that were waiting are discarded, and every channel
relocks and discards its first 10,608 deinterleaved bytes as after standby.
BIST_RESULT and BIST_DONE are updated on the ``clk`` edge on which BIST_BUSY
clears, one cycle after PWR_STATE has left BIST, and WAKE_DONE is not set.
Codeword events from the first march element to the end of the run change
neither the counters nor UNCORRECTABLE and OVERFLOW. A run that a rail fault
interrupts, at any step, reports FAIL for every macro and sets DONE and
BIST_DONE. Clearing RUN during a run lets the march finish, and the datapath
then goes from the partition reset straight to standby. A write that clears RUN
and sets BIST_START in RUNNING runs the BIST first and then goes to standby.

CTRL and IRQ_ENABLE are in the ``aclk`` domain. STATUS, IRQ_STATUS, BIST_RESULT
and the counters are kept in the ``clk`` domain of the strip and read through
the synchronous crossing.

Resets
======

=============  ==========================================================================================
reset          what it does, alone
=============  ==========================================================================================
``rst_n``      Clears every ``clk`` register of the strip: the sequencer goes to OFF (``pwr_switch_en``
               low, clamps set, partition clock off and partition reset asserted, so the datapath is
               lost), IRQ_STATUS, BIST_RESULT and the counters clear, ``u_axis_out`` drops any beat
               (``m_axis_tvalid`` low). The rail-good synchronizer resets to 1, so a wake needs a real
               low first. CTRL keeps its value: if RUN is still set the sequencer wakes again once it
               has seen rail-good low.
``aresetn``    Clears the AXI4-Lite slave and CTRL and IRQ_ENABLE. No transfer is accepted
               (``AWREADY``, ``WREADY``, ``ARREADY`` low; no response outstanding) until one ``aclk``
               edge after the synchronized release. RUN returning to 0 starts an orderly standby entry
               (DRAIN), so a running datapath finishes its packet in transfer and powers down.
=============  ==========================================================================================

Neither reset alone disturbs the other domain's registers; each crossing
register takes a synchronous reset from its own clock's synchronized reset. The
first access after a reset ends is served normally: a write to CTRL in the first
``aclk`` cycle after ``aresetn``'s synchronized release is taken, and a symbol in
the first cycle of RUNNING is decoded.

Standby
=======

Clearing CTRL.RUN stops symbol intake. Symbols sampled on the first three
``clk`` edges after the ``aclk`` edge that takes the write (the later of its
address and data) are still taken, and intake stops from the fourth. A write
that sets BIST_START stops intake the same way. Owed decisions still leave.

The packet in transfer, if any, is the one that the output has begun before the
edge on which intake stops, and it is finished through TLAST. Its first beat
is sampled on ``m_axis`` no later than the seventh ``clk`` edge after that edge
(TVALID rises on the sixth at the latest), later only if TREADY is low in
between. No other packet starts. Everything else held in the
datapath (bytes in the deinterleavers, codewords waiting or being decoded) is
discarded.

Setting RUN again wakes the datapath as the design specification's sequencer
states describe. Every channel relocks and discards its first 10,608
deinterleaved bytes, so the first packet of a channel appears about 54 segments
after its first field sync (the field-sync segment, 51.2 segments of discarded
bytes, the first codeword and the traceback). While in standby, ``dec_*`` and
``m_axis_*`` are held low by the clamps and the strip, and registers keep their
values.

Partition boundary (fec_core)
=============================

All ``fec_core`` signal pins are on its south edge, facing the strip.

===============================  ===  =============================================
port                             dir  description
===============================  ===  =============================================
``clk``                          in   gated partition clock
``rst_n``                        in   partition reset from ``pwr_seq``
``test_mode``, ``scan_en``       in   test controls
``scan_in[7:0]``                 in   chain inputs
``scan_out[7:0]``                out  chain outputs
``sym_enable``                   in   symbols are taken only when high (RUNNING)
``sym_*``                        in   the top's symbol ports, unregistered
``dec_*``                        out  from the ``dec_out`` port register
``ts_tvalid`` .. ``ts_tuser``    out  AXI4-Stream master (``ts_tready`` in)
``drain_req``                    in   finish the packet in transfer, start no other
``out_idle``                     out  no packet in transfer (clamps to 1)
``chan_locked[3:0]``             out  lock per channel (0 above ``NUM_CHANNELS``)
``cw_event``                     out  one pulse per decoded or dropped codeword
``cw_chan[1:0]``                 out  its channel
``cw_nerr[3:0]``                 out  bytes corrected (0 to 10)
``cw_bad``                       out  uncorrectable
``cw_drop``                      out  dropped for overflow
``bist_mode``                    in   BIST owns the memories
``bist_elem[2:0]``, ``bist_go``  in   march element and its start pulse
``bist_done``                    out  every collar has finished the element
``bist_fail[10:0]``              out  sticky fail per macro
===============================  ===  =============================================

