# Clock tree, routing, finishing and hand-off views

BACKEND_COMMON := flow/common/platform.tcl flow/common/corners.tcl flow/common/legalize.tcl flow/common/clock_balance.tcl

# Clock tree and repair after it
%-cts: %-detail_place FORCE
	$(RUN) $* cts build/$*/4_cts.odb build/$*/3_place.odb flow/cts.tcl flow/mirror.tcl flow/$*/cts.tcl \
	    constraints/$*.func.sdc $(BACKEND_COMMON) flow/$*/config.tcl $(views_$*) -- $(OPENROAD) flow/cts.tcl

# Global routing with repair, then detailed routing
%-global_route: %-cts FORCE
	$(RUN) $* global_route build/$*/5_1_global_route.odb build/$*/4_cts.odb flow/global_route.tcl \
	    flow/route_layers.tcl flow/trunk_route.tcl flow/$*/cts.tcl \
	    constraints/$*.func.sdc $(BACKEND_COMMON) flow/$*/config.tcl $(views_$*) -- $(OPENROAD) flow/global_route.tcl

%-route: %-global_route FORCE
	$(RUN) $* route build/$*/5_route.odb build/$*/5_1_global_route.odb flow/detail_route.tcl flow/route_layers.tcl \
	    constraints/$*.func.sdc $(BACKEND_COMMON) flow/$*/config.tcl $(views_$*) -- $(OPENROAD) flow/detail_route.tcl

# Clock and hold change on the routed database, with the changed nets routed again, in rounds
# Each round times the database that the round before wrote on its own extracted wires. In release run r12 the
# top's first round left two SRAM inputs at -0.43 and -0.33 ps of hold at FF, which it had read over its 4 ps
# trigger for a delay cell; a second round on that database (probe r12b) took hold to +4.5 ps.
eco_rounds_occ_tile := 1
eco_rounds_nara_occ := 2
%-eco: %-route FORCE
	$(RUN) $* eco build/$*/5_2_eco.odb build/$*/5_route.odb flow/eco.tcl flow/eco_apply.tcl flow/eco_report.tcl flow/common/eco_report.tcl $(wildcard flow/$*/eco.tcl) \
	    flow/$*/cts.tcl flow/route_layers.tcl scripts/flow/hold_classes.tcl \
	    constraints/$*.func.sdc $(BACKEND_COMMON) flow/$*/config.tcl $(views_$*) \
	    -- sh -c 'for round in $$(seq 1 $(eco_rounds_$*)); do ECO_ROUNDS=$(eco_rounds_$*) ECO_ROUND=$$round $(OPENROAD) flow/eco.tcl || exit 1; done'

# Fill, final database, extraction, netlist and GDS
%-finish: %-eco FORCE
	$(RUN) $* finish build/$*/6_final.gds build/$*/5_2_eco.odb flow/finish.tcl \
	    constraints/$*.func.sdc $(BACKEND_COMMON) flow/$*/config.tcl $(views_$*) $(gds_$*) \
	    -- $(OPENROAD) flow/finish.tcl

# The top streams the routed tiles
gds_nara_occ := build/occ_tile/6_final.gds
nara_occ-finish: occ_tile-finish

# Tile views from the routed tile, one session for each corner
occ_tile-views: occ_tile-finish FORCE
	$(RUN) occ_tile views build/occ_tile/occ_tile_FF.lib build/occ_tile/6_final.odb build/occ_tile/6_final.spef \
	    flow/occ_tile/abstract.tcl constraints/occ_tile.func.sdc $(COMMON) flow/occ_tile/config.tcl \
	    -- sh -c 'for corner in SS TT FF; do ABSTRACT_SOURCE=6_final CORNER=$$corner $(OPENROAD) flow/occ_tile/abstract.tcl || exit 1; done'

