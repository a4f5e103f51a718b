#!/bin/bash
# Hand-off views of the top
set -euo pipefail
run_name=${1:?usage: handoff.sh RUN_NAME}
level=${HANDOFF_LEVEL:-nara_occ}
out=build/handoff
tile=build/occ_tile
top=build/$level
openroad=${OPENROAD:-openroad -no_init -exit}
sta="sta -threads ${THREADS:-4} -no_init -exit"

rm -rf $out
mkdir -p $out

# Write the abstract
# Every level keeps the design name nara_occ, which the views carry.
echo "handoff: abstract of $top/6_final.odb"
LEVEL=nara_occ DATABASE=$top/6_final.odb LEF_FILE=$out/nara_occ.lef $openroad flow/nara_occ/handoff_lef.tcl

# Write the boundary constraints, then the timing model from flat timing
# Each corner gets sessions of its own, because a session with several corners loaded gives a fast view slow
# delays.
for mode in func shift; do
    for corner in SS TT FF; do
        echo "handoff: $mode $corner constraints"
        LEVEL=nara_occ HANDOFF_LEVEL=$level MODE=$mode CORNER=$corner RUN_NAME=$run_name \
            $openroad flow/nara_occ/handoff.tcl
        echo "handoff: $mode $corner timing view"
        HANDOFF_LEVEL=$level MODE=$mode CORNER=$corner $sta flow/nara_occ/handoff_model.tcl
    done
done

# Copy the layout, netlists and parasitics
# Extraction has the platform's single rules set, so every corner takes the same parasitics.
echo "handoff: layout, netlists and parasitics"
cp $top/6_final.gds $out/nara_occ.gds
cp $top/6_final.v $out/nara_occ.v
cp $tile/6_final.v $out/occ_tile.v
for corner in SS TT FF; do
    cp $top/6_final.spef $out/nara_occ_$corner.spef
    cp $tile/6_final.spef $out/occ_tile_$corner.spef
done

# List the views and the cells that the integrator must supply
{
    echo "Nara-OCC hand-off views of run $run_name, written by make handoff from $top/6_final.odb"
    echo
    echo "Cells without layout in this GDS, to be supplied by the integrator (ASAP7 platform LEF and typical Liberty):"
    for master in fakeram_256x64 fakeregfile_128x64; do
        printf '  %-20s %d instances\n' $master "$(grep -c "^ *$master " $out/nara_occ.v)"
    done
    echo
    echo "Files:"
    (cd $out && sha256sum $(ls | grep -v '^MANIFEST$'))
} > $out/MANIFEST
echo "handoff: wrote $(ls $out | wc -l) files to $out"
