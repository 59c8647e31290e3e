Run route-12: release 2.0's base, routed
========================================

Commit 621ad3d (the RTL of 2710115 and the flow with
shared tie cells, trees without dummy loads, the global route stage in two
sessions and the SRAM clock tuning that does not swing),
``make -f flow/Makefile final gds pin-order`` with 8 threads in an empty
build folder. Synthesis started at 02:37 and the final database was written
at 03:49; the clock-branch stage stopped once on the first form of the SRAM
clock tuning and was run again after its fix (about 5 minutes). This is
not the release run: that is one ``make signoff`` from a clean checkout.

.. image:: route-12.png

Stages::

    tie cells: 4999 before sharing, 785 after
    slow at global route: setup wns -0.906 tns -68.13, hold wns -0.043 tns -0.06
    rebuffer cells in series: 11
    slow after repair: setup wns -0.107 tns -0.22, hold wns 0.066 tns 0.00
    [INFO DRT-0199]   Number of violations = 0.
    slow as routed: setup wns 0.073 tns 0.00, hold wns -0.087 tns -0.26
    slow after repair: setup wns 0.080 tns 0.00, hold wns 0.053 tns 0.00
    fast after repair: setup wns 2.749 tns 0.00, hold wns 0.050 tns 0.00

The SRAM clock tuning settled in round 5 with every SRAM clock pin 0.617 to
0.750 ns ahead of the mean clk_eq register at placement. The global route
had no overflow.

Cells as placed (``make causes`` on the final database), against release
1.1 (route-10's flow, ``runs/area-1.rst``):

.. list-table::
   :header-rows: 1

   * - step
     - release 1.1
     - route-12
   * - synthesized logic
     - 68,313
     - 51,362
   * - synthesized flip-flops
     - 10,916
     - 9,804
   * - fanout, slew and wire-length buffers
     - 11,654
     - 8,416
   * - tie cells
     - 5,510
     - 812
   * - clock tree buffers
     - 2,387
     - 2,214
   * - clock tree dummy loads
     - 631
     - 0
   * - hold buffers
     - 1,079
     - 656
   * - port buffers, setup repair, SRAM clock and output cells
     - 614
     - 502
   * - SRAMs
     - 8
     - 8
   * - total, fillers and antenna diodes aside
     - 101,112
     - 73,774
   * - cell area with the SRAMs (µm²)
     - 2,232,727
     - 1,922,059

The count is 27.0% below release 1.1's and 7,126 cells under the target
of 80,900. The standard cells take 1,284,300 µm² (release 1.1:
1,594,968 µm²), 19.5% less, and the die 2,320.32 x 1,455.30 µm
(3,376,762 µm², 11.4% less).

Sign-off
--------

``signoff run signoff/burst_equalizer.toml --out build/signoff/route12``
on this build, after the pin orders of both revisions were written again
from its final database (signoff 1.6d, not recorded in
``runs/signoff.csv``, since this is not the release run)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  placement    3 of 3 items passed, 39 s
    PASS  structure    6 of 6 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 65 s
    PASS  size         2 of 2 items passed, 67 s
    PASS  bench        17 of 17 items passed, 77 s
    PASS  grid         7 of 7 items passed, 112 s
    PASS  crossings    6 of 6 items passed, 121 s
    PASS  macros       7 of 7 items passed, 157 s
    PASS  parasitics   3 of 3 items passed, 176 s
    PASS  electrical   19 of 19 items passed, 177 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  corners      12 of 12 items passed, 190 s
    PASS  slack        39 of 39 items passed, 193 s
    PASS  coverage     3 of 3 items passed, 279 s
    PASS  exceptions   3 of 3 items passed, 423 s
    PASS  constrained  19 of 19 items passed, 428 s
    FAIL  clocks       20 of 22 items passed, 430 s
    PASS  sdc          24 of 24 items passed, 441 s
    PASS  gatesim      24 of 24 items passed, 472 s
    PASS  power        5 of 5 items passed, 538 s
    OPEN  mutants      1 of 2 items passed, 550 s
    PASS  routing      6 of 6 items passed, 601 s
    PASS  ir           2 of 2 items passed, 686 s
    PASS  lvs          10 of 10 items passed, 899 s
    PASS  rtl          7 of 7 items passed, 1950 s
    PASS  drc          3 of 3 items passed, 3214 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       8 of 16 items passed, 0 s
    SIGNOFF FAIL burst_equalizer (not signed off): 28 passed; failed: clocks, record; open: mutants; not applicable: frozen, levels, faults

Figures: power 49.4 mW (release 1.1: 75.2 mW), static IR drop 0.079%
(0.95 mV), wire length 3,600,872 µm, DRC 0 (3,214 s), LVS clean with the
SRAMs as black boxes, setup 0.080 ns and hold 0.050 ns over every mode and
corner, 73,777 placed cells as sign-off counts them (antenna diodes
included). The record check compares the run with release 1.1's recorded
figures (``runs/signoff.csv``), so it fails by design on a smaller block:
cell area, core and die, power, wire length, synthesized cells and timed
endpoints all moved. The release run of 2.0 records its own.

The clocks check failed on one pin::

    fail slew/func/typ_1p20V_25C: 150.11 ps (at most 150), u_prefilter.output_valid$_DFF_PN0_/CLK; 1 of 9804 pins over

The tree builder had hung that register on a trunk net of the prefilter's
gated clock, about 1,000 µm from the buffer that drives it, among four
leaf buffers. ``flow/clock_branches.py`` moved far registers only off nets
of registers alone; it now moves them off any clock net to the nearest
leaf of their branch with a load to spare. At the tree stage of this
placement the register moved to a leaf 702 µm nearer, and its clock slew
at the slow corner (placement parasitics) fell from 0.357 to 0.157 ns,
with setup and hold after the tree repair unchanged (-0.025 and 0.051 ns).
The routed layout with that change was not signed off in this run.

Own checks (``make -k checks-own``, all passed)::

    10 chains of 1171, 1171, 1171, 1171, 1171, 1171, 1170, 1170, 146, 292 flops shift intact
    no control output unknown after reset (rtl, 1_synth, 6_final)
    u_buffer0.u_macro/A_CLK                  slow      1.825     0.649
    slow  west stage        72 registers, mean 1.500 ns
    slow  east stage        72 registers, mean 1.510 ns
    clock targets met
    utilization                                    57.90%  at most 70%
    hold buffers of cell area                       0.83%  under 8%
    one burst every 1941 cycles at 4 branch-metric units

The SRAM clock pins lead the mean clk_eq register by 0.643 to 0.714 ns at
the slow corner.

ECO on route-12
---------------

``make -f flow/Makefile eco`` with 6 threads on this base, with the new
hold stage (``flow/eco_hold.tcl``)::

    ECO cells: 123 added, 44 resized, 30 moved, 0 removed; 374 nets are routed again
    fast as the ECO routed it: setup wns 2.7489 tns 0.00, hold wns 0.0487 tns 0.00
    hold buffers added: 3; 6 nets are routed again
    slow after the ECO: setup wns 0.2323 tns 0.00, hold wns 0.0853 tns 0.00
    fast after the ECO: setup wns 2.7489 tns 0.00, hold wns 0.0501 tns 0.00
    ok    resized plus moved cells 44, 0.06% of the base's (at most 4.0%)
    ok    2323 clock nets keep their connections and wires (0 changed: )
    hold buffers of cell area                       0.90%  under 8%

The hold figures above use the flow's own constraints
(``constraints/eco/flow.sdc``). The hold endpoints of the functional mode
file on the ECO's fast extraction (``scripts/hold_endpoints.tcl``) put 10
endpoints between 0.02 and 0.05 ns, the worst a port path::

    0.0240  u_intake.current_carrier[0]$_DFFE_PN0P_/D

from sample_carrier[0] through its input buffer and one multiplexer, with
the capture clock 0.15 ns later than the mean that the port budget is set
against. The ECO's repair reads the flow's constraints, which do not time
that port path as the mode file does, so it left these endpoints under
the 0.05 ns margin (they are met at the 0.06 ns uncertainty). Sign-off of
the ECO was not run.
