==============================
Both levels placed with scan
==============================

The flow now swaps every flop for its scan twin (SDFH) right after linking and stitches the chains after global
placement (``flow/scan_swap.tcl``, ``flow/scan_stitch.tcl``), so the outlines follow the scan netlist and the
placed timing includes the scan flops. ``port_place_4`` ran on the flow of 25e213b with the partition's RTL
unchanged; ``top_place_6`` ran on the same flow with the RTL of efdcfb7, from a clean build folder at 8 threads.
Clocks are ideal, with the planned 110 ps SRAM clock offset as ideal latency, and the top reads the partition's
placement abstract, so its figures are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - core_clk setup WNS / TNS (ps)
     - failing
     - hold at FF (ps)
     - cells (synthesis / placed)
     - cell area (um2)
     - utilisation
   * - ``port_place_4``
     - +0.3 / 0
     - 0
     - +1.0
     - 18,556 / 19,892
     - 3,656.3
     - 59.0%
   * - ``top_place_5`` (de115ca) with scan
     - -78.4 / -2,161
     - 60
     - +15.4
     - 52,465 / 71,724
     - 
     - 66.9%
   * - ``top_place_6`` (efdcfb7)
     - -28.8 / -44.0
     - 7
     - +15.3
     - 53,506 / 73,252
     - 9,070.7
     - 67.1%

rx_clk meets by 923 ps in the partition and rx_clk0 to rx_clk3 by 756 to 1,061 ps at the top; pclk meets by
1,199 ps. The partition has chains of 730 (core_clk) and 4,918 (rx_clk) flops, the top chains of 3,111, 3,111 and
3,112 (core_clk) and 85 (pclk), and chains 0 to 7 pass through the partitions. No chain ends on a synchronizer's
first stage, and each chain stays on one clock, so no lockup latch is needed. The floorplan check passes every item
at both levels, scan included (12 of 12 and 19 of 19).

**Cause and fix.** The SDFH's setup is about 11 ps worse than the plain flop's, which pushed the top from -22.6 ps
without scan to -78.4 ps, worst from the order queue's read count through the reader's port choice into its
fields. In efdcfb7 the order queue's valid, empty and head-source flags are flops loaded from next-state counts,
each port's start fields are worked out before the round robin and taken through one AND-OR, and the schedule's
host-room check is a flop. The bench's results are unchanged at seeds 1 to 3.

**What is left** (worst paths of ``top_place_6``)::

    -28.8  lane_select[5]_reg -> host_data[74]_reg    fan-out 20 buffer chain, then a 4-level AND-OR
     -4.2  u_cell_stage.g_port[1].retire_slot_reg -> g_order[1].u_order_q.desc_empty_reg
     -3.7  g_bank[0].u_bank.u_ram_high.u_macro -> host_data[428]_reg

The run also showed 1,320 to 1,470 ps of slew on the clock gates' test enables, because the functional case
analysis hid ``test_mode``'s fanout from repair; the flow now lifts it during repair as it does for ``scan_en``
(5ffee0b). ``make port-place port-abstract top-place THREADS=8`` on 5ffee0b then gave ``port_place_5`` (+0.3 ps)
and ``top_place_7`` (-28.8 ps, TNS -44.0 ps, 7 endpoints, hold +15.3 ps, 73,256 cells), the same timing as before,
with the slew on the test enables gone and four slew misses of at most 6.5 ps left on repair buffers.

Not run: clock trees, routing, extraction, hold repair of the shift paths, and the scan shift simulation.
