yosys -import

# same mapping as flow/synth.tcl, but hierarchy kept so cells count by unit
set top burst_equalizer
set out $::env(OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set slow_cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set slow_sram $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl*} {
    lappend dont_use -dont_use $cell
}

read_liberty -lib $slow_cells
read_liberty -lib $slow_sram
read_slang --top $top --keep-hierarchy --ignore-assertions -G BRANCH_METRIC_UNITS=$::env(UNITS) {*}$::env(RTL_FILES)
hierarchy -check -top $top
synth -top $top -run :fine
synth -top $top -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v -noabc -run fine:check
dfflibmap -liberty $slow_cells {*}$dont_use
opt

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script flow/abc.script -liberty $slow_cells {*}$dont_use -constr $constraints -D 8547
opt_clean -purge
tee -o $out/cells.txt stat -liberty $slow_cells -liberty $slow_sram
