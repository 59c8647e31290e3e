Run mutants-4: the mutant check on the ring mend
================================================

The ring node and bridge changed (commit f971786), and the 'tool:' rows
``mutants`` of both configurations were tried again with the sign-off
command as installed (version 1.6d), at the configuration's own
``patience = 4`` (``signoff run signoff/burst_equalizer.toml --only
lock,design,bench,mutants,coverage -j 6``, 6 min 12 s)::

    PASS  bench        17 of 17 items passed, 61 s
    PASS  coverage     3 of 3 items passed, 68 s
    OPEN  mutants      1 of 2 items passed, 371 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
            note: survivor 4 (all): rtl/soft_decision.sv:398: bit 10 of '{1'b0, product_high, 8'd0} + {9'd0, product_low}' stuck at 1, ...
            note: survivor 5 (all): rtl/prefilter.sv:830: u_prefilter.frame_carrier_queue is never reset
            note: survivor 21 (all): rtl/prefilter_design.sv:393: 'term == term_high' stuck at 1, in the logic of u_prefilter_design.issue_last
            note: survivor 22 (all): rtl/prefilter.sv:774: the case match for 'if (queue_push) begin' stuck at 0, in the logic of u_prefilter.tap
            note: survivor 31 (all): rtl/channel_estimator.sv:476: u_estimator.stage3_part inverted
            note: survivor 100 (control): rtl/prefilter_design.sv:1243: u_prefilter_design.norm_inject is never reset
            note: survivor 107 (control): rtl/prefilter_design.sv:975: 'next_position > 4'd6' inverted, in the logic of u_prefilter_design.next_term_low

The survivors are those that the pending rows name from the draw on
commit 2710115. Every mutant drawn in the ring node and bridge (in
``mutants/mutants.csv``, ring_node.sv:46 and ring_bridge.sv:198 among
them) is caught or proved equivalent. The
survivors' proof logs (``proofs/proof4.log``, ``proof31.log`` and the
rest) are empty, and each proof's command line still reads
``prlimit --cpu=20 --core=0 yosys-abc ...`` whatever the patience, so
the 'tool:' rows stand as they were, and the row of the survivor that
changes an output stands beside them.
