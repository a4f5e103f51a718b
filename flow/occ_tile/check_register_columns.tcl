# Lane register sites check

set level $::env(LEVEL)
set build build/$level
source flow/common/platform.tcl
source flow/$level/config.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/3_place.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Checking lane registers in $database against $build/register_sites.tsv"

# Apply a deliberate fault, for the check's own test
if {[info exists ::env(FAULT)]} {
    puts "Applying $::env(FAULT)"
    source $::env(FAULT)
}

# Measure each register's distance from its scripted site
set limit [expr {$register_column_limit_rows * $row_height}]
set sites [open $build/register_sites.tsv r]
gets $sites
set count 0
set failed 0
set worst 0.0
while {[gets $sites line] >= 0} {
    lassign [split $line "\t"] name x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "FAIL $name is no longer in the design"
        incr failed
        continue
    }
    lassign [$inst getLocation] placed_x placed_y
    set distance [expr {hypot(double($placed_x) / $dbu - $x, double($placed_y) / $dbu - $y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $limit + 1e-6} {
        puts [format "FAIL %s moved %.3f um, %.1f rows" $name $distance [expr {$distance / $row_height}]]
        incr failed
    }
    incr count
}
close $sites
if {$count == 0} {
    puts "FAIL no register sites were read"
    exit 1
}
puts [format "%d registers, worst move %.3f um (%.2f rows), limit %d rows" $count $worst \
          [expr {$worst / $row_height}] $register_column_limit_rows]
if {$failed} {
    puts "REGISTER COLUMNS FAIL: $failed of $count registers off their sites"
    exit 1
}
puts "REGISTER COLUMNS PASS"
