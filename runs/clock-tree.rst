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

SRAM clock gates (release 1.2)
------------------------------

Release 1.2 drives each of the 18 SRAM clock pins through a clock gate of its own, enabled by the macro's enable
for that port. In release 1.1 each macro had a buffer of its own instead (``clkbuf_macro_<macro>``, BUFx12f), fed
from the same net as the nearest leaf buffer. A gate must take its clock from the ungated tree, because behind
another unit's gate it stops whenever that unit idles, even while the macro is still read. It must also stand where
a leaf buffer would, because on a leaf net beside the flops it makes the pin arrive one gate delay late (design
review, findings DR26 and DR27). The clock tree step therefore takes the gates' clock inputs off the clock port
before the tree is built, looks for the nearest leaf only along buffers from the port, and hangs the gates back at
the depth of that leaf's buffer.

The first attempt hung the gates directly on the net that drives the nearest leaf buffer. That net is long, and
with the gates' clock inputs added to it the edges at the gates slowed to 96 to 148 ps. At global route (SS,
placement RC) the macro pins arrived up to 35 ps after the flops around them, and hold repair grew to 8,239
buffers, against 7,302 in the release 1.1 layout at the same stage.

Each macro's gates are now fed by a twin of the buffer that drives that net, a new instance of the same cell on
the same input net, placed at the centre of the macro's clock pins (``clkbuf_macro_<macro>``, net
``clknet_macro_<macro>``). Both gates of a 1R1W macro hang on the one net. The gates are sized up from ICGx1 to
ICGx8DC_ASAP7_75t_L, because a macro clock pin loads 25 fF, which ICGx1 drives in about 170 ps at SS and ICGx8DC in
about 35 ps, as a leaf buffer does. Hold buffers at global route fell to 7,343. The clock tree log of the release
1.2 layout names each gate, its net, the buffer it copies and the nearest leaf, for example::

   macro clock u_coef_queue.u_cq0.u_macro/wclk by u_coef_queue.u_cq0.u_wclk_gate.icg on clknet_macro_u_coef_queue_u_cq0, twin of clkbuf_6_3__f_clk, leaf clkbuf_leaf_92_clk 6.3 um away
   macro clock u_pred_buf.u_buffer.u_macro/rclk by u_pred_buf.u_buffer.u_rclk_gate.icg on clknet_macro_u_pred_buf_u_buffer, twin of clkbuf_6_13__f_clk, leaf clkbuf_leaf_167_clk 48.1 um away
   macro clock u_transpose.g_bank\[0\].u_bank.u_macro/rclk by u_transpose.g_bank\[0\].u_bank.u_rclk_gate.icg on clknet_macro_u_transpose_g_bank_0_u_bank, twin of clkbuf_5_16__f_clk, leaf clkbuf_leaf_65_clk 11.9 um away

Macro pins against the flops around them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make macro-clocks`` opens the routed database, extracts its parasitics and times the clock at one corner a
session, SS and then FF. For each macro clock pin it writes the cell that drives the pin, the tree net above the
gate with its count of buffers to the port, the pin's rising arrival, and the mean, least and greatest arrival of
the ``clk`` flops within 30 um. It fails when a gate's clock is not reached from its port through buffers alone.
Release 1.2 was timed on the routed layout of commit d7bffb7 (the RTL of bcf78c7 through the flow of d7bffb7),
and release 1.1 on the routed database of db4b070 with the same script. The two sessions of release 1.2 end in::

   figure macro_pin_offset_worst_ps    -22.8
   figure hold_buffers                 8984
   figure macro_pin_offset_worst_ps    13.0
   figure hold_buffers                 8984

and those of release 1.1 in::

   figure macro_pin_offset_worst_ps    19.2
   figure hold_buffers                 8955
   figure macro_pin_offset_worst_ps    16.5
   figure hold_buffers                 8955

The figure is worked from unrounded arrivals, and the table below from the report's rounded columns, so the two
can differ by 0.1 ps. The table gives each pin's arrival minus the mean of the flops around it, in ps, so a
negative offset is early. RC0 to RC3 are ``u_mc.u_refcache.g_bank[0]`` to ``[3]``, TP0 to TP3
``u_transpose.g_bank[0]`` to ``[3]``, CQ0 and CQ1 ``u_coef_queue.u_cq0`` and ``u_cq1``, and PB
``u_pred_buf.u_buffer``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Tree net in 1.2 (buffers to the port)
     - SS, 1.1
     - SS, 1.2
     - FF, 1.1
     - FF, 1.2
   * - CQ0 ``wclk``
     - ``clknet_5_3_0_clk`` (5)
     - +4.8
     - -15.6
     - +4.8
     - -9.9
   * - CQ0 ``rclk``
     - ``clknet_5_3_0_clk`` (5)
     - +4.1
     - -16.4
     - +4.1
     - -10.4
   * - CQ1 ``wclk``
     - ``clknet_5_4_0_clk`` (5)
     - +5.1
     - -9.6
     - +6.9
     - -5.5
   * - CQ1 ``rclk``
     - ``clknet_5_4_0_clk`` (5)
     - +4.3
     - -9.6
     - +6.3
     - -5.8
   * - RC0 ``clk``
     - ``clknet_leaf_28_clk`` (5)
     - -11.5
     - -22.7
     - -8.7
     - -12.9
   * - RC1 ``clk``
     - ``clknet_5_12_0_clk`` (5)
     - -14.8
     - -8.8
     - -9.8
     - -3.9
   * - RC2 ``clk``
     - ``clknet_5_12_0_clk`` (5)
     - -11.8
     - -13.2
     - -6.1
     - -8.0
   * - RC3 ``clk``
     - ``clknet_5_12_0_clk`` (5)
     - -11.7
     - -12.9
     - -6.0
     - -7.1
   * - PB ``wclk``
     - ``clknet_5_11_0_clk`` (5)
     - +18.6
     - +13.2
     - +15.9
     - +12.7
   * - PB ``rclk``
     - ``clknet_5_11_0_clk`` (5)
     - +19.3
     - +13.4
     - +16.5
     - +13.0
   * - TP0 ``wclk``
     - ``clknet_4_11_0_clk`` (4)
     - +0.2
     - -17.8
     - -1.2
     - -6.2
   * - TP0 ``rclk``
     - ``clknet_4_11_0_clk`` (4)
     - -0.4
     - -17.8
     - -1.8
     - -6.2
   * - TP1 ``wclk``
     - ``clknet_4_11_0_clk`` (4)
     - -4.4
     - -15.3
     - -3.8
     - -4.7
   * - TP1 ``rclk``
     - ``clknet_4_11_0_clk`` (4)
     - -3.8
     - -15.0
     - -3.2
     - -4.4
   * - TP2 ``wclk``
     - ``clknet_4_11_0_clk`` (4)
     - +2.6
     - -1.2
     - +1.1
     - +9.9
   * - TP2 ``rclk``
     - ``clknet_4_11_0_clk`` (4)
     - +2.0
     - -1.6
     - +0.5
     - +9.5
   * - TP3 ``wclk``
     - ``clknet_4_11_0_clk`` (4)
     - +0.5
     - -1.8
     - +0.1
     - +8.5
   * - TP3 ``rclk``
     - ``clknet_4_11_0_clk`` (4)
     - -0.1
     - -1.3
     - -0.5
     - +8.8

At SS the pins now arrive 22.7 ps early to 13.4 ps late, against 14.8 ps early to 19.3 ps late in release 1.1, and
at FF 12.9 ps early to 13.0 ps late, against 9.8 ps early to 16.5 ps late. Both spreads stay inside the 28.8 ps
of clock skew that the fourth whole sign-off run measured. Most pins now arrive before their flops at SS. An early
macro clock gives the paths out of the macro more setup time and the paths into it more hold margin, and takes
setup from the paths into it and hold from the paths out of it. The two pins of a 1R1W macro arrive within 0.7 ps
of each other at SS and 0.5 ps at FF. PB is the latest pin in both releases, and in release 1.2 its nearest leaf
lies 48.1 um away. In release 1.1 every tree net was the feed of a leaf, 5 buffers
from the port (``clknet_6_17__f_clk`` for CQ0, for example). RC0's tree net in release 1.2 is named as a leaf by
the tree builder, but it drives two tag-set gates and two buffers, one of them RC0's twin, and no flop.

Timing and hold
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - First attempt
     - Release 1.2
   * - Hold buffers at global route
     - 7,302
     - 8,239
     - 7,343
   * - Hold buffers in the routed layout (``make macro-clocks``)
     - 8,955
     -
     - 8,984
   * - Cache read path (banks to the rotate register), routed, SS, setup
     - +223.5 ps
     -
     - +246.8 ps
   * - Paths into the macros, routed, SS setup and FF hold
     - +84.7 and +13.2 ps
     -
     - +119.2 and +14.2 ps
   * - Setup at SS at the end of the flow, flow's own extraction
     - +29.3 ps
     -
     - +23.0 ps
   * - Hold at SS and FF at the end of the flow, flow's own extraction
     - +26.4 and +11.0 ps
     -
     - +27.0 and +11.9 ps

The routed figures come from ``make macro-clocks``, which also times, with propagated clocks and the extracted
parasitics of its corner, the worst setup path out of the cache banks and the worst setup and hold paths into any
macro. The session at SS of release 1.2 ends in::

   figure cache_read_setup_ps          246.8
   figure macro_launch_setup_ps        246.8
   figure macro_capture_setup_ps       119.2
   figure macro_capture_hold_ps        89.1

The cache read path gains 23.3 ps, and the banks now clock 8.8 to 22.7 ps ahead of the flops around them at SS,
against 11.5 to 14.8 ps in release 1.1. The paths into the macros gain 34.5 ps at SS; which pins bind there was not
traced.
Hold into the macros, 14.2 ps at FF, is 1 ps better than in release 1.1. The worst setup paths of the block
still run from the cache to the lanes (``rot_data`` to ``hin_sum``), as in release 1.1. The enable inputs (ENA) of
the 18 gates at global route have at least 149.9 ps of setup slack, at the write gate of CQ1 from ``coef_valid``,
and at least 94.1 ps of hold slack. The flow ran to GDS with the router clean. The
sign-off's slack check alone on this layout (``signoff run signoff/mbr.toml --only slack,electrical``) passed 45 of
45 items, with +27.3 ps of setup and +11.7 ps of hold.

Not checked: the first attempt past global route, the offsets at TT and on the falling edge, the gates' enable
paths after routing, and the hold padding at each
macro input, of which only the total of hold buffers was counted. Where the 6.3 ps of setup between the two
releases' final timing went was not traced.

Register clock gates (release 1.3)
----------------------------------

Release 1.3 clocks every register group that loads on an enable through a gate of its own, 635 register gates
against 292, and the tree builder puts a tree below each gate. ``make gate-timing`` reports each stage at SS, TT
and FF in a session a corner: the worst setup and hold slack at the gates' enable pins, the mean arrival of the
gated and ungated registers and of the gates, each clock's insertion delay (the mean arrival at its registers),
the spread of the registers on port paths about their mean arrival, and the hold buffers. The figures below come
from the layout of commit 7c12178, which the sixth whole sign-off run rebuilt byte for byte, and for release 1.2
from the layout of its release commit c38e2d7, run with the same script. Placement has ideal clocks, so it gives
enable slack only.

.. list-table::
   :header-rows: 1

   * - Figure (SS / TT / FF)
     - Release 1.2
     - Release 1.3
   * - worst enable setup slack, placed
     - +185.5 / +389.6 / +442.0 ps
     - +159.5 / +383.5 / +437.9 ps
   * - worst enable setup slack, global route
     - +30.6 / +243.0 / +326.1 ps
     - +48.3 / +268.7 / +351.2 ps
   * - worst enable setup slack, routed
     - +51.8 / +253.2 / +334.5 ps
     - +74.0 / +280.5 / +357.2 ps
   * - worst enable hold slack, routed
     - +221.8 / +146.0 / +100.3 ps
     - +124.0 / +63.4 / +28.2 ps
   * - ``clk`` mean arrival, ungated and gated registers, global route
     - 301.2 and 293.7 / 224.8 and 216.2 / 182.8 and 173.9 ps
     - 316.1 and 314.9 / 231.6 and 229.1 / 185.4 and 182.8 ps
   * - ``clk`` mean arrival, ungated and gated registers and the gates, routed
     - 281.1, 276.8 and 201.0 ps at SS
     - 293.4, 293.6 and 213.5 ps at SS
   * - insertion delay, ``clk`` and ``cfg_clk``, routed
     - 278.3 and 100.3 / 204.9 and 72.4 / 165.0 and 58.0 ps
     - 293.6 and 154.0 / 212.4 and 109.6 / 168.7 and 85.9 ps
   * - port registers about their mean arrival, ``clk``, global route and routed
     - 23.1 and 14.1 ps at SS
     - 14.5 and 11.3 ps at SS
   * - hold buffers, global route and routed
     - 7,343 and 8,984
     - 9,424 and 11,083
   * - clock buffers below the register gates
     - 572
     - 1,050
   * - distance from a register gate to the centre of its registers' clock pins, median and largest, placed and routed
     - 18.0 and 118.5 um, 0.7 and 7.5 um
     - 17.1 and 75.6 um, 0.7 and 12.3 um

The tree builder moves each register gate to the centre of the registers below it, where it drives the tree it
builds for them, so a gate stands beside its group on the routed block. The worst enable at every stage is a tag set gate of the cache (``u_mc.u_refcache.g_set[*]``), which release 1.2
already had; its enable is the tag compare of the lookup. The new gates take their enables from registers through
a pointer decode or a stage valid and have more slack. The gates see the clock about 80 ps before their registers
at SS (213.5 ps against 293.6 ps routed), and the gated registers arrive within 0.2 ps of the ungated ones on
average. ``clk`` reaches its registers 15 ps later than in release 1.2 and ``cfg_clk`` 54 ps later at SS, because
the 42 gates of the control registers put a level into a tree of 457 registers. The sign-off's port skew, the
spread of the port registers, is in the run record "Sixth whole sign-off run".

The hold buffers rose by 2,099. 6,201 of the 11,083 drive a scan flop's SI pin: the chains are stitched by
location, and two neighbours on a chain now often hang below different gates, whose trees end a few picoseconds
apart, so the shift path from one to the next needs padding. They draw 0.42 mW against 0.37 mW.
