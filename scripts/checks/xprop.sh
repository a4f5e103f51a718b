#!/bin/sh
# Four-state reset simulation

set -u
top_level=${TOP_LEVEL:-nara_occ}
design=designs/$top_level.json
work=build/checks/xprop/$top_level
patch=${1:-}
verdict=XPROP
[ $top_level = nara_occ ] || verdict="XPROP $top_level"

fail() {
    echo "xprop: $*"
    echo "$verdict FAIL"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool not found"
done

# List the RTL and the simulation models of the level's source folder
rm -rf $work
mkdir -p $work
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $design) \
    || fail "cannot read the file list of $design"
first=${files%% *}
case "$first" in
    rtl/*) root="" ;;
    */rtl/*) root=${first%/rtl/*}/ ;;
    *) fail "cannot find the source folder of $first, which is not in a folder rtl" ;;
esac
models="${root}sim/fakeregfile_128x64.v ${root}sim/fakeram_256x64.v ${root}sim/ICGx1_ASAP7_75t_L.v"
for file in $files $models scripts/checks/xprop_tb.sv; do
    [ -f $file ] || fail "missing $file"
done

# Apply a patch to a copy of the RTL, to show the check failing
if [ -n "$patch" ]; then
    [ -f "$patch" ] || fail "missing $patch"
    mkdir -p $work/rtl
    cp $files $work/rtl/
    (cd $work && patch -p1 --quiet) < "$patch" || fail "cannot apply $patch"
    files=$(for file in $files; do echo $work/rtl/$(basename $file); done)
    echo "xprop: RTL patched with $patch"
fi

# Compile
echo "xprop: compiling $(echo $files | wc -w) RTL files of $design with iverilog -g2012"
iverilog -g2012 -gsupported-assertions -s xprop_tb -o $work/xprop.vvp scripts/checks/xprop_tb.sv $files $models \
    > $work/compile.log 2>&1 || { tail -20 $work/compile.log; fail "compile failed, see $work/compile.log"; }

# Simulate
echo "xprop: simulating"
timeout 300 vvp -n $work/xprop.vvp > $work/sim.log 2>&1
status=$?
grep -v "finish called" $work/sim.log | head -40
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -qx "bench PASS" $work/sim.log || fail "no pass line in $work/sim.log"
grep -q "ERROR\|FAIL" $work/sim.log && fail "see $work/sim.log"
echo "$verdict PASS"
