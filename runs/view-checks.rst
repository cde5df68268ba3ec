Hand-off views against the routed block
=======================================

``make check-views`` reads the hand-off views as the chip's top level reads them and holds them to the
routed block. The run below took the views that ``make handoff`` built after the third whole sign-off run, on
its clean checkout of commit 7b438af. A first run on the views of commit 5b33bb0, with the M6 straps at
0.288 um, is given at the end.

Timing model
------------

Each corner's model is compared with the block's own timing in the layout tool, one corner a session, on
the routed database with that corner's SPEF and the constraints the views are written from. Setup and
hold are taken at every input against the capture clock's arrival at each endpoint, clock to output at
every output, and the clock pins' capacitance and insertion delay at the registers. The model is read at
the ports' slew (0 ps, since the constraints give no driver) and at the output pin's capacitance plus the
SDC load, as a top-level analysis reads it. Its delays carry no derate and are multiplied by the cell
derate of the constraints (1.05 late, 0.95 early). A top level built from the SS model with that derate
gave ``cmd_ready`` 589.74 ps late and 435.00 ps early, where the block gives 589.27 and 435.07 ps.

.. list-table:: Worst difference, model less block, views of 7b438af
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - SS
     - TT
     - FF
   * - input setup, 692 a corner
     - -7.18 ps (``m_axi_arready``, falling)
     - -4.96 ps (``m_axi_arready``, falling)
     - -4.41 ps (``m_axi_arready``, rising)
   * - input hold, 658 a corner
     - -0.01 ps
     - -0.01 ps
     - -0.55 ps (``m_axi_rvalid``, falling)
   * - clock to output, 896 a corner
     - +1.10 ps (``pix_valid``, falling, late)
     - +0.67 ps
     - +0.47 ps
   * - insertion delay, early and late
     - 0.005 ps
     - 0.005 ps
     - 0.003 ps
   * - clock pin capacitance, ``clk`` and ``cfg_clk``
     - 0.000 fF
     - 0.000 fF
     - 0.000 fF
   * - output pin capacitance, 232 a corner
     - 0.000 fF
     - 0.000 fF
     - 0.000 fF

The tolerance is 1 ps and 0.01 fF. A top level reads the model's delays between the load points of its
tables, which stand up to 40 fF apart around the SDC loads of 5 and 10 fF, while the block's analysis
times the driver and the wire at the exact load. That difference reached 0.89 ps on the first views. The
checks and insertion delays are read at the tables' first points and held to the same bound.

The models fail at ``m_axi_arready`` at every corner, and the SS model also at ``pix_valid``.
The worst setup path from ``m_axi_arready`` (to ``u_mc.u_fetch.unsent[5]``) runs through six full adders and
takes the arc from ``CON`` to ``SN`` inside two of them, an arc from one output pin to another that the
analysis follows and the layout tool's model writer leaves out. At SS that path arrives at 1101.219 ps and
the same endpoint through the adders' direct arcs at 1094.038 ps, 7.18 ps apart, which is the model's
shortfall. With ``set_disable_timing -from CON -to SN`` on the full-adder masters the block gives 109.765 ps
(falling) and 117.109 ps (rising), the model's 109.77 and 117.11 ps. The writer has no option for it, and the
open OpenROAD writer, tried on the same DEF, SPEF and constraints, wrote single-value checks and missed every
port by more than 1 ps. The integration notes then gave the chip the setup it had to add at that input.
The SS model's clock to output at ``pix_valid`` is 1.10 ps above the block's at the table's own load point,
which the tolerance does not cover and which errs on the safe side; its cause was not found.
These misses stayed open, and ``make check-views`` failed on them. Since then ``make handoff`` raises the setup
tables at ``m_axi_arready`` by a guard-band, and the offset at ``pix_valid`` was traced to the model writer
(record "Timing models: guard-band at m_axi_arready").

The model keeps a hold arc at ``rst_n`` and ``cfg_rst_n`` that the constraints waive. It leaves out the
exception, which ends at the synchronizer pins. These two arcs are listed in ``mk/views.mk`` and are not
compared. The ports under a path delay exception (``scan_in``, ``scan_out``, the recovery arcs of the reset
ports) are compared against the clock arrival, as the model carries them.

On the first views (5b33bb0) the FF model was 1.49 ps short on hold at ``m_axi_arready`` (falling), through
the same arc of the full adder ``_127401_`` into ``u_mc.u_fetch.unsent[1]``, and every setup and clock to
output figure was within 0.9 ps.

Abstract and GDS
----------------

``check-abstract`` reads the abstract behind the kit's technology LEF and found 583 signal pins on the
edge of the interface description and the stretch and layer of the pin settings, 1,144 of 3,432 M7
tracks free over the whole height (every third, from the first), every other M7 track covered, and VDD
and VSS on M9. The abstract has no supply pin on M8, where the straps stand inside the obstruction.
``check-gds`` found the top cell ``mbr``, no ``fakeram_256x128``, and the eleven macros of the netlist:
four ``fakeram_256x64``, four ``fakeregfile_64x64`` and three ``fakeregfile_128x64``.

Bad inputs
----------

Each check was run on broken copies of its inputs in a scratch folder, with ``HANDOFF`` and
``VIEW_CHECKS`` pointed there for the first three rows.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Check
     - Broken input
     - Result
   * - timing model
     - SS model with the setup of ``cmd_valid`` (rising data, first point) moved from 222.71 to 252.71 ps
     - ``check_timing_model: FAIL, ss/tt/ff, 2 faults, first: ss setup cmd_valid clk rise: model 252.71,
       design 222.71, off by +30.00``
   * - abstract
     - ``cmd_valid`` moved from M6 to M5, and an M7 obstruction over the reserved track at 0.208 um
     - ``check_abstract: FAIL, 2 faults, first: cmd_valid is on M5, the left edge takes M4 M6``, and
       ``FAIL 1 of 1144 reserved M7 tracks are blocked`` in its log
   * - GDS
     - one ``fakeram_256x64`` instance turned into a ``fakeram_256x128``
     - ``check_gds: FAIL, 3 faults: the GDS holds cell fakeram_256x128, a shape withdrawn by the memory
       release; ...; fakeram_256x64: 3 placed in the GDS, 4 in the netlist``
   * - timing model
     - TT figures without their last line, FF model without the pin ``irq``, an SS figure line garbled,
       an SS model with one table line deleted
     - ``... is cut short``, ``ff port irq is missing from the model`` (6 faults), ``line 100: cannot read
       'setup cmd_valid clk rise n/a somewhere'``, ``line 7950: cannot read statement ...``, each exit 1
   * - abstract
     - every M7 obstruction removed, and no LEF at all
     - ``check_abstract: FAIL, 1 faults, first: 2288 of 2288 M7 tracks of the block are left open``, and
       ``check_abstract: FAIL, no result in ...``
   * - GDS
     - one ``fakeregfile_64x64`` instance deleted, one turned into a cell ``fakeram_512x512``, and no GDS
       at all
     - ``check_gds: FAIL, 1 faults: fakeregfile_64x64: 3 placed in the GDS, 4 in the netlist``, ``the GDS
       holds cell fakeram_512x512, which no LEF of the kit defines`` (2 faults), and ``check_gds: FAIL,
       Unable to open file ...``

Not checked: the pulse width and period limits at the clock pins, the values of the two waived reset
arcs, the shift mode (no views are written for it), and whether the top level can reach the pins without
a rule violation.

Release 1.3
-----------

``make check-views`` on the layout of release 1.3 (commit 7c12178, rebuilt in the sixth whole sign-off run)
passed the abstract and GDS checks and failed the timing models on 32 arcs, all of them setup at
``s_axil_araddr``::

   check_timing_model: FAIL, ss/tt/ff, 32 faults, first: ss setup s_axil_araddr[0] cfg_clk fall: model 324.24, design 322.21, off by +2.03

The models read 1.02 to 22.22 ps above the block at ``s_axil_araddr[0]`` to ``[6]``, largest at bits 2 to 5
(SS +21.9 to +22.2 ps, TT +14.5 to +14.6 ps, FF +10.3 to +10.8 ps), which is on the safe side. Static timing on
the same SPEF finds the worst path of ``s_axil_araddr[2]`` (rising) into ``u_csr.s_axil_rdata[8]`` at 400.12 ps,
and none of the 33 endpoints that the input reaches gives more, while the model gives 422.34 ps. The hold arcs of
the same inputs agree within 0.003 ps, and the model writer gives the same tables with the control registers'
clock gates disabled in the session. The address bits select among the reference base byte lanes in the read
multiplexer, and those lanes are the only flops behind a clock gate that feed a cell on a port path. A copy of the
design with those lanes built on hold multiplexers, as in release 1.2, was taken through the flow: its models
agree with the block within 0.09 ps at every ``s_axil_araddr`` arc. So the writer times a port path slow where
its cells take side inputs from gated flops. That copy failed on one other arc instead (the SS clock to output of
``scan_out[4]``, +1.01 ps), so the row in ``signoff/pending`` starts with ``tool:`` and the gates stay as the
specification asks. The integration notes tell the chip that it may time these inputs from the block's own
netlist and parasitics.

``make guard-band-figures`` on the same layout finds ``m_axi_arready`` and ``m_axi_rlast`` within 0.005 ps of the
block at zero slew at every corner and at most 0.80 ps above it (SS, ``m_axi_rlast`` falling at slow slews) over
their tables, so no table is raised and ``VIEW_GUARD_BAND`` is empty. Not done: a short case of the writer's fault
outside the design, as ``tools/timing-model-case`` holds for release 1.1's.

Release 1.4
-----------

``make check-views`` on the layout of release 1.4 (the working build of commit dde35d2, rebuilt the same in the
seventh whole sign-off run) passed the abstract, now held to the pin stretches as the floorplan resolved them
against the macros, and the GDS, and failed the timing models on 24 arcs, all of them setup at
``s_axil_araddr[2]`` to ``[5]``::

   check_timing_model: FAIL, ss/tt/ff, 24 faults, first: ss setup s_axil_araddr[2] cfg_clk fall: model 412.07, design 398.07, off by +14.00

The models read 6.98 (FF) to 17.47 ps (SS ``s_axil_araddr[2]`` rising: model 441.21 ps, block 423.74 ps) above
the block, on the safe side, and the hold arcs agree within 0.01 ps. A scratch study on release 1.3's routed
database found the cause in the model writer's joint-input rule, which times the inputs of a gate that carry one
signal as switching together, while the analysis times them one by one. With ``scan_en`` held, the read
multiplexer's AO332 gates take side inputs from the reference base, picture size and stride registers, which
load from one data net, and only the writer counts them as one signal. The error was 0.45 ps with the byte lanes
alone and 22.2 ps with all three groups, and stayed with the gates', derates' and parasitics' effects removed,
while the block's figure of 400.12 ps never moved. The rule turned off in the writer's session
(``set_joint_inputs 0``, a command of the layout tool alone) brought every ``s_axil_araddr`` arc of release 1.4
within 0.2 ps, but put 99 other arcs below the block, on the unsafe side, down to -20.50 ps (SS hold at
``coef_valid``), so the writer keeps its rule. A case of 111 cells cut down from that path, now in
``tools/timing-model-case``, reads 10.4 to 10.7 ps high on setup (and 11.1 to 15.1 ps high on hold, where the
block agrees) with the rule and within 0.3 ps without it. A first case of 29 cells, without the decode shared
with an output port, showed nothing with ``scan_en`` held. The row in ``signoff/pending`` keeps its ``tool:`` reason with these
figures, and ``make check-address-arcs`` holds those arcs to the safe side in its place.

``make guard-band-figures`` finds ``m_axi_arready`` and ``m_axi_rlast`` within 0.005 ps of the block at zero slew
at every corner and at most 0.08 ps above it over their tables, so no table is raised.
