Top floorplan from the data flow: bus taps, guides and the clock trunk
======================================================================

After the runs in "Top clock branches on routed wires, and the first routed top", the top was routed clean but missed
setup by 543 ps, with the staging band's rows 80 to 110% full at global route and the far banks' clock detoured. This
record covers why the band was full, the bus taps and placement guides that emptied it, the clock trunk that
followed, and repair at global route. The runs were made from the committed scripts in worktree copies of the flow
(``top_place_16`` in the build folder), at the thread counts in ``runs/runs.csv``. The diagnostic global routes
(``top_grt_diag_*``) are global_route.tcl's route alone on a placed database, with congestion allowed.

Why the staging band was full
-----------------------------

Tracing the synthesized write buses back from a bank macro's write data pins showed that abc had merged the eight
sources of every bus bit into one small gate tree that mixes all four ports (``OA222x2``, ``OA22x2`` and ``AND3x1``
on entries 0 to 7). The placer then put the eight staging registers of each bit together, one bit slice beside the
next, in the middle third of the die::

    bank 3 wd_in[5]: AND3x1 (299,105) <- OA222x2 (298,104) <- E6 (298,104) E5 (296,104) E0 (294,104)
                                      <- OA222x2 (297,105) <- E4 (295,104) E3 (295,105) E1 (294,105)

Every port's 512 cell bits then crossed the band to reach their slices, on top of the 1,024 bus wires. Counting
placed nets whose pins span a cut in the staging band gave 690 to 1,505 nets at every cut from x = 100 to 350 um,
with each port's staging registers at x = 180 to 328 um whatever the port (``top_place_15``).

Fixes
-----

- **Bus taps.** The buses are written as taps (``bus_tap``, one AND-OR cell a bit: the bus passes and two sources
  join it) and joins (``bus_join``), which synthesis keeps as separate modules through abc and flattens once their
  cells are named. Each bank's write bus starts at both ends of the port row and runs to its home port; each read
  bus bit gathers the banks on either side of its home bank. The logic is unchanged (the bench passes all twelve
  runs). A first version ran the read buses as chains too, seven taps in series for a bit whose home is bank 0;
  that path missed setup by 56.4 ps at placement at about 90 ps a tap (``top_place_17``), so the read side is a
  tree that joins neighbouring banks first.
- **Placement guides.** With the taps but no guides, timing-driven placement still drew the staging registers of
  ports 0 and 3 towards the middle (medians at x = 179 and 326 um over partitions spanning 39 to 127 and 337 to
  425 um). Each port's registers and clock gates are now moved after a first placement, in the order it gave them,
  over their own partition and the staging band's height, and held while the rest is placed again. An incremental
  second pass left the other cells where they were (the taps did not move), so the second pass is a full one.
- **Host pins.** Bit i of every lane leaves above its home bank, where the read tree of that bit ends, and the
  control pins stand in the gap between the two middle tiles.
- **Band heights.** The staging band takes 0.7 of the height over the partitions and banks (49.7 um) against 0.55
  before, since the host band used at most 43% of its tracks.

.. list-table::
   :header-rows: 1

   * - run
     - netlist and placement
     - setup at placement (SS, estimate)
     - staging band, most guides at a cut
     - global route
   * - ``top_place_17`` / ``top_grt_diag_12``
     - read chains, incremental guides
     - -56.4 ps on 1,161
     - M2 115%
     - 0 overflow after extra iterations
   * - ``top_place_18`` / ``top_grt_diag_13``
     - read trees, no guides
     - -68.1 ps on 85
     - 1,800 of 2,731 (66%)
     - 0 overflow, 2 min 20 s
   * - ``top_place_19`` / ``top_grt_diag_14``
     - guides over the partitions' width
     - -33.9 ps on 48
     - 1,872 (69%)
     - 0 overflow, 2 min 33 s
   * - ``top_place_20`` / ``top_grt_diag_15``
     - guides over width and band height
     - -51.9 ps on 145
     - 1,938 (71%)
     - 0 overflow, 2 min 29 s

The guides that also stretch the band's height spread its load over more rows: at x = 160 um 13 of the band's 91
global-routing rows fill their M4 tracks, against 26 with the guides over the width alone, and at x = 260 um 6
against 21. The worse setup at placement is on the read path (``lane_select`` to ``skid_data``), which the guides
do not touch, so the stretched guides were kept. The earlier floorplan's global route took 15 to 20 min with 13 or
more overflow iterations; these need none. The placement picture is ``runs/rxb_top_place.png``.

Clock trunk
-----------

On ``top_place_19`` the 50 um trunk of "Top clock branches on routed wires, and the first routed top" brought the far
groups 188.9 ps after plan on estimated wires, so the tree stage put 12 delay buffers ahead of the register tree and
its mean arrival rose to 599.6 ps (``top_tree_18``)::

    clock branches: far groups 188.9 ps after plan, 12 delay buffers ahead of the register tree,
        mean register arrival of core_clk at SS 599.6 ps

After repair and global route its mean was 663.0 ps, over the 600 ps insertion limit, and setup -106.2 ps on 4,746
endpoints (``top_cts_12``, ``top_grt_13``). On the routed top of ``top_final_1`` the register tree's own buffers
take about 310 ps from its root to a leaf (seven levels), and the trunk to bank 7 took 458 ps over nine stages, two
of them detoured (73 and 111 ps).

With the band no longer full the 100 um trunk was tried again on ``top_place_20`` (``top_tree_19``): the far groups
came 100.5 ps after plan, 7 delay buffers, mean 522.8 ps, and every group within 8.4 ps of plan on estimated wires.
On routed wires, before repair, every group was within 8.1 ps of plan and the mean register arrival was 560.9 ps
(``top_grt_14``)::

    bank5          2     110.0     101.9      -8.1
    u_port3        1      91.0      85.8      -5.2

The trunk is 100 um again. The tuning on routed wires still swung by about 10 ps a round (a group 9.7 ps early
gained a buffer and came 6.2 ps late), because one delay buffer moves a group by 16 ps and the loop acted on any
error over 5 ps.

Repair at global route
----------------------

With the route uncongested, repair at global route was run on the top again. On ``top_grt_14`` it took about 11
minutes and brought setup from -116.9 ps on 3,239 endpoints to -25.8 ps on 1,165 (TNS -10,221 ps), and hold at FF
from -9.0 ps to +2.0 ps with 27 hold buffers. The worst paths left run from the bank schedule's write picks through
the write taps to the banks of the east half (``write_pick[49]_reg`` to bank 6). This is within 5% of the period,
so ``top_grt_14`` goes to detailed route.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_grt_12`` (before)
     - ``top_grt_14``
   * - global route
     - 13 overflow iterations, 15 min
     - none, 1 min 11 s
   * - staging band, most guides at a cut
     - 80 to 110% of the tracks in every row
     - 2,004 of 2,731 (73%); at x = 160 um 23 of 91 rows full on M4
   * - scheduled groups on routed wires
     - 11 of 14 within 8.3 ps, banks 5 to 7 48 to 118 ps late
     - 14 of 14 within 8.1 ps
   * - mean register arrival at SS
     - 625.3 ps
     - 560.9 ps
   * - setup at SS after repair
     - not repaired (-579.4 ps on 4,135)
     - -25.8 ps on 1,165
   * - hold at FF after repair
     - not repaired (-37.9 ps)
     - +2.0 ps

The congestion map of ``top_grt_14`` is ``runs/rxb_top_congestion.png``.

The second routed top
---------------------

``top_grt_14`` went to detailed route in the checkout (``top_route_2``, 12 threads): 36,416 violations after the
first pass, none after the fifth, no antenna violation, 41 min. A first start was killed by the kernel's
out-of-memory handler four minutes in, while other jobs held most of the memory (``top_route_diag_2``). The ECO
swapped 776 cells to a faster Vt (``top_eco_2``), and fill, extraction, GDS and the views followed
(``top_final_2``). Extracted at SS and FF:

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_final_1``
     - ``top_final_2``
   * - setup at SS
     - -542.7 ps on 2,628 endpoints
     - -81.3 ps on 88 (one clock gate enable; next -23.5 ps on ``host_ready``'s fanout)
   * - hold at FF
     - -41.2 ps on 354
     - -11.3 ps on 51
   * - slew over 320 ps at SS
     - 1,609 pins, worst 925.5 ps
     - 40 pins, worst 479.5 ps
   * - ``core_clk`` insertion, every sink, flat
     - 453.4 to 654.6 ps
     - 417.2 to 565.4 ps
   * - skew over the registers
     - 109.2 ps
     - 95.4 ps
   * - scheduled groups within 15 ps at SS
     - 6 of 14
     - 0 of 14 (every lead 16.4 to 32.6 ps short)
   * - port-register skew (sign-off)
     - 72.4 ps against 44.4
     - passes
   * - clock slew at TT
     - 118.8 ps on 7 pins
     - 70.2 ps on 1 pin
   * - hold buffers, SLVT
     - 7.15%, 11.6%
     - 7.12%, 11.3%

The offsets came short on every group by about the same amount: the register tree came out about 44 ps faster on
extracted wires than on the global-route estimate (mean 516.8 against 560.9 ps), the branches only 11 to 28 ps.

The sign-off run (``top_signoff_4``, 23 min) failed ``equiv``: four of 4,448 macro inputs, write data bit 21 of
banks 0 and 4, differ from the synthesized netlist, and the gate simulation and the RTL comparison fail with
them. Tracing ``entry_data[21]_reg`` through the stage databases found its output driving its loads at global
placement, through a repair buffer tree at placement (``rebuffer44597`` at the root), and only chain 8's next
scan input after the tree. That buffer tree also fed the old end of chain 8, so the reorder's walk back from
``scan_out[8]`` through buffers reached ``rebuffer44597/A`` and moved it, with the whole functional fanout, to the
chain's new last flop::

    4_place.odb:  QN net _09197_ loads: rebuffer44597/A
    5_1_tree.odb: QN net _09197_ loads: entry_data[36]_reg/SI

The walk now stops at the first net with other loads (``6d1834d``); on ``top_place_20`` chain 8's tail is then the
port buffer's input, and the other chains' tails are as before. Because of that fault the IR check could not run
its workload on the final netlist. The top must be built again from its tree stage, with the power grid of
``19a073a`` from its grid stage, before the next sign-off run.

The third routed top
--------------------

The top was built again from its floorplan with the committed flow of ``6d1834d`` (the new power grid, the
reorder fix and the tuning deadband), at 8 threads to global route and 12 after. The placement came out as
``top_place_20``. At global route the tuning settled in three rounds with no group more than 8 ps off (before, it
swung every round), every group was within 7.1 ps of plan, and repair left setup at -33.4 ps on 929 endpoints and
hold at +1.9 ps (``top_grt_15``). Detailed route took 67 min against 41, with 40,871 violations after the first
pass and one left for two passes before the last, probably for the denser M5 straps; no antenna violation. The ECO
swapped 934 cells (``top_final_3``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_final_2``
     - ``top_final_3``
   * - equivalence, RTL, gate simulation
     - fail (reorder fault)
     - pass
   * - static IR drop, VDD / VSS
     - not run
     - 0.85% / 1.02% (limit 2%)
   * - setup at SS
     - -81.3 ps on 88
     - -48.3 ps on 119
   * - hold at FF
     - -11.3 ps on 51
     - -14.9 ps on 191
   * - slew over 320 ps at SS
     - 40 pins
     - 111 pins, worst 387.4 ps
   * - insertion, every sink, flat
     - 417.2 to 565.4 ps
     - 408.7 to 572.1 ps
   * - skew over the registers
     - 95.4 ps
     - 100.2 ps
   * - scheduled leads short of plan at SS
     - 16.4 to 32.6 ps
     - 19.3 to 55.3 ps

The sign-off command ran on it in part (``top_signoff_5``: equivalence, RTL, gate simulation, power, IR, slack,
clocks, electrical, LVS and routing); DRC and the rest were not run on it. Every check that the reorder fault had
broken passes, and the power grid of ``19a073a`` meets the top's IR share with the margin that its analysis
predicted. The schedule's deficit grew: the groups were tuned to within 8 ps of plan at global route, and
extraction again shrank every lead, by 12 to 48 ps; the estimate at global route does not follow the extracted
register tree closely enough for the 15 ps window.

Not done
--------

The retune's swing is fixed only after ``top_grt_14`` (``7e65664``). The routed top keeps the first top's power
grid, so its IR drop is still open. No hold-fixing ECO exists on the routed database yet, and the offsets need a
correction after extraction or a better estimate at global route.
