Release run 6: make signoff in a clean clone of db9ed20
=======================================================

``make THREADS=12 signoff`` in a fresh clone of ``db9ed20``, begun at 00:56 UTC on 2026-12-27. Against release run
5 it carries the scan entry flops in the RTL, an enable cell beside each staging clock gate (``d0f59a2``) and the
double-spacing rule on the clock nets above the register leaves (``db9ed20``), and every ECO change that run 5
took up while it was resumed. This record gives the stages in the order they finished.

Partition
---------

The partition's stages ran from 00:56 to 01:38 UTC. Its ``6_final.def`` and its SS view are byte for byte those of
release run 5, whose partition equals ``port_final_3``; the spacing rule does not apply to it, since it has no
scheduled clock.

Top to placement
----------------

Synthesis, floorplan, power grid, global placement and placement ran from 01:38 to about 02:00. The guides now hold
1,029 cells over each partition (release run 5: 1,026), the two enable cells and one slot compare of each port
among them. The stitch put each entry flop and its inverter by its pin and removed 0, 1, 2 and 4 repeaters from
the entries of chains 0, 2, 4 and 6. In ``4_place.odb`` every staging clock gate has its enable cell within 1 um,
about 28 um west and 50 um north of its partition's ``cell_valid`` pin. The placement stage's own report:

::

    core_clk   setup ss  wns -13.5  tns -63.5  failing 9
    core_clk   hold  ff  wns 1.6  tns 0.0  failing 0

against -17.4 ps (TNS -398.7 ps, 49 endpoints) and +1.2 ps for run 5's placement, with 67,354 cells and 7.9% SLVT.

Top to global route
-------------------

The tree (02:08), the tree repair (02:12) and the branch tuning (02:27) ran as in run 5; the tree repair stage's
-51.0 ps compares with run 5's -46.7 ps. The spacing rule went on 263 nets at the tuning's route,
224 at the global-route stage's first route, and again on the stage's fresh route. Both routes ended with no
overflow after extra iterations (18 min each). The stage's reports, before repair and after the repair was
routed afresh:

::

    grt_before_repair  core_clk   setup ss  wns -87.8  tns -52564.3  failing 2284
    grt_before_repair  core_clk   hold  ff  wns -4.1  tns -9.0  failing 4
    grt                core_clk   setup ss  wns -49.4  tns -14882.6  failing 1315
    grt                core_clk   hold  ff  wns -11.4  tns -76.3  failing 12

Run 5 stood at -64.1 and -88.7 ps (TNS -36.5 ns), hold -3.2 ps. Before repair the worst paths ran from
``u_host_read.unretired[3]_reg`` into the link macros, whose branch the global route read 51 ps past its aim; after
it they are write picks into banks 0 and 1 (-49.4 ps). On the fresh route every group stood 36.5 to 59.3 ps ahead
of plan (the tuning aims at plan plus 50 ps, since a global route reads each lead about 50 ps longer than
extraction), register mean 517.5 ps. Detailed route began at 03:15.

Detailed route
--------------

Detailed route ran from 03:15 to 05:22 UTC (124 min at 12 threads, peak 31.5 GB; run 5's took 70 min) and ended
with 0 violations and 0 antenna violations, 1,324,505 um of wire. The first iterations ran longer and left more
violations than run 5's (53,497 and 16,189 after iterations 0 and 1, against 49,456 and 14,872), which we put down
to the spacing rule; that was not separated from the other changes. The extraction took 1 min. ECO round 1 read
the routed and extracted top at

::

    core_clk   setup ss  wns -174.9  tns -102779.7  failing 3040
    core_clk   hold  ff  wns -19.8  tns -135.9  failing 15

against run 5's -283.5 ps (TNS -161.8 ns) and -6.6 ps, and found every scheduled group 37.4 to 61.7 ps short of its
plan (run 5: banks 0 and 1, order, link and u_port0 about 45 ps short, banks 4 to 7 within 12 ps). On the
global-route stage's fresh route the same groups had read 36.5 to 59.3 ps ahead, so extraction reads each lead
about 95 ps shorter than that route, where run 5's banks 0 and 1 had shown 101 ps and its banks 4 to 7 about
55 ps. The round adds two or three delay buffers to every group. It began at 05:23 and was stopped with the session at
05:30; make began it again at 05:48.

ECO round 1
-----------

The round added 2 or 3 delay buffers to each of the 14 groups, one delay buffer in front of four early leaves, moved
one late leaf (``clkbuf_leaf_329``, from ``clkbuf_5_4_0`` to ``clkbuf_4_4_0``) and buffered one slow clock pin, 45
cells in all. Nine more leaves, 15 to 23 ps after the mean on failing paths, found no tree buffer within its
limits; five of them (``clkbuf_leaf_297``, ``299``, ``318``, ``319``, ``320``) clock the write picks and bank rows
just south of the bank band. Its incremental route stopped once on a pin without access (DRT-1231), freed that net
and ran again, and its detailed route took 57 min (peak 35.3 GB) and left 137 violations, which the next round's
full reroute removes. Extracted, register mean 489.6 ps:

::

    core_clk   setup ss  wns -169.3  tns -118720.7  failing 3463
    core_clk   hold  ff  wns -18.6  tns -152.8  failing 21

Every scheduled group came within 7 ps of plan but ``link`` (15.9 ps early). The incremental route laid the net of
``clkbuf_5_4_0`` (the APB counters by the west column), which had lost one leaf, about 22 ps slower: its leaves'
input wires read 32 to 38 ps where the detailed route had given 13 to 17 ps (read by a probe at 2 threads on
``5_2_route`` and ``5_2_1_clock``). The second round therefore found six of those leaves about 40 ps late and
moved them to level-4 buffers, on a slowness that its full reroute would have taken away in any case. This is the
weakness noted before run 6, that the first round's incremental route treats new and changed clock nets
differently from the full reroutes; here it cost moved leaves, not slack.

ECO round 2
-----------

The second round's measurement retimed ``link`` by one delay buffer and moved seven late leaves, six of them off
``clkbuf_5_4_0``. Its repair, timed on the extraction with the new nets read with no wire, inserted 18 slew
buffers, resized 1,507 cells (1,308 of them Vt swaps), cloned 5 and ended at -1.4 ps in its own view
(-144.9 ps at its start), then inserted 35 hold buffers. Every signal net was routed again from a fresh global
route, which began at 07:08: the spacing rule went on 270 nets, the global route needed extra iterations and
ended with no overflow, and detailed route took 141 min (24.2 h of CPU at 12 threads, peak 33.0 GB) and ended with
0 violations. It took about 2.2 times the CPU of run 5's second round for about the same violations after
each iteration (24.2 h against 10.9 h; the first iteration 6.7 h against 3.1 h). The spacing rule is the one change to the route between the
two runs, but that was not separated from a slower host. Extracted, register mean 488.2 ps:

::

    core_clk   setup ss  wns -101.1  tns -22614.2  failing 1108
    core_clk   hold  ff  wns -2.0  tns -2.0  failing 1

Every scheduled group is within 6.6 ps of plan (banks -5.0 to +6.6 ps, order -0.2, link -3.8, partitions -6.0 to
-2.6). The worst paths are write picks into bank 1 (``write_pick[12]`` launched 18.6 ps after the mean, 651 ps
of data path through a BUFx4 clone driving 14 taps, 140 ps, and 130 ps from one bus segment to the next tap), then
``retire_slot`` into ``rd_start`` (-88.8 ps). 25 pins are over the slew limit, up to 395.8 ps. Run 5's second round
had read -83.4 ps.

The round wrote its database, SPEF and reports under the name ``_e0e18c1d6e550000_p_odb__dbITerm``, and round 3
stopped at its start on a missing ``5_2_2_repair.odb``. The clock spacing rule's loop in
``flow/route_setup.tcl`` (``db9ed20``) used ``output`` as its loop variable at the top level of the scripts that
source it, and ``flow/eco_reroute.tcl`` keeps its database name in that variable, so the name became the last pin
handle of the loop. Make went on past the reroute because its recipe ended without error. ``e23c9c5`` gives the
loop's variables a prefix. The run's checkout was moved to ``e23c9c5`` (records, the probe record
``runs/clock_split_1.rst`` and that fix), the three files and six reports were renamed to ``5_2_2_repair``, and
every target up to ``5_2_2_repair.spef`` was marked up to date with ``make -t``, since the fix changes no command of
the stages before it; the names are not written inside the database or the SPEF. Make resumed with round 3 at
09:54.

ECO round 3
-----------

Round 3 measures the clock and edits none of it. Every group stood within 6.6 ps of plan, and four late leaves on
failing paths (``clkbuf_leaf_297``, ``299``, ``319``, ``320``, 16 to 23 ps after the mean) again found no tree
buffer within reach. Its slew repair (40% margin) inserted 749 buffers in 643 nets and resized 175 cells. Four
minutes into its setup repair it stopped:

::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco_route.tcl, 115 GRT-0703

``flow/eco_route.tcl`` started an incremental global route in every round, although only a round that routes its
changed nets in the same session (round 1) ends it; the full-reroute rounds write their database without wires
and route it afresh in a session of their own. Run 5's third round, and a probe of this round's estimate on run 5's
database, had passed the same point. ``317087a`` starts the incremental route only where it is ended. The checkout
was moved to ``317087a`` and the targets up to ``5_2_2_repair.spef`` marked up to date again, since rounds 1 and 2
edit nothing through the incremental route and round 2 never ended it. The round then ran through: its setup repair
(25 ps margin, placement estimates for the new nets) went from -101.1 ps to +7.0 ps in its own view with 91
buffers, 1,444 resized cells (1,167 Vt swaps) and 5 clones, and its hold repair inserted 4 buffers, 847 cells in
all. The reroute of 83,600 nets began at 10:43 and was stopped with the session; it begins again from
``5_2_3_repair_edit.odb`` when make is run in the same folder.
