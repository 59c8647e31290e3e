Run mutants-2: the mutant check again with signoff 1.6d
========================================================

The two pending rows for the mutant check start with "tool:", since each
survivor's proof runs under a fixed 20 s CPU limit whatever the patience
(run mutants-1). The check was run again with the sign-off command at
version 1.6d, at the configuration's own ``patience = 4`` (``signoff run
signoff/burst_equalizer.toml --only lock,design,bench,mutants -j 8``,
commit a5406c6, 458 s for the mutant check, 7 min 38 s in all)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        17 of 17 items passed, 84 s
    OPEN  mutants      1 of 2 items passed, 457 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent)
            note: survivor 2 (all): rtl/soft_decision.sv:398: ...
            note: survivor 3 (all): rtl/prefilter.sv:669: u_prefilter.frame_carrier_queue is never reset
            note: survivor 6 (all): rtl/channel_estimator.sv:979: ...
            note: survivor 22 (all): rtl/prefilter.sv:613: ...
            note: survivor 31 (all): rtl/prefilter_design.sv:372: ...
            note: survivor 103 (control): rtl/prefilter_design.sv:987: ...

The draw, the verdicts and the survivors are those of mutants-1. The
survivors' proof logs (``proofs/proof2.log``, ``proof3``, ``proof6``,
``proof22``, ``proof31``) are again empty, and their command lines again
carry ``prlimit --cpu=20 --core=0 yosys-abc ... dsat -C 1000``. The
rows in ``signoff/pending`` stand as they were, with their "tool:"
reason; the design, the benches and the draw are unchanged.
