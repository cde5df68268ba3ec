=========================
Chilcotin-MBR release 1.0
=========================

Release 1.0 of ``mbr`` is commit ``a64eb02`` (tag ``mbr-1.0``).
It carries the RTL frozen at commit ``cc78038``, the power grid with 0.576 um M6 straps, the hand-off views and their checks, and the integration notes.
The block is not signed off, because the sign-off command stops its power and drop checks on the locked limits, as set out below.

Sign-off
========

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``a64eb02`` with an empty build folder rebuilt synthesis, layout, GDS and the hand-off views, ran the sign-off with the release bars, and then the project's own checks.

The verdict was SIGNOFF FAIL: 28 checks passed, and the power and drop checks failed, because the command stops them on the locked limits' 0.0 mW for the 1R1W macros and a release allows no pending row.
The figures matched ``runs/signoff.csv`` (record check passed), the abstract and timing models rebuilt byte-equal to ``views/``, and the own checks passed 7 of 8, the macro power check failing on the locked 1.1 mW for the 256x64 macros.
``make handoff`` in the same checkout wrote every view listed below, and CI passed on the release commit.
The run record "Release 1.0" gives the report's lines.

The figures of the block are those of the third whole sign-off run (commit ``7b438af``, ``make signoff SIGNOFF_FLAGS=--record``), whose RTL, constraints, layout flow and limits the release carries unchanged, and which the release run compares with ``runs/signoff.csv``.
The README's targets table and the run record "Third whole sign-off run" give them.

Hand-off views
==============

``make handoff`` writes these into ``build/mbr/handoff/`` from the routed database, and ``make views`` copies the abstract and the timing models into ``views/``, where they are committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Files
   * - layout
     - ``mbr.gds``
   * - abstract
     - ``mbr.lef`` (also ``views/mbr.lef``)
   * - timing models
     - ``mbr_ss.lib``, ``mbr_tt.lib``, ``mbr_ff.lib`` (also in ``views/``)
   * - parasitics
     - ``mbr_ss.spef``, ``mbr_tt.spef``, ``mbr_ff.spef``
   * - netlist
     - ``mbr.v``
   * - constraints
     - ``mbr_func.sdc``, ``mbr_shift.sdc``
   * - scan description
     - ``mbr_scan.def`` (DEF SCANCHAINS), ``mbr_scan.stil`` (STIL protocol)

The integration notes give what the chip must provide for these views to hold: the clock port skew, the bump feed, the resets of the links' far ends, the fetch latency, the hold margin and the setup to add at ``m_axi_arready``.

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - power and static IR drop under the locked limits
     - Not run. The sign-off command stops both checks on the locked limits, which add 0.0 mW to each 1R1W macro where it accepts only a figure above zero, so both stand in ``signoff/pending`` with a ``tool:`` reason.
       The same checks at the specification's macro power (``make ir-standin``) pass with 1.22% (8.52 mV) on VDD and 1.28% (8.96 mV) on VSS at 84.9 mW, within the block's 1.6% design target.
   * - macro power in the locked limits
     - ``make check-macro-power`` fails: the locked 1.1 mW brings each 256x64 macro to 3.94 mW at the workload, under the specification's 4 mW.
   * - timing models at ``m_axi_arready`` and ``pix_valid``
     - ``make check-views`` fails: the layout tool's model writer leaves out the arc from ``CON`` to ``SN`` inside the full adders, so the models read the setup at ``m_axi_arready`` up to 7.18 ps short (SS), and the SS model's clock to output at ``pix_valid`` is 1.10 ps high. The integration notes give the figures to add.
   * - drop estimate
     - The flow's estimate reads 0.05 (VDD) and 0.23 (VSS) points over the sign-off check on the same database, at the register-file macros, where the layout tool models the supply pins differently.
   * - size
     - 85,451 logic cells and 101,196 routed cells against about 50,000 planned, at the lowest allowed lane count.
   * - mutants
     - 28 of 30 caught. Both survivors are equivalent at the ports, for the reasons in the specification.
   * - prediction-path unit bench
     - Runs in the four-state simulator only, because Verilator 5.046 loses queues held in an array of three (a short case is kept in ``tools/``).

Not checked
===========

DRC ran on 75 of the die's 374 windows, and LVS traced metal and vias to the cells' pins, since the kit has no device-level deck.
The drop was not run under the locked limits, and current density is not limited by the kit.
The shift mode has no timing model, capture has no constraints of its own and was not simulated, and the block was not timed flat inside a chip.
Timing, power and drop that rest on the SRAM macros are estimates, because their views are typical only.
