#!/bin/sh
# Hand-off views against the routed layout, flat timing and release 1.1's abstract

set -u
level=${HANDOFF_LEVEL:-nara_occ}
views=${HANDOFF_DIR:-build/handoff}
def=${HANDOFF_DEF:-build/$level/6_final.def}
release=build/nara_occ/6_final.odb
edit=${HANDOFF_EDIT:-}
tolerance=${HANDOFF_TOLERANCE_PS:-10}
corners=${HANDOFF_CORNERS:-SS FF}
work=build/checks/handoff
python=${PYTHON_EXE:-python3}
openroad=${OPENROAD:-openroad -no_init -exit}

fail() {
    echo "handoff: $*"
    echo "HANDOFF FAIL"
    exit 1
}

command -v sta >/dev/null || fail "sta not found"
command -v ${openroad%% *} >/dev/null || fail "${openroad%% *} not found"
$python -c "import klayout.db" 2>/dev/null || fail "$python has no klayout module"
for file in "$def" $release build/occ_tile/occ_tile.lef; do
    [ -f "$file" ] || fail "missing $file"
done
[ -z "$edit" ] || [ -f "$edit" ] || fail "missing $edit"
for file in nara_occ.gds nara_occ.lef nara_occ.v occ_tile.v MANIFEST; do
    [ -f $views/$file ] || fail "missing $views/$file"
done
head -n 1 $views/MANIFEST | grep -q "from build/$level/6_final.odb\$" \
    || fail "$views/MANIFEST does not name build/$level/6_final.odb: $(head -n 1 $views/MANIFEST)"
for corner in $corners; do
    for file in nara_occ_$corner.lib nara_occ_shift_$corner.lib nara_occ.func.$corner.sdc nara_occ.shift.$corner.sdc \
                nara_occ_$corner.spef occ_tile_$corner.spef; do
        [ -f $views/$file ] || fail "missing $views/$file"
    done
done

# Link the views into the work folder, where an edit may replace one by a broken copy
rm -rf $work
mkdir -p $work/views
for file in $views/*; do
    ln -s "$(cd "$(dirname "$file")" && pwd)/$(basename "$file")" $work/views/
done
if [ -n "$edit" ]; then
    echo "handoff: note: $edit changes a copy of the views"
    $python $edit $work/views || fail "the edit $edit did not apply"
fi
failures=0

# Outline, pins, obstructions, GDS cells and labels, and the pins of netlist and Liberty
$python scripts/checks/handoff_views.py $work/views $def $work > $work/views.log 2>&1
status=$?
cat $work/views.log
[ $status -eq 0 ] || failures=$((failures + 1))
[ -f $work/boundary.v ] || fail "no wrapper was written for the timing views"

# Link both netlists with the kit's cells alone, which must leave only the SRAMs unresolved
VIEWS=$work/views timeout 600 sta -no_init -exit scripts/checks/handoff_netlist.tcl > $work/netlist.log 2>&1
status=$?
grep "^handoff:" $work/netlist.log
grep -q "^HANDOFF NETLIST PASS" $work/netlist.log && [ $status -eq 0 ] || failures=$((failures + 1))

# Write release 1.1's abstract from its own database, which every later level's must equal
# The writer puts no date or tool version in the file, so the two are compared byte for byte.
echo "handoff: release 1.1's abstract from $release"
LEVEL=nara_occ DATABASE=$release LEF_FILE=$work/release.lef timeout 600 $openroad flow/nara_occ/handoff_lef.tcl \
    > $work/release_lef.log 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f $work/release.lef ]; then
    echo "handoff: FAIL release 1.1's abstract was not written (status $status), see $work/release_lef.log"
    failures=$((failures + 1))
elif cmp -s $work/release.lef $work/views/nara_occ.lef; then
    echo "handoff: pass the abstract of build/$level equals release 1.1's, byte for byte"
else
    echo "handoff: FAIL the abstract of build/$level differs from release 1.1's ($work/release.lef):"
    diff $work/release.lef $work/views/nara_occ.lef | head -n 8 | sed 's/^/handoff:     /'
    failures=$((failures + 1))
fi

# Port slacks of each view and of the flat top, in each mode at each corner
sessions=""
for mode in func shift; do
    for corner in $corners; do
        for kind in model flat; do
            log=$work/$kind.$mode.$corner.log
            WORK=$work VIEWS=$work/views KIND=$kind MODE=$mode CORNER=$corner \
                timeout 900 sta -threads ${THREADS:-2} -no_init -exit scripts/checks/handoff_timing.tcl > $log 2>&1
            status=$?
            grep "^handoff:" $log
            if [ $status -ne 0 ] || ! grep -qx "HANDOFF TIMING DONE" $log; then
                echo "handoff: $kind $mode $corner did not finish (status $status), see $log"
                failures=$((failures + 1))
            fi
        done
        sessions="$sessions $mode.$corner"
    done
done
$python scripts/checks/handoff_compare.py $work $tolerance $sessions || failures=$((failures + 1))

[ $failures -eq 0 ] || fail "$failures parts failed, logs in $work"
echo "HANDOFF PASS"
