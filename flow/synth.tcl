# Synthesis

yosys -import
source [file dirname [info script]]/setup.tcl

set output $build/synth
file mkdir $output
set num_blocks $::env(NUM_BLOCKS)
set period $::env(CORE_PERIOD)
set slow_liberty [dict get $liberty slow]

# Read cells and the SRAM as black boxes
foreach file [concat $slow_liberty [list $sram_liberty]] {
    read_liberty -lib $file
}

# Elaborate
log "Elaborating $design with NUM_BLOCKS=$num_blocks"
read_slang -D SYNTHESIS --top $design -G NUM_BLOCKS=$num_blocks --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Generic synthesis
synth -top $design -flatten -noabc

# Name flops after the registers they hold
yosys rename -wire
opt -purge

# Map flops to the low threshold library
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lsearch -inline $slow_liberty *SEQ_LVT*] {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the slow corner
set liberty_args {}
foreach file $slow_liberty {
    lappend liberty_args -liberty $file
}
# Drive each abc input from the smallest buffer, and load each output with
# about four buffer inputs (fF).
set constraints [open $output/abc.constr w]
puts $constraints "set_driving_cell [lindex $pass_buffer 0]"
puts $constraints "set_load 3.9"
close $constraints
abc -D $period -constr $output/abc.constr {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
opt_clean -purge

# Check and report
tee -o $output/check.txt check -assert -mapped
tee -o $output/stat.txt stat {*}$liberty_args -liberty $sram_liberty
set cells [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_*] 0]
set slvt [lindex [tee -q -s result.string select -count t:*_ASAP7_75t_SL] 0]
set flops [lindex [tee -q -s result.string select -count t:DFF*] 0]
set macros [lindex [tee -q -s result.string select -count t:$sram_master] 0]
log "Standard cells: $cells, flops: $flops, SLVT: $slvt, macros: $macros"

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $output/$design.v
