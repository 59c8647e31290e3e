Run transmit-fence: transmit stages in placement regions
========================================================

Commit 5ff034a, global placement (``flow/global_place.tcl``) on the flow's
power-grid database, with the 72 stage_west and 72 stage_east registers of
u_transmit left movable and put into INCLUSIVE regions 50 µm wide and
160 µm high at mid-height, beside the tx_in_data and tx_out_data pins.
The plan wants each stage within 100 µm of its pins.

Where global placement left them, read from the database::

    stage_west: 72 registers, x from 8 to 108 um, die width 2484 um
    stage_east: 72 registers, x from 2212 to 2294 um, die width 2484 um

The regions were ignored. The east stage, whose only fan-in is the west
stage, was pulled 170 to 270 µm in from the east edge, against regions that
ended at 2,476 µm, and the west stage spread to twice its region's width.

The fix was to place both stages by hand in the floorplan
(``flow/floorplan.py``), in three columns of 24 rows at mid-height,
each slot wide enough for the largest scan flop, with placement status
FIRM. In every later run ``scripts/check_floorplan.py`` found all 144
registers within 100 µm of their pins, and the transmit paths kept over
3 ns of setup slack at the slow corner.

.. list-table::
   :header-rows: 1

   * - placement of the stages
     - stage_west, distance from west edge
     - stage_east, distance from east edge
   * - INCLUSIVE regions
     - 8 to 108 µm
     - 170 to 270 µm
   * - fixed slots
     - within 60 µm
     - within 60 µm
