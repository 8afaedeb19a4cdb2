==========================
Filigree-RXB design review
==========================

The plan was reviewed before design work by readers who had only the requirements and the plan. They worked
concrete cases through it and reported the faults that they could show. A second reading of the plan added cases
C1 to C4, and writing the specification added F1 and F2. Each row gives the failing case, its severity, the fix in
the plan or the reason for none, and the test or run that covers it. The change that made the lossless sizes hold
after earlier traffic (a staging credit sent without a flop, a start bank over every octal digit of the pointer at
eight banks, and ``W`` = 7) was reviewed the same way and added L1 to L4, and the scrambled start bank that
replaced it at every bank count added L5 and L6. Bench runs are named as in the test plan of
the testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two ports finish the last words of their second cells in the same cycle, so two appends fall due together
       on a link memory with one write port, and one is lost.
     - serious
     - One link write queue, one write a cycle, one entry a port and a splice FIFO; the staging register holds its
       cell until the append is queued; last appended moves only when the write is done.
     - Murphi pipeline model; bench ``collide`` (four ports completing in one cycle at a fixed phase)
   * - R2
     - The reader waits at the newest cell of a long frame; freeing that cell when the host reads it lets the next
       append overwrite its link entry in a cell that another port now owns.
     - serious
     - A cell is freed only with its whole frame, after the last beat is delivered, by one splice of the chain.
     - Murphi message model (ownership); bench ``exhaust`` (long frame in cut-through, host stalled at the tail,
       ``FREE_CELLS`` back to 992)
   * - R3
     - Four ports of back-to-back 65-byte frames need 7.4 of 8 bank accesses a cycle with whole-cell accesses, and
       the rx FIFOs overflow in about 600 cycles.
     - serious
     - Only the words that hold bytes are written and read (4.6 of 8); two staging registers a port; W, FIFO depth
       and lossless sizes from the cycle model.
     - cycle model record in ``runs/``; bench ``workload`` and ``mixed`` (65-byte frames on four ports, no loss)
   * - R4
     - A vertical cut through the bank band carries 2,048 broadcast bits plus 1,024 read wires against about 1,750
       tracks.
     - serious
     - Distributed AND-OR buses, one write bus a bank and one read bus a host lane (1,536 wires a cut), and a
       track budget for each band.
     - global route of ``rxb_top`` with no overflow (next stage)
   * - R5
     - With one skid register a grant checked against an empty skid loses a beat when ``host_ready`` drops, and a
       grant counted from registered state sustains only 0.667 beats a cycle.
     - serious
     - Output register and skid registers; a read is granted when held, in-flight and new beats fit them. With reads
       granted a cycle ahead for timing, there are three skid registers and the count is four.
     - bench ``ready`` (random ``host_ready`` with one-cycle drops) and ``workload``
   * - R6
     - A 60 ps macro clock offset at SS is about 33 ps at FF, short of the 63 ps of hold that every SRAM input
       needs.
     - serious
     - The offset is sized from the FF hold check, starting at 110 ps at SS; hold cells that remain count against
       the budget.
     - fast-corner hold of the sign-off run and the clock schedule (next stage)
   * - R7
     - An outline of 88 x 73 um gives 62% utilisation for 4,000 um2 of cells, not 58%.
     - serious
     - The core is sized as the scan netlist's area over 0.58 at 1.2:1.
     - floorplan check in CI
   * - R8
     - The top's units add up to 15,500 to 25,000 cells, above the 16,000 estimate, which would push the sizing
       rule to six banks.
     - minor
     - Cells are counted at the first synthesis; NUM_BANKS is chosen among lossless values and the planned size is
       corrected from the count.
     - first synthesis record in ``runs/``
   * - R9
     - Three rx cycles hold only if the checks and the CRC share one stage, and twelve core cycles only with the
       builder's register at the boundary and a descriptor bypass.
     - minor
     - Stated in the plan's latency table.
     - bench ``latency`` against 18.35 ns
   * - R10
     - A full rx FIFO has no defined action, and one-beat runts at the beat rate offer 1.39 frames a cycle.
     - serious
     - A sticky overflow flag closes the open frame as aborted and drops to the next start; a frame that ends in
       error within its first cell is dropped at the builder and counted.
     - bench ``overflow`` (forced overflow with no overflowed frame committed; back-to-back runts counted, none at
       the host)
   * - R11
     - After a core reset, or with a reused first cell, the reader compares with a stale last appended value and
       follows an unwritten link entry.
     - serious
     - Writing a first cell's descriptor loads that pointer into the port's last appended register.
     - Murphi pipeline model; bench ``collide`` (pointer reuse right after a core reset)
   * - R12
     - An rx reset after a frame's second cell closes it with a reserved cell that holds no bytes.
     - minor
     - The interface allows 0 bytes on an aborted last beat.
     - bench ``reset_alone`` (rx reset at each beat of a frame)
   * - R13
     - With port 0 busy and the host stalled, 24 pointers sit in idle ports' caches.
     - minor
     - None; the specification states 1,000 usable cells for one port.
     - bench ``exhaust`` (the cut point of one busy port)
   * - C1
     - A new frame's first cell completes one cycle after the previous frame's last cell, whose append still waits
       behind other ports. Its descriptor loads last appended at once, the reader at A0 follows A0's stale entry,
       and the late append later moves last appended back.
     - serious
     - Each port retires its cells in order, and a first cell retires only after that port's earlier append is
       written.
     - Murphi pipeline model (counterexample with the rule removed); bench ``collide``
   * - C2
     - The free list holds one cell T while a splice that will write link[T] is queued; a pop of T either hands out
       a cell in use or loses the spliced chain.
     - serious
     - The free tail moves only when its write issues, and a pop of the only cell waits while a splice is queued.
     - Murphi pipeline model (counterexample with the rule removed); bench ``collide``
   * - C3
     - With freed pointers returned straight to the caches, one set of about 40 pointers circulates; after a host
       stall that set can be skewed to start banks 0 to 3, and bank 3 then needs 1.04 accesses a cycle for as long
       as the traffic lasts.
     - serious
     - No direct return: whole chains are spliced onto the free list, and caches refill only from the fresh
       counter and the free-list head, so every pointer passes through the list in FIFO order.
     - cycle model runs from skewed pointer sets; bench ``collide`` (skewed pointers, then 64-byte traffic)
   * - C4
     - The latency count leaves out the second beat of the first cell; counted from the pins, the plan's pipeline
       needs 19.13 ns against 18.35 ns.
     - serious
     - The budget counts the second beat; the FIFO entry is read straight into the builder's output register, and
       the reader's choice and the descriptor bypass overlap the bank write. With the write grant registered for
       timing the worst case is 17.35 ns to the output register.
     - bench ``latency``
   * - F1
     - Freeing through the free list raises the link write load from appends alone to the cell rate, 0.926 writes
       a cycle for 65-byte frames, and pops to the same rate.
     - minor
     - None needed below one write a cycle; splices wait in a FIFO of four, and the cycle model measures the queue.
     - cycle model record; bench ``mixed``
   * - F3
     - The write path from the staging state through the grant logic and the write bus to the SRAM pins is 1,189 ps
       at placement against 807 ps, before the macros' early clock takes 110 ps more.
     - serious
     - Writes are granted a cycle ahead and registered, a read cancels them in its banks, and staged cells are held
       rotated so each write-bus bit has 8 sources; this costs one cycle of latency.
     - top placement in "Placement of both levels, first runs"; bench ``latency`` (18.24 ns against 18.35 ns)
   * - F2
     - ``MAX_LEN`` is a core-clock setting, but the plan's length check runs on ``rx_clk``, which would need a
       second crossing of the setting for each port.
     - minor
     - The oversize cut is made in the builder, on the core clock, where the frame's bytes are counted anyway.
     - bench ``mixed`` (oversize frames)
   * - L1
     - ``cell_stage_free`` leaves the top from logic: the completion of the staging registers over partition 3,
       the oldest-slot select and the link-ready term from ``top_link`` in the west column, then back to the
       partition's north edge. That is up to about 430 um of wire and about 560 ps, over the 550 ps first allowed.
     - serious
     - The partition allows the input 700 ps and keeps 161.8 ps for the buffer and input flop beside its pin (about
       60 ps). The top's sign-off and the flat timing time the whole path.
     - partition sign-off with the 700 ps budget; top sign-off and flat timing of release run 7
   * - L2
     - The start bank p[2:0] + p[5:3] + p[8:6] + 4 p[9] is not the digit sum that the plan names, and gives one
       start bank to 256 of the 768 pointer pairs that are 256 apart.
     - minor
     - Every digit goes in with weight 1. The start bank is now their XOR, p[2:0] ^ p[5:3] ^ p[8:6] ^ p[9], because
       the four-term sum cost about 60 ps on the staging load and the reader's request at placement. No pair 64,
       256 or 512 apart shares a start bank, and 16 of about a thousand pairs at each of 4 and 16 apart do.
     - cycle model group ``history``; bench ``lossless_a`` to ``lossless_d``
   * - L3
     - At 9 and 10 banks the start bank keeps h(q) = q, which gives one start bank to 784 of 1,008 pointer pairs
       16 apart (N = 9) and 576 of 960 pairs 64 apart (N = 10), the orders that long frames leave.
     - serious
     - The row group is scrambled into the start bank at every bank count (design plan, Cell placement). Rated
       minor at first, because the model's histories on four ports were lossless; long frames on two or three
       ports then lost frames at 9 and 10 banks, and after three ports also at eight.
     - bench ``lossless_e`` to ``lossless_g`` at 8, 9 and 10 banks; cycle model group ``port_history``
   * - L4
     - The plan still gave ``W`` = 6 with a window of 4 to 9, and the interface specification uses ``W`` without
       a value.
     - minor
     - The plan gives ``W`` = 7 with the windows measured after earlier traffic, and the interface specification
       gives its value.
     - cycle model record
   * - L5
     - At 9 and 10 banks the start bank divides the pointer by N and reduces a 9-bit sum modulo N. Mapped alone at
       SS it takes 1,808 ps at nine banks and 1,481 ps at ten (1,075 and 871 ps in SLVT), against the 888.8 ps cycle
       in which it follows the chain follow and the staging load. The earlier form took 1,642 and 1,321 ps.
     - serious at 9 and 10 banks, none at eight
     - None yet: only eight banks are laid out. Computing the start bank where the pointer is issued and carrying
       it with the pointer (four bits, the link entry's spare bits) would serve every count.
     - none; eight banks (167 ps mapped alone)
   * - L6
     - At eight banks the five-term XOR has one level more than the octal-digit XOR, on the reader's request path
       after the chain follow, for which the timing plan gives no budget.
     - serious
     - None yet. Placement read -75.7 ps on that path (-25.4 ps on the earlier RTL). On the final top of release
       run 10 it reads -21.5 ps into ``rd_banks[6]`` at SS, behind the staging paths at -32.0 ps, and the read
       request ``rd_start`` meets. Carrying the start bank in the link entry would take it off the path.
     - release run 10
