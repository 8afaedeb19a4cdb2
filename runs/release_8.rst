Release run 8: the top on views with transition tables
======================================================

The top of the lossless RTL (``a34e514``) laid out again on ``c2bc36b``, whose partition views give each input's
setup and hold constraint as a table over the input's transition. Begun at 06:29 UTC on 2026-12-28 at 12 threads
(``nice 5``, beside release run 7's detailed route at 10 threads) in a fresh clone. Its partition is release run 7's
``port_final_7``: the partition's flow of ``c46e718`` is that of ``c2bc36b`` in every stage that ran (the tail
change of ``fad408c`` is off in the partition), so its stages and the top's synthesis were copied from release run
7's folder and marked up to date with ``make -t``; the views, the LEF and the clock insertion were written again
by ``flow/abstract.tcl``. This record gives the stages in the order they finished.

Views with transition tables
----------------------------

``write_timing_model`` writes each input's setup and hold constraint as a scalar at the input transition of the
session, which was zero. Written again from ``port_final_7`` at 40 and 100 ps of transition on the 300 data inputs,
the slow view's setup constraints rose by 13.9 to 14.4 ps and by 28.4 to 30.2 ps, the same on every pin, and
the hold constraints fell by as much: each input enters the partition through a buffer of one kind. At the top's
tree stage of release run 7 the four ``cell_stage_free`` pins saw 92 to 113 ps, and flat timing read the staging
credit 34 ps worse than the view. ``flow/abstract.tcl`` now writes the model at 0, 50, 150 and 300 ps and joins the
constraints into tables over the constrained pin's transition (1,189 constraints; the rest of the four files is
equal, which the script checks). For ``cell_stage_free`` at SS:

::

    setup rise  18.6  35.7  56.7  76.1 ps   at 0, 50, 150, 300 ps
    hold rise    4.9 -12.2 -33.2 -52.5 ps

On release run 7's top after its repair at global route (``5_1_grt.odb``, placement parasitics for both), the
staging credit reads, through the old and the new views:

::

    u_port0/cell_stage_free  113.1 ps  -59.3  -89.6
    u_port1/cell_stage_free  100.4 ps  -25.8  -53.5
    u_port2/cell_stage_free   92.5 ps  -96.7 -122.7
    u_port3/cell_stage_free   93.9 ps -109.3 -135.6

(placement parasitics read these paths far worse than the global route's -55.1 ps worst of the same database).
The launching ``retire_slot`` flops of all four ports lie at x = 86 to 141 um, y = 128 to 136 um, beside the bank
schedule; the pins of ports 2 and 3 are at x = 269.5 and 368.8 um, y = 86.6 um, so about 180 and 290 um of wire
lie on the credit of those ports.

Top placement and tree
----------------------

Synthesis (release run 7's, 57,272 cells). Placement (06:29 to 06:58):

::

    core_clk   setup ss  wns -39.7  tns -271.6  failing 38
    core_clk   hold  ff  wns 1.6  tns 0.0  failing 0
    cells 68060, cell area 9226.6 um2, macro area 49971.6 um2, core 111746.7 um2, utilisation 53.0%

against -32.8 ps on 59 in release run 7 on ``fad408c``. The worst paths are ``host_ready`` into the host
registers (-39.7 ps) and ``u_link.follow_reg[9]`` into the host read fields and ``rd_banks`` (-25.6 ps). The tree
repair stage read

::

    core_clk   setup ss  wns -87.4  tns -152202.5  failing 4832
    core_clk   hold  ff  wns 0.6  tns 0.0  failing 0
    cells 78083, cell area 10086.6 um2

against -68.8 ps on 3,268 (TNS -73.9 ns) in release run 7, worst on ``write_pick[33]`` into bank 4's macros: the
same class of path as run 7's: the pick launches at 592.6 ps, 54.6 ps after the register mean (538.0 ps), into
macros clocked at 383.6 ps.

Top global route
----------------

Before repair the global route read -105.6 ps on 3,822 endpoints (TNS -132.0 ns), hold -4.2 ps on 8 (release run
7: -124.7 ps on 2,789). The repair stage's fresh route ended without overflow (1,470,277 um) and read

::

    core_clk   setup ss  wns -52.6  tns -43184.7  failing 2269
    core_clk   hold  ff  wns -0.8  tns -0.8  failing 1
    cells 78116, cell area 10087.2 um2, macro area 49971.6 um2, core 111746.7 um2, utilisation 53.7%

against release run 7's -55.1 ps on 1,892 (TNS -26.0 ns) and hold +0.5 ps on the old views. The worst paths are
write picks into the macros of banks 2, 3 and 4 (``write_pick[22]`` -52.6 ps); no staging credit path is among
the reported ones. Every scheduled group stands 34.7 to 54.9 ps ahead of plan on this route (register mean
515.2 ps; the tuning aims at plan plus 50 ps). ``5_1_grt.odb`` of 09:45 is the run's latest database. Its
detailed route was not started in this session: release run 7's took the memory (30.6 GB at peak) until 11:40,
and a second would not have ended within it. A probe that was to read the credit paths on both global routes
with the new views (``estimate_parasitics -global_routing`` on the stored route) ended without output and was not
repeated.
