Run eco-2: holding the clock wires during the ECO route (stopped)
=================================================================

Eco-1 left nine clock nets with segments moved by the detailed router.
This run tried to hold them: before the ECO's detailed route, each of the
2,456 clock nets was made special, its wire's shapes were copied as
special wires (segments and vias from the wire's paths, and the router's
patches from the base's DEF, which the paths leave out), and its route
guides were cleared, so that the router would only avoid them. Same base
(route-6), same stage otherwise, 6 and 7 threads.

The router did not take it. Without the patches the first pass ended
with 4,188 violations and the next with 3,151; with the patches, 4,217
after the first pass, against 1,376 and then 305 when the clock nets are
left regular (eco-1, which reached 0 after four passes)::

    clock wires held: 2456 nets, 78967 shapes
    [INFO DRT-0199]   Number of violations = 4217.

Both runs were stopped in their second pass, since at that rate the
router would not finish within the session, and the attempt was taken out
of ``flow/eco.tcl``. The stage keeps the clock nets dont_touch and
routes around them as in eco-1, and ``scripts/check_eco_layout.py``
reports the clock nets whose wires moved as a miss. The cause of the
extra violations was not found: the special copies are the same shapes
as the routed wires, so they may be judged against the cells' clock pins
as another net's.
