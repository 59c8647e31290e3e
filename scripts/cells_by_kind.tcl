yosys -import

# The mapping of scripts/count_cells.tcl with the operators of one kind
# (KIND) taken out: each is wrapped in a module of its own, which is then
# emptied. The cells that a unit loses against the mapping with KIND=none
# are what that kind costs it, in place, constants and sharing included.
# Operators stay in their own form (no alumacc) in every run, so that a
# multiply and the add behind it count apart.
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
synth -top $top -noalumacc -run :fine

# one wrapper module a kind and shape
set binary {_{A_WIDTH}_{B_WIDTH}_{Y_WIDTH}_{A_SIGNED}{B_SIGNED}}
set selector {_{WIDTH}_{S_WIDTH}}
foreach {kind type shape} [list \
    multiply \$mul $binary \
    add \$add $binary \
    add \$sub $binary \
    add \$neg {_{A_WIDTH}_{Y_WIDTH}_{A_SIGNED}} \
    compare \$lt $binary \
    compare \$le $binary \
    compare \$gt $binary \
    compare \$ge $binary \
    equal \$eq $binary \
    equal \$ne $binary \
    shift \$shl $binary \
    shift \$shr $binary \
    shift \$sshl $binary \
    shift \$sshr $binary \
    shift \$shift $binary \
    index \$shiftx $binary \
    index \$bmux $selector \
    index \$demux $selector \
    select \$pmux $selector \
    mux \$mux {_{WIDTH}}] {
    if {$kind eq $::env(KIND)} {
        wrapcell -name "kind_${kind}_[string range $type 1 end]$shape" t:$type
    }
}
if {$::env(KIND) ne "none"} {
    select -assert-min 1 kind_*
    blackbox kind_*
}
hierarchy -top $top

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
tee -o $out/kind_$::env(KIND).txt stat -liberty $slow_cells -liberty $slow_sram
