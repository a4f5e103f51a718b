# Tile constraints naming a port that the tile lacks

source constraints/occ_tile.func.sdc
set_input_delay -clock clk 100 [get_ports smp_valid_late]
