# Release 1.2: the cull margin as an engineering change on the released top's routed database

ECO_VIEWS := $(TILE_VIEWS)
ECO_FLOW := flow/nara_occ_eco/config.tcl flow/nara_occ/config.tcl flow/nara_occ/cts.tcl constraints/nara_occ.func.sdc

# Released sources with the change's patches, in the build folder
.PHONY: nara_occ_eco-source
nara_occ_eco-source:
	scripts/eco/source_copy.sh build/nara_occ_eco/src
nara_occ_eco-synth: nara_occ_eco-source
function-nara_occ_eco: nara_occ_eco-source nara_occ_eco-frozen-list

# The sign-off configuration reads the change's list of swept gates; before the change has run, it is empty
.PHONY: nara_occ_eco-frozen-list
nara_occ_eco-frozen-list:
	@mkdir -p build/nara_occ_eco
	@test -f build/nara_occ_eco/frozen_removed.toml || printf '%s\n' \
	    "# The change has not run in this build folder, so no gate is listed as swept" "[frozen]" "except = []" \
	    >build/nara_occ_eco/frozen_removed.toml

# Registers whose fan-in cone the patch changes, with the new cones, from both synthesized netlists
nara_occ_eco-compare: nara_occ_eco-synth nara_occ-synth FORCE
	$(RUN) nara_occ_eco compare build/nara_occ_eco/eco_patch.edits build/nara_occ/1_synth.v build/nara_occ_eco/1_synth.v \
	    scripts/eco/cone_patch.py scripts/eco/netlist_json.tcl flow/common/platform.tcl $(ECO_VIEWS) \
	    -- sh -c 'NETLIST=build/nara_occ/1_synth.v JSON=build/nara_occ_eco/released.json yosys -q -c scripts/eco/netlist_json.tcl && \
	              NETLIST=build/nara_occ_eco/1_synth.v JSON=build/nara_occ_eco/patched.json yosys -q -c scripts/eco/netlist_json.tcl && \
	              python3 scripts/eco/cone_patch.py build/nara_occ_eco/released.json build/nara_occ_eco/patched.json \
	                  --out build/nara_occ_eco/eco_patch.edits --report build/nara_occ_eco/reports/eco_compare.rpt'

# The cones on the released top's routed database before fill, placed, legalized and routed
# Nets routed afresh (build/nara_occ_eco/eco_reroute_pins.txt): the pins of flow/nara_occ_eco/reroute_pins.txt,
# then those that the ECO rounds listed in this build folder (build/nara_occ_eco/eco_rounds_pins.txt)
ECO_REROUTE_SEED := flow/nara_occ_eco/reroute_pins.txt
ECO_ROUTE_STAGE = awk '!/^\#/ && NF && !seen[$$0]++' $(ECO_REROUTE_SEED) build/nara_occ_eco/eco_rounds_pins.txt \
	    >build/nara_occ_eco/eco_reroute_pins.txt && \
	$(RUN) nara_occ_eco route build/nara_occ_eco/5_route.odb build/nara_occ/5_2_eco.odb build/nara_occ/scan_chains.tsv \
	    build/nara_occ_eco/eco_patch.edits build/nara_occ_eco/eco_reroute_pins.txt flow/nara_occ_eco/patch.tcl flow/route_layers.tcl $(ECO_FLOW) \
	    scripts/eco/route.sh $(COMMON) $(ECO_VIEWS) \
	    -- env ECO_START=build/nara_occ/5_2_eco.odb OPENROAD="$(OPENROAD)" scripts/eco/route.sh
nara_occ_eco-route: nara_occ_eco-compare nara_occ-eco FORCE
	@touch build/nara_occ_eco/eco_rounds_pins.txt
	$(ECO_ROUTE_STAGE)

# The release's rounds for timing, slew and hold, then its finishing step
# When the rounds stop on a pin that scripts/eco/rounds.sh then lists, the change is routed again with that
# pin's net routed afresh and the rounds run again, up to ECO_REROUTE_TRIES times in all; a stop that lists no
# new pin fails the stage.
ECO_REROUTE_TRIES ?= 3
eco_rounds_nara_occ_eco := $(eco_rounds_nara_occ)
ECO_ROUNDS_STAGE = $(RUN) nara_occ_eco eco build/nara_occ_eco/5_2_eco.odb build/nara_occ_eco/5_route.odb flow/eco.tcl flow/eco_apply.tcl \
	    flow/eco_report.tcl flow/common/eco_report.tcl flow/nara_occ/eco.tcl flow/route_layers.tcl \
	    scripts/flow/hold_classes.tcl $(ECO_FLOW) $(BACKEND_COMMON) $(ECO_VIEWS) \
	    scripts/eco/rounds.sh -- env OPENROAD="$(OPENROAD)" scripts/eco/rounds.sh $(eco_rounds_nara_occ_eco)
nara_occ_eco-eco: nara_occ_eco-route FORCE
	@for try in $$(seq 1 $(ECO_REROUTE_TRIES)); do \
	    listed=$$(wc -l <build/nara_occ_eco/eco_rounds_pins.txt); \
	    if $(ECO_ROUNDS_STAGE); then exit 0; fi; \
	    if [ "$$(wc -l <build/nara_occ_eco/eco_rounds_pins.txt)" -eq "$$listed" ]; then exit 1; fi; \
	    if [ $$try -eq $(ECO_REROUTE_TRIES) ]; then \
	        echo "nara_occ_eco eco: the rounds stopped $$try times, each on a pin newly listed; giving up" >&2; exit 1; \
	    fi; \
	    echo "nara_occ_eco eco: the rounds listed $$(tail -n 1 build/nara_occ_eco/eco_rounds_pins.txt); routing the change again"; \
	    $(ECO_ROUTE_STAGE) || exit 1; \
	done; exit 1

nara_occ_eco-finish: nara_occ_eco-eco occ_tile-finish FORCE
	$(RUN) nara_occ_eco finish build/nara_occ_eco/6_final.gds build/nara_occ_eco/5_2_eco.odb flow/finish.tcl \
	    $(ECO_FLOW) $(BACKEND_COMMON) $(ECO_VIEWS) $(gds_nara_occ) -- $(OPENROAD) flow/finish.tcl

# Picture of the change's cells beside the units that it touches
.PHONY: nara_occ_eco-picture
nara_occ_eco-picture:
	LEVEL=nara_occ_eco PICTURE_STAGE=4_eco_place $(OPENROAD) flow/nara_occ_eco/picture.tcl
	klayout -zz -r scripts/eco/cells_png.py -rd cells=build/nara_occ_eco/reports/eco_cells.tsv \
	    -rd out=build/nara_occ_eco/reports/eco_cells.png
