=====================================
Top clock tree and first global route
=====================================

``top_place_8`` placed ``rxb_top`` again on the partition's final views (``port_final_3``), and ``top_cts_1``
built its clock trees and scheduled branches on the flow of ``69a94a3`` (RTL ``efdcfb7``, 8 threads). Figures
use parasitics estimated from placement and are estimates.

Scheduled branches
==================

The first branch builder ran one chain of BUFx12f buffers, one every 60 um, from a root beside the west clock pin
to each group. On a trial top (``top_cts_dev``) the far groups came in far behind their plans::

    clock branches: bank7, 0 delay buffers, leaf BUFx16f_ASAP7_75t_L, 100.3 ps from plan
    clock branches: u_port3, 0 delay buffers, leaf BUFx16f_ASAP7_75t_L, 231.4 ps from plan

The root drove fourteen chain heads over about 700 um of wire (66 ps of slew at its output), and every 60 um stage
cost 33 ps at SS. Two trunks of BUFx24, one every 100 um, now carry the clock east through the bank band and along
the partitions' north edges, and each group taps its nearest trunk node. Even so a trunk stage costs about 60 ps at
SS on M5, and ``bank7`` and ``u_port3`` need about 420 ps from the pin. The register tree's own mean was 380 ps,
so the script put seven buffers ahead of the tree's root to bring its mean to 500 ps, and the near groups then got
up to twelve delay buffers each. The schedule that resulted is in the clock schedule document: every bank
and partition within 15 ps of its plan at SS, the register-file groups 17 and 31 ps off at their far pins.

Timing after the tree and repair
================================

.. list-table::
   :header-rows: 1

   * - run
     - ``core_clk`` setup WNS / TNS at SS (ps)
     - failing
     - hold at FF (ps)
     - cells
     - cell area (um2)
   * - ``top_place_8``
     - -16.1 / -50.6
     - 7
     - +15.2
     - 61,166
     - 8,742.7
   * - ``top_cts_1``
     - -27.4 / -4,782
     - 536
     - -1.9 (9 endpoints)
     - 68,651
     - 9,413.4

The own checks on ``top_cts_1``: ``core_clk`` insertion 371.0 to 584.6 ps at SS (limit 600), skew 106.0 ps over
the top's registers (limit 100), each partition's clock pin 409 to 416 ps from the port, over the plan's 350 ps
share but inside the 600 ps in all with the partition's 91 ps. Hold buffers 474.3 um2 in 6,506 cells, 5.04% of the
cell area (budget 10%); SLVT 4.82%. The worst setup paths are the scan input of chain 8, whose first flop the reorder
picks near the port while the port's chain of wire repeaters ends elsewhere (311 ps of slew at that flop), and
partition outputs into
the staging registers (``u_port2/cell_ptr[0]`` to ``entry_data[2589]``, -25.1 ps), whose 282 ps clock-to-output
includes the partition's own insertion.

On the frozen RTL
=================

The part-select fix of ``120cc38`` (in "Gate simulation of the synthesized top") changed the top's netlist, so the
top was placed and its tree built again on the same flow. ``top_place_9`` placed at -34.5 ps (TNS -1,177, 127
endpoints) against -16.1 ps before, and ``top_cts_2`` ended its repair at -44.1 ps (TNS -12,339, 932 endpoints) with
-1.7 ps of hold on 13 endpoints, all estimates. The mean register arrival was 494.5 ps at SS, and every group's mean
lead was within 15 ps of plan (worst ``bank6``, 14.4 ps short).

``top_cts_3`` tried a branch for each register-file macro and a second sizing of every leaf after legalisation. The
far groups then came 137 ps late, the register tree was delayed by nine buffers to a 525.9 ps mean, and after
legalisation six groups ended 12 to 28 ps off plan with their leaves already at the largest size::

    clock branches: bank6, leaf BUFx16f_ASAP7_75t_L, 27.6 ps from plan
    clock branches: order1, leaf BUFx16f_ASAP7_75t_L, 20.5 ps from plan

Sizing can only speed a group up so far, and a late group needs its trunk tap moved, so that change was dropped
and ``top_cts_4`` rebuilt the tree on the committed flow, with the same figures as ``top_cts_2``. Its own checks:
``core_clk`` insertion 369.6 to 538.4 ps and skew 62.3 ps at SS, hold buffers 4.95% of the cell area, SLVT
5.15%, and the schedule as recorded in the clock schedule document.

Global route
============

``top_grt_1`` did not finish. Global routing ran the extra iterations that remove overflow for over 40 minutes,
disabling the trees' non-default rules net by net (``GRT-0273``), and was stopped at its eighth iteration. A second
try with those rules removed and 30 iterations allowed (``top_grt_dev``) was still in FastRoute's maze routing
after 30 minutes. The router's own overflow figures are not known yet,
because neither try finished. A net-box estimate of the demand on the placed top (each net spread evenly over its
bounding box, 10 um tiles, tracks at 75% of the pitch) points to the rows over the macros, where a net can cross
horizontally only on M6:

.. list-table::
   :header-rows: 1

   * - band
     - tiles over macros
     - horizontal demand over capacity, worst / mean
   * - partitions' south edge, y 0 to 10 um
     - 36
     - 2.52 / 1.22
   * - partitions' north edge, y 70 to 80 um
     - 36
     - 3.15 / 1.17
   * - staging band, y 80 to 100 um
     - 0
     - 1.17 / 0.52
   * - bank band, y 100 to 150 um
     - 25 to 28 a row
     - 3.35 / 1.23 at its south edge, 1.96 / 0.71 at y 140 um
   * - bank band, y 150 to 190 um
     - 25 to 28 a row
     - 1.31 / 0.44 and below

Vertical demand stays under 0.65 everywhere. The estimate is coarse, but it agrees with the plan's own warning:
over the banks only M6 carries east-west wires, and the read buses and every net from the register-file column to
the east cross there. The plan lets the top grow at 2:1 when a band does not fit. That, a track budget checked per
band against M6 alone over the macros, and the partitions' MAC pins aligned under their own pins are the next
floorplan's work. Global route of the top, its congestion map, detailed route, GDS and the top's whole sign-off run
stay open.
