# Clock tree, routing, finishing and hand-off views

BACKEND_COMMON := flow/common/platform.tcl flow/common/corners.tcl

# Clock tree and repair after it
%-cts: %-detail_place FORCE
	$(RUN) $* cts build/$*/4_cts.odb build/$*/3_place.odb flow/cts.tcl flow/$*/cts.tcl \
	    constraints/$*.func.sdc $(BACKEND_COMMON) flow/$*/config.tcl $(views_$*) -- $(OPENROAD) flow/cts.tcl

# Global and detailed routing
%-route: %-cts FORCE
	$(RUN) $* route build/$*/5_route.odb build/$*/4_cts.odb flow/route.tcl flow/$*/cts.tcl \
	    constraints/$*.func.sdc $(BACKEND_COMMON) flow/$*/config.tcl $(views_$*) -- $(OPENROAD) flow/route.tcl
