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
not among the paths that the stage reports. The run went on to the clock tuning and global route, which it had not
finished when this record was written.
