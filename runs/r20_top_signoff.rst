r20: the top signed off
=======================

``signoff run signoff/kb_top.toml --record -j 4`` on the same copy of the
layout as r19 (``make top`` from commit d417312, run r17), with the tile's
views and its whole run r15 (``SIGNOFF PASS kb_tile``). Nothing else heavy
ran beside it. It started at 03:27 and gave its verdict 4 h 26 min later::

    SIGNOFF PASS kb_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The record check is not applicable on a ``--record`` run, which writes the
figures instead of comparing them: the 17 ``kb_top`` rows of
``runs/signoff.csv`` come from this run.

Why r19 stopped
---------------

r19 was killed by the out-of-memory killer when its faults check began
(r14, at ``-j 6``, was killed too, at a check that its log does not name).
A run of that check alone (``--only faults -j 8``, 707 s, all 7
faults caught) showed why: each fault is run in a copy of the project, which
first exports the layout, and the seven exports side by side took 38.7 GB.
Beside the whole run's own 20 GB that cannot fit in 48 GB. At ``-j 4``
four exports run at a time, and the machine's memory in use peaked at
41.9 GB during the faults check. A 16 GB swap file stood by for this run,
and was never touched.

Checks
------

Time from the start at which each reported::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 140 s
    PASS  structure    7 of 7 items passed, 144 s
    PASS  design       14 of 14 items passed, 146 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  rtl          6 of 6 items passed, 233 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 478 s
    PASS  bench        13 of 13 items passed, 508 s
    PASS  gatesim      18 of 18 items passed, 708 s
    PASS  crossings    9 of 9 items passed, 1276 s
    PASS  mutants      2 of 2 items passed, 1330 s
    PASS  grid         7 of 7 items passed, 1996 s
    PASS  lvs          7 of 7 items passed, 3850 s
    PASS  macros       7 of 7 items passed, 4277 s
    PASS  placement    4 of 4 items passed, 5180 s
    PASS  parasitics   3 of 3 items passed, 5770 s
    PASS  electrical   13 of 13 items passed, 5771 s
    PASS  slack        36 of 36 items passed, 5772 s
    PASS  corners      11 of 11 items passed, 5772 s
    PASS  power        4 of 4 items passed, 7044 s
    PASS  exceptions   3 of 3 items passed, 7700 s
    PASS  clocks       16 of 16 items passed, 7700 s
    PASS  constrained  19 of 19 items passed, 7700 s
    PASS  sdc          23 of 23 items passed, 7705 s
    PASS  ir           2 of 2 items passed, 9941 s
    PASS  routing      6 of 6 items passed, 12885 s
    PASS  drc          3 of 3 items passed, 14810 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       7 of 7 items passed, 1143 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared

Figures
-------

The worst slacks equal r19's to the femtosecond, read from the run's
timing tables (``timing/MODE/CORNER/sta.tsv``), in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +1.9
     - +116.6
     - +177.3
     - +40.4
     - +25.5
     - +15.0
   * - shift
     - +391.7
     - +486.9
     - +537.9
     - +40.4
     - +25.5
     - +15.0

No endpoint fails, so the total negative slack is 0 at every corner.
Recorded figures: 22,299 synthesized cells, 8,401.9 um2 of cells, die
243,124 um2, core 240,969 um2, 2.14 m of wire, 380.15 mW with the eight
tiles at 34.28 mW each, 63,478 timed endpoints.

IR drop, and the sum of both levels
-----------------------------------

The drop check's voltages equal r19's (VDD 11.8 mV at ``u_tile2``, VSS
11.7 mV at ``u_tile4``, 1.68 % of 0.70 V against 1.8 %). ``make ir-report
IR_TILE_RUN=build/signoff/kb_tile_r15 IR_TOP_RUN=build/signoff/kb_top_r20``
now reads this run's report and adds the tile's own drop at each
instance::

    VDD   u_tile2     11.764    3.203   14.967     18.709        2.673     21.00  pass
    VSS   u_tile4     11.750    3.583   15.333     19.166        2.738     21.00  pass
    0 of 18 over 3.0 % of 0.7 V, the supply of both runs, at 1.25 x power
    IR REPORT PASS

With the top's part from the layout tool's solver (``build/ir_router``,
the r17 solve on the same powers) the worst sum is 1.598 % (VSS,
``u_tile4``).

What was not run
----------------

The drc check ran on 496 of the die's 2,478 windows, as in r19, and
682,664 markers in 13 rules that stock blocks break too are not judged.
IR drop is judged at the typical corner only.
