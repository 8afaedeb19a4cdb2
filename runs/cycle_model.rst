================================
Cycle model of the bank schedule
================================

The model in ``model/bank_sched`` runs the receive store one core cycle (888.8 ps) at a time, from the MAC pins of
four ports to the host stream. It applies the bank schedule rule of the design plan with the cycle counts of the
RTL, and we use it to set ``W``, the rx FIFO depth and the range of ``NUM_BANKS``. Its defaults are the RTL as it now
is: a staging credit loop of four cycles, the start bank that XORs every 3-bit digit of the pointer at eight banks
(p[2:0] ^ p[5:3] ^ p[8:6] ^ p[9]) and (p mod N + p div N) mod N at any other count, and ``W`` = 7. The earlier RTL
stays reachable with ``--credit-loop rtl6``, ``--placement hashed`` and ``--wait 6``. ``--placement digits`` gives
the sum of the octal digits that the RTL used before the XOR, ``--placement digits_half`` the first form of that sum,
which weighed p[9] by 4 instead of 1, and ``--placement plain`` gives p mod N alone.

``make -C model/bank_sched run`` builds the model with ``g++ -O2`` and writes all 7,600 runs to
``runs/cycle_model.csv``. On four threads of a loaded machine that other jobs shared this took about 8 minutes. The
earlier set of 7,560 runs took 8 to 11 minutes. Each run is deterministic for its seed, and a second run with three
worker threads took 11 minutes and gave an identical file. Every row names its placement, credit loop and ``W``. The
runs described here use the RTL's placement (``digits_xor`` at eight banks, ``hashed`` at the others) unless stated.
The rows with the hashed placement at eight banks repeat a run with the earlier start bank, and the ``digits`` and
``digits_half`` rows a run with one of the two digit sums that came before the XOR.

Outcome
=======

We set ``W`` to 7 and keep the rx FIFO at 16 entries. With these values and the RTL's credit loop and start bank,
every run at ``NUM_BANKS`` = 8, 9 and 10 is lossless unless the host stalls or the free list starts skewed, 2,990
runs in all. This holds at every frame length from 64 to 200 bytes and at 1,518 bytes, from reset and after
9,600-byte or 1,518-byte frames, and for six of these lengths also after 64-byte frames in lock step. No FIFO holds
more than 10 entries and no port holds more than 6 frames. Six banks lose 96-byte and 1,518-byte frames, and seven
banks lose frames of 81 to 96 bytes, which are the worst lengths. With no other traffic the host takes the first
beat of a frame at most 18.24 ns after the MAC launches it.

The earlier RTL, with the six-cycle credit loop, the hashed start bank at eight banks and ``W`` = 6, loses frames at
eight banks on all four inputs of the ``history`` group. Each of the two mends alone leaves losses, and the two
together lose nothing.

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
     - Reads one entry a cycle into its cell register. The beat that completes a cell is read only with a staging
       credit or in the cycle in which a returned credit is on ``stage_free_q``. The pointer and descriptor rules of
       the interface specification decide drops and cuts.
   * - ``top_cell_stage``
     - A cell is loaded one edge after the builder's cell register and is seen by the schedule from the next cycle,
       at age 0. The oldest slot of a port retires in the cycle after its last grant, at most one a port a cycle,
       and only while the port's append entry is empty.
   * - staging credit
     - ``cell_stage_free`` comes straight from the retire logic and is registered once in the partition, so a credit
       loop takes 4 cycles from one emit to the next emit on the same credit (6 with ``--credit-loop rtl6``).
   * - ``top_bank_sched``
     - The plan's rule. A grant clears its word at the next edge. The age grows by one a cycle while words wait and
       saturates at ``W``.
   * - order queue
     - A first cell writes its descriptor in the cycle it retires, and the queue shows it to the reader from the
       next cycle. After an advance the macro needs a cycle unless the new head is the newest entry.
   * - ``top_link``
     - One link write a cycle, appends round robin over ports, a splice only in a cycle with no append. A last
       cell's splice enters the four-entry splice FIFO the cycle after its read grant, and the last cell is
       offered to the schedule only with room there.
   * - ``top_host_read``
     - Round robin over ports with a readable cell, into a two-entry request queue whose head the schedule sees.
       Only when no port has a readable cell does an idle port start from a first cell in its oldest staging
       register, and that read is held until the cell retires.
   * - ``top_host_out``
     - Output register and three skid registers. A read is granted only if the held beats, the beat on the read
       buses, the read on the banks and the new one number at most four.
   * - descriptor credit
     - Usable 3 cycles after the host takes a frame's last beat.
   * - refill
     - One pointer a cycle, from the fresh counter and then the free-list head, round robin over the caches that the
       top counts below eight. A pointer is usable 3 cycles after its pop. The list's only cell stays while a splice
       waits.

The model checks itself. A run stops and is marked failed when a pointer changes owner out of turn, two cells share
a bank row, a cell is read before all its words are written, a bank is read and written in one cycle, the host
registers or the splice FIFO overrun, a credit count leaves its range, a frame leaves out of order, a cache would
get a ninth pointer, a pointer is lost, or a phased run never drains. All 7,600 runs passed.

A run of one traffic lasts 220,000 cycles, 20,000 of warm-up and 200,000 measured (2,020,000 for ``skewed_long``).
Frames lost and FIFO peaks count over the whole run, start-up included, and rates count over the measured part. A
phased run has no warm-up. Each phase starts once the one before has stopped and the host stream is quiet, and the
run ends when the last phase has drained, so its counts and rates cover the whole run. Its ``phases`` column gives
each phase as bytes, ``MAX_LEN``, rx phase mode and cycles, and its ``frame_bytes`` column reads 0.

A frame is lost when the FIFO overflows during it, when it is dropped at its start for lack of pointers or
descriptors, or when it is cut for lack of pointers. The FIFO peak is the occupancy that the write side sees, the
entry just written included. The word wait counts the cycles a word spends in its staging register up to and
including the cycle of its grant. The read wait counts the cycles from a read request's entry into the queue to its
grant. Frames held are the descriptors that one port has in use.

.. list-table::
   :header-rows: 1

   * - group
     - traffic
     - seeds
     - runs
   * - ``wait_sweep``
     - N = 6 to 10, 64, 65, 96, 128 and 1,518 bytes, W from 1 to 32 and without aging, with a 64-entry FIFO so
       that the peak shows what 16 entries would need, and at eight banks also with the hashed start bank
     - 3
     - 1,530
   * - ``main``
     - N = 6 to 10, the same five lengths, W = 7, 16 entries, and at eight banks also hashed
     - 4
     - 120
   * - ``size_sweep``
     - N = 7 to 10, every length from 64 to 200 bytes, and at eight banks also hashed
     - 2
     - 1,370
   * - ``lock_step``, ``mixed``, ``host_stall``, ``search``
     - N = 8 with both start banks, rx clocks in lock step, a fixed length a port, host stalls and a random
       search of lengths, phases and stalls
     - 1 to 4
     - 608
   * - ``ppm``
     - N = 8, 64 and 65 bytes, rx clocks up to 100 ppm off
     - 2
     - 4
   * - ``skewed``, ``skewed_long``
     - free list that starts with every pointer of start bank 0 to 3, 64 and 65 bytes, and at eight banks the
       order that is skewed under p mod N
     - 2 and 1
     - 28 and 4
   * - ``circulating``
     - the older design, with freed pointers going straight back to the caches, 64 and 65 bytes
     - 2
     - 4
   * - ``host_ready``
     - ``host_ready`` high in 80% of cycles at random, 64 and 1,518 bytes
     - 2
     - 4
   * - ``history``
     - N = 8 to 10, inputs a to d, the earlier RTL, each mend alone and both at W = 6, the RTL at W = 7, and at
       eight banks the two digit sums at W = 7
     - 16 for a, 8 for b to d
     - 520
   * - ``after_wait``
     - N = 8 to 10, W from 2 to 16 and without aging, 64, 65, 93, 96, 128 and 1,518 bytes for 56,250 cycles, from
       reset or after 4,500 cycles of 9,600 bytes, 11,250 cycles of 1,518 bytes or 11,250 cycles of 64 bytes in
       lock step
     - 2
     - 1,728
   * - ``after_sizes``
     - N = 8 to 10, every length from 64 to 200 bytes for 33,750 cycles after 4,500 cycles of 9,600 bytes or
       11,250 cycles of 1,518 bytes, W = 7
     - 2
     - 1,644
   * - ``latency``
     - one port, one frame every 39 rx cycles, 64, 65 and 1,518 bytes, N = 6, 8 and 10
     - 4
     - 36

Choice of W
===========

The first table gives the highest FIFO occupancy over three seeds of ``wait_sweep`` and, after the slash, the frames
lost, with a 64-entry FIFO and runs from reset. Full means that the FIFO filled.

==  =====  =======  =======  =======  =======  ========  ==========  ==========  ==========  ==========  ==========  ==========
N   bytes  W = 2    3        4        5        6         7           8           9           10          12          none
==  =====  =======  =======  =======  =======  ========  ==========  ==========  ==========  ==========  ==========  ==========
6   64     4/85874  4/59505  4/21338  4        4         4           5           7           9           17          20
6   65     4/45808  5/32101  5/17476  5/487    8         10          11          14          12          13          13
6   96     4/79001  5/63380  5/54420  6/41496  27/32130  full/27655  full/34648  full/34689  full/35276  full/35342  full/35640
6   128    4/42185  4/30677  4/18806  4        4         4           6           full/3837   full/5041   full/6580   full/8853
6   1518   4/3850   4/3819   4/2563   4/1667   4/885     5/672       10/172      full/1168   full/1830   full/2120   full/2111
7   64     4/48351  4/3997   4        4        4         4           4           4           4           5           5
7   65     4/25598  4/8696   4        4        5         5           6           6           6           7           7
7   96     4/59489  4/45738  5/29928  6/17489  9/3597    18/178      full/66     35          full/200    full/74     full/65
7   128    4/25748  4/9855   4        4        4         4           4           5           5           6           6
7   1518   4/3038   4/1578   4        4        4         5           6           9           11          13          12
8   64     4/2842   4        4        4        4         4           4           4           4           4           4
8   65     4/7876   4        4        4        5         4           5           5           5           5           5
8   96     4/41858  4/21002  4        4        5         5           5           6           6           6           6
8   128    4        4        4        4        4         4           4           4           4           4           4
8   1518   4/1208   4        4        4        4         4           5           6           6           7           8
9   96     4/26280  4        4        4        5         5           5           5           5           6           6
9   1518   4        4        4        4        4         5           6           7           10          11          10
10  96     4/16652  4        4        4        5         5           5           5           5           5           5
10  1518   4        4        4        4        4         4           4           5           5           5           6
==  =====  =======  =======  =======  =======  ========  ==========  ==========  ==========  ==========  ==========  ==========

From reset, eight banks are lossless within 16 entries for every ``W`` from 4 up, and nine and ten banks from 3 up.
Traffic that runs first narrows this. The second table gives the highest occupancy and the frames lost over the 48
runs of ``after_wait`` at each point, with 16 entries.

==  =======  =======  =======  ======  =  ==  ==  ==  ====  =====  ====  ====
N   W = 2    3        4        5       6  7   8   9   10    12     16    none
==  =======  =======  =======  ======  =  ==  ==  ==  ====  =====  ====  ====
8   4/84729  4/33422  5/9670   5/1660  7  8   10  10  9     9      11    11
9   4/39849  4/10242  5/1154   5       6  6   7   14  16/6  16/26  16/6  16/6
10  4/24884  4/7216   5/1728   5/82    7  10  9   11  10    11     14    12
==  =======  =======  =======  ======  =  ==  ==  ==  ====  =====  ====  ====

A small ``W`` costs reads. An aged word blocks every read that needs its bank, so the reader falls behind the
builders, one port comes to hold all 32 of its frames and new frames are dropped at their start for lack of
descriptors. At ``W`` = 2 the 1,518-byte frames at eight banks run out of pointers instead and are dropped or cut.
The FIFO itself stays at 4 or 5. At ``W`` = 4 and 5 every such loss at eight banks falls on 93-byte and 96-byte
frames that follow 1,518-byte or 9,600-byte frames, which is why the lower edge moves from 4 to 6.

A large ``W`` costs writes. Staged words then wait behind a stream of reads, the staging registers free up late and
the FIFOs back up. At nine banks ``W`` = 9 already reaches 14 entries, and from ``W`` = 10 up one seed overflows
during its 9,600-byte frames, near cycle 3,500. The six runs of that seed lose 6 to 26 frames between them, nearly
all in the 9,600-byte phase that they share. At eight and ten banks no ``W`` from 6 up loses a frame.

After other traffic the lossless window is 6 and up at eight banks, 5 to 9 at nine and 6 and up at ten. We take 7.
It is one step above the lower edge at eight and ten banks, and within two steps below that edge the losses run to
thousands of frames. It is two below the upper edge at nine banks. The earlier value of 6 sits on the lower edge.

Results at W = 7
================

Four seeds of ``main`` for each line, 16-entry FIFO. Host beats and link writes are a cycle, the lowest of the four
seeds, and the word and read waits are the longest of the four.

==  =====  =======  ======  =========  ==========  ===========  =========  =========
N   bytes  offered  lost    FIFO peak  host beats  link writes  word wait  read wait
==  =====  =======  ======  =========  ==========  ===========  =========  =========
6   64     611,031  0       4          0.694       0.694        11         7
6   65     407,360  0       10         0.926       0.926        11         6
6   96     407,360  41,188  16         0.845       0.845        14         8
6   128    305,520  0       4          0.694       0.694        11         7
6   1,518  25,472   957     5          0.675       0.674        11         8
7   64     611,031  0       4          0.694       0.694        9          6
7   65     407,360  0       6          0.926       0.926        9          6
7   96     407,360  321     16         0.923       0.923        12         8
7   128    305,520  0       4          0.694       0.694        10         6
7   1,518  25,472   0       5          0.694       0.694        11         8
8   64     611,031  0       4          0.694       0.694        8          5
8   65     407,360  0       4          0.926       0.926        8          4
8   96     407,360  0       5          0.926       0.926        9          5
8   128    305,520  0       4          0.694       0.694        9          4
8   1,518  25,472   0       4          0.694       0.694        11         7
9   64     611,031  0       4          0.694       0.694        8          4
9   65     407,360  0       4          0.926       0.926        8          3
9   96     407,360  0       5          0.926       0.926        8          4
9   128    305,520  0       4          0.694       0.694        9          4
9   1,518  25,472   0       5          0.694       0.694        11         8
10  64     611,031  0       4          0.694       0.694        8          4
10  65     407,360  0       4          0.926       0.926        8          3
10  96     407,360  0       5          0.926       0.926        8          4
10  128    305,520  0       4          0.694       0.694        9          4
10  1,518  25,472   0       4          0.694       0.694        10         5
==  =====  =======  ======  =========  ==========  ===========  =========  =========

In every lossless run the host carries the offered cell rate, and the link writes equal it (0.694 a cycle at 64
bytes, 0.926 at 65 and 96 bytes), as the plan predicts. The hashed start bank gives the same figures at eight banks
except a FIFO peak of 5 at 65 bytes and a read wait of 6 at 1,518 bytes. Two lines of the record:

.. code-block:: text

   main,8,digits_xor,7,65,65:65:65:65,1,16,counter,1.00,none,0,random,4,20000,200000,101840,101831,0,0,0,-1,-1,4,...
   history,8,hashed,6,0,0:0:0:0,14,16,counter,1.00,none,0,random,4,0,112555,52080,51928,152,0,0,47487,106015,16,16,16,...

The second is the earlier RTL on input a, which lost 152 of 52,080 frames to FIFO overflow.

The placement groups at eight banks lose nothing in lock step, with a fixed length a port or in the 80 search draws
without stalls, with either start bank. With the RTL's the FIFO peak there is 9 and no port holds more than 5
frames. Runs with host stalls lose the frames of a full buffer, the same with both start banks to within 0.1%, and
none of these losses is an rx FIFO overflow.

Worst length
------------

The sweep over every length from 64 to 200 bytes finds lossy lengths only at seven banks.

==  ===========  =====  =========  =========
N   lossy sizes  lost   FIFO peak  word wait
==  ===========  =====  =========  =========
7   81 to 96     2,960  16         12
8   none         0      7          11
9   none         0      6          10
10  none         0      5          10
==  ===========  =====  =========  =========

A frame of 81 to 96 bytes is three beats and two cells, 64 bytes and then 17 to 32, so it needs the same 0.926 host
beats and 0.926 link writes a cycle as a 65-byte frame. Its second cell holds two words instead of one, so it also
needs 12 bank accesses a frame instead of 10, which is 5.56 accesses a cycle, as much as 64-byte frames. No other
length loads the host and the banks that heavily at once. At seven banks these lengths lose 0.09% of their frames at
``W`` = 7, and no ``W`` makes 96-byte frames lossless within 16 entries. At eight banks the highest peak is 7 (at
145 to 160 bytes) and the longest word wait is 11 cycles (at 193 to 200 bytes).

After other traffic, ``after_sizes`` runs the same lengths at eight to ten banks.

==  ===================  ===================
N   after 9,600 bytes    after 1,518 bytes
==  ===================  ===================
8   0 lost, peak 8, 10   0 lost, peak 8, 11
9   0 lost, peak 6, 10   0 lost, peak 6, 10
10  0 lost, peak 10, 11  0 lost, peak 6, 10
==  ===================  ===================

The last figure of each cell is the longest word wait. The peaks of 8 at eight banks and of 10 at ten banks fall on
81 to 96 bytes.

Bank count
----------

At ``W`` = 7 the lossless bank counts are 6 to 10 for 64, 65 and 128-byte frames, 7 to 10 for 1,518-byte frames and
8 to 10 for every length. Six banks lose 41,188 frames at 96 bytes and 957 at 1,518 bytes, and seven banks lose 321
at 96 bytes. ``NUM_BANKS`` should therefore be chosen from 8, 9 and 10, the only counts run after other traffic.

rx FIFO depth
=============

At ``W`` = 7 the write side never sees more than 9 entries at eight banks (in the search), 6 at nine and 10 at ten (81
to 96-byte frames after 9,600-byte frames). About 4 of these are the round trip itself, because an entry counts from
its write until the read pointer is back through the two rx flops. Sixteen entries leave 6 spare at the worst point.
They also hold the 11 and 14 entries that ``after_wait`` reaches at eight and ten banks with a larger ``W``, so a
``W`` set a few steps off stays safe at those counts. At nine banks the FIFO itself sets the upper edge of the window.
Eight entries would not hold the peaks at ``W`` = 7. We keep 16.

Latency
=======

With one port and one frame every 39 rx cycles, the host takes the first beat between 17.35 and 18.24 ns after the
MAC launches it, at 6, 8 and 10 banks and at 64, 65 and 1,518 bytes. The worst case is the plan's count of 17.35 ns
to the host output register plus the edge at which the host takes the beat. The count is 10.24 ns to the second
beat's FIFO write, up to one core cycle to the first synchronizer edge and seven more core edges. It leaves 0.11 ns
of the 18.35 ns limit.

The model samples the write pointer on the first core edge after the write with no setup time. A write that lands
within a flop's setup time of that edge, or that leaves the first flop metastable, is seen one edge later, so a real
crossing can add up to the setup time to the worst case. Under full load on four ports at eight banks the first beat
takes up to 29.64 ns at 64 bytes, 30.40 ns at 96 bytes and 33.32 ns at 1,518 bytes (``main``), and up to 45.23 ns
with a fixed length a port (``mixed``). The limit applies only without contention.

Skewed pointer order
====================

These runs start with the fresh counter spent and the free list holding every pointer whose start bank is 0 to 3
under the run's placement, in ascending order, followed by the rest (at eight banks the first 512 entries, then 512
that start in banks 4 to 7). Frames are lost from cycle 247 to 342 on, and the last loss of each run comes within
6,200 cycles of its end, except in the two 65-byte runs at nine banks (cycles 178,229 and 191,510). The table gives
the mean of the two seeds.

.. list-table::
   :header-rows: 1

   * - N
     - 64 bytes, lost
     - host beats
     - 65 bytes, lost
     - host beats
   * - 6
     - 22.0%
     - 0.541
     - 3.1%
     - 0.906
   * - 7
     - 21.1%
     - 0.547
     - 4.0%
     - 0.896
   * - 8
     - 21.5%
     - 0.545
     - 6.0%
     - 0.887
   * - 9
     - 13.3%
     - 0.602
     - 0.7%
     - 0.923
   * - 10
     - 7.5%
     - 0.643
     - 1.3%
     - 0.922

A 4-word cell that starts in bank 0 to 3 always uses bank 3, so at 64 bytes bank 3 would need 1.39 accesses a cycle.
The reader falls behind, one port comes to hold all 32 of its frames and new frames are dropped at their start. At 65
bytes some frames are also lost to FIFO overflow. The free list hands pointers back in the order the host took their
frames, which is the order they were handed out up to a local shuffle of a few dozen places, so a long run of one
start-bank range survives every lap. In the 2,020,000-cycle runs at eight banks the loss is 21.0% at 64 bytes, to the
last cycles of the run, and 1.5% at 65 bytes, the last of it at cycle 1,443,734. The 256-pop share is still at 0.75
or more at the end of both. The first-in first-out order therefore keeps the counter's mix but does not repair a bad
one, and the design relies on the counter's order after each core reset. The order that is skewed under the plain
placement (p mod 8 below 4 first) is harmless under the RTL's, with no loss and shares of at most 0.750 over 64 pops
and 0.562 over 256.

Older design
============

In these runs a freed pointer goes straight back to a cache below eight, and a cache takes from the free list only
below two. The caches start full with 32 pointers of a set of 40, 30 of which start in banks 0 to 3, and the other
8 head the free list.

.. list-table::
   :header-rows: 1

   * - bytes
     - seed
     - lost
     - last loss, cycle
     - free-list pops
   * - 64
     - 1
     - 1,072
     - 219,863
     - 12
   * - 64
     - 2
     - 65
     - 7,248
     - 12
   * - 65
     - 1
     - 0
     - none
     - 0
   * - 65
     - 2
     - 4
     - 162,115
     - 0

The same traffic from the fresh counter with the free list loses nothing. Every loss here is a frame dropped at its
start. At 64 bytes 12 pointers join from the free list in both seeds. The losses of one seed then end at cycle 7,248,
but the other seed loses frames until 137 cycles before the end of its run. At 65 bytes no pointer joins. One seed
loses nothing and the other loses 4 frames, the last at cycle 162,115.

Host ready and clock offset
===========================

With ``host_ready`` high in 80% of cycles at random, 64-byte and 1,518-byte frames at eight banks are lossless, the
host takes 0.694 beats a cycle, the FIFO peak stays at 4 and the host registers never overrun. With the rx clocks up
to 100 ppm off, 64-byte and 65-byte frames at eight banks are lossless with a peak of 5.

History runs
============

The ``history`` group replays four inputs on the earlier RTL, on each mend alone and on both. Input a is 93-byte
frames from reset for 112,500 cycles. Input b is 64-byte frames for 11,250 cycles and then 93-byte frames for 33,750,
all four rx clocks in lock step. Input c is 9,600-byte frames for 4,500 cycles and then 65-byte frames for 28,125,
with ``MAX_LEN`` at 9,600. Input d is c followed by 64-byte frames in lock step for 90,000 cycles. The table gives,
at eight banks, the seeds that lost frames and the frames they lost.

=====  ===========  ==  ============  ==========  ==========  ==========
loop   start bank   W   a, 16 seeds   b, 8 seeds  c, 8 seeds  d, 8 seeds
=====  ===========  ==  ============  ==========  ==========  ==========
rtl6   hashed       6   15, 476       8, 129      5, 197      5, 197
4      hashed       6   none          none        1, 21       1, 21
rtl6   digits_xor   6   15, 387       2, 15       none        none
4      digits_xor   6   none          none        none        none
4      digits_xor   7   none          none        none        none
4      digits_half  7   none          none        none        none
4      digits       7   none          none        none        none
=====  ===========  ==  ============  ==========  ==========  ==========

The earlier RTL loses frames to rx FIFO overflow on every input. On c it loses them between cycles 5,472 and 13,718,
just after the 9,600-byte frames, and d adds no loss to c. The four-cycle loop alone removes the overflow, but after
the 9,600-byte frames one seed drops 21 frames at their start once a port holds all 32 of its frames. The new start
bank alone removes the losses after long frames but still overflows on 93-byte frames, in 15 of the 16 seeds of a and
two of the eight seeds of b. With both mends no seed loses a frame, at ``W`` = 6 and at 7, and the FIFO peak is 8 at
most.

The last two rows are the two earlier forms of the new start bank, each with the four-cycle loop at ``W`` = 7. The
first, p[2:0] + p[5:3] + p[8:6] + 4 p[9] mod 8, gives both pointers the same start bank in 256 of the 768 pairs 256
apart, and it was replaced by the sum with p[9] weighed 1, which gives no pair 4, 16, 64, 256 or 512 apart the same
start bank. Neither loses a frame on these inputs, and the FIFO peak is 8 at most in both, as with the XOR, so these
runs do not tell the three forms apart. The XOR replaced the sum because the sum's four-term adder cost about 60 ps at
placement on the staging load and on the reader's request after the chain follow (run record "Release run 7"). The XOR
is still a bijection and gives no pair 64, 256 or 512 apart the same start bank, but 16 of the 1,020 pairs 4 apart and
16 of the 1,008 pairs 16 apart share one.

At nine and ten banks the earlier RTL is already lossless on all four inputs, with FIFO peaks up to 8, and the
four-cycle loop brings them down to 6 at most.

Not modelled
============

The model carries no data and no CRC, and it has no rx or core reset during traffic, no runts, no ``MAX_LEN`` cuts
and no inter-frame gap at full load. It delivers an overflowed frame in full and never in its single-beat form. It
assumes that the free-list pop and the chain follow each close in one cycle. The unit timings above follow the RTL's
source. The idle latency, 18.24 ns, is the figure that the design review gives for the bench's latency test, and
this record compares no other figure with an RTL simulation. The search covers 200 draws, not every combination,
and only eight to ten banks were run after other traffic.
