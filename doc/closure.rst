Burst equalizer closure record
==============================

The base revision was closed over the runs route-1 to route-7, and the
ECO revision over eco-1 to eco-3, with its clock wires held from eco-8
on, all recorded in ``runs/``. For each class of violation the tables
give the cause, the fix and the flow stage that carries it, and the
figures before and after with the runs that gave them. Slack figures are
sign-off's own unless the flow is named, in ns, with 5% on-chip
variation and the extracted parasitics of each corner.

The release run of commit a5406c6 (release 1.0, runs route-8 and eco-4)
rebuilt both revisions and gave the figures of route-7 and eco-3 again
in every one compared (the stages' counts and slack, sign-off's slack by
mode and corner, area, drop, power and DRC, and the own checks). The
release run of commit f4640ac (release 1.1, runs route-10 and eco-10)
gave the base's figures of route-8 again in every one compared, and the
ECO's as the ECO table gives them for eco-10. Release 2.0 (commit
c78c3f1, runs route-14 and eco-15) is a new layout of fewer cells on a
smaller die, and its figures stand in the README's targets table.

Base revision
-------------

.. list-table::
   :header-rows: 1
   :widths: 11 24 25 12 28

   * - class
     - cause
     - fix
     - stage
     - before, after
   * - setup
     - Timing repair at global route strung chains of rebuffer cells on
       side paths and then failed on them.
     - Chains of rebuffer cells are removed after the setup repair, at
       placement and at global route, and sizing closes the rest.
     - ``3_4_placed``, ``5_1_global_route``
     - -0.462 (route-4, func, slow), 0.114 (route-5), 0.114 (route-7)
   * - hold
     - The routed repair rounds repaired hold before their own rerouting,
       and the detailed router also moves neighbouring wires. Route-6's
       last stage resized SRAM drivers and rerouted after its hold repair.
     - A hold stage repairs hold on the extraction of the final wires,
       adding hold buffers with every other cell locked, and the safety
       net after it changes nothing unless sign-off would fail.
     - ``5_5_route_hold``
     - 0.038 (route-6, fast), 0.041 in the flow after round 2 and 0.050
       after the hold stage (rounds-1), 0.050 fast, 0.065 slow, no endpoint under 0.05 in either mode (route-7)
   * - slew
     - repair_design buffered long nets but left weak drivers of SRAM
       inputs in place, and the SRAM pins' own limit is 0.5952 ns at the
       slow corner.
     - Both routed repair rounds size a combinational driver whose SRAM
       input is slower than 80% of the limit to the largest size of its
       kind up to ``_8``.
     - ``5_3_route_repaired``, ``5_4_route_eco``
     - 26 pins over 1.5 ns (route-1); 2 SRAM inputs over 0.5952 ns, 0.684
       worst (route-5); none over, 0.48 ns worst at an SRAM input in the flow (route-7)
   * - capacitance
     - SRAM outputs that run far to their capture flops pass the SRAM's
       64 fF pin limit at the slow corner's capacitance, and repair leaves
       a macro's pin alone.
     - A buffer at the SRAM pin of every output net that reaches further
       than 200 µm, and repair on each corner's scaled extraction.
     - ``5_3_route_repaired``
     - 106 fF (route-1), 70.91 fF at u_soft0 A_DOUT[29] (route-2), none
       over (route-3 on), none over (route-7)
   * - fanout
     - The Liberty fanout limit of 8 binds clock nets too, and the tree
       builder left 16 loads on the first level of small gated trees.
     - Leaf clusters of at most 8, and a clock net with more loads has them
       split by position between new buffers.
     - ``4_1_cts``, ``4_2_clock_branches``
     - 9 clock nets with 16 loads (route-1), none over (route-2 on),
       none over (route-7)
   * - antenna
     - The routed repair rounds rerouted changed nets and ran no antenna
       repair after it.
     - Every stage that routes ends with antenna repair: diodes wherever
       a net comes within 10% of a rule, and the changes routed again.
     - ``5_2_route`` to ``5_5_route_hold``
     - 2 nets, ratio 446.75 worst (route-5), none (route-7)
   * - DRC
     - none found
     - Tracks on the cells' grid, decap cells left out beside routed wires.
     - ``2_3_grid``, ``6_final``
     - 0 markers from route-1 on, 0 markers, 7,251 s (route-7)
   * - LVS
     - none found
     - SRAMs compared as black boxes.
     - ``6_final``
     - clean from route-1 on, clean (route-7)
   * - IR drop
     - none found
     - TopMetal1 straps at a 75.6 µm pitch, Metal5 straps over the SRAMs.
     - ``2_3_grid``
     - 0.086% (route-3), 0.080% (route-5), 0.080% (route-7)
   * - mutants
     - Five of the 30 drawn mutants change no output, and sign-off's
       proof gives up on them within its time.
     - None possible by a test. Each survivor was worked through from the
       RTL, and a run at four times the proof's time limit was tried.
     - none
     - 25 of 30 (route-5), 25 of 30, open with a tool: row (route-7)

ECO revision
------------

The ECO starts from the base's routed database with 0.06 ns of hold
uncertainty and a 1.0 ns max transition. Every cell of the base keeps its
place, every sequential master is barred from sizing, and the clock wires
are held while the changed nets are routed.

.. list-table::
   :header-rows: 1
   :widths: 11 24 25 12 28

   * - class
     - cause
     - fix
     - stage
     - before, after
   * - setup
     - none found
     - Setup repaired by sizing alone after the hold buffers.
     - ``eco``
     - 0.114 (base, flow, slow), 0.172 (eco-3), 0.156 (eco-10)
   * - hold
     - The 0.06 ns uncertainty takes 0.02 ns from every hold path of the
       base.
     - Hold buffers at the capture side of every endpoint under the flow's
       margin.
     - ``eco``
     - 0.030 in the flow at 0.06 ns uncertainty, fast (route-7 read by the ECO), 0.049 fast, 0.060 slow (eco-3), 0.038 fast, 0.056 slow (eco-10)
   * - slew
     - Nets that met 1.5 ns but not 1.0 ns: long wires, high fanout and
       weak drivers.
     - repair_design: repeaters along long wires, buffers beside drivers,
       upsizing of combinational drivers.
     - ``eco``
     - 20 nets over 1.0 ns on the base's sign-off extraction (12 long wires, 3 fanout, 5 weak drivers), 1.17 ns worst, none over (eco-3)
   * - capacitance
     - none found
     - as the base
     - ``eco``
     - none over (eco-3)
   * - fanout
     - none found
     - as the base
     - ``eco``
     - none over (eco-3)
   * - antenna
     - Rerouted nets can break a rule again.
     - Antenna repair with a 10% margin after the ECO route.
     - ``eco``
     - 2 nets after the ECO route, 3 diodes, none over (eco-3, and again in eco-10)
   * - clock wires
     - The detailed router rips up neighbouring wires, clock wires among
       them, although the clock nets are dont_touch: the main route where
       a changed pin or wire lies under a clock wire, and the antenna
       round's route through the neighbours that it rips up (eco-5).
     - ``flow/eco_route.tcl``: for each detailed route of the stage (the
       main route and each antenna round's), every clock net's wire is
       copied shape for shape as special wires and the net is made
       special, so the router only avoids it; the net gets its own wire
       back after the call. New and resized cells are legalized clear of
       the clock nets' Metal1 and Metal2 shapes (placement blockages, taken
       out before the fillers), and the router's pin-access catalog is
       built afresh for these routes. Signal nets are not held: the router
       may still rip them up and route them again in place.
     - ``eco``
     - 9 of 2,456 clock nets changed (eco-1), 10 of 2,456 (eco-3, eco-4), 0 of 2,456 (eco-8, eco-10)
   * - DRC
     - none found
     - none
     - ``eco``
     - 0 markers, 7,186 s (eco-3), 0 markers (eco-10)
   * - LVS
     - none found
     - none
     - ``eco``
     - clean (eco-3, eco-10)
   * - IR drop
     - none found
     - power grid unchanged
     - none
     - 0.080% (eco-3, eco-10)
   * - mutants
     - as the base, since the RTL is the same
     - none
     - none
     - 25 of 30, open with a tool: row (eco-3)

Open
----

The mutant bar stays at 25 of 30 for both configurations. Each of the
five survivors was worked through from the RTL for any input sequence at
the ports, and none can change an output, so no test can catch it. The
command's proof gives up on them within a 20 s CPU limit that
``patience`` did not raise (run mutants-1), nor did signoff 1.6d
(run mutants-2), and the row in
``signoff/pending`` starts with "tool:".

In the ECO of release 1.0, 10 of the 2,456 clock nets came out with
segments moved by the detailed router (runs eco-3 and eco-4): eight by the
main route, where a changed pin or wire could only be reached through the
clock wire, and two by the antenna round's route through the neighbours
that it ripped up (run eco-5). Holding every unchanged net left pins of
new and resized cells unreachable under held wires (run eco-6), and the
first form that held the clock nets with the cells kept clear of them
stopped in the router's writer (run eco-7). Since run eco-8 the clock
nets are held in both routes, and none changes. In the first ECO of
release 2.0's layout the antenna round placed diodes beside two trellis
clock nets, and the global router dropped both nets' wires, which no
route restored (run eco-13). The clock nets are now also held while the
diodes go in, and the stage stops on any clock net that has lost its
wire (runs eco-14 and eco-15, 0 of 2,367 clock nets changed).

Hold at the fast corner is at the flow's margin of 0.05 ns in the base
(route-10), and in the ECO of release 1.1 at 0.038 ns, under that margin,
at u_buffer1's A_DIN[10] (eco-10; 0.049 ns in eco-4): met with the 0.06 ns
uncertainty, with no further margin kept and no hold repair after the
route. Release 2.0's ECO repairs hold once more on the extraction of its
own route (``flow/eco_hold.tcl``), and its worst endpoint at the fast
corner is 0.0503 ns (eco-15). The SRAM timing rests on the kit's Liberty, which
covers no A_DLY setting, and LVS treats the SRAMs as black boxes.
