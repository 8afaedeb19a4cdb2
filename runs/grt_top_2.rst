Top global route without overflow, and the clock branches that it broke
=======================================================================

After the runs in "Top global route: why it overflowed, and the floorplan that followed", the top's floorplan left
3,991 overflow after three overflow iterations. This record covers the runs that took the global route to zero
overflow and what that route did to the clock tree. Every run here used the committed floorplan of its day at 4
threads, except where a thread count is named; the global route diagnosis is global_route.tcl without pin access and
repair, ``-allow_congestion``, outside make.

Pins outside the die
--------------------

The first global route of this floorplan warned ``GRT-0036 Pin mac3_data[126] is outside die area`` for every pin
that the floorplan placed itself. place_pin takes the pin's centre, and the pins had been placed at the die edge,
so each stood half outside it (``mac3_data[126] M5 379440 -42 379464 42``). The pins now stand half their depth
inside, and the floorplan check gained ``pins/in_die``, which fails the earlier top with 1,600 pins and the bad
partition case.

Track reserve on the upper layers
---------------------------------

With 0.25 of every layer held back, the overflow iterations on the committed floorplan (``top_grt_7``, made by
make at 8 threads) were stopped after about an hour, with 18 of the 100 iterations begun. The
reserve is meant for pin access and for the detailed router's losses. M6 and M7 carry no cell pins, and the router
already takes the straps off their capacity (M6 and M7 lose 6 to 8% to blockages), so they now keep 0.1, and M4
and M5 keep 0.2. M2 and M3 keep 0.25.

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - reserve
     - iterations
     - overflow (M2 / M4 / M6 / total)
     - time
   * - ``top_grt_diag_5``
     - ``top_place_12`` (1.1 times)
     - 0.25 everywhere
     - 3
     - 1,039 / 1,764 / 1,149 / 3,991
     - 2 min 56 s
   * - ``top_grt_diag_8``
     - ``top_place_14`` (1.2 times, not committed)
     - 0.25 everywhere
     - 3
     - 89 / 454 / 165 / 800
     - 3 min
   * - ``top_grt_diag_6``
     - ``top_place_13`` (1.1 times)
     - M4, M5 0.2; M6, M7 0.1
     - 3
     - 102 / 80 / 66 / 250
     - 2 min 33 s
   * - ``top_grt_diag_7``
     - ``top_place_13``
     - M4, M5 0.2; M6, M7 0.1
     - 13 of 40
     - 0 / 0 / 0 / 0
     - 12 min 32 s

A further tenth of growth with the old reserve left three times the overflow of the new reserve, on 19% more
area, so the top stays at 1.1 times.

Late leaves of the register tree
--------------------------------

The tree on ``top_place_13`` (``top_cts_7``) put 102 registers more than 30 ps after the mean arrival of 526.7 ps
at SS, up to 619.6 ps, which is over the 600 ps insertion limit. Setup after repair fell to -54.7 ps on 1,589
endpoints, from -45.2 ps on 174 in ``top_cts_6``. Tracing one of them, ``bank_wr_row[61]_reg`` at (262.7, 124.5)
um, showed its leaf buffer fed from the tree's level-5 buffer ``clkbuf_5_25_0`` at (263.1, 210.9) um, north of the
bank band, through a buffer that the tree builder's own net repair had put in the band. The sibling leaf of
``bank_wr_row[3]_reg``, 45 um to the west, is fed from ``clkbuf_5_21_0`` at (235.4, 159.3) um and arrives on time.
The tree builder's branch points follow the sinks' geometry and do not see the bank band between the staging and
host bands.

``-balance_levels`` gave the same tree. ``-distance_between_buffers 50`` without the net repair moved the mean to
582 ps and the latest register to 752 ps. Both were dropped.

The tree stage now moves every leaf that arrives more than 30 ps after the mean onto the nearby tree buffer (of
the ten nearest within 150 um) that brings it nearest the mean, and removes a tree buffer left without loads. On
``top_place_13`` all eight late leaves, 37 to 95 ps after the mean, came within 16 ps of it (``top_tree_12``; within 80 um, seven of eight did).

Clock branches under global route
---------------------------------

Global route converged on the tree of ``top_cts_8`` (``top_grt_diag_9``, 0 overflow after 40 iterations, 14 min
16 s), but the scheduled branches did not survive it. Read with global-route parasitics, banks 2 and 4 to 7 came
250 to 302 ps after their plan, partitions 2 and 3 34 and 42 ps after, and the link group 30 ps before. The
global route of ``top_grt_8`` (global_route.tcl with repair, on ``top_cts_7``) showed the same before its repair:
setup -441.8 ps and hold -231.5 ps, with a bank's clock at 565.9 ps at FF against 294.0 ps after the tree. That run
was stopped in its repair.

The bank trunk ran through the bank band at y = 137.7 um, where the macros block M1 to M4 and M6 is the only
east-west layer. Its segment from ``clock_trunk_bank_3`` to ``clock_trunk_bank_4``, 100 um, was routed from
(240, 127) um up to the die's north edge and back::

    3   94.1   21.3  111.4  237.9 ^ clock_trunk_bank_3/Y (BUFx24_ASAP7_75t_L)
    3   37.1   37.0  248.3  486.2 ^ clock_trunk_bank_4/Y (BUFx24_ASAP7_75t_L)

against 35.2 fF and 45.3 ps after the tree. The partition trunk, along the partitions' north edges at y = 89.1 um,
stayed between y = 46.7 and 91.2 um and lost 34 to 42 ps.

The fix is one trunk for every scheduled group, along the partitions' north edges, where the router can drop onto
the free M6 tracks over the partitions. The clock pin now comes in on the west edge at that height (y = 87.4 um),
so the path to the far bank is no longer than before, and each bank and register file reaches the trunk by a
vertical spur on M5 or M7, which are 13% and 3% used.

With the clock pin at the new height, the register tree on the new placement (``top_place_15``, -29.0 ps at
placement on 33 endpoints) left 34 of 345 leaves more than 30 ps after the mean of 375.3 ps (``top_tree_13``), not
8, and 21 of them were moved within 30 ps. Each leaf costs ten trial moves, and each trial re-estimates the
parasitics and updates the timing of the whole top, so that tree stage ran for 2 h 15 min at 4 threads.

After the tree and repair (``top_cts_9``, estimates) every scheduled group was within 6.6 ps of plan, with the mean
register arrival at 516.5 ps at SS. Setup was -67.7 ps on 1,134 endpoints, the worst on ``scan_in[6]`` into
``u_port3`` in functional mode and on ``host_ready`` into the host registers, and hold -2.2 ps on 17.

Global route of that tree (``top_grt_diag_10``, 40 iterations allowed) reached zero overflow after 14, in 14 min
55 s. Read with its parasitics, the single trunk did better than the two, but not well enough: the far groups
came up to 114 ps after plan (``bank7`` -113.6, ``u_port3`` -110.5, ``u_port2`` -101.2 ps of lead), the near ones
up to 52 ps before (``link`` +51.8, ``u_port0`` +38.6 ps), and the mean register arrival rose to 551.6 ps. Each
100 um trunk stage reads up to 60 ps slower at FF than after the tree::

    after the tree   4   49.3   22.8   50.9  128.5 ^ clock_trunk_east_2/Y (BUFx24_ASAP7_75t_L)
    global route     4   68.5   29.6  109.7  179.4 ^ clock_trunk_east_2/Y (BUFx24_ASAP7_75t_L)

The trunk nets stay between y = 48.5 and 129.4 um (their spurs to the banks included), so this is no longer a
detour of hundreds of microns. The router puts much of each segment on M2 to M4, whose resistance is up to 2.4
times M5's, while the tree is estimated on M5 alone, and about 19 fF more wire a stage.

Not done
--------

The scheduled branches are tuned against an estimate that global route does not keep. The next fix is to tune
them again against global-route parasitics, before the repair of the global-route stage, and to hold the trunk to
M5 to M7. Until then the clock schedule misses by up to 114 ps at global route, and hold repair there would act on
that error. A global route of ``top_cts_9`` with the clock nets held to M5 to M7 (``top_grt_diag_11``, 8 threads) was
stopped unfinished after 39 minutes and gave no figures. The tree stage's run time with 34 late leaves is not acceptable for make and needs a cheaper trial (the
moved net alone re-estimated) or fewer candidates. No global route with repair, detailed route, GDS or sign-off
run of the top was made, so the top still has no routed layout. The diagnostic runs and the runs in worktree
copies are outside make; their scripts are the committed ones of commit ``520991e``, except where a run is marked
uncommitted.
