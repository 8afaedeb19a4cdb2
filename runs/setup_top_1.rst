Top setup at the host and scan inputs: the fourth attempt
=========================================================

After three recorded attempts (the Vt-swap ECO and ECO rounds 2 and 3) the routed top still missed functional
setup at SS by 35.2 ps (``top_signoff_6`` on ``top_final_5``):

::

    fail setup/func/SS: -0.035238 ns (at least 0), scan_in[6] to u_port3/scan_in[0]; 259 of 23356 endpoints miss,
    by 3.397 ns in all

Flat timing (``metrics/flat``) read the same scan input at -64.5 ps and hold at FF at -7.8 ps on three partition
outputs, and 39 pins were over the slew limit. This record gives what was read on ``top_final_5``, why the clock
could not take the setup miss, and the changes of ``3e54cf9``. The analysis sessions ran at 2 threads on the
committed database with its own SPEF; nothing here was routed. The release run (``make signoff`` in a clean clone
of ``3e54cf9`` at 12 threads) is the first layout with these changes, and its record gives the figures after.

``host_ready`` into the host data flops
---------------------------------------

The command counts the 445 ps input delay from the mean register arrival, through a reference register
(``entry_data[2548]_reg``, 554.7 ps late at SS), and the failing flops capture at 494.2 ps early. Both sides are
nominally at the mean (516.4 ps), but 5% OCV on each full latency, with no common path credited to the reference,
costs about 60 ps. The path is then eight stages, 373 ps against 339 ps:

::

    host_ready (in)                 1.0052
    input42682/Y  (BUFx12f)         1.0250
    _41331_/Y     (NOR2x2)          1.0627
    _41354_/Y     (NOR2x2)          1.1010
    place39157/Y  (BUFx12f)         1.1368
    clone54386/Y  (BUFx4)           1.2465   with its wire
    clone54382/Y  (BUFx4)           1.2950
    _42435_/Y     (OA211x2)         1.3428
    _42436_/Y     (AO221x1)         1.3729
    host_data[351]_reg/D            1.3730   required 1.3378, slack -0.0352

The two NOR gates form the three data selects (load the skid, load the arriving beat, hold) from ``host_ready``
and registered state, and the OA211 and AO221 are each bit's merge of the three. The 527 host output flops hang on
130 register leaves, 496.8 to 550.0 ps at SS, and 357 of them on 87 leaves miss. Clocking them later was ruled
out: the worst leaf (``clkbuf_leaf_252``, -35.6 ps) already sits 16 ps after the mean, and 36 ps more would put
its flops 52 ps from the mean, outside the command's port-register window of 5% of the period (44.4 ps), since
these flops drive ``host_data``. The other paths into the same flops have room: the worst bank read through the
read crossbar (``g_bank[0]`` ``rd_out[107]`` to ``host_data[363]_reg``) has +76.1 ps.

The fix is in the RTL (``top_host_out``). The beat that the register would load is chosen from registered state
alone, and ``host_ready`` only selects between it and the held beat in an AO22 before each flop (``hold_select``,
kept as its own cell like the bus taps). Synthesis now gives ``host_ready``, one NOR2 (``load_n``, with an inverter
for ``load``), the buffer tree and the kept AO22: two gates fewer, at the cost of one gate on the bank read path.

.. list-table::
   :header-rows: 1

   * - synthesized top
     - cells
     - cell area (um2)
   * - RTL of ``33dc088``
     - 56,139
     - 7,239.6
   * - RTL of ``3e54cf9``
     - 57,168
     - 7,343.9

A Yosys run (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``) proved the old and the new
``top_host_out`` equal on all 1,600 matched signals, and failed (1,024 unproven) on a copy whose select took
``out_load`` in place of ``out_free``. The top's bench passes on the new RTL (``signoff run --only
lock,design,bench``: 20 of 20, workload 399.9 Gb/s, latency 18.197 ns).

``scan_in`` of the core chains
------------------------------

``scan_in[6]`` reaches ``u_port3/scan_in[0]`` over about 420 um: 284 ps from the pin through four repeaters,
against 249 ps at half a period. The outputs of these chains already end on a top flop by their pins
(``scan_retime_2k``); each core chain now also starts on one (``scan_entry_2k``), whose output alone drives the
partition's scan input, so the long wire has a full period. A global placement of the old synthesized top with
the new stitch (``scan_stitch_1``) placed the four flops 4 to 6 um from their pins and 123, 223, 323 and 422 um
from the partitions, and the floorplan check found 12 chains with every scan flop on one (core chains at the top
two flops long). The shift bench's self-test has a new case that drops one entry flop's name and fails as
expected.

Hold from partition outputs, flat
---------------------------------

The three endpoints that flat timing fails at FF pass by the partition's timing view with room:

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold by the view (ps)
     - hold flat (ps)
   * - ``scan_retime_0`` (from ``u_port0`` ``cell_data[150]``)
     - +7.7
     - -7.8
   * - ``u_cell_stage.status[1][2]_reg``
     - +15.2
     - -0.4

The view is about 15.5 ps optimistic on these paths. Only 11 top flops behind partition outputs have less than
22 ps of hold slack by the view, so the repair rounds now give just those flops 26 ps of hold uncertainty (the
SDC's 8 ps and 18 ps more) while they repair hold, and take it off again.

Slew
----

Round 3 repaired slew with 20% of margin on its estimate, and the full reroute left 39 pins up to 27% over the
limit, at bank 4's write-bus taps. Read on ``top_final_5``, 33 of them are loads of one net, ``net40855``: a
BUFx10 from placement repair (``place40857``) driving 55 tap inputs spread over 68 um (half perimeter), up to
424.8 ps at FF. That net was left as it was by round 3 and came out slower from its full reroute. Round 3's margin
is now 40%, so it splits such nets unless their extracted slew from round 2 is under 192 ps. This is the least
well founded of the changes, since the reroute may lengthen other nets as much.

What was not run
----------------

None of these changes has been placed, routed or timed on a layout in this record. The mutants of the new
``top_host_out`` were not run before the commit; CI and the release run run them.
