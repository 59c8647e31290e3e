Run place-2: prefilter reads ahead of the estimator
===================================================

Commit 9071cce, 8 branch-metric units. The prefilter now reads each sample
once through a twelve-sample window and wins the burst buffers over the
estimator, and the workload runs at 1,533 cycles a burst.

Slow-corner setup after repair was -1.572 ns with a TNS of -510.27 ns,
against -16.71 ns in place-1. repair_timing started from 5,214 violating
endpoints::

       0* | ... |   -2.939 |  -146.1 | -2299.3 | 5214 | u_estimator.g_lane[1].current[35]/D
    final | ... |   -1.411 |   -50.5 |  -482.7 | 1725 | u_estimator.g_lane[1].current[35]/D

The violating endpoints lay in the prefilter (313 with negative slack, 169
of them below -0.43 ns), the prefilter design (403 and 141) and the
estimator (436 and 121), from a count of all endpoints on the placed
database. The startpoints were not sorted. After this run the flow's SDC
gave scan_en and test_mode, which it leaves free, a two-cycle setup window
against the functional clocks (commit f3311ca), and place-3, which also
moved to 4 branch-metric units, started from 99 violating endpoints. Which
of the two changes removed how many endpoints was not measured.
