Run place-6: the rewritten units placed, trees built, global route stopped
==========================================================================

Commit 4b63c76 (the four rewritten units, shared tie cells, trees without
dummy loads), ``make -f flow/Makefile final`` with 8 threads from an empty
build folder, started at 01:56. It was meant as the first route of release
2.0's RTL and stopped in the global route stage, so it is recorded as a
placement and tree run. The picture shows the placement by unit
(``scripts/floorplan_image.py`` on the placed database).

.. image:: place-6.png

Synthesis and floorplan::

    cell area 1089402 um2, macro area 637759 um2
    core 2305.44 x 1440.18 um, utilization 52.02%
    tie cells: 4999 before sharing, 785 after

Placed, slow corner, ideal clocks, and after the tree repair::

    slow: setup wns 0.059 tns 0.00, hold wns -0.533 tns -29.69
    slow: setup wns 0.055 tns 0.00, hold wns 0.059 tns 0.00
    fast: setup wns 2.549 tns 0.00, hold wns 0.049 tns 0.00

Cells (``make causes``), against release 1.1 (route-10's flow, run
``runs/area-1.rst``):

.. list-table::
   :header-rows: 1

   * - step
     - release 1.1, after tree repair
     - place-6, placed
     - place-6, after tree repair
   * - synthesized logic
     - 68,311
     - 51,484
     - 51,489
   * - synthesized flip-flops
     - 10,916
     - 9,803
     - 9,803
   * - fanout, slew and wire-length buffers
     - 11,634
     - 8,600
     - 8,671
   * - tie cells
     - 5,510
     - 839
     - 839
   * - clock tree buffers and dummy loads
     - 3,019
     -
     - 2,265
   * - hold buffers
     - 800
     -
     - 397
   * - other (ports, setup repair, SRAM clock delays, SRAMs)
     - 400
     - 348
     - 383
   * - total
     - 100,590
     - 71,074
     - 73,847

Placed setup slack by unit (``make slack-units``), worst and endpoints
under 0.5 ns: estimator 0.059 (23), prefilter design 0.099 (5), intake
0.408 (5), prefilter 0.325 (2), trellis 0.289 (7).

Global route had no overflow (25.10% of the resources used) and began at
a setup WNS of -0.946 ns (TNS -42.32), against -1.115 ns in release 1.1.
Its repair reached -0.343 ns, on the estimator's chain registers
(``u_estimator.g_chain[0].g_part[0].slots[146]``), and the removal of
rebuffer chains that follows then crashed the tool::

    rebuffer cells in series: 156
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

Causes and fixes
----------------

The worst path ran from ``residual_beat`` through a variable select of the
training bit (the sign of the noise beat's tap), its fanout to the 21-bit
running sums of both branches and parts, the sum, and the chain select, to
the chain registers: 7.72 ns of logic with placement parasitics, and over
the period with global-route wires. The training bit is now looked up a
cycle ahead as the beat advances, in a register (commit 2710115).
Earlier in the same placement the sums themselves had been ripple chains
(-0.073 ns placed on commit 82cf59c), and they use the flow's adders since.

The global route stage now removes the rebuffer chains in a second
session, with no global routes loaded, and routes again before its
sizing and hold repair (``flow/global_route_repair.tcl``).

Not run: detailed route, sign-off, the own checks beyond the flow's.
