======================================
Placement of both levels, first runs
======================================

Both levels were taken through synthesis, floorplan, power grid and placement with the project's flow
(``make port-place`` at 4 threads, ``make top-place`` at 8), setup at SS with 5% OCV and 10% on the macros, hold at
FF, clocks still ideal and parasitics estimated from placement. The top reads the partition's abstract, written
from its placed database, so the top's figures are estimates until the partition is routed. Scan is not inserted
yet; the partition's outline counts the scan swap of every flop.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - core_clk WNS / TNS (ps)
     - failing endpoints
     - hold at FF (ps)
     - cells
     - cell area (um2)
   * - ``port_place_1``
     - d14ef6d
     - -0.1 / -0.1
     - 1
     - -4.5
     - 19,826
     - 3,205.2
   * - ``top_place_1``
     - d14ef6d
     - -381.9 / -848,069
     - 4,664
     - -14.1
     - 83,472
     - 9,898.4
   * - ``top_place_2``
     - daa7bdf
     - -797.7 / -311,727
     - 3,080
     - -15.8
     - 69,808
     - 7,739.9

The partition meets its target (-44 ps) with 57.4% utilisation on an 86.2 x 71.8 um core, rx_clk at +947 ps.
Hold is left for the clock tree stage.

**top_place_1.** The worst path ran from the staging state to the SRAM data pins::

    Startpoint: entry_pending[16]_reg
    Endpoint: g_bank[0].u_bank.u_ram_low.u_macro
      398.8 v _57772_/Y (AO21x1_ASAP7_75t_R)         grant logic ends
      708.8 v place30282/Y (BUFx3_ASAP7_75t_L)       select broadcast to 128 bits
      902.1 v _78378_/Y (OA211x2_ASAP7_75t_R)        32-term write-bus AND-OR
     1188.7 ^ .../u_ram_low.u_macro/wd_in[94]        wire to the pin
      -381.9   slack (VIOLATED)

The grant logic, the broadcast of each select to 128 AND gates and a 32-term AND-OR all sat in one cycle, and the
macros' planned 110 ps early clock would take another 110 ps. Placement also added 28,600 repair buffers, most on
these selects. The read path from the macros through the read crossbar to the host registers met with +115 ps.

Fix (daa7bdf): the writes are granted a cycle ahead and registered, so only flops and AND-OR gates drive the macro
pins, and a read cancels the granted writes in its banks. Staged cells are held rotated by their start bank, so a
write-bus bit has 8 sources instead of 32. The top fell from 55,501 to 48,054 cells at synthesis and from 83,472
to 69,808 after placement. The bench still passes every run, and its latency figure rose by one cycle to 18.24 ns.

**top_place_2.** The bank pins now meet, but the schedule's own next-cycle choice fails::

    Startpoint: u_host_out.skid_count[1]_reg
    Endpoint: u_bank_sched.finishing[4]_reg
      about 50 levels of AND-OR logic
      -797.7   slack (VIOLATED)

The read grant depends on the host registers' space, the cancellation of granted writes depends on the read grant,
and the next cycle's choice of writes depends on which words are left, all in one cycle. The fix under way decides
the read request a cycle earlier, counts the host space at that decision, and grants reads and writes together
from registered state, so that nothing needs cancelling.

Not run here: clock tree, routing, extraction and the sign-off timing; the top's figures rest on the partition's
placement abstract and are estimates.
