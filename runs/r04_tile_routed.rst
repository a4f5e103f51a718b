r04: the tile to GDS and its first whole sign-off run
=====================================================

In r04a the r02 tile (12 entries, registered reset, divider steps still kept as modules) went through the clock
tree, routing and finishing (``make occ_tile-finish``), and then through a whole ``signoff run``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Clock at SS, min to max
     - Skew SS / FF
   * - tree as built
     - +64.3 ps
     - -56.2 ps
     - 231.7 to 277.2 ps
     - 45.5 / 31.3 ps
   * - tree balanced, repaired
     - +65.0 ps
     - +8.3 ps
     - 247.4 to 280.8 ps
     - 33.4 / 23.2 ps
   * - global route, repaired
     - +16.6 ps
     - +7.5 ps
     - 256.6 to 290.0 ps
     - 33.4 / 22.7 ps
   * - final, extracted (sign-off)
     - +44.7 ps
     - +4.9 ps
     - 238.1 to 268.7 ps
     - 30.6 / 19.8 ps

The stock tree left the gated branches 56 ps apart, so a balancing step puts a buffer in front of each clock gate
whose registers are early. Global routing had no overflow (M2 68%, M3 55%). With adjustments of 0.3 on M2 and
M3 detailed routing stalled at about 2,000 M2 end-of-line markers, and with 0.6 on M2 and 0.45 on M3 it
converged to 0 violations in six passes (29 minutes).

The sign-off run passed 24 checks, among them equivalence, gate simulation, DRC, LVS, IR drop (0.155% against
0.4%), clocks (latency 255 ps, skew 30.6 ps, clock slew 35.9 ps) and power (6.50 mW on the workload). It failed
three::

    FAIL  electrical   3 of 13 items passed
            fail slew/func/SS: 4341 pins over; worst u_divide/depth[7].carry_q[29]$_DFF_P_/SE 81.79 ns
            fail capacitance/shift/SS: 1 pins over; worst scan_en 4325 fF (at most 184.3)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        27 of 30 items passed
            fail setup/shift/SS: -30.44 ns, scan_en to u_divide/depth[7].carry_q[31]$_DFF_P_/SE
    ERROR record       runs/signoff.csv has no row for occ_tile

All but the record come from ``scan_en`` and the tie cells, which r03 describes. The record is written by the
first whole run with ``--record``.

In r04b the tile carried the r03 changes (divider steps flattened, ``scan_en`` buffered in placement and given
a port buffer before the tree, one tie cell for each load) and went through the same stages and a whole run with
``--record``, which wrote ``runs/signoff.csv``::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS occ_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r04a
     - r04b
   * - setup slack, func, SS
     - +44.7 ps
     - +29.2 ps
   * - hold slack, FF
     - +4.9 ps
     - +4.5 ps
   * - setup slack, shift, SS
     - -30.44 ns
     - +5.08 ns
   * - clock latency, skew (tile alone)
     - 255 ps, 30.6 ps
     - 253 ps, 35.7 ps
   * - clock slew at TT
     - 35.9 ps
     - 47.2 ps
   * - slew violations
     - 4,341 pins
     - 0
   * - placed cells, cell area
     - 31,176, 4,526 um2
     - 28,416, 4,054 um2
   * - die
     - 63.18 x 124.20 um
     - 59.40 x 116.64 um
   * - IR drop (limit 0.4%)
     - 0.155%
     - 0.223%
   * - power on the workload, TT
     - 6.50 mW
     - 6.09 mW
   * - SLVT share
     - 0.15%
     - 0.30%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The project's own checks on the r04b database: ``VT PASS`` (85 of 28,416 cells), ``SCAN occ_tile PASS`` on the
final netlist, ``REGISTER COLUMNS PASS`` (worst move 0 rows, with the registers held fixed as r01 says).

.. image:: img/r04_occ_tile_final.png
   :width: 160

Hold at FF is +4.5 ps, and flat timing inside the top is usually 4 to 6 ps worse than the tile alone, so the
tile's hold margin has to grow before the top is closed. Not run: flat timing across both levels, insertion delay
from the top's corner pin, and the top's sign-off.

