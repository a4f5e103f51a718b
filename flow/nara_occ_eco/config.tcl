# Release 1.2 top settings

source flow/nara_occ/config.tcl

# Take the top's steps in OpenROAD sessions
# The release's stage scripts read the tile views, the top's constraints and its tree and ECO settings by the
# level's name. The change's files stay in build/nara_occ_eco, which each script has set by now. Synthesis
# keeps the level's own name, so that it reads the patched sources.
if {[namespace exists ::ord]} {
    set level nara_occ
}
