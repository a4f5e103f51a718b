# ECO extraction and reports

# Extract the routed wires as finishing does, and read them at every corner
define_process_corner -ext_model_index 0 X
proc read_extracted {name} {
    global build corners platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/$name.spef
    foreach corner $corners {
        read_spef -corner $corner $build/$name.spef
    }
}

# Write the slack of each corner, the clock figures and the hold classes
proc report_eco {name} {
    global build corners
    set channel [open $build/reports/$name.rpt w]
    foreach corner $corners {
        foreach {check side} {setup max hold min} {
            puts $channel [format "%s_%s_wns_ps %.1f endpoints %d" $check $corner \
                               [sta::worst_slack -corner $corner -$side] \
                               [llength [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
                                             -group_path_count 100000 -endpoint_path_count 1]]]
        }
    }
    if {[info procs clock_report] ne ""} {
        puts $channel [clock_report]
    }
    close $channel
    foreach corner $corners {
        report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} > $build/reports/$name.hold_$corner.rpt
    }
    report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} > $build/reports/$name.setup_SS.rpt
    hold_classes FF $build/reports/$name.hold_classes_FF.tsv
    puts "$name:\n[exec cat $build/reports/$name.rpt]"
}
