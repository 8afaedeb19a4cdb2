=========================
Filigree-RXB integration
=========================

``rxb_top`` is placed in the NIC as one hard block of 466.236 x 246.240 um, with signals routed up to M7 inside it
and the supply brought in on M9. Data flows from south to north. The four port partitions ``u_port0`` to
``u_port3`` stand in a row 12.96 um above the south edge, at x = 38.88, 138.24, 237.60 and 336.96 um, and take the
MAC streams from the pins under them. The bank band of SRAM macros fills the middle, and the host stream leaves at
the north edge. The clock, reset, APB and scan pins come in on the west edge. These notes are for the engineer who
places the block. The ports and registers are specified in the Filigree-RXB interface specification, and the
reasons behind the numbers are in the Filigree-RXB design plan.

Pins
====

Every signal pin is 0.024 um wide and 0.084 um deep, on M5 at the north and south edges and on M4 at the west edge.
Nothing comes in on the east edge. The positions below are read from the block's LEF abstract.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - edge and layer
     - position
   * - MAC stream of port k
     - ``macK_*`` (266), ``rx_clkK``, ``rx_rst_nK``
     - south, M5
     - under partition k, x = 71.47 + 99.36k to 97.10 + 99.36k um
   * - host stream
     - ``host_*`` (528)
     - north, M5
     - x = 76.51 to 430.66 um in bit slices, bit i of the four lanes side by side, with the control pins and
       ``host_ready`` in the middle (x = 248.54 to 258.62 um)
   * - core clock
     - ``core_clk``
     - west, M4
     - y = 87.408 um, just above the partitions' north edge
   * - APB, resets and test controls
     - ``pclk``, ``presetn``, ``core_rst_n``, ``apb_*``, ``scan_en``, ``test_mode``
     - west, M4
     - y = 118.70 to 127.25 um
   * - scan chains
     - ``scan_in[11:0]``, ``scan_out[11:0]``
     - west, M4
     - y = 86.16 to 245.42 um

A MAC pin that feeds only a partition pin stands on the same M5 track straight under it, so the NIC's MAC wiring
should arrive from the south on M5 as well. ``core_clk`` comes in at the partitions' height because the block's
scheduled clock trunk runs east along their north edge from that pin.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - period (functional mode)
     - reaches
   * - ``core_clk``
     - 888.8 ps (1.125 GHz)
     - the top's registers, the 24 SRAM macros and every partition's core side
   * - ``rx_clk0`` .. ``rx_clk3``
     - 2,560 ps (390.625 MHz)
     - the rx side of partition k alone
   * - ``pclk``
     - 10 ns (100 MHz)
     - the APB registers

The six clocks are asynchronous to each other. The block synchronizes everything that crosses between them, so
the NIC needs no timing relation between them. In shift mode every clock runs at 10 ns.

The block's trees are built for at most 600 ps of ``core_clk`` insertion from the pin to every sink at SS, with each
partition's clock pin at the top's mean arrival less the partition's own insertion (91 ps), every partition flop
within 550 ps, and for at most 350 ps of ``rx_clkK`` insertion. The
SRAM macros are clocked 110 ps ahead of the top's registers on purpose (the Filigree-RXB design plan, section Clock
trees). The NIC's own tree should balance its registers that talk to the block against the mean arrival at the
block's registers, because the ``core_clk`` and ``pclk`` budgets below count from that arrival.

The table gives the insertion of the final top of the current RTL, ``rel10_final``, which is not signed off (see
Open items).

.. list-table:: Clock insertion of the final top ``rel10_final``, extracted
   :header-rows: 1

   * - figure
     - SS
     - FF
     - produced by
   * - ``core_clk``, mean arrival at the top's registers
     - 494.0 ps
     - 308.4 ps
     - ``make clock-check``, the mean in items ``insertion/core_clk/func/ss`` and ``/ff`` of the ``rxb_top`` run
   * - ``core_clk``, earliest to latest sink, SRAM and partition pins included
     - 382.2 to 546.5 ps
     - 239.2 to 352.5 ps
     - ``make clock-check``, items ``insertion/core_clk/func/ss`` and ``/ff`` of the ``rxb_top`` run
   * - ``core_clk``, skew over the top's registers
     - 100.9 ps
     - 70.4 ps
     - ``make clock-check``, items ``skew/core_clk/func/ss`` and ``/ff`` of the ``rxb_top`` run
   * - ``core_clk`` at a partition's clock pin
     - 404.4 to 407.1 ps
     - 239.2 to 259.8 ps
     - ``make clock-check``, items ``insertion/u_portK/core_clk/func/ss`` and ``/ff``
   * - ``rx_clkK``, latest sink inside the partition
     - 259.8 to 260.3 ps
     - 155.0 to 155.2 ps
     - ``make clock-check``, items ``insertion/rx_clkK/func/ss`` and ``/ff`` of the ``rxb_top_flat`` run
   * - ``pclk``, mean arrival at the APB registers
     - 64.6 ps
     - 38.6 ps
     - ``make clock-check``, the mean in items ``insertion/pclk/func/ss`` and ``/ff`` of the ``rxb_top`` run

Port budgets
============

The block was closed to the budgets below in functional mode. Each input or output delay is the time outside the
block, counted for ``core_clk`` and ``pclk`` from the mean clock arrival at the block's registers and for
``rx_clkK`` from the clock edge at the block's pin, because the top has no ``rx_clk`` register of its own. The
minimum delay is 0 ps on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``macK_*``
     - ``rx_clkK``
     - input delay 1,150 ps of 2,560 ps
   * - ``host_ready``
     - ``core_clk``
     - input delay 445 ps
   * - ``host_valid``, ``host_data``, ``host_port``, ``host_first``, ``host_last``, ``host_bytes``,
       ``host_status``
     - ``core_clk``
     - output delay 490 ps
   * - ``apb_*``
     - ``pclk``
     - input and output delay 4,000 ps
   * - ``scan_in[c]``, ``scan_out[c]``
     - the clock of chain c
     - half its period (444.4 ps on ``core_clk``, 1,280 ps on ``rx_clkK``, 5,000 ps on ``pclk``); the scan
       multiplexers are held off, so only the entry flops of chains 0, 2, 4 and 6 by their pins meet these paths
   * - ``core_rst_n``, ``presetn``, ``rx_rst_nK``
     - none
     - at most one period of the reset's clock from the pin (888.8 ps, 10,000 ps and 2,560 ps), no hold check

Every input is driven by a BUFx4_ASAP7_75t_R and every output is loaded with 10 fF. The setup uncertainty is 27 ps
on ``core_clk``, 75 ps on each ``rx_clkK`` and 200 ps on ``pclk``, and the hold uncertainty is 8 ps on every clock.
On-chip variation is taken as a 5% derate each way, and the SRAM macros' delays and checks carry 10%. In shift mode
``scan_en`` and ``test_mode`` are high and every port budget is 4,000 ps of the 10 ns period. In functional mode
both must be held low.

Resets
======

Every reset is active low and asserted asynchronously. ``core_rst_n`` is released inside the top through two-stage
synchronizers on ``core_clk`` and on ``pclk``, and ``presetn`` through one on ``pclk``. Each ``rx_rst_nK`` goes
straight to partition k, which releases it on ``rx_clkK``. The minimum low time is 12 ns for ``core_rst_n`` and each
``rx_rst_nK`` and 20 ns for ``presetn``, and the resets may be asserted and released in any order.

Each reset can be used alone. ``core_rst_n`` clears the whole core domain and flushes the rx side of every
partition, while the APB registers keep their values. ``rx_rst_nK`` clears port k's rx side and closes its open
frame, while the other ports and the host stream run on. ``presetn`` returns ``CTRL`` and ``MAX_LEN`` to their reset
values and leaves the core and rx domains and the counters running. The Filigree-RXB interface specification,
section Resets, gives the full effect of each reset and the cycles that each domain needs after its release.

With ``test_mode`` high the resets bypass their synchronizers, so the tester must hold them inactive while the
chains shift.

Power
=====

The supply pins ``VDD`` and ``VSS`` are on M9 only, as 11 straps of each net running the full height of the block.
Each strap is 1.6 um wide at a pitch of 43.2 um, with ``VSS`` at x = 5.36 + 43.2n um and ``VDD`` at
x = 8.56 + 43.2n um. Below M9 the block has its own M8 and M7 straps, an M6 and M5 mesh at 5.4 um and the cell
rails on M1 and M2. Each partition brings its supply up on its own M5 straps (0.12 um wide at a pitch of 2.976 um),
which are the partition's supply pins and are crossed by the top's M6 straps. The SRAM macros have their supply
pins on M4, and M5 straps over each macro pick them up.

Static IR drop is budgeted at 3% of the supply on each rail, of which the top takes 2% and each partition 1%. The
NIC's own grid must therefore bring the supply to the M9 pins within the rest of its own budget. The signed-off
partition measured 0.13% on its own rails. The block's power and IR-drop analysis assumes these SRAM loads:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - load assumed
   * - ``fakeram_256x128`` (bank)
     - 16
     - 4 mW each
   * - ``fakeregfile_128x64`` (link)
     - 4
     - 2 mW each
   * - ``fakeregfile_32x46`` (order queue)
     - 4
     - 1 mW each

Hand-off views
==============

``make handoff`` collects the views of both levels into ``build/handoff``, and ``make handoff-check`` reads every one
back. ``MANIFEST.tsv`` in that folder lists each file with its level, kind, corner or mode, the database it comes
from, whether it rests on a typical-only SRAM model and a SHA-256 checksum.

.. list-table::
   :header-rows: 1

   * - view
     - files (``<level>`` is ``rxb_top`` or ``rxb_port``)
     - notes
   * - layout
     - ``<level>.gds``
     - the top's GDS holds the four partitions' layouts; the SRAM macros are empty cells, since the kit has no
       layout for them
   * - abstract
     - ``<level>.lef``
     - outline, pins and the occupied layers as blockage
   * - timing model
     - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - functional mode, one corner a file; clock-to-output tables over the output load, and each input's setup
       and hold constraint as a table over its own transition at 0, 50, 150 and 300 ps
   * - netlist
     - ``<level>.v``
     - the final netlist, with fill, decap and tap instances
   * - parasitics
     - ``<level>.spef``
     - one extraction serves SS, TT and FF, because the kit has a single set of extraction rules
   * - constraints
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - written flat from the final layout

The constraints are handed off flat. The project's own SDC count every port budget from a register that a sign-off
helper picks by clock arrival when the SDC is read, and that helper is not part of the hand-off. In the flat files
the register is fixed as a ``-reference_pin``, chosen with SS, TT and FF loaded so that it is nearest the mean
arrival at all three, and the loops and mode switches are written out. They read in any SDC tool, times in ps and
capacitances in fF.

For flat timing across the hierarchy, read both netlists and link ``rxb_top``, then read ``rxb_top.spef`` and
``rxb_port.spef`` once for each partition with ``read_spef -path u_portK``.

Hold buffers
============

.. include:: hold_buffers_table.rst

Estimates
=========

The kit ships the SRAM macros with a typical timing view only and with no layout. Every timing view
of the top therefore rests on that typical view at every corner, derated by 10% each way, and the manifest marks the
top's Liberty files as estimates. The SRAM power is the assumed load above, and the IR drop of the top follows from
it. The macros' interiors are absent from the GDS, so neither DRC nor LVS sees inside them.

Open items
==========

The block is not signed off. The final top of the current RTL, ``rel10_final``, has these open items, which the
README and the sign-off's pending list give with their runs:

- Setup misses by 32.0 ps at SS on 985 endpoints, ``u_port3``'s cell outputs into the staging registers, and
  flat timing reads -24.7 ps on ``host_ready`` into the host data registers, against the 445 ps input delay.
- Hold misses by 14.5 ps at SS on two endpoints and by 11.3 ps at FF on 17, the scan link from
  ``u_cell_stage.status[2][0]`` into ``entry_data[1007]`` first and the order-queue macro's inputs next.
- Slew exceeds 320 ps on 12 pins at SS, and the core clock skew over the top's registers is 100.9 ps at SS.

The scan input of core chains 0, 2, 4 and 6 drives an inverter and a flop by its pin in functional mode too, and is
held to half a period.
