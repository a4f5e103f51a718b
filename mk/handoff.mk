# Hand-off views of the top for chip integration

# The views are written from the routed databases that make signoff leaves, so by default the target only
# needs their files. HANDOFF_DEPS="occ_tile-views nara_occ-finish" builds them first.
# HANDOFF_LEVEL names the top's build folder to write them from, the one that the other top checks judge unless
# it is given. Release 1.2 takes nara_occ_eco, whose routed files have the same names and which uses the same tile.
HANDOFF_DEPS ?=
HANDOFF_LEVEL ?= $(TOP_LEVEL)
HANDOFF_RUN ?= commit $(shell git rev-parse --short HEAD)
HANDOFF_INPUTS := build/$(HANDOFF_LEVEL)/6_final.odb build/$(HANDOFF_LEVEL)/6_final.spef \
    build/$(HANDOFF_LEVEL)/6_final.gds build/$(HANDOFF_LEVEL)/6_final.v build/occ_tile/6_final.v \
    build/occ_tile/6_final.spef build/occ_tile/occ_tile.lef build/occ_tile/occ_tile_SS.lib \
    build/occ_tile/occ_tile_TT.lib build/occ_tile/occ_tile_FF.lib

.PHONY: handoff check-handoff
handoff: $(HANDOFF_DEPS) FORCE
	$(RUN) nara_occ handoff build/handoff/MANIFEST $(HANDOFF_INPUTS) scripts/flow/handoff.sh \
	    flow/nara_occ/handoff.tcl flow/nara_occ/handoff_lef.tcl flow/nara_occ/handoff_model.tcl \
	    flow/nara_occ/handoff.func.sdc flow/nara_occ/handoff.shift.sdc constraints/nara_occ.func.sdc \
	    constraints/nara_occ.shift.sdc $(COMMON) flow/nara_occ/config.tcl \
	    -- env HANDOFF_LEVEL=$(HANDOFF_LEVEL) scripts/flow/handoff.sh "$(HANDOFF_RUN)"

# Views against the routed layout, flat timing and release 1.1's abstract; HANDOFF_EDIT names a script that
# breaks a copy of a view
check-handoff:
	HANDOFF_LEVEL=$(HANDOFF_LEVEL) HANDOFF_EDIT=$(HANDOFF_EDIT) scripts/checks/handoff.sh
