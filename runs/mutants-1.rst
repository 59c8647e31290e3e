Run mutants-1: the mutant check at four times the patience
==========================================================

The mutant bar stands at 25 of 30 (26 needed). The five survivors were
worked through from the RTL and the specification, each for any input
sequence at the ports with scan_en and test_mode free, and none can make
an output differ (the reasons stand in ``signoff/pending``). So no bench
stimulus can catch them, and none was added.

The check was then run once outside CI with ``patience = 16`` in place of
4, from a copy of the configuration that changed nothing else (``signoff
run ... --only lock,design,bench,mutants -j 4``, commit ef34cbd, 784 s
in all)::

    OPEN  mutants      1 of 2 items passed, 782 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent)
            note: survivor 2 (all): rtl/soft_decision.sv:398: bit 10 of '{1'b0, product_high, 8'd0} + {9'd0, product_low}' stuck at 1, ...
            note: survivor 3 (all): rtl/prefilter.sv:669: u_prefilter.frame_carrier_queue is never reset
            note: survivor 6 (all): rtl/channel_estimator.sv:979: u_estimator.total_valid stuck at 1 in 'total_valid & total_last', ...
            note: survivor 22 (all): rtl/prefilter.sv:613: the case match for 'if (queue_push) begin' stuck at 0, ...
            note: survivor 31 (all): rtl/prefilter_design.sv:372: u_prefilter_design.term[3] stuck at 0 in 'term == 4'd0', ...

The draw and the verdicts were the same as at patience 4. Each
survivor's proof (``proofs/proof2.log``, ``proof3``, ``proof6``,
``proof22``, ``proof31``) is empty, and its command line carries
``prlimit --cpu=20`` at patience 16 as at patience 4: the setting did not
reach the proof's time limit. The row in ``signoff/pending`` therefore
starts with "tool:". The configuration keeps ``patience = 4``, so CI's
time is unchanged.
