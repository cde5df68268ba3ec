Release 1.0
===========

Release 1.0 is commit a64eb02 (tag ``mbr-1.0``). ``make signoff SIGNOFF_FLAGS=--release`` ran on a clean
checkout of it with an empty build folder. It rebuilt synthesis, layout, GDS and the hand-off views, ran every
sign-off group with the release bars, which allow nothing open, and then the project's own checks. The sign-off
took 3,138 s at four jobs.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  slack        45 of 45 items passed, 1115 s
   ERROR power        0 of 1 items passed, 1626 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero [open: tool: ...]
   ERROR ir           0 of 1 items passed, 1626 s
   PASS  drc          3 of 3 items passed, 2960 s
   PASS  mutants      2 of 2 items passed, 3138 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL mbr (not signed off): 28 passed; failed: power, ir; not applicable: frozen, antenna, levels, faults
   own-checks: check-macro-power FAILED
   own-checks: 7 passed, 1 failed

The verdict is SIGNOFF FAIL. A release allows no pending row, so the power and drop checks, which the command
stops on the locked limits' 0.0 mW for the 1R1W macros and which stand open in the third whole run, fail here.
Every other check passed, the record among them: the release's figures lie within the bars of
``runs/signoff.csv`` from the third whole run (slack, cells, wire length, area, rate), whose RTL, constraints,
flow and limits the release carries unchanged. The figures themselves were equal to the third run's (setup
+37.8 ps and hold +10.9 ps, 101,185 placed cells counted by the check, 561,244 um of wire).

``make handoff`` then ran in the same checkout and wrote every view that the release note names. The abstract
and the three timing models were byte-equal to the committed ``views/``. ``make check-views`` gave the same
result as on the third run's views: the abstract and GDS checks pass, and the timing model check fails at
``m_axi_arready`` (setup up to 7.18 ps short) and at ``pix_valid`` on SS (1.10 ps high), as the record
"Hand-off views against the routed block" explains.

CI (``.ci/run`` with an empty HOME) on a clean clone of a64eb02 passed its 8 steps in 802 s, while the release
run went on beside it, and in 757 s alone on commit 561798c, which adds only these records and log excerpts, against 1,178 s on
commit 979ac9a before the grid change on an earlier machine. The
wider M6 straps did not lengthen the CI's flow step (65 s to detailed placement).

Not checked: the drop under the locked limits; DRC on the 299 windows that the deck did not draw; device-level
LVS.
