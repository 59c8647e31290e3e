Run mutants-3: the mutant check tried again
==========================================

The rows ``mutants`` of both configurations in ``signoff/pending`` are
'tool:' rows, so the check was run once more with the sign-off command
as installed (version 1.6d), at the configuration's own ``patience = 4``
(``signoff run signoff/burst_equalizer.toml --only
lock,design,bench,mutants -j 8``, commit 372ceba, 6 min 17 s in all)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 46 s
    OPEN  mutants      1 of 2 items passed, 376 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent)
            note: survivor 2 (all): rtl/soft_decision.sv:398: ...
            note: survivor 3 (all): rtl/prefilter.sv:669: u_prefilter.frame_carrier_queue is never reset
            note: survivor 6 (all): rtl/channel_estimator.sv:979: ...
            note: survivor 22 (all): rtl/prefilter.sv:613: ...
            note: survivor 31 (all): rtl/prefilter_design.sv:372: ...
            note: survivor 103 (control): rtl/prefilter_design.sv:987: ...

The draw, the verdicts and the survivors are those of mutants-1 and
mutants-2. The five survivors' proof logs (``proofs/proof2.log``,
``proof3``, ``proof6``, ``proof22``, ``proof31``) are empty, and each
proof's command line still carries ``prlimit --cpu=20``. The rows stand
as they were; the design, the benches and the draw are unchanged.
