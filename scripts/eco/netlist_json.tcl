# Flat netlist for the change's comparison

yosys -import
source flow/common/platform.tcl

# Read cells, SRAMs and the tile as black boxes with their pin directions
foreach lib [concat [cell_libs SS {L R SL}] $sram_libs build/occ_tile/occ_tile_SS.lib] {
    read_liberty -lib -overwrite $lib
}

# Flatten with the database's hierarchy separator
read_verilog $::env(NETLIST)
hierarchy -top nara_occ
flatten -separator /
write_json $::env(JSON)
