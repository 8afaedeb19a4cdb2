Top ECO on the routed database: the clock schedule on extracted wires, and repair
==================================================================================

The third routed top (``top_final_3``) missed the schedule at every group, 19.3 to 55.3 ps short at SS, because
the register tree came out about 45 ps faster on extracted wires than on the global-route estimate that the
branches had been tuned on. Hold at FF failed on 191 endpoints by up to 14.9 ps, nearly all of them bank and
queue macro inputs, which is what a short lead does to the write paths into the macros. The skew was 100.2 ps
because of two register leaves, and one clock pin had a 74.3 ps edge at TT against 60. This record covers the
two ECO rounds that now follow the detailed route (``flow/eco_route.tcl``, ``flow/clock_eco.tcl``). Every run
here was made at 12 threads, from the committed scripts, in the build folder.

What the extracted clock showed
-------------------------------

Read on ``top_final_3`` with its own SPEF at SS, midway between early and late arrival:

- Every group's lead was short by about the same amount (banks 36.0 to 55.3 ps, partitions 33.7 to 44.0 ps). The
  branches themselves were close to their global-route delay, so the shortfall is the register tree's mean
  (516.8 ps extracted against 561.1 ps at global route).
- The eight clock pins of the order queues spread from 72.9 to 106.0 ps of lead, and those of the link macros
  from 90.7 to 108.2 ps. Each group has one leaf for four stacked macros, and the leaf's wire runs about 60 um over
  the west column, so no choice of delay could put all eight pins within 15 ps of plan.
- The registers spread from 471.9 to 572.1 ps, but 9,414 of the 9,432 lie within 486.8 to 552.6 ps. The early
  tail is one leaf (``clkbuf_leaf_295``, 16 write picks, fed from a level-3 tree buffer), the late tail another
  (``clkbuf_leaf_291``, two write picks at y = 114 um fed from a branch point at y = 234 um).
- ``u_bank_sched.write_pick[55]_reg`` hangs straight on a level-5 tree buffer 71 um away: 81.6 ps at SS, the pin
  that read 74.3 ps at TT.

Round 1: the clock alone (``top_eco_3``)
----------------------------------------

The script measures everything first and then edits, because an edited net has no extracted parasitics. It
split the order and link groups into one buffer a macro, took 31 delay buffers out of the 14 chains (two or three
each, at 16.5 to 18.6 ps a buffer read off each chain), put one delay buffer in front of the early leaf, moved
the late leaf to the nearest tree buffer that arrives earlier than its own driver (``clkbuf_3_6_0``, 67 um away),
and buffered the slow clock pin. Only the 32 nets whose pins changed lost their wires.

The detailed route stopped once with ``[ERROR DRT-1231] Pin events\[14\]_reg/SE does not have access point``, on a
net that the edits had not touched. The script now catches the error, takes the pin from the router's messages,
destroys that net's wires and starts the route again; the second attempt ran through. It then ended after 24.6 min
with 100 violations that no later pass removed: 29 shorts and 51 spacing violations, most of them between the new
clock wires and wires of untouched nets, or between untouched clock wires with the tree's wider spacing rule and
the rails. The incremental route does not rip up the old wires it runs into, so its result is used only to
measure the clock, and the second round routes every net again from its guide.

Extracted, round 1 gave:

.. list-table::
   :header-rows: 1

   * - group
     - lead at SS on ``top_final_3`` (ps)
     - lead at SS after round 1 (ps)
     - plan (ps)
   * - ``bank0`` .. ``bank7``
     - 55.2 to 74.0
     - 101.1 to 109.7
     - 110
   * - ``order``
     - 90.2 (72.9 to 106.0 over its pins)
     - 164.5
     - 110
   * - ``link``
     - 97.3 (90.7 to 108.2)
     - 175.2
     - 110
   * - ``u_port0`` .. ``u_port3``
     - 47.0 to 57.3
     - 83.0 to 95.4
     - 91.0

The mean register arrival moved from 516.8 to 517.9 ps. The split groups overshot by 55 and 65 ps: the script had
taken a split to add one buffer's delay, but the four short wires made the group about 40 ps faster than the one
long one, and two chain buffers had been taken out on top. Setup at SS fell to -82.8 ps on 1,809 endpoints (the
write buses into the banks and the queue inputs lost the lead they had gained), and hold at FF came to -9.4 ps on
10.

Round 2: the clock again, repair, and a full reroute (``top_eco_4``)
--------------------------------------------------------------------

Measured on round 1's extraction, the order and link groups took three delay buffers each and banks 6 and 7 gave
one back; the other groups stayed within half a delay buffer of plan. ``repair_design`` found 10 slew violations
(4 buffers). ``repair_timing`` saw 1,817 setup endpoints in the two modes together, -112.5 ps at worst, and left
-18.3 ps on its estimate after resizing 1,396 cells (1,192 of them to a faster Vt) and cloning 8; the hold repair
added 25 buffers. Only the 1,291 new and resized cells were legalized (5.2 um at most). Every signal net was then
routed again from its guide: 0 violations after 25 passes and 0 antenna violations, 58 min for the stage at 12
threads, 33.3 GB at peak.

Extracted, the mean register arrival was 516.4 ps and every group but ``link`` was within 11.2 ps of plan at its
worst pin; ``link`` led by 125.9 ps, 17.3 ps over at its worst pin. Setup came out at -86.7 ps on 527 endpoints
against the repair's estimate of -18.3 ps, because the nets that the repair changed were timed on global-route
estimates, which run optimistic on this top. The Vt swaps that follow (244 cells) brought it to -35.1 ps on 160.
Hold at FF was +1.4 ps.

The sign-off command on this database (``top_final_4``, ``top_partial_6``: slack, clocks and electrical) passes
41 of 42 slack items: hold at FF and SS and shift-mode setup pass in both modes, and functional setup at SS misses
by 35.1 ps on 159 endpoints, worst ``u_port3/cell_valid`` into the enable of one staging clock gate (a BUFx2 drives
its last 28 fF with a 265 ps edge, so the gate's setup time is 105 ps), then ``host_ready`` into the host data
registers. The slew limit fails on 63 pins at SS, all 57 loads of one BUFx24 net (``net41923``) among them, up to
357 ps. The own clock check gives a skew of 66.2 ps (100.2 before) and insertion of 389.1 to 550.3 ps.

Round 3: repair with margins, and a second full reroute (``top_eco_5``)
------------------------------------------------------------------------

Round 3 repeats round 2 on round 2's extraction with 25 ps of setup margin and 20% of slew margin. The clock step
took ``link`` one delay buffer back (15.9 ps over), took one out of ``bank4``, ``bank5``, ``u_port0`` and
``u_port2`` (9.8 to 10.8 ps short), and left the rest. ``repair_design`` buffered 41 nets (42 slew violations);
``repair_timing`` resized 1,541 cells and cloned 46, and left -32.7 ps on its estimate, worst at
``u_port3/scan_in[0]``; the hold repair added 3 buffers. The full reroute again ended at 0 violations after 25
passes, with 0 antenna violations (58 min, 33.2 GB). Extracted, setup came out at -127.4 ps on 657 endpoints
before the Vt swaps and -35.7 ps on 262 after them (243 swaps).

The margins did not carry through the reroute. The repair changes about 1,500 nets, which the router then lays
differently from their estimate, and the slowest of them are new each round: the staging clock gate's enable
passes in round 3, while the host data registers' ``host_ready`` paths and the bank 4 write-bus taps at port 1
miss again.

Results
-------

``top_final_5`` is the Vt-swap ECO of round 3 with fill and extraction. The sign-off command was run on it whole
(``top_signoff_6``, with ``--record``, 48 min at ``-j 8``), and in part before that (``top_partial_7``: slack,
clocks, electrical). The whole run gives SIGNOFF OPEN: 27 checks pass, DRC, LVS, equivalence, gate simulation,
IR drop (1.02% at worst), clocks, crossings and mutants among them, and ``slack`` and ``electrical`` stay open.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_final_3``
     - ``top_final_4`` (round 2)
     - ``top_final_5`` (round 3)
   * - scheduled groups within 15 ps of plan at SS
     - 0 of 14 (19.3 to 55.3 ps off)
     - 13 of 14 (``link`` 17.3 ps off)
     - 14 of 14 (8.7 ps at worst)
   * - ``core_clk`` skew over the registers at SS
     - 100.2 ps
     - 66.2 ps
     - 65.6 ps
   * - ``core_clk`` insertion at SS
     - 408.7 to 572.1 ps
     - 389.1 to 550.3 ps
     - 398.5 to 550.2 ps
   * - partition clock pins from the port
     - 459.6 to 469.9 ps
     - 420.9 to 435.1 ps
     - 416.7 to 426.2 ps
   * - setup at SS, func, the command
     - -48.3 ps on 119
     - -35.1 ps on 159
     - -35.2 ps on 259
   * - hold at FF, the command
     - -14.9 ps on 191
     - +1.4 ps
     - +2.0 ps
   * - clocks check (clock slew at TT, port-register skew)
     - fails (74.3 ps on one pin)
     - passes
     - passes
   * - pins over the slew limit at SS
     - 111 (387.4 ps)
     - 63 (356.9 ps)
     - 39 (405.4 ps)
   * - flat setup at SS / hold at FF, own check
     - -41.7 ps / -14.9 ps
     - not run
     - -64.5 ps / -7.8 ps
   * - hold buffers, top
     - 7.13%
     - not run
     - 7.13% (9,639)
   * - SLVT share, top
     - 11.4%
     - 11.9%
     - 13.4%

``top_final_5`` is the best routed database: its clock meets every own target and the command's clocks check,
and hold passes at both corners in both modes. Setup and slew stay open with their rows in the sign-off's pending
list. The worst setup paths are ``host_ready`` into 256 host data registers: eight stages, from the input buffer
through the load-mux controls and a three-level fanout tree to the AND-OR in front of each register, take 373 ps,
while the 445 ps input delay counted from the reference register, 27 ps of uncertainty, the setup time and 5% OCV
on both clock paths leave 339 ps. The next tie is ``scan_in[6]`` into ``u_port3``, which the functional mode holds
to half a period so that it needs no exception, and which crosses the die from the west pins. Neither is helped by
another reroute round. The first needs the ready path restructured or the host registers' clock moved, and the
second a retiming flop near the west pins as the scan outputs have.

Not checked: the ECO rounds were run directly at 12 threads from the committed scripts, not by make from a clean
build. A whole ``make signoff`` from a clean checkout, which runs all three rounds, has not been run with them.
