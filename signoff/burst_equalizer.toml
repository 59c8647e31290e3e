include = "signoff/burst_equalizer.limits.toml"
design = "design.json"

# about 100,000 cells flat, three times a typical block
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[crossing]]
scheme = "reset"
from = ["rst_eq_n", "rst_tx_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop reset synchronizer in every domain it clears"

[[crossing]]
scheme = "other"
from = ["rst_eq_n", "rst_tx_n", "rst_ring_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in test the pins clear every flop directly and the tester releases them between patterns"

[[crossing]]
scheme = "synchroniser"
from = ["*.u_command_fifo.write_gray", "*.u_command_fifo.read_gray", "*.u_reply_fifo.write_gray", "*.u_reply_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per push or pop, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*.u_command_fifo.g_word*", "*.u_reply_fifo.g_word*"]
reason = "a FIFO word is read only once the synchronized write pointer has passed it, and stays unchanged until the synchronized read pointer frees it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement"

# the committed pin order equals the one written from this revision's final
# database before the run (make -f flow/Makefile pin-order)
[[rebuilt]]
committed = "doc/pin_order_base.txt"
built = "build/flow/pin_order.txt"
