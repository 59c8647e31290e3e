Run route-9: the base revision in the stopped release run of 284da2a
====================================================================

``make signoff`` from a fresh clone of commit 284da2a with an empty
``build/`` and 8 threads for every flow stage, started at 14:13 UTC. The
run was stopped at 16:29 UTC once its ECO's sign-off had failed to start
(run eco-8), so this record has no picture and no complete sign-off.

Flow
----

Synthesis to the GDS took 1 h 29 min on this machine (against 2 h 25 min
for route-8 on the machine before it). The stages repeat route-8: the
same counts in every stage's log::

    antenna after 1 rounds of repair (2 diodes, ratio margin 10%): 0 nets over a rule      (5_2_route)
    SRAM input drivers upsized: 18, left to repair_design: 1
    repair changed or added 559 cells; 1006 nets are routed again                          (5_3_route_repaired)
    SRAM input drivers upsized: 1, left to repair_design: 0
    repair changed or added 11 cells; 19 nets are routed again                             (5_4_route_eco)
    hold buffers added: 1; 2 nets are routed again                                         (5_5_route_hold)
    safety net: nothing to do, the database is written unchanged                           (5_6_signoff_eco)

The pin order written from the final database equals
``doc/pin_order_base.txt``, and ``make -f flow/Makefile floorplan-image``
on it draws a picture identical byte for byte to ``doc/floorplan.png``.

Sign-off, stopped
-----------------

``signoff run signoff/burst_equalizer.toml --record`` (signoff 1.6d) had
passed every check but DRC when it was stopped, 47 min in. The lines that
it wrote::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 133 s
    PASS  electrical   19 of 19 items passed, 309 s
    PASS  slack        39 of 39 items passed, 326 s
    PASS  gatesim      24 of 24 items passed, 1079 s
    OPEN  mutants      1 of 2 items passed, 1278 s
    PASS  ir           2 of 2 items passed, 1555 s
    PASS  lvs          10 of 10 items passed, 1757 s

with design, placement, bench, size, structure, coverage, parasitics,
crossings, corners, grid, equiv, macros, exceptions, clocks, constrained,
sdc, routing and power passed as well. The mutant check, tried again,
gives the same 25 of 30 with the same five survivors and the same
control draw as mutants-2: the 'tool:' rows stand. Its record line was
not written, since the run did not end.
