Run views-1: hand-off views with antenna areas in the abstract
=============================================================

OpenROAD's abstract writer gives the block's pins no antenna values, so
a chip-level antenna check or repair would see no gate behind the
block's inputs and no diffusion behind its outputs. Commit 3fb9a11 adds
two steps to the views of each revision: ``scripts/pin_antenna.py``
sums, from the final database, the kit's ANTENNAGATEAREA and
ANTENNADIFFAREA of the instance pins on each signal pin's net, and
``scripts/lef_antenna.py`` writes them into the abstract's pins.

Run: a clone of 3fb9a11 whose ``build/`` is the build of the release
run of 1.1 (runs route-10 and eco-10), ``make -f flow/Makefile views
eco-views`` with both GDS files given to make as old (``-o``), so that
only the views were written again; 7 min 11 s at 8 threads. Log
excerpts (``views_antenna.log`` of each revision)::

    build/flow/views/burst_equalizer_antenna.txt: 342 signal pins; inputs 175, gate area up to 4.3524 um2; outputs 167, diffusion area from 1.4136 um2
    build/flow/views/burst_equalizer.lef: antenna areas in 342 signal pins
    build/eco/views/burst_equalizer_antenna.txt: 342 signal pins; inputs 175, gate area up to 4.3524 um2; outputs 167, diffusion area from 1.4136 um2
    build/eco/views/burst_equalizer.lef: antenna areas in 342 signal pins

The two revisions' tables are equal. Inputs by gate area: 140 at
0.1092 µm², 2 at 0.2132, 30 at 0.3146, and the clock pins clk_tx 1.4508,
clk_ring 2.9016 and clk_eq 4.3524 (one, two and three tree roots); all
167 outputs at 1.4136 µm² of driver diffusion. A pin of the new
abstract::

    PIN clk_eq
      DIRECTION INPUT ;
      USE SIGNAL ;
      ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 4.3524 ;
      PORT

Read back into OpenROAD with the kit's technology LEF, each abstract
gives 344 pins, 175 with a gate area and 167 with a diffusion area. Set
against the release run's views of both revisions, the abstract differs
only in the added ANTENNA lines, the table is new, and every other file
is equal byte for byte apart from the date line of the three parasitics
files. The layouts, sign-off and the own checks were not run again.

Not written: the partial metal area inside the block between each pin
and its cells, so a chip check that sums metal over both levels sees
only the chip's share.
