# Top hand-off constraints

source flow/common/open.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set out build/handoff
file mkdir $out
set database build/[expr {[info exists ::env(HANDOFF_LEVEL)] ? $::env(HANDOFF_LEVEL) : $level}]

# Read the routed top with its extracted wires and the mode's constraints without drivers
# The timing views take an ideal edge at the clock pin, so the mean arrival is counted the same way.
set ::timing_view 1
set ::clock_tree_built 1
read_db $database/6_final.odb
read_spef $database/6_final.spef
read_sdc constraints/$level.$mode.sdc

# Write the boundary constraints of this mode and corner
# Each budget counts from the mean clock arrival at the macro's registers, which the virtual clocks take as
# their latency. The views carry the insertion delay in their arcs.
set sdc_template [read [set file [open flow/nara_occ/handoff.$mode.sdc]]]
close $file
set run [expr {[info exists ::env(RUN_NAME)] ? $::env(RUN_NAME) : "unnamed"}]
set values [list @MODE@ $mode @CORNER@ $corner @RUN@ $run @DATABASE@ $database/6_final.odb]
foreach clock {clk ring_clk} tag {CORE RING} {
    set mean [mean_clock_arrival $clock]
    if {$mean <= 0} {
        error "no mean clock arrival for $clock"
    }
    lappend values @${tag}_MEAN@ [format %.1f $mean]
    puts [format "%s %s: budgets count from the mean clock arrival, %.1f ps" $mode $clock $mean]
}
set sdc_file $out/$level.$mode.$corner.sdc
set channel [open $sdc_file w]
puts -nonewline $channel [string map $values $sdc_template]
close $channel
puts "Wrote $sdc_file"
