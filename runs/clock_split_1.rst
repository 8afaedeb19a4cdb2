Register trees by side of the bank band (tree-stage probes)
===========================================================

Release run 6's first extraction put the leaves of the write picks and bank rows, just south of the bank band,
13 to 23 ps after the mean register arrival, and the ECO rounds found no tree buffer within reach that would bring
them in. Read on ``5_2_route`` with a probe (2 threads), each of those leaves hangs on a level-5 buffer inside or
north of the band:

::

    clkbuf_leaf_299  ( 219.1, 130.8)  sink +22.6 ps  parent clkbuf_5_17_0 ( 192.0, 185.6)  wire 11.5 ps  81.9 um
    clkbuf_leaf_297  ( 238.7, 123.5)  sink +17.9 ps  parent clkbuf_5_22_0 ( 235.4, 226.4)  wire 12.0 ps 106.2 um
    clkbuf_leaf_295  ( 265.9,  90.6)  sink +13.6 ps  parent clkbuf_5_24_0 ( 263.6, 204.5)  wire 12.8 ps 116.3 um

East of x = 160 um no register-tree buffer of levels 2 to 5 stands south of the band (y = 138.3 to 222.3 um):
the tree builder places its branch points by the sinks' geometry, and moves a point that falls on the macros out
to the band's north edge. A leaf beside its parent reads 2 ps of wire.

We tried four changes to the tree stage alone, on run 6's placement (``4_place.odb`` of ``db9ed20``), at 3 or 4
threads, and read the leaves with placement estimates after the stage (offsets from the mean arrival of all
registers, gated ones included). None was routed.

.. list-table::
   :header-rows: 1

   * - tree stage
     - mean arrival
     - leaves south of the band: median, 90th percentile, latest
     - leaves north of it
     - leaves over 25 ps late
   * - release run 6 (``db9ed20``)
     - 537.4 ps
     - +18.9, +26.8, +37.7 ps
     - +11.2, +20.2, +27.6 ps
     - 19 of 342
   * - registers split north and south of the band, clock gates on the south net, no leaf moves
     - 496.8 ps
     - -12.9, +4.2, +67.2 ps
     - +2.0, +16.7, +23.9 ps
     - 5 of 341
   * - registers split north and south, clock gates on a net of their own, late leaves moved
     - 500.7 ps
     - +4.2, +15.7, +54.4 ps
     - +6.0, +21.1, +44.8 ps
     - 20 of 341
   * - as the last, the south cut into four parts from west to east, each with its root at its sinks' centre, and
       each leaf moved only within its own side's tree
     - 581.0 ps
     - +22.5, +40.2, +44.2 ps
     - -10.6, +4.1, +11.2 ps
     - 43 of 341

Lowering the leaf-move tolerance from 30 to 15 ps on the unsplit tree took 50 leaves into the move and brought
23 of them within 15 ps, but leaves that stayed behind a loaded tree buffer came out later (``clkbuf_leaf_299``
from +27.8 to +35.5 ps, ``clkbuf_leaf_320`` from +21.4 to +32.0 ps), so it was dropped.

The split takes the south band's leaves near the mean and needs no delay buffers ahead of the register tree, so
the mean arrival comes about 37 ps earlier. It does not yet serve: the south tree spans about 400 by 50 um, and its branch points
leave the east end of the band far from any buffer (``clkbuf_leaf_110`` 82 ps late before the move, 145 um from its
parent), and the leaf move, free to take any register-tree buffer, moved four north leaves onto south buffers and
one south leaf back across the band. With the moves held to each side's tree, the north tree came out tight
(latest leaf +11.2 ps). The south band cut into four parts, each rooted at its sinks' centre, was worse: the parts'
roots hang on long wires from the clock pin, the tree builder balanced them with 40 delay buffers, and the mean
arrival rose to 581.0 ps. A next attempt could keep the north tree with side-bound moves and feed the south parts
from taps on a trunk along the band, as the scheduled branches are fed, and be judged at global route. The flow is
unchanged.
