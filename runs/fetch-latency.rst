Fetch latency and the read queue
================================

The sustained workload (192 P macroblocks, half 4MV, every block coded) was run at fixed fetch latencies in the
simulator with the read queue at several depths, to find the latency that the block supports and what sets it.
Each figure is cycles per macroblock at LANES = 3, seed 1, against 256.

.. list-table::
   :header-rows: 1

   * - Read queue, fill list
     - 60 to 100
     - 150
     - 200
     - 250
     - 300
   * - 48, 48
     - 147
     - 206
     - 266
     - 326
     - 385
   * - 64, 48
     -
     - 175
     - 211
     - 256
     - 302
   * - 80, 48
     -
     - 174
     - 202
     - 234
     - 271
   * - 96, 64
     -
     - 173
     - 198
     - 224
     - 251

With a queue of 48 the rate fell by 1.2 cycles for each cycle of latency, which is the in-order queue and not the
two open macroblocks: a macroblock makes about 64 data reads, and 48 queued reads cover only 48/64 of a
macroblock, so each read waits out most of the latency. Deeper queues bring the slope down to about 0.5, the bound
that the two open macroblocks set. The fill list did not bind, since a macroblock makes about 23 fills.

Decision: a read queue of 80 entries with 48 fills, which holds 234 cycles at 250 and also 227 and 233 cycles at a
latency drawn from 200 to 250 and at 250 with seed 2. The supported fetch latency is stated as 250 cycles in the
interface document, and the run ``workload_far`` checks the rate there. A queue of 96 with 64 fills gained only 10
cycles at 250 for 16 more fill entries and a wider read mux on the cache-to-lane path. The synthesized design grew
from 80,923 to 85,591 cells (21,639 to 22,619 registers).

Not checked here: latencies spread over a wider range than 200 to 250, and bidirectional or intra-heavy streams at
long latency.

Draws of picture placement and vectors
--------------------------------------

The figures above come from one picture placement and one seed. ``make sizing`` (commit eb2278a, the patched RTL
of release 1.6's candidate, LANES = 3) runs the main testbench's ``sizing`` run for 162 seeds of each motion of
the specification's Sizing table, for two streams and two fixed latencies, 3,240 runs in 13 minutes at eight runs
side by side, and keeps every draw with its strides and plane bases. Each seed puts the three planes at new
32-byte aligned bases, gives luma and chroma strides of the padded width plus 0 to 3 lines of 32 bytes, and
draws new vectors; every block is inter and coded at two-dimensional quarter-pel phases, with no back-pressure,
and the first R beat of each read comes the latency after its AR handshake or as soon after as the R channel is
free. Every run passed its pixel checks. Cycles per macroblock, least to greatest, with the median:

.. list-table::
   :header-rows: 1

   * - Motion
     - 250, steady
     - 250, short
     - 100, steady
     - 100, short
   * - ``workload``: the ``workload`` run's draw
     - 227.5 to 246.9 (233.5)
     - 224.9 to 242.9 (232.2)
     - 148.6 to 150.5 (149.5)
     - 148.2 to 150.7 (149.4)
   * - ``wide``: the same within 18 pixels of 0
     - 248.5 to 275.4 (259.6)
     - 242.2 to 276.1 (259.0)
     - 151.3 to 155.9 (153.2)
     - 150.6 to 156.1 (153.1)
   * - ``wide_4mv``: all 4MV, chroma vector by the 4MV rule
     - 252.0 to 277.3 (262.6)
     - 245.3 to 286.3 (261.1)
     - 152.3 to 156.3 (154.1)
     - 151.0 to 158.1 (153.8)
   * - ``wide_4mv_free``: all 4MV, chroma vector half a fifth vector
     - 252.6 to 281.4 (265.9)
     - 244.9 to 285.6 (265.4)
     - 152.3 to 156.5 (154.3)
     - 151.1 to 157.7 (154.1)
   * - ``wide_4mv_chroma``: all 4MV, chroma vector within 18 chroma pixels
     - 260.4 to 294.3 (277.8)
     - 257.7 to 298.0 (277.3)
     - 152.6 to 157.7 (155.2)
     - 152.1 to 160.3 (155.1)

The steady stream is 192 macroblocks over 16 x 12, measured from macroblock 16 to 176; the short one 64
macroblocks over 16 x 8, measured from macroblock 16 to 63. The ``workload`` run's motion stays within 256 at
250 cycles in all 324 draws. The sign-off's ``workload_far`` run (seed 1, its fixed placement) gives 234, inside
that spread. Line fetches a macroblock over the steady stream run from 21.0 to 31.3 for the ``workload`` run's
motion and from 39.8 to 48.1 for the widest, and every wide run held all 48 reads outstanding at some time.

Bad input: ``scripts/sizing.py`` with the unknown motion ``sideways`` failed (``sizing: FAIL, sideways seed 1 of
192 macroblocks did not pass``, the bench's ``BENCH FAIL ... unknown motion sideways``). The script's code also fails a
run that ends without its ``SIZING`` line or with one that does not read; that case was not tried.

Not run: the draws with the latency drawn for each read, as the ``workload`` run draws it; back-pressure; LANES
other than 3; bidirectional and intra macroblocks.
