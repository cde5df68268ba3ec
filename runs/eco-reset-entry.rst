Functional ECO: reset entry (release 1.6)
=========================================

Up to release 1.5 a falling reset port closed only the readies and ``pix_valid``, from the clearing stages of its
synchronizer, while the logic behind the ports ran on the raw port signals until the domain's reset asserted two
edges later. ``m_axi_arvalid``, ``s_axil_bvalid`` and ``s_axil_rvalid`` came straight from flops that held until
then. Three cases showed the fault at the ports, each with far ends reset by the same port:

* A 0.1 ns ``rst_n`` pulse with a read waiting on ``m_axi_arready``. A fabric released as the port rises, or
  through two flops, took the AR at one of the next three edges, the core's reset cleared the fetch unit, and the
  read's two beats later came back to the next fill. The core never completed another macroblock.
* ``cfg_rst_n`` falling as a W1C of RD_ERR and a read were offered, with the master's valids still up for two
  edges. The control registers took the address, data and read address into their holding registers, carried out
  the write, toggled the clear request to the core and raised B and R responses, so RD_ERR was lost although the
  port had refused every transfer.
* A 0.1 ns ``cfg_rst_n`` pulse with a B and an R response waiting. A master released early took both responses of
  the transactions it had dropped.

The mend gates every valid and ready at each port with the domain's open state (the clearing and aligning stages
together, as for the readies): the three flopped valid outputs close at the fall, and every unit sees valid and
ready qualified the same way, so it takes, carries out, counts and answers only what its port transfers. It is
the only change to the RTL, in ``rtl/mbr.sv`` alone, and it and the new tests are ``eco/mbr_eco2.patch``, which
``make`` applies to a copy of ``rtl/`` and ``tb/`` in ``build/mbr_eco2/src``. ``rtl/`` and ``tb/`` stay as release
1.5 built and checked them, so ``make`` still rebuilds release 1.4's routed layout and release 1.5's ECO unchanged
first.

Tests
-----

The two reset runs of the main testbench carry the new cases after their existing steps, since the sign-off's
testbench takes at most twelve runs and has twelve. ``core_reset`` gives two ``rst_n`` pulses of 0.1 ns, 0.3 ns
after a ``clk`` edge, with a read waiting on ``m_axi_arready``; the fabric model is reset by the port and leaves
reset as it rises in the first and through two flops of its own in the second. ``m_axi_arvalid`` must be low 1 ps
after the fall, no AR may be taken until the core reset ends, and six macroblocks of a new picture must come out
equal to the reference. ``cfg_reset`` offers the W1C of a set RD_ERR and a read of ID 0.3 ns after a ``cfg_clk``
edge as ``cfg_rst_n`` falls, with the master's valids held two more edges, and then gives two 0.1 ns pulses with
both responses waiting, the master released as the port rises and two edges later. Nothing may be transferred or
answered, RD_ERR and ERR_ADDR must keep their values, and the master must take no response. ``mbr_reset_tb``
(``make check-reset``) adds four control pulses with both responses waiting and checks ``s_axil_bvalid`` and
``s_axil_rvalid`` low 1 ps after the fall and at every edge while the port is low.

``make check-patch-tests`` builds the testbench of the patched copy twice, with the patched RTL and with release
1.5's, and holds each changed run to pass on the first and to fail on the second with the messages of these
cases:

.. code-block:: text

   test=core_reset   m_axi_arvalid is still high 1 ps after rst_n fell
                     AR handshake of line 00701020 at clk edge 1 after rst_n fell, before the core reset ended
                     core hung after the rst_n pulse with the fabric released as rst_n rises: 0 of 6
                     macroblocks out in 4000 cycles, cmd_ready 0, 20 command words unsent, 0 reads issued
   test=cfg_reset    s_axil_bvalid 0 and s_axil_rvalid 1 at cfg_clk edge 2 after cfg_rst_n fell, expected both low
                     STATUS reads 00000000 after the control reset, expected RD_ERR still set
                     the master took 2 responses after the cfg_rst_n pulse, for transactions that it dropped

On release 1.5's RTL ``make check-reset`` fails with ``s_axil_bvalid or s_axil_rvalid is still high 1 ps after
cfg_rst_n fell``.

The gates
---------

The layout is release 1.5's routed database, which ``make`` rebuilds byte for byte (release 1.4's ``final.def``
and ECO 1's both equal to their release runs'). ``flow/eco_logic.tcl`` reads ``flow/eco2_gates.tsv``, which names
each new gate with its cell, the nets on its inputs, its new output net, the pins it takes over and the net they
leave, and where needed its location. Every name is checked against the start layout before anything changes;
a pin on another net or a missing pin stops the stage (seen with ``_099921_`` misnamed, run record "Own checks on
bad inputs"). The open states are the nets that already gate the readies: ``_058789_`` (core, with its existing
copy ``net6155`` on the west side) and the inverse of ``_045057_`` (control).

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Gate
     - Cell
     - Takes over
   * - ``eco2_cmd_valid_gate``, ``eco2_coef_valid_gate``, ``eco2_pix_ready_gate``
     - AND2x2 (RVT)
     - the loads of each port's input buffer
   * - ``eco2_m_axi_arready_gate``
     - AND2x4 (SLVT)
     - the loads of ``m_axi_arready``'s input buffer, whose worst path had 37.6 ps of setup slack at SS
   * - ``eco2_data_ready_gate``
     - AND2x2 (RVT)
     - the fetch unit's ``data_ready`` on its way to the R beat take, in place of ``m_axi_rvalid``, whose path
       into ``low_half`` had 10.8 ps; every beat is taken by ``m_axi_rvalid`` and ``data_ready`` together, so the
       two are equivalent
   * - ``eco2_m_axi_arvalid_gate``
     - AND2x4 (LVT)
     - the output buffer of ``m_axi_arvalid``, placed beside the ``m_axi_rready`` gate at (89.4, 92.0) um
   * - ``eco2_core_open_gate``
     - BUFx4 (RVT)
     - a copy of the core's open state for the two north gates, halfway to them
   * - ``eco2_cfg_open_gate``
     - INVx1 (RVT)
     - the control domain's open state, from ``_045057_``
   * - five ``eco2_s_axil_*_gate`` AND2x2, two NOR2x1
     - RVT
     - the loads of the five control inputs' buffers, and the output buffers of ``s_axil_bvalid`` and
       ``s_axil_rvalid`` from their flops' inverted outputs

The fillers are taken out, each gate is put down at the driver of its first input (or at its location), and
every other cell is locked while the detailed placer legalizes the gates, so no start cell moves. Only the 33
nets on the gates' pins, including those that lost a pin, are routed again, incrementally.

The stage takes about 10 s, so each arrangement was run to the routed layout and timed there (flow extraction,
SS). With ``eco2_m_axi_arvalid_gate`` at the flop's inverter and the open state taken straight from
``_058789_``, the path from the core's reset synchronizer to the port read +10.7 ps, with 208 ps of slew on the
open state's seven loads. Copying the open state with a BUFx4 at its driver gave -44.3 ps, and halfway -37.3 ps.
Beside the ``m_axi_rready`` gate, where ``_058789_`` already runs, an AND2x2 gave +1.5 ps and the AND2x4 +56.9 ps.
``m_axi_arready``'s gate at the input buffer, an AND2x4, keeps +20.8 ps of the port path's +37.6 ps.

.. list-table::
   :header-rows: 1

   * - Flow figure, ps
     - Start (release 1.5)
     - Global route
     - Routed
   * - setup, SS / FF
     - +10.8 / +203.6
     - +1.1 / +193.8
     - +11.0 / +203.6
   * - hold, SS / FF
     - +29.4 / +12.0
     - +28.6 / +11.8
     - +29.4 / +12.0
   * - overflow, router violations, antenna
     - 0, 0, 0
     - 0
     - 0, 0, 0

The worst setup at global route is ``m_axi_rvalid``'s path into ``low_half``, which no gate touches: the
routes' estimate reads it 10 ps below the extraction, as on the start layout. Every gate's worst path, routed at
the flow's SS and FF: cmd_valid +53.8 / +47.5 (setup / hold), coef_valid +82.1 / +32.4, pix_ready +123.7 / +41.2,
arready +20.8 / +41.1, data_ready +154.5 / +153.5, arvalid +56.9 / +108.3, the control gates +503 ps or more
and +37.7 ps or more.

Equivalence reference
---------------------

The sign-off's ``equiv`` compares the layout's netlist with ``files.synth`` register by register. A new synthesis
of the patched RTL failed it on one register, ``u_mc.pb_wr_done``, whose next state reads ``lane_wr_done`` at
an index that can be 3 with three lanes, a value the RTL leaves open: the two syntheses fill it differently.
The reference is therefore release 1.4's synthesized netlist with the same change, made by
``scripts/eco_netlist.py`` from ``flow/eco2_netlist.tsv`` (24 pins rewired, 15 cells added), which stops on a pin
that is not on its old net. Against it ``equiv`` passed 6 of 6, and ``rtl`` against the patched RTL 7 of 7, with
83 of 69,405 points resting on random runs (release 1.5: 82). The project's own equivalence run of the layout's
netlist against the patched RTL (``tools/equiv.sh``) ended undecided after 850 s and is not kept.

Signed off
----------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit ``80d8bad`` inside the project's tree with
an empty build folder. It rebuilt release 1.4's routed layout (``final.def`` byte-equal to its release run's),
release 1.5's ECO, this ECO, the patched copy, the equivalence reference and the hand-off views, ran the whole
sign-off of ``mbr_eco2`` at four jobs in 5,981 s, with CI beside it for its first 35 minutes, and then the own
checks, with CI beside them again; the target took 8,097 s in all. An earlier attempt on ``41d5499`` stopped in the sign-off, because ``make signoff`` did not yet build the
patched copy and the reference in a clean build; ``80d8bad`` adds them as prerequisites.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  frozen       6 of 6 items passed, 330 s
   PASS  equiv        6 of 6 items passed, 859 s
   PASS  slack        45 of 45 items passed, 4182 s
   PASS  bench        16 of 16 items passed, 4972 s
   PASS  rtl          7 of 7 items passed, 5016 s
           note: not a full proof: 480 of 69405 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 5500 s
   PASS  mutants      2 of 2 items passed, 5981 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS mbr_eco2: 30 passed; not applicable: antenna, levels, faults, record
   goals cells_added 15 (at most 15), cells_removed 0, cells_resized 0, cells_moved 0 (at most 0 each)
   slack output_setup/func/SS 0.096432 ns, u_core_reset_sync.sync_stage2$_DFF_PN0_/QN to m_axi_arvalid
   slack setup/func/SS 0.012378 ns, m_axi_rvalid to u_mc.u_fetch.low_half[86]$_DFFE_PP_/D

The frozen check found no change of ports, pins, pin order, outline, placement or clock tree against release
1.5's routed layout, and counted 15 cells added, none removed, resized or moved, and 34 nets changed. The record
check had no rows of ``mbr_eco2`` to hold the run to, and the run wrote them into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.5 (release run, 719faac)
     - ECO 2 (record run, 80d8bad)
   * - setup slack, func, SS / TT / FF
     - +12.0 / +139.4 / +202.9 ps
     - +12.4 / +139.1 / +203.7 ps
   * - hold slack, func, SS / TT / FF
     - +29.4 / +18.9 / +11.3 ps
     - +29.4 / +18.9 / +11.3 ps
   * - shift setup, hold, removal
     - +3.35 ns, +11.3 ps, +32.7 ps
     - +3.34 ns, +11.3 ps, +32.7 ps
   * - clock skew, port registers' spread, slew at TT
     - 23.4, 11.8, 42.0 ps
     - 23.4, 11.8, 42.0 ps
   * - power at the workload, own / sign-off figure
     - 35.00 / 55.00 mW
     - 35.01 / 55.01 mW
   * - drop VDD, VSS
     - 0.73857%, 0.82243%
     - 0.73857%, 0.82243%
   * - placed cells, logic cells, cell area
     - 83,108, 71,091, 15,018.8 um2
     - 83,123, 71,105, 15,020.2 um2
   * - routed wire, vias
     - 509.71 mm, 871,264
     - 510.00 mm, 871,470
   * - coverage, mutants
     - 100/100%, 28 of 30 and 20 of 20 (main testbench, release)
     - 100/100%, 29 of 30 and 20 of 20 (with the second testbenches)
   * - SLVT share (own check)
     - 3.79%
     - 3.79%

The ``rtl`` check proved every register but the points named above; in the partial run of the same layout before
the record run, 83 points were left to the random runs, and in release 1.5's record and release runs 484 and 82,
with the same netlist each time. The variation lies inside the sign-off command and was not examined.

Own checks: 16 of 18 passed. ``check-clock-leaves`` failed on release 1.5's leaf target (six of 27 leaves outside
-5 to +5 ps, worst ``clkbuf_leaf_153_clk`` at +10.19 ps) and ``check-views`` on the same 24 setup arcs at
``s_axil_araddr[2]`` to ``[5]`` as release 1.5 (up to +17.47 ps above the block), both listed in
``signoff/pending``. ``make check-patch-tests`` passed: both changed runs pass on the patched RTL and fail on
release 1.5's with every expected message. The scan shift, the four-state reset check on RTL and netlist, the
reset alignment with the new control pulses, the scan description against release 1.4, the footprint, the
address arcs, and the SRAM clock, bank enable, register and gate pulse checks on the patched testbench passed.
``make guard-band-figures`` on the models of a working build of the same ``final.def`` found no table short by more than 0.004 ps at zero slew and 0.052
ps over the tables, so no guard-band is applied. The committed abstract and timing models are byte-equal to the record run's, and
the abstract to release 1.5's.

Not run
-------

The top level has not read the new timing models. No release run was made of this layout. The comparison of every
endpoint with the start layout that release 1.5's ECO has (``make check-eco-timing``) was not carried over to this
ECO; the sign-off's timing and the per-gate paths above stand for it. The new cases ran for seed 1 only and at one
fall offset, and ``core_reset`` has no fill in flight at its pulses. The project's own equivalence run of the ECO's
netlist against the patched RTL ended undecided after 850 s and is not kept.
