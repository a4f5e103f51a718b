r18: make signoff with the defaults on 8 cores and 23.5 GiB
===========================================================

Run r18 is ``make signoff`` with the Makefile's defaults (``THREADS`` 4) on a machine held to 8 cores and
23.5 GiB without swap, with an empty build folder, to record that the sign-off fits a machine of that size.
Probe r18p measured the steps' memory beside it.

The machine
-----------

The host has 15 cores and 47 GiB. Both commands of r18 ran in a cpuset of 8 cores (``nproc`` 8) and in a memory
control group whose limit is 24,679,744 kB (23.5 GiB), the memory of the machine on which an earlier ``make
signoff`` had failed; the host has no swap. Probe r18p ran on the other 7 cores with its own memory, its
processes first in line for the kernel's out-of-memory killer. From about 10:37 to 10:59, during the top's ECO stage,
a run of ``.ci/run`` shared four of r18's eight cores.

What was run
------------

1. 08:41:54 to 12:42:15, in a fresh clone of ``f960e4c``: the build step's own command, ``make
   --no-print-directory occ_tile-views nara_occ-finish nara_occ_eco-finish``, on the default 4 threads
   (4 hours 0 minutes).
2. From 12:42:29, in the same folder, pulled to ``8eec99a``: ``make signoff``. Between ``f960e4c`` and
   ``8eec99a`` only ``Makefile``'s ``signoff`` target, ``scripts/signoff_all.py`` (which replaces
   ``scripts/signoff_all.sh``) and ``scripts/checks/evict_binds.sh`` changed, none of them an input of a build
   stage, so its build step found every stage's inputs unchanged (3 s) and the steps after it ran on the
   layouts of step 1.

The build on 4 threads
----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Time
   * - ``occ_tile``
     - synthesis to views; detailed routing 2,070 s (1,387 s on 7 threads in r18p)
     - 48 min
   * - ``nara_occ``
     - synthesis to finishing; clock tree 354 s, global routing 857 s, detailed routing 2,004 s, ECO rounds
       2,528 s
     - 1 h 41 min
   * - ``nara_occ_eco``
     - synthesis, comparison, change's routing 2,570 s, release's ECO rounds 2,753 s, finishing
     - 1 h 31 min

The change's routing stopped in its first try on ``u_evict_xbar/arrive_data\[97\]$_DFF_P_/SE`` without an access
point (DRT-1231) and routed in the second with that net held; it routed afresh the one net of the committed
pin list. The release's ECO rounds listed no pin, so ``mk/eco.mk`` did not route the change again. The largest
stage's memory was the top's detailed routing, ``peak = 10392.97 (MB)`` in its router log; the control group's
own high-water mark, file cache included, was 14.0 GiB during the build.

The steps after the build
-------------------------

``scripts/signoff_all.py`` read ``8 cores and 22.5 GiB for the steps (MemAvailable 35.6 GiB, memory control group
limit 23.5 GiB with 23.5 GiB free, 1.0 GiB kept back)``. Its table at ``8eec99a`` gave the tile's run and the
hand-off views 6 GiB each, each top's run 17.5 GiB, flat timing and shift-enable hold 8 GiB and the own checks
0.5 to 4 GiB, each with 4 cores or fewer.

It ended at 14:50:55 with ``0 of 28 steps failed`` and exit 0, 7,705 s after the build step (the run 6 hours
9 minutes in all). The result lines, without their log names:

.. code-block:: text

   signoff-occ_tile: SIGNOFF PASS occ_tile, 887 s, 3836 s of processor time, peak 10.8 GiB
   handoff: HANDOFF PASS, 1368 s, 2468 s of processor time, peak 3.2 GiB
   signoff-nara_occ: SIGNOFF PASS nara_occ, 2291 s, 9737 s of processor time, peak 16.8 GiB
   signoff-nara_occ_eco: SIGNOFF PASS nara_occ_eco, 2438 s, 10219 s of processor time, peak 14.9 GiB
   flat-timing: FLAT_TIMING PASS, 467 s, 832 s of processor time, peak 3.7 GiB
   flat-timing-nara_occ_eco: FLAT_TIMING nara_occ_eco PASS, 467 s, 831 s of processor time, peak 3.7 GiB
   shift-enable-hold: SHIFT_ENABLE_HOLD PASS, 500 s, 1147 s of processor time, peak 3.7 GiB
   shift-enable-hold-nara_occ_eco: SHIFT_ENABLE_HOLD nara_occ_eco PASS, 522 s, 1191 s of processor time, peak 3.7 GiB
   scan-occ_tile: SCAN occ_tile PASS, 18 s, 18 s of processor time, peak 0.6 GiB
   scan-nara_occ: SCAN nara_occ PASS, 43 s, 43 s of processor time, peak 1.4 GiB
   vt-occ_tile: VT PASS, 1 s;  vt-nara_occ: VT PASS, 6 s, peak 0.8 GiB
   clock-tree: CLOCK_TREE PASS, 73 s, 107 s of processor time, peak 2.8 GiB
   register-columns: REGISTER COLUMNS PASS, 1 s;  xprop: XPROP PASS, 1 s
   evict-binds: EVICT_BINDS nara_occ PASS, 49 s, 89 s of processor time, peak 1.2 GiB
   scan-nara_occ_eco: SCAN nara_occ_eco PASS, 41 s, peak 1.5 GiB;  vt-nara_occ_eco: VT PASS, 5 s
   clock-tree-nara_occ_eco: CLOCK_TREE nara_occ_eco PASS, 69 s, peak 2.8 GiB
   clock-tree-start: CLOCK_TREE PASS, 68 s, peak 2.3 GiB
   clock-tree-eco-placed: CLOCK_TREE nara_occ_eco PASS, 102 s, peak 2.4 GiB
   clock-range-placed, clock-range-routed, clock-range-r13: CLOCK_RANGE PASS, 0 s each
   xprop-nara_occ_eco: XPROP nara_occ_eco PASS, 2 s
   evict-binds-nara_occ_eco: EVICT_BINDS nara_occ_eco PASS, 137 s, 245 s of processor time, peak 1.4 GiB
   picture-nara_occ_eco: no verdict line, 9 s (a drawing, not a check; exit 0)
   peak of the steps' summed resident memory after the build: 16.8 GiB of 22.5 GiB, on 8 cores

The order was: the tile's run beside the hand-off views; ``nara_occ``'s run once the views had ended (its
17.5 GiB did not fit beside their 6); ``nara_occ_eco``'s run after it; flat timing of both tops side by side,
then shift-enable hold of both; then the own checks one after the other. The table's reservation for
``nara_occ_eco``'s run kept the own checks from starting beside ``nara_occ``'s. The control group's
out-of-memory count stayed 0 (``oom_kill 0``); its usage, file cache included, reached the limit, which the
kernel met by dropping cache.

Results
-------

- ``occ_tile`` SIGNOFF PASS (28 passed): setup +8.7 ps at SS, hold +13.3 ps at FF, 10.6 mW, 26,610 cells.
- ``nara_occ`` SIGNOFF PASS (30 passed): setup +5.4 ps at SS, hold +4.1 ps at FF, 223.65 mW over the warp.
- ``nara_occ_eco`` SIGNOFF PASS (31 passed): setup +6.8 ps, hold +4.1 ps, 223.73 mW, 31,027 cells.
- The record check passed on each, and runs/signoff.csv was left unchanged.
- Flat timing: release 1.1 func setup +5.4 ps, hold +4.1 ps; release 1.2 func setup +6.8 ps, hold +4.1 ps, shift
  setup +4,304.7 ps, hold +4.1 ps. Hold from ``scan_en`` at the ring clock: 1,091 pins, +172.8 ps at SS,
  +87.2 ps at FF; release 1.2 1,155 pins, +170.0 ps and +85.6 ps.
- Clock tree through both levels: 576.1 ps insertion, 94.7 ps skew over 34,624 flops; release 1.2 575.3 ps,
  91.8 ps over 34,672 flops; CLOCK_RANGE PASS after placement, after routing and against r13's range.
- HANDOFF PASS on the views written from the change's database: LEF equal to release 1.1's, every port within
  2.0 ps of flat timing at SS and 0.9 ps at FF, least hold 14.1 ps at ``src_tready`` at FF (14.0 ps flat),
  ``scan_en`` +4,480.5 ps setup at SS.
- The picture of the change's new cells is byte for byte r15's.

Every figure equals r17's: the top and the change, built on 4 threads here for the first time, give the
recorded figures.

Probe r18p
----------

A clone of ``f960e4c`` built on 7 threads in the 7 other cores (2 h 42 min, 08:41 to 11:24), then ran ``make
signoff`` at ``545ec3e`` on the default 4 threads with ``SIGNOFF_CORES=8 SIGNOFF_MEMORY_GIB=20``: 0 of 28 steps
failed in 7,808 s, with the same verdicts and the same figures as r18. Its sampled peaks: the tile's run 8.6 GiB,
the hand-off views 3.2 GiB, nara_occ's run 15.0 GiB, nara_occ_eco's run 15.4 GiB, flat timing and shift-enable
hold 3.7 GiB each, the clock tree checks 2.3 to 2.8 GiB, the other own checks at most 1.5 GiB. The summed peak of
all steps was 16.2 GiB. Two earlier starts of the probe were stopped within minutes: the first gave the
scheduler its 7 cores, so that every step ran alone; the second ran the sign-off command on all cores that it
could use, before ``signoff run -j`` was set.

The bound checkers under load
-----------------------------

On release 1.1's nine bench runs with the checkers and eight busy loops on one core (``taskset``): the check as
it was at ``f960e4c`` failed ``+test=evict_reset +seed=8`` with ``exit status 124 (over 40 s)``, while the check
of ``975fdf8``, which limits each run to the design file's 40 s of processor time, passed it in 65 s of
wall-clock time; with ``EVICT_CPU_SECONDS=2`` the new check failed five runs, ``over 2 s of processor time``
(exit 137).

What was not run
----------------

- The build was not made in the same call as the sign-off steps: step 1 ran the build step's command at
  ``f960e4c`` and ``make signoff`` at ``8eec99a`` kept its stages, as explained above.
- The machine was this host held to 8 cores and 23.5 GiB by a cpuset and a memory control group, not a
  machine of that size; the kernel, the page cache of other processes and probe r18p lay outside the group.
- The table of steps was set from r18p's and r18's peaks after r18 had started (``25cb375``); r18 ran with the
  figures of ``8eec99a``. With the new figures, stub commands timed as in r18p gave the same order on 8 cores
  and 22.5 GiB.
- Memory below 23.5 GiB was not tried.
