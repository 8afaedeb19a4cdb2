=============
Release run 9
=============

Release run 9 lays out the top of ``750e9b9``, whose start bank scrambles the row group at every bank count (run
record "Lossless sizes after long frames on some ports"). The partition's RTL did not change, so the run takes
``port_final_7`` and its views as they are and starts the top from synthesis on the flow of ``2aa56ef`` (that of
release run 8). It runs at 8 threads beside the bench and cycle model runs of the same change.

Synthesis and placement
=======================

The synthesized top has 57,367 cells and 7,361.6 um2 against 57,272 cells and 7,356.0 um2 before, and the scan
netlist 8,054.9 um2 against 8,049.4 um2, so the floorplan is the same (461.9 x 241.9 um core).

.. list-table::
   :header-rows: 1

   * - placement, ideal clocks
     - release run 8 (RTL of ``a34e514``)
     - release run 9 (RTL of ``750e9b9``)
   * - setup at SS, ``core_clk``
     - -39.7 ps, TNS -271.6 ps, 38 endpoints
     - -75.7 ps, TNS -15,299.3 ps, 817 endpoints
   * - worst path
     - ``host_ready`` into ``host_room``; chain follow into ``rd_banks`` -25.4 ps
     - chain follow (``u_link.follow_reg[3]``) into ``rd_start[0]`` -75.7 ps, then ``rd_banks`` and the reader's
       fields
   * - hold at FF
     - met
     - +1.4 ps
   * - cells, cell area
     - 68,060, 9,226.6 um2
     - 69,474, 9,380.4 um2

The chain follow into the read request got 50 ps worse. On the worst path the link entry leaves the forwarding
compare and the pointer mux at 508 ps, and the start bank with the bank decode that follows it then takes about 280
ps of AO and OA gates before the request register::

    u_link.follow_reg[3]_reg/QN   69.5   69.5
    _45143_/Y (OR3x2)             45.4  236.9   forwarding compare
    _75973_/Y (OA21x2)            43.5  508.5
    _76011_/Y (OAI21x1)           17.3  791.4   start bank and bank decode
    _76561_/Y (AO221x2)           72.0  891.7
    rd_start[0]_reg/D                   899.5   slack -75.7

The five-term XOR has one level more than the octal-digit XOR, and synthesis merges it with the decode of the
banks that the cell's words occupy. The cause is therefore the new start bank on the reader's request path, which
the design plan already names as timing-critical.

Next step
=========

The start bank of the next cell is known when its append is written, because the staging register holds it, and
the link entry has four spare bits, enough for a start bank at ten banks. Carrying the start bank in the link entry
takes the scramble off the chain follow altogether, at the cost of four flops a port in the reader. That changes
the link entry of the design plan and needs its review, so it was not done in this run. Whether the placement and
global-route repair close the 75.7 ps was not known when the run was recorded.

Clock tree
==========

With the tree built and the clocks propagated, the top reads -96.0 ps on 3,977 endpoints (TNS -131,714.2 ps),
against -87.4 ps on 4,832 in release run 8 at the same stage. The worst paths are a scan output behind
``host_data[254]`` and the write picks into the bank macros (-84.7 ps), as in release run 8, and the chain follow is
not among the paths that the stage reports.

Global route with the 50 ps bias
================================

The clock tuning (aiming at plan plus 50 ps) and the global-route stage on the flow of ``2aa56ef`` gave, on the
stage's first route before repair:

::

    core_clk   setup ss  wns -110.6  tns -92784.6  failing 2714
    core_clk   hold  ff  wns -9.0  tns -43.7  failing 12

against -105.6 ps on 3,822 endpoints in release run 8 and -124.7 ps on 2,789 in release run 7 at the same point.
The repair ended at -41.4 ps in its own estimate (release runs 7 and 8: -55.1 and -52.6 ps after their fresh
route). Before it 284 pins were over the 320 ps slew limit, up to 637.3 ps; its ``repair_design`` reported 9
slew violations and buffered 9 nets with 14 cells. Every scheduled group stood 41.5 to 61.8 ps ahead of plan on that route.

The groups' lead
----------------

Release run 7 had shown the same lead on its fresh route after repair (39.8 to 56.9 ps ahead) and, extracted,
on its final top (41.8 to 58.8 ps ahead, ``metrics/clocks``): each group within -2.4 to +4.1 ps of its route
figure. The tuning aims at plan plus 50 ps because release run 3's global route read the leads about 50 ps
longer than its extraction did. On release run 7's flow the route reads them as extraction does (which of the
changes since run 3 brought that about was not separated), so the bias itself put every group about 50 ps early. On
``rel7_final`` that lead was the whole setup miss of the write picks into the bank macros and the cause of its
core clock skew of 106.3 ps. The first ECO round, which was to take it out, did not finish on release run 7.

The fresh route of the repaired database was therefore stopped after its global route (no overflow) and before
detailed routing, and the run was restarted from the clock tuning on ``f042c40``:

- the tuning and the leaf sizing aim at the plan itself (bias 0);
- the top's repair at global route keeps a 30% slew and capacitance margin, since release run 7's staging
  load selects came out of that repair under the limit, at 348.7 ps on the fresh route and at 401.9 ps
  extracted, and its final top had 175 pins over the limit;
- the same repair holds the 25 flops behind partition outputs to 26 ps of hold uncertainty, as the ECO rounds
  did, since flat timing read ``rel7_final``'s hold at FF there 15.4 ps worse than the views.

The databases and logs of the first attempt are kept in the run's folder (``old_bias50``). The stages before the
tuning are those above; the RTL, constraints and flow of the folder equal those of ``f042c40``.

Global route on f042c40
=======================

The tuning (04:00 to 04:28 UTC) removed one or two delay buffers from banks 0 and 1 and ``u_port0`` and
``u_port1`` and left the other groups, which were within the deadband of the plan. The global-route stage's first
route (20 min, no overflow) read, before repair:

::

    core_clk   setup ss  wns -110.9  tns -45867.9  failing 2949
    core_clk   hold  ff  wns -3.1  tns -3.1  failing 1

with every group within -8.8 to +9.8 ps of plan, 131 pins over the slew limit, and the event counters' carry
chains (``events[2]`` into ``u_apb.counts[95]``, as on the first attempt) worst. Its repair buffered 54 nets with
83 cells for slew with the 30% margin, ended its setup repair at -29.8 ps in its own estimate (first attempt
-41.4 ps), and added 20 hold buffers, with 9 flops behind partition outputs held to 26 ps. The fresh route of the
repaired database (22 min of global route, no overflow; 05:12 to 05:41) read:

::

    core_clk   setup ss  wns -33.5  tns -14336.4  failing 1580
    core_clk   hold  ff  wns 0.0  tns 0.0  failing 0
    cells 79676, cell area 10271.8 um2, utilisation 53.9%, SLVT 11.0%

against -55.1 ps (TNS -26.0 ns) in release run 7 and -52.6 ps (TNS -43.2 ns) in release run 8 at the same point.
The worst paths are write picks into bank 5's macros (``write_pick[40]``, -33.5 ps; its register leaf at 568.2 ps
against a mean of 520.6 ps) and the chain follow from ``u_link.taken_entry[5]`` into ``rd_banks[6]`` (-30.7 ps,
launched at 555.3 ps and captured at 480.9 ps). Every group stands within -7.1 to +8.1 ps of plan on this route,
and 4 pins are over the slew limit, at most 354.9 ps (release run 7: 348.7 ps on the staging load selects, which
are no longer among them). Detailed route began at 05:41 at 12 threads.

Detailed route
--------------

At 09:40 UTC, about four hours in, the route stood in its fourth iteration (iterations 0 to 2: 51,978, 14,548 and
12,401 violations; iteration 0 took 58 min and iteration 1 77 min, peak 31.5 GB; release run 7: 51,466, 15,547
and 12,861). A script in the run's folder then runs the Vt swaps on the route (``make TOP_ECO_ROUNDS=0``), the
final stage, the GDS and the top's sign-off run, with the partition's sign-off report of ``port_final_7`` copied in
(its files equal those of release run 7 byte for byte). None of these had run when this record was written. The
folder's RTL, constraints, flow, bench, scripts and sign-off configuration were brought to the content of
``28da4a2`` by file content, without touching the files whose content was already the same.


End of the run
--------------

The session ended during the route, and the run's folder did not survive the move to a new machine, so the run
ends here with no routed database. Release run 10 lays out the same RTL again from a clean clone.
