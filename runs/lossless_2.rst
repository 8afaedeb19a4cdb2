=================================================
Lossless sizes after long frames on some ports
=================================================

The interface specification promises that four ports of back-to-back frames of any one length from 64 bytes up
lose no frame at 8 to 10 banks, whatever traffic ran before. The runs of the first record ("Lossless sizes after
earlier traffic") had long frames on all four ports and ran at eight banks only. Long frames on two or three ports
leave the free list in another order, and the RTL of ``2aa56ef`` lost frames after them at 9 and 10 banks and also
at eight, the laid-out configuration. This record gives the failures, the cause and the change in ``750e9b9``.

Runs
====

``scripts/lossless.sh`` builds the bench at 8, 9 and 10 banks, the last two from a copy of ``rxb_top`` whose
default bank count it changes, since the bench overrides no design parameter. Each
run draws its free choices from its seed, with ``CTRL`` = 0xF and ``host_ready`` high throughout.

.. list-table::
   :header-rows: 1

   * - run
     - traffic
   * - ``lossless_e``
     - ``MAX_LEN`` 9,600, 7 to 14 back-to-back 9,600-byte frames on a pair of ports, a quiet host stream, then
       ``MAX_LEN`` 1,518 and frames of one length from 81 to 96 bytes on four ports for 40 us
   * - ``lossless_f``
     - ``MAX_LEN`` 9,600 throughout, rx clocks in lock step, ten 9,600-byte frames on ports 0 and 3, a quiet host
       stream, then 64-byte frames on four ports for 80 us
   * - ``lossless_g``
     - as ``lossless_e`` with five or six 9,600-byte frames on three ports, then 85 or 94-byte frames

Every frame must arrive whole with status OK, and ``DROP_NOBUF``, ``DROP_SHORT`` and ``OVERFLOW`` must read 0.

Before the change
=================

On the RTL of ``2aa56ef`` (the start bank of the laid-out top), seeds 1 to 16:

.. list-table::
   :header-rows: 1

   * - banks
     - run
     - seeds failing
     - first failure
   * - 8
     - ``lossless_g``
     - 6, 10, 11, 12, 15, 16 (50 of seeds 1 to 100)
     - 5.0 to 12.9 us, a frame lost, or delivered as one beat with status OVERFLOW
   * - 9
     - ``lossless_e``
     - 13 of 16 (33 of 40)
     - 8.1 to 11.3 us, mostly one beat with status OVERFLOW
   * - 9
     - ``lossless_f``
     - 16 of 16
     - 9.16 to 9.30 us, one 64-byte frame lost
   * - 10
     - ``lossless_g``
     - 13 of 16 (34 of 40)
     - 4.9 to 19.4 us, a frame lost or one beat with status OVERFLOW

``lossless_e`` and ``lossless_f`` pass at eight banks (100 of 100 each), ``lossless_g`` passes at nine and the first
two pass at ten (0 failures in 200 draws each). A copy of the bench that keeps running and reads the counters at
the end showed ``DROP_NOBUF`` only in ``lossless_f`` at nine banks (350 to 1,117 a port), and a mix of
``DROP_NOBUF`` (up to 36 a port at eight banks, up to 109 at ten) and ``OVERFLOW`` in the others. Two typical
lines::

    BENCH FAIL lossless_g at 9235.217 ns: port 2: frame 2293 port 2 len 85 predicted OK (sent 8991.8 to
    8996.9 ns) lost, 1 frame missing before frame 2297 arrived                      (8 banks, seed 6)
    BENCH FAIL lossless_e at 9502.677 ns: port 1: frame 119 port 1 len 81 predicted OK (sent 9414.6 to
    9419.8 ns): status OVERFLOW delivered, OK expected (64 bytes in 1 beat, status OVERFLOW)  (9 banks, seed 1)

A probe of ``lossless_g`` at eight banks with 96-byte frames and four to seven long frames, on a scratch copy of the
bench, failed 11 of 24 draws.

Cause
=====

Each long frame's chain holds a regular subset of the pointers that were free while it arrived, and the chains go
back onto the free list whole, so after such frames a port's consecutive pointers are mostly a few fixed distances
apart: multiples of 8 after two ports and multiples of 9 (9, 27, 36, 54, 81, 108) after three. The start bank
(p mod N + p div N) mod N is congruent to p modulo N - 1, so at nine banks every multiple of 8 and at ten every
multiple of 9 lands on the same or a neighbouring start bank. The cycle model's count of consecutive cells of a
port with one start bank reached 65% at nine banks (11% for an even spread). At eight banks the XOR of the octal
digits gives pointers 9, 18, 36, 63 and 72 apart one start bank in 35 to 37% of pairs, against 12.5%. Cells of one
port then queue for the same banks, aged writes hold off reads, the host falls behind, and either an rx FIFO fills
or a port runs out of its 32 descriptors.

Change
======

Both copies of ``start_bank`` (``top_cell_stage`` and ``top_host_read``) now scramble the row group q = p div N:
s = (p mod N + h(q)) mod N with h(q) = q ^ (q >> 1) ^ (q >> 3), and at eight banks s = p[2:0] ^ h8(q) with
h8(q) = q ^ (q >> 1) ^ (q >> 2) ^ (q >> 3) ^ (q >> 5). The design plan, Cell placement, gives the reasons. At eight
banks we kept an XOR to stay off a carry chain, and measured the largest share of pointer pairs with one start bank
over distances 1 to 255 for XOR forms: 0.31 for h8, 0.44 for the octal digits. In the cycle model's runs after
9,600-byte frames on every set of ports (two seeds, every 16-byte length class), the 35 forms with three row-group
terms ranged from lossless with an rx FIFO peak of 11 to 313 lost frames, so the five-term form was taken. It was
lossless there with a peak of 12 entries and 8 frames held.

A first change left the eight-bank function as it was. Its synthesized top was identical byte for byte to the one
laid out in release run 7, and signoff's ``equiv`` and ``rtl`` checks passed on release run 7's final netlist
(``--only equiv,rtl``). The eight-bank loss above came to light after that, so the eight-bank logic changed too, and
the laid-out top no longer matches the RTL. The synthesized top has 57,367 cells against 57,272.

After the change
================

.. list-table::
   :header-rows: 1

   * - runs
     - result
   * - ``scripts/lossless.sh`` (``lossless_a`` to ``_d`` at 8 banks, ``lossless_e`` to ``_g`` at 8, 9 and 10
       banks, seeds 1 to 16)
     - 162 passed, 0 failed
   * - ``lossless_g`` at 8 banks, seeds 17 to 100
     - 84 of 84 passed
   * - the 96-byte probe at 8 banks, the same 24 draws
     - 24 of 24 passed (11 failed before)
   * - ``lossless_e`` to ``_g`` at 9 and 10 banks, seeds 17 to 100, with the eight-bank function unchanged
     - 504 of 504 passed
   * - ``workload`` and ``latency`` at 8 banks, seed 1
     - 400.00 Gb/s with no frame lost, 18.197 ns (400.10 Gb/s and 18.197 ns before)

The cycle model, with the new placements as the RTL's, derives the lossless sizes again (run record "Cycle model
of the bank schedule").

Not run
=======

The bench runs cover 9,600-byte histories only, with the short frames on all four ports after a quiet host
stream. The new eight-bank logic was laid out in release run 10 (``rel10_final``), whose final netlist the
sign-off command proved equal to this RTL; the gate-level bench runs of that sign-off do not include the lossless
runs.
