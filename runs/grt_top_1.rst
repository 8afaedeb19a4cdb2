Top global route: why it overflowed, and the floorplan that followed
=====================================================================

The first global route of the top (``top_grt_1``, in "Top clock tree and first global route") was stopped in its
overflow iterations. To see where the router itself finds the overflow, global route was run again on the same tree
database with only three overflow iterations and congestion allowed (``top_grt_diag_1``), and then on placed
databases of the new floorplan (``top_grt_diag_2`` and ``_3``). These are diagnostic runs outside make; the script
was global_route.tcl without the repair, ``-congestion_iterations 3 -allow_congestion``, at 8 threads.

Cause
-----

The router's figures on the tree database of ``top_cts_4``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1123813        430313           38.29%            17 /  1 / 23580
    M4             1094687        471460           43.07%            22 /  1 / 61032
    M6             1254647        701791           55.94%            29 /  1 / 105691
    Total          7803419       2836892           36.35%            74 / 26 / 212506
    [INFO GRT-0018] Total wirelength: 1925413 um

Most of the overflowing gcells lay over the partitions (rows y 20 to 60 um), and the nets named in them were
``mac*_data`` more than any other. Counting the placed cells by region found 2,176 standard cells in the row of
partitions, 1,069 of them the MAC input buffers that ``buffer_ports`` had inserted. A buffer could not stand at its
pin, under the partition, so legalisation moved it into the gap between two partitions, up to 40 um away. Each
MAC net then ran from its pin to the gap and back to the partition pin, across the partition, where only M6 runs
east-west. The staging flops that had spread into the gaps did the same.

The second cause showed in the guide map of the next run. The host pins had been placed by the pin placer, which
packed all 528 into 50 um at the middle of the north edge. The output and skid registers, the read crossbar and
much of the staging logic followed them into the middle 120 um of the top, and banks 5 to 7 had almost no logic
beside them. The overflow then stood in a stripe from x 160 to 280 um over the whole height.

Fixes
-----

- The MAC, rx clock and rx reset pins of each partition are placed on the same M5 track straight under the
  partition's own pin. The partitions stand on a 2.16 um grid for that, a whole number of sites and M5 tracks.
- The rows beside the partitions are removed, so no cell stands in the gaps.
- The bank macros are turned upside down, so their read pins face the host band and their address and clock pins
  face the staging band.
- With the input buffers gone (``top_cts_5``), the 1,064 MAC nets had hold slack of -111.4 ps at FF, because
  the partition's input flops are clocked about 110 ps after the pin and the MAC may change its data at the clock
  edge. That delay must be added at the top, so the partitions now stand 10.8 um above the core's edge on a strip
  of rows, where the input buffers and their hold buffers stand right under the pins.
- The host pins are spread over the bank band in bit slices.
- The top's placement density goes from 0.65 to 0.5. The standard cells fill about a quarter of the area that is
  free of macros and partitions, and at 0.65 the placer packs them into the middle.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - database
     - floorplan
     - overflow (M2 / M4 / M6 / total)
     - wirelength
     - setup at SS
   * - ``top_grt_diag_1``
     - tree (``top_cts_4``)
     - as in "Top clock tree and first global route"
     - 23,580 / 61,032 / 105,691 / 212,506
     - 1,925,413 um
     - -44.1 ps (tree)
   * - ``top_grt_diag_2``
     - placement ``top_place_10``
     - pins under the partitions, no input buffers, no rows in the gaps, banks turned
     - 12,552 / 35,334 / 29,665 / 77,792
     - 1,411,844 um
     - -17.5 ps (placement)
   * - ``top_grt_diag_3``
     - placement ``top_place_11``
     - as above with the south strip, spread host pins and density 0.5
     - 4,859 / 15,887 / 18,119 / 38,975
     - 1,429,115 um
     - -31.6 ps on 12 endpoints (placement)
   * - ``top_grt_diag_5``
     - placement ``top_place_12``
     - as above, grown 1.1 times at 2:1 (core 461.9 x 241.9 um), bank tiles spread over the width
     - 1,039 / 1,764 / 1,149 / 3,991
     - 1,439,372 um
     - -20.6 ps on 22 endpoints (placement)

The global route itself took 18 min 39 s on the old floorplan and 2 min 56 s on the new one. The clock tree on the
``top_place_10`` placement (``top_cts_5``) gave -32.6 ps setup at SS on 580 endpoints and the MAC hold misses above.

Not done
--------

The overflow of ``top_grt_diag_3`` is a fifth of the first figure, but it is not zero. What is left sits in the
middle of the two bands beside the bank band, from x 160 to 300 um (``runs/rxb_top_congestion.png``, guide demand
on M2, M4 and M6 over their tracks less the 25% adjustment): the write buses and the staging registers of all
four ports below the banks, and the read buses and host registers above them. The host band's logic still spans
only x 120 to 360 um, though the pins now run from 76 to 405 um. The plan's own rule is to grow the top at 2:1 until
the bands fit. Grown by a tenth (``top_place_12``), with the extra width shared out between the bank tiles, the
bands gain 21 um of height and the overflow falls to 3,991, most of it in the middle of the staging band, which
carries the eight write buses (``runs/rxb_top_congestion.png`` is this run's guide map). Setup at placement also
improved, to -20.6 ps, because the logic is less crowded. This is the committed floorplan.

Routability-driven global placement on the same floorplan (``top_place_11r``, not committed) inflated the cells in
congested bins by only 0.12% and left 37,507 overflow (``top_grt_diag_4``), with setup worse at -37.9 ps on 71
endpoints. Spreading the cells cannot make the tracks that the middle of the bands lacks, so it was dropped.

The clock tree and its repair were then built by make on ``top_place_12`` (``top_cts_6``,
estimates): setup -45.2 ps at SS on 174 endpoints, hold -2.0 ps at FF on 11, and every rx clock's hold met
(+3.6 ps at worst), so the strip under the partitions takes the MAC hold buffers. The mean register arrival of
``core_clk`` is 532.1 ps at SS, because the far groups now come 147.2 ps after plan. Thirteen of fourteen
scheduled groups are within 7.3 ps of plan; the branch of ``u_port0`` leads by 148.5 ps against 91.0 ps planned.
These figures were read from the stage's reports and not checked further.

No global route with its full overflow iterations and repair, detailed route, GDS or sign-off run
of the top was made on the new floorplan, so the top still has no routed layout. The diagnostic runs are not repeatable by make; the floorplan
that they used is the committed one.
