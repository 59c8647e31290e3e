Run place-1: first placement of the whole design
================================================

Commit 39b5ca1, 8 branch-metric units, ``make -f flow/Makefile all``.
The whole RTL went through synthesis, floorplan, grid, global placement,
scan stitching and repair for the first time. The core came to
2,415.84 x 1,508.22 µm at 52.05% starting utilization, with 1,258,842 µm²
of scan-replaced standard cells, about 1.5 times the planned 2.42 mm²
core.

Slow-corner setup after repair was -1.243 ns (TNS -16.71 ns), on a path
from the prefilter design's divisor register into its divider. This run
decided the arbitration question below, because the bench on the same
RTL gave 2,512 cycles a burst: the estimator, ranked above the prefilter
on the burst buffers, held it off. The next commit ranks the prefilter
first.
