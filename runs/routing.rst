Routing to a clean database
===========================

Macro pin access
   Detailed routing first stopped with no access point for 2,018 macro pins.

   .. code-block:: text

      [ERROR DRT-0073] No access point for u_pred_buf.u_buffer.u_macro/rdata_out[0] (fakeregfile_128x64).

   The floorplan had placed the cache row at y = 123.24 um and the transpose banks at 1.08 um, 24 nm off the 48 nm
   M4 track pitch, so every M4 pin of all eleven macros missed its track. The macro y is now rounded to the M4
   pitch (up, or down where up leaves the core).

Spacing at stacked macros and side pins
   The next route ended with 15 violations after 8 rounds.

   .. code-block:: text

      Metal Spacing  u_transpose.g_bank[0] / g_bank[1]   M4 (84.404, 29.104)
      Lef58SpacingEndOfLine  net:pix_data[107] net:VDD  M6 (215.484, 47.349)

   Stacked banks abutted, so their M4 edge shapes broke spacing, and west and east pins on M6 lay on the rows of M6
   straps. Stacked banks now stand 0.48 um apart (inside the halo, so no tapless row appears), and the side pins
   keep out of every M6 strap's row. Fill also stopped for want of a low-Vt filler, so all three flavours of filler
   are listed.

Extraction for timing
   The first figures after routing (setup +63 ps, hold -9.2 ps at FF) were still on placement estimates, because
   extraction had not been passed to the timer. With it the routed figures below are on extracted wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS
     - TNS
     - Hold SS
     - Hold FF
     - Overflow
     - Router DRC
     - Cells
     - Cell area (um2)
   * - placement
     - +16.7 ps
     - 0
     -
     -
     -
     -
     - 86,159
     - 14,764
   * - clock tree (placement RC)
     - +6.9 ps
     - 0
     - +13.8 ps
     - +10.0 ps
     -
     -
     - 93,562
     - 15,522
   * - global route, after repair
     - +20.3 ps
     - 0
     - +20.8 ps
     - +10.1 ps
     - 0
     -
     - 95,596
     - 15,691
   * - detailed route (extracted)
     - +26.2 ps
     - 0
     - +18.1 ps
     - +6.4 ps
     -
     - 0
     -
     -
   * - ECO hold round (extracted)
     - +26.2 ps
     - 0
     - +27.2 ps
     - +11.0 ps
     -
     - 0
     -
     -

The ECO stage repaired hold on the routed database (4 endpoints, 8 resized cells, 26 buffers, 26 nets rerouted
incrementally with no router violation). These figures are the flow's own. The sign-off command's figures on
the same database are in the sign-off record.
