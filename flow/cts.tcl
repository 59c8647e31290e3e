source flow/load.tcl
read_db $::env(OUT)/3_4_placed.odb
read_sdc constraints/flow.sdc
source $::env(RC_SETTINGS)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The SRAM clock pins leave the register tree here and get a branch of
# their own in the next stage, so that they can be clocked early.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} {
        continue
    }
    set pin [$inst findITerm A_CLK]
    if {[[$pin getNet] getName] ne "clk_eq"} {
        error "[$inst getName] A_CLK is on [[$pin getNet] getName], not clk_eq"
    }
    $pin disconnect
    incr detached
}
puts "SRAM clock pins taken off the register tree: $detached"

# Liberty allows 8 loads a net, clock nets included. Dummy loads are left
# out: the branches and hold repair that follow balance the trees without
# them, and they cost over 600 cells.
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -apply_ndr none \
    -dont_use_dummy_load

detailed_placement
check_placement -verbose

set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

global_connect
write_db $::env(OUT)/4_1_cts.odb
