==============
Clock schedule
==============

Every intentional offset of ``core_clk`` in Filigree-RXB is at the top. The 24 SRAM macros are clocked early so
that hold at FF is met at their inputs, and each partition's clock pin is clocked early by the partition's own
insertion, so that its flops arrive with the top's. Each offset is a lead on the mean arrival of the top's own
registers at SS, counted midway between early and late arrival as the port budgets count it.

Every sink that is not in a scheduled group sits at the mean. These are all the top's registers and all the
partitions' flops, with the port registers of both levels and the flops behind the clock gates (the partition's
FIFO entries and the top's cell-stage data registers) among them. The design plan (Clock trees) says how the
branches are built.

Plan
====

.. list-table::
   :header-rows: 1

   * - group
     - clock pins
     - planned lead at SS
     - path that it serves
   * - ``bank0`` .. ``bank7``
     - ``g_bank[b].u_bank.u_ram_*.u_macro/clk``
     - 110 ps
     - hold on the write bus into every bank macro input; the bank read through the read crossbar into the host
       register gains the same
   * - ``link``
     - ``u_link.u_copy_*.u_macro/rclk``, ``wclk``
     - 110 ps
     - hold on the link write and read addresses; the free-list pop and the chain follow gain the same
   * - ``order``
     - ``g_order[*].u_order_q.u_queue.u_macro/rclk``, ``wclk``
     - 110 ps
     - hold on the descriptor writes and read addresses
   * - ``u_port0`` .. ``u_port3``
     - ``u_portk/core_clk``
     - the partition's mean insertion at SS, 91.0 ps from its views
     - none: the partition's flops then arrive with the top's, so the cell, free-pointer and configuration
       interfaces see no skew

The 110 ps comes from the hold check at FF: each SRAM input needs 50 ps x 1.10 + 8 ps = 63 ps, and a lead made
of buffer delay shrinks to about 0.55 of its SS value at FF.

Achieved
========

The clock check measures each group on the final routed top with extracted parasitics, in functional mode at SS
and FF, and generates the table below. Its header names the database that it was generated from. It is written
when the check of the top runs with ``SCHEDULE_RST`` naming the included file, and that run fails when any group
is off plan or when the parasitics were estimated rather than extracted. A group's lead is its mean pin arrival
below the mean register arrival in the table's title. A group is off plan when any of its pins is more than 15 ps
from the planned lead at SS, and such a row is marked in the last column. The SRAM macros have a typical view
only, so the macro pins' own arrival is exact but the paths that the leads serve are estimates.

.. include:: clock_schedule_table.rst

The table is that of the final top of the current RTL, ``rel10_final`` (release run 10). Its fresh global route
had put the groups 27 ps late to 12 ps early once extracted, and the Vt trim of their delay buffers on the routed
top brought every pin within 3 ps of its plan (run record "Release run 10").
