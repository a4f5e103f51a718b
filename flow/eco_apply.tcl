# Threshold voltage swaps on the routed database

source flow/common/open.tcl
read_db $build/5_route.odb
set block [ord::get_db_block]

# Swap each listed instance to its new master
set swaps [open $build/5_2_eco.swaps r]
set count 0
while {[gets $swaps line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco_apply: cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    incr count
}
close $swaps

write_db $build/5_2_eco.odb
puts "eco_apply: $count instances swapped, wrote $build/5_2_eco.odb"
