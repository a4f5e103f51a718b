r16: scan_en timed for hold at the ring clock
=============================================

Run r16 signs off both releases again after one change to the shift constraints. Before it, the top's shift
SDC gave ``scan_en`` an input delay against ``clk`` only, so every path from ``scan_en`` was a ``clk`` launch,
and the crossing section's ``set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]`` removed its
hold checks at the SE pins of chain 19 and at the ring node's 18 clock gates (16 coefficient gates, the transfer
gate and the holding gate). Setup there was judged only by the clock-to-clock ``set_max_delay``. The hand-off
views' shift boundary SDC had the same two lines, so their shift Liberty views had no hold arc from ``scan_en``
toward ``ring_clk``.

Fix
---

``9d697aa`` gives ``scan_en`` its input delays against ``ring_clk`` as well (``-add_delay``, max 4,000 ps and
min 0, as against ``clk``) in ``constraints/nara_occ.shift.sdc``, and against ``ring_clk_registers`` in
``flow/nara_occ/handoff.shift.sdc``. The clock-to-clock hold exception then covers only the functional crossing
paths that its reason names. No layout stage reads the shift constraints, so both layouts are those of r15.
``08f7ade`` adds ``make check-shift-enable-hold``, which times hold from ``scan_en`` at every ``ring_clk`` scan
flop's SE pin and ring clock gate's test enable in the shift mode, flat through both levels at SS and FF, and
fails on a pin without such a check or with a negative slack.

Before and after
----------------

The check ran on release 1.1's routed top of this run with the flow's own extraction (probe, before the
sign-off runs), once with the shift SDC of ``57bc10d`` and once with that of ``9d697aa``:

.. list-table:: Hold from ``scan_en`` in the shift mode, release 1.1's top, 1,073 flops and 18 gates
   :header-rows: 1

   * - Constraints
     - ``u_ring_node/commit_overrun$_SDFF_PN0_/SE`` at FF
     - ``u_ring_node/g_coef[0].u_gate/u_icg/SE`` at FF
     - Pins without a hold check (SS, FF)
     - Worst hold slack
   * - ``57bc10d``
     - No paths found.
     - No paths found.
     - 1,091, 1,091 (SHIFT_ENABLE_HOLD FAIL)
     -
   * - ``9d697aa``
     - met, +338.7 ps
     - met, +351.7 ps
     - 0, 0 (SHIFT_ENABLE_HOLD PASS)
     - +172.8 ps at SS, +87.2 ps at FF, ``u_ring_node/transfer_coef[97]$_DFF_P_/SE``

The scan enable reaches the ring node through about seven buffers from the port (some 300 ps at FF), while the
ring clock's leaves lie within about 100 ps of the reference register, so no pin needed repair and no ECO was
run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - sign-off command in ``make signoff``
     - ``occ_tile`` SIGNOFF PASS (28 passed); ``nara_occ`` SIGNOFF FAIL on record alone (29 passed):
       ``excepted_endpoints: 16662, recorded as 3574``
     - ``nara_occ_eco`` SIGNOFF FAIL on record alone (30 passed): ``excepted_endpoints: 16950, recorded as
       3766``
   * - sign-off command again with ``--record`` (own output folders, 6 cores each)
     - ``nara_occ`` SIGNOFF PASS (29 passed; record not applicable while it is written)
     - ``nara_occ_eco`` SIGNOFF PASS (30 passed; record not applicable while it is written)
   * - setup at SS; hold at FF (sign-off)
     - +5.4 ps; +4.1 ps
     - +6.8 ps; +4.1 ps
   * - hold from ``scan_en`` at the ring clock, shift mode, sign-off's parasitics
     - 1,091 pins, +172.8 ps at SS, +87.2 ps at FF (SHIFT_ENABLE_HOLD PASS)
     - 1,155 pins, +170.0 ps at SS, +85.6 ps at FF (SHIFT_ENABLE_HOLD PASS)
   * - flat timing
     - func setup +5.4 ps, hold +4.1 ps; shift setup +4,301.8 ps, hold +4.1 ps (FLAT_TIMING PASS)
     - func setup +6.8 ps, hold +4.1 ps; shift setup +4,304.7 ps, hold +4.1 ps (FLAT_TIMING PASS)
   * - wire, cells, power
     - 466,730 um, 30,595 synthesized cells, 223.7 mW
     - 505,340 um, 31,027 synthesized cells, 223.7 mW
   * - clock tree through both levels
     - 576.1 ps insertion, 94.7 ps skew, 34,624 flops (CLOCK_TREE PASS)
     - 575.3 ps, 91.8 ps, 34,672 flops (CLOCK_TREE PASS); arrivals after placement, after routing and against
       r13's range: CLOCK_RANGE PASS
   * - scan, SLVT share, reset simulation, bound checkers
     - SCAN, VT, XPROP, EVICT_BINDS PASS
     - SCAN, VT, XPROP, EVICT_BINDS PASS
   * - hand-off views
     - not written again
     - from the change's database: HANDOFF PASS, every port within 2.0 ps of flat timing at SS and 0.9 ps at FF
       in both modes, least hold 14.1 ps at ``src_tready`` at FF in the view; ``scan_en`` in the shift mode
       +4,480.5 ps setup at SS and +42.8 ps hold at FF, equal in view and flat timing; the shift Liberty views
       carry setup and hold arcs of ``scan_en`` against ``ring_clk``

The shift mode's worst flat setup moved from +4,429.5 ps to +4,301.8 ps in release 1.1 and from +4,431.2 ps
to +4,304.7 ps in release 1.2 (r15 to r16), since ``scan_en`` is now also launched by ``ring_clk`` with 4,000
ps outside the macro. Every other figure above equals r15's.

``make signoff`` listed 26 steps, of which 2 failed: the two tops' sign-off runs, on record alone. The build
took 4,903 s after the restart, and the hand-off views 4,064 s beside the sign-off runs.

The sign-off record check holds each run to the figures in runs/signoff.csv within 2%. The count of excepted
endpoints rose by 13,088 in release 1.1, twice (SS and FF) the top's 6,448 ``clk`` scan flops (chains 16 to
18) and 96 ``clk`` clock gates, and by 13,184 in release 1.2 (6,496 flops and the same gates). ``scan_en``
launched by ``ring_clk`` reaches those pins through the crossing whose hold checks are removed. The same
pins keep their hold check from the ``clk`` launch, and the ring clock's pins now have theirs from the
``ring_clk`` launch. The record was written again for both tops (``signoff run --record``), and those runs are
the sign-off of r16. Besides the two counts, the change's row took r16's setup (+6.8 ps), hold (+4.1 ps), wire,
power and cell area in place of those of the probe that first wrote it (setup +7.8 ps, hold +4.4 ps).

How the run went
----------------

Run r16 was one ``make signoff`` on 7 threads in a fresh clone at ``57bc10d`` with an empty build folder,
started at 14:35; the clone was moved to ``9d697aa`` while the tile was being built, which touches no input of
a layout stage. The change's ECO rounds' pin list (``eco_reroute_pins.txt``) was seeded with r15's pin before
the run, so that its rounds do not stop. The first seed wrote the pin without the escapes of the database's
name (``status_shadow\[42\]``), and the change's routing stopped on it at once (``eco_patch: no pin ...``);
with the escaped name the second ``make signoff`` in the same folder kept every release 1.1 stage and ran on.
The change's routing stopped once on ``u_evict_xbar/arrive_data[97]$_DFF_P_/SE`` with DRT-1231, as in r15,
and its second try routed with that net held.

.. image:: img/r15_nara_occ_eco_final.png
   :width: 300
   :alt: release 1.2's routed top, M2 to M7

The picture of release 1.2's routed top that ``scripts/gds_png.py`` drew from r16's GDS, and the picture of the
change's new cells, are byte for byte r15's, so r15's files stand for both.

What was not run, and what stays open
-------------------------------------

- ``make signoff`` ran the summary script of ``9d697aa``, which does not yet call ``make
  check-shift-enable-hold`` (``08f7ade`` adds it); the check ran by hand on both tops' sign-off outputs of this
  run, with the same script.
- ``signoff run --release`` was not run again on the change's configuration; it read SIGNOFF PASS in r15.
- Release 1.1's hand-off views were not written again, so r13's views, with ``scan_en`` timed against ``clk``
  alone in their shift boundary SDC, stand for release 1.1.
- The ECO rounds' pin list was seeded by hand, as in r15; one ``make signoff`` from an empty folder without it
  has still not been run through.
