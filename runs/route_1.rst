=====================================
Partition from placement to sign-off
=====================================

``port_final_3`` takes ``rxb_port`` from its placed database (``port_place_5``, RTL ``efdcfb7``) through the
clock trees, global and detailed route, a Vt-swap ECO, fill and extraction to GDS and its views, on the flow of
``cc3d28e`` at 6 and 8 threads. Setup is at SS and hold at FF, from OpenRCX parasitics after the route.

Clock trees and scan order
==========================

The first tree (``port_cts_1``) kept the chains in the bands that the stitch after global placement had laid. Hold
repair at FF then found 4,692 failing endpoints, nearly all of them scan inputs, and stopped at its buffer limit::

    [INFO RSZ-0046] Found 4692 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4076 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

A band crosses a leaf cluster every few flops, so most links joined flops on two leaves, about 13 ps apart at FF
before the 5% derates, and SDFH's 30 ps clock-to-QN at FF does not cover that with the 8 ps hold uncertainty.
The chains are now restitched after the tree, leaf by leaf (``flow/scan_reorder.tcl``). On the same tree the
scan inputs within 0 ps of their hold limit fell from 2,220 to 128, and the links between leaves to 45 on
``core_clk`` and 312 on ``rx_clk``. The repair (``port_cts_2``) then found 498 endpoints, most of them MAC and top
inputs, which the port budgets hold to a minimum delay of 0 at the mean clock arrival, and inserted 1,044 buffers.

Route and ECO
=============

Global route had no overflow (M2 53%, M3 49%, M4 32%, M5 8% of the tracks). Detailed route ended with no DRC
violation and no antenna violation after 5 passes. With extracted parasitics the partition then missed setup::

    core_clk   setup ss  wns -24.9  tns -215.3  failing 31

An incremental reroute of resized cells, tried first, reworked the whole partition (377,775 violations halfway
through its first pass), because extraction in the same session had dropped the router's patches. The ECO stage
now reads the route stage's SPEF and only swaps Vt, which keeps every wire: four cells went to SLVT. The first
GDS also lost the same patches (24,702 wires and vias that the sign-off trace could not find), so the final stage
now writes its DEF ahead of extraction.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - ``core_clk`` setup WNS (ps)
     - hold at FF (ps)
     - cells
     - cell area (um2)
   * - ``port_cts_2``
     - tree and repair, placement parasitics
     - +3.6
     - +1.3
     - 21,418 with taps
     - 3,824.8 with taps
   * - ``port_grt_1``
     - global route, after repair
     - -6.3 (16 endpoints)
     - +2.1
     - 21,429 with taps
     - 3,825.6 with taps
   * - ``port_route_1``
     - detailed route, extracted
     - -24.9 (31 endpoints)
     - +1.1
     - 20,495
     - 3,798.4
   * - ``port_final_3``
     - Vt-swap ECO, fill, extracted
     - +1.9
     - +1.1
     - 20,495
     - 3,798.4

The project's own checks on ``port_final_3``: 1,055 hold buffers, 76.9 um2 or 2.02% of the cell area (budget 8%);
SLVT 3,267 of 20,495 cells (15.9%, at most 28%); ``core_clk`` insertion 103.6 to 112.2 ps at SS with 8.6 ps of
skew, ``rx_clk`` 225.7 to 248.5 ps with 22.8 ps (limits 200 ps inside the partition, 100 ps; 350 ps, 80 ps).
The partition's mean ``core_clk`` insertion at SS, 91.0 ps in the views' session, is the lead of its branch at
the top.

What failed or was left unchecked
=================================

- In shift mode OpenSTA times no register behind the FIFO's clock gates (1,346 of 5,650 clock pins see an edge),
  because ``test_mode`` holds each gate's SE at 1 and the timer then disables the gate's clock arc. The own clock
  check fails that item in shift mode and it is listed in ``signoff/pending``. The sign-off command times them.
- The layout picture of the filled partition shows only cell outlines (``runs/rxb_port_final.png``); the
  congestion map (``runs/rxb_port_congestion.png``) counts route guides over the track pitch less the router's
  adjustment, so its scale is an estimate, and global route itself reported no overflow.
