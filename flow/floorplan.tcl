# Floorplan

source flow/common/open.tcl
read_db $build/2_1_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the die and place the macros
source flow/$level/floorplan.tcl

# Lay the routing tracks
source $platform_dir/openRoad/make_tracks.tcl

# Insert well taps and end caps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 \
    -halo_width_y 2

write_db $build/2_2_die.odb
