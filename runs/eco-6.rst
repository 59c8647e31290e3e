Run eco-6: ECO route with every unchanged net held (first attempt)
==================================================================

A run of the ECO stage on a copy of route-8's final database, 6 threads,
from a working copy of ``flow/eco.tcl`` and ``flow/eco_route.tcl`` that
was not committed; its form is ``ECO_ROUTE=all`` of commit 284da2a without
the clock keepouts. The session that ran it ended with the machine, and
its build folder and logs went with it: the figures below were read from
its log while it ran.

Form
----

For the main route, every routed net that the ECO does not route again
was copied as special wires, shape for shape, and made special, so that
the detailed router could only avoid it; the 564 changed nets were routed
among them. This is the plan's first form, in the session read from the
database rather than from a DEF: 100,526 nets held, 1,396,315 shapes, no
patch grown. The copies matched the wires (no explosion of violations as
in eco-2, whose 4,217 are explained by special boxes without a direction,
which the router extends by half a width at each end).

Result
------

Violations after each pass: 569, 278, 234, 167, 161, 153, 153, 150, 148,
148. The run was stopped after the ninth pass, not converging. The 75 net
pairs left short on Metal2 all lie at a pin of a new (60) or resized (15)
cell under a held neighbour's Metal2 wire: the pin can no longer be
reached, since the wire over it cannot move. Eight of those pairs are
against exactly the eight clock nets that the main route moves in eco-5.

Holding every net is therefore not possible while new and resized cells
sit under held wires. Signal nets need not be held when the router writes
its result into the same database, since a signal wire that it moves is
written back with the rest; only the clock nets must stay, and the cells
must keep clear of them.
