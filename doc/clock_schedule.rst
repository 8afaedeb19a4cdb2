==============
Clock schedule
==============

Every intentional offset of ``core_clk`` in Filigree-RXB is at the top. The 24 SRAM macros are clocked early so
that hold at FF is met at their inputs, and each partition's clock pin is clocked early by the partition's own
insertion, so that its flops arrive with the top's. Each offset is a lead on the mean arrival of the top's own
registers at SS, counted midway between early and late arrival as the port budgets count it. Nothing else is
scheduled: the top's registers, the partitions' registers and the port registers of both levels are all meant to
sit at the mean. The design plan (Clock trees) says how the branches are built.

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

The figures below are from ``top_cts_1`` (tree and repair on the flow of ``69a94a3``, RTL ``efdcfb7``), with parasitics estimated from
placement, so they are estimates. The routed top has not been built yet, and the requirement (within 15 ps of
plan at SS) applies to it. The mean register arrival was 500.2 ps at SS and 314.7 ps at FF. A group's lead is
its mean pin arrival below that, and the spread is over its pins at SS.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - planned at SS (ps)
     - achieved at SS (ps)
     - spread at SS (ps)
     - achieved at FF (ps)
   * - ``bank0``
     - 2
     - 110
     - 108.1
     - 107.6 to 108.7
     - 86.4
   * - ``bank1``
     - 2
     - 110
     - 96.1
     - 95.4 to 96.8
     - 73.2
   * - ``bank2``
     - 2
     - 110
     - 96.3
     - 96.1 to 96.6
     - 69.7
   * - ``bank3``
     - 2
     - 110
     - 101.0
     - 100.8 to 101.3
     - 69.8
   * - ``bank4``
     - 2
     - 110
     - 96.8
     - 96.6 to 97.1
     - 62.2
   * - ``bank5``
     - 2
     - 110
     - 104.6
     - 104.4 to 104.8
     - 67.1
   * - ``bank6``
     - 2
     - 110
     - 98.3
     - 97.6 to 99.0
     - 53.9
   * - ``bank7``
     - 2
     - 110
     - 101.0
     - 100.8 to 101.2
     - 58.3
   * - ``order``
     - 8
     - 110
     - 95.0
     - 78.9 to 111.2
     - 58.0
   * - ``link``
     - 8
     - 110
     - 113.8
     - 100.3 to 127.3
     - 46.6
   * - ``u_port0``
     - 1
     - 91.0
     - 81.8
     - 
     - 60.3
   * - ``u_port1``
     - 1
     - 91.0
     - 86.2
     - 
     - 56.7
   * - ``u_port2``
     - 1
     - 91.0
     - 89.3
     - 
     - 53.4
   * - ``u_port3``
     - 1
     - 91.0
     - 83.1
     - 
     - 47.6

Every bank and partition group is within 15 ps of its plan at SS. The ``order`` and ``link`` groups are not: each
has one leaf buffer for eight pins on four macros stacked over 60 um of the register-file column, and the far pins
come 31 ps and 17 ps off. The groups' leads are tuned before the cells are legalised, and legalisation moved
several leads by up to 13 ps. Both are open in ``signoff/pending`` and in the README. The figures are those of
``build/metrics/rxb_top_func_clock_schedule.tsv``, which ``make clock-check`` writes from the layout that it reads.
