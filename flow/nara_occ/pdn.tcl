# Top power grid

# Rails and straps up to M9, whose straps are the top's supply pins
# The SRAM halos clear the core straps beside the banks, so the band's clock taps and buffers in the pair gaps
# rely on an M5 pitch of 5.4 um and a halo of 1 um, which keeps a strap at the start of each gap's rows.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 21.6 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing 2.0 -pitch 20.0 -offset 2.0

# Fill M8 over the macro band
# The band's ends lie up to 30 um from the nearest bump of one supply, and only M8 carries their current east
# or west, so over the band M8 is a solid set of 2 um straps at the layer's 1 um wide-metal spacing. Below the
# band M8 keeps a 20 um pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
        set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
    }
}
set band_bottom [expr {double($macro_bottom - [$core yMin]) / $dbu - $macro_row_offset}]
set band_offset [expr {[snap $band_bottom 20.0] + 12.0}]
set core_height [expr {double([$core dy]) / $dbu}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 20.0 -offset 2.0 \
    -number_of_straps [expr {int(($band_offset - 2.0 - 1.0) / 20.0) + 1}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset $band_offset \
    -number_of_straps [expr {int(($core_height - $band_offset) / 6.0)}]

# Connect the layers
# The V6 and V8 cut pitches keep the via arrays within the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cover the SRAMs with their own M5 to M7 mesh
# A bank draws about 15 mA through its M4 rails. The core's M6 and M7 pitches put one strap of each net over a
# build bank at best, so each bank gets dense straps on M5 and M7 and joins the band's M8 straps directly. Over
# the cull banks the top's signals cross the band on M6, and with M6 straps at 4.32 um there global routing did
# not converge (run r09b), so the cull banks keep M6 straps at 10.8 um only.
define_pdn_grid -name build_sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid build_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid build_sram -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid build_sram -layer M7 -width 0.544 -spacing 0.2 -pitch 2.88 -offset 0.5
add_pdn_connect -grid build_sram -layers {M4 M5}
add_pdn_connect -grid build_sram -layers {M5 M6}
add_pdn_connect -grid build_sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid build_sram -layers {M7 M8}

define_pdn_grid -name cull_sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid cull_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.5
add_pdn_stripe -grid cull_sram -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid cull_sram -layer M7 -width 0.544 -spacing 0.2 -pitch 2.88 -offset 0.5
add_pdn_connect -grid cull_sram -layers {M4 M5}
add_pdn_connect -grid cull_sram -layers {M5 M6}
add_pdn_connect -grid cull_sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cull_sram -layers {M7 M8}

# Cover the tiles with their own M6 and M7 straps
# The drop analysis draws each tile's current from the middle row of its M5 supply pins. With the core's M6
# and M7 at 10.8 and 21.6 um over the tiles, the tiles read 3.76% on VDD and 4.29% on VSS (run r10e); an M6
# pair over the middle row changed little (3.73% and 3.66%), nor did M6 at 5.4 um (3.60% and 3.15%), a wide
# middle pair (3.48% and 3.44%) or M8 at 10 um below the band (3.38% and 3.70%): the current runs along M6 to
# the nearest M7 strap, up to 10.8 um. M7 at 10.8 um over the tiles, with an M6 pair over the middle row and
# M6 at 10.8 um, read 1.91% on VDD at the tiles and 2.32% on VSS at the band's SRAM clock taps on r10e's
# routes (estimates with the grid rebuilt on the routed top). Over the tiles the top's signals use M7 little
# (1.9% of its capacity over the whole top at global routing), so the straps cost the routing almost nothing.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid tiles -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 3.984
add_pdn_stripe -grid tiles -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 2.0
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}
