# Nara-OCC implementation

export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 4

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
RUN := scripts/flow/run_stage.sh
COMMON := flow/common/platform.tcl flow/common/open.tcl

TILE_VIEWS := build/occ_tile/occ_tile.lef build/occ_tile/occ_tile_SS.lib
views_occ_tile :=
views_nara_occ := $(TILE_VIEWS)

.PHONY: FORCE all place ci-flow check-floorplan occ_tile-register-check nara_occ-power-sources
FORCE:

all: place

place: occ_tile-detail_place nara_occ-detail_place

# Synthesis
# Synthesis reads only the design file's list of sources, so the stage hashes that list and not the whole file.
%-synth: FORCE
	$(RUN) $* synth build/$*/1_synth.v flow/synth.tcl flow/common/platform.tcl flow/$*/config.tcl \
	    scripts/flow/design_files.py $$(python3 scripts/flow/design_files.py --synth $*) \
	    -- $(YOSYS) -c flow/synth.tcl

# Scan flops
%-scan: %-synth FORCE
	$(RUN) $* scan build/$*/2_1_scan.odb build/$*/1_synth.v flow/scan.tcl $(COMMON) flow/$*/config.tcl \
	    $(views_$*) -- $(OPENROAD) flow/scan.tcl

# Floorplan, power grid and pins
%-floorplan: %-scan FORCE
	$(RUN) $* floorplan build/$*/2_2_die.odb build/$*/2_1_scan.odb flow/floorplan.tcl flow/$*/floorplan.tcl \
	    $(COMMON) flow/$*/config.tcl $(views_$*) -- $(OPENROAD) flow/floorplan.tcl

%-pdn: %-floorplan FORCE
	$(RUN) $* pdn build/$*/2_3_pdn.odb build/$*/2_2_die.odb flow/pdn.tcl flow/$*/pdn.tcl \
	    $(COMMON) flow/$*/config.tcl $(views_$*) -- $(OPENROAD) flow/pdn.tcl

%-pins: %-pdn FORCE
	$(RUN) $* pins build/$*/2_floorplan.odb build/$*/2_3_pdn.odb flow/pins.tcl flow/$*/pins.tcl \
	    $(COMMON) flow/$*/config.tcl $(views_$*) -- $(OPENROAD) flow/pins.tcl

# Placement
%-global_place: %-pins FORCE
	$(RUN) $* global_place build/$*/3_1_global_place.odb build/$*/2_floorplan.odb flow/global_place.tcl \
	    flow/scan_stitch.tcl $(wildcard flow/$*/register_columns.tcl) constraints/$*.func.sdc \
	    $(COMMON) flow/$*/config.tcl $(views_$*) -- $(OPENROAD) flow/global_place.tcl

%-repair_design: %-global_place FORCE
	$(RUN) $* repair_design build/$*/3_2_repair_design.odb build/$*/3_1_global_place.odb \
	    flow/repair_design.tcl constraints/$*.func.sdc $(COMMON) flow/$*/config.tcl $(views_$*) \
	    -- $(OPENROAD) flow/repair_design.tcl

%-detail_place: %-repair_design FORCE
	$(RUN) $* detail_place build/$*/3_place.odb build/$*/3_2_repair_design.odb flow/detail_place.tcl \
	    flow/common/legalize.tcl constraints/$*.func.sdc $(COMMON) flow/$*/config.tcl $(views_$*) -- $(OPENROAD) flow/detail_place.tcl

# Tile views for the top, one session for each corner
occ_tile-abstract: occ_tile-detail_place FORCE
	$(RUN) occ_tile abstract build/occ_tile/occ_tile_FF.lib build/occ_tile/3_place.odb flow/occ_tile/abstract.tcl \
	    constraints/occ_tile.func.sdc $(COMMON) flow/occ_tile/config.tcl \
	    -- sh -c 'for corner in SS TT FF; do CORNER=$$corner $(OPENROAD) flow/occ_tile/abstract.tcl || exit 1; done'

# The top is built on the routed tile's views; continuous integration, which stops at placement, takes the
# placed tile's abstract instead (TILE_VIEW_STAGE=abstract). Both write the same files, whose content the top's
# stages hash.
TILE_VIEW_STAGE ?= views
nara_occ-scan: occ_tile-$(TILE_VIEW_STAGE)

# Checks
occ_tile-register-check: occ_tile-detail_place
	LEVEL=occ_tile $(OPENROAD) flow/occ_tile/check_register_columns.tcl

ci-flow: occ_tile-global_place
	LEVEL=occ_tile STAGE=3_1_global_place $(OPENROAD) scripts/flow/ci_checks.tcl

check-floorplan:
	LEVEL=occ_tile STAGE=3_place $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=nara_occ STAGE=3_place $(OPENROAD) scripts/check_floorplan.tcl

# Bump points for the top's drop analysis, written to the committed signoff/nara_occ.power.toml
nara_occ-power-sources: nara_occ-pins
	LEVEL=nara_occ $(OPENROAD) scripts/flow/power_sources.tcl

# Every level to GDS, the sign-off command on each and the project's own checks on the routed databases, side
# by side as far as the machine's cores and free memory allow
.PHONY: signoff
signoff:
	scripts/signoff_all.py

# Continuous integration
.PHONY: ci model-check early-occ_tile early-nara_occ ci-floorplan

ci:
	scripts/ci_steps.sh

model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# The same on release 1.2's patched model and cases
.PHONY: model-check-nara_occ_eco check-xprop-nara_occ_eco
model-check-nara_occ_eco: nara_occ_eco-source
	cd build/nara_occ_eco/src && python3 model/test_model.py && python3 model/gen_cases.py --check

check-xprop-nara_occ_eco:
	$(MAKE) --no-print-directory check-xprop TOP_LEVEL=nara_occ_eco

function-%: FORCE
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/ci/function_$*

early-occ_tile: occ_tile-global_place FORCE
	signoff run signoff/occ_tile.toml --early build/occ_tile/3_1_global_place.odb --out build/ci/early_occ_tile

early-nara_occ: nara_occ-detail_place FORCE
	signoff run signoff/nara_occ.toml --early build/nara_occ/3_place.odb --out build/ci/early_nara_occ

ci-floorplan: occ_tile-detail_place nara_occ-detail_place FORCE
	LEVEL=occ_tile STAGE=3_place $(OPENROAD) scripts/check_floorplan.tcl
	LEVEL=nara_occ STAGE=3_place $(OPENROAD) scripts/check_floorplan.tcl

include mk/backend.mk
include mk/checks.mk
include mk/handoff.mk
include mk/eco.mk
