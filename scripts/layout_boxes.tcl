# Instance boxes for a layout picture
#
# Usage: DB=FILE.odb OUT=FILE.txt openroad -no_init -exit scripts/layout_boxes.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]

# Write the die, then every placed instance with its group
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
set count 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        set group "macro:[$master getName]"
    } elseif {[string match "*FILL*" [$master getName]] || [string match "TAPCELL*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
        continue
    } elseif {[string match "*clkbuf*" $name] || [string match "clk*" $name] || [string match "ICG*" [$master getName]]} {
        set group clock
    } else {
        set group [lindex [split [string map {. /} $name] /] 0]
        if {![string match "u_*" $group]} {
            set group other
        }
    }
    set box [$inst getBBox]
    puts $out "$group [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    incr count
}
close $out
puts "wrote $count instances to $::env(OUT)"
