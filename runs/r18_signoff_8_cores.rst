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
processes first in line for the kernel's out-of-memory killer. From about 10:35 to 10:59, during the top's ECO stage,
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
own high-water mark, file cache included, was 14.0 GB during the build.

The steps after the build
-------------------------

``scripts/signoff_all.py`` read ``8 cores and 22.5 GiB for the steps (MemAvailable 35.6 GiB, memory control group
limit 23.5 GiB with 23.5 GiB free, 1.0 GiB kept back)``. Its table at ``8eec99a`` gave the tile's run and the
hand-off views 6 GiB each, each top's run 17.5 GiB, flat timing and shift-enable hold 8 GiB and the own checks
0.5 to 4 GiB, each with 4 cores or fewer.

At this commit these steps had ended:

.. code-block:: text

   signoff-occ_tile: SIGNOFF PASS occ_tile, 887 s, 3836 s of processor time, peak 10.8 GiB
   handoff: HANDOFF PASS, 1368 s, 2468 s of processor time, peak 3.2 GiB
   signoff-nara_occ: SIGNOFF PASS nara_occ, 2291 s, 9737 s of processor time, peak 16.8 GiB

``nara_occ_eco``'s sign-off run was running, and flat timing, shift-enable hold and the own checks waited for
it, since the table's reservation for it kept smaller steps from starting beside ``nara_occ``'s run.

The tile's run reached 10.8 GiB, above its figure of 6 GiB, and counted at that figure from then on. The tops'
runs went one after the other, as their 17.5 GiB each does not fit twice in 22.5 GiB.

Results
-------

- ``occ_tile`` SIGNOFF PASS (28 passed): setup +8.7 ps at SS, hold +13.3 ps at FF, 10.6 mW, 26,610 cells.
- ``nara_occ`` SIGNOFF PASS (30 passed): setup +5.4 ps at SS, hold +4.1 ps at FF, 223.65 mW over the warp,
  wire 466,730 um; the record check passed on every figure of runs/signoff.csv.
- HANDOFF PASS on the views written from the change's database: LEF equal to release 1.1's, every port within
  2.0 ps of flat timing at SS and 0.9 ps at FF, least hold 14.1 ps at ``src_tready`` at FF (14.0 ps flat),
  ``scan_en`` +4,480.5 ps setup at SS; r17's figures.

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
