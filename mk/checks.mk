# Project checks beyond the sign-off command

.PHONY: check-xprop check-scan-occ_tile check-scan-nara_occ check-vt check-clock-tree check-flat-timing \
    check-evict-binds-nara_occ check-evict-binds-nara_occ_eco

# Four-state reset simulation of the RTL, optionally with XPROP_PATCH applied to a copy
check-xprop:
	scripts/checks/xprop.sh $(XPROP_PATCH)

# Scan shift through every chain of a level at SCAN_STAGE, optionally with SCAN_EDIT sourced on the database
SCAN_STAGE ?= 3_place
check-scan-occ_tile check-scan-nara_occ: check-scan-%:
	SCAN_STAGE=$(SCAN_STAGE) scripts/checks/scan.sh $* $(SCAN_EDIT)

# SLVT share of LEVEL at STAGE (database, else netlist), or of the netlist VT_INPUT with top LEVEL
check-vt:
	@test -n "$(LEVEL)" -a -n "$(STAGE)$(VT_INPUT)" || { echo "check-vt: give LEVEL and STAGE"; echo "VT FAIL"; exit 1; }
	LEVEL=$(LEVEL) STAGE=$(STAGE) INPUT=$(VT_INPUT) $(OPENROAD) scripts/checks/vt_share.tcl

# Insertion delay and skew from the clk pin through both levels, limits in ps
CLOCK_MAX_PS ?= 595
CLOCK_SKEW_PS ?= 100
check-clock-tree:
	scripts/checks/clock_tree.sh $(CLOCK_MAX_PS) $(CLOCK_SKEW_PS)

# Flat timing of the routed top with every tile copy, setup at SS and hold at FF in both modes; FLAT_EXTRA
# names a Tcl file sourced after the constraints
check-flat-timing:
	EXTRA=$(FLAT_EXTRA) scripts/checks/flat_timing.sh

# Every bench run with the bound checkers of the eviction path and the fill reads, on the sources of a level's
# design file, optionally with EVICT_PATCH applied to a copy of the RTL
check-evict-binds-nara_occ check-evict-binds-nara_occ_eco: check-evict-binds-%:
	scripts/checks/evict_binds.sh $* $(EVICT_PATCH)

check-evict-binds-nara_occ_eco: nara_occ_eco-source
