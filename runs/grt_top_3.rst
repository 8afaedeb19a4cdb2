Top clock branches on routed wires, and the first routed top
============================================================

After the runs in "Top global route without overflow, and the clock branches that it broke", the top's global route
reached zero overflow, but the scheduled clock branches came up to 114 ps off plan on its parasitics. This record
covers why the router moves the trunk, the trunk positions tried, the second tuning of the branches on routed wires,
and the stages after it. Runs named ``top_*`` here were made from the committed scripts at 8 threads in worktree
copies of the flow, or by make where that is said.

Where the router takes the trunk
--------------------------------

The global route of ``top_cts_9`` with the clock nets held to M5 to M7 (``top_grt_diag_11``), which the last record
gave as stopped, had in fact finished: zero overflow after 26 iterations in 36 min 11 s. It was worse than the
route with M4 to M7, not better. Read with its parasitics, banks 4 to 7 came 195 to 202 ps after plan and partition
2 214 ps after, with the mean register arrival at 528.0 ps.

The router's guides for the trunk nets show why. ``clock_trunk_east_2_net``, whose pins all lie between y = 89 and
128 um, was routed down to y = 6.8 um on M4 and M5 and back up on M7 (78 um), and ``clock_trunk_east_3_net`` kept a
66 um segment on M2 along y = 88.9 um, below its layer range::

    M2 66.12 334.02 88.92   (clock_trunk_east_3_net, top_grt_diag_11)
    M5 84.36 237.69 6.84    (clock_trunk_east_2_net, top_grt_diag_11)
    M7 78.09 295.26 9.69

The same nets in ``top_grt_diag_10`` (clock M4 to M7) have M2 and M3 segments of up to 46 um, so the router keeps
these nets to the clock layers in neither run. Counting the guides that cross the vertical line x = 250 um, the
staging band (y = 87 to 126 um) uses 80 to 110% of the east-west tracks of M2, M4 and M6 in every 0.57 um row,
while over the partitions M6 carries 0 to 2 wires of 8 and the strip under them none at all. The trunk lies on the
band's lowest rows, so in the router's rip-up rounds it is moved wherever it fits.

A trunk in the strip under the partitions
-----------------------------------------

The strip has free tracks on every layer, so the trunk was moved there (uncommitted, ``top_tree_14``), with spurs
up over the partitions on M7. On estimated wires each 100 um trunk stage then took 88 ps against 50 ps, because
every node also drives three spurs of 120 um or more::

    4   57.0   27.6   87.9 1184.8 ^ clock_trunk_east_3/Y (BUFx24_ASAP7_75t_L)
    2   51.9   66.3   90.1 1449.2 ^ clock_leaf_bank7/Y (BUFx12f_ASAP7_75t_L)

The far groups came 337 ps after plan, the tree stage put 20 delay buffers ahead of the register tree, and the mean
register arrival rose to 698.8 ps, over the 600 ps insertion limit. The run was stopped and the trunk stays along the
partitions' north edges.

Late leaves in one timing pass a round
--------------------------------------

The tree stage moved each late register-tree leaf by ten trial moves, each timing the whole top, which took 2 h 15
min for 34 leaves. Every late leaf now tries its next candidate in the same round, with no tree buffer tried by two
leaves in one round. A first version let any number of leaves choose one tree buffer, and leaves it had measured at
8 ps after the mean ended at 55 ps after it, since every moved leaf slowed that buffer. Each tree buffer now takes at
most two moved leaves, and a leaf that ends worse than on its own tap goes back (3 of 34). The tree stage took 17.5
min at 8 threads (``top_tree_15``). It brings 8 of the 34 leaves within 30 ps of the mean, against 21 of 34 for the
one-at-a-time moves.

After the tree and repair (``top_cts_10``, estimates) setup is -30.0 ps on 310 endpoints and hold -29.8 ps on 24 at
FF, and the latest register clock arrives 607.2 ps after the port (a clock gate of ``u_cell_stage``), over the
600 ps limit.

Branches tuned on routed wires
------------------------------

The global-route stage now tunes the branches again after the first route: each group more than 5 ps off plan gains
or loses delay buffers in front of its leaf, the changed nets are routed again incrementally, and after four rounds
each leaf is sized afresh. On ``top_cts_10`` the first route put the groups up to 301 ps after plan (``top_grt_9``)::

    clock branches: bank7 282.1 ps off plan on routed wires, -1 delay buffers
    clock branches: u_port2 301.4 ps off plan on routed wires, -8 delay buffers

After the four rounds every group but banks 6 and 7 was within 31.2 ps of plan, and banks 6 and 7 stayed 84 and 85
ps late, since their branches had no delay buffer left to remove. The tuning counted 10 ps a delay buffer, the
figure on estimated wires, while on routed wires one buffer moved a group by about 16 ps (bank 0 moved 49 ps for 3,
partition 1 156 ps for 9), so the groups swung about their plan from round to round. The stage now counts 16 ps.

That run then stopped before its repair with ``[ERROR EST-0104] inconsistent parasitics state``. The estimator
marks every net that an edit touches, and its full estimate from global route does not clear those marks, while the
placement estimate does. The tuning now ends with a placement estimate before the global-route one.

With the fix, the same stage on ``top_cts_10`` (``top_grt_10``) routed and tuned again, with 16 ps a buffer. The
route is not repeatable between runs at this congestion, and the incremental reroutes of the tuned spurs were
detoured as well: after the four rounds banks 4 to 7 stood 264 to 319 ps late and partitions 2 and 3 240 and 267 ps
late, while the other groups were within 3 ps. Before repair, setup was -603.0 ps on 5,091 endpoints and hold
-229.9 ps on 1,406 at FF, and data nets around the staging band had slews up to 1,038 ps against the 320 ps limit::

    core_clk   setup ss  wns -603.0  tns -1000045.7  failing 5091
    core_clk   hold  ff  wns -229.9  tns -201840.9  failing 1406
    _57732_/B                             320.00 1038.31 -718.31 (VIOLATED)

Its repair ran for more than an hour and was stopped. The slews show that the staging band's congestion detours
data nets too, not only the clock, so the band needs more tracks or fewer wires before the top can close at
global route.

Other taps for the branches
---------------------------

Two more variants were tried from the same placement, neither committed.

The groups' leaves tapped the register tree's own buffers within 250 um, chosen by a predicted arrival
(``top_tree_16``). The register tree needs no delay ahead of it then, and its mean arrival fell to 416.7 ps, but
every group came 17 to 254 ps after plan, because the register tree has no buffer east of x = 309 um and no early
enough buffer near the west groups. Dropped.

A trunk buffer every 50 um instead of 100 (``top_tree_17``) made the trunk slower on estimated wires: the far
groups came 206.9 ps after plan, the tree stage put 13 delay buffers ahead of the register tree, and the mean
register arrival rose to 589.0 ps, next to the 600 ps limit.

On routed wires, though, the 50 um trunk held. Without repair, global route and the tuning of ``top_cts_11``
(``top_grt_12``) left 11 of the 14 groups within 8.3 ps of plan and banks 5 to 7 47.9, 88.6 and 118.2 ps late,
against 7 of 14 and up to 319.1 ps late for the 100 um trunk (``top_grt_11``, the same route as ``top_grt_10``).
Setup was -579.4 ps on 4,135 endpoints (TNS -302,103 ps against -1,000,046) and hold -37.9 ps on 252 at FF. The
trunk now has a buffer every 50 um, and the top goes on to detailed route from ``top_grt_12``. Its mean register
arrival at global route, 625.3 ps, and its latest register clock after the tree, 692.8 ps, are over the 600 ps
insertion limit.

.. list-table::
   :header-rows: 1

   * - run
     - trunk
     - groups within 15 ps of plan, routed
     - worst group
     - mean register arrival
     - setup / hold before repair
   * - ``top_grt_diag_10``
     - 100 um, one tuning
     - 3 of 14
     - bank7 113.6 ps late
     - 551.6 ps
     - not read
   * - ``top_grt_11``
     - 100 um, tuned on routed wires
     - 7 of 14
     - bank7 319.1 ps late
     - 524.5 ps
     - -603.0 ps / -229.9 ps
   * - ``top_grt_12``
     - 50 um, tuned on routed wires
     - 11 of 14
     - bank7 118.2 ps late
     - 625.3 ps
     - -579.4 ps / -37.9 ps

Detailed route
--------------

make took ``top_grt_12`` through detailed route at 12 threads (``top_route_1``) in 1 h 29 min, with a peak of
29.5 GB. The first pass left 46,590 violations, the first optimisation pass 10,838, and the twelfth none::

    [INFO DRT-0199]   Number of violations = 46590.
    [INFO DRT-0199]   Number of violations = 10838.
    [INFO DRT-0195] Start 12th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

So the top routes clean in spite of the staging band's congestion. Its timing is another matter, see above.

The first ECO of the routed top stopped on its own guard. With ``-sequence vt_swap`` the repair still swapped the
pins of 14 cells and resized 16 across footprints in its last pass::

    [INFO RSZ-0051] Resized 3242 instances: 16 up, 0 up match, 0 down, 3226 VT
    [INFO RSZ-0043] Swapped pins on 14 instances.
    Error: eco.tcl, 60 eco: place24055 changed footprint from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_SL

A pin swap leaves the routed wires on the wrong pins, so the ECO now runs with ``-skip_pin_swap`` and
``-skip_last_gasp``. The partition's ECO had made neither kind of move (4 Vt swaps), so its result stands, and its
files were touched in order. Extracted, before the ECO, the routed top misses setup by 737.7 ps on 4,962 endpoints
and hold by 41.2 ps on 350 (``top_route_1``); the Vt swaps brought setup to -371.4 ps.

With the fixed ECO (``top_eco_1``, 3,191 Vt swaps, no wire touched), fill and extraction (``top_final_1``) the
first routed top has a GDS, netlist and SPEF. Its extracted timing::

    core_clk   setup ss  wns -542.7  tns -157807.7  failing 2628
    core_clk   hold  ff  wns -41.2  tns -4450.3  failing 354
    Vt mix LVT 21077 RVT 42226 SLVT 8317 (SLVT 11.6%)

The worst setup paths end on the host registers (``host_data[60]_reg``), through the read crossbar from the
late-clocked banks and the detoured nets of the staging band. ``runs/rxb_top_final.png`` is its picture (fill
covers the cells; the partitions are the hatched row at the south edge).

Not done
--------

Repair at global route was skipped, so the routed top misses setup by 543 ps and hold by 41 ps. The schedule of
banks 5 to 7 misses by up to 118 ps on routed wires and the register tree's insertion is over 600 ps. The staging
band's congestion is the cause of most of both and needs a floorplan change. The whole sign-off run of the routed
top and the own checks on its final netlist are recorded in the README and ``signoff/pending`` as they finish.

Sign-off of the first routed top
--------------------------------

``signoff run signoff/rxb_top.toml`` on ``top_final_1`` (``top_signoff_2``, 27 min) passes DRC, LVS, antenna,
structure, grid, routing, placement, equivalence with the RTL, crossings, gate simulation, power, parasitics,
corners and the SDC checks, and leaves open ``slack`` (setup -542.7 ps at SS), ``electrical`` (1,609 pins over the
320 ps slew limit, worst 925.5 ps), ``clocks`` (port-register skew 72.4 ps against 44.4, clock slew 118.8 ps at TT
on 7 pins), ``ir`` (12.9% static drop at the order-queue macros), ``size`` (the locked cell count), ``levels`` (the
partition's report predates a file change) and ``record``. The scan shift simulation passes on the final netlist
(12 chains, 32,103 scan flops) and hold buffers are 7.15% of the top's cell area, SLVT 11.6%.

The partition's run was made again (``port_signoff_4``, SIGNOFF PASS), since the top's ``levels`` check found its
report older than a file that it compares, and the top's run again with ``--record`` (``top_signoff_3``), which
wrote the top's figures to ``runs/signoff.csv``. Its open checks are the five above, each with its row in
``signoff/pending``; ``levels`` and ``record`` failed there only because their own pending rows were still
listed, and those rows are removed.
