# Synthesis

yosys -import
set level $::env(LEVEL)
set build build/$level
source flow/common/platform.tcl
source flow/$level/config.tcl
file mkdir $build/reports

# Read cells and macros as black boxes
set libs [cell_libs SS $synth_vts]
foreach lib [concat $libs $sram_libs] {
    read_liberty -lib -overwrite $lib
}

# Read the RTL
set files [split [string trim [exec python3 scripts/flow/design_files.py --synth $level]] "\n"]
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $design]
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$files
setattr -unset init
hierarchy -check -top $design

# Flatten the divider's digit steps into their stages
# Constants reach the steps across their ports, and only a flat stage lets synthesis fold them.
flatten {occ_tile_divide$*}

# Synthesize module by module, so that cells keep their module's path
# Booth multipliers and Kogge-Stone carries replace the stock adders, which are too slow at SS.
synth -top $design -booth -extra-map +/choices/kogge-stone.v -noabc
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Map flops to scan-ready cells of the first Vt
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lsearch -inline -glob $libs *SEQ_[lindex $synth_vts 0]VT_*] {*}$dont_use_args
opt
setundef -zero

# Map logic for delay at the clock period
set constraint_file $build/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.9"
close $channel
set liberty_args {}
foreach lib $libs {
    lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraint_file -D $synth_clock_ps
splitnets
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Report and write the netlist
tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat -top $design {*}$liberty_args
check -assert -mapped
write_verilog -noexpr -nohex -nodec -noattr $build/1_synth.v
