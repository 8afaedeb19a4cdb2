==============
Release run 10
==============

Release run 10 lays out the RTL of ``750e9b9`` again, because release run 9's folder was lost with its machine
during the top's detailed route. It is a clean build of both levels at 12 threads in the project's checkout, begun
at 00:23 UTC on 2026-12-30 with ``make THREADS=12 port-final port-abstract`` on ``16654ac``, then, on ``0dfc576``
(the same flow, comments and the default of ``TOP_ECO_ROUNDS`` changed), ``make THREADS=12 top-final
top-abstract`` and the sign-off command on each level. The machine ran the partition's detailed route in 25 min
where release run 7 had taken 51 min.

Partition
=========

The partition was built again at the thread count of ``port_final_7`` and came out with the same figures at every
stage. Final stage and sign-off (``-j 3``, beside the top's stages):

::

    core_clk   setup ss  wns 16.5  tns 0.0  failing 0
    core_clk   hold  ff  wns 9.4  tns 0.0  failing 0
    rx_clk     hold  ff  wns 8.4  tns 0.0  failing 0
    cells 20742, cell area 3816.5 um2, macro area 0.0 um2, core 6147.1 um2, utilisation 62.1%

    SIGNOFF PASS rxb_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    figures: ... power_mw=5.808 ... setup_slack_ns=0.016499 hold_slack_ns=0.007842 ...

These equal ``port_signoff_7``, so the partition of this run is ``port_final_7``.

Top to global route
===================

Synthesis gave 57,367 cells, and placement and the tree stage read as in release run 9 (placement -75.7 ps on 817
endpoints, the tree stage -96.0 ps on 3,977). The tuning moved four groups by whole delay buffers (``bank1`` -1,
``order`` +1, ``u_port0`` -2, ``u_port1`` -1), where release run 9's had moved ``bank0``, ``bank1``, ``u_port0``
and ``u_port1``, since the tree stage's TNS differed in the last digits between 8 and 12 threads. The global-route
stage's first route read -109.7 ps on 2,982 endpoints before repair, and its leaf sizing put every group within
-10.9 to +6.2 ps of plan on that route. The repair buffered 54 nets with 82 cells for slew, resized 1,412 cells
and ended at -33.8 ps in its own estimate, then held 9 flops behind partition outputs to 26 ps and added 15 hold
buffers. The fresh route of the repaired database (11 min, 11 extra iterations for overflow, none left) read:

::

    core_clk   setup ss  wns -38.2  tns -20479.5  failing 1654
    core_clk   hold  ff  wns -17.8  tns -779.7  failing 154
    cells 79672, cell area 10273.1 um2, utilisation 53.9%, SLVT 11.0%

with the groups far from where the leaf sizing had left them:

.. list-table::
   :header-rows: 1

   * - group
     - first route, after leaf sizing (ps from plan)
     - fresh route of the repaired database
   * - ``bank0`` .. ``bank7``
     - -0.4, -3.3, -5.2, -10.9, -9.4, +3.9, -0.3, -0.3
     - -29.5, -20.3, -16.8, -22.5, -21.0, -7.6, -10.5, -9.5
   * - ``order``, ``link``
     - -4.8, -4.9
     - -31.7, -32.0
   * - ``u_port0`` .. ``u_port3``
     - +6.2, -7.5, -8.1, -0.4
     - +13.8, -18.6, -19.4, -11.4

The worst setup paths are order-queue reads into ``rd_banks`` and the host read fields (-38.2 ps), and the hold
misses are the order and link macros' inputs at FF (``g_order[0]`` ``wdata_in[25]``, -17.8 ps), both because
those macros now lead by 78 ps where 110 ps is planned. Release run 9's fresh route of its repaired database had
read every group within -7.1 to +8.1 ps of plan.

A probe on this route (2 threads, beside the detailed route) read the capture clock of the worst hold path. The
east trunk net, driven by ``clock_trunk_east_1`` (BUFx24), carries 77 fF to six loads over route guides of about 375 um on M6
and M7, and its wire to the first delay buffer of each group is most of that group's branch delay: 102.3 ps at FF
to ``clock_delay_order_1`` on this route against 90.9 ps on the placement estimate (M5 resistance), and 86.4
against 65.6 ps to ``clock_delay_bank0_1``. The branches' delays therefore rest on one long RC wire whose
layer split and detours each fresh route chooses anew, and the 20 to 30 ps that separate two routes of nearly the
same database are of the size of the 15 ps window. Shorter trunk segments, each driven by its own buffer, would
make the branches depend less on the route. That changes the trunk of the design plan and was not tried in this
run. The detailed route went ahead on this database, and a new stage (``flow/clock_trim.tcl``, ``9334803``) trims
the groups on the routed and extracted top by Vt swaps of their delay buffers, which keep every wire.

Detailed route
==============

Detailed route ran 1 h 59 min at 12 threads (19.0 h of CPU, peak 31.0 GB) and ended with 0 violations and 0
antenna violations, 1,326,372 um of wire::

    iterations 0 to 3: 51294, 14950, 12302, 1107 violations, then 187, 82, 50 ... 1, 0 after iteration 19

Iteration 0 took 22.7 min (release run 9: 58.8 min on the earlier machine). Its violations were mostly
end-of-line keep-outs on M2 (16,527), then shorts and spacing on M2 to M6.

Trim, Vt swaps and final stage
==============================

Extracted, the groups stood as on the global route, and the trim (``5_2_4_trim``) swapped 41 delay buffers
(LVT to SLVT, and two of ``u_port0``'s LVT to RVT):

.. list-table::
   :header-rows: 1

   * - group
     - extracted route (ps from plan)
     - after the trim
   * - ``bank0`` .. ``bank7``
     - -26.7, -16.0, -10.7, -13.3, -9.1, +2.3, -1.1, -0.4
     - -2.0, -1.4, -1.8, -2.1, -2.6, +1.9, -1.3, -0.6
   * - ``order``, ``link``
     - -25.6, -23.3
     - -2.1, -2.2
   * - ``u_port0`` .. ``u_port3``
     - +12.4, -11.4, -8.9, -0.6
     - -0.3, -3.0, -2.8, -0.8

One swap moved a group by 2.3 ps, the first of a chain by 4 to 9 ps (it also drives the spur's far end). The
register mean stayed at 494.4 ps. The Vt swaps then read -95.2 ps on 4,394 endpoints before and swapped 3,695
cells. Final stage::

    core_clk   setup ss  wns -32.0  tns -8069.1  failing 965
    core_clk   hold  ff  wns -11.3  tns -49.0  failing 17
    cells 79672, cell area 10273.1 um2, utilisation 53.9%, SLVT 15.7%

The top's views then stopped in ``flow/abstract.tcl``: the models written at 0 and 300 ps of input transition
differed outside their input constraints, in the delay tables of the APB paths through the top (``apb_penable``
to ``apb_pready`` 172.9 ps at 0 ps and 206.4 ps at 300 ps, smallest load). Those arcs are over the load alone at
the session's transition, so the writer now joins them into tables over input transition and load, as it joins
the constraints. The partition's views came out byte for byte as before with the new writer. Because the views of
the partition are inputs of every top stage, the top's stages were then marked up to date with ``make -t`` rather
than run again, and ``make top-abstract`` wrote the top's views.

Sign-off and own checks
=======================

``signoff run signoff/rxb_top.toml -j 10`` (32 min) on ``rel10_final``, with the pending rows of the earlier top:

::

    SIGNOFF FAIL rxb_top (not signed off): 25 passed; failed: equiv, rtl, clocks; open: slack, electrical
        fail pending/*: nothing fails under the pending row rxb_top:equiv: remove the row

``equiv``, ``rtl`` and ``clocks`` failed only because their pending rows had nothing left under them, so the rows
were removed and the run repeated with ``--record`` (``-j 11``, 34 min), which wrote this top's figures to
``runs/signoff.csv``::

    SIGNOFF OPEN rxb_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna,
    rebuilt, faults, record

The open items:

::

    fail setup/func/SS: -0.031988 ns, u_port3/cell_ptr[5] to entry_data[3227]_reg/D; 985 of 23356 endpoints miss
    fail hold/func/SS: -0.014469 ns, u_cell_stage.status[2][0]_reg/QN to entry_data[1007]_reg/SI; 2 endpoints
    fail hold/func/FF: -0.011329 ns, the same; 17 endpoints
    fail slew/func/SS: 12 pins over; worst _80641_/A1 0.3298 ns (at most 0.32); FF: 20 pins, 0.3408 ns

The own checks on the final layouts: scan shift of both levels, four-state, the lossless runs (162 of 162),
level metrics (hold buffers 6.46%, SLVT 15.7% at the top) and the floorplan checks pass. The clock check passes
insertion (382.2 to 546.5 ps), ``rx_clk`` and the schedule (every group within 2.6 ps at SS) and fails the core
clock skew at SS, 100.9 ps over the top's registers from ``lane_select[23]`` to ``u_bank_sched.write_pick[54]``
(70.4 ps at FF). Flat timing reads setup at SS -24.7 ps on 668 endpoints (``host_ready`` into
``host_data[142]``), and hold as the views do. With the SS view alone the chain follow reads -21.5 ps into
``rd_banks[6]`` and the read request meets (``rd_start[1]`` +9.3 ps).

``make handoff`` then gathered both levels' views, the top's new ones included, and its read-back check passed
(109 items). Not run: a routed hold and slew repair (the top has no such stage) and the ECO rounds. The layout picture ``runs/rxb_top_final.png`` is of this top.
