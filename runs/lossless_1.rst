=======================================
Lossless sizes after earlier traffic
=======================================

The interface specification promises that four ports of back-to-back frames of any one length from 64 bytes up lose
no frame at 8 to 10 banks, whatever traffic ran before. Four bench runs test that at eight banks, with the clocks at
their stated rates, ``CTRL`` = 0xF and ``host_ready`` high throughout. The RTL of ``8df1c46`` failed all four. This
record gives the failures, the two causes and the change in ``6ad39be``, ``f1492e3`` and ``a34e514`` that mends
them.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - traffic on all four ports
   * - ``lossless_a``
     - from reset, 93-byte frames for 100 us, rx clocks at random phases
   * - ``lossless_b``
     - 64-byte frames for 10 us in lock step, a quiet host stream, then 93-byte frames for 30 us in lock step
   * - ``lossless_c``
     - ``MAX_LEN`` 9,600, six 9,600-byte frames, a quiet host stream, then 65-byte frames for 25 us
   * - ``lossless_d``
     - as ``lossless_c`` up to the quiet host stream, then 64-byte frames for 80 us in lock step

Every frame must arrive whole with status OK, and ``DROP_NOBUF``, ``DROP_SHORT`` and ``OVERFLOW`` must read 0 at
the end. ``scripts/lossless.sh`` builds the bench and runs each at seeds 1 to 4, ``lossless_b`` also at seed 5 and
``lossless_d`` at seed 23.

Before the change
=================

On the RTL of ``8df1c46`` (built from ``694dcbb``, whose RTL is the same):

.. list-table::
   :header-rows: 1

   * - run
     - seeds failing
     - first failure
   * - ``lossless_a``
     - 1, 2, 3, 4 of 1 to 4
     - 47.7 to 77.2 us, an rx FIFO overflow: a 93-byte frame delivered as 64 bytes with status OVERFLOW, or lost
   * - ``lossless_b``
     - 5 of 1 to 12
     - 37.3 us, one 93-byte frame of port 2 lost
   * - ``lossless_c``
     - 1, 4 of 1 to 4
     - 5.5 and 7.6 us, a few hundred ns into the 65-byte part, status OVERFLOW
   * - ``lossless_d``
     - 23 of 1 to 36
     - 7.25 us, one 64-byte frame of port 2 lost

A typical line::

    BENCH FAIL lossless_c at 7624.642 ns: port 2: frame 1250 port 2 len 65 predicted OK (sent 7571.2 to
    7576.3 ns): status OVERFLOW delivered, OK expected (64 bytes in 1 beat, status OVERFLOW)

Causes
======

*The staging credit loop.* A port has two staging registers. From the cycle in which the builder sends a cell to
the first cycle in which it may send another on the same credit took six core cycles when the cell's words were all
written at once: the partition's cell register, the staging load, the grant a cycle ahead, the retirement, a flop
of ``cell_stage_free`` in the top, the partition's input flop and the credit counter. The cycle model from which the
lossless sizes were derived assumed four. Frames of 65 to 96 bytes need 0.2315 cells a cycle a port, and two credits
over six cycles plus the bank waits left only a few per cent in hand, so a run of bank conflicts filled the 16-entry
rx FIFO.

*The free-list order after long frames.* While four ports take pointers in turn, each frame's chain holds about
every fourth pointer of the free list, and the chains return to the list whole, so each round of long frames
spreads one port's pointers four times further apart. With the start bank p[2:0] + p[5:3], pointers 16 apart start
in two banks and pointers 64 apart in one. Consecutive cells of a port then meet the reads on the same banks, many
cells wait the full ``W`` cycles, aged writes hold off the reads, and the host falls behind. 64-byte traffic returns
pointers to the list in nearly the order it took them, so the order stays.

The cycle model, now timed cycle for cycle from the RTL, shows the same split (run record "Cycle model of the bank
schedule", group ``history``): the short credit loop alone mends inputs a and b but not c and d, and the wider start
bank alone mends c and d but not a and b.

Change
======

In ``6ad39be`` the top drives ``cell_stage_free`` straight from its retire logic, and the builder spends a credit in
the cycle that its input flop registers it, so the loop is four cycles. The partition allows that input 550 ps of
outside delay instead of 300 (700 from ``f1492e3``). At eight banks the start bank became p[2:0] + p[5:3] + p[8:6] +
4 p[9], in ``f1492e3`` p[2:0] + p[5:3] + p[8:6] + p[9], the sum of the pointer's octal digits, and in ``a34e514``
their XOR, p[2:0] ^ p[5:3] ^ p[8:6] ^ p[9]. The first form still gave one start bank to 256 of the 768 pointer pairs
256 apart. The sum put about 60 ps on the staging load and the reader's request at the top's placement (run record
"Release run 7"), which the XOR does not. With the XOR no pair 64, 256 or 512 apart shares a start bank and 16 of
about a thousand pairs at each of 4 and 16 apart do; every form keeps the placement a bijection. ``W`` goes from 6
to 7, inside the lossless window at 8, 9 and 10 banks after earlier traffic in the cycle model.

After the change
================

.. list-table::
   :header-rows: 1

   * - run
     - ``8df1c46``
     - ``6ad39be``
     - ``f1492e3``
     - ``a34e514``
   * - ``lossless_a``
     - 4 of 4 seeds fail
     - seeds 1 to 8 pass
     - seeds 1 to 8 pass
     - seeds 1 to 4 pass
   * - ``lossless_b``
     - seed 5 fails
     - seeds 1 to 12 pass
     - seeds 1 to 8 pass
     - seeds 1 to 5 pass
   * - ``lossless_c``
     - 2 of 4 fail
     - seeds 1 to 8 pass
     - seeds 1 to 8 pass
     - seeds 1 to 4 pass
   * - ``lossless_d``
     - seed 23 fails
     - seeds 1 to 36 pass
     - seeds 1 to 8 and 23 pass
     - seeds 1 to 4 and 23 pass
   * - sign-off list (12 runs)
     - pass
     - pass; workload 399.9 Gb/s with no frame lost, latency 18.197 ns
     - pass; workload 400.0 Gb/s with no frame lost, latency 18.197 ns
     - pass; workload 400.1 Gb/s with no frame lost, latency 18.197 ns

Not run and weak spots
======================

- The bench cannot set ``NUM_BANKS``, so 9 and 10 banks rest on the cycle model alone.
- The RTL with only one of the two changes was not run through these tests; the split above is the model's.
- On the old RTL ``lossless_b`` and ``lossless_d`` lost frames on one draw each (of 12 and 36), so they would catch
  a return of the old start bank only on the kept seeds.
- The change of length happens only after a quiet host stream, never mid-stream.
- The layout of ``a34e514`` is release run 7, resumed (run record "Release run 7").
