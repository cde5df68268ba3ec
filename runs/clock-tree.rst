Clock tree and the SRAM clock pins
==================================

The SRAM clock pins are taken off the clock net before the tree is built and hung on the nearest register leaf
afterwards, so that the macros are clocked with the flops around them rather than early on a tree of their own.

In the first run the nearest leaf was measured from the wrong element of the driver's location, and the 18 SRAM
clock pins went to leaves 93 to 200 um away. Hold at the SRAM inputs failed by up to 247 ps at FF, for example

.. code-block:: text

   u_itx_row.row_index[2] -> u_transpose.g_bank[3].u_bank.u_macro   hold -247 ps (FF)

and hold repair inserted over 4,000 buffers, packed the rows and pushed setup from +27 to -11 ps. With the driver
location taken correctly the leaves are 4 to 28 um from the macro pins, and 106 hold buffers serve the SRAMs.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Fixed
   * - Setup WNS at SS (placement RC)
     - -11.0 ps
     - +0.2 ps
   * - Hold WNS at SS, FF
     - -222 ps, -247 ps
     - +14 ps, +10 ps
   * - Hold buffers
     - over 4,213
     - 7,273, mostly on scan shift paths
   * - Cells
     - 91,510
     - 94,551

Most hold buffers sit on QN to SI paths between neighbouring scan flops, because the layout constraints leave
scan_en free so that the shift paths are repaired with the functional ones.
