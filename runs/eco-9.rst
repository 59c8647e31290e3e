Run eco-9: clock nets held in a scratch session read from the DEF
=================================================================

The ECO stage (``flow/eco.tcl`` through its extraction and report, the
make target of ``build/eco/6_final.odb``) of commit ad973eb with
``ECO_ROUTE=scratch``, 8 threads at nice 19 beside the release run of
284da2a, on a copy of route-9's final database, 16:17 to 16:40 UTC. Not
signed off: it shows the other form of the fix, and the release keeps
the default form of eco-8.

.. image:: eco-9.png

Form
----

Each detailed route of the stage writes the stage's DEF and global-route
guides; a scratch OpenROAD session (``flow/eco_scratch.tcl``) reads them
with the kit's LEFs, holds every clock net as special wires as in eco-8,
routes, gives the clock nets their wires back and writes its DEF.
``scripts/def_splice.py`` compares the two DEFs and lists every regular
net whose wiring changed, and stops on a changed clock net; the stage
then gives each listed net the scratch session's wire. Keepouts as in
eco-8.

Result
------

From the stage's log and report::

    ECO cells: 186 added, 64 resized, 42 moved, 0 removed; 564 nets are routed again
    splice: 669 nets rewired, 0 block vias added
    eco_main: scratch route of 564 nets in 576 s
    antenna round 1: 4 diodes on 3 nets: {u_trellis.delay_cycle\[22\]} net43058 net43069
    splice: 3 nets rewired, 0 block vias added
    eco_antenna_1: scratch route of 3 nets in 521 s
    antenna after 1 rounds of repair (4 diodes, ratio margin 10%): 0 nets over a rule
    slow after the ECO: setup wns 0.1586 tns 0.00, hold wns 0.0556 tns 0.00
    fast after the ECO: setup wns 2.8259 tns 0.00, hold wns 0.0377 tns 0.00

Violations after each pass: main route 1,322, 263, 196, 2, 0; antenna
round 29, 1, 0. The main route changed 669 nets: the 564 that it had to
route and 105 neighbours that it ripped up and routed again, all spliced
back. ``scripts/check_eco_layout.py`` on the stage's DEF: 64 resized, 42
moved (0.06%), and 0 of 2,456 clock nets changed.

The scratch session's routes differ a little from eco-8's (a fourth
diode, one more net for the antenna round), and the flow's figures after
the ECO are within 3 ps of eco-8's. Both forms keep every clock wire; the
scratch form costs a DEF and a guide file a call. Its main route took
576 s against eco-8's 1,266 s; both ran beside the base's sign-off, and
in eco-8 the pin access of all cells took 9 min 19 s and a step after the
last pass 10 min 19 s, against 3 min 43 s and no such step here. Which
part of that comes from the form and which from the load was not
measured.
