r19: whole sign-off run of the top on its new grid
==================================================

``signoff run signoff/kb_top.toml --record -j 8`` on a copy of the layout
that ``make top`` builds from commit d417312 (run r17), with the tile's
views and its whole run r15 (``SIGNOFF PASS kb_tile``). Short runs of the
project's own checks ran beside it, and at its end a rehearsal of the CI's
layout steps (make tile and make top from a clean clone). It started with
no row in ``signoff/pending`` that names a sign-off item.

Verdict
-------

None. The run passed every check that it reported (29, and 3 not
applicable), and at 11,360 s, after routing, levels and goals, the
machine's out-of-memory killer stopped it (its Python process at 19.5 GB),
while a rehearsal of the CI's layout steps ran beside it. The faults and
record checks, the verdict and ``report.json`` never came, so nothing went
to ``runs/signoff.csv``. The run has to be repeated alone.

Checks, with the time from the start at which each reported::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 139 s
    PASS  structure    7 of 7 items passed, 143 s
    PASS  design       14 of 14 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 156 s
    PASS  rtl          6 of 6 items passed, 162 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        13 of 13 items passed, 337 s
    PASS  coverage     3 of 3 items passed, 343 s
    PASS  gatesim      18 of 18 items passed, 422 s
    PASS  mutants      2 of 2 items passed, 832 s
    PASS  placement    4 of 4 items passed, 932 s
    PASS  crossings    9 of 9 items passed, 3022 s
    PASS  grid         7 of 7 items passed, 3467 s
    PASS  parasitics   3 of 3 items passed, 3842 s
    PASS  electrical   13 of 13 items passed, 3842 s
    PASS  slack        36 of 36 items passed, 3844 s
    PASS  corners      11 of 11 items passed, 3844 s
    PASS  macros       7 of 7 items passed, 4926 s
    PASS  power        4 of 4 items passed, 5294 s
    PASS  lvs          7 of 7 items passed, 6312 s
    PASS  exceptions   3 of 3 items passed, 8140 s
    PASS  clocks       16 of 16 items passed, 8140 s
    PASS  constrained  19 of 19 items passed, 8141 s
    PASS  sdc          23 of 23 items passed, 8156 s
    PASS  ir           2 of 2 items passed, 9095 s
    PASS  drc          3 of 3 items passed, 10362 s
    PASS  routing      6 of 6 items passed, 11360 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s

Figures
-------

Timing, worst slack over all paths of each kind, from the run's timing
tables (``timing/MODE/CORNER/sta.tsv``), in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, registers and inputs
     - hold
     - setup, outputs
     - hold, outputs
   * - func SS
     - +1.9 (``hdr_container[292]`` into ``capture_container[292]``)
     - +40.4
     - +99.8
     - +125.5
   * - func TT
     - +116.6
     - +25.5
     - +169.1
     - +87.9
   * - func FF
     - +177.3
     - +15.0 (scan data into ``tile_hdr_container[3864]``)
     - +206.3
     - +63.0
   * - shift SS
     - +391.7
     - +40.4
     - +1,577.9
     - +125.5
   * - shift FF
     - +537.9
     - +15.0
     - +2,265.4
     - +63.0

No endpoint fails, so the total negative slack is 0 at every corner.

IR drop at 380 mW (the eight tiles at 34.28 mW each, the top's own cells
from the run's power step), 0.70 V, limit 1.8 % (12.6 mV):

.. list-table::
   :header-rows: 1

   * - rail
     - worst
     - tiles
     - top's own cells
   * - VDD
     - 1.68 % (11.8 mV)
     - 8.9 to 11.8 mV, worst ``u_tile2``
     - 7.6 mV (``clkbuf_leaf_17_clock_tap36332``)
   * - VSS
     - 1.68 % (11.7 mV)
     - 8.7 to 11.7 mV, worst ``u_tile4``
     - 8.0 mV (``crossing_drive4945``)

The layout tool's solver on the same powers (``make ir-check``): worst
8.52 mV (1.22 %) on VSS at ``crossing_drive4769``, 8.27 mV on VDD, the
tiles 4.6 to 5.4 mV.

``make ir-report`` reads the run's ``report.json`` and could not run. By
hand from the same voltage files, with the tile's own run r15 (VDD
0.458 %, 3.21 mV; VSS 0.512 %, 3.58 mV at its worst cell) added at each
tile: the worst sum at 1.25 times the peak power is VSS at ``u_tile4``,
1.25 x (11.75 + 3.58) = 19.2 mV, 2.74 % of 0.70 V (limit 3 %); VDD at
``u_tile2`` 2.67 %.

The note of the drc check: the deck ran on 496 of the die's 2,478 windows,
and 682,664 markers in 13 rules that stock blocks break too are not judged.
