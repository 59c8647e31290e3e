Run place-5: what the flow adds, cut at its cause
=================================================

Three changes from the analysis of release 1.1 (``runs/area-1.rst``) were
tried on release 1.1's own netlist, so that only the flow differs. Each run
started from copies of that build's databases up to global placement
(commit 284da2a, equal to release 1.1 in every base stage) and used 8
threads for placement and 4 for the clock trees. Cells are counted by
``make causes`` with the SRAMs and without fillers; slack is the flow's
own report with ideal clocks at placement and built trees after the tree
repair.

Tie cells
---------

``repair_tie_fanout -separation 0`` gives each load its own tie cell, and
4,682 flip-flops without reset hold RESET_B high that way. After global
placement, ``flow/ties.py`` now lets loads of one kind share a tie cell,
taken in turn along bands 60 µm high and at most 60 µm from the first
load of the group, up to the kit's default fanout of 8 (commit adc393a)::

    tie cells: 5510 before sharing, 869 after

A reach of 40 µm left 1,243 tie cells, and fixed 40 µm squares 1,131.

Clock tree dummy loads
----------------------

The tree builder added 631 dummy loads for balance. Built on the placement
above with ``-dont_use_dummy_load`` (commit e553434), the trees and the
following branch and repair stages need fewer hold buffers, and clk_eq's
setup skew is 1.88 ns either way.

Buffers of timing-driven placement
----------------------------------

Timing-driven global placement keeps the 10,266 buffers of the design
repair that it runs at an overflow of 0.634. With
``-keep_resize_below_overflow 0`` they are discarded, and the design repair
after placement inserted 11,009 buffers in 1,910 nets instead, 542 fewer
in all, but the placed setup slack fell to -0.282 ns. The setting stays at
1, as before.

Results
-------

.. list-table::
   :header-rows: 1

   * - database
     - release 1.1
     - ties shared
     - and no dummy loads
     - keep-resize 0 (rejected)
   * - placed cells (3_4_placed)
     - 96,631
     - 91,990
     -
     - 91,744
   * - tie cells
     - 5,510
     - 869
     - 869
     - 929
   * - placed setup WNS, slow (ns)
     - 0.050
     - 0.050
     -
     - -0.282 (TNS -0.44)
   * - cells after tree repair (4_3_cts_repaired)
     - 100,590
     -
     - 95,243
     -
   * - dummy loads
     - 631
     -
     - 0
     -
   * - hold buffers at the tree repair
     - 800
     -
     - 727
     -
   * - setup WNS after tree repair, slow (ns)
     - -0.077
     -
     - 0.049
     -

No route was run on these databases, and no layout picture is kept for
them: the placement is release 1.1's own up to the tie cells.
