Planted faults
==============

The sign-off configurations of the three layouts (``signoff/mbr.toml``, ``mbr_eco1.toml``, ``mbr_eco2.toml``)
list the faults of ``tb/faults/`` as ``[[fault]]`` entries. The sign-off's ``faults`` check plants each patch in
a copy of the project, remakes what it touches (for ``mbr_eco2`` the patched copy, with ``make eco2-source``),
and needs the named run of the testbench to go from pass to fail. A fault enters the table when a one-line
change to the RTL is seen at the ports of ``mbr`` and no run caught it; the run that now catches it is named
with it.

.. list-table::
   :header-rows: 1
   :widths: 16 30 34 20

   * - Fault
     - Change
     - Seen at the ports
     - Caught by
   * - ``csr_w_full_reset``
     - ``rtl/mbr_csr.sv``: ``w_full <= 1'b0`` left out of the reset branch of the write holding flags
     - A W beat taken with no address before a control reset is still held after it. ``s_axil_wready`` is low
       in the first cycle after the reset, a write offered then has its address taken at once and its data two
       ``cfg_clk`` cycles later, and from then on each write is carried out with the data beat held before it.
     - ``cfg_reset``, third control reset

Runs
----

The sign-off's ``faults`` check at four jobs: for ``mbr`` in CI's testbench step on a clean clone of
``de73369`` with an empty HOME; for ``mbr_eco2`` alone, ``signoff run signoff/mbr_eco2.toml --only faults`` on
another clean clone of ``de73369`` after ``make eco2-source``; and for ``mbr`` on a checkout of ``d55a68e``, the
commit before the case was added, with the same patch and entry.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Run
     - Result
     - Output
   * - ``mbr``, ``de73369`` (CI)
     - caught, 105 s
     - ``BENCH FAIL cfg_reset seed 1: 2 errors, first: an AXI4-Lite ready is low in the first cycle after the
       control reset``; the second error is the new case's ``write after a control reset that dropped a write's
       data taken at 8270500, expected 8266500``
   * - ``mbr_eco2``, ``de73369``
     - caught, 1,264 s
     - the same two first errors, 61 in all: the patched run's later reset cases program the registers, each
       write carried out with the data of the write before, and the core then fetches lines outside its
       windows; the check builds the patched testbench twice, about 10 minutes each
   * - ``mbr``, ``d55a68e``
     - not caught, 173 s
     - ``no item of bench:run/test=cfg_reset went from pass to fail``

Before the case was added the faulty RTL passed every run of the testbench, because no run held a W beat without
its address when ``cfg_rst_n`` fell; the port rule that now fails (the AXI4-Lite readies high in the first cycle
after a reset) was already in every run.

CI runs the check for ``mbr`` in its testbench step (``--only lock,design,bench,coverage,mutants,faults``). The
check of ``mbr_eco2`` runs only in the whole sign-off, as that configuration's coverage and mutants do, because
it takes about 21 minutes.

Not tried: the mirror case, an AW beat held with no data when the control reset comes, and the fault at
power-up, where the flag's first value is whatever the simulator gives an unreset flop.
