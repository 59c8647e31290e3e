Run grid-metal5: Metal5 straps over the logic band
==================================================

Commit 5ff034a, the power grid stage (``flow/grid.tcl``) with one change:
horizontal Metal5 straps of 1.8 µm at a 100.8 µm pitch in the core grid,
joined to the TopMetal1 straps, as the first plan had them. The floorplan
was the one the flow builds at that commit (core 2,468.16 x 1,542.24 µm).

pdngen stopped::

    [WARNING PDN-0178] Remaining channel (7.6800, 253.0400) - (2475.8400, 268.6000) on Metal1 for nets: VDD
    [WARNING PDN-0178] Remaining channel (7.6800, 302.1800) - (2475.8400, 317.7400) on Metal1 for nets: VSS
    ...
    [ERROR PDN-0179] Unable to repair all channels.

There were 30 such channels, one beside every Metal5 strap in the band and
in the pin gaps. The Metal1 rails reach the TopMetal1 straps through
stacked vias, and near a horizontal Metal5 strap pdngen found no room for
the stack and no layer to repair the channel with. Centring each strap on a
rail of its own net (a 98.28 µm pitch, 13 rows between VDD and VSS) and
narrowing the straps to 0.8 µm left 31 channels each time.

The fix was to keep Metal5 straps only over the SRAMs, where they cross
the macros' Metal4 supply pins, and to join the rails to TopMetal1
directly. The grid then passed ``check_power_grid`` on VDD and VSS, and
Metal5 in the logic band stays free for signals, the transmit bus among
them. Static IR drop of the grid without band straps has not been run yet.

.. list-table::
   :header-rows: 1

   * - core grid
     - pdngen
     - check_power_grid
   * - Metal1 rails, Metal5 straps, TopMetal1 straps
     - PDN-0179, 30 channels
     - not reached
   * - Metal1 rails, TopMetal1 straps (Metal5 only over the SRAMs)
     - passes
     - VDD and VSS connected
