yosys -import

set top $::env(DESIGN)
set slow_cells [lindex $::env(SLOW_LIBS) 0]
set slow_sram [lindex $::env(SLOW_LIBS) 1]
set out $::env(OUT)

set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
    lappend dont_use -dont_use $cell
}

# sources
read_liberty -lib $slow_cells
read_liberty -lib $slow_sram
read_slang --top $top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Registers that the generic passes would fold into constants or merge with
# equal registers (SYNTH_KEEP_REGISTERS in flow/config.mk) are mapped to
# flip-flops here, ahead of every optimization, so that the netlist keeps each
# of them by name and the register-by-register comparison with the RTL finds
# its partner. A name that matches no register stops synthesis.
yosys proc
flatten
foreach name $::env(SYNTH_KEEP_REGISTERS) {
    set wire "w:[string map {[ \\[ ] \\]} $name]"
    select -set keep_ff $wire {%ci1:+[Q]} {t:$*dff*} %i
    select -assert-min 1 @keep_ff
    simplemap @keep_ff
    select -set keep_ff $wire {%ci1:+[Q]} {t:$_*DFF*} %i
    yosys rename -wire @keep_ff
    select -set keep_ff $wire {%ci1:+[Q]} {t:$_*DFF*} %i
    techmap -map flow/keep_registers.v @keep_ff
    select -assert-none $wire {%ci1:+[Q]} {t:$*dff*} {t:$_*DFF*} %u %i
}

# generic synthesis
synth -flatten -top $top -run coarse:fine
synth -top $top -extra-map $::env(ADDER_MAP) -noabc -run fine:check

# keep register names for equivalence and scan
splitnets
yosys rename -wire {t:$*DFF*}

# cells
dfflibmap -liberty $slow_cells {*}$dont_use
opt

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file
abc -script flow/abc.script -liberty $slow_cells {*}$dont_use -constr $constraints -D $::env(SYNTH_PERIOD_PS)

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# reports
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat -liberty $slow_cells -liberty $slow_sram
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
