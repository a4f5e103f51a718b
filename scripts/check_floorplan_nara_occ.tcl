# Top floorplan rules

# Roughly square die
set aspect [expr {double([$die dy]) / [$die dx]}]
expect {$aspect >= 0.8 && $aspect <= 1.25} [format "die is %.2f times as high as wide" $aspect]
puts [format "Die %.1f x %.1f um" [um [$die dx]] [um [$die dy]]]

# Lanes in two rows of four, lane k in column k div 2 and row k mod 2, channels of at most 12 um
set tiles {}
set macros {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $tile_master && [regexp {u_lane(\d+)} [$inst getName] -> lane]} {
        dict set tiles $lane $inst
    }
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
expect {[dict size $tiles] == 8} "[dict size $tiles] lane tiles found"
dict for {lane inst} $tiles {
    expect {[$inst getOrient] eq "R0"} "lane $lane is placed [$inst getOrient]"
    set box [$inst getBBox]
    if {$lane % 2 == 0 && [dict exists $tiles [expr {$lane + 1}]]} {
        set north [[dict get $tiles [expr {$lane + 1}]] getBBox]
        set gap [um [expr {[$north yMin] - [$box yMax]}]]
        expect {[$north xMin] == [$box xMin] && $gap > 0 && $gap <= 12.0} \
            "lane [expr {$lane + 1}] does not sit north of lane $lane across a channel of at most 12 um"
    }
    if {$lane < 6 && [dict exists $tiles [expr {$lane + 2}]]} {
        set east [[dict get $tiles [expr {$lane + 2}]] getBBox]
        set gap [um [expr {[$east xMin] - [$box xMax]}]]
        expect {[$east yMin] == [$box yMin] && $gap > 0 && $gap <= 12.0} \
            "lane [expr {$lane + 2}] does not sit east of lane $lane across a channel of at most 12 um"
    }
}
puts "Lane array checked"

# Macro band above the array: build banks 0 to 3, cull banks 0 to 3, build banks 4 to 7, pins facing in pairs
set array_top [[[dict get $tiles 1] getBBox] yMax]
set band {}
foreach inst $macros {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "fakeregfile_128x64" && [regexp $build_bank_pattern [$inst getName] -> index]} {
        lappend band [list [[$inst getBBox] xMin] build$index $inst]
    } elseif {$master_name eq "fakeram_256x64" && [regexp $cull_bank_pattern [$inst getName] -> index]} {
        lappend band [list [[$inst getBBox] xMin] cull$index $inst]
    }
}
set order [lmap entry [lsort -integer -index 0 $band] {lindex $entry 1}]
expect {$order eq {build0 build1 build2 build3 cull0 cull1 cull2 cull3 build4 build5 build6 build7}} \
    "macro band runs $order"
set position 0
foreach entry [lsort -integer -index 0 $band] {
    set inst [lindex $entry 2]
    set expected [expr {$position % 2 == 0 ? "MY" : "R0"}]
    expect {[$inst getOrient] eq $expected} "[lindex $entry 1] is [$inst getOrient], its pins should face its pair as $expected"
    expect {[[$inst getBBox] yMin] > $array_top} "[lindex $entry 1] is not above the lane array"
    incr position
}
puts "Macro band checked"

# Keep-outs: no standard cell within 1 um of a macro
set halo [expr {round(1.0 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            incr intruders
            break
        }
    }
}
expect {$intruders == 0} "$intruders cells lie in a macro's keep-out"
puts "Keep-outs checked"

# Pin sides
foreach port {clk rst_n} {
    set bterm [$block findBTerm $port]
    lassign [pin_place $bterm] x y
    expect {[pin_edge $bterm] eq "south" && $x <= 0.05} "$port is not at the south-west corner"
}
expect_pins src_* south 0.0 0.5
expect_pins cull_* north 0.3 0.7
expect_pins ring_* west 0.5 1.0
expect_pins scan_* west 0.0 0.5
puts "Pin sides checked"
