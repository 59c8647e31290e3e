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

# generic synthesis
synth -flatten -top $top -run :fine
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
