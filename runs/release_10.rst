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
run, so the detailed route went ahead on this database.
