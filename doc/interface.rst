====================================
Filigree-RXB interface specification
====================================

Filigree-RXB takes four MAC receive streams, stores each frame as a chain of 64-byte cells, and delivers the frames to
the host as a 512-bit stream, one cell a beat. This document gives what is seen at the ports and registers of both
levels, ``rxb_top`` and the port partition ``rxb_port``, fully enough to verify from. The design plan explains how
the block does it.

Parameters and sizes
====================

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``NUM_BANKS``
     - 8
     - banks of the cell buffer (N); the capacity is min(1,024, 128N) cells
   * - cells
     - 1,024
     - 64 bytes each, 64 KB in all
   * - descriptors
     - 32 a port
     - frames that a port can hold between storing and delivery
   * - pointer cache
     - 8 a port
     - free pointers held by each partition
   * - rx FIFO
     - 16 entries a port
     - beats between ``rx_clk`` and ``core_clk``

Top-level ports
===============

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock, 1.125 GHz
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``rx_clk0`` .. ``rx_clk3``
     - in
     - 1
     - rx clock of port k, 390.625 MHz, asynchronous to every other clock
   * - ``rx_rst_n0`` .. ``rx_rst_n3``
     - in
     - 1
     - rx reset of port k, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - test mode: clock gates open, reset synchronizers bypassed; 0 in functional mode
   * - ``scan_in``
     - in
     - 12
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - scan chain outputs

Chains 2k and 2k + 1 are the core and rx chains of partition k, chains 8 to 10 are the top's core chains, and chain
11 is the top's ``pclk`` chain. Each core chain 2k starts on one scan flop of the top beside its ``scan_in`` pin and
ends on another beside its ``scan_out`` pin, so it is two flops longer than the partition's chain 0. Until scan is inserted the RTL drives ``scan_out`` low.

MAC receive stream, port k (``mac0_`` .. ``mac3_``, on ``rx_clkk``)
-------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``macK_valid``
     - in
     - 1
     - a beat is present
   * - ``macK_start``
     - in
     - 1
     - first beat of a frame
   * - ``macK_end``
     - in
     - 1
     - last beat of a frame (may be the first)
   * - ``macK_bytes``
     - in
     - 6
     - bytes in the beat, 1 to 32, read only with ``end``; other beats hold 32
   * - ``macK_error``
     - in
     - 1
     - the MAC marks the frame bad, read only with ``end``
   * - ``macK_data``
     - in
     - 256
     - byte i of the beat in bits 8i+7 to 8i; byte 0 is first on the wire

The MAC has no ready and may present a beat in every cycle. A frame is the beats from a start to the next end, FCS
included, so its length is 32 bytes for every beat before the end plus ``bytes`` of the end beat. A ``bytes`` value
of 0 or above 32 is read as 32. Fields other than ``valid`` are ignored when ``valid`` is low.

Host stream (``host_``, on ``core_clk``)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``host_valid``
     - out
     - 1
     - a beat is offered
   * - ``host_ready``
     - in
     - 1
     - the host takes the beat in this cycle
   * - ``host_data``
     - out
     - 512
     - one cell, byte i in bits 8i+7 to 8i
   * - ``host_port``
     - out
     - 2
     - the MAC port of the frame
   * - ``host_first``
     - out
     - 1
     - first beat of a frame
   * - ``host_last``
     - out
     - 1
     - last beat of a frame
   * - ``host_bytes``
     - out
     - 7
     - bytes in the beat: 64 on every beat but the last, 1 to 64 on the last, and 0 only on the last beat of an
       aborted frame
   * - ``host_status``
     - out
     - 3
     - the frame's status on the last beat (see Frame status), 0 on other beats

A beat is transferred in each cycle in which ``host_valid`` and ``host_ready`` are both high. Once ``host_valid`` is
high it stays high, with every other output unchanged, until the beat is taken. ``host_ready`` may change in any
cycle and is not required to wait for ``host_valid``. Bytes above ``host_bytes`` in a beat are undefined. Beats of
frames from different ports may interleave. The beats of one frame come in order, and per port the frames come in
the order in which their start beats arrived.

APB3 (``apb_``, on ``pclk``)
----------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``apb_psel``
     - in
     - 1
     - select
   * - ``apb_penable``
     - in
     - 1
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - write
   * - ``apb_paddr``
     - in
     - 12
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid with ``pready`` in the access phase of a read
   * - ``apb_pready``
     - out
     - 1
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - error, valid with ``pready``

The slave follows APB3: a setup phase with ``psel`` high and ``penable`` low, then an access phase with both high
that lasts until ``pready`` is high. Registers in the ``pclk`` domain answer with no wait state, as does an access
to no register. Counter and ``FREE_CELLS`` accesses cross into the core domain and take at most 16 ``pclk`` cycles
from the setup phase to the completing edge. ``prdata`` is 0 outside a read's completing cycle.

Registers
=========

Addresses are byte addresses. An address with ``paddr[1:0]`` other than 0, or one not in the table, completes with
``pslverr`` high, reads 0 and writes nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5258_4201
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_000F
     - bits 3:0 ``enable``, one a port; other bits are ignored on write and read 0
   * - 0x008
     - ``MAX_LEN``
     - RW
     - 1,518
     - bits 13:0, the longest frame in bytes, 64 to 9,600; a write whose 32-bit value is outside that range
       completes with ``pslverr`` and changes nothing
   * - 0x00C
     - ``FREE_CELLS``
     - RO
     - see text
     - bits 10:0, cells neither held by a pointer cache nor in use
   * - 0x100 + 0x20k + 4c
     - ``COUNT[k][c]``
     - RO, write clears
     - 0
     - event counter c (0 to 7) of port k (0 to 3), 32 bits, wraps

A write to ``ID`` or ``FREE_CELLS`` completes with ``pslverr`` high. A write of any value to a counter clears it.

``FREE_CELLS`` counts the cells that the fresh-pointer counter has not handed out plus the cells on the free list.
After a core reset it reads 1,024 and falls to 992 (1,024 - 4 x 8) as the caches fill. With every frame delivered
and the block idle it reads 992 again, so every cell is accounted for.

.. list-table:: Event counters (index c)
   :header-rows: 1

   * - c
     - name
     - counts
   * - 0
     - ``STORED``
     - frames whose first cell was stored, whatever their status
   * - 1
     - ``ABORTED``
     - stored frames whose status is not OK
   * - 2
     - ``DROP_SHORT``
     - frames dropped because they ended within their first cell with a status other than OK (every runt)
   * - 3
     - ``DROP_NOBUF``
     - frames dropped at their start for lack of a descriptor or of two pointers, or because the port was disabled
   * - 4
     - ``OVERFLOW``
     - frames closed by an rx FIFO overflow, stored or dropped
   * - 5
     - ``CRC_ERR``
     - frames whose CRC failed, stored or dropped
   * - 6
     - ``HOST_FRAMES``
     - frames whose last beat the host has taken
   * - 7
     - ``OVERSIZE``
     - frames cut at ``MAX_LEN``

A frame counts once in ``STORED`` or in one of ``DROP_SHORT`` and ``DROP_NOBUF``, with three exceptions that count
nowhere: a frame that starts while the core side is in reset or in the three ``rx_clk`` cycles after an rx reset; a
frame none of whose beats had been read on the core side when an rx reset flushed the FIFO; and a frame whose start
beat found the FIFO full while an earlier frame's overflow close was still waiting to be written. ``CRC_ERR`` and
``OVERFLOW`` count a frame only when that is its final status or the cause of its drop by rule 2. A frame dropped at
its start, or already cut, adds no count when it later overflows or ends.

Settings take effect in the core domain within 100 ns of the write's completion. A core reset leaves the settings in
force: frames after it use the APB register values, and a write that completes during the core reset takes effect
within 100 ns of its end. ``MAX_LEN`` and ``enable`` are sampled by each port when a frame's start beat is read on
the core side, so a change never splits a frame.

Frame status
============

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
   * - 0
     - OK
     - the frame arrived whole and its CRC is right
   * - 1
     - CRC
     - the CRC over the frame, FCS included, is wrong
   * - 2
     - MAC
     - ``error`` was high on the end beat
   * - 3
     - OVERSIZE
     - the frame is longer than ``MAX_LEN`` and was cut
   * - 4
     - OVERFLOW
     - a beat of the frame found the rx FIFO full
   * - 5
     - RESET
     - an rx reset closed the frame
   * - 6
     - NOBUF
     - the pointer cache had no pointer for a following cell, so the frame was cut
   * - 7
     - PROTOCOL
     - a start beat arrived while the frame was open

When several causes meet, the first event in the frame wins: a cut (OVERSIZE, NOBUF), an overflow, a reset or a
protocol close ends the frame at once, and later beats of it are dropped. At the end beat MAC wins over CRC. The
CRC is IEEE 802.3's CRC-32 (reflected, initial value all ones) over every byte of the frame, FCS included, and the
frame passes when the CRC register, before any final inversion, holds the residue 0xDEBB20E3 (0xC704DD7B in the
unreflected form).

Drops, cuts and aborts
======================

Each port decides a frame's fate on the core side, when the frame's beats are read from the rx FIFO.

1. **Drop at the start.** A frame is dropped whole, and counts in ``DROP_NOBUF``, when at its start beat the port is
   disabled, or has 32 frames held, or its cache holds fewer than two pointers (one for the first cell and one kept
   in reserve).
2. **Drop of a short frame.** A frame whose end falls within its first cell (at most 64 bytes) and whose status is
   not OK is dropped and counts in ``DROP_SHORT``, with ``CRC_ERR`` or ``OVERFLOW`` as well where that was the
   cause. Every runt (fewer than 64 bytes) is such a frame: it counts with the status it would have had, and the
   CRC of a runt counts only through ``DROP_SHORT``. Nothing of a dropped frame reaches the buffer or the host.
3. **Cut at MAX_LEN.** A frame longer than ``MAX_LEN`` is stored to exactly ``MAX_LEN`` bytes and closed with status
   OVERSIZE. The rest of its beats are dropped. When ``MAX_LEN`` is a multiple of 64, the cell that ends at
   ``MAX_LEN`` has already gone out as not last, so the frame closes with a last cell of 0 bytes.
4. **Cut for lack of pointers.** A cell is sent as not last only if the cache still holds a pointer for the next
   cell once it is taken. Otherwise it is sent as the last cell with status NOBUF, and the rest of the frame is
   dropped.
5. **Overflow.** A beat that finds the rx FIFO full is lost, the port's overflow flag is set, and beats are dropped
   up to the next start. As soon as an entry is free the open frame is closed with a beat of 0 bytes and status
   OVERFLOW. The frame is stored if its first cell had been sent, else dropped by rule 2. Frames that start while
   the FIFO is still full are lost whole and counted nowhere (see Event counters). At the stated clocks the FIFO
   does not fill. Rule 5 applies when ``core_clk`` runs slower, or an ``rx_clk`` faster, than stated, and the other
   rules hold then too.
6. **rx reset.** An rx reset of port k closes port k's open frame with status RESET. If the frame's first cell had
   been sent, the bytes already read from the FIFO are stored as its last cell, which may hold 0 bytes; else it is
   dropped by rule 2. Beats of the frame still in the FIFO are lost.
7. **Protocol.** A start beat inside an open frame closes the open frame with status PROTOCOL, as if it had ended
   with the previous beat, and opens the new frame. If the open frame held a whole number of cells, its last cell
   had already gone out as not last, so it closes with a last cell of 0 bytes; an open frame of exactly 64 bytes is
   therefore stored, not dropped by rule 2. A stray beat, one with neither a start nor an open frame, takes no
   place in the rx FIFO, never sets the overflow flag and counts nowhere.

A stored frame reaches the host in one of two forms. A frame with status OK is delivered whole. A frame with any
other status is delivered either whole up to its last stored cell, with its status and the last cell's
``host_bytes`` on the last beat, or, when the reader finds it already closed as aborted at the head of its queue,
as a single beat with ``host_first`` and ``host_last`` both high, the first 64 bytes of the frame, ``host_bytes`` = 64
and its status. Which form an aborted frame takes depends on timing, and both are correct. The last beat of a frame
closed by rule 3, 5, 6 or 7 in its delivered-whole form can hold 0 bytes.

**Usable buffer.** One busy port can hold 1,000 cells, because the three idle ports' caches keep 24 pointers out of
the 1,024. A port holds at most 32 frames, counted from the storing of a frame's first cell until the host takes
its last beat and the frame is freed.

**Lossless sizes.** With ``host_ready`` held high and ``MAX_LEN`` at 1,518 or more, four ports of back-to-back
frames of any one length from 64 bytes up lose no frame at 8 to 10 banks, whatever traffic ran before. The worst
lengths are 81 to 96 bytes, whose second cell holds two words: they need 0.926 host beats, 0.926 link writes and
5.56 of the 8 bank accesses a cycle. The cycle model of the bank schedule records every length from 64 to 200 bytes
and 1,518 bytes, from reset and after 9,600-byte frames on any set of ports.

**Latency.** With no other traffic, the first beat of a frame reaches the host at most 18.35 ns after the MAC's
launch edge of its first beat, counted to the ``core_clk`` edge at which the host takes it (three rx cycles plus
twelve core cycles).

Order and collision rules
=========================

These are the outcomes wherever two requests meet on one address or resource.

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - a link read during a write to the same entry
     - the read returns the value being written; the link memory forwards it by compare, whatever the macro does
   * - two ports completing cells in the same cycle
     - both are kept; their link writes issue one a cycle, round robin over ports, and the order between ports is
       free; each port's own cells retire in order
   * - an append beside a splice
     - the append goes first; a splice waits for a cycle with no append, in a FIFO of four; with the FIFO full the
       reader holds the read of a frame's last cell, or the drop of an aborted frame, until a place is free
   * - a pop of the free list's only cell while a splice is queued
     - the pop waits until the splice has been written
   * - a bank read against a waiting write
     - the read goes first, unless a word of a staged cell has waited ``W`` = 7 cycles in a bank that the read
       needs; then the read waits one cycle
   * - the host reader against a frame still being built
     - the reader delivers cut-through up to the port's last appended cell and waits there; a frame's last beat
       leaves only after its last cell is stored and its status known
   * - a first cell against the same port's earlier append
     - the first cell's descriptor waits until the earlier append has been written
   * - an APB write against a counter update in the same core cycle
     - the clear comes first and the event is counted after it, so the counter reads 1
   * - an APB access while the core side is in reset
     - a counter or ``FREE_CELLS`` read completes with 0 and no error; a counter clear completes and has no effect.
       A read that the core side served before its reset asserted completes with the value it served. No read
       returns any other value.
   * - ``host_ready`` falling while a beat is offered
     - the beat stays offered unchanged; no beat is lost or repeated

Resets
======

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
     - what it leaves running
   * - ``core_rst_n``
     - 12 ns
     - the whole core domain: buffer contents, free list, order queues, caches, counters, host outputs; the rx side
       of every partition is flushed and takes frames again from the next start beat after the core reset ends
     - the APB registers; an APB access in flight completes as stated above
   * - ``rx_rst_nK``
     - 12 ns
     - port k's rx side and FIFO; port k's open frame is closed (rule 6)
     - other ports, frames already stored from port k, the host stream, APB
   * - ``presetn``
     - 20 ns
     - the APB registers (``CTRL`` and ``MAX_LEN`` return to their reset values, which reach the core domain within
       100 ns) and any access in flight
     - the core and rx domains and the counters

Each minimum covers at least two cycles of every clock the reset must clear, its synchronizer's two stages, and
the handshake to the other side of each crossing it flushes. Shorter pulses are outside this specification.

After a reset ends, its domain needs three cycles of its own clock before it acts. A start beat sampled by one of
the first three rising edges of ``rx_clkK`` after ``rx_rst_nK`` rises is ignored, and the frame it starts is dropped
without a count; one sampled by the fourth edge is taken. ``host_valid`` is low from the sixth rising ``core_clk``
edge after ``core_rst_n`` falls and stays low for at least three core cycles after it rises, and every port takes a
frame whose start beat comes 40 ns or more after ``core_rst_n`` rises, and an earlier one may be taken, dropped
without a count, or dropped by rule 1. An APB access that starts in the first three ``pclk`` cycles after
``presetn`` rises is held with ``pready`` low up to the second rising ``pclk`` edge after ``presetn`` rises, and
then completes normally. Resets may be asserted together in any order; each domain then behaves as if it alone had
been reset, and the later release decides when traffic resumes.

Port partition ``rxb_port``
===========================

The partition is placed four times. Every port crosses the boundary in one cycle. Each is flop to flop with the
top, except ``cell_stage_free``, which the top drives from its retire logic.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - core reset, already synchronized by the top
   * - ``rx_clk``
     - in
     - 1
     -
     - the port's rx clock
   * - ``rx_rst_n``
     - in
     - 1
     - async
     - the port's rx reset, raw from the pin
   * - ``mac_valid``, ``mac_start``, ``mac_end``, ``mac_bytes[5:0]``, ``mac_error``, ``mac_data[255:0]``
     - in
     -
     - ``rx_clk``
     - the MAC stream, as at the top
   * - ``cell_valid``
     - out
     - 1
     - ``core_clk``
     - one cycle for each cell handed to the top
   * - ``cell_ptr``
     - out
     - 10
     - ``core_clk``
     - the cell's pointer
   * - ``cell_data``
     - out
     - 512
     - ``core_clk``
     - the cell's bytes, byte i in bits 8i+7 to 8i
   * - ``cell_first``, ``cell_last``
     - out
     - 1 each
     - ``core_clk``
     - first and last cell of the frame
   * - ``cell_bytes``
     - out
     - 7
     - ``core_clk``
     - bytes held, 64 on every cell but the last, 0 to 64 on the last
   * - ``cell_status``
     - out
     - 3
     - ``core_clk``
     - the frame's status on the last cell, 0 on others
   * - ``cell_stage_free``
     - in
     - 1
     - ``core_clk``
     - one cycle for each staging register released by the top
   * - ``cell_desc_free``
     - in
     - 1
     - ``core_clk``
     - one cycle for each descriptor released by the top
   * - ``fp_valid``, ``fp_ptr[9:0]``
     - in
     - 1, 10
     - ``core_clk``
     - one free pointer for the cache
   * - ``cfg_enable``
     - in
     - 1
     - ``core_clk``
     - port enable
   * - ``cfg_max_len``
     - in
     - 14
     - ``core_clk``
     - ``MAX_LEN``
   * - ``stat_stored``, ``stat_aborted``, ``stat_drop_short``, ``stat_drop_nobuf``, ``stat_overflow``,
       ``stat_crc_err``, ``stat_oversize``
     - out
     - 1 each
     - ``core_clk``
     - one cycle for each event of counters 0 to 5 and 7
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     -
     - chain 0 on ``core_clk``, chain 1 on ``rx_clk``

Flow control across the boundary uses credits. After a core reset the partition holds two staging credits and 32
descriptor credits. Each cell takes a staging credit and each first cell a descriptor credit, and each
``cell_stage_free`` or ``cell_desc_free`` pulse gives one back. The top counts the cache's occupancy from the
pointers it sent and the cells it received, and never sends a ninth pointer. ``cell_stage_free``,
``cell_desc_free`` and ``fp_valid`` may all be high in one cycle. ``cfg_enable`` and ``cfg_max_len`` are read at the
frame starts only.
