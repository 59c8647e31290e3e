Run route-1: first pass through the clock trees, routing and the GDS
=====================================================================

The placed database of commit 5b0683f (RTL before the place-4 fixes,
``3_4_placed.odb`` with slow-corner setup WNS -0.639 ns) taken through the
new stages after placement, as they stood between commits bc08955 and
396a623, with 8 threads. The run served to find the stages' faults before
the frozen RTL went through them. Its database was then held to
``signoff run --only layout,decks,timing``.

Clock trees
-----------

With buffers 100 µm apart, a cluster diameter of 60 µm and the builder's
clock-net repair, clk_eq reached its registers after 2.99 to 3.62 ns (mean
3.29 ns) through 17 to 24 levels. At 200 µm, without the diameter and the
repair, the mean fell to 2.71 ns and the gated subtrees to 11 or 12
levels, so those settings stayed. In both trees one west transmit register
hung on an east leaf::

    u_transmit.stage_west[35]: 2.273 ns, other clk_tx registers 1.642 to 1.737 ns
    clknet_5_18__leaf_clk_tx: stage_east[26], [29], [32], [35] and stage_west[35]

The clock branch stage now moves such a register to the nearest leaf of
its own branch, after which the clk_tx registers lay within 1.642 to
1.695 ns.

The SRAM branch alone put the clock pins 1.24 to 2.00 ns ahead of the
registers (mean arrival 2.74 ns). A first version put delay cells ahead of
each leaf buffer, where the row net (540 fF, 0.21 ns edge) drove them. At
sign-off the sg13g2_dlygate4sd3_1 on that net took 0.827 ns where the
placement estimate had given about 0.6 ns, so the SRAM clocks came late and
the SRAMs' hold time of 0.726 ns (slow corner) was missed::

    hold/func/slow_1p08V_125C: -0.270 ns, u_intake.buffer_write_data[29]/Q to u_buffer1.u_macro/A_DIN[29]; 22 endpoints

The delay cells now sit between the leaf buffer and the SRAM pin.

After the tree, repair with the full move sequence had not left its first
iteration after 15 minutes. With sizing, pin swaps and buffering only it
took under two minutes. Hold repair put 1,268 buffers, mostly on scan
inputs, since the flow's SDC leaves scan_en free.

Routing
-------

Global routing had no overflow (Metal2 50%, Metal3 52%, Metal4 8%, Metal5
15% used, 5.90 m of wire). Repair in incremental mode stopped with::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (119, 86) usage=65535 limit=3400

so the stage repairs and then routes globally again from scratch, which
takes seconds. Detailed routing ended with no violation in 15 minutes at
10 threads, but four nets broke antenna rules, the SRAM clock row net
among them (ratio 339, limit 200). Diodes are now added in rounds after
detailed routing.

A repair on the extracted parasitics, run in the same session as the
extraction, stopped the router::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(40.045, 198.77) end=(37.44, 199.5), layer Metal2 on net net5250

The extraction rewrites the router's patches, so it now runs in a session
of its own, and the repair reads its SPEF.

Sign-off of the layout
----------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, grid, macros, parasitics, corners, routing
     - pass
   * - clocks, constrained, exceptions, sdc
     - pass
   * - power, ir
     - pass
   * - lvs
     - pass (the SRAMs as the kit's black boxes)
   * - antenna
     - 4 nets over the limit
   * - electrical
     - 26 pins over 1.5 ns of slew (1.69 ns worst); SRAM A_DOUT pins up
       to 106 fF against 64 fF; 9 clock nets with 16 loads
   * - slack
     - setup -0.993 ns at the slow corner (the old divider); hold -0.270
       ns at SRAM data inputs
   * - drc
     - pass, main and extra rules, in 57 minutes

The fixes in the stages that followed: clock nets over 8 loads are split
by the clock branch stage, repair keeps 20% margins on slew and
capacitance, and the repair on the routed design fixes what extraction
shows.

.. image:: route-1.png
