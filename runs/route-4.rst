Run route-4: kept registers through routing, and a rebuffer chain at global route
=================================================================================

The flow of commit b84c08e (28 registers kept by name through synthesis,
the test controls' two-cycle window in the flow's constraints) from
synthesis to the GDS with 8 threads, in about 62 minutes. It decided
that global route needs the same chain removal as placement repair
(commit bf6de0f), and it was the first run of the hand-off views
(commit 08b0aaf, before the crossings joined the views' constraints).

Its databases, logs and layout picture were lost when the machine that
held them was replaced, so this record has no picture and no report
excerpt: the figures below are the stage lines as they were read during
the run, and route-5 repeats the run on the new stages.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS (ns)
     - slow setup TNS (ns)
     - fast hold WNS (ns)
   * - placed and repaired
     - 0.050
     -
     -
   * - clock trees repaired
     - -0.077
     -
     -
   * - global route, before repair
     - -1.115
     - -92.86
     -
   * - global route, after repair
     - -1.165
     - -6.00
     -
   * - routed repair, first round (5_3)
     - -0.523
     -
     -
   * - routed repair, second round (5_4), final
     - -0.462
     -
     - 0.050

Synthesis counted 164,901 cells (2,456,287 um2 with the flip-flops' scan
twins still plain), 1,656 more than before the registers were kept. The
floorplan's core was 2,450.88 x 1,530.90 um at 52.04% utilization. The
router ended with no DRC violation and no antenna violation.

Cause of the miss
-----------------

The setup repair at global route strung about 50 rebuffer cells in series
(rebuffer42537 to rebuffer42579) on one net, from the estimator's
``partial_kind[1]`` to lane 0's ``current[7]``, and then stopped on it:
total negative slack fell from -92.86 to -6.00 ns, but the worst slack
got worse, and the two routed repair rounds could not take the chain
apart. Placement repair already removes such chains; global route now
does the same and closes the rest by sizing and swapping only.

The whole sign-off was not run on this layout. Of its checks, ``equiv``
passed and ``rtl`` failed; the rtl figures are in route-5.
