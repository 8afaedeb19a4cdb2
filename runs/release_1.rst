Release run 1: make signoff in a clean clone of 3e54cf9
=======================================================

The release run is one ``make THREADS=12 signoff`` in a fresh clone of ``3e54cf9`` under the build cache, begun at
18:29 UTC on 2026-12-25. It is also the first layout of the fourth setup attempt (``runs/setup_top_1.rst``). A
session can stop a run that takes longer than it has left, so this record gives the stages in the order they
finished and says where the run stood when each part was written.

Partition
---------

The partition's stages ran from 18:29 to 19:02 beside the CI run of ``3e54cf9``. A make of the same stages in a
clean clone of ``f9edc55`` at 12 threads, earlier the same evening, wrote a ``6_final.def`` equal to
``port_final_3``'s but for its header (``port_repro_1``), and ``3e54cf9`` changes no input of the partition's
layout, so its result is expected to equal ``port_final_3`` too. That comparison was not made for this run.

Top to global route
-------------------

Synthesis gave 57,168 cells (7,343.9 um2), as in ``top_synth_dev_1``. The stages' own reports, on placement and
global-route estimates:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps), TNS, failing
     - hold at FF (ps)
     - cells
     - earlier top (``top_place_21``, ``top_cts_14``, ``top_grt_15``)
   * - placement (ideal clocks)
     - -68.8, -1,940, 116
     - +1.2
     - 66,013
     - -51.9, -2,452, 145
   * - tree and repair
     - -49.1, -70,624, 3,183
     - -1.4
     - 76,463
     - -47.0, -34,068
   * - global route, before repair
     - -133.5, -128,394, 4,064
     - -10.8
     - 76,478
     - -116.9 on 3,239 (``top_grt_14``)
   * - global route, after repair
     - -61.3, -85,448, 3,595
     - +2.2
     - 76,556
     - -33.4, -11,141

The branch tuning at global route did not settle as it had before. Its second round read the register mean 30.9 ps
later than its first (554.9 to 585.7 ps), moved every group by one to four delay buffers, and took three back from
six groups in its third round:

::

    clock branches: routed round 1, mean 554.8775399571995 ps, 8 groups off plan
    clock branches: routed round 2, mean 585.7411749055694 ps, 14 groups off plan
    clock branches: routed round 3, mean 585.7376215006344 ps, 7 groups off plan
    clock branches: routed round 4, mean 585.7376215006344 ps, 0 groups off plan

A fresh global route of the stage's own database, in a session of its own at 3 threads (``rel1_grt_probe``),
reads the mean at 561.4 ps, close to ``top_grt_15``'s 561.1 ps. The jump therefore comes from the estimates after
the tuning's incremental routes, not from the tree, and the groups were tuned to a mean about 24 ps too late. The
ECO rounds measure the groups again on extracted wires. The same probe found the failing endpoints in these
classes (worst slack by the estimate):

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - worst (ps)
   * - bank schedule write picks into the bank macros
     - 1,194
     - -100.9
   * - partition ``cell_ptr`` into the staging data registers (the slot rotation)
     - 1,572
     - -64.7
   * - ``host_ready`` into the host data registers
     - 394
     - -59.5
   * - ``lane_select`` through the read crossbar into the skid and host data registers
     - 361
     - -84.7

On the ``host_ready`` path the logic is now 337 ps from the pin to the flop (373 ps on ``top_final_5``): one NOR2,
an inverter, three buffers and the kept AO22. The AO22 alone takes 83.9 ps, because the BUFx3 before it drives 32
of them with a 104.6 ps edge. The flops capture 111 ps ahead of the reference register with OCV, where they were
60 ps ahead on ``top_final_5``, because of the late mean above.

Detailed route
--------------

The detailed route ran from 19:42 to 20:31 and left no DRC or antenna violation. Extracted, before any ECO (the
first round's own report and ``rel1_route_probe``, a session of its own on the route's SPEF at 2 threads):

::

    core_clk   setup ss  wns -129.8  tns -139836.2  failing 4676
    core_clk   hold  ff  wns -27.3  tns -1376.2  failing 283

against -90.2 ps on 2,293 endpoints and -14.9 ps of hold on 191 for ``top_route_3``. The register mean is 521.7 ps
at SS. Every scheduled group arrives 27 to 62 ps later than its plan, about the 24 ps of the tuning's late mean
plus the register tree's usual gain on extracted wires, and the first ECO round takes two to four delay buffers
out of twelve of them. Its register-leaf pass moves 13 late leaves, ten of them off one level-5 tree buffer
(``clkbuf_5_7_0``), where ``top_final_3`` had one. The failing endpoints by class:

.. list-table::
   :header-rows: 1

   * - paths
     - endpoints
     - worst (ps)
   * - partition ``cell_ptr`` into the staging data registers
     - 2,863
     - -114.9
   * - ``lane_select`` into the skid and host data registers
     - 696
     - -99.7
   * - bank schedule write picks into the bank macros
     - 617
     - -59.0
   * - ``host_ready`` into the host data registers
     - 274
     - -67.2
   * - ``scan_in[4]`` into ``scan_entry_4``
     - 1
     - -43.0

The partitions launch late by the same 48 ps that their groups are off plan, which explains most of the first
class. The ``host_ready`` logic takes 366 ps here: the kept AO22s wait for a buffer tree that placement repair
built with a BUFx5 driving 20 loads (106 ps) and a BUFx3 driving 36 (89 ps at the AO22), which the ECO rounds'
repair can rebuild. ``scan_entry_4`` is a new miss: its flop stands 6 um from its pin, but the path takes 357 ps,
about what hold buffers on the pin's net would cost at SS, since the port's hold counts from the early mean with
no wire to help. The other three entry flops have 45 to 123 ps of slack.

The ``scan_in[4]`` path was read in the routed database: the port drives ``wire3437`` (x = 31.6 um),
``place43127`` (112.5 um), ``place43126`` (222.2 um) and ``wire44834`` (116.5 um) before it reaches
``scan_entry_4`` at x = 3.2 um, and ``scan_in[6]`` likewise runs out to 217 um. Timing-driven global placement had
left repeaters on the port's long wire to the partition before the stitch, and the stitch hung the entry flop
behind them. The stitch now feeds the flop from the port's own net and removes those repeaters; a global placement
of the old synthesized top with it (``scan_stitch_2``) removed 0, 1, 3 and 4 repeaters on chains 0, 2, 4 and 6.
That fix came after ``3e54cf9`` and is not in this run.

First ECO round
---------------

The first round (clock only, 34 nets routed again, one DRT-1231 restart) brought ten groups within 10 ps of plan.
Banks 6 and 7 lead by 85 ps, and the split order and link groups by 167.3 and 198.4 ps, the same overshoot that
the split gave in ``top_eco_3``, which the second round takes back. Its incremental route leaves violations, so
it only measures, as designed.

Second ECO round
----------------

The second round's own measurement, on the first round's extraction, showed what the first round's leaf moves
did. Five leaves moved to the tree's root or a level-1 buffer now arrive 135 to 157 ps before the mean and take
seven to nine delay buffers each, and the leaves left on the level-5 buffers that took the other moved leaves are
80 to 97 ps late, so 32 leaves move again. Banks 6 and 7 stay 24 to 25 ps late, because the global route's tuning
had already taken every delay buffer out of their chains and a round can only remove buffers that are there.

::

    clock eco: clkbuf_leaf_303_core_clk_regs 138.2 ps before the mean, 7 delay buffers
    clock eco: clkbuf_leaf_321_core_clk_regs 156.5 ps before the mean, 9 delay buffers
    clock eco: clkbuf_leaf_310_core_clk_regs 96.9 ps after the mean, to move from clkbuf_5_6_0_core_clk_regs to clkbuf_5_7_0_core_clk_regs, 7.9 um away
    clock eco: 0 groups split, 3 groups retimed, 5 early and 32 late leaves, 0 slow clock pins
    eco: 37 flops behind partition outputs held to 26.0 ps of hold uncertainty

The rule for a late leaf took the nearest tree buffer that arrives earlier than the leaf's own driver, however
much earlier. After ``3e54cf9`` it takes the buffer whose output, plus the leaf's own delay, lands nearest the
mean, only when that is within half the tolerance, and puts at most two moved leaves on one buffer a round. Run on
this route's extraction alone (``rel1_leaf_probe``, measurement only, no edit), it moves 12 of the 13 late leaves
to level-3 to level-5 buffers, predicted 0.2 to 18.1 ps from the mean, and leaves one that no buffer within
150 um can serve. The prediction leaves out the longer wire to the new buffer, and twelve late leaves on one
level-5 buffer (``clkbuf_5_7_0``) point to that buffer's own feed, which no rule here moves. Neither change is in
this run.

After the second round, extracted (its own report):

::

    core_clk   setup ss  wns -127.6  tns -85333.2  failing 2469
    core_clk   hold  ff  wns -8.8  tns -49.2  failing 15

against -86.7 ps, TNS -9,141 ps, for ``top_eco_4``. Every group but four is within 15 ps of plan; banks 6 and 7
are 17 to 18 ps late, ``link`` 27.8 ps early and ``u_port2`` 13.7 ps early. The worst path starts at
``lane_select[46]_reg``, whose leaf now arrives 63 ps after the mean while the skid register captures near it (76
ps of skew between the two), and a BUFx4 that the round's repair cloned takes 262.8 ps on its rerouted net.

Run 1 stopped
-------------

The run was stopped at 22:20 UTC during its third round, 3 h 51 min after it began. Its clock tree had been
disturbed by the first round's leaf moves and its branches by the tuning's late mean, both fixed after
``3e54cf9``, so its sign-off figures would not have described the flow as it now stands, and the session had too
little time left for its third round and both sign-off runs. Release run 2, ``make THREADS=12 signoff`` in a clean
clone of ``d7cbf3d``, began at 22:21 UTC in its place.

Run 2's global route showed that reading the mean once is not the whole fix. Its first round, on the fresh
route, read the mean at 554.5 ps and added one or two delay buffers to ten groups; after the incremental route,
the second round read banks 6 and 7, which it had not touched, 31 ps late against that same mean, and took delay
buffers out of seven groups:

::

    clock branches: routed round 1, mean 554.5133810913603 ps, 10 groups off plan
    clock branches: routed round 2, mean 554.5133810913603 ps, 9 groups off plan
    clock branches: bank6 31.1 ps off plan on routed wires, -1 delay buffers
    clock branches: u_port3 45.1 ps off plan on routed wires, -3 delay buffers

So the estimate after an incremental route moves the groups' arrivals as well as the register mean, by about 30
ps and not equally. Only the first round, on a fresh route, can be trusted; the later rounds need a fresh global
route each, or should be left to the ECO rounds on extracted wires. That is not yet changed, and run 2 carries it.
