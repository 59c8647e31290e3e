Run eco-7: clock nets held, cells kept clear of them (second attempt)
=====================================================================

A run of the ECO stage on a copy of route-8's final database, 6 threads,
from a working copy of ``flow/eco.tcl`` and ``flow/eco_route.tcl`` that
was not committed, the form of commit 284da2a without two of its parts
(the held wires detached during the call, and the pin-access catalog
cleared). The session that ran it ended with the machine, and its build
folder and logs went with it: the figures below were read from its log
while it ran.

Form
----

The clock nets alone were held as special wires (2,456 nets, 78,976
shapes). Before the new and resized cells were legalized, 60,619
placement blockages were laid over the clock nets' Metal1 and Metal2
shapes and their Via1 and Via2, 0.5 µm about each, so that no changed pin
lies under a held clock wire (eco-6). ECO cells: 186 added, 64 resized, 42
moved (four more than eco-4's 38, from the keepouts).

Result
------

The main route converged: violations after each pass 1,276, 241, 195, 2,
0. The router then stopped as it wrote its result into the database,
with DRT-0300 "Preferred access point is not found". Its writer sets the
preferred access point of every pin from a catalog that mixed the base's
access points, read from the database, with the new ones; a pin whose
point came from the old part has no database object. The writer also
destroys the wire of every net that is not FIXED before it writes the
routed ones, so a held net must not keep its regular wire attached during
the call.

Both were fixed for the third attempt (eco-8): the pin-access catalog is
cleared before each held route, so that the router computes every pin's
access afresh, and each held net's wire is detached for the call and
attached again after it.
