==========================
Filigree-RXB design plan
==========================

Filigree-RXB is the receive store of a 4x100GbE NIC. Each MAC port streams 256-bit beats on its own rx clock. The
block checks each frame's length and CRC, moves the beats into the core clock, packs them into 64-byte cells and
writes the cells into a shared 64 KB buffer. A frame is kept as a linked chain of cells. The host side reads cells
out cut-through, one 512-bit beat a cycle, tagged with the port, and the last beat of each frame carries the frame's
status. Per port, frames reach the host in arrival order.

The design is built on ASAP7 for a 1.125 GHz core clock (888.8 ps). It has two levels: the port partition
``rxb_port``, hardened once and placed four times, and the top ``rxb_top``, which holds the four partitions, the
shared buffer and all 24 SRAM macros. What is seen at the ports and registers is specified in the Filigree-RXB
interface specification. This document explains how the block works inside and derives its sizes and margins.

Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
   * - port partition
     - ``rxb_port``
     - ``u_port0`` to ``u_port3``
   * - top, with the SRAM macros
     - ``rxb_top``
     -

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - ``core_clk``
     - 888.8 ps
     - NIC PLL, west edge
     - everything after the rx FIFOs
   * - ``rx_clk0`` to ``rx_clk3`` (``rx_clk`` in the partition)
     - 2,560 ps
     - PCS of port k, south edge under partition k
     - MAC input, checks, CRC, FIFO write side
   * - ``pclk``
     - 10 ns
     - APB, west edge
     - APB slave and register file

All clocks are asynchronous to each other. The modes are ``func`` and ``shift`` (scan shift, every clock at 100 MHz).
Scan capture is not a separate mode.

Resets are ``core_rst_n``, ``rx_rst_n0`` to ``rx_rst_n3`` (``rx_rst_n`` in the partition) and ``presetn``, all active
low. Each is asserted asynchronously and released through a ``reset_sync`` in its own domain. Register flops use a
synchronous reset from the synchronized reset, because no ASAP7 scan flop has an asynchronous one. Only the
``reset_sync`` flops have an asynchronous clear, and they are kept off the scan chains. In test mode each
``reset_sync`` passes its raw input through, so the testers control every reset directly.

Normal operation
================

A frame enters a partition as a stream of beats. ``port_rx_in`` registers the MAC pins. ``port_check`` and
``port_crc`` share the next stage: they track the frame, count its bytes, flag a runt and compute the CRC-32 over the
whole frame, FCS included, so that the verdict is known on the end beat. The beat and its verdict are written into
``port_rx_fifo`` one stage later. The FIFO is 16 entries deep (derived below) and crosses into ``core_clk`` with Gray
pointers.

On the core side ``port_cell_builder`` reads the FIFO straight into its cell register, which is also the partition's
output register. Two beats make one cell. The builder takes a pointer from ``port_fp_cache`` for each cell and
hands the cell to the top (``cell_*``). A cell carries its pointer, 512 data bits, ``first`` and ``last`` flags, the
number of bytes it holds and, on the last cell, the frame's status.

At the top, ``top_cell_stage`` keeps two staging registers per port. ``top_bank_sched`` writes the words of each
staged cell into the banks as they come free. Once a cell is in the banks it is retired: a first cell writes its
frame's descriptor into the port's order queue, and every later cell appends itself to its frame's chain with one
link write. The reader, ``top_host_read``, picks one port a cycle, reads one whole cell from the banks and sends it
to ``top_host_out`` as one host beat. When a frame has been delivered, its whole chain is spliced onto the free list
with one link write, and the caches refill from there.

Partition units
===============

``port_rx_in``
   Registers ``mac_valid``, ``mac_start``, ``mac_end``, ``mac_bytes``, ``mac_error`` and ``mac_data`` on ``rx_clk``.
   The flops sit beside the south pins.

``port_check``
   Tracks whether a frame is open and counts its bytes. A frame of fewer than 64 bytes is a runt. A start inside an
   open frame closes the open frame with the protocol status and opens the new one. A beat without a frame open
   is dropped. The byte count and the oversize cut are applied later in the builder, because ``cfg_max_len`` is a
   core-clock setting and the builder already counts cells.

``port_crc``
   Computes CRC-32 (IEEE 802.3, reflected, initial value all ones) over 32 bytes a beat, with a partial last beat of
   1 to 32 bytes. The old CRC is advanced over the missing zero bytes in three steps (1 to 4 bytes, then 0, 4, 8 or
   12, then 0 or 16) by fixed matrices, and the beat's bytes, shifted to the top of the word, go through one 256 x
   32 XOR matrix. The frame passes when the CRC register over all bytes, FCS included, equals the residue
   0xDEBB20E3. The verdict rides on the end beat.

``port_rx_fifo``
   A flop FIFO of 16 entries of 269 bits (data 256, bytes 6, start, end, status 3, runt, close). The write side is
   on ``rx_clk`` and the read side on ``core_clk``. Each entry's storage has its own clock gate, opened by that
   entry's write. Pointers are Gray coded and cross through ``sync_2ff``. The MAC has no ready, so a beat that finds
   the FIFO full sets a sticky overflow flag. The frame in progress is then closed as soon as one entry is free,
   with a closing beat (end and close set, 0 bytes, the overflow status), and beats are dropped up to the next
   start. A start beat that arrives just as the FIFO frees carries the close of the old frame with it (start and
   close set).

   A reset of either side flushes both sides, and each side holds its pointer at zero while it is flushed. The rx
   side is flushed while its own reset is active (``reset_sync`` and one more flop, so beats in the first three rx
   cycles after release are ignored) or while it sees the core reset through a ``sync_2ff`` on ``rx_clk``. The core
   side is flushed while the core reset is active, while it sees the rx reset through a ``sync_2ff`` on
   ``core_clk``, and for eight more core cycles after both are gone. Counting one extra edge of metastability in
   every synchronizer, a 12 ns core reset has the write pointer at zero by 11.1 ns and across to the core side by
   13.8 ns, while the core side stays flushed until at least 20.0 ns. A 12 ns rx reset has the write pointer at zero
   by 5.1 ns, the read pointer at zero by 6.1 ns and back on the rx side by 13.8 ns, and the rx side leaves reset
   no earlier than 17.1 ns. With both resets, each side stays flushed while either is seen, so the later release
   decides.

``port_cell_builder``
   Packs two beats into one cell and decides the fate of each frame. The rules are given in full in the interface
   specification (drops, cuts and aborts). It keeps one pointer of the cache in reserve while a frame is open, so a
   frame cut by an rx reset, an overflow or a lack of pointers can always be closed with a last cell.

``port_fp_cache``
   Eight free pointers, refilled by the top one at a time over ``fp_valid`` and ``fp_ptr``. The top counts the
   cache's occupancy itself from the pointers it sent and the cells it received, so the cache needs no level output.

The partition's outputs are all driven by flops and its inputs all land on flops. Every port but one is flop to
flop with the top, so its budget is one wire and a buffer each way; the top drives ``cell_stage_free`` from logic
(Partition port budgets).

Top units
=========

``top_reset``
   Synchronizes ``core_rst_n`` and ``presetn`` and pipelines the core reset into the partitions and the top's units.
   The rx resets go to the partitions as they are, and each partition synchronizes its own.

``top_cell_stage``
   Two staging registers per port. A staged cell is written word by word as banks come free, and only the words
   that hold bytes are written (a 65-byte frame's second cell is one word). Each port retires its cells strictly in
   order, and a staging register is released, with a ``cell_stage_free`` pulse to the partition, in the cycle its
   cell retires. The builder spends a credit in the cycle it arrives, so one staging register carries a cell every
   four cycles when its words are written at once.

``top_bank_sched``
   Grants, each cycle, at most one cell read (the banks of the words that the cell holds) and one word write in
   each bank that is not read. Reads have priority, but a word that has waited ``W`` cycles blocks the read that
   conflicts with it.

``top_write_xbar``, ``top_bank``, ``top_read_xbar``
   Distributed AND-OR buses. Each bank has one 128-bit write bus that passes the four ports' staging registers, and
   each staging register puts word (b - s) mod N on the bus of bank b when granted. Each host lane has one 128-bit
   read bus that passes the N banks, and bank b drives lane (b - s) mod N of the cell being read. Any vertical cut
   then carries 1,024 write and 512 read wires.

   The buses are built from taps (``bus_tap``, one AND-OR cell a bit: the bus passes and two sources join it) and
   joins (``bus_join``), which synthesis keeps as separate cells so that the placer can lay each bus along its
   sources. Bank b's write bus starts at both ends of the port row and runs to its home port, b x 4 / N, the
   partition under the bank, where the two halves meet at the home port's tap; with two sources a port, a bus has
   at most five cells in series. Bit i of the read buses leaves above its home bank, i x N / 128. The banks on each
   side of home are gathered by a tree that first joins neighbouring banks, so the read path has at most five cells
   in series while each cut between banks still carries each lane bit about once. Left to itself, synthesis merged
   the eight sources of every write-bus bit into one gate, which drew the eight staging registers of that bit into
   one spot in the middle of the die (run record "Top floorplan from the data flow: bus taps, guides and the clock
   trunk").

``top_link``
   The link memory in two copies, the link write queue, the free list with its pop loop, and the chain-follow read
   port used by the reader.

``top_order_q``
   The descriptor queue of one port, one ``rf_32x46`` each, with a bypass of the newest descriptor.

``top_host_read``
   Chooses a port each cycle, round robin over ports with a readable cell, and follows its chain.

``top_host_out``
   The host output register and three skid registers, gated by ``host_ready``.

``top_apb``
   APB3 slave and register file on ``pclk``, the event counters in the core domain, and the handshakes between them.

Memories
========

.. list-table::
   :header-rows: 1

   * - memory
     - wrapper
     - macros
     - organisation
   * - cell buffer
     - ``sram_256x128``
     - 2N x fakeram_256x128 (16 at N = 8)
     - N banks of 512 x 128 bits, one access a bank a cycle
   * - link memory
     - ``rf_128x64``
     - 4 x fakeregfile_128x64
     - two copies of 1,024 x 16 bits, each copy two macros of 512 entries, four entries a word, written by mask
   * - order queues
     - ``rf_32x46``
     - 4 x fakeregfile_32x46
     - 32 descriptors a port

The kit ships no usable model of the register files, so each wrapper's macro has a behavioural model of the
project's own in ``rtl/macro/``. The models follow the Liberty views' pins. Read-during-write behaviour:

- ``fakeram_256x128`` is single-port. A write returns the old content on ``rd_out`` (read before write).
- ``fakeregfile_128x64`` and ``fakeregfile_32x46`` have a registered read address. A read of the entry that is written
  at the same edge returns the old content. The design never depends on it: the link memory forwards the write by
  compare, and the order queue bypasses its newest descriptor. The order queue keeps its two newest descriptors in
  registers and writes its macro from flops a cycle after retirement. The link macros take every write from flops one
  edge after it is issued, so both link reads forward the write issued at their edge and the write the macros take at
  it, the newer first.

**Cell placement.** Pointer p (10 bits) has row group q = p div N and start bank s = (p mod N + h(q)) mod N, with
h(q) = q ^ (q >> 1) ^ (q >> 3). At eight banks the sum is an XOR, s = p[2:0] ^ h8(q)[2:0] with q = p[9:3] and
h8(q) = q ^ (q >> 1) ^ (q >> 2) ^ (q >> 3) ^ (q >> 5), so that bit k of s is the XOR of five or six pointer bits
(s0 = p0 ^ p3 ^ p4 ^ p5 ^ p6 ^ p8, s1 = p1 ^ p4 ^ p5 ^ p6 ^ p7 ^ p9, s2 = p2 ^ p5 ^ p6 ^ p7 ^ p8). Word k (0 to 3)
of the cell sits in bank (s + k) mod N at row 4q + k. Because h depends on q alone, s takes every start bank once as
p mod N runs through its values for a fixed q, so this is a bijection and no two cells share a bank row. The
capacity is min(1,024, 128N) cells.

The row group is scrambled into the start bank because the orders in which pointers come back through the free list
hand each port pointers a few fixed distances apart, and those cells must not line up on the same banks. The fresh
counter deals pointers round robin over four caches, so with s = p mod N a port would get pointers 4 apart, whose
cells start in only two banks. Long frames then reorder the free list: each frame's chain holds a regular subset of
the pointers that were free while it arrived, and the chains go back onto the list whole. After 9,600-byte frames on
four ports a port's consecutive pointers are mostly 4, 16 or 64 apart, after two ports multiples of 8, and after three
ports multiples of 9 (9, 27, 36, 54, 81 and 108). A start bank that steps with the row group puts such pointers on
one bank, and p mod N + q is congruent to p modulo N - 1, which at nine banks lines up every multiple of 8 and at ten
every multiple of 9. The XOR of the octal digits used at eight banks before did the same for pointers 9, 36 and 63
apart (35% of pairs against 12.5% for an even spread).

Among XOR forms, h8 above has the smallest largest share of pointer pairs with one start bank over distances 1 to
255 (0.31, against 0.44 for the XOR of octal digits). Forms with three row-group terms keep one XOR level less, but
their losses in the cycle model after long frames on some ports changed from form to form, so the five-term form was
taken. XOR rather than a sum keeps the start bank off a carry chain, because it lies on the staging load from the
partition's ``cell_ptr`` and on the reader's request after the chain follow, where a four-term sum cost about 60 ps at
placement (release run 7). The cycle model after 9,600-byte frames on every set of ports, and the bench runs after
long frames on two and three ports, are lossless at 8 to 10 banks with these start banks (run records "Cycle model
of the bank schedule" and "Lossless sizes after long frames on some ports"). At 9 and 10 banks the division by N and the
reduction modulo N take well over a cycle when mapped alone (design review L5), so those counts are lossless in
function only. They would need the start bank computed where the pointer is issued and carried with it.

**Link entry.** Entry p holds 16 bits: the pointer of the cell after p in its frame (10 bits), that next cell's
``last`` flag, the frame's ``poison`` flag, and four spare bits written as zero.

**Descriptor.** One order-queue entry (46 bits): head pointer (10), tail pointer (10), tail bytes (7), status (3),
closed (1), frame length in bytes (14) and one spare bit. The first cell writes the head fields, and the last cell
writes the rest by mask.

Frame chains and the free list
==============================

A frame is a chain of cells. Its descriptor holds the first cell's pointer, written when that cell retires, and is
written again when the last cell retires, with the tail pointer, tail bytes, length and status. A later cell joins
the frame with one link write, link[previous] = {pointer, last, poison}, so a one-cell frame costs no link write.

The reader may move past cell p only when link[p] has been written, which it knows by comparing p with the port's
last appended register. Writing a first cell's descriptor also loads that pointer into the port's last appended
register, so a stale link entry of a reused first cell is never followed.

**In-order retirement.** A port retires its two staging registers strictly in order. A first cell retires, and loads
the last appended register, only after the port's earlier append has been written to both link copies. Without
this rule a new frame's first cell B0 could load last appended = B0 while the previous frame's last append A0 -> A1
still waits in the queue. The reader at A0 would see A0 != B0 and follow A0's stale entry, and the late write would
then move last appended back to A1.

**Link writes.** All link writes (appends and splices) go through one queue in ``top_link`` that issues one write a
cycle to both copies. The queue has one entry per port and a splice FIFO of four entries. Appends go first, round
robin over the ports, and a splice issues in any cycle with no append. A port's last appended register moves only
when its append has been written. The staging register stays occupied until its append is queued.

**Freeing.** A cell is freed only when its whole frame has been delivered, or when the frame is dropped at the head
of its queue as already aborted. The frame's chain, head to tail, is then spliced onto the free-list tail with one
link write, link[free tail] = head, and the free tail moves to the chain's tail when that write issues. No pointer
goes straight back to a cache. Every pointer therefore passes through the free list in first-in first-out order,
and the start bank above keeps the cells in flight mixed over the orders that traffic leaves there. A design that
returns freed pointers straight to the caches keeps circulating one set of about 40 pointers; after a host stall
that set can hold 30 pointers that start in banks 0 to 3, and bank 3 then needs 1.04 accesses a cycle.

The free list keeps the order it is given and does not repair a skewed one. The cycle model shows that a free
list whose first 512 entries all start in banks 0 to 3 loses frames for as long as it runs. Such a list is built
by hand in the model; the orders that traffic leaves, among them those after 9,600-byte frames, are lossless.

**Pops.** Pointers are handed out by a fresh-pointer counter (0 up to the capacity) until it is spent, and after
that by popping the free-list head, one a cycle, round robin over the caches that are not full. A pop reads
link[head] on copy A. A pop of the tail cell (the list holds one cell) is blocked while a splice is queued, because
the splice will write link[tail], and that cell would by then belong to a port. With the list empty, a splice
issuing sets head and tail to the chain and needs no link write.

**Link write load.** Every cell costs one link write: a first cell costs one splice when its frame is freed, and a
later cell one append. The load is therefore the cell rate, at most 0.926 writes a cycle (four ports of back-to-back
65-byte frames) and 0.694 for 64-byte frames. Pops follow the same rate.

**The two single-cycle loops.** Free-list pop on copy A: head register, link read, one AND-OR of lane, half and the
forwarded writes, head register and read address. Chain follow on copy B has the same shape. Both copies take every
write, from flops one edge after it issues. Both loops compare the read address with the write issued at the read
edge and with the write the macros take at that edge, the newer first, whatever the macro returns for a read during
a write. The last appended register and the free-list tail move when their write issues, so the issued forward
supplies the link in the next cycle.

Bank schedule and budget
========================

A read takes all the words of one cell in one cycle, so the host gets a whole cell a beat. Writes go word by word
into the remaining banks, so a staged cell can take several cycles. A full cell needs 8 bank accesses (4 write, 4
read), so the sustained rate is N/8 full cells a cycle: 512 bits a cycle at N = 8 and 384 at N = 6.

Back-to-back 64-byte frames on four ports give 4 x 100 Gb/s / 512 bits / 1.125 GHz = 0.694 cells a cycle, or 5.6 of
the 8 bank accesses a cycle (69%). A 65-byte frame is 5 + 5 word accesses, so four ports of them take 4.6 of 8, and
the host needs 0.926 of its 1.0 beats a cycle. W, the rx FIFO depth and the lossless frame sizes come from the cycle
model of ``top_bank_sched`` (``model/bank_sched``), whose record is in ``runs/``.

The model sets W to 7. W is chosen over runs that start after 9,600-byte, 1,518-byte or 64-byte traffic as well as
from reset, because after long frames more words wait their full W. Every length is then lossless for W of 6 and
more at eight banks, 5 to 9 at nine and 6 and more at ten, and 7 lies in all three windows. Below the window reads
starve, because writes take banks that a waiting read needs, the host falls behind and the order queues fill. Above
it, at nine banks, writes starve during 9,600-byte frames and the rx FIFO fills. The FIFO peaks at 10 entries (mixed
lengths at eight banks, 81 to 96-byte frames after 9,600-byte ones at ten), of which about 4 are the round trip
through the synchronizers, so 16 entries leave 6 in hand. Six and seven banks lose frames of 81 to 96 bytes, whose
second cell holds two words and which need 5.56 bank accesses a cycle at the host rate of 0.926 beats, so
``NUM_BANKS`` is 8 to 10.

The cycle model is timed from the RTL cycle for cycle: the staging credit loop of four cycles, retirement in the
cycle after the last grant, and the host registers' space counted at the read grant with four beats in flight (see
Bank schedule rule).

Latency
=======

The cut-through latency limit is three rx cycles plus twelve core cycles, 18.35 ns, first beat in to first beat out
with no contention. The builder needs two beats for a cell, so the second beat's rx cycle counts too. Counting from
the MAC's launch edge of the first beat, the second beat is in the FIFO 4 x 2.56 = 10.24 ns later. That leaves 8.11 ns,
or 9.1 core cycles, for the core side, and the first core edge after the FIFO write comes up to one core cycle late.

.. list-table::
   :header-rows: 1

   * - core edge
     - step
   * - 1
     - first synchronizer flop of the write pointer (0 to 888.8 ps after the FIFO write)
   * - 2
     - second synchronizer flop
   * - 3
     - FIFO entry read straight into the builder's cell register, the partition's output flop
   * - 4
     - top staging register, loaded rotated by the cell's start bank
   * - 5
     - bank writes granted from the staging register are registered
   * - 6
     - bank write of all four words; in the same cycle the descriptor bypass and the reader's choice see the cell
   * - 7
     - bank read
   * - 8
     - host output register

The worst case is 10.24 + 0.889 + 7 x 0.8888 = 17.35 ns to the host output register, which leaves 1.0 ns, one core
cycle, for contention. The reader's choice overlaps the write grant. When no other port is readable, an idle port
whose oldest staging register holds a first cell is started from that register between edges 4 and 5, and its
request is marked early. The schedule grants it in the cycle in which the cell retires, which is the cycle of the
bank write, so the read grant is registered at edge 6 and the bank read follows at edge 7. A frame taken from the
order queue needs one more cycle from choice to bank read, which matters only under contention. The bench measures
to the core edge at which the host takes the beat, one edge after the output register loads, and from the MAC's
launch edge, so its figure is the plan's plus one cycle at most.

The write grant costs one cycle of latency (edge 5). Without it the placed top missed by 382 ps on the path from
the staging state through the grant logic, a broadcast of the selects and a 32-term write bus to the SRAM data pins
(run record "Placement of both levels, first runs").

Timing plan
===========

.. list-table::
   :header-rows: 1

   * - path
     - budget at SS, 888.8 ps, 27 ps uncertainty, 5% OCV
   * - free-list pop and chain follow
     - macro clock-to-output 218 ps x 1.10 (typical-only view), one AND-OR of lane, half and the two forwarded
       writes with registered selects, read-address setup 50 ps x 1.10
   * - bank read, read crossbar, host register
     - 218 ps macro, one AND-OR over the 2N macro outputs per lane bit with one-hot registered selects, up to 350
       um of wire to the north edge, then the host register's AND-OR and its kept select
   * - ``host_ready`` at 445 ps to the output register
     - about 400 ps for one gate, a buffer tree and the kept select before each data flop
   * - staging register, write bus, bank inputs
     - word select and AND-OR along the bank's write bus, up to 400 um, less the macro offset
   * - host outputs at 490 ps
     - output flops beside the north pins
   * - MAC inputs at 1,150 ps of 2,560
     - input flops beside the south pins

Every SRAM input needs 50 ps x 1.10 + 8 ps = 63 ps of hold. All 24 macros are clocked early by a scheduled offset,
sized so that hold at FF is met at the macro inputs. The offset is clock-buffer delay and shrinks to about 0.55 of
its SS value at FF, so it starts at 110 ps at SS. The bank read path gains the same amount and the write path into
the banks keeps about 580 ps. The insertion budget for ``core_clk`` is 600 ps to every sink. It was first split as
350 ps from the port to a partition's clock pin, 200 ps inside the partition and 50 ps in hand. The partition's own
tree takes 104 to 112 ps at SS, and the top's register tree puts the mean register arrival above 500 ps (Clock
trees), so the top's branch to a partition takes what the partition leaves of its 200 ps. The budget that is checked
is therefore that every partition flop arrives within 550 ps of the port in the flat design, which keeps the 50 ps
in hand. ``rx_clk`` has 350 ps in all. The port registers of the top and of the partition stay at the mean arrival.

Clock trees
===========

Each level's register trees are built by the tool's tree builder from the placed design, with LVT buffers
(BUFx4 to BUFx16f) in clusters of up to 16 sinks within 25 um, and with the clock wires estimated on M5. The
partition's ``core_clk`` and ``rx_clk`` trees are plain trees. The FIFO's 16 entry clock gates sit on ``rx_clk``,
so the builder balances their branches against the ungated flops with delay buffers of its own.

At the top the register tree serves only the top's own flops and clock gates. The 32 SRAM clock pins and the four
partitions' ``core_clk`` pins are taken off ``core_clk`` before the tree is built, and ``flow/clock_branches.tcl``
gives them scheduled branches instead. A branch root beside the clock pin feeds one trunk of BUFx24 buffers, one
every 100 um, that runs east along the partitions' north edges. The clock pin comes in on the west edge at that
height, beside the west end of the staging band, which holds most of the registers. Each group (a bank's two
macros, the four link macros, the four order queues, each partition) has a leaf buffer at its pins that taps the
nearest trunk node by a vertical spur, with a chain of delay buffers in front of the leaf. The trunk nodes between
the first and the last drive their spurs through a tap buffer, so that each trunk buffer carries the trunk wire
and one buffer input instead of up to three spurs of 50 um, and the link and order leaves drive one buffer beside
each of their macros, which stand up to 63 um apart in the west column. Each group must lead the mean arrival of
the top's registers by its planned offset.

The branches are tuned twice. The tree stage tunes them on estimated wires (M5 resistance), and a tuning stage
tunes them again on a global route of the tree, by adding or removing delay buffers. One delay buffer moves a group
by about 16 ps, so this tuning moves only a group that is more than 8 ps off. The global-route stage then routes
the edited tree afresh, in a session of its own, and sizes each leaf on that route. An incremental route after
the edits is not used to measure: it read every clock arrival up to 30 ps away from a fresh route of the same
database (release runs 1 and 2). A fresh global route reads each group's lead within about 5 ps of extraction
(release run 7: -2.4 to +4.1 ps a group, run record "Release run 7"), so the tuning and the leaf sizing aim each
group at its plan itself. The tree stage keeps the plan too, since there the far groups set the delay ahead of the
register tree.

Every ``core_clk`` net above the register leaves (the trunk, the spurs, the delay chains, the leaves of the
scheduled groups and the register tree down to its leaf buffers, 266 nets on release run 5) is routed with a
non-default rule of twice the minimum spacing on M4 to M7. On minimum spacing, coupling to signal wires was more
than half of such a net's capacitance, and a reroute of the signals alone moved the groups on kept clock wires:
in release run 5's third round, which edited no clock, the tap net of banks 4 and 5 went from 11.6 fF to ground
and 16.0 fF of coupling to 14.0 and 7.4 fF, and the two banks came out 18.1 and 15.9 ps from plan. The leaf nets of
the register tree keep the default rule, because there are 565 of them in the staging band. On the
earlier floorplan, whose staging band had almost no east-west track left, the router moved trunk segments around
the band and the far groups came up to 300 ps after plan; with the bus taps every group stays within 8.1 ps of
plan on routed wires (``top_grt_14``). Trunks through the bank band (detoured by up to 300 ps), through
the strip under the partitions (spurs of 120 um, 88 ps a trunk stage) and with a buffer every 50 um (188.9 ps
later at the far groups) were tried and dropped.

**Latency budget.** Every sink must see ``core_clk`` within 600 ps of the port at SS, with the registers within
100 ps of each other apart from the schedule. The budget below is taken from the routed top and the trees of
``top_grt_14`` and ``top_tree_19``; the register tree sets the mean and the far bank sets the delay in front of it.

.. list-table::
   :header-rows: 1

   * - stage
     - at SS
     - seen
   * - port to the tree and branch roots
     - 40 ps
     - 39.8 ps to the pin's first buffer (``top_final_1``)
   * - register tree, root to leaf pins, mean
     - 360 ps
     - 400 ps mean arrival with no delay in front (``top_tree_18`` and ``_19``)
   * - delay in front of the register tree
     - 120 ps at most
     - 7 buffers, 122 ps (``top_tree_19``)
   * - registers about their mean
     - +-50 ps
     - the leaves more than 30 ps late are moved (5 of 341 in ``top_tree_19``)
   * - trunk to the far bank, five stages of 100 um, and its leaf
     - 300 ps
     - far groups 100.5 ps after plan before the delay, so about 390 ps on estimated wires
   * - partition pin to its flops
     - the partition's own 91 ps
     - 85.8 to 90.1 ps lead on routed wires (``top_grt_14``)

So the mean register arrival is about 520 ps after the tree, 561 ps on the global-route estimate and 516 ps
extracted, and the latest register has about 50 ps in hand under 600 ps (550.2 ps on ``top_final_5``). The
partition pins sit at the mean less 91 ps, 417 to 426 ps extracted, over the 350 ps share that the first plan
gave the top. The partition's own tree takes at most 112 ps of its 200 ps, so its latest flop arrives by 526 ps,
inside the 550 ps that the Timing plan checks.

The tree builder places its branch points by the sinks' geometry alone. Where one lands north of the bank band and
feeds a leaf south of it, that leaf's registers arrive up to 95 ps late. The tree stage therefore moves such a leaf
(more than 30 ps after the mean) onto one of the ten nearest tree buffers. All late leaves try a candidate in the
same round, so the top is timed once a round, and a tree buffer takes at most two moved leaves.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - planned lead at SS
     - reason
   * - ``bank0`` .. ``bank7``
     - ``clk`` of the bank's two macros
     - 110 ps
     - hold at FF on every macro input, see Timing plan
   * - ``link``, ``order``
     - ``rclk`` and ``wclk`` of the four link and four order-queue macros
     - 110 ps
     - the same
   * - ``u_port0`` .. ``u_port3``
     - the partition's ``core_clk``
     - the partition's own mean insertion at SS
     - the partition's flops then arrive with the top's, so port paths see no skew

The far groups set the pace. Where even they arrive after their plan, the script delays the register tree at its
root by the shortfall and 25 ps more, because extracted wires put the far banks about that much further behind
than the estimate does (release run 3: banks 6 and 7 22.0 and 22.7 ps short with empty chains), and only a group
with delay buffers left in its chain can be moved earlier by the later tuning. It then slows each nearer group with delay buffers in front of its leaf until it is within 5 ps
of its plan, and sizes each leaf to centre it. The achieved leads are in the
clock schedule document.

**Corrections on extracted wires.** Each group's spur leaves the east trunk, one net of about 375 um on M6 and M7
with six loads, and its wire to the group's first delay buffer is most of the branch delay. A fresh global route
chooses that wire's layers and detours anew, so two routes of nearly the same database have put a group up to
30 ps apart (release run 10). The routed top therefore gets a trim before its Vt swaps (``flow/clock_trim.tcl``).
It reads the extracted parasitics and, for each group more than 3 ps off plan, swaps the group's delay buffers and
then its leaf one Vt flavour at a time (LVT to SLVT to make the branch faster, LVT to RVT to make it slower),
keeping each swap only if it brings the group nearer its plan. A swap keeps the footprint and the pins, so every
wire stays, and one delay buffer moves its group by about 2 to 3 ps at SS (a leaf by 3 to 9 ps). Three ECO rounds
(``flow/eco_route.tcl``) can measure the clock on the extracted parasitics of the round before and edit it by whole
buffers. They are outside the default build (``make TOP_ECO_ROUNDS=3`` runs them), because each round routes the
whole die again, and on release run 7 that took about 40 minutes an iteration. A round edits the clock as follows:

- a group whose pins spread more than 10 ps gets one buffer a macro beside its clock pins, fed from its leaf;
- a group off its plan by more than half a delay buffer gains or loses delay buffers in front of its leaf, by the
  delay of one buffer read off its own chain (16.5 to 18.6 ps at SS);
- a register leaf more than 40 ps before the mean gets delay buffers, and one more than 40 ps after it moves to
  the tree buffer within 150 um on which it is predicted to land nearest the mean. The prediction joins the new
  wire to the buffer's net at its pin nearest the leaf, takes that pin's measured arrival, adds the wire's Elmore
  delay on M5 and the buffer's slowdown by its drive resistance at SS (read from its Liberty table) times the wire
  and pin it gains, and keeps the leaf's own delay from its input pin on. A buffer takes at most two moved leaves
  a round and slows by at most 5 ps (a third of the 15 ps path tolerance), since everything it already drives
  slows with it. Release run 4 had left the load out: its moves were predicted within 12 ps of the mean and came
  out up to 67 ps late, and the leaves of a buffer that had taken a leaf 110 um away came out 43 to 50 ps late;
- a register leaf between 15 and 40 ps from the mean is moved the same way when its offset costs a failing path
  its slack (a late leaf that launches one, an early leaf that captures one), as far as the paths on its other
  side keep 10 ps of setup slack and hold slack for 0.6 of the move;
- a register clock pin with an edge slower than 55 ps at SS gets a buffer beside it, because the limit is 60 ps at
  TT and 81.6 ps at SS read 74.3 ps at TT.

The first round edits the clock alone and reroutes only the nets whose pins changed. Its route keeps about 100
violations, because the router will not move the old wires that the new ones run into, so it serves only to
measure. The second and third rounds measure again, repair slew, setup and hold, and route every net again; the
second also corrects the clock that the first left, and the third only measures it. A clock net that a round edits
loses its extracted parasitics, and the round's repair then reads it with no wire at all (on release run 4's
round-2 database a leaf moved to clkbuf_3_5_0 read 101 ps earlier at its input than before the move), so the last
repair must see a clock that it has not edited: run 4's third round, which still moved leaves, ended its repair
at +2.0 ps of hold, and its extraction read -43.2 ps. Since no edit precedes its repair, the third round also
estimates every net from placement before it reads the extraction over them, so that the nets its repair creates
are estimated rather than read with no wire (release run 5's third round, on the bare view, put BUFx2 chains on
long wires, read +9.5 ps and was extracted at -214.2 ps). The third repairs with 25 ps of setup margin and 40% of slew margin, because
the changed nets are timed on global-route estimates, which came out optimistic against their extraction. A
round that routes every net again writes its edited database without the wires of its signal nets and routes it
in a session of its own from a fresh global route (``flow/eco_reroute.tcl``). The clock nets whose pins did not
change keep their wires, because a clock routed afresh moved by up to 27 ps between the round's measurement and
the next extraction (release run 4's second round). An incremental global route in the edit session instead
took over 90 min in release run 3's third round and had not ended. The repair at global route is routed again
from scratch in the same way (``flow/global_reroute.tcl``), because its incremental route ended with congestion in
release run 4 where the fresh route before the repair had none. A split group is retimed only in the round after
its split.

Scan
====

Every flop except the asynchronous ones of the reset synchronizers is a scan flop. ASAP7's plain flops map to
DFFHQN and its scan flops (SDFH) have only QN as well, so the flow swaps each DFFHQN for the SDFH of the same size
and Vt right after linking, by odb, because the tool's own scan replacement crashes on this kit. The chains are
stitched after global placement, in a serpentine by location, one clock a chain, so no lockup latch is needed.
Once the clock trees are built, ``flow/scan_reorder.tcl`` restitches each clock's flops leaf by leaf, nearest leaf
first, because a serpentine across the die links flops on different leaves almost every time. At FF those links
sit a few ps from their hold limit, and the partition's first tree with serpentine chains needed over 4,000 hold
buffers (the repair stopped at its buffer limit). Reordered, the partition's chains cross leaves 357 times and
498 endpoints needed hold repair, most of them the MAC and top inputs that the port budgets hold to a minimum
delay of 0.

.. list-table::
   :header-rows: 1

   * - level
     - chain
     - clock
     - flops (``top_place_20``)
   * - ``rxb_port``
     - 0
     - ``core_clk``
     - 730
   * - ``rxb_port``
     - 1
     - ``rx_clk``
     - 4,918
   * - ``rxb_top``
     - 2k
     - partition k's chain 0, then one retiming flop of the top
     - 731
   * - ``rxb_top``
     - 2k + 1
     - partition k's chain 1
     - 4,918
   * - ``rxb_top``
     - 8, 9, 10
     - ``core_clk``
     - 3,142 each
   * - ``rxb_top``
     - 11
     - ``pclk``
     - 85

Every SDFH inverts, so a chain of n flops returns the shifted data inverted n times. No chain ends on a
synchronizer's first stage.

Each partition's core chain ends at the top on one more scan flop, ``scan_retime_2k``, which the stitch places in
the row next to its ``scan_out`` pin at the west edge. The wire from partition 3's chain to its pin is about 350 um,
and in functional mode it missed the pin's budget of half a core period by 101.5 ps (``top_signoff_2``). With the
flop at the pin the long wire is a full period between registers. Stitching the partition chains into the top's
own chains would have changed the twelve chains of the interface specification and mixed the partitions' clocks
into the top's chains. No lockup latch is needed, because the partition's flops are clocked later than the
retiming flop, which adds to the shift hold margin. The rx chains keep their direct path, with over 300 ps of
slack at SS, and their clocks reach only their partitions.

The same wire on the way in missed the ``scan_in`` budget by 35.2 ps at partition 3 (``top_signoff_6``), so each
core chain also starts at the top on a flop by its ``scan_in`` pin, ``scan_entry_2k``, whose output alone drives the
partition's scan input. The entry flops are in the RTL, because the sign-off equivalence checks compare every input
of a partition, and a flop that the stitch added made the partitions' ``scan_in`` differ from the synthesized netlist
and the RTL (release run 5). Each holds its bit inverted behind an inverter on D, so that its QN drives the
partition pin directly. The stitch moves the flop and its inverter to the pin, removes the repeaters that global
placement left on both wires, and feeds SI from the port, so that in shift mode the flop inverts the bit once like
every other flop. A core chain at the top is then its partition's chain and two flops. In shift mode ``scan_en`` and ``test_mode`` are high and every clock runs at 100 MHz;
in functional mode both are low.

Floorplan
=========

**Partition.** The core is sized as the scan netlist's cell area over 0.58 at 1.2:1 (about 91 x 76 um for an
estimate of 4,000 um2), with routing on M1 to M5 and supply straps up to M5. The outline is set from the scan
netlist, because area only grows after scan insertion. The MAC pins and ``rx_clk`` are on the south edge; ``cell_*``,
``fp_*``, ``cfg_*``, ``stat_*`` and ``core_clk`` are on the north edge. Data flows south to north: input flops,
CRC, FIFO, builder.

**Top.** About 2:1, routing to M7, M8 and M9 for the supply grid only.

- South band: ``u_port0`` to ``u_port3``, west to east in MAC order, at most 12 um apart, each with its ``mac*``
  pins and rx clock under it. A top pin that only feeds a partition pin sits on the same M5 track straight under
  it. The partitions stand 10.8 um above the core's south edge, and that strip keeps its rows for the MAC input
  buffers and their hold buffers. The MAC launches at the top's pin, while the partition's input flops are
  clocked about 110 ps later at FF, so each of the 1,064 MAC nets needs about 110 ps of hold delay at the top.
  The rows beside the partitions are removed, because cells in the gaps pull wires across the partitions, where
  only M6 runs east-west.
- Staging band, above the partitions: each port's two staging registers stand over its own partition, where its
  cells arrive, with that port's write-bus taps beside them. The gates that serve only one port's registers (the
  word rotation and its start-bank adder) are held with them, at the middle of their loads. Each bank's home tap stands at the foot of its tile.
  Each staging register's clock gate has an enable cell of its own, held with it, which takes ``cell_valid`` straight
  from the partition. The port's slot logic stays free and is placed with the schedule in the middle of the die,
  and release run 5's enable ran there and back, 500 ps from the partition pin to the gate (-121.0 ps).
- Bank band: N bank tiles, each the bank's two macros mirrored so that their pin edges face a shared channel of at
  most 12 um; tiles back to back, bank 0 at the west. The macros are turned upside down (R180 and MX), so the
  address and clock pins face the staging band, the write data pins are above them and the read data pins face the
  host band. Banks 2k and 2k + 1 stand over partition k, their home port.
- West column of the bank band: the four link macros and four order-queue macros beside ``top_link``,
  ``top_host_read`` and ``top_apb``, near ``core_clk`` and the APB pins.
- Host band, at the north edge: the read buses' home taps, the host output and skid registers and the ``host_*``
  pins. Bit i of the four lanes leaves above its home bank i x N / 128, in bit slices of the four lanes (16 bits,
  64 pins, over each tile at N = 8), and the control pins stand in the gap between the two middle tiles.

Macro pins are on their west edge on M4, and macros block M1 to M4 only, so the crossbar buses can also run on M5
to M7 over the bank band, and the top's M6 and M7 pass over the partitions, which route on M1 to M5.

**Track budget.** The core is 461.9 x 241.9 um. The partitions take 74.0 um and the bank band 84.0 um over the
10.8 um strip; the staging band takes 0.7 of the 71.0 um left (49.7 um) and the host band the rest (21.3 um). A
horizontal cut between two ports crosses every write bus once, and a cut between two banks every read-bus bit
once. Tracks are counted at the layers' pitches (five signal tracks a 0.27 um row on M2, 0.048 um on M4, 0.064 um
on M6) before the router's reserve.

.. list-table::
   :header-rows: 1

   * - band
     - wires that cross a vertical cut
     - tracks, M2 + M4 + M6
     - over it
   * - staging band, 49.7 um
     - 1,024 write-bus wires, the staging and schedule control (about 300), and the cells' own wiring
     - 920 + 1,035 + 776 = 2,731
     - 1,156 M6 tracks over the partitions
   * - bank band, 84.0 um
     - the read buses between the macros and their home taps, and the bank controls
     - M6 only, 1,312
     -
   * - host band, 21.3 um
     - 512 read-bus wires and ``host_ready``'s tree (about 100)
     - 394 + 444 + 333 = 1,171
     - 1,312 M6 tracks over the bank band

At the first global route of this floorplan (``top_grt_diag_15``, the placed design
before the tree) the staging band uses at most 1,938 of its 2,731 tracks at any of eight cuts (71%; M2 86%, M4 62%,
M6 64%), the host band at most 557 of 1,171, and the router needs no overflow iterations. At the busiest cuts 6 to
13 of the staging band's 91 global-routing rows still fill their M4 tracks and 10 to 14 their M6 tracks, so the
band is near the limit of the 80% that the plan allows a row. The router leaves the M6 tracks over the partitions
free at this load, and they stand as spare.

The router's plain layer assignment keeps vias and congestion down and puts many long buses on M2, where a write-bus
wire of 200 um between two ports' taps costs about 250 ps against about 60 ps on M6. The top is therefore routed
with the router's resistance-aware assignment for the most critical tenth of its nets, clock nets among them, which
moved such wires up and took the setup miss before repair from -231.1 to -57.2 ps on the same tree (run record
"Resistance-aware layer assignment at global route"). M6 then carries about a third of its tracks' worth of wire.

Earlier floorplans are recorded in the four top global-route run records. The first overflowed because
the MAC input buffers stood in the gaps between partitions and the host pins were packed into the middle of the
north edge, which is why the floorplan now places those pins itself, removes the rows beside the partitions and
keeps a 10.8 um strip of rows under them for the MAC buffers. The top grows at 2:1 by a tenth over the width that
its macros need, and the extra width is shared out between the bank tiles. Up to ``grt_top_3`` the staging band's
rows were 80 to 110% full, because the synthesized write buses gathered each bit's eight staging registers in the
middle of the die; the taps and the placement guides above fixed that.

Size
====

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - largest parts
   * - ``rxb_port``
     - 24,000 cells
     - FIFO (about 4,300 flops at 16 deep), CRC, the 512-bit builder register
   * - ``rxb_top``
     - 16,000 cells of its own
     - write and read buses, staging (about 4,300 flops), host registers, repeaters on the buses

``NUM_BANKS`` (6 to 10, 8 planned) is the sizing parameter. Cells are counted at the first synthesis, and
``NUM_BANKS`` is then set to come nearest 112,000 placed cells in all, among the values that keep the workload
lossless. If no value reaches the size, the planned size is corrected from the count.

The first synthesis (run record "First synthesis and the choice of N") gave 18,556 cells for the partition and 54,890 for the top's own
logic, 129,114 in all. Only 8 to 10 banks are lossless, and the count grows with N, so ``NUM_BANKS`` is 8 and the
planned size is corrected to the counted one: about 18,600 cells a partition and 55,000 at the top at synthesis.
The top's excess over its estimate is the write bus, whose every bit was an AND-OR of 32 terms; storing each staged
cell rotated by its start bank (below) cuts that to 8 terms, and the size after that change is recorded in the same
run record.

Power
=====

Static IR drop is 3% a rail in all, shared as 2% at the top and 1% in the partition. At the typical corner's 0.7 V
the top's share is 14 mV on VDD and 14 mV on VSS, from the M9 pins to the supply pins of every instance, the
partitions' included. The SRAM loads are 4 mW a bank macro, 2 mW a link macro and 1 mW a queue macro, and the IR
check adds them to what each macro's Liberty view draws on the workload (3.3 mW a bank macro and 6.2 mW a register
file, nearly all of it internal power at every clock). A partition brings the 5.9 mW of its own run. On the first
routed top that gives 231 mW, or 330 mA a rail, of which 87% is in the 24 SRAM macros and the four partitions.

The grid is set by current density rather than by total current. A queue macro draws 10.3 mA through a 6.1 x 16.8 um
footprint (100 uA/um2), a link macro 11.7 mA (42 uA/um2) and a bank macro 10.4 mA (7.4 uA/um2), while the logic
bands draw about 1 uA/um2. Resistances are the kit's RC values: 0.463 ohm/square on M5, 0.380 on M6 and 0.401 on M7.
The kit gives M8 and M9 no value, and the drop analysis takes M7's for both. A cut is 17.2 ohm on V1 to V3, 11.8 on
V4 and V5, 8.2 on V6 and V7 and 6.3 on V8, and a long power cut counts as the cuts of its cut class (a
0.024 x 0.288 um V5 bar as eight). So an M5 strap of 0.12 um has 3.9 ohm/um, one of 0.408 um 1.1 ohm/um, M6 at
0.288 um 1.3, M7 at 0.544 um 0.74 and M8 or M9 at 1.6 um 0.25 ohm/um, against 70 and 46 ohm/um for the M1 and M2
rails.

**First routed top.** The drop was 12.9% on VDD and 11.9% on VSS (90 and 84 mV), worst at the order-queue macros. An
M9 stripe ran straight over the queue column, but the current reached it only where an M8 row crossed, every
43.2 um. Each queue macro had one 0.12 um M5 strap, so its 10 mA ran along its own M4 pins (7.5 mV), through 11
two-cut V4 vias (4.7 mV), along the strap (21 mV), along M6 to the M7 strap 4 um to the west (15 mV), along M7 for
up to 20 um to an M8 row (19 mV) and along M8 to an M9 stripe (14 mV). These shares are read from the solver's
currents along the path. The long M7 and M8 runs hurt the whole bank band: 29 mV at the bank macros and up to 60 mV
for the logic beside the west column. The partitions' M5 straps join the top's M6 at every crossing, and the
partitions saw 6.5 mV.

**Grid.** M8 and M9 carry the supply alone, so they are made dense at no cost to routing. M8 is 1.6 um wide at a
5.4 um pitch and M9 1.6 um at 10.8 um, so no M7 strap runs more than 2.7 um to an M8 row, and each of the 43 M9
stripes a net is a pin. The core's M7 stays at 21.6 um, because halving its pitch changed nothing once M8 was this
dense (0.88% either way). The register files get 0.408 um M5 straps in pairs 1.2 um apart, starting 1 um inside the
pin edge, and 0.416 um M7 straps over every other pair. The M7 straps take the current from each M6 crossing
straight up to M8, so a queue macro is fed by 44 V4 vias instead of 11, and by six M6-to-M7-to-M8 stacks right above
it. The V4 vias keep two cuts, because pdngen draws the M4 pad of a wider array over the whole 0.096 um pin, an even
multiple of the M4 width that the kit's deck rejects. A trial with the M5 pairs 2.4 um apart and no M7 over the
macros left the queue macros at 3.3%. The register-file grid has no halo, since pdngen cannot repair the narrow M7
channels that a halo leaves between the stacked queue macros. The bank macros keep their 0.12 um M5 straps at
5.4 um.

The core's M5 straps go from 5.4 to 2.7 um. A short row beside a macro is fed from one side only, and at 5.4 um a
BUFx16f clock leaf at the end of such a row, 2.7 um from its strap, dropped 19 mV (2.7%), 16 mV of it on the rails
and its one M2-to-M5 stack. M2, M4 and M6 get no strap area. The price is vertical tracks. M5 straps now take 17.5%
of the M5 tracks across the logic bands (1,681 of 9,624 at a cut across the core, 8.6% before), and the doubled
M2-to-M5 stacks put an M3 and an M4 landing pad every 2.7 um along each rail, about 1% more of the M4 track length.
M7 keeps its 6.7% of the tracks, plus 163 tracks over the register-file column, which leaves 207 of the column's 694
M7 tracks taken (9.0% of the M7 tracks across the core at that height).

.. list-table::
   :header-rows: 1

   * - band
     - load
     - straps over it
     - vias a net
     - drop, first routed top (VDD / VSS)
     - expected drop (VDD / VSS)
   * - queue macros (4)
     - 28.7 mW, 41 mA
     - M5 0.408 um in pairs at 1.2 um, and M7 0.416 um in pairs at 2.4 um
     - each macro: 44 V4 (88 cuts), 12 V5, 6 V6 and 6 V7 arrays
     - 90.1 / 83.6 mV
     - 6.0 / 7.2 mV
   * - link macros (4)
     - 32.7 mW, 47 mA
     - as the queue macros
     - each macro: 264 V4 (528 cuts), 42 V5, 21 V6 and 21 V7 arrays
     - 53.9 / 52.2 mV
     - 2.3 / 2.4 mV
   * - bank macros (16)
     - 116.2 mW, 166 mA
     - M5 0.12 um at 5.4 um, as before
     - V4 and V5 at every crossing
     - 29.1 / 28.8 mV
     - 4.7 / 5.1 mV
   * - partitions (4)
     - 23.4 mW, 33 mA
     - the partition's own M5 straps, crossed by the top's M6 0.288 um at 5.4 um
     - V5 at every crossing
     - 6.5 / 6.0 mV
     - 3.2 / 3.3 mV
   * - bank band logic
     - 9.8 mW, 14 mA
     - core grid: rails, M5 0.12 um at 2.7 um (17.5% of the tracks), M6 0.288 um at 5.4 um, M7 0.544 um at
       21.6 um (6.7%), M8 1.6 um at 5.4 um, M9 1.6 um at 10.8 um
     - over the core: 31,137 M2-to-M5 stacks, 6,261 V5, 1,096 V6, 1,080 V7 and 1,892 V8 arrays (16,216, 4,276,
       991, 132 and 66 before)
     - 59.7 / 53.7 mV
     - 5.7 / 5.6 mV
   * - staging band
     - 10.2 mW, 15 mA
     - core grid
     -
     - 25.5 / 21.6 mV
     - 2.3 / 2.3 mV
   * - host band
     - 8.6 mW, 12 mA
     - core grid
     -
     - 24.2 / 20.6 mV
     - 2.8 / 2.9 mV
   * - south strip
     - 1.6 mW, 2 mA
     - core grid
     -
     - 2.2 / 2.0 mV
     - 1.1 / 1.1 mV
   * - whole top
     - 231.2 mW, 330 mA
     -
     -
     - 12.87% / 11.94%
     - 0.85% / 1.03%

The expected figures are estimates: they come from the first routed top's placement with its grid rebuilt this way, under the same loads
and the same analysis as the IR check. The worst instance is then a queue macro on VSS at 7.2 mV, and the largest
remaining shares are the queue macros' own M4 pins and V4 vias (1.2 to 1.7 mV each), the banks' M6 runs to the M7
straps 21.6 um apart (2 to 3 mV) and the rails of the clock leaves at row ends. That leaves 6.8 mV for a new
placement. A clock leaf of BUFx16f strength that lands at the end of a short row next to a macro, 2.7 um from its
strap, can still take about 12 mV on the rails alone, so that case is the one to watch in the rebuilt top.

Bank schedule rule
==================

Reads and writes are granted one cycle ahead, from registered state only, so that only flops and AND-OR gates drive
the SRAM pins. Each staging register holds, in bank order, a mask of the banks that still owe a word and the word each
bank takes, both set at load from the start bank, and a registered flag for an age that has reached ``W``. The reader
puts its choices into a queue of two requests, one cycle ahead of the schedule.

1. In cycle c the schedule sees the request at the head of the reader's queue (start bank, row group, banks
   (s + k) mod N for k < n), every staging register's mask, age and start bank, its own copy of the beats held in the
   host registers, and the reads granted for c and c - 1.
2. The read is granted for c + 1 unless a staging register whose age has reached ``W`` has a pending word in one of
   its banks, or the held beats, the beat arriving, the read of cycle c and the new read would exceed four. A
   request marked early is granted only in or after the cycle in which its cell retires. A read of 0 words touches
   no bank.
3. Every bank that the read leaves free takes one pending word for c + 1: registers of age ``W`` first, then the
   others, round robin after the register it served last. The read enable and row, and the write enable, row and
   one-hot source, are registered together, so no granted write is ever cancelled.
4. A word's pending bit clears at the edge at which its write is granted, and the write happens in the next cycle.
   A staging register whose mask is empty retires in that cycle, so its last words are written at the edge that
   releases it. Its ``cell_stage_free`` pulse leaves in the same cycle without a flop, the partition registers it,
   and the builder may send the port's next cell in the cycle after, so a staging register that is written at once
   is loaded again four cycles after it was last loaded.

Word k of the cell in a staging register goes to bank (s + k) mod N, row 4q + k. With N a multiple of four, word k
is held in slot (s + k) mod 4 of the staging register, so bank b always reads slot b mod 4 and each bit of its write
bus has 8 sources instead of 32. At N = 8 this cut the top from 55,501 to 48,054 cells at synthesis.

The host registers sustain one beat a cycle when a read is granted with the held beats, the beat arriving, the read
on the banks and the new one at most four. The schedule keeps a registered copy of the held count, loaded from the
host registers' next state, so the output register and three skid registers carry one beat a cycle. An arriving
beat is always written into a free skid register and only the read pointer waits for ``host_ready``, so
``host_ready`` drives the output register's load and the skid pointer alone.

The beat that the output register would load (the next skid, the arriving beat or the held one) is chosen from
registered state alone, and ``host_ready`` then selects between that beat and the held one in one AND-OR cell before
each data flop (``hold_select``), which synthesis keeps as its own cell like the bus taps. Merged into one gate
with the other selects, ``host_ready`` had passed two gates ahead of its tree and two after it, and missed its
budget by 35.2 ps at SS on 256 data flops (``top_signoff_6``), while the bank read path into the same flops had
76 ps to spare. A Yosys equivalence run (``equiv_simple`` and ``equiv_induct``) proved the old and the new
``top_host_out`` equal on all 1,600 matched signals.

Unit interfaces at the top
==========================

Buses are packed vectors, entry e of a bus in bits e x width upwards. The eight staging registers are numbered
e = 2 x port + slot.

.. list-table::
   :header-rows: 1

   * - unit
     - inputs
     - outputs
   * - ``top_write_xbar`` (combinational)
     - ``entry_data[8 x 512]``, ``write_pick[N x S]`` (bank b's registered one-hot source; S = 8 slots when N is a
       multiple of four, else 32 as 4e + k)
     - ``wr_data[N x 128]``
   * - ``top_bank`` (one a bank, two ``sram_256x128``)
     - ``clk``, ``rd_en``, ``rd_row[9]``, ``wr_en``, ``wr_row[9]``, ``wr_data[128]``; ``rd_en`` and ``wr_en`` are
       never high together
     - ``rd_data[128]``, valid in the cycle after ``rd_en``
   * - ``top_read_xbar`` (combinational)
     - ``bank_data[N x 128]``, ``start_bank[4]`` of the cell read in the previous cycle
     - ``cell_data[512]``, lane k from bank (s + k) mod N
   * - ``top_bank_sched``
     - the head of the reader's queue (``rd_valid``, ``rd_banks[N]``, ``rd_start[4]``, ``rd_group[7]``),
       ``host_count[3]`` (beats held at the next edge), ``entry_pending[8 x 4]`` (words not yet granted),
       ``entry_aged[8]``, ``entry_start[8 x N]`` (one-hot start bank), ``entry_ptr[8 x 10]``
     - ``rd_grant`` (pops the queue; the read happens in the next cycle), ``entry_granted[8 x 4]``, and the
       registers ``bank_rd_en[N]``, ``bank_rd_row[N x 9]``, ``bank_wr_en[N]``, ``bank_wr_row[N x 9]``,
       ``write_pick``
   * - ``top_reset``
     - ``core_clk``, ``core_rst_n``, ``pclk``, ``presetn``, ``test_mode``
     - ``core_rst_sync_n`` (top core logic), ``port_rst_n[4]`` (pipelined to the partitions), ``prst_sync_n``
       (``pclk`` domain), ``core_rst_pclk_n`` (core reset seen in the ``pclk`` domain)
   * - ``top_apb``
     - ``pclk``, ``prst_sync_n``, ``core_rst_pclk_n``, ``apb_*``, ``core_clk``, ``core_rst_sync_n``, the event
       pulses ``event[4 x 8]`` (port k's counter c in bit 8k + c), ``free_cells[11]``
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``cfg_enable[4]``, ``cfg_max_len[14]`` (core domain)

The order queue's valid and empty flags, and the two flags that say whether the head descriptor comes from the newest
or the previous register copy, are flops loaded from the next-state counts, with the outcomes of an advance and of
none both worked out, so the advance only selects. The reader works out every port's start fields (cell count,
words, start bank, row group and bank mask) before its round robin, and the chosen port takes them through one
AND-OR.

The event pulses of the partitions are registered at the top and reach the counters one cycle late; a clear still
comes before the count registered with it.

The macro wrappers:

.. list-table::
   :header-rows: 1

   * - wrapper
     - ports
     - macro
   * - ``sram_256x128``
     - ``clk``, ``ce``, ``we``, ``addr[8]``, ``wdata[128]``, ``rdata[128]``
     - ``fakeram_256x128``
   * - ``rf_128x64``
     - ``clk``, ``ren``, ``raddr[7]``, ``wen``, ``waddr[7]``, ``wmask[64]``, ``wdata[64]``, ``rdata[64]``
     - ``fakeregfile_128x64``, both clocks on ``clk``
   * - ``rf_32x46``
     - ``clk``, ``ren``, ``raddr[5]``, ``wen``, ``waddr[5]``, ``wmask[46]``, ``wdata[46]``, ``rdata[46]``
     - ``fakeregfile_32x46``, both clocks on ``clk``
   * - ``clock_gate``
     - ``clk``, ``en``, ``test_en``, ``gclk``
     - ICGx1 in synthesis
   * - ``sync_2ff``
     - ``clk``, ``d``, ``q`` (parameter ``WIDTH``)
     - two flops a bit
   * - ``reset_sync``
     - ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``
     - two flops with asynchronous clear; ``test_mode`` passes ``rst_in_n`` through

Partition port budgets
======================

Every ``core_clk`` port of ``rxb_port`` but one runs flop to flop through the top over one wire and one buffer, so its
budget is the period less the top's side. At SS a DFFHQNx1 clock-to-output is about 60 ps, a BUFx4 about 25 ps, 150
um of M4 to M5 wire about 60 ps with its driver, a staging load mux about 30 ps and a setup about 25 ps. The top's
side therefore needs about 180 ps with 5% OCV, and we allow 300 ps, which also covers a second repeater. Every
``core_clk`` input and output of the partition gets 300 ps of outside delay (minimum 0), and the partition keeps
888.8 - 27 - 300 = 561.8 ps for its own flop, buffer and wire, which need about 110 ps.

``cell_stage_free`` is the one exception. The top drives it straight from the retire logic of the staging
registers, without a flop, so that a freed staging register takes the port's next cell one cycle sooner (see the
bank schedule). Its top side is a flop, the completion of the port's staging registers over the partition, the
oldest-slot select and the link-ready term from ``top_link``, and the wire back to the partition's north edge. For
port 3 that is up to about 430 um of wire from the link logic in the west column, about 560 ps with the buffers, so
we allow 700 ps. The partition keeps 888.8 - 27 - 700 = 161.8 ps for one buffer and its input flop beside the pin,
which need about 60 ps.

The MAC inputs come straight from the top's pins at 1,150 ps, and the partition sits on the south edge over them,
so the top adds one input buffer and a few microns of wire. We allow 100 ps, giving 1,250 ps and leaving 2,560 - 75
- 1,250 = 1,235 ps inside. In shift mode every port gets 4,000 ps, as at the top. ``rx_rst_n`` has no budget; it is
bounded by a maximum delay of one rx period from the pin, with no hold check. These budgets stand in the partition's
sign-off configuration.
