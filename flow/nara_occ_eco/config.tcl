# Release 1.2 top settings

source flow/nara_occ/config.tcl
