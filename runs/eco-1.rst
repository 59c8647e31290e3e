Run eco-1: the ECO stage on route-6's routed database
=====================================================

``flow/eco.tcl`` (commit 742fbed) ran with 4 threads on a copy of
route-6's final database and its flow extraction scaled to the corners
(``make -f flow/Makefile ECO_OUT=DIR -o DIR/0_base.odb eco``), to try the
stage before the base of the release was routed.

On the base, with the ECO's flow constraints (0.06 ns hold uncertainty,
1.0 ns max transition)::

    slow at the base: setup wns 0.1135 tns 0.00, hold wns 0.0311 tns 0.00
    fast at the base: setup wns 2.8238 tns 0.00, hold wns 0.0183 tns 0.00
    _266694_/A2                             1.00    1.17   -0.17 (VIOLATED)

Marking flip-flops dont_touch stopped repair_design, since a buffer in
front of a dont_touch pin is refused (RSZ-3006 on net _139979_ at
``u_estimator.g_chain[0].part0[129]/D``). Sequential masters are now
barred by set_dont_use instead, so flip-flops and clock gates keep their
size while their inputs can still be buffered. The stage then gave::

    [INFO RSZ-0034] Found 144 slew violations.
    [INFO RSZ-0039] Resized 62 instances.
    [INFO RSZ-0038] Inserted 87 buffers in 94 nets.
    [INFO RSZ-0032] Inserted 102 hold buffers.
    ECO cells: 189 added, 65 resized, 39 moved, 0 removed; 571 nets are routed again
    antenna after 1 rounds of repair: 0 nets over a rule
    slow after the ECO: setup wns 0.1776 tns 0.00, hold wns 0.0738 tns 0.00
    fast after the ECO: setup wns 2.8258 tns 0.00, hold wns 0.0491 tns 0.00

The 39 moved cells are resized cells that grew and were legalized again.
``scripts/check_eco_layout.py`` against route-6 failed on the clock
wires::

    ok    resized plus moved cells 65, 0.06% of the base's (at most 4.0%)
    ok    8 SRAMs keep place and orientation ()
    ok    2 supply nets keep their wires ()
    MISS  2456 clock nets keep their connections and wires (clknet_3_3_0_u_estimator.chain_clk\[0\], ...)

Nine clock nets had segments moved by the detailed router's rip-up of
neighbouring wires, although the clock nets were dont_touch and none lost
its wire. The fix: while the changed nets are routed, each clock net is
made special and its shapes are copied as special wires, which the router
only avoids; afterwards the special wires are removed and the nets made
regular again, with their routed wires untouched (run eco-2).
