=====================================
First synthesis and the choice of N
=====================================

Both levels were synthesized with the project's flow (``make port-synth top-synth``, Yosys with read_slang and ABC
on the ASAP7 SS libraries, DFFHQx4 kept out of mapping) on the RTL of commit d14ef6d, with ``NUM_BANKS`` = 8. The
top was synthesized with ``rxb_port`` as a black box, so its count is its own.

.. list-table::
   :header-rows: 1

   * - level
     - planned cells
     - synthesized cells
     - flops and clock gates
     - cell area (um2)
   * - ``rxb_port``
     - 24,000
     - 18,556
     - 5,666
     - 3,151.6
   * - ``rxb_top`` (own)
     - 16,000
     - 54,890
     - 8,103
     - 7,527.4
   * - all levels (4 x ``rxb_port`` + ``rxb_top``)
     - 112,000
     - 129,114
     -
     -

The partition came in 23% under its estimate. The FIFO and the builder register are as planned, and the CRC is
smaller than expected because the partial last beat is handled by advancing the old CRC in three steps rather than
by one matrix for each byte count.

The top came in at 3.4 times its estimate. Most of it is ``top_write_xbar`` (about 22,000 cells), in which each
bit of each bank's write bus is an AND-OR of 32 terms (8 staging registers x 4 words), then ``top_host_out``
(about 7,400), ``top_cell_stage`` (about 6,100) and ``top_apb`` (about 5,300, most of it the 32 event counters).
The unit figures come from a hierarchical mapping of the same RTL.

**Choice of N.** The run record "Cycle model of the bank schedule" shows that 6 and 7 banks lose frames of 81 to 96
bytes at line rate, so only 8, 9 and 10 are lossless. The count grows with N (the write bus is about 15,800 cells at
6, 22,200 at 8 and 26,400 at 10), and every lossless value is above 112,000 cells, so ``NUM_BANKS`` stays at 8, the
value nearest the planned size. The planned size is corrected in the design plan from this count. Nothing was
padded or cut to reach it.

After placement the top held 83,472 cells, 28,600 more than at synthesis, because repair buffered the write-bus
selects of the failing write path (see "Placement of both levels, first runs"). The next synthesis, with the write
path registered and the write bus reduced to 8 terms a bit, is recorded there too.

**Scan netlist area at the RTL freeze.** The partition's outline is set from the cell area of its scan netlist,
that is the synthesized netlist with every flop swapped for its scan twin, before placement adds buffers. On the
frozen RTL (``efdcfb7``) the floorplan stage reads::

    scan swap: 5648 DFFHQN flops replaced by SDFH, 2 DFFASRHQN flops kept off the chains
    scan netlist cell area 3563.3 um2, 5648 scan flops
    core 86.238 x 71.820 um, 6193.6 um2, aspect 1.201

At 58% that gives 6,143.6 um2 of core, rounded up to whole rows and sites at 1.2:1 as 6,193.6 um2, and
6,539.7 um2 of die with the 1.08 um core margin on each side (``die_area_um2`` of the sign-off run
``port_final_3``). That die area is the partition's outline goal from the freeze on.
