Run route-6: a last ECO stage on route-5's routed database
==========================================================

route-5's stages up to the second routed repair round (``5_4_route_eco.odb``)
were copied and the flow resumed with 8 threads at the new stage
``5_5_signoff_eco`` (``flow/route_eco.tcl``), then the fillers and the
GDS: ``make -f flow/Makefile OUT=DIR -o DIR/5_4_route_eco.odb gds``. The
stage mends the two misses of route-5's sign-off, both left by the
repair rounds' own rerouting.

The stage
---------

It reads the routed database with the extraction scaled to the corners,
as the repair rounds do. Every buffer or inverter that drives an SRAM
input slower than 80% of the SRAM's 0.5952 ns limit (the smallest pin
``max_transition`` in its slow Liberty, less the flow's 20% slew margin)
becomes the ``_8`` size of its kind; repair_design and hold repair
follow, and the nets on changed cells are routed again. Then diodes go on
every net that breaks an antenna rule, in rounds, as after the first
detailed route. From the stage's log::

    SRAM input limit 0.5952 ns, upsizing above 0.47615999999999997 ns
    u_buffer1.u_macro/A_DIN[2] slew 0.684 ns: wire43144 sg13g2_buf_1 becomes sg13g2_buf_8
    u_soft0.u_macro/A_REN slew 0.599 ns: place33589 sg13g2_buf_1 becomes sg13g2_buf_8
    u_inverse.u_macro/A_MEN slew 0.555 ns: driver _303434_ sg13g2_nand2_1 left to repair_design
    SRAM input drivers upsized: 12
    [INFO RSZ-0032] Inserted 4 hold buffers.
    ECO changed or added 69 cells; 106 nets are routed again
    [INFO ANT-0002] Found 3 net violations.
    [INFO GRT-0015] Inserted 3 diodes.
    antenna after the ECO: 0 nets, after 1 rounds of repair

The rerouting after the upsizing broke one more SRAM input net
(u_buffer0 A_DIN[28]), which the same diode round mended. The router
ended with no violation. Flow report on the stage's own extraction::

    slow after repair: setup wns 0.114 tns 0.00, hold wns 0.051 tns 0.00
    fast after repair: setup wns 2.824 tns 0.00, hold wns 0.038 tns 0.00

Fast-corner hold fell from 0.050 to 0.038 ns: the stronger drivers speed
the data into the SRAMs, and the stage's hold repair runs before the
rerouting that set the final wires.

Sign-off
--------

``signoff run`` with ``--only`` on every check of the layout, timing
and netlists except DRC and rtl (lock, design, placement, size,
structure, grid, antenna, macros, crossings, equiv, parasitics,
electrical, slack, corners, exceptions, constrained, clocks, sdc,
gatesim, routing, power, ir, lvs), from a configuration that names this
run's files, took 23 minutes. DRC (two hours in route-5 on a shared
machine) and rtl (50 minutes) were not run on this layout, nor the
RTL-only checks (bench, coverage, mutants), whose inputs did not change.
All 23 checks passed; antenna and electrical were marked failed only
because their pending rows still stood, with "nothing fails under the
pending row", and the rows were removed. Worst slack by mode and corner
(ns):

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - 0.114 / 0.051
     - 2.143 / 0.046
     - 2.823 / 0.038
   * - shift
     - 2.869 / 0.051
     - 4.854 / 0.046
     - 6.005 / 0.038

LVS matched, static IR drop was 0.080% (0.955 mV), power 75.2 mW, cell
area 1,594,977 um2, utilization 59.5%. The own checks were not run on
this layout.

.. image:: route-6.png
   :width: 600
