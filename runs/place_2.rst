=============================================
Top placement with the registered schedule
=============================================

In "Placement of both levels, first runs", ``top_place_2`` missed by 798 ps because the read grant, the cancellation
of granted writes and the next write choice fell in one cycle. The reader now queues its requests a cycle ahead, and
the schedule grants the read and the writes for the next cycle together from registered state, so no write is
cancelled. Host room is counted from the schedule's own registered copy of the held beats, with a third skid
register. Both runs used ``make top-place`` at 8 threads with the partition's placement abstract, so the figures are
estimates.

.. list-table::
   :header-rows: 1

   * - run
     - core_clk WNS / TNS (ps)
     - failing endpoints
     - hold at FF, ideal (ps)
     - cells (synthesis / placed)
   * - ``top_place_2``
     - -797.7 / -311,727
     - 3,080
     - -15.8
     - 48,054 / 69,808
   * - ``top_place_3`` (first version)
     - -138.0 / -56,927
     - 2,062
     - -16.6
     - 51,158 / 71,565
   * - ``top_place_4`` (67a0117)
     - -132.4 / -57,704
     - 1,740
     - -14.8
     - 51,461 / 72,189
   * - ``top_place_4`` retimed with the SRAM offset
     - -213.4
     - 
     - 
     - 

The bench passes every run at seeds 1 to 3 on 67a0117, with 399.9 Gb/s and 18.20 ns. rx_clk0 to rx_clk3 and pclk
meet by more than 1,100 ps.

The worst path of ``top_place_4`` runs inside the schedule, from a staging register's start bank through the
request decode, the round robin (``window & (~window + 1)``, a ripple chain) and the pick into the pending masks::

    Startpoint: entry_start[8]_reg
    Endpoint: entry_pending[26]_reg
      about 33 cells
      -132.4   slack (VIOLATED)

The failing endpoints hidden behind the old path then showed: the reader's follow-ready fan-out from the last
appended registers (-111 ps), the retirement select into the order queue (-106 ps), the splice level into the free
count (-105 ps), the partitions' event pulses into the 32-bit counters (-100 ps) and the bank read through the read
crossbar into the host registers (-89 ps).

**The SRAM clock offset.** The plan clocks every SRAM macro 110 ps early, which the placement stages now apply as
ideal latency on the 32 macro clock pins (``flow/clock_schedule.tcl``). Retiming ``top_place_4``'s database with it
moves the worst path to the order queue's write data (-213 ps, from the retirement logic straight into the macro
pins) and the link copies' write masks (-77 ps), and the chain-follow loop's read address (-125 ps), while the bank
read paths keep failing by 78 to 89 ps. The fix under way drives every macro input from flops, lands the event pulses
on flops at the top, and shortens the schedule's picks; its run is recorded next.
