Run eco-11: hold once more on the ECO's own wires
=================================================

Release 1.1's ECO (run eco-10) ends with its worst fast-corner hold endpoint,
u_buffer1 A_DIN[10], at 0.038 ns, because it repairs hold on the base's
extraction and its route then moves the wires of the nets that it changes.
A second ECO stage, ``flow/eco_hold.tcl``, now repairs hold on the
extraction of the ECO's route: only hold buffers are added, every other
cell is locked, the new buffers are legalized clear of the clock wires,
and only their nets are routed, with every clock net held as in the main
stage. The frozen set and the clock nets' dont_touch marks are made by one
procedure for both stages (``eco_freeze`` in ``flow/eco_route.tcl``).

The run took the ECO of commit 23e2d7e on release 1.1's routed base
(route-10's flow, rebuilt at commit 284da2a) with 4 threads, from 00:26 to
01:15. The main stage repeats eco-10 exactly (186 added, 64 resized, 42
moved). The hold stage then reads::

    fast as the ECO routed it: setup wns 2.8259 tns 0.00, hold wns 0.0377 tns 0.00
    hold buffers added: 5; 10 nets are routed again
    [INFO DRT-0199]   Number of violations = 0.
    antenna after 0 rounds of repair (0 diodes, ratio margin 10%): 0 nets over a rule

and the report on the final extraction::

    slow after the ECO: setup wns 0.1560 tns 0.00, hold wns 0.0556 tns 0.00
    fast after the ECO: setup wns 2.8259 tns 0.00, hold wns 0.0508 tns 0.00

Hold endpoints after the route (``scripts/hold_endpoints.tcl`` on the
flow's fast extraction of the final database, ECO constraints)::

    hold endpoints, func, fast corner, constraints/eco/func.sdc, 28657 endpoints
      under 0.02 ns                0
      0.02 to 0.05 ns              0
      0.05 ns and over         28657
    worst endpoints:
        0.0508  u_estimator.g_chain[1].part0[25]$_DFF_P_/SCD
        0.0508  u_estimator.g_chain[0].part0[47]$_DFF_P_/SCD

and the same worst endpoints in the shift mode (22,400 endpoints).
``scripts/check_eco_layout.py`` on the final DEF::

    base cells without fill and diodes: 101112; ECO: 64 resized, 42 moved, 0 removed, 191 added
    ok    2456 clock nets keep their connections and wires (0 changed: )
    ECO layout: held to the base

.. list-table::
   :header-rows: 1

   * - figure
     - eco-10
     - eco-11
   * - worst hold, fast corner (ns)
     - 0.038
     - 0.051
   * - cells added
     - 186
     - 191
   * - resized and moved
     - 64 and 42
     - 64 and 42
   * - clock nets changed
     - 0 of 2,456
     - 0 of 2,456
   * - worst setup, slow corner (ns)
     - 0.156
     - 0.156

Not run on this database: sign-off, the GDS, the views and the own checks
other than the layout comparison; the hold figures come from the flow's
own extraction, not sign-off's. No picture is kept, as the layout differs
from eco-10 by five buffers.
