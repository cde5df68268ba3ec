IR drop: the bump feed and the macro power
==========================================

The first whole sign-off run read 3.83% (VDD) and 3.70% (VSS) of drop against 2%, with each bump taken as one
feed point on the M9 strap of its net nearest to it. A trial with half the M5 pitch and wider macro straps moved it
only to 3.57% and 3.52%, and cells 5 um from a feed point already lost 7.5 mV, so the drop lay above the rails.

Feed model
   A bump is a 16 um pad, which covers two or three M9 straps of its net. The sign-off configuration now feeds
   every strap under each pad, at the pad's centre row and 1 um inside its two edges (126 VDD and 144 VSS points on
   the trial die, 135 and 144 on the final one), from ``make power-sources``. An IR-only sign-off run on the same
   routed trial database then read:

   .. code-block:: text

      fail drop/VDD: 2.5401 % (at most 2), 17.8 mV at u_transpose.g_bank[0].u_bank.u_macro (88.484, 15.024)
      fail drop/VSS: 2.6437 % (at most 2), 18.5 mV at u_coef_queue.u_cq1.u_macro (5.26, 100.224)

Macro power
   The worst points are the macros. Standard cells alone reach 10.3 mV (VDD, 1.47%) and 11.5 mV (VSS, 1.64%), and
   the macros 13 to 18.5 mV. The sign-off script gives each 1R1W macro 8.5 mW and each 256x64 macro 6.8 mW: the
   macro_mw figures of the locked limits (3 and 4 mW) are added to the power of the macro views themselves, whose
   clock pins draw 1.345 pJ a transition (5.5 mW for a 1R1W macro with two clocks at 1 GHz, 2.9 mW for a 256x64).
   The requirements take the macros at 3 and 4 mW each. The current of a macro crowds into the M6 straps between
   the nearest M6-to-M9 stack and the macro's M5 straps (about 1 mA in each 2.1 um segment next to a transpose
   bank).

Grid trials
   With the flow's own estimate on placed databases, the macros set to the sign-off's 8.5 and 6.8 mW and a flat
   activity of 0.1, core M6 straps of twice the width lowered the worst drop from 3.73% (VDD) and 3.59% (VSS) to
   3.36% and 3.38%, and the same with macro M5 straps at half the pitch gave 3.49% and 3.24%. Neither brings the sign-off figure under 2% at that
   macro power, and both take M6 or M5 tracks from the signals, so the grid was left as it was.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - whole sign-off, one point a bump
     - 3.83%
     - 3.70%
   * - IR-only sign-off, pads' straps
     - 2.54%
     - 2.64%
   * - flow estimate, routed, macros at 3 and 4 mW, activity 0.1
     - 1.13%
     - 1.35%

The drop item stays on the pending list, since the check's macro power is not the one that the requirements give.
Not checked: the drop with the workload's own activity and the macros at 3 and 4 mW in the sign-off script, which
the configuration cannot express.
