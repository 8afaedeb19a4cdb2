=================================================
Top placement with every macro input from flops
=================================================

``top_place_4`` met its bank pins but, retimed with the plan's 110 ps SRAM clock offset, missed by 213 ps (recorded
in "Top placement with the registered schedule"). This run (``top_place_5``) is the first with the offset applied
during placement, on the RTL of de115ca, by ``make top-place THREADS=8`` from a clean build folder, which rebuilt the
partition and its abstract first (``port_place_3``). The figures rest on the partition's placement abstract and are
estimates.

.. list-table::
   :header-rows: 1

   * - run
     - core_clk setup WNS / TNS (ps)
     - failing
     - hold at FF, ideal (ps)
     - cells (synthesis / placed)
     - SLVT
   * - ``top_place_4``, retimed with the offset
     - -213.4 / not read
     -
     -
     - 51,461 / 72,189
     -
   * - ``top_place_5``
     - -22.6 / -592.3
     - 71
     - +14.4
     - 52,434 / 71,788
     - 4.3%
   * - ``port_place_3``
     - -3.5 / -3.5
     - 1
     - -4.4
     - 18,556 / 19,766
     - 

rx_clk0 to rx_clk3 meet by 1,190 ps at the top and rx_clk by 976 ps in the partition; pclk meets by 1,194 ps. Both
levels are within the target of -44 ps (5% of the period). The partition's -3.5 ps against -0.1 ps in
``port_place_2`` comes from running at 8 threads instead of 4 on the same RTL and scripts.

**Cause and fix.** Every failing group of ``top_place_4`` had logic between a register and a macro input or a long
chain of picks. The RTL now:

- writes the order queue's macro from flops a cycle after retirement, keeping its two newest descriptors in
  registers, and the link macros from flops one edge after a write issues, with both link reads forwarding the
  write issued at their edge and the write the macros take at it;
- registers follow-ready, the aged flags and the pending masks in bank order, and picks with log-depth round
  robins;
- reads the banks through one AND-OR over the 2N macro outputs with one-hot registered lane selects, and loads
  ``host_data`` through one AND-OR;
- lands the partitions' event pulses on flops before the counters.

The bench passes all twelve runs at seeds 1 to 3 with the same cycle counts as before, latency 18.20 to 18.24 ns
and 399.9 to 400.0 Gb/s.

**What is left** (worst paths of ``top_place_5``)::

    -22.6  u_order_q.read_count -> desc_valid -> round robin -> desc_advance -> read_count
    -20.9  u_order_q.newest -> head select -> chosen port's mux -> u_host_read.fields
    -16.3  read_now -> host_total -> rd_grant -> write_next -> u_bank_sched.last

Registering ``desc_valid`` from the next-state counts, registering the host-room compare and duplicating the read
grant are the next steps.

Not run: scan, clock trees, routing and extraction. The link macros' one-edge-late write is checked by the updated
Murphi pipeline model in "Filigree-RXB link protocol models".
