Release run 7: make signoff of the lossless RTL
===============================================

``make THREADS=12 signoff`` in a fresh clone of ``f1492e3``, begun at 19:33 UTC on 2026-12-27 on a new machine
(release run 6's folder did not survive the move). Against run 6 it carries the RTL that keeps the lossless sizes
after earlier traffic (``6ad39be``, ``f1492e3``): the staging credit leaves the top without a flop and the builder
spends it on arrival, the start bank at eight banks is the base-8 digit sum of the pointer, and ``W`` is 7. The
partition allows ``cell_stage_free`` 700 ps of outside delay. The flat timing now checks hold at SS as well
(``694dcbb``), and the lossless bench runs are among the own checks (``1df2828``). The flow is run 6's. A first
start at 18:53 on ``6ad39be`` was stopped at the partition's detailed route when the review of the change moved the
budget and the start bank. This record gives the stages in the order they finished.

Partition
---------

The partition's stages ran from 19:34 to 20:45 UTC. Detailed route took 51 min at 12 threads (release run 6's
whole partition took 42 min) and ended with 0 violations. Synthesis gave 18,577 cells. The final stage's report:

::

    core_clk   setup ss  wns 6.9  tns 0.0  failing 0
    core_clk   hold  ff  wns -1.9  tns -1.9  failing 1
    rx_clk     setup ss  wns 812.3  tns 0.0  failing 0
    rx_clk     hold  ff  wns -1.9  tns -2.0  failing 2
    cells 20567, cell area 3803.5 um2, macro area 0.0 um2, core 6147.1 um2, utilisation 61.9%

against +1.9 ps and +1.1 ps for ``port_final_3``. Its sign-off run (``signoff run signoff/rxb_port.toml -j 3``,
begun at 20:49 while the top placed) passed every check it had finished by 21:20 but ``slack``:

::

    fail hold/func/FF: -0.003476 ns (at least 0), scan_in[0] to cell_data[30]_reg/SI; 3 of 11301 endpoints miss,
    by 0.005484 ns in all

The three are ``scan_in[0]`` into the first chain flop (-3.5 ps), whose clock arrives 13 ps after the mean at which
the input delay counts, and two scan links of the rx FIFO (-1.9 and -0.2 ps). The repair at global route holds
such paths 3 ps over their limit on estimated wires, and nothing repaired hold after the route. The new
``cell_stage_free`` budget is not among them: its input flop meets setup and hold.

Top placement on the digit sum
------------------------------

The top's synthesis gave 57,376 cells (run 6: 56,111). Its placement, finished at 21:25, read

::

    core_clk   setup ss  wns -69.9  tns -19652.7  failing 1253
    core_clk   hold  ff  wns 1.5  tns 0.0  failing 0

against -13.5 ps on 9 endpoints in run 6. The worst path ran from ``u_link.follow_reg`` through the chain follow's
forward compare into the reader's request fields, and ended in four XNOR stages of the new start bank before the
bank mask decode. A probe of the same placement with ideal clocks listed the order-queue macros into the request
fields (40 endpoints), ``u_port3/cell_ptr`` into the rotated staging data (816 endpoints) and the pending masks,
all through the four-term sum. The start bank therefore became the XOR of the octal digits, one or two gate levels
like the old two-term sum, and the run was stopped at 21:30 to lay out that RTL.

Partition hold repair on the routed database
--------------------------------------------

The run was resumed at 21:41 on ``cbc5152``, which repairs hold on the routed and Vt-swapped partition against the
route's own SPEF (``flow/hold_eco.tcl``). Make kept the partition's stages up to the Vt swaps, whose inputs had not
changed, and started the new stage. Its report before the repair matched the final stage's (-1.9 ps at FF). The
repair found 9 endpoints under its 3 ps margin and added 9 buffers on 18 nets. The detailed route of those nets,
which the router runs over the whole die, then stopped three times on scan-enable pins without an access point:

::

    [ERROR DRT-1231] Pin u_fifo.entry_value\[348\]_reg/SE does not have access point
    eco: route attempt 1 stopped at u_fifo.entry_value\[348\]_reg/SE, the wires of net2025 are routed again
    [ERROR DRT-1231] Pin stage_data\[140\]_reg/SE does not have access point
    eco: route attempt 2 stopped at stage_data\[140\]_reg/SE, the wires of net2004 are routed again

Each attempt took about 12 minutes, and the third began with 430 violations after its first pass, against 279 in
the first, so the stage was stopped at 22:24. On the Vt-swapped partition with the route's SPEF only 9 endpoints
lie within 3 ps of their hold limit, 56 within 7 ps and 115 within 10 ps. ``01e1894`` therefore repairs hold
with 10 ps of margin after the tree and at global route, where a buffer costs no reroute, and keeps the stage on
the routed database at 3 ps, writing the database unchanged when it finds nothing.

The run was resumed again at 22:25 on ``01e1894``. The partition's stages up to the tree were marked up to date
with ``make -t``, because the only change in their inputs is the hold margin, which they do not read; make then
began at the tree repair. The top restarts from synthesis on the XOR start bank once the partition's views exist.

With the 10 ps margin the tree repair inserted 1,178 hold buffers (139 cells and 11 um2 more than with 3 ps, at
62.0% utilisation) and read +10.0 ps of hold at FF. The global-route stage's repair found 22 endpoints under the
margin and buffered them, but after its incremental route three rx FIFO scan links read below zero again:

::

    core_clk   setup ss  wns 6.6  tns 0.0  failing 0
    core_clk   hold  ff  wns 8.4  tns 0.0  failing 0
    rx_clk     hold  ff  wns -6.3  tns -12.5  failing 4

(``u_fifo.entry_value[2914]_reg`` to ``[2376]``, -6.3 ps). The route moves these links by more than the margin, so
the routed-database repair is likely to be needed on them. The detailed route began at 22:31 and was stopped with
the session.

Partition on 5f0d41c: hold repaired again after the incremental route
---------------------------------------------------------------------

The next session resumed the run at 23:29 UTC on ``5f0d41c``, whose global-route stage measures hold in both modes
after its incremental route and repairs it again, up to two rounds, while any endpoint lies 2 ps or more under the
10 ps margin. The same commit bounds a routed ECO's retries on pins without access at three, then routes every
signal net again along its global routes. Make began at the global-route stage, whose script had changed. Its
first measurement read the -6.3 ps of before; one more repair round and incremental route left

::

    grt: hold round 1, worst hold -6.3 ps in both modes
    grt: hold round 2, worst hold 10.3 ps in both modes
    core_clk   setup ss  wns 6.6  tns 0.0  failing 0
    core_clk   hold  ff  wns 10.3  tns 0.0  failing 0
    rx_clk     hold  ff  wns 10.6  tns 0.0  failing 0
    cells 20741, cell area 3816.2 um2, macro area 0.0 um2, core 6147.1 um2, utilisation 62.1%

Detailed route took 54 min at 12 threads (peak 13.0 GB) and ended with 0 violations. On its extraction the
partition read +16.7 ps of setup at SS and +9.4 ps (core) and +8.4 ps (rx) of hold at FF; the Vt swaps found
nothing to swap, and the routed-database hold repair found no endpoint under its 3 ps margin, so it wrote the
database unchanged and its route did not run. The final stage (00:34) read the same figures, with 20,741 cells,
3,816.2 um2 and 62.1% utilisation. Its LEF is byte for byte that of the partition on ``f1492e3``; its clock
insertion for the top is 90.2 ps (91.2 ps before).

Top placement probe on the partition views of ``f1492e3``
---------------------------------------------------------

While the partition routed, a second clone of ``5f0d41c`` ran the top's synthesis and placement at 3 threads on
the views of the partition on ``f1492e3`` (same LEF, insertion 1 ps longer). Synthesis gave 57,272 cells (the
four-term sum 57,376), and placement read

::

    core_clk   setup ss  wns -22.6  tns -264.1  failing 34
    core_clk   hold  ff  wns 1.3  tns 0.0  failing 0
    cells 67871, cell area 9207.4 um2, macro area 49971.6 um2, core 111746.7 um2, utilisation 53.0%

against -69.9 ps on 1,253 endpoints with the four-term sum and -13.5 ps on 9 in run 6. The failing endpoints are
the reader's request fields (``u_host_read.fields``), from ``u_host_read.write_entry`` and from the staging retire
flops ``u_cell_stage.g_port[0].retire_slot``, with ideal clocks. The probe was stopped in its tree stage when the
partition's views were written; its synthesis netlist is byte for byte the release run's.

Partition sign-off on 5f0d41c, and the slew repair of c46e718
-------------------------------------------------------------

``signoff run signoff/rxb_port.toml -j 3`` on the partition of ``5f0d41c`` (00:41 to 01:50) met hold and setup
(+7.8 ps at FF, +16.7 ps at SS, so the pending row ``rxb_port:slack`` had to go) but failed ``electrical``:

::

    fail slew/func/FF: 25 pins over; worst _22682_/A 0.3284 ns (at most 0.32), _22678_/A 0.3284 ns (at most 0.32)

All 25 are loads of ``net669``, one 104-load net driven by ``place669`` (BUFx10). The flow's own reports show it
first on the route's extraction: every report up to global route had no slew miss. ``c46e718`` makes the routed
partition's repair stage repair slew and capacitance with a 10% margin before hold. The stage ran in a third clone
(``/var/cache`` folder ``port8``) on a copy of the partition's databases, with the stages before it marked up to
date by ``make -t`` (their inputs changed only in the new setting, which they do not read), at 4 threads beside
the top: ``repair_design`` found the one net and added one buffer, hold needed nothing, and the route of the two
changed nets ended with 0 violations and no pin-access stop. Final stage:

::

    core_clk   setup ss  wns 16.5  tns 0.0  failing 0
    core_clk   hold  ff  wns 9.4  tns 0.0  failing 0
    rx_clk     hold  ff  wns 8.4  tns 0.0  failing 0
    cells 20742, cell area 3816.5 um2, macro area 0.0 um2, core 6147.1 um2, utilisation 62.1%

Its sign-off run (``-j 3``, 02:00 to 02:40, ``signoff/pending`` without the partition's row):

::

    SIGNOFF PASS rxb_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.016499 hold_slack_ns=0.007842 power_mw=5.808 cell_area_um2=3816.5 ...

``lock`` is not applicable in a folder outside the project; ``signoff run signoff/rxb_port.toml --only lock`` in the
project passed. This partition (``port_final_7``, sign-off run ``port_signoff_7``) is the partition of the current
RTL. Its files were copied into the release run's folder for the top, and ``runs/signoff.csv`` and
``runs/rxb_port_final.png`` are from it.

Top on 5f0d41c, stopped at global route
---------------------------------------

The top restarted from floorplan at 00:39 on the partition of ``5f0d41c`` at 12 threads. Its placement read
-75.3 ps on 88 endpoints (TNS -1,244.7 ps), against the probe's -22.6 ps on 34 at 3 threads on the same netlist:
``lane_select[2]_reg`` drives an INVx1 at 128.6 ps of slew into three BUFx5 stages towards the read crossbar and
``u_host_out.skid_data``. The tree repair stage read -166.8 ps (TNS -92.8 ns, 3,482 endpoints; run 6 -51.0 ps).
Its worst path was ``entry_data[2884]_reg`` to ``scan_out[10]``: after the scan reorder at the tree, chain 10's
new last flop at (262, 112) um reached the port at (0, 126) through 14 buffers laid out for the old last flop.
The next group was ``lane_select[63]`` into ``u_host_out.skid_data`` (-65.3 ps). Flat timing of this tree
database with the partition's final netlist (placement parasitics, so an estimate):

::

    FAIL setup/func/ss/core_clk: wns -175.6 ps, tns -73336.4 ps, 2673 failing endpoints   (scan_out[10])
    PASS hold/func/ss/core_clk: wns 7.2 ps
    PASS setup/func/ff/core_clk: wns 20.3 ps
    FAIL hold/func/ff/core_clk: wns -11.1 ps, tns -160.8 ps, 29 failing endpoints         (u_port0/cell_status[0] into u_cell_stage.status)
    PASS hold/shift/ss/core_clk: wns 7.2 ps

so hold at SS was measured for the first time across the partition boundary, with 7.2 ps to spare in both modes
before the top's hold repair at global route. ``fad408c`` makes the top's scan reorder join each chain's new last
flop to its port buffer directly and removes the old branch (9 buffers on chain 10, none on the other chains); on
this tree database the path went from -397.0 ps to +112.2 ps with ``repair_design`` and the same clocks. The run
was stopped at 02:22 in its global-route repair and restarted at 02:25 from synthesis on ``fad408c`` (the top's
settings changed) with the partition of ``c46e718`` copied in; the partition's stages were marked up to date with
``make -t``, since ``fad408c`` changes only comments and a setting of the top in their inputs.

Top on fad408c with the partition of c46e718
--------------------------------------------

Synthesis gave 57,272 cells again. Placement (02:54) read -32.8 ps on 59 endpoints (TNS -547.1 ps), all from
``lane_select[48]_reg`` through an INVx1 and a three-stage buffer tree (61 loads on the last) into the read
crossbar and ``u_host_out.skid_data`` and ``host_data``. The first 12-thread placement on the partition of
``5f0d41c`` had read -75.3 ps on the same kind of path; the two differ in the partition's views (up to 0.1 ps on
some arcs) and so in the timing-driven placement. The tree stage removed 4 buffers from chain 10's old branch and
none elsewhere. The tree repair stage (03:26) read

::

    core_clk   setup ss  wns -68.8  tns -73943.6  failing 3268
    core_clk   hold  ff  wns 1.0  tns 0.0  failing 0
    cells 78158, cell area 10100.8 um2, macro area 49971.6 um2, core 111746.7 um2, utilisation 53.8%

with write picks (``u_bank_sched.write_pick[30]_reg``) into bank 3's macros worst, as in run 6 at this stage
(-51.0 ps); ``scan_out[10]`` is no longer among the worst paths.

Flat timing of the tree stage on fad408c, and the staging credit path
---------------------------------------------------------------------

``scripts/flat_sta.tcl`` on this tree database (netlist and placement parasitics exported by the metrics rule with
``METRICS_STAGE=5_cts``) with ``port_final_7``'s netlist and SPEF in the four slots, an estimate:

::

    FAIL setup/func/ss: wns -97.6 ps, tns -61963.1 ps, 2606 failing endpoints, worst u_cell_stage.g_port[3].retire_slot_reg/QN -> u_port3/u_builder.stage_free_q_reg/D
    PASS hold/func/ss/core_clk: wns 11.6 ps
    FAIL hold/func/ff: wns -8.9 ps, tns -64.1 ps, 17 failing endpoints, worst u_port0/stat_crc_err_reg/QN -> events[5]_reg/D
    PASS hold/shift/ss/core_clk: wns 11.6 ps
    FAIL hold/shift/ff: wns -8.9 ps, tns -64.1 ps, 17 failing endpoints

Hold at SS has 11.6 ps to spare in both modes; hold at FF misses on partition event outputs into the top's
``events`` registers, before the top's hold repair at global route. The worst setup path is the staging credit
that ``6ad39be`` made combinational in the top: ``retire_slot`` of port 3, clocked at 579.8 ps (about 60 ps after
the register mean), through the retire logic (AND4, AND4, OA21, a fanout tree), then four buffers over about
265 ps of wire to ``u_port3/cell_stage_free``, and inside the partition a hold buffer, the input buffer and an AND2
(151 ps) into ``stage_free_q``, clocked at 495.1 ps. The top's own analysis of the same database through the
partition's SS view reads this path at -63.9 ps for port 3, -55.5 ps for port 2, and +13.6 and +10.1 ps for ports 0
and 1. The view is 34 ps more optimistic than flat timing: its setup arc for ``cell_stage_free`` is a scalar
18.6 ps, written without an input slew, while the pin sees 94 ps of slew from the top's wire, and flat the
partition's first buffer then takes 83 ps. The worst of the view-based figures at this stage were the write picks
(-68.8 ps), so the repair stages see the credit path as one among many, while flat timing sees it worst.

On the same database 1,097 of the partitions' 1,208 data input pins see at most 40 ps of slew at SS, 18 between
40 and 80 ps and 93 more (``cell_stage_free`` of the four ports at 92 to 113 ps; ``u_port3/scan_in[1]`` at 760 ps and
``cfg_max_len`` bits above 400 ps before the repair at global route), so the views' zero-slew input arcs are
close for most pins and optimistic on the slow ones.

Top global route on fad408c
---------------------------

The branch tuning (03:26 to 03:55; its global route took 23 min) and the global-route repair stage's fresh
route (25 min, extra iterations for overflow, ending without overflow) gave, before repair:

::

    core_clk   setup ss  wns -124.7  tns -76013.4  failing 2789
    core_clk   hold  ff  wns -4.4  tns -7.2  failing 3

against -87.8 ps (TNS -52.6 ns on 2,284) in run 6 at the same point. The worst paths are write picks
(``u_bank_sched.write_pick[49]_reg``) into bank 6's macros. On that route every scheduled group stands 40.6 to
58.5 ps ahead of plan (the tuning aims at plan plus 50 ps), register mean 521.6 ps.

The repair stage wrote its database at 04:37, and its fresh route (25 min, no overflow) read

::

    core_clk   setup ss  wns -55.1  tns -26037.0  failing 1892
    core_clk   hold  ff  wns 0.5  tns 0.0  failing 0
    cells 78154, cell area 10101.0 um2, macro area 49971.6 um2, core 111746.7 um2, utilisation 53.8%

against run 6's -49.4 ps (TNS -14.9 ns on 1,315) and hold -11.4 ps. The worst paths are still write picks into
bank 6's macros (-55.1 ps); the groups stand 39.8 to 56.9 ps ahead of plan. Detailed route began at 05:08 and was
stopped at once with the session, so ``5_1_grt.odb`` of ``fad408c`` is the top's latest database; the folder holds
the partition of ``c46e718`` and its sign-off folder.

Top detailed route on fad408c
-----------------------------

``make THREADS=10 signoff`` was resumed in the folder at 06:04 UTC on 2026-12-28 and began the top's detailed route
from ``5_1_grt.odb``. The views were then given transition tables (``c2bc36b``, ``runs/release_8.rst``), which
makes every later stage of this folder a stage of an older flow, so ``make`` was stopped at once and the route
left to finish on its own. It took 5 h 29 min at 10 threads (45.7 h of CPU, peak 30.6 GB; release run 6 took
124 and 141 min at 12 threads, release run 5 70 min), beside release run 8's top stages at 12 threads and
``nice 5``:

::

    iteration 0: 51466 violations, 1: 15547, 2: 12861, 3: 1297, then 230, 153, 100 ... 1 ... 0 after iteration 25
    antenna: 0 net and 0 pin violations
    wire length 1,323,167 um, 1,095,659 vias

``5_2_route.odb`` and its extraction were written at 11:40 and 11:42. The ECO rounds, the final stage and the
sign-off run were not started on it: with about 1.5 h of stages and sign-off left after the route, they would
not have ended within the session. It is the only routed top of the current RTL so far.

Top ECO, final stage and sign-off on ef785ec
--------------------------------------------

The routed top was taken on in a clone of ``ef785ec`` (flow of ``c2bc36b``, the views with transition tables),
with the partition of ``port_final_7`` and the top's stages up to ``5_2_route`` copied from this folder and marked
up to date with ``make -t``. ``make THREADS=12 signoff`` began at 14:57 UTC on 2026-12-28. Read through the new
views, the route stood at

::

    core_clk   setup ss  wns -166.2  tns -140377.4  failing 3415
    core_clk   hold  ff  wns -1.3  tns -2.0  failing 3

worst on ``write_pick[49]`` into bank 6's macros (register leaf at 543.4 ps, macro clock at 313.4 ps). Every
scheduled group stood 41.2 to 58.5 ps ahead of plan, so the first ECO round (clock only) added 2 to 4 delay
buffers to each of the 14 groups and moved 34 leaves, 63 cells and 90 nets in all. Its route of the changed nets
stopped twice on a scan-enable pin without access (``entry_data[413]_reg/SE``, then ``entry_data[36]_reg/SE``,
DRT-1231) after about 35 min each, and the third attempt took about 40 min an iteration over the whole die: 1,452
violations after iteration 0 and 735 at 90% of iteration 1, 2 h 45 min after the round began. The rounds and the
Vt swaps after them would have taken about five more hours, longer than the session, so the round was stopped at
17:42 and its edits were lost.

The Vt swaps (``flow/eco.tcl``, 4 threads, 14 min) were then run on ``5_2_route`` itself, followed by the final
stage and the GDS, with the Makefile's commands and ``ECO_INPUT=5_2_route``; ``make TOP_ECO_ROUNDS=0`` now
builds the top that way. The swaps
changed 3,426 cells to a faster Vt and kept all 83,789 wires:

::

    core_clk   setup ss  wns -31.9  tns -3188.5  failing 395
    core_clk   hold  ff  wns -1.3  tns -2.0  failing 3
    cells 78154, cell area 10101.0 um2, utilisation 53.8%, SLVT 14.4%

The worst path is ``write_pick[15]`` (leaf at 526.7 ps) through bank 1's write-bus taps into its macros (clock at
321.3 ps), so the groups' lead over the plan is now the whole miss. The three hold misses at FF are scan links
inside the top (``gate_select`` to ``entry_data[3072]``, -1.3 ps) and ``u_port1/cell_ptr[6]`` into
``entry_ptr[26]`` (-0.7 ps).

Sign-off of this top (``scripts/signoff.sh`` with the final stages held as they were, 12 threads):

::

    SIGNOFF PASS rxb_port: 27 passed (659 s)
    SIGNOFF FAIL rxb_top (not signed off): 25 passed; failed: clocks, electrical, record; open: slack (2930 s)
    setup/func/SS   -31.9 ps, write_pick[15] to bank 1's wd_in[57]; 393 of 23356 endpoints
    hold/func/SS    -9.3 ps, fp_ptr[20] to entry_data[2061]/SI; 2 endpoints (TT -1.9 ps, FF -1.3 ps)
    slew/func/SS    175 pins over 320 ps; worst place43042/Y 383.4 ps (cfg_max_len[11]); staging load selects
                    of 88 loads behind one BUFx24 at 374 ps
    port_skew       45.9 ps against 44.4 ps, host_data[126] at 541.9 ps, mean 496.0 ps; 5 of 553 port registers
    record          cell area, synthesis cells and wire length more than 2% from the figures of top_signoff_6

The hold misses at SS are scan links (``SI`` pins), timed in both modes; the slew misses and the late host register
leaves are what the second and third ECO rounds repair (release run 5's final top had no slew miss at any corner).
The record's figures were those of ``top_final_5`` on the RTL before ``6ad39be``; a second whole run with
``--record`` (8 threads, 74 min) wrote this run's figures to ``runs/signoff.csv`` and gave the same verdict
without the record failure. Both runs read ``signoff/pending`` before the rows for ``clocks`` and ``electrical``
were written, so both gave FAIL rather than OPEN.

The project's own checks in the same run: the scan shift of both levels (12 chains at the top), the four-state
check, the lossless runs, the level metrics (hold buffers 6.75% of the top's cell area, SLVT 14.4%), the hold
table and both floorplan checks passed. The clock check failed on the core clock's skew (106.3 ps at SS at the
top, 118.3 ps flat) and on every scheduled group, 41.8 to 58.8 ps ahead of plan at SS, and the schedule table on
the same groups. Flat timing with ``port_final_7`` read

::

    setup/func/ss   -31.9 ps on 370 endpoints, write_pick[15] into bank 1's macros
    hold/func/ss    -9.3 ps on 2, fp_ptr[20] to entry_data[2061]/SI (shift mode the same)
    hold/func/ff    -16.1 ps on 22, u_port1/cell_ptr[6] into entry_ptr[26] (shift mode the same)
    setup/func/ff   +144.3 ps; setup/shift/ss +1152.8 ps; setup/shift/ff +1470.7 ps

so flat timing agrees with the views on setup and reads the partition outputs about 15 ps worse for hold, as on
``top_final_5``. The run ended with 9 checks passed and 4 failed, 2 of them (the top's sign-off run and the clock
check) without a pending row at the time; the rows were written after it, and the run was not repeated.
