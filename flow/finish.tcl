# Finishing and hand-off files

source flow/common/corners.tcl
open_stage $build/5_2_eco.odb
set block [ord::get_db_block]

# Fill every empty site
# Plain fillers only, because the decap cells carry M1 shapes that can meet routed wires. The placer takes
# the filler of each neighbour's threshold voltage.
set fillers {}
foreach vt $all_vts {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# Write the final database, layout and netlist
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build/6_final.v
write_sdc -no_timestamp $build/6_final.sdc

# Extract the routed wires
# The rules are the platform's only set, so both corners take the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}
report_corners 6_final

# Stream the layout with the platform's layer map
# KLayout finds the LEF files relative to the DEF's folder, so the technology file is written next to it.
set lefs [concat [list $tech_lef] [cell_lefs $all_vts] $sram_lefs]
if {$level eq "nara_occ"} {
    lappend lefs build/occ_tile/occ_tile.lef
}
set gds_files [lmap vt $all_vts {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir $vt}]
if {$level eq "nara_occ"} {
    lappend gds_files build/occ_tile/6_final.gds
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
    --output $build/6_final.lyt --lef-files {*}$lefs --reference-dir $build
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build/6_final.def -rd in_files=[join $gds_files] \
    -rd seal_file= -rd out_file=$build/6_final.gds -rd tech_file=$build/6_final.lyt -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "Wrote $build/6_final.gds"
