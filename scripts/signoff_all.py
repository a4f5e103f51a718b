#!/usr/bin/env python3
"""Build every level to GDS from the checkout, run the sign-off command on each level and the project's own
checks on the routed databases, and list each result. Every step runs, whatever an earlier one gave.

After the build, the steps run side by side as far as the machine allows: a step starts only when its own
figures, added to those of the steps already running, fit within the cores that this process may use and the
memory that is free for it (the smaller of MemAvailable and the headroom of every memory control group above
this process). A step's figures are its peak memory and the cores that it keeps busy, taken from the table
below; a step that has already run past its figure is counted at what it has reached. A step that does not fit
on its own starts when nothing else runs, with a note. SIGNOFF_CORES and SIGNOFF_MEMORY_GIB replace what the
machine gives.

Each result line gives the step's time, the processor time of its processes and the peak of their summed
resident memory, sampled every two seconds, and the run ends with the peak of all steps together.
"""

import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOG_DIR = "build/signoff_logs"
THREADS = int(os.environ.get("THREADS", "4"))
GIB = 1 << 30
PAGE = os.sysconf("SC_PAGE_SIZE")
# Memory kept back from the steps for make, the shells and this process
RESERVE_GIB = 1.0
SAMPLE_SECONDS = 2.0

MAKE = ["make", "--no-print-directory"]


def signoff_run(level):
    """The sign-off command on one configuration, its tools on THREADS cores; one with no figures in
    runs/signoff.csv yet records its first run's, which the record check of every later run is held to (commit
    the file afterwards)"""
    command = ["signoff", "run", "-j", str(THREADS), "signoff/%s.toml" % level]
    with open("runs/signoff.csv") as table:
        if not any(line.startswith(level + ",") for line in table):
            command.append("--record")
    return command


# The steps after the build, in the order in which they are offered a start: name, command, the steps whose
# results it reads, peak memory in GiB and cores. A memory figure is the larger of the peaks that probe r18p and
# run r18 sampled for the step on 4 threads (r18p's alone where r18 had not run the step yet), with a quarter
# added and rounded up to half a GiB; both tops' runs take the larger top's. Cores are the threads that the
# step's tools are given.
STEPS = [
    # The sign-off command, the tile first, since the tops' levels checks read the tile's run
    ("signoff-occ_tile", signoff_run("occ_tile"), [], 13.5, THREADS),
    # Hand-off views of release 1.2 from its routed top, and their check against the layout, flat timing and
    # release 1.1's abstract; they read only the routed databases
    ("handoff", ["sh", "-c", "make --no-print-directory handoff HANDOFF_LEVEL=nara_occ_eco && "
                 "make --no-print-directory check-handoff HANDOFF_LEVEL=nara_occ_eco"], [], 4.0, THREADS),
    ("signoff-nara_occ", signoff_run("nara_occ"), ["signoff-occ_tile"], 21.0, THREADS),
    ("signoff-nara_occ_eco", signoff_run("nara_occ_eco"), ["signoff-occ_tile"], 21.0, THREADS),
    # Flat timing of both tops, and hold from scan_en at the ring clock's scan pins, on the netlists and
    # parasitics that their sign-off runs wrote
    ("flat-timing", MAKE + ["check-flat-timing"], ["signoff-nara_occ"], 5.0, 4),
    ("flat-timing-nara_occ_eco", MAKE + ["check-flat-timing", "TOP_LEVEL=nara_occ_eco"],
     ["signoff-nara_occ_eco"], 5.0, 4),
    ("shift-enable-hold", MAKE + ["check-shift-enable-hold"], ["signoff-nara_occ"], 5.0, 4),
    ("shift-enable-hold-nara_occ_eco", MAKE + ["check-shift-enable-hold", "TOP_LEVEL=nara_occ_eco"],
     ["signoff-nara_occ_eco"], 5.0, 4),
]

# The project's own checks that read only the routed databases, one after the other: release 1.1's, then
# release 1.2's, with its clock arrivals against release 1.1's after placement (both on placement estimates)
# and after routing, and against run r13's range at SS
OWN_CHECKS = [
    ("scan-occ_tile", MAKE + ["check-scan-occ_tile", "SCAN_STAGE=6_final"], 1.0, 4),
    ("scan-nara_occ", MAKE + ["check-scan-nara_occ", "SCAN_STAGE=6_final"], 2.0, 4),
    ("vt-occ_tile", MAKE + ["check-vt", "LEVEL=occ_tile", "STAGE=6_final"], 0.5, THREADS),
    ("vt-nara_occ", MAKE + ["check-vt", "LEVEL=nara_occ", "STAGE=6_final"], 1.0, THREADS),
    ("clock-tree", MAKE + ["check-clock-tree"], 3.5, 4),
    ("register-columns", ["env", "DATABASE=build/occ_tile/6_final.odb"] + MAKE + ["occ_tile-register-check"],
     0.5, THREADS),
    ("xprop", MAKE + ["check-xprop"], 0.5, 1),
    ("evict-binds", MAKE + ["check-evict-binds-nara_occ"], 1.5, 3),
    ("scan-nara_occ_eco", MAKE + ["check-scan-nara_occ_eco", "SCAN_STAGE=6_final"], 2.0, 4),
    ("vt-nara_occ_eco", MAKE + ["check-vt", "LEVEL=nara_occ_eco", "STAGE=6_final"], 1.0, THREADS),
    ("clock-tree-nara_occ_eco", MAKE + ["check-clock-tree", "TOP_LEVEL=nara_occ_eco"], 3.5, 4),
    ("clock-tree-start", MAKE + ["check-clock-tree", "TOP_DATABASE=build/nara_occ/5_2_eco.odb", "TOP_ESTIMATE=1"],
     3.0, 4),
    ("clock-tree-eco-placed", MAKE + ["check-clock-tree", "TOP_LEVEL=nara_occ_eco",
                                      "TOP_DATABASE=build/nara_occ_eco/4_eco_place.odb", "TOP_ESTIMATE=1"], 3.0, 4),
    ("clock-range-placed", MAKE + [
        "check-clock-range",
        "CLOCK_RANGE_RELEASED=build/checks/clock_tree/nara_occ/5_2_eco_estimated/arrivals.tsv",
        "CLOCK_RANGE_CHANGED=build/checks/clock_tree/nara_occ_eco/4_eco_place_estimated/arrivals.tsv"], 0.5, 1),
    ("clock-range-routed", MAKE + [
        "check-clock-range",
        "CLOCK_RANGE_RELEASED=build/checks/clock_tree/nara_occ/6_final/arrivals.tsv",
        "CLOCK_RANGE_CHANGED=build/checks/clock_tree/nara_occ_eco/6_final/arrivals.tsv"], 0.5, 1),
    ("clock-range-r13", MAKE + [
        "check-clock-range", "CLOCK_RANGE_PS=481.4 576.1",
        "CLOCK_RANGE_RELEASED=build/checks/clock_tree/nara_occ/6_final/arrivals.tsv",
        "CLOCK_RANGE_CHANGED=build/checks/clock_tree/nara_occ_eco/6_final/arrivals.tsv"], 0.5, 1),
    ("xprop-nara_occ_eco", MAKE + ["check-xprop", "TOP_LEVEL=nara_occ_eco"], 0.5, 1),
    ("evict-binds-nara_occ_eco", MAKE + ["check-evict-binds-nara_occ_eco"], 2.0, 3),
    ("picture-nara_occ_eco", MAKE + ["nara_occ_eco-picture"], 0.5, 1),
]
previous = []
for name, command, gib, cores in OWN_CHECKS:
    STEPS.append((name, command, previous, gib, cores))
    previous = [name]


def say(text):
    print("[signoff] " + text, flush=True)


def meminfo_available():
    with open("/proc/meminfo") as info:
        for line in info:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) * 1024
    raise SystemExit("signoff_all: /proc/meminfo has no MemAvailable line")


def read_number(path):
    with open(path) as handle:
        text = handle.read().strip()
    return None if text == "max" else int(text)


def stat_value(path, key):
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == key:
                return int(fields[1])
    return 0


def cgroup_headroom():
    """The least free memory of the memory control groups above this process, as (bytes, limit), or None where
    no group sets a limit. The group's file cache, which the kernel may drop, counts as free."""
    least = None
    with open("/proc/self/cgroup") as groups:
        lines = groups.read().splitlines()
    for line in lines:
        _, controllers, path = line.split(":", 2)
        if controllers == "":
            bases = ["/sys/fs/cgroup", "/sys/fs/cgroup/unified"]
            files = ("memory.max", "memory.current", "memory.stat", ("file",))
        elif "memory" in controllers.split(","):
            bases = ["/sys/fs/cgroup/memory"]
            files = ("memory.limit_in_bytes", "memory.usage_in_bytes", "memory.stat",
                     ("total_inactive_file", "total_active_file"))
        else:
            continue
        for base in bases:
            folder = base + path.rstrip("/")
            if not os.path.exists(os.path.join(folder, files[0])):
                continue
            while folder.startswith(base):
                limit_file = os.path.join(folder, files[0])
                if os.path.exists(limit_file):
                    limit = read_number(limit_file)
                    if limit is not None and limit < (1 << 60):
                        used = read_number(os.path.join(folder, files[1]))
                        used -= sum(stat_value(os.path.join(folder, files[2]), key) for key in files[3])
                        free = limit - used
                        if least is None or free < least[0]:
                            least = (free, limit)
                if folder == base:
                    break
                folder = os.path.dirname(folder)
            break
    return least


def processes():
    """Parent and resident bytes of every process"""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open("/proc/%s/stat" % entry) as handle:
                text = handle.read()
        except OSError:
            continue
        fields = text[text.rindex(")") + 2:].split()
        table[int(entry)] = (int(fields[1]), int(fields[21]) * PAGE)
    return table


def tree_bytes(root, table, children):
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        if pid in table:
            total += table[pid][1]
        stack.extend(children.get(pid, ()))
    return total


class Step:
    def __init__(self, name, command, needs, gib, cores):
        self.name, self.command, self.needs = name, command, needs
        self.gib, self.cores = gib, cores
        self.process = None
        self.start = None
        self.seconds = None
        self.cpu = 0.0
        self.peak = 0
        self.now = 0
        self.status = None
        self.line = None

    def counted_gib(self):
        return max(self.gib, self.peak / GIB)


def verdict_of(log):
    """The sign-off command's last line names the level after its verdict; the own checks end on a bare verdict"""
    pattern = re.compile(r"^(SIGNOFF [A-Z]+ [a-z_]+|[A-Z_ ]+( [a-z_]+)? (PASS|FAIL|OPEN))($|[ :])")
    verdict = ""
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            if pattern.match(line):
                verdict = line.split(":")[0]
    return verdict or "no verdict line"


def start(step):
    log = open(os.path.join(LOG_DIR, step.name + ".log"), "w")
    step.process = subprocess.Popen(step.command, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    log.close()
    step.start = time.monotonic()


def finish(step, status, usage):
    step.seconds = time.monotonic() - step.start
    step.cpu = usage.ru_utime + usage.ru_stime
    step.status = status
    verdict = verdict_of(os.path.join(LOG_DIR, step.name + ".log"))
    if status != 0:
        verdict += " (exit %d)" % status
    step.line = "%s: %s, %d s, %d s of processor time, peak %.1f GiB, log %s/%s.log" % (
        step.name, verdict, step.seconds, step.cpu, step.peak / GIB, LOG_DIR, step.name)
    say(step.line)


def reap(running):
    """Wait for any step's process, and finish that step; None where no step ended within a sample's time"""
    deadline = time.monotonic() + SAMPLE_SECONDS
    while time.monotonic() < deadline:
        for step in running:
            pid, status, usage = os.wait4(step.process.pid, os.WNOHANG)
            if pid:
                code = os.waitstatus_to_exitcode(status)
                if code < 0:
                    code = 128 - code
                step.process.returncode = code
                finish(step, code, usage)
                return step
        time.sleep(0.2)
    return None


def main():
    os.chdir(ROOT)
    os.makedirs(LOG_DIR, exist_ok=True)
    started = time.monotonic()

    # Layouts of both levels, with the tile's views for the top, and release 1.2's change on the routed top
    build = Step("build", MAKE + ["occ_tile-views", "nara_occ-finish", "nara_occ_eco-finish"], [], 0, THREADS)
    say("build: started")
    start(build)
    while build.status is None:
        sample([build])
        reap([build])
    if build.status != 0:
        print(build.line)
        say("the layouts could not be built, see %s/build.log" % LOG_DIR)
        return 1

    cores = int(os.environ.get("SIGNOFF_CORES", "0")) or len(os.sched_getaffinity(0))
    available = meminfo_available()
    headroom = cgroup_headroom()
    where = "MemAvailable %.1f GiB" % (available / GIB)
    if headroom is not None:
        available = min(available, headroom[0])
        where += ", memory control group limit %.1f GiB with %.1f GiB free" % (headroom[1] / GIB, headroom[0] / GIB)
    budget = available / GIB - RESERVE_GIB
    where += ", %.1f GiB kept back" % RESERVE_GIB
    if os.environ.get("SIGNOFF_MEMORY_GIB"):
        budget = float(os.environ["SIGNOFF_MEMORY_GIB"])
        where += "; SIGNOFF_MEMORY_GIB gives %.1f GiB" % budget
    say("%d cores and %.1f GiB for the steps (%s)" % (cores, budget, where))

    steps = [Step(*entry) for entry in STEPS]
    by_name = {step.name: step for step in steps}
    waiting = list(steps)
    running = []
    run_peak = 0
    while waiting or running:
        # Offer a start to each waiting step whose inputs are done, in the table's order. Once a step does not
        # fit, later steps may only use what would still be free with it started, so that it is not held back
        # for ever by smaller ones.
        held_gib = held_cores = 0.0
        for step in list(waiting):
            if any(by_name[need].status is None for need in step.needs):
                continue
            used_gib = sum(other.counted_gib() for other in running) + held_gib
            used_cores = sum(other.cores for other in running) + held_cores
            if used_gib + step.gib <= budget and used_cores + step.cores <= cores:
                pass
            elif not running and held_gib == 0 and held_cores == 0:
                say("%s: note: its %.1f GiB and %d cores do not fit within %.1f GiB and %d cores; "
                    "it runs alone" % (step.name, step.gib, step.cores, budget, cores))
            else:
                held_gib += step.gib
                held_cores += step.cores
                continue
            say("%s: started" % step.name)
            start(step)
            waiting.remove(step)
            running.append(step)
        run_peak = max(run_peak, sample(running))
        ended = reap(running)
        if ended is not None:
            running.remove(ended)

    results = [build.line] + [step.line for step in steps]
    failed = sum(1 for step in [build] + steps if step.status != 0)
    print()
    for line in results:
        print(line)
    print("peak of the steps' summed resident memory after the build: %.1f GiB of %.1f GiB, on %d cores"
          % (run_peak / GIB, budget, cores))
    print("build %d s, all %d s" % (build.seconds, time.monotonic() - started))
    print("%d of %d steps failed" % (failed, len(results)))
    return 1 if failed else 0


def sample(running):
    """Resident memory of each running step's processes; returns their sum"""
    table = processes()
    children = {}
    for pid, (parent, _) in table.items():
        children.setdefault(parent, []).append(pid)
    total = 0
    for step in running:
        step.now = tree_bytes(step.process.pid, table, children)
        step.peak = max(step.peak, step.now)
        total += step.now
    return total


if __name__ == "__main__":
    signal.signal(signal.SIGTERM, lambda *_: sys.exit(143))
    sys.exit(main())
