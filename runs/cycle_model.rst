================================
Cycle model of the bank schedule
================================

The model in ``model/bank_sched`` runs the receive store one core cycle (888.8 ps) at a time, from the MAC pins of
four ports to the host stream. It applies the bank schedule rule of the design plan as written and the unit timing
of the plan's latency table, and we use it to set ``W``, the rx FIFO depth and the range of ``NUM_BANKS``.
``make -C model/bank_sched run`` builds it with ``g++ -O2`` and writes all 3,804 runs to ``runs/cycle_model.csv`` in
under four minutes on four threads. Each run is deterministic for its seed, and two full runs gave identical files.
Every row names its start-bank placement. The runs described here use the plan's placement (``plain``), and the
rows with the hashed placement, with the rx clocks in lock step, with mixed lengths, host stalls or a random search
belong to the run record "Start bank placement".

Outcome
=======

We set ``W`` to 6 and keep the rx FIFO at 16 entries. With these values every run at ``NUM_BANKS`` = 8, 9 and 10 is
lossless, at every frame length from 64 to 200 bytes and at 1,518 bytes, and no FIFO holds more than 5 entries.
Six and seven banks are lossless for 64-byte frames and seven for 65-byte frames, but both lose frames of 81 to 96
bytes, which are the worst lengths. With no other traffic the first beat of a frame leaves at most 16.46 ns after
the MAC launches it.

Model
=====

Each rx clock runs at 2,560 ps with its own random phase, and in one group up to 100 ppm off. The MAC presents a
beat in every rx cycle, frame after frame with no gap, and the beat is written into the rx FIFO on the third rx edge
after its launch. The core side is timed as follows.

.. list-table::
   :header-rows: 1

   * - unit
     - as modelled
   * - rx FIFO
     - The write pointer passes two core flops, and the builder reads the entry on the third core edge after the
       write. The read pointer passes two rx flops on its way back. A beat that finds the FIFO full is lost and
       closes its frame as overflowed.
   * - ``port_cell_builder``
     - Reads one entry a cycle. The beat that completes a cell is read only with a staging credit. The pointer and
       descriptor rules of the interface specification decide drops and cuts.
   * - ``top_cell_stage``
     - A cell is loaded one edge after the builder sends it and is seen by the schedule from the next cycle, at age 0.
   * - ``top_bank_sched``
     - The plan's rule. The age grows by one a cycle and saturates at ``W``.
   * - retirement
     - The oldest staging register of a port retires once complete, at most one a port a cycle, and only while the
       port's append entry is empty. A first cell is readable in the cycle its last word is written.
   * - ``top_link``
     - One link write a cycle, appends round robin over ports, a splice only in a cycle with no append. A splice
       FIFO entry is reserved when the reader picks a frame's last cell and filled when the host takes that beat.
   * - ``top_host_read``
     - Round robin over ports with a readable cell, into the read request register, which the schedule sees in the
       next cycle.
   * - ``top_host_out``
     - Output register and two skid registers. A read is granted only if the held beats, the beat in flight and
       the new one number at most three.
   * - refill
     - One pointer a cycle, from the fresh counter and then the free-list head, round robin over the caches that the
       top counts below eight. A pointer is usable 3 cycles after its pop. Staging and descriptor credits are usable
       2 cycles after their release.

The model checks itself. A run stops and is marked failed when a pointer changes owner out of turn, a cell is read
before all its words are written, a bank is read and written in one cycle, the host registers overrun, a frame
leaves out of order, a cache would get a ninth pointer, or a pointer is lost. All 3,804 runs passed.

A run lasts 220,000 cycles, 20,000 of warm-up and 200,000 measured (2,020,000 for the two long runs). Frames lost
and FIFO peaks count over the whole run, start-up included, and rates count over the measured part. A frame is lost
when the FIFO overflows during it, when it is dropped at its start for lack of pointers or descriptors, or when it is
cut for lack of pointers. The FIFO peak is the occupancy that the write side sees, the entry just written included.
The word wait is the time in cycles from the staging load to the bank write of a word.

.. list-table::
   :header-rows: 1

   * - group
     - runs
     - seeds
   * - ``wait_sweep``
     - N = 6 to 10, 64, 65, 96, 128 and 1,518 bytes, W from 1 to 32 and without aging, with a 64-entry FIFO so
       that the peak shows what 16 entries would need
     - 3
   * - ``main``
     - N = 6 to 10, the same five lengths, W = 6, 16 entries
     - 4
   * - ``size_sweep``
     - N = 7 to 10, every length from 64 to 200 bytes, W = 6
     - 2
   * - ``ppm``
     - N = 8, 64 and 65 bytes, rx clocks up to 100 ppm off
     - 2
   * - ``skewed``, ``skewed_long``
     - free list that starts with every pointer of start bank 0 to 3, 64 and 65 bytes
     - 2 and 1
   * - ``circulating``
     - the older design, with freed pointers going straight back to the caches, 64 and 65 bytes
     - 2
   * - ``host_ready``
     - ``host_ready`` high in 80% of cycles at random, 64 and 1,518 bytes
     - 2
   * - ``latency``
     - one port, one frame every 39 rx cycles, 64, 65 and 1,518 bytes, N = 6, 8 and 10
     - 4

Choice of W
===========

The table gives the highest FIFO occupancy over three seeds and, after the slash, the frames lost, with a 64-entry
FIFO. Full means that the FIFO filled.

==  =====  =======  =======  =======  ========  ========  =======  ======  ====  ====  ====  ====
N   bytes  W = 2    3        4        5         6         7        8       9     10    12    none
==  =====  =======  =======  =======  ========  ========  =======  ======  ====  ====  ====  ====
6   64     4/84512  4/65707  4/11505  4/3132    4         4        4       5     5     6     6
6   65     4/49622  4/35547  5/21703  6/5934    9/76      10       10      10    11    10    11
6   96     4/79691  4/68278  5/55548  12/43664  32/33515  full     full    full  full  full  full
6   128    4/42232  4/31847  4/9878   4         4         4        5       6     6     full  full
6   1518   4/3472   4/2906   4/2322   4/1603    4/967     5/747    10/199  full  full  full  full
7   64     4/15411  4/2094   4        4         4         4        4       4     4     4     4
7   65     4/32362  4/10988  4        5         6         5        5       6     6     6     6
7   96     4/61393  4/46262  4/30215  6/18217   9/6347    17/1297  full    full  51    55    36
7   128    4/25377  4/9564   4        4         4         4        4       4     5     5     5
7   1518   4/3240   4/1663   4        4         4         5        6       9     11    11    11
8   64     4/3292   4        4        4         4         4        4       4     4     4     4
8   65     4/19560  4        4        4         5         5        5       5     5     5     5
8   96     4/45068  4/17105  4        4         5         5        5       5     5     5     5
8   128    4/2980   4        4        4         4         4        4       4     4     4     4
8   1518   4/1178   4        4        4         4         5        8       14    27    full  full
9   96     4/30738  4/5017   4        4         5         5        5       5     5     5     5
9   1518   4        4        4        4         4         4        4       5     6     6     8
10  96     4/6658   4/202    4        4         5         5        5       5     5     5     5
10  1518   4        4        4        4         4         4        4       4     5     5     6
==  =====  =======  =======  =======  ========  ========  =======  ======  ====  ====  ====  ====

A small ``W`` costs reads. An aged word blocks every read that needs its bank, so the reader falls behind the
builders, the buffer fills and frames are dropped at their start for lack of pointers. The FIFO itself stays at 4.

A large ``W`` costs writes. Staged words then wait behind a stream of reads, the staging registers free up late and
the FIFOs back up. At eight banks this shows only on 1,518-byte frames, and only between cycles 3,700 and 4,500
after reset, where every peak above 7 in the sweep falls. In the first laps of the buffer the round robin over four
caches gives port k the pointers k, k + 4, k + 8 and so on, so each port's cells start in just two banks, and the
asynchronous rx phases take a few thousand cycles to break that order up.

At eight banks every length is lossless within 16 entries for ``W`` from 4 to 9. We take 6, two steps above the
lowest value and three below the highest, so that neither failure is near. Nine and ten banks are lossless for
``W`` of 4 and more. With the hashed start bank of the start bank placement record the start-up order goes away, and
eight banks are then lossless for every ``W`` from 4 up, so 6 suits either placement.

Results at W = 6
================

Four seeds for each line, 16-entry FIFO. Host beats and link writes are a cycle, the lowest of the four seeds, and
the read wait is the longest time in cycles that a read request waited for its banks.

==  =====  =======  ======  =========  ==========  ===========  =========  =========
N   bytes  offered  lost    FIFO peak  host beats  link writes  word wait  read wait
==  =====  =======  ======  =========  ==========  ===========  =========  =========
6   64     611,031  0       4          0.694       0.694        9          4
6   65     407,360  76      9          0.924       0.924        11         6
6   96     407,360  45,101  16         0.819       0.819        13         8
6   128    305,520  0       4          0.694       0.694        10         4
6   1518   25,472   1,345   4          0.668       0.666        10         4
7   64     611,031  0       4          0.694       0.694        8          2
7   65     407,360  0       6          0.926       0.926        8          3
7   96     407,360  7,964   9          0.899       0.899        13         8
7   128    305,520  0       4          0.694       0.694        9          3
7   1518   25,472   0       4          0.694       0.694        10         4
8   64     611,031  0       4          0.694       0.694        7          1
8   65     407,360  0       5          0.926       0.926        8          2
8   96     407,360  0       5          0.926       0.926        8          2
8   128    305,520  0       4          0.694       0.694        8          2
8   1518   25,472   0       4          0.694       0.694        10         4
9   64     611,031  0       4          0.694       0.694        7          1
9   65     407,360  0       5          0.926       0.926        7          1
9   96     407,360  0       5          0.926       0.926        8          2
9   128    305,520  0       4          0.694       0.694        8          2
9   1518   25,472   0       4          0.694       0.694        10         4
10  64     611,031  0       4          0.694       0.694        7          1
10  65     407,360  0       5          0.926       0.926        7          1
10  96     407,360  0       5          0.926       0.926        8          2
10  128    305,520  0       4          0.694       0.694        8          2
10  1518   25,472   0       4          0.694       0.694        10         4
==  =====  =======  ======  =========  ==========  ===========  =========  =========

In every lossless run the host carries the offered cell rate, and the link writes equal it (0.694 a cycle at 64
bytes, 0.926 at 65 and 96 bytes), as the plan predicts. Two lines of the record, the first from the sweep:

.. code-block:: text

   wait_sweep,8,plain,none,1518,1518:1518:1518:1518,1,64,counter,1.00,none,0,random,4,20000,200000,6368,6357,7,...
   main,8,plain,6,65,65:65:65:65,1,16,counter,1.00,none,0,random,4,20000,200000,101840,101832,0,0,0,-1,-1,4,5,4,...

Worst length
------------

The sweep over every length from 64 to 200 bytes finds the same band at every bank count.

==  ===========  ======  =========  =========
N   lossy sizes  lost    FIFO peak  word wait
==  ===========  ======  =========  =========
7   81 to 96     71,536  9          11
8   none         0       5          10
9   none         0       5          9
10  none         0       5          9
==  ===========  ======  =========  =========

A frame of 81 to 96 bytes is three beats and two cells, 64 bytes and then 17 to 32, so it needs the same 0.926 host
beats and 0.926 link writes a cycle as a 65-byte frame. Its second cell holds two words instead of one, so it also
needs 12 bank accesses a frame instead of 10, which is 5.56 accesses a cycle, as much as 64-byte frames. No other
length loads the host and the banks that heavily at once. At seven banks these lengths lose about 2% of their frames at
``W`` = 6, and no ``W`` makes them lossless within 16 entries. At eight banks the highest peak is 5 (at 65 to 96,
129 to 160 and 193 to 200 bytes) and the longest word wait is 10 cycles (at 145 to 160 and 192 to 200 bytes).

Bank count
----------

At ``W`` = 6 the lossless bank counts are 6 to 10 for 64-byte frames, 7 to 10 for 65-byte frames and 8 to 10 for
every length. Six banks are at the edge even for 64-byte frames (``W`` = 5 loses 3,132 frames), lose 76 frames at 65
bytes, and lose 1,518-byte frames at every ``W``. ``NUM_BANKS`` should therefore be chosen from 8, 9 and 10.

rx FIFO depth
=============

At ``W`` = 6 the write side never sees more than 5 entries at eight banks or more, and 6 at seven banks for the
lengths that are lossless there. About 4 of these are the round trip itself, because an entry counts from its write
until the read pointer is back through the two rx flops. Sixteen entries leave 11 spare and still hold the
start-up peak of 14 at ``W`` = 9, so a ``W`` set a few steps off stays safe. Eight entries would hold the peaks at
``W`` = 6 with 3 spare but are full at ``W`` = 8 on 1,518-byte frames. We keep 16.

Latency
=======

With one port and one frame every 39 rx cycles, the first beat leaves on the host stream between 15.57 and 16.46 ns
after the MAC launches it, at 6, 8 and 10 banks and at 64, 65 and 1,518 bytes. The worst case is the plan's count,
10.24 ns to the second beat's FIFO write, up to one core cycle to the first synchronizer edge and six more core
edges, and it leaves 1.89 ns of the 18.35 ns limit. The model samples the write pointer on the first core edge after
the write with no allowance for setup or a late-resolving synchronizer flop, so a real crossing can add one core
cycle (17.35 ns). Under full load on four ports the first beat takes up to 22.9 ns at 64 bytes and 28.1 ns at 96
bytes (eight banks), and up to 288 ns on 1,518-byte frames in the start-up period described above. The limit
applies only without contention.

Skewed pointer order
====================

These runs start with the fresh counter spent and the free list holding every pointer whose start bank is 0 to 3,
in ascending order, followed by the rest (at eight banks the first 512 entries, then 512 that start in banks 4 to
7). Frames are lost from about cycle 330 to the end of every run.

.. list-table::
   :header-rows: 1

   * - N
     - 64 bytes, lost
     - host beats
     - 65 bytes, lost
     - host beats
   * - 6
     - 22.1%
     - 0.540
     - 5.8%
     - 0.873
   * - 7
     - 21.4%
     - 0.545
     - 6.5%
     - 0.865
   * - 8
     - 22.1%
     - 0.540
     - 6.6%
     - 0.866
   * - 9
     - 14.3%
     - 0.594
     - 2.9%
     - 0.899
   * - 10
     - 8.5%
     - 0.634
     - 1.0%
     - 0.917

A 4-word cell that starts in bank 0 to 3 always uses bank 3, so at 64 bytes bank 3 would need 1.39 accesses a cycle.
The reader falls behind and frames are dropped for lack of pointers. At 65 bytes some frames are also lost to FIFO
overflow. The free list hands pointers back in the order the host took their frames, which is the order they were
handed out up to a local shuffle of a few dozen places, so a long run of one start-bank range survives every lap.
In the 2,020,000-cycle runs at eight banks the loss goes on to the last 2,000 cycles, 22.0% at 64 bytes and 3.1% at
65 bytes, where it falls slowly. The first-in first-out order therefore keeps the counter's mix but does not repair
a bad one, and the design relies on the counter's order after each core reset.

Older design
============

In these runs a freed pointer goes straight back to a cache below eight, and a cache takes from the free list only
below two. The caches start full with 32 pointers of a set of 40, 30 of which start in banks 0 to 3, and the other
8 head the free list. Only 13 pointers joined from the free list during each 64-byte run.

.. list-table::
   :header-rows: 1

   * - bytes
     - seed
     - lost
     - last loss, cycle
     - host beats
   * - 64
     - 1
     - 663
     - 52,374
     - 0.693
   * - 64
     - 2
     - 1,222
     - 219,892
     - 0.689
   * - 65
     - 1
     - 7
     - 14,924
     - 0.926
   * - 65
     - 2
     - 0
     -
     - 0.926

The same traffic from the fresh counter with the free list loses nothing. The 13 pops took the 8 pointers of the
set at the head of the free list and 5 more that start in banks 4 to 7, so 45 pointers circulate and 30 of them
start in banks 0 to 3. That puts bank 3 near 0.93 accesses a cycle rather than the plan's 1.04, so frames are lost in
bursts rather than all the time, and in the second seed the bursts go on to the end of the run.

Host ready and clock offset
===========================

With ``host_ready`` high in 80% of cycles at random, 64-byte and 1,518-byte frames at eight banks are lossless, the
host takes 0.694 beats a cycle, the FIFO peak stays at 4 and the host registers never overrun. With the rx clocks up
to 100 ppm off, 64-byte and 65-byte frames at eight banks are lossless with a peak of 5.

Not modelled
============

The model carries no data and no CRC, and it has no rx or core reset during traffic, no runts, no ``MAX_LEN`` cuts
and no inter-frame gap at full load. It delivers an overflowed frame in full and never in its single-beat form. It
assumes that the free-list pop and the chain follow each close in one cycle. The delays of pointers (3 cycles) and
credits (2 cycles) across the partition boundary and the limit of one retirement a port a cycle are our reading of
the plan, not figures from the RTL, and the cycle model should be run again once the RTL fixes them.