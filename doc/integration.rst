=========================
Filigree-RXB integration
=========================

These notes are for the team that places ``rxb_top`` in the NIC. The ports, registers and rules are in the
Filigree-RXB interface specification, and the reasons behind the numbers are in the design plan.

Clocks and resets
=================

``core_clk`` enters on the west edge and must reach the block's pin with the NIC's own insertion, because the
block's tree is built for at most 600 ps from its pin to every sink, SRAM clock pins and partition flops included.
Each ``rx_clkK`` enters on the south edge under its port and has 350 ps of insertion inside the block. ``pclk``
enters on the west edge. The four rx clocks, ``core_clk`` and ``pclk`` are asynchronous to each other, and the
block synchronizes everything that crosses between them, so no timing relation between them is needed outside.

Each reset is asserted asynchronously and released inside the block through its own synchronizer. The minimum low
times are 12 ns for ``core_rst_n`` and each ``rx_rst_nK``, and 20 ns for ``presetn``. The resets may be asserted
and released in any order.

Port timing
===========

The block was closed against these outside budgets, each counted from the mean clock arrival at the block's port
registers.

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
   * - ``host_*`` outputs
     - ``core_clk``
     - output delay 490 ps
   * - ``apb_*``
     - ``pclk``
     - 4 ns each way
   * - every port
     - 
     - driven by a BUFx4 and loaded with 10 fF

The constraints of each mode are in ``constraints/`` (``rxb_top.func.sdc`` and ``rxb_top.shift.sdc``). In shift
mode every clock runs at 100 MHz with ``scan_en`` and ``test_mode`` high.

Floorplan and pins
==================

The top is about 420 x 210 um (2:1) with signals up to M7 and the supply grid on M8 and M9. The MAC pins and rx
clocks are on the south edge under their partitions, the host stream on the north edge, and ``core_clk``, the
resets, APB and scan on the west edge.

Hand-off views
==============

``make`` builds the views under ``build/``: the netlist after synthesis and placement, the partition's abstract
(LEF and one Liberty view a corner, each written in its own session from constraints without a driving cell).
The GDS, the top's LEF and Liberty, SPEF and the per-mode constraints of the routed design come with the routing
stage, which is not built yet.
