"""Port slacks of the timing views and of flat timing under the boundary constraints"""

import re
import sys

work, tolerance = sys.argv[1], float(sys.argv[2])
sessions = sys.argv[3:]

# Reset pins are bounded by a maximum delay that ignores clock latency, which a view's arcs contain
skipped = {"rst_n", "ring_rst_n"}
failed = 0


def read(path):
    table = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3 or not all(re.fullmatch(r"-?\d+\.\d|none", field) for field in fields[1:]):
            raise SystemExit(f"handoff: FAIL {path} line {number} is not a port and two slacks: {line.strip()!r}")
        table[fields[0]] = fields[1:3]
    if not table:
        raise SystemExit(f"handoff: FAIL {path} has no port")
    return table


def missed(slack):
    return slack != "none" and slack.startswith("-")


if not sessions:
    print("handoff: FAIL no session to compare")
    sys.exit(1)
for session in sessions:
    model = read(f"{work}/model.{session}.tsv")
    flat = read(f"{work}/flat.{session}.tsv")

    # Check setup and hold at every port, in the view and flat
    for kind, table in (("view", model), ("flat", flat)):
        for index, check in enumerate(("setup", "hold")):
            timed = {port: slacks[index] for port, slacks in table.items() if slacks[index] != "none"}
            misses = sorted((float(slack), port) for port, slack in timed.items() if missed(slack))
            worst = min(timed, key=lambda port: float(timed[port]), default=None)
            summary = f"worst {timed[worst]} ps at {worst}" if worst else "no port timed"
            verdict = "FAIL" if misses or not worst else "pass"
            print(f"handoff: {verdict} {session} {kind} {check}: {len(misses)} of {len(timed)} ports miss, {summary}")
            for slack, port in misses[:10]:
                print(f"handoff:     {port}: {slack:.1f} ps")
            failed += verdict == "FAIL"

    # Compare the view with flat timing at every port
    if set(model) != set(flat):
        print(f"handoff: {session}: ports differ between view and flat: {sorted(set(model) ^ set(flat))[:6]}")
        failed += 1
        continue
    for index, check in enumerate(("setup", "hold")):
        worst = {}
        count = 0
        for port in sorted(set(model) - skipped):
            view_slack, flat_slack = model[port][index], flat[port][index]
            if (view_slack == "none") != (flat_slack == "none"):
                print(f"handoff: FAIL {session} {check} {port}: view {view_slack}, flat {flat_slack}")
                failed += 1
                continue
            if view_slack == "none":
                continue
            count += 1
            difference = float(view_slack) - float(flat_slack)
            group = re.sub(r"\[\d+\]$", "", port)
            if group not in worst or abs(difference) > abs(worst[group][0]):
                worst[group] = (difference, port, view_slack, flat_slack)
        outside = {group: entry for group, entry in worst.items() if abs(entry[0]) > tolerance}
        largest = max((abs(entry[0]) for entry in worst.values()), default=0.0)
        verdict = "FAIL" if outside else "pass"
        print(f"handoff: {verdict} {session} {check}: {count} ports, largest difference {largest:.1f} ps "
              f"(tolerance {tolerance:.0f} ps), {len(outside)} of {len(worst)} port groups outside")
        for group, (difference, port, view_slack, flat_slack) in sorted(outside.items()):
            print(f"handoff:     {port}: view {view_slack} ps, flat {flat_slack} ps, view {difference:+.1f} ps")
        failed += bool(outside)
print(f"handoff: not compared: {' '.join(sorted(skipped))} (maximum delay without clock latency)")
sys.exit(1 if failed else 0)
