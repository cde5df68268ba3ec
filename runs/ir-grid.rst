IR drop: where it is made, the estimate and the M6 grid
=======================================================

When this record was made, the locked limits added 1.1 mW to the view's own power of each 256x64 macro and
0.0 mW to each 1R1W macro. The sign-off command refused that configuration after computing the power (808 s
into a power and drop run on the routed database of commit 5b33bb0)::

   ERROR power        0 of 1 items passed, 808 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero

So neither the power nor the drop check could run under those limits, and both stood in ``signoff/pending``
with a reason that started with ``tool:``. A stand-in target, ``make ir-standin``, ran the same two checks on
a copy of the configuration that differed only in the macro power: 0.001 mW for each 1R1W macro in place of
0.0, and 1.2 mW for each 256x64 macro in place of 1.1. The second change was needed because the 256x64 views
draw 2.835 to 2.852 mW at the workload, so 1.1 mW brings them to 3.94 mW, under the 4 mW of the
specification, and 1.16 mW still left one bank at 3.995 mW. ``make check-macro-power`` failed on the 1.1 mW for
that reason and passed on the stand-in's. Each 1R1W macro draws its view's 5.51 to 5.53 mW, above the
specification's 3 mW.

The locked limits now add 1.2 mW to each 256x64 macro and list no 1R1W macro, so the sign-off run holds both
checks itself at the specification's macro power, and the stand-in target was removed. On the same routed
layout (rebuilt from commit 729864b) the command's own checks read 1.2164% on VDD and 1.2803% on VSS at
84.87 mW, the stand-in's figures to within 0.0002 points.

Where the drop is made
----------------------

The first stand-in run (0.001 mW for the 1R1W macros, 1.1 mW for the 256x64 macros) on the routed database
of commit 5b33bb0, with the grid as it was (M6 straps 0.288 um wide, two cut rows in each stack from M6 to
M9), read::

   PASS  power        4 of 4 items passed, 766 s
   pass drop/VDD: 1.6873 % (at most 2), 11.8 mV at u_transpose.g_bank[2].u_bank.u_macro (129.136, 15.024)
   pass drop/VSS: 1.7713 % (at most 2), 12.4 mV at u_coef_queue.u_cq0.u_macro (5.26, 67.776)
   figures: power_mw=84.58

``make ir-breakdown`` splits the drop of a sign-off run into its parts. It takes each segment's current
from the run's ``ir/NET.current.csv`` and each segment's resistance from the estimate's netlist of the same
grid (a wire by its layer's ohms a micron and its length, a via by its place), then rebuilds the drop of
every node from the feed points along the path that feeds it. The analyses join M1 to M2 at different
places, so the rails' part is what the run's own pin drop leaves at the M2 end of the nearest stack. The
rebuilt drop of each macro lies 0.05 to 0.7 mV under the run's own (VDD 11.55 against 11.81 mV at TP2, VSS
12.26 against 12.40 mV at CQ0), because a few vias take their type's median resistance.

.. list-table:: Parts of the drop, first stand-in run, grid as it was (mV)
   :header-rows: 1

   * - Part
     - VDD, TP2 (macro)
     - VDD, cell at (97.1, 4.1)
     - VSS, CQ0 (macro)
     - VSS, cell at (11.7, 83.2)
   * - feed into the M9 strap
     - 0.05
     - 0.05
     - 0
     - 0
   * - M9
     - 0
     - 0
     - 1.65
     - 1.83
   * - M9-M8 cuts
     - 0.36
     - 0.36
     - 1.19
     - 0.43
   * - M8
     - 0
     - 0
     - 4.17
     - 2.71
   * - M8-M6 stacks through M7
     - 3.05
     - 3.05
     - 3.98
     - 1.50
   * - M6
     - 4.81
     - 2.12
     - 0.17
     - 1.44
   * - M6-M5 cuts
     - 0.27
     - 0.06
     - 0.08
     - 0.05
   * - M5 (core straps)
     - 0.95
     - 1.40
     - 0
     - 0.06
   * - macro M5 straps and their joins to M4
     - 0.36
     -
     - 0.29
     -
   * - macro M4 bars
     - 1.69
     -
     - 0.74
     -
   * - M5-M2 stacks
     -
     - 0.14
     -
     - 0.01
   * - M2 and M1 rails
     -
     - about 0
     -
     - about 0
   * - sum
     - 11.55
     - 7.14
     - 12.26
     - 7.90

The M6 straps and the stacks from M6 to M9 make 68% of the drop at the worst VDD macro, and the stacks and
M8 together 66% at the worst VSS macro, which stands on the west edge 25 um from the nearest VSS feed
points. The rails and the lower stacks are small at every point, because the M5 straps stand 2.7 um apart.

Estimate against sign-off
-------------------------

The flow's estimate (``make ir``) now takes the sign-off run's instance table, with the locked limits'
macro power added, the sign-off's feed points as pin squares as wide as an M9 strap, and the resistances
that the sign-off command uses (the same table as the flow's, M8 and M9 taken as M7). The M9 block pins are
turned into plain straps, so that they feed nothing.

.. list-table:: Estimate and sign-off on the routed database of commit 5b33bb0 (worst drop)
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - first stand-in sign-off run
     - 1.69% (11.8 mV)
     - 1.77% (12.4 mV)
   * - estimate before, flat activity 0.1, macros at 3 and 4 mW, 1 um feed squares
     - 1.11%
     - 1.29%
   * - estimate after, the run's instance power and feed
     - 1.79% (12.5 mV)
     - 1.95% (13.6 mV)

The estimate moved from 0.58 and 0.48 points under the sign-off figure to 0.10 and 0.18 points over it, so
it does not yet agree within 0.1 point. At the standard cells the two analyses agree closely (the mean pin
difference is 0.01 mV, the worst cell reads 7.85 against 7.14 mV), and the difference sits at the coefficient
queue and prediction buffer macros (fakeregfile_128x64), which the layout tool's analysis reads 2.2 to 2.8 mV
worse (CQ1 12.53 against 9.78 mV on VDD). The layout tool's grid netlist joins the separate M4 supply bars of
those macros through their body, and its model of the macro pins has about ten times the M4 segments of the
sign-off's, so the two solve a different network at exactly those macros. The estimate is pessimistic by that
much, and grid ideas were judged on its change from one grid to the next.

Grids tried
-----------

Each grid was built from synthesis through detailed routing at four threads in a scratch copy, with the
estimate on the routed database (before the ECO stage) and the first stand-in run's instance power, so the
grids differ only in the grid and what it moved in placement. Signal tracks taken are counted from the strap
widths and the layer's 32 nm spacing, for each 5.4 um of M6. M2 to M5 are the same in every grid. Wire lengths are
of the signal nets after detailed routing.

.. list-table::
   :header-rows: 1

   * - Grid
     - Estimate VDD / VSS
     - M6 tracks taken
     - Overflow
     - Setup / hold at global route (ps)
     - Setup / hold routed, SS and FF (ps)
     - Wire M2 / M3 / M4 / M5 / M6 / M7 (mm)
   * - as it was: M6 0.288 um, 2 cut rows
     - 1.79% / 1.95%
     - 12 of 84
     - 0
     - -4.7 / -3.8
     - +25.0 / +8.2
     - 106.0 / 158.3 / 134.0 / 73.7 / 67.4 / 20.6
   * - M6 0.576 um, 4 cut rows
     - 1.27% / 1.51%
     - 21 of 84
     - 0
     - 0.0 / -9.7
     - +29.3 / +7.7
     - 108.2 / 161.7 / 137.4 / 70.9 / 62.4 / 19.4
   * - as above, M8 1.6 um
     - 2.00% / 2.35%
     - 21 of 84
     - 0
     - 0.0 / -9.7
     - +30.1 / +7.4
     - 108.2 / 161.7 / 137.4 / 70.9 / 62.4 / 19.4
   * - as above, macro M5 straps at 1.08 um
     - 1.89% / 2.25%
     - 21 of 84
     - 0
     - +16.2 / -6.5
     - +40.6 / +7.8
     - 109.1 / 161.8 / 139.5 / 72.0 / 62.5 / 18.8

The wider M6 strap halves the M6 part and doubles the cuts of every stack, and took the estimate down by
0.52 and 0.44 points. It takes nine more M6 tracks in each 5.4 um, and the router moved about 5 mm of M6
wire to M2 to M4, with no overflow and no loss of slack. The wider M8 strap was meant for the VSS path to the
west-edge macros, but the grid builder then placed M8 to M9 vias at only 64 crossings, where it had placed
2,077, so the upper mesh came apart and the drop rose. The cause was not traced further. Denser macro M5 straps, tried on that grid, took 0.1 point off the macros. The grid
keeps the wider M6 strap alone. Hold at global route is before the flow's hold repair.

Confirmation
------------

``make ir-standin`` on the routed database of the wider M6 grid, built from commit 2b4852a (the flow and RTL
of the release candidate), with 1.2 mW added to each 256x64 macro and 0.001 mW to each 1R1W macro::

   PASS  power        4 of 4 items passed, 770 s
   PASS  ir           2 of 2 items passed, 1082 s
   pass drop/VDD: 1.2166 % (at most 2), 8.52 mV at u_transpose.g_bank[2].u_bank.u_macro (129.136, 15.024)
   pass drop/VSS: 1.2804 % (at most 2), 8.96 mV at u_coef_queue.u_cq0.u_macro (5.26, 67.776)
   figures: power_mw=84.877
   check_macro_power: PASS, 11 macros at or above their figures

.. list-table:: Drop before and after (sign-off check at the specification's macro power)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Power
   * - M6 0.288 um, 2 cut rows (first stand-in run, 1.1 mW on each 256x64 macro)
     - 1.69% (11.8 mV)
     - 1.77% (12.4 mV)
     - 84.58 mW
   * - M6 0.576 um, 4 cut rows
     - 1.22% (8.52 mV)
     - 1.28% (8.96 mV)
     - 84.88 mW

The block's own drop now meets the 1.6% design target on both rails and leaves 0.72% of the supply (5.0 mV)
for the bumps and the chip's metal above M9, where 0.4% was planned. The estimate on the same database read
1.27% (8.9 mV) and 1.51% (10.6 mV), 0.05 and 0.23 points over the sign-off figure, again at the 128x64
macros on VSS.

On this grid the rebuilt drops of the macros lie within 0.16 mV of the run's own after each sign-off via
takes the parallel resistance of the estimate's cuts within 0.3 um of it, since the two analyses split the
four-row stacks into different nodes. The parts at the worst points are:

.. list-table:: Parts of the drop, wider M6 grid (mV)
   :header-rows: 1

   * - Part
     - VDD, TP2 (macro)
     - VSS, CQ0 (macro)
   * - feed, M9 and M9-M8 cuts
     - 1.57
     - 0.02
   * - M8
     - 0.94
     - 0.82
   * - M8-M6 stacks through M7
     - 0.32
     - 0
   * - M6 and M6-M5 cuts
     - 1.74
     - 3.58
   * - M5 (core straps)
     - 2.63
     - 3.74
   * - macro M5 straps, joins and M4 bars
     - 1.33
     - 0.73
   * - sum
     - 8.53
     - 8.90

The stacks no longer show. The split follows the path of least rebuilt drop, and on a mesh of nearly equal
paths that path can run a long way along a core M5 strap that carries little current (at CQ0 it runs 58 um
south along the strap at x = 14.88 um), so the totals are exact and the split between M5 and M6 is
approximate. The cells' split is not given for this grid, because the rails' remainder came out negative at
the worst VDD cell (-1.1 mV), which shows that the stack taken as the cell's is not the one that feeds it.

Not checked here: the drop under the locked limits themselves, which the command refuses; current density,
which the kit does not limit.
