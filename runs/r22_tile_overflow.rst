r22: the tile's global-route overflow, and its whole run with its own bench
===========================================================================

The tile routes with no router violation, but its global route ends 372
tracks over the derated capacity (474 before the repair on global routes),
in the reserve that the flow keeps on each layer. The aim was no overflow.
This record gives where the overflow lies, the builds that tried to remove
it, and the tile's whole run with the new bench of the tile alone.

Where it lies
-------------

The router's final table puts 454 of the 474 tracks on M3, which is 60 %
used, against 45 % on M5. Every marker is on a vertical edge, one track
over, and they lie in a stripe from y = 70 to 95 um across the tile's
width: between the middle and the upper M6 band kept for the top, where
the placement is densest (3,000 to 3,500 cells in each 10 um of height,
against about 2,450 elsewhere). The router names (84.4, 71.8) um as the
tightest spot, at 104 % of what detailed routing can fill.

Builds
------

Each from the floorplan on, at 3 to 6 threads. Overflow is the router's own
total, after the repair on global routes and, in brackets, before it.

.. list-table::
   :header-rows: 1

   * - build
     - change
     - overflow
     - setup SS
     - hold FF
   * - r15 (kept)
     - placement density 0.62, M2 and M3 keep a quarter of their tracks
     - 372 (474)
     - +12.9 ps
     - +8.3 ps
   * - 1
     - density 0.58
     - 138 (37)
     -
     -
   * - 2
     - the placer swells cells where routes are congested, aiming at 0.9 of
       the capacity
     - 96 (121)
     -
     -
   * - 3
     - 1 and 2 together
     - 136 (135)
     - +15.9 ps
     - +8.5 ps
   * - 4
     - density 0.56, aiming at 0.85
     - 154 (154)
     - +8.2 ps
     - +10.2 ps
   * - 5
     - 2, and M3 keeps a fifth of its tracks
     - 60 (69)
     - +13.9 ps
     - +8.1 ps

All five routed with no router violation. Spreading the cells and swelling
them in the congested stripe took 59 to 84 % of the overflow off, but each
left the stripe over M3's capacity.

The cause
---------

The grid table of the tile (``make handoff``, ``kb_tile.grid.txt``) shows
what takes M3: each M2 rail meets each M5 strap through a via stack whose
V2 has eight cuts in a row across the strap (``VIA23_1_8``), with V3 and V4
of six and five cuts, 10,626 stacks a net. The M3 landing of each stack
covers eight or nine vertical M3 tracks, and the stacks stand every 0.27 um
up each strap, so every M3 track under a strap is closed from the bottom of
the tile to the top. Two straps of 0.312 um every 2.16 um thus close about
18 of the 60 M3 tracks in each step. Once the stacks are narrowed, the
router's M3 capacity rises by a quarter (below). The current that a stack carries is about 5 uA
(34 mW over 10,626 stacks of a net at 0.70 V), so a stack needs few cuts.

With ``add_pdn_connect -max_columns`` on the M2 to M5 connection, the M3
tracks under the straps open. M3 capacity is the router's sum over gcell
edges before its derating:

.. list-table::
   :header-rows: 1

   * - build
     - change
     - M3 capacity
     - overflow
     - setup SS
     - hold FF
     - SLVT
   * - r15 (kept)
     -
     - 470,126
     - 372 (474)
     - +12.9 ps
     - +8.3 ps
     - 5.2 %
   * - 6
     - two cuts a via
     - 563,144
     - 10 (24)
     - +11.5 ps
     - +5.4 ps
     - 5.0 %
   * - 7
     - one cut a via
     - 589,043
     - 10 (12)
     - +18.9 ps
     - +10.1 ps
     - 5.5 %
   * - 8
     - two cuts, with build 2's placement
     - 563,144
     - 8 (3)
     - +17.8 ps
     - +9.1 ps
     - 10.5 %
   * - 9
     - one cut, with build 2's placement
     - 589,043
     - 1 (0)
     - +26.4 ps
     - +9.0 ps
     - 11.2 %

All routed with no router violation. Build 9 leaves one track over on one
M5 edge after the repair on global routes, and none before it, at 59.7 %
utilization (7,407 um2 of cells with taps, against 7,236 in r15). Its
drop has not been analysed, so the grid change is left for a later build,
with a drop run of the tile and the top's layout on its views. The tile's
layout here stays as it is: its rebuild with the flow of commit e47dc34 (setup
aim of zero, overflow from the router's table) gave the same DEF as r15,
bit for bit. The overflow stays open at 372 tracks in the signed-off
layout.

Whole run
---------

The tile's configuration now runs the bench of the tile alone
(``tb/kb_tile_tb.sv``) beside the top's bench, for its coverage and mutant
checks. On its own (``--only lock,design,bench,coverage,mutants``, -j 4) it
caught 30 of 30 mutants and 20 of 20 in the control draw, survivor 105 of
r06 among them (the reset value of ``cfg_ack`` inverted), with lines and
branches at 100 %. The sign-off's bench check runs only the design's own
bench, and a release draw counts only that one.

The whole run, ``signoff run signoff/kb_tile.toml --record -j 6`` on the
kept layout, says ``SIGNOFF PASS kb_tile``: 27 checks passed, and frozen,
macros, antenna, rebuilt, levels, faults and record are not applicable
(record wrote its 16 figures, which equal r15's). It took 45 minutes beside
the start of the top's whole run. Its figures are r15's: setup +21.9 ps at
SS and hold +8.2 ps at FF, 34.28 mW, VDD 0.458 % and VSS 0.512 % of drop.
Its mutant check notes that a release counts the control draw by the
design's own bench alone, which catches 95 %.

::

   PASS  mutants      2 of 2 items passed, 2206 s
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   PASS  power        3 of 3 items passed, 2577 s
   PASS  ir           2 of 2 items passed, 2692 s
   SIGNOFF PASS kb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Power and drop at the slow corner
---------------------------------

``signoff/kb_tile_slow_power.toml`` differs from the tile's configuration
only in taking power and drop at SS. Its power and IR checks on the kept
layout (``--only power,ir -j 4``, 36 minutes) pass:

.. list-table::
   :header-rows: 1

   * - figure
     - TT, 0.70 V (r15)
     - SS, 0.63 V
   * - power
     - 34.28 mW
     - 28.18 mW
   * - leakage
     - 0.065 mW
     - 0.484 mW (1.7 % of the total)
   * - VDD drop
     - 3.203 mV, 0.458 %
     - 2.902 mV, 0.461 %
   * - VSS drop
     - 3.583 mV, 0.512 %
     - 3.244 mV, 0.515 %

The top's run at SS was stopped three times for memory beside the whole
runs, twice by a watch on the machine's free memory, and the one whose
power step finished charged the tiles no power, since it read this partial
tile run, which the sign-off does not take as the tile's power. A top run at
SS needs a whole tile run at SS, or the tile's power given in its
configuration.
