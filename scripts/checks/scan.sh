#!/bin/sh
# Scan shift simulation of a placed level

set -u
level=${1:?usage: scan.sh LEVEL [EDIT.tcl]}
edit=${2:-}
database=build/$level/${SCAN_STAGE:-3_place}.odb
work=build/checks/scan/$level
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
    echo "scan: $*"
    echo "SCAN $level FAIL"
    exit 1
}

for tool in openroad yosys iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "missing $database"
[ -z "$edit" ] || [ -f "$edit" ] || fail "missing $edit"

# Take the netlist's module and its clocks from the level's design file
design=designs/$level.json
module=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $design) \
    || fail "cannot read the top module of $design"
clocks=$(python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $design) \
    || fail "cannot read the clocks of $design"

# Write the netlist, the stand-in models and the chain table, and trace the tiles' scan ports.
# An edit script, when given, changes the database in memory first, to show the check failing.
rm -rf $work
mkdir -p $work
echo "scan: reading $database"
LEVEL=$level MODULE=$module DATABASE=$database WORK=$work EDIT=$edit \
    timeout 300 openroad -no_init -exit -threads 4 scripts/checks/scan_netlist.tcl > $work/netlist.log 2>&1
status=$?
grep "^scan:" $work/netlist.log
[ $status -eq 0 ] || { grep -v "^scan:" $work/netlist.log | tail -5; fail "netlist step failed, see $work/netlist.log"; }

# Model the library cells from their Liberty functions
libraries=""
for vt in LVT RVT SLVT; do
    for family in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                  SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        file=$platform/lib/NLDM/asap7sc7p5t_$family
        [ -f $file ] || fail "missing $file"
        libraries="$libraries read_liberty -ignore_miss_func $file;"
    done
done
echo "scan: modelling $(wc -l < $work/cells.txt) library cells from Liberty"
yosys -q -l $work/cells.log -p "$libraries select $(echo $(cat $work/cells.txt)); write_verilog -selected -noattr $work/cells.v" \
    > /dev/null 2>&1 || { tail -5 $work/cells.log; fail "cell models failed, see $work/cells.log"; }
for cell in $(cat $work/cells.txt); do
    grep -q "^module $cell(" $work/cells.v || fail "no model for $cell"
done

# Take the macros' simulation models
macro_models=""
for macro in $(cat $work/macros.txt); do
    [ -f sim/$macro.v ] || fail "no model sim/$macro.v"
    macro_models="$macro_models sim/$macro.v"
done

# Compile
ring=""
case " $clocks " in
    *" ring_clk "*) ring="-DRING_CLOCK" ;;
esac
echo "scan: compiling the netlist with iverilog"
iverilog -g2012 -s scan_tb -DDUT=$module $ring -I $work -o $work/scan.vvp scripts/checks/scan_tb.sv \
    $work/netlist.v $work/cells.v $work/extra_cells.v $macro_models > $work/compile.log 2>&1 \
    || { grep -v "warning" $work/compile.log | head -20; fail "compile failed, see $work/compile.log"; }

# Shift
echo "scan: shifting"
timeout 900 vvp -n $work/scan.vvp > $work/sim.log 2>&1
status=$?
grep -v "finish called" $work/sim.log | head -60
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -qx "bench PASS" $work/sim.log || fail "no pass line in $work/sim.log"
grep -q "ERROR\|FAIL" $work/sim.log && fail "see $work/sim.log"
echo "SCAN $level PASS"
