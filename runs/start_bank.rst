=====================
Start bank placement
=====================

A cell's pointer fixes its start bank, so the order in which the free list hands out pointers decides how evenly
the cells in flight load the banks. The cycle model record showed two ways this goes wrong: a free list that starts
with long runs of one start-bank range loses 22% of 64-byte frames at eight banks for as long as it lasts, and the
first laps after reset give each port cells in only two start banks, which pushes the rx FIFO peak up at large
``W``. Here we ask whether traffic can build or keep such an order, and whether a hashed start bank helps. Every run
uses the cycle model of the bank schedule (``model/bank_sched``) at eight banks, ``W`` = 6 and 16 rx FIFO entries
unless stated, and its rows are in ``runs/cycle_model.csv`` with the placement in their own column.

The figures of this record came from the cycle model as first committed (commit e608627). The model has since been
timed cycle for cycle from the RTL and its runs regenerated, so the table no longer holds these rows. The placement
chosen here, the hashed start bank, has since been replaced at every bank count. At eight banks the start bank is the
low three bits of the pointer XORed with a scramble of the row group, and at the other counts it adds a scramble of
the row group instead of the row group itself (run record "Cycle model of the bank schedule").

Placements
==========

.. list-table::
   :header-rows: 1

   * - placement
     - start bank s
     - row group q
   * - ``plain``, as in the design plan
     - p mod N
     - p div N
   * - ``hashed``
     - (p mod N + p div N) mod N
     - p div N

Word k of a cell sits in bank (s + k) mod N at row 4q + k in both. For a fixed q the hashed s takes every value
once, so the mapping stays a bijection, and the model checks at the start of every run that no two words of any two
pointers share a bank row. At eight banks the hashed start bank is p[2:0] + p[5:3] with the carry dropped, one 3-bit
adder wherever the start bank is decoded. The model takes ``--placement hashed`` on its command line.

Skew measure
============

Every pointer handed to a cache, from the fresh counter or the free list, is a pop. For each window of 64
consecutive pops we count, for every bank, the cells whose four-bank stripe covers it and take the largest count as
a share of the window. A perfectly mixed stream gives 0.5 at eight banks and the skewed free list gives 1.0. At 0.694
cells a cycle each cell costs four word writes and four word reads, so a bank that holds a share f for long carries
1.39 f accesses a cycle and is overloaded above 0.72. A window of 64 pops lasts only about 92 cycles, which the
staging registers and FIFOs can ride out, so we also keep the largest share over 256 pops (about 370 cycles).

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``skew_max_run``, ``skew_max_run_cycle``
     - largest 64-pop share of the run, warm-up included, and the cycle in which it was first reached
   * - ``skew_max``, ``skew_p999``
     - largest share and 99.9th percentile over the windows that end in the measured part
   * - ``skew_max_256``
     - largest 256-pop share in the measured part
   * - ``last_skewed_cycle``
     - last cycle in which a 256-pop window reached 0.75, -1 if never
   * - ``latest_loss_after_stall``
     - for runs with host stalls, the latest loss of the measured part in cycles after the start of its stall

Runs
====

Each traffic run lasts 20,000 cycles of warm-up and 200,000 measured, and every line below ran once with each
placement unless it says otherwise. ``make -C model/bank_sched run`` writes these runs together with those of the
cycle model record, 3,804 in all, in 3 min 43 s on four threads, and all of them passed the model's checks.

.. list-table::
   :header-rows: 1

   * - group
     - traffic
     - runs
   * - ``main``
     - 64, 65, 96, 128 and 1,518 bytes, random rx phases, 4 seeds
     - 20
   * - ``lock_step``
     - the same lengths with all four rx clocks on one phase, and with port k a quarter rx cycle (640 ps) behind
       port k - 1
     - 20 and 20
   * - ``mixed``
     - port k fixed at one of 64, 65, 128 and 1,518 bytes, all 24 assignments, 2 seeds
     - 48
   * - ``size_sweep``
     - every length from 64 to 200 bytes, 2 seeds
     - 274
   * - ``host_stall``
     - ``host_ready`` low for 2,000 cycles in every 20,000 from cycle 10,000, at 64 and 1,518 bytes (4 seeds) and
       at the four rotations of 64, 65, 128 and 1,518 bytes (2 seeds)
     - 16
   * - ``search``
     - 200 random draws of a length per port (64 to 1,518 bytes), a phase mode (random, equal or quarter) and, in
       two draws of three, a stall of 100 to 4,000 cycles (at most half the period) every 4,000 to 40,000 cycles
     - 200
   * - ``skewed``, ``skewed_long``
     - counter spent, free list starting with every pointer whose start bank is 0 to 3 under the run's placement,
       64 and 65 bytes, N = 6 to 10 (2 seeds) and a 2,020,000-cycle run at eight banks, and with the hashed
       placement only, the plain placement's skewed order at eight banks (2 seeds)
     - 20, 2 and 4

A 2,000-cycle stall takes about 1,390 cells, more than the 1,024 of the buffer, so every stall fills it and frames
are dropped at their start for lack of pointers until the host has drained enough.

Results
=======

The table pairs the plain and the hashed placement as plain / hashed. Lost frames and FIFO peaks count over the
whole run and the shares over the measured windows, with the largest value over the runs of the line.

================  ====  =================  =====  =============  =============  =============
traffic           runs  lost               FIFO   64-pop max     99.9%          256-pop max
================  ====  =================  =====  =============  =============  =============
random phases     20    0 / 0              5 / 6  0.781 / 0.797  0.719 / 0.750  0.613 / 0.625
equal phases      20    0 / 0              5 / 6  0.781 / 0.812  0.734 / 0.734  0.617 / 0.625
quarter offset    20    0 / 0              5 / 6  0.797 / 0.797  0.719 / 0.719  0.621 / 0.637
mixed lengths     48    0 / 0              8 / 7  0.797 / 0.812  0.734 / 0.734  0.633 / 0.637
64 to 200 bytes   274   0 / 0              5 / 6  0.734 / 0.734  0.688 / 0.688  0.562 / 0.566
stall, 64         4     55,889 / 55,890    4 / 4  0.594 / 0.594  0.562 / 0.578  0.523 / 0.523
stall, 1,518      4     1,056 / 1,056      4 / 4  0.766 / 0.781  0.719 / 0.719  0.617 / 0.613
stall, mixed      8     58,422 / 58,443    7 / 8  0.781 / 0.797  0.734 / 0.734  0.625 / 0.656
search, no stall  80    0 / 0              7 / 7  0.828 / 0.797  0.734 / 0.734  0.625 / 0.637
search, stalls    120   186,761 / 186,739  7 / 7  0.797 / 0.812  0.734 / 0.734  0.648 / 0.644
================  ====  =================  =====  =============  =============  =============

No traffic run reached 0.75 in a 256-pop window, with either placement, and ``last_skewed_cycle`` is -1 in all of
them. Single 64-pop windows do reach 0.75 to 0.83, mostly with long frames, whose chains of up to 24 cells go back
to the free list whole, but they pass without loss and without a FIFO peak above 8. Uniform traffic of 64 to 128
bytes stays at or below 0.594.

Every loss in the traffic runs falls in a run with host stalls, and none of it is an rx FIFO overflow. With the
fixed pattern the latest loss comes 2,008 cycles after a stall starts at 64 bytes, 2,047 at 1,518 bytes and 2,665
with mixed lengths. In the search it comes up to 3,824 cycles after a stall ends, while the host works off a full
buffer and every freed pointer is taken at once. The two placements lose the same number of frames to within
0.1%, so these losses come from the buffer size and not from the banks.

Start-up
--------

The measured windows hide one difference. With the plain placement the fresh counter's round robin over four
caches gives port k the pointers k, k + 4, k + 8 and so on, and once these come back from the free list as whole
frames the 64-pop share reaches 0.969 at cycle 4,264 (1,518 bytes, seed 3) and 0.875 at cycle 3,867 in the search.
With the hashed placement the same pointers start in every bank, and the largest share of any run, warm-up
included, is 0.812. The wait sweep at eight banks (64-entry FIFO, highest peak of three seeds, and after the slash
the frames lost, or full where the FIFO filled) shows what this costs.

=======  =========  ========  ====  ====  ====  ====  ====  ====  ====  ====
bytes    placement  W = 3     4     6     8     9     10    12    16    none
=======  =========  ========  ====  ====  ====  ====  ====  ====  ====  ====
96       plain      4/17,105  4     5     5     5     5     5     5     5
96       hashed     4/25,375  5     6     6     5     7     6     6     6
1,518    plain      4         4     4     8     14    27    full  full  full
1,518    hashed     4         4     4     5     6     7     7     8     8
=======  =========  ========  ====  ====  ====  ====  ====  ====  ====  ====

At 64, 65 and 128 bytes both placements are lossless from ``W`` = 3 with peaks of 4 and 5. With the hashed placement
each of the five lengths is lossless within 16 entries from ``W`` = 4 up to no aging at all, where the plain
placement stops at 9. The lower edge stays at 4 in both, and the hashed placement loses somewhat more below it
(25,375 against 17,105 frames at 96 bytes and ``W`` = 3). At other bank counts the ``main`` runs are the same within
the spread of seeds: at six banks the hashed placement loses no 65-byte frames (76 plain), and at seven banks it
loses 9,450 96-byte frames (7,964 plain). ``W`` = 6 and 16 entries stay right for both.

Skewed free list
================

A free list that starts with every pointer of start bank 0 to 3 is as bad with either placement, because hashing
only changes which pointers make up a bad order. The loss starts between cycles 333 and 378 and goes on to the end
of every run.

==  ===============  ===============
N   64 bytes, lost   65 bytes, lost
==  ===============  ===============
6   22.1% / 22.1%    5.8% / 6.1%
7   21.4% / 21.4%    6.5% / 6.5%
8   22.1% / 22.0%    6.6% / 6.6%
9   14.3% / 14.6%    2.9% / 2.6%
10  8.5% / 8.5%      1.0% / 1.0%
==  ===============  ===============

In the 2,020,000-cycle runs at eight banks the loss is 22.0% / 21.9% at 64 bytes and 3.1% / 3.6% at 65 bytes, and
both placements still lose frames in the last 2,000 cycles. The 256-pop share reaches 1.0 and is still at 0.75 or
more in the last 200 cycles of all four. The
order that is skewed under the plain placement (p mod 8 below 4 first) is harmless under the hashed one, with no
loss and shares of at most 0.672 over 64 pops and 0.543 over 256.

Conclusion
==========

No traffic we tried builds a skewed order or brings one back after start-up, with either placement, and no 256-pop
window of a traffic run reached 0.75. The worst 64-pop window after warm-up is 0.828 (plain, search), its 99.9th
percentile is at most 0.750 (hashed, 1,518 bytes) and the worst 256-pop window is 0.656 (hashed, stalls with mixed
lengths). The only losses are those of a full buffer during and after host stalls, the same with both placements.
The first-in first-out free list keeps whatever order it is given, good or bad, and the hashed placement does not
repair a bad one. What the hashed placement does remove is the start-up order of the plain one, where the 64-pop
share reaches 0.969, and with it the upper edge of the ``W`` window at eight banks.

The model has the limits listed in the cycle model record. The search covers 200 draws, not every combination, and
it holds the host rate at one beat a cycle outside stalls.
