#!/usr/bin/env bash
# Bench runs with the bound eviction checkers

set -u
level=${1:?usage: evict_binds.sh LEVEL [PATCH]}
patch=${2:-}
design=designs/$level.json
work=build/checks/evict_binds/$level
jobs=${EVICT_JOBS:-3}

fail() {
    echo "evict_binds: $*"
    echo "EVICT_BINDS $level FAIL"
    exit 1
}

for tool in verilator python3 timeout; do
    command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$design" ] || fail "missing $design"

# Read the sources, the bench and its runs from the design file
rm -rf "$work"
mkdir -p "$work"
python3 - "$design" "$work" <<'EOF' || fail "cannot read the bench of $design"
import json
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
if len(bench["files"]) != 1 or len(bench["data"]) != 1 or not bench["plusargs"]:
    sys.exit("expected one bench file, one data folder and at least one run")
with open(sys.argv[2] + "/design.txt", "w") as out:
    out.write("files " + " ".join(design["files"]) + "\n")
    out.write("top %s\nbench %s\ndata %s\n" % (bench["top"], bench["files"][0], bench["data"][0]))
    out.write("seconds %d\ntimescale %s\n" % (bench["seconds"], bench["timescale"]))
with open(sys.argv[2] + "/runs.txt", "w") as out:
    out.write("\n".join(bench["plusargs"]) + "\n")
EOF
field() {
    sed -n "s/^$1 //p" "$work/design.txt"
}
files=$(field files)
top=$(field top)
bench=$(field bench)
data=$(field data)
seconds=$(field seconds)
timescale=$(field timescale)

# Take the checkers and models from the bench's own source folder, so that release 1.2 runs its patched copy
case "$bench" in
    tb/*) root="" ;;
    */tb/*) root=${bench%/tb/*}/ ;;
    *) fail "cannot find the source folder of $bench, which is not in a folder tb" ;;
esac
checkers=${root}tb/occ_evict_check.sv
models="${root}sim/fakeregfile_128x64.v ${root}sim/fakeram_256x64.v ${root}sim/ICGx1_ASAP7_75t_L.v"
for file in $files $bench $checkers $models; do
    [ -f "$file" ] || fail "missing $file"
done
if cmp -s "$checkers" tb/occ_evict_check.sv; then
    echo "evict_binds: checkers $checkers, as released"
else
    echo "evict_binds: checkers $checkers, changed from tb/occ_evict_check.sv"
fi

# Run from the project's root, as the sign-off command does: the released bench reads tests/cases there, and
# release 1.2's patched bench reads its own copy, build/nara_occ_eco/src/tests/cases
case "$data" in
    tests/cases|build/nara_occ_eco/src/tests/cases) run_folder=. ;;
    *) fail "cannot run the bench from $data, whose place the bench does not know" ;;
esac
[ -d "$data" ] || fail "missing $data"

# Apply a patch to a copy of the RTL, to show the check failing
if [ -n "$patch" ]; then
    [ -f "$patch" ] || fail "missing $patch"
    mkdir -p "$work/rtl"
    cp $files "$work/rtl/"
    (cd "$work" && patch -p1 --quiet) < "$patch" || fail "cannot apply $patch"
    files=$(for file in $files; do echo "$work/rtl/$(basename "$file")"; done)
    echo "evict_binds: RTL patched with $patch"
fi
sources="$bench $checkers $files $models"

# Count the bound checkers in the elaborated hierarchy
# A bind whose target module is missing elaborates silently in Verilator, so the instances are counted.
echo "evict_binds: elaborating $top with $(echo $files | wc -w) RTL files and $checkers"
timeout 300 verilator --json-only --timing --assert --timescale "$timescale" --top-module "$top" -Wno-fatal \
    --Mdir "$work/json" $sources > "$work/elaborate.log" 2>&1 \
    || { grep "%Error" "$work/elaborate.log" | head -20; fail "elaboration failed, see $work/elaborate.log"; }
python3 - "$work/json/V$top.tree.json" "$top" <<'EOF' || fail "the checkers are not bound as expected"
import collections
import json
import sys

tree = json.load(open(sys.argv[1]))
modules = {module["addr"]: module for module in tree["modulesp"]}


def find_cells(node, found):
    if isinstance(node, dict):
        if node.get("type") == "CELL":
            found.append(node)
            return
        for key, value in node.items():
            if key != "modp":
                find_cells(value, found)
    elif isinstance(node, list):
        for item in node:
            find_cells(item, found)


children = {}
for address, module in modules.items():
    children[address] = []
    find_cells(module.get("stmtsp", []), children[address])

counts = collections.Counter()
pending = [address for address, module in modules.items() if module["name"] == sys.argv[2]]
while pending:
    for cell in children[pending.pop()]:
        counts[modules[cell["modp"]]["name"]] += 1
        pending.append(cell["modp"])

expected = {"occ_evict_check": counts["occ_evict_xbar"], "occ_fill_read_check": counts["occ_build_bank"],
            "occ_fill_reset_note": counts["occ_hole_fill"]}
targets = {"occ_evict_xbar": 1, "occ_build_bank": 8, "occ_hole_fill": 1}
status = 0
for target, number in targets.items():
    if counts[target] != number:
        print("evict_binds: %d instances of %s, %d expected" % (counts[target], target, number))
        status = 1
for checker, number in expected.items():
    print("evict_binds: %d instances of %s" % (counts[checker], checker))
    if counts[checker] != number:
        status = 1
sys.exit(status)
EOF

# Compile
echo "evict_binds: compiling with verilator --binary --timing --assert, $jobs build jobs"
timeout 900 verilator --binary --timing --assert --timescale "$timescale" --top-module "$top" -Wno-fatal \
    -j "$jobs" --build-jobs "$jobs" --Mdir "$work/obj" $sources > "$work/compile.log" 2>&1 \
    || { grep "%Error" "$work/compile.log" | head -20; fail "compile failed, see $work/compile.log"; }
binary=$(cd "$work/obj" && pwd)/V$top
[ -x "$binary" ] || fail "no simulator binary $binary"
warnings=$(grep -o "^%Warning-[A-Z0-9_]*" "$work/compile.log" | sort | uniq -c | awk '{printf " %s %s", $1, substr($2, 10)}')
[ -z "$warnings" ] || echo "evict_binds: compile warnings:$warnings"

# Run the bench runs in parallel, each within the design file's budget of processor time, so that other work
# on the machine cannot make a run fail; a run that waits without using the processor stops at fifteen times
# the budget in wall-clock time. EVICT_CPU_SECONDS gives another budget of processor time, to see the limit work.
# The error limit is raised so that every checker message is listed, not only the first.
cpu_seconds=${EVICT_CPU_SECONDS:-$seconds}
wall_seconds=$((seconds * 15))
run_one() {
    local number=$1
    local arguments=$2
    local log=$work/run$number.log
    local start=$SECONDS
    (cd "$run_folder" && ulimit -t "$cpu_seconds" && \
        timeout "$wall_seconds" "$binary" $arguments +verilator+error+limit+1000000) > "$log" 2>&1
    echo $? > "$work/run$number.status"
    echo $((SECONDS - start)) > "$work/run$number.seconds"
}
runs=$(wc -l < "$work/runs.txt")
echo "evict_binds: $runs bench runs from $run_folder, $cpu_seconds s of processor time each at most" \
    "(the design file's budget is $seconds s; $wall_seconds s of wall-clock time), $jobs at a time"
number=0
while IFS= read -r arguments; do
    number=$((number + 1))
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_one $number "$arguments" &
done < "$work/runs.txt"
wait

# Judge each run
failed=0
fired=0
number=0
while IFS= read -r arguments; do
    number=$((number + 1))
    log=$work/run$number.log
    status=$(cat "$work/run$number.status" 2>/dev/null || echo none)
    checker_errors=$(grep -c "evict check:\|fill read check:" "$log")
    other_errors=$(grep "%Error" "$log" | grep -vc "evict check:\|fill read check:")
    problems=""
    [ "$status" = 0 ] || problems="$problems, exit status $status"
    case "$status" in
        124) problems="$problems (over $wall_seconds s of wall-clock time)" ;;
        137|152) problems="$problems (over $cpu_seconds s of processor time)" ;;
    esac
    grep -qx "BENCH PASS" "$log" || problems="$problems, no BENCH PASS"
    [ "$checker_errors" -eq 0 ] || problems="$problems, $checker_errors checker messages"
    [ "$other_errors" -eq 0 ] || problems="$problems, $other_errors other errors"
    grep -q "^evict totals:" "$log" || problems="$problems, no evict totals"
    grep -q "^fill totals:" "$log" || problems="$problems, no fill totals"
    if [ -z "$problems" ]; then
        echo "evict_binds: $arguments PASS in $(cat "$work/run$number.seconds") s"
    else
        echo "evict_binds: $arguments FAIL${problems#,}, see $log"
        failed=$((failed + 1))
    fi
    [ "$checker_errors" -eq 0 ] || fired=$((fired + 1))
    grep "^evict totals:\|^fill totals:" "$log" | sed 's/^/evict_binds:   /'
    grep "evict check:\|fill read check:" "$log" | sed 's/.*Assertion failed in [^ ]*: //; s/^/evict_binds:   /' | head -3
done < "$work/runs.txt"

[ $fired -eq 0 ] || echo "evict_binds: the checkers fired in $fired of $runs runs"
[ $failed -eq 0 ] || fail "$failed of $runs runs failed, logs in $work"
echo "evict_binds: $runs of $runs runs passed with every checker silent"
echo "EVICT_BINDS $level PASS"
