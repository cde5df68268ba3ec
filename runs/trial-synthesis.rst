Trial synthesis and the lane count
==================================

The first synthesis of the whole design ran at LANES = 4 on the slow corner, with every register kept by name
and polarity and the flops restricted to those with a scan twin.

.. code-block:: text

   [FLOW-040] 88842 cells, 23028 of them registers, area 18422.7; the clock of 1000 ps is
   missed by 31 ps, by an estimate of the layout

The prediction path is most of it. Each lane is about 8,000 cells, of which the eleven vertical filters that give
the three-edge hit latency for every phase are about 3,300, and the 256 tags with their set gates are about 18,000.
The specification allows LANES from 3 to 6 and asks for the setting nearest 50,000 placed cells, so LANES was set to
3, the lowest allowed value. The count remains above the planned size with no cut in function, and the plan's
sizing section gives the corrected figure.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells
     - Registers
     - Area with macros (um2)
     - Workload cycles per macroblock
     - Cycles times lanes
   * - 4
     - 88,842
     - 23,028
     - 18,422.7
     - 151
     - 604
   * - 3
     - 80,816
     - 21,635
     - 17,242.8
     - 147
     - 441

The workload figures come from the top-level testbench's workload run. Three lanes come out no slower than four,
because two open macroblocks and the fabric latency of 60 to 100 cycles set the rate before the lanes do.
Five and six lanes were measured only in a unit bench of the prediction path, where they missed 768/LANES for the
same reason. They were not synthesized.
