# Project checks beyond the sign-off command

.PHONY: check-xprop check-scan-occ_tile check-scan-nara_occ check-scan-nara_occ_eco check-vt check-clock-tree \
    check-flat-timing check-shift-enable-hold check-evict-binds check-evict-binds-nara_occ check-evict-binds-nara_occ_eco

# The top checks judge the released top unless TOP_LEVEL names another, such as release 1.2's nara_occ_eco.
# Each level keeps its results in its own folder under build/checks.
TOP_LEVEL ?= nara_occ

# Four-state reset simulation of the level's RTL, optionally with XPROP_PATCH applied to a copy
check-xprop: $(if $(filter nara_occ_eco,$(TOP_LEVEL)),nara_occ_eco-source)
	TOP_LEVEL=$(TOP_LEVEL) scripts/checks/xprop.sh $(XPROP_PATCH)

# Scan shift through every chain of a level at SCAN_STAGE, optionally with SCAN_EDIT sourced on the database
SCAN_STAGE ?= 3_place
check-scan-occ_tile check-scan-nara_occ check-scan-nara_occ_eco: check-scan-%:
	SCAN_STAGE=$(SCAN_STAGE) scripts/checks/scan.sh $* $(SCAN_EDIT)

# SLVT share of LEVEL at STAGE (database, else netlist), or of the netlist VT_INPUT with top LEVEL
check-vt:
	@test -n "$(LEVEL)" -a -n "$(STAGE)$(VT_INPUT)" || { echo "check-vt: give LEVEL and STAGE"; echo "VT FAIL"; exit 1; }
	LEVEL=$(LEVEL) STAGE=$(STAGE) INPUT=$(VT_INPUT) \
	    MODULE=$$(test ! -f designs/$(LEVEL).json || python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' designs/$(LEVEL).json) \
	    $(OPENROAD) scripts/checks/vt_share.tcl

# Insertion delay and skew from the clk pin through both levels, limits in ps, on each level's database with a
# clock tree, or on TOP_DATABASE and TILE_DATABASE
CLOCK_MAX_PS ?= 595
CLOCK_SKEW_PS ?= 100
check-clock-tree:
	TOP_LEVEL=$(TOP_LEVEL) TOP_DATABASE=$(TOP_DATABASE) TILE_DATABASE=$(TILE_DATABASE) \
	    scripts/checks/clock_tree.sh $(CLOCK_MAX_PS) $(CLOCK_SKEW_PS)

# Flat timing of the routed top with every tile copy, setup at SS and hold at FF in both modes; FLAT_EXTRA
# names a Tcl file sourced after the constraints
check-flat-timing:
	TOP_LEVEL=$(TOP_LEVEL) EXTRA=$(FLAT_EXTRA) scripts/checks/flat_timing.sh

# Hold from scan_en at every ring_clk scan flop and clock gate in the shift mode, flat through both levels;
# SHIFT_SDC names other shift constraints
check-shift-enable-hold:
	TOP_LEVEL=$(TOP_LEVEL) SHIFT_SDC=$(SHIFT_SDC) scripts/checks/shift_enable_hold.sh

# Every bench run with the bound checkers of the eviction path and the fill reads, on the sources of a level's
# design file, optionally with EVICT_PATCH applied to a copy of the RTL
check-evict-binds: check-evict-binds-$(TOP_LEVEL)

check-evict-binds-nara_occ check-evict-binds-nara_occ_eco: check-evict-binds-%:
	scripts/checks/evict_binds.sh $* $(EVICT_PATCH)

check-evict-binds-nara_occ_eco: nara_occ_eco-source

# Clock arrivals of release 1.2's top against release 1.1's, from two runs of the clock tree check, within
# CLOCK_RANGE_PS ("EARLIEST LATEST") where given, else within the released top's own range
CLOCK_RANGE_PS ?=
check-clock-range:
	python3 scripts/checks/clock_range.py $(CLOCK_RANGE_RELEASED) $(CLOCK_RANGE_CHANGED) $(if $(CLOCK_RANGE_PS),--range $(CLOCK_RANGE_PS))
