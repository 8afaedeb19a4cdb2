================================
Cycle model of the bank schedule
================================

The model in ``model/bank_sched`` runs the receive store one core cycle (888.8 ps) at a time, from the MAC pins of
four ports to the host stream. It applies the bank schedule rule of the design plan with the cycle counts of the
RTL, and we use it to set ``W``, the rx FIFO depth and the range of ``NUM_BANKS``. Its defaults are those of the RTL
as it now is, with a staging credit loop of four cycles, ``W`` = 7 and the start bank of ``top_cell_stage``.

At eight banks the start bank is s = p[2:0] ^ h8(q) with q = p[9:3] and h8(q) = q ^ (q >> 1) ^ (q >> 2) ^ (q >> 3)
^ (q >> 5), taking the low three bits (``scrambled_xor``). Bit by bit this is s0 = p0^p3^p4^p5^p6^p8, s1 =
p1^p4^p5^p6^p7^p9 and s2 = p2^p5^p6^p7^p8. At any other count it is (p mod N + h(q)) mod N with q = p div N and h(q)
= q ^ (q >> 1) ^ (q >> 3) (``scrambled``). Both scrambles depend on q alone, so the N pointers of a row group still
take N different start banks. At eight banks the scramble is XORed in rather than added, which keeps the start bank
off a carry chain on the staging load and the reader's request paths. Over pointer distances of 1 to 255, the
largest share of pointer pairs with one start bank is 0.311 with it (pairs 200 apart), against 0.435 with the XOR
of the octal digits and 0.125 for an even spread.

The RTL first added the row group itself (``hashed``), which loses frames at nine and ten banks after long frames on
two or three ports, and at eight banks it then used the sum and later the XOR of the octal digits (``digits``,
``digits_xor``), which loses 81 to 96-byte frames after long frames on three ports. The earlier RTL stays reachable
with ``--credit-loop rtl6``, ``--placement hashed`` and ``--wait 6``, and ``--placement`` also takes ``plain`` (p
mod N), ``digits_half``, ``digits`` and ``digits_xor``.

``make -C model/bank_sched run`` builds the model with ``g++ -O2`` and writes all 30,594 runs to
``runs/cycle_model.csv``, whose first line names that target. The model runs them on four worker threads, a number fixed
in its source. On a machine that other jobs loaded to a load average of 2 to 14 this took 17 min 32 s. Each run is
deterministic for its seed. A second run of the 8,196 eight-bank rows of ``port_history``, ``history``, ``main`` and
``after_wait`` (``bank_sched --table FILE --groups port_history,history,main,after_wait --bank-counts 8``) gave them
byte for byte. The 24,817 rows that this table shares with the one before it, which ran the octal-digit XOR as the RTL's
eight-bank start bank, came out unchanged as well. Every row names its placement, credit loop and ``W``. The runs
described here use the RTL's placement (``scrambled_xor`` at eight banks, ``scrambled`` at the others) unless stated.
The ``hashed`` rows repeat a run with the first of the RTL's start banks, and the ``digits``, ``digits_half`` and
``digits_xor`` rows one with a later eight-bank form.

Outcome
=======

We set ``W`` to 7 and keep the rx FIFO at 16 entries. With these values and the RTL's credit loop and start bank,
every run at ``NUM_BANKS`` = 8, 9 and 10 is lossless unless the host stalls or the free list starts skewed, 13,924
runs in all. This holds at every frame length from 64 to 200 bytes and at 1,518 bytes, from reset, after 9,600-byte
or 1,518-byte frames on all four ports, after 9,600-byte frames on any one, two or three ports, and for six of these
lengths also after 64-byte frames in lock step. No FIFO holds more than 12 entries at eight banks, 8 at nine and 7
at ten, and no port holds more than 8, 5 and 5 frames. The eight-bank figures come from histories on two or three
ports, and the other runs at eight banks reach 9 entries and 6 frames. Seeds 2 and 3 of the histories on some ports
at eight banks, 7,260 more runs, lose nothing either and reach 11 entries and 8 frames. After other traffic the
lossless window of ``W`` is 6 and up at eight banks with the scrambled XOR, as it was with the digit XOR, 5 and up at
nine and 4 and up at ten.

Six banks lose 96-byte and 1,518-byte frames, and seven banks lose frames of 81 to 96 bytes, which are the worst
lengths. With no other traffic the host takes the first beat of a frame at most 18.24 ns after the MAC launches it.

With the XOR of the octal digits, the RTL's eight-bank start bank until now, eight banks lose 81 to 96-byte frames
after three-port histories of 5 to 7 frames, in 13 of the 24 such runs, 1,272 frames in all. The hashed start bank
loses frames after two-port histories at nine banks and three-port histories at ten. The scrambled start banks lose
nothing there. The earlier RTL, with the six-cycle credit loop, the hashed start bank and ``W`` = 6, loses frames at
eight banks on all four inputs of the ``history`` group, each of the two mends alone leaves losses, and the two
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
get a ninth pointer, a pointer is lost, or a phased run never drains. The bank row check covers every pointer of the
run's placement before the first cycle, so it confirms that the scrambled start bank is a bijection at 6, 7, 9 and 10
banks and the scrambled XOR at eight. All 30,594 runs passed. The model's start bank equals ``start_bank`` of both
``top_cell_stage`` and ``top_host_read`` for all 1,024 pointers at 6 to 10 banks, which we checked by printing the
RTL function for every pointer in an Icarus Verilog simulation and comparing.

A run of one traffic lasts 220,000 cycles, 20,000 of warm-up and 200,000 measured (2,020,000 for ``skewed_long``).
Frames lost and FIFO peaks count over the whole run, start-up included, and rates count over the measured part. A
phased run has no warm-up. Each phase starts once the one before has stopped and the host stream is quiet, and the
run ends when the last phase has drained, so its counts and rates cover the whole run. Its ``phases`` column gives
each phase as bytes, ``MAX_LEN``, rx phase mode and cycles, and its ``frame_bytes`` column reads 0. Bytes are given
per port where the ports differ, and a port of 0 bytes stays silent in that phase.

A frame is lost when the FIFO overflows during it, when it is dropped at its start for lack of pointers or
descriptors, or when it is cut for lack of pointers. The FIFO peak is the occupancy that the write side sees, the
entry just written included. The word wait counts the cycles a word spends in its staging register up to and
including the cycle of its grant. The read wait counts the cycles from a read request's entry into the queue to its
grant. Frames held are the descriptors that one port has in use. The same-start share is the share of a port's
consecutive cells that start in the same bank, counted over the measured part or, in a phased run, over the last
phase. An even spread gives 1/N.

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
     - N = 6 to 10, the same five lengths, W = 7, 16 entries, and also hashed
     - 4
     - 200
   * - ``size_sweep``
     - N = 7 to 10, every length from 64 to 200 bytes, and also hashed
     - 2
     - 2,192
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
     - 44 and 4
   * - ``circulating``
     - the older design, with freed pointers going straight back to the caches, 64 and 65 bytes
     - 2
     - 4
   * - ``host_ready``
     - ``host_ready`` high in 80% of cycles at random, 64 and 1,518 bytes
     - 2
     - 4
   * - ``history``
     - N = 8 to 10, inputs a to d, the earlier RTL, each mend alone and both at W = 6 (at nine and ten banks with
       the hashed and the scrambled start bank), the RTL at W = 7, and at eight banks the two digit sums and the
       digit XOR at W = 7
     - 16 for a, 8 for b to d
     - 720
   * - ``port_history``
     - N = 8 to 10, 9,600-byte frames on each of the 15 subsets of ports, 5 to 15 frames a port, then 33,750
       cycles of four ports at one length of each 16-byte class from 64 to 200 bytes or at 1,518 bytes, random rx
       phases or lock step, and also with the earlier start bank (``digits_xor`` at eight banks, ``hashed`` at
       nine and ten)
     - 1
     - 21,780
   * - ``port_history_long``
     - N = 8 to 10, 9,600-byte frames on ports 0 and 3 in lock step for 8,775 cycles, then 64 or 96 bytes on four
       ports in lock step for 90,000 cycles, also with the earlier start bank
     - 8
     - 96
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
6   64     4/84824  4/59666  4/33542  4        4         4           5           9           11          38          20
6   65     4/45389  4/32776  5/18675  5/1946   7         11          11          12          12          16          13
6   96     4/79334  4/65512  5/53779  7/42027  19/32332  full/27787  full/34960  full/35218  full/35547  full/35377  full/35002
6   128    4/41948  4/30940  4/18382  4        4         4           6           full/2399   full/5262   full/7130   full/8576
6   1518   4/4822   4/3759   4/2572   4/1652   4/919     5/657       8/246       full/1226   full/1864   full/2106   full/2172
7   64     4/50912  4/19926  4        4        4         4           4           4           4           5           6
7   65     4/29112  4/9204   4        4        5         5           6           6           6           6           6
7   96     4/60664  4/44692  5/29901  6/17738  8/3433    16/227      37          63/1        45          40          full/32
7   128    4/25976  4/12098  4        4        4         4           4           5           6           6           7
7   1518   4/3273   4/1434   4        4        4         5           6           9           14          13          14
8   64     4        4        4        4        4         4           4           4           4           4           4
8   65     4/4776   4        4        4        5         5           5           5           5           5           5
8   96     4/44572  4/23802  4        4        5         5           5           6           6           6           6
8   128    4        4        4        4        4         4           4           4           4           4           4
8   1518   4/1077   4        4        4        4         5           5           6           7           8           7
9   96     4/31859  4/11198  4        5        5         6           5           6           6           6           6
9   1518   4        4        4        4        4         4           5           5           5           7           6
10  96     4/18616  4        4        4        5         5           5           5           5           6           6
10  1518   4        4        4        4        4         4           4           5           5           6           6
==  =====  =======  =======  =======  =======  ========  ==========  ==========  ==========  ==========  ==========  ==========

From reset, eight and nine banks are lossless within 16 entries for every ``W`` from 4 up, and ten banks from 3 up.
Traffic that runs first narrows this. The second table gives the highest occupancy and the frames lost over the 48
runs of ``after_wait`` at each point, with 16 entries.

==  =======  =======  =======  ======  =  ==  ==  ==  ====  =====  ====  ====
N   W = 2    3        4        5       6  7   8   9   10    12     16    none
==  =======  =======  =======  ======  =  ==  ==  ==  ====  =====  ====  ====
8   4/80305  4/33175  4/10968  5/1738  7  8   8   8   11    9      9     9
9   4/45826  4/13728  5/1628   5       6  8   8   8   9     8      8     8
10  4/27306  4/3722   4        5       6  6   6   7   7     6      6     6
==  =======  =======  =======  ======  =  ==  ==  ==  ====  =====  ====  ====

A small ``W`` costs reads. An aged word blocks every read that needs its bank, so the reader falls behind the
builders, one port comes to hold all 32 of its frames and new frames are dropped at their start for lack of
descriptors. At ``W`` = 2 the 1,518-byte frames at eight banks run out of pointers instead and are dropped or cut.
The FIFO itself stays at 4 or 5. At ``W`` = 4 and 5 every such loss at eight banks falls on 93-byte and 96-byte
frames that follow 1,518-byte or 9,600-byte frames, which is why the lower edge moves from 4 to 6.

A large ``W`` costs writes. Staged words then wait behind a stream of reads, the staging registers free up late and
the FIFOs back up, to 11 entries at eight banks. No ``W`` from 6 up loses a frame at any of the three counts.

After other traffic the lossless window is 6 and up at eight banks, 5 and up at nine and 4 and up at ten. We take 7.
It is one step above the lower edge at eight banks, and within two steps below that edge the losses run to thousands
of frames. The earlier value of 6 sits on the lower edge. The histories on some ports ran at ``W`` = 7 only.

Results at W = 7
================

Four seeds of ``main`` for each line, 16-entry FIFO. Host beats and link writes are a cycle, the lowest of the four
seeds, and the word and read waits are the longest of the four.

==  =====  =======  ======  =========  ==========  ===========  =========  =========
N   bytes  offered  lost    FIFO peak  host beats  link writes  word wait  read wait
==  =====  =======  ======  =========  ==========  ===========  =========  =========
6   64     611,031  0       4          0.694       0.694        11         8
6   65     407,360  0       11         0.926       0.926        10         6
6   96     407,360  41,357  16         0.842       0.842        13         8
6   128    305,520  0       4          0.694       0.694        11         7
6   1,518  25,472   892     5          0.674       0.673        11         8
7   64     611,031  0       4          0.694       0.694        9          6
7   65     407,360  0       5          0.926       0.926        9          5
7   96     407,360  227     16         0.922       0.923        12         8
7   128    305,520  0       4          0.694       0.694        11         6
7   1,518  25,472   0       5          0.694       0.694        11         8
8   64     611,031  0       4          0.694       0.694        8          4
8   65     407,360  0       5          0.926       0.926        8          4
8   96     407,360  0       5          0.926       0.926        9          5
8   128    305,520  0       4          0.694       0.694        9          4
8   1,518  25,472   0       5          0.694       0.694        11         8
9   64     611,031  0       4          0.694       0.694        8          5
9   65     407,360  0       5          0.926       0.926        9          5
9   96     407,360  0       6          0.926       0.926        9          6
9   128    305,520  0       4          0.694       0.694        9          5
9   1,518  25,472   0       4          0.694       0.694        11         6
10  64     611,031  0       4          0.694       0.694        8          4
10  65     407,360  0       5          0.926       0.926        8          4
10  96     407,360  0       5          0.926       0.926        9          6
10  128    305,520  0       4          0.694       0.694        9          4
10  1,518  25,472   0       4          0.694       0.694        11         5
==  =====  =======  ======  =========  ==========  ===========  =========  =========

In every lossless run the host carries the offered cell rate, and the link writes equal it (0.694 a cycle at 64 bytes,
0.926 at 65 and 96 bytes), as the plan predicts. The hashed start bank gives the same figures at eight banks except a
read wait of 5 at 64 bytes and a FIFO peak of 4 and a read wait of 6 at 1,518 bytes. At the other counts the two start
banks differ by at most one entry of FIFO peak, one cycle of word wait and two of read wait, and the hashed one loses
41,188 and 957 frames at six banks and 321 at seven. Two lines of the record:

.. code-block:: text

   main,8,scrambled_xor,7,65,65:65:65:65,1,16,counter,1.00,none,0,random,4,20000,200000,101840,101831,0,0,0,-1,-1,4,...
   history,8,hashed,6,0,0:0:0:0,14,16,counter,1.00,none,0,random,4,0,112555,52080,51928,152,0,0,47487,106015,16,16,16,...

The second is the earlier RTL on input a, which lost 152 of 52,080 frames to FIFO overflow.

The placement groups at eight banks lose nothing in lock step, with a fixed length a port or in the 80 search draws
without stalls, with either start bank. With the RTL's the FIFO peak there is 9 and no port holds more than 5
frames. Runs with host stalls lose the frames of a full buffer, the same with both start banks to within 0.1%, and
none of these losses is an rx FIFO overflow.

Worst length
------------

The sweep over every length from 64 to 200 bytes, two seeds, finds lossy lengths only at seven banks with the
hashed start bank. With the scrambled one the two seeds lose nothing, but the FIFO still fills at 81 to 96 bytes,
and seed 3 of ``main`` loses 227 96-byte frames, dropped at their start once a port holds all 32 of its frames.

==  =============  ===========  =====  =========  =========
N   start bank     lossy sizes  lost   FIFO peak  word wait
==  =============  ===========  =====  =========  =========
7   scrambled      none         0      16         12
7   hashed         81 to 96     2,960  16         12
8   scrambled_xor  none         0      7          11
9   scrambled      none         0      6          10
10  scrambled      none         0      5          10
==  =============  ===========  =====  =========  =========

The hashed start bank gives the same peaks and waits at eight to ten banks. The model sees a
length only through the words of each cell, so the 16 lengths of a class (65 to 80, 81 to 96 and so on) give
identical rows.

A frame of 81 to 96 bytes is three beats and two cells, 64 bytes and then 17 to 32, so it needs the same 0.926 host
beats and 0.926 link writes a cycle as a 65-byte frame. Its second cell holds two words instead of one, so it also
needs 12 bank accesses a frame instead of 10, which is 5.56 accesses a cycle, as much as 64-byte frames. No other
length loads the host and the banks that heavily at once. At seven banks no ``W`` makes 96-byte frames lossless
within 16 entries. At eight banks the highest peak is 7 and the longest word wait is 11 cycles, both at 145 to 160
bytes, and the word wait also at 193 to 200 bytes.

After other traffic, ``after_sizes`` runs the same lengths at eight to ten banks.

==  ===================  ===================
N   after 9,600 bytes    after 1,518 bytes
==  ===================  ===================
8   0 lost, peak 7, 11   0 lost, peak 8, 12
9   0 lost, peak 7, 10   0 lost, peak 7, 11
10  0 lost, peak 5, 10   0 lost, peak 6, 10
==  ===================  ===================

The last figure of each cell is the longest word wait. The peak of 8 and the wait of 12 at eight banks fall on 81 to
96 bytes.

Bank count
----------

At ``W`` = 7 and from reset the lossless bank counts are 6 to 10 for 64, 65 and 128-byte frames, 7 to 10 for
1,518-byte frames and 8 to 10 for every length. Six banks lose 41,357 frames at 96 bytes and 892 at 1,518 bytes, and
seven banks lose 227 at 96 bytes. ``NUM_BANKS`` should therefore be chosen from 8, 9 and 10, the only counts run after
other traffic. All three are lossless on every input we ran with the RTL's start banks.

rx FIFO depth
=============

At ``W`` = 7 the write side never sees more than 12 entries at eight banks, 8 at nine and 7 at ten. All these peaks
come from 81 to 96-byte frames after histories on two or three ports, and at eight banks only such runs go above 9.
About 4 of these entries are the round trip itself, because an entry counts from its write until the read pointer is
back through the two rx flops. Sixteen entries leave 4 spare at the worst point. They also hold the 11 entries that
``after_wait`` reaches at eight banks with a larger ``W`` and the 9 it reaches at nine banks, so a ``W`` set a few
steps off stays safe at those counts. Eight entries would not hold the peaks at ``W`` = 7. We keep 16.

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
takes up to 28.83 ns at 64 bytes, 30.01 ns at 96 bytes and 33.06 ns at 1,518 bytes (``main``), and up to 43.32 ns
with a fixed length a port (``mixed``). The limit applies only without contention.

Skewed pointer order
====================

These runs start with the fresh counter spent and the free list holding every pointer whose start bank is 0 to 3
under the run's placement, in ascending order, followed by the rest (at eight banks the first 512 entries, then 512
that start in banks 4 to 7). Frames are lost from cycle 256 to 340 on, and the last loss of each run comes within
7,600 cycles of its end. The table gives the mean of the two seeds.

.. list-table::
   :header-rows: 1

   * - N
     - 64 bytes, lost
     - host beats
     - 65 bytes, lost
     - host beats
   * - 6
     - 21.9%
     - 0.542
     - 3.1%
     - 0.906
   * - 7
     - 21.1%
     - 0.548
     - 4.9%
     - 0.897
   * - 8
     - 21.5%
     - 0.545
     - 6.4%
     - 0.887
   * - 9
     - 13.4%
     - 0.601
     - 0.8%
     - 0.923
   * - 10
     - 7.4%
     - 0.643
     - 1.7%
     - 0.919

A 4-word cell that starts in bank 0 to 3 always uses bank 3, so at 64 bytes bank 3 would need 1.39 accesses a cycle.
The reader falls behind, one port comes to hold all 32 of its frames and new frames are dropped at their start. At 65
bytes some frames are also lost to FIFO overflow. The free list hands pointers back in the order the host took their
frames, which is the order they were handed out up to a local shuffle of a few dozen places, so a long run of one
start-bank range survives every lap. In the 2,020,000-cycle runs at eight banks the loss is 21.3% at 64 bytes, to the
last cycles of the run, and 0.8% at 65 bytes, the last of it at cycle 1,946,139. The 256-pop share is still at 0.75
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
     - 26
     - 1,331
     - 11
   * - 64
     - 2
     - 108
     - 10,842
     - 12
   * - 65
     - 1
     - 7
     - 169,545
     - 0
   * - 65
     - 2
     - 4
     - 103,860
     - 0

The same traffic from the fresh counter with the free list loses nothing. Every loss here is a frame dropped at its
start. At 64 bytes 11 and 12 pointers join from the free list, and the losses end at cycles 1,331 and 10,842. At 65
bytes no pointer joins, and the two seeds lose 7 and 4 frames, the last at cycles 169,545 and 103,860.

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

=====  =============  ==  ============  ==========  ==========  ==========
loop   start bank     W   a, 16 seeds   b, 8 seeds  c, 8 seeds  d, 8 seeds
=====  =============  ==  ============  ==========  ==========  ==========
rtl6   hashed         6   15, 476       8, 129      5, 197      5, 197
4      hashed         6   none          none        1, 21       1, 21
rtl6   scrambled_xor  6   16, 130       4, 40       none        none
4      scrambled_xor  6   none          none        none        none
4      scrambled_xor  7   none          none        none        none
4      digits_half    7   none          none        none        none
4      digits         7   none          none        none        none
4      digits_xor     7   none          none        none        none
=====  =============  ==  ============  ==========  ==========  ==========

The earlier RTL loses frames to rx FIFO overflow on every input. On c it loses them between cycles 5,472 and 13,718,
just after the 9,600-byte frames, and d adds no loss to c. The four-cycle loop alone removes the overflow, but after
the 9,600-byte frames one seed drops 21 frames at their start once a port holds all 32 of its frames. The scrambled
XOR alone removes the losses after long frames but still overflows on 93-byte frames, in all 16 seeds of a and four
of the eight seeds of b. With both mends no seed loses a frame, at ``W`` = 6 and at 7, and the FIFO peak is 6 at
most.

The last three rows are the earlier eight-bank forms with the four-cycle loop at ``W`` = 7. None of them loses a
frame on these inputs either, with FIFO peaks of 7 and 8, so these inputs do not tell the forms apart.

At nine and ten banks every variant is lossless on all four inputs with either start bank. The FIFO peaks reach 9
with the six-cycle loop and 6 at most with the four-cycle loop. These inputs run long frames on all four ports, so
they never build the order that broke the hashed start bank.

Histories on some ports
=======================

Long frames on only some ports leave the free list in an order that hands each port pointers a fixed distance apart.
The ``history`` group runs its long frames on all four ports and never builds such an order, so ``port_history``
sends 9,600-byte frames (``MAX_LEN`` 9,600) on each of the 15 subsets of ports, 5 to 15 frames a port (3.8 to 11.5
us). Once the host stream is quiet, four ports send back-to-back frames of one length for 33,750 cycles with
``MAX_LEN`` at 1,518. Both phases have random rx phases, or both run in lock step. One length of each 16-byte class
(64, 65, 96, 112 and so on to 192, and 200) stands for every length from 64 to 200 bytes, and 1,518 bytes is run as
well. Each point runs once, with seed 1, with the RTL's start bank and with the one it replaced (``digits_xor`` at
eight banks, ``hashed`` at nine and ten), 3,630 runs for each. ``port_history_long`` repeats a case that the RTL lost
frames on. Ports 0 and 3 send 9,600-byte frames in lock step for 8,775 cycles (7.8 us), and then four ports send
64-byte or 96-byte frames in lock step for 90,000 cycles (80 us), with eight seeds.

The table gives the runs of ``port_history`` that lost frames and the frames they lost, by the number of ports in the
history, with the highest FIFO peak and frames held over all runs of the line.

==  =============  ========  ===========  =========  ========  ====  ====
N   start bank     1 port    2 ports      3 ports    4 ports   FIFO  held
==  =============  ========  ===========  =========  ========  ====  ====
8   digits_xor     0 of 968  0 of 1,452   13, 1,272  0 of 242  16    32
8   scrambled_xor  0 of 968  0 of 1,452   0 of 968   0 of 242  12    8
9   hashed         0 of 968  209, 38,624  0 of 968   0 of 242  16    32
9   scrambled      0 of 968  0 of 1,452   0 of 968   0 of 242  8     5
10  hashed         0 of 968  0 of 1,452   22, 3,322  0 of 242  16    32
10  scrambled      0 of 968  0 of 1,452   0 of 968   0 of 242  7     5
==  =============  ========  ===========  =========  ========  ====  ====

Each long frame's chain holds a regular subset of the pointers that were free while it arrived, and the chains go
back to the free list whole. After such frames a port's consecutive pointers are therefore mostly a few fixed
distances apart, multiples of 8 after two ports and multiples of 9 after three. The hashed start bank is congruent to
p modulo N - 1, so at nine banks every multiple of 8 and at ten every multiple of 9 lands on the same or a
neighbouring start bank. The XOR of the octal digits gives pointers 9, 18, 36, 63 or 72 apart the same start bank in
35 to 37% of pairs, and the scrambled XOR in 26, 7, 2, 20 and 13%, against 12.5% for an even spread. Cells of one
port then queue for the same banks, aged words hold off reads, the host falls behind, and a port runs out of its 32
descriptors or an rx FIFO fills.

The hashed start bank loses frames where the RTL did. At nine banks it loses after two-port histories of 8 to 15
frames, in 80 of the 132 runs at 81 to 96 bytes and also at 64, 65, 128, 160 and 192 bytes. At ten banks it loses
after three-port histories of 5 or 6 frames (3.8 to 4.6 us), 13 of its 22 lossy runs at 81 to 96 bytes. Most of these
frames are dropped at their start once a port holds all 32 of its frames, and 1,149 of the 38,624 at nine banks are
lost to rx FIFO overflow. In ``port_history_long`` at nine banks every seed loses frames, 278 to 1,676 64-byte frames a
run (6,155 in all, every one dropped at its start) and 8 to 101 96-byte frames. At ten banks and with the other start
banks that group loses nothing, with FIFO peaks up to 8 and up to 5 frames held.

The XOR of the octal digits loses frames at eight banks after three-port histories of 5 to 7 frames, only at 81 to 96
bytes, in 13 of the 24 runs there. All but 3 of its 1,272 frames are dropped at their start. The RTL bench lost
96-byte frames after the same histories (run record "Lossless sizes after long frames on some ports"). The scrambled
XOR loses nothing in any of these runs. Its peak of 12 entries comes with 96-byte frames after three-port histories,
and its 8 frames held with 64-byte frames after two-port histories. Two lines of the record give one input with the
two eight-bank start banks, and two more one input with the two start banks at nine banks.

.. code-block:: text

   port_history,8,digits_xor,7,0,0:0:0:0,1,16,counter,1.00,none,0,random,4,0,38346,15639,15291,0,348,0,8122,37925,...
   port_history,8,scrambled_xor,7,0,0:0:0:0,1,16,counter,1.00,none,0,random,4,0,38125,15639,15639,0,0,0,-1,-1,...
   port_history,9,hashed,7,0,0:0:0:0,1,16,counter,1.00,none,0,random,4,0,41574,15642,15610,29,3,0,8572,9022,16,16,16,16,...
   port_history,9,scrambled,7,0,0:0:0:0,1,16,counter,1.00,none,0,random,4,0,41574,15642,15642,0,0,0,-1,-1,6,6,5,5,...

The first two follow 5 frames on ports 0, 2 and 3 in lock step, and the last two 9 frames on ports 0 and 1, all with
96-byte frames after the history.

We also ran ``port_history`` with seeds 2 and 3 outside the committed table. At nine and ten banks
(``bank_sched --table FILE --groups port_history --seed 2``, and the same with 3) the scrambled start bank again lost
nothing, in 14,520 runs, and the hashed one lost frames in 198 and 208 two-port runs at nine banks and 28 and 38
three-port runs at ten. At eight banks (``bank_sched --table FILE --groups port_history --bank-counts 8 --seed 2``,
and the same with 3, 7,260 runs each, 2 min 33 s and 1 min 59 s) we got the following.

====  =============  ==========  =====  ====  ====
seed  start bank     lossy runs  lost   FIFO  held
====  =============  ==========  =====  ====  ====
1     digits_xor     13          1,272  16    32
2     digits_xor     11          1,540  16    32
3     digits_xor     16          2,330  16    32
1     scrambled_xor  0           0      12    8
2     scrambled_xor  0           0      11    8
3     scrambled_xor  0           0      11    8
====  =============  ==========  =====  ====  ====

The lossy runs of the digit XOR are again three-port histories of 5 to 7 frames followed by 96-byte frames. Seed 1
is the committed table.

The same-start share after the histories shows the cause. The table gives its mean over the runs with 64-byte frames
after the history, where a port's consecutive cells are consecutive frames (seed 1).

==  =============  ======  =======  =======  =======  ======
N   start bank     1 port  2 ports  3 ports  4 ports  even
==  =============  ======  =======  =======  =======  ======
8   digits_xor     6.0%    6.6%     14.6%    12.0%    12.5%
8   scrambled_xor  6.0%    9.5%     11.9%    11.9%    12.5%
9   hashed         3.2%    38.8%    14.5%    11.2%    11.1%
9   scrambled      4.9%    9.9%     11.0%    11.4%    11.1%
10  hashed         2.8%    9.2%     13.2%    10.7%    10.0%
10  scrambled      3.8%    8.8%     11.4%    10.8%    10.0%
==  =============  ======  =======  =======  =======  ======

Single runs reach 65% with the hashed start bank at nine banks after two-port histories (the RTL showed 50%), 39% at
ten banks after three-port histories and 25% with the digit XOR at eight banks after three-port histories. With the
scrambled start banks no run exceeds 13.8%. The scrambled form still gives pointers N - 1 or N + 1 apart the same
start bank in up to 27% of pairs, and the scrambled XOR pointers 9 apart in 26%, but no run here loses a frame to
either.

Not modelled
============

The model carries no data and no CRC, and it has no rx or core reset during traffic, no runts, no ``MAX_LEN`` cuts
and no inter-frame gap at full load. It delivers an overflowed frame in full and never in its single-beat form. It
assumes that the free-list pop and the chain follow each close in one cycle. The unit timings above follow the RTL's
source. The idle latency, 18.24 ns, is the figure that the design review gives for the bench's latency test. The
losses of the hashed start bank after histories on some ports match the RTL's in where they fall but not in size.
The RTL counted 474 frames dropped a port in the ``port_history_long`` case, against 278 to 1,676 for all four ports
together in the model.

The search covers 200 draws, not every combination, and only eight to ten banks were run after other traffic. The
histories on some ports were run at ``W`` = 7 only, with 9,600-byte frames only and each point once in the committed
table, with seeds 2 and 3 run apart from it at every count. The quarter offset, histories of fewer than 5 frames or
of 1,518-byte frames on some ports, and traffic on fewer than four ports after a history were not run. The RTL bench
ran its 96-byte case after four long frames too, which the model's histories do not cover.
