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
