r24: power and IR drop at the slow corner, both levels
======================================================

The specification argues that the drop taken at the typical corner stands
for the slow one. Leakage rises steeply at 100 C, and the worst sum of both
levels at 1.25 times the peak power was 2.74 % of the 3 % limit (r21 and
r22), so both levels were measured at SS (0.63 V, 100 C) on the layouts
that release 1.0 signs off (tile DEF ``cfe11844...``, top DEF
``9ae9e5f3...``).

Runs
----

``signoff/kb_tile_slow_power.toml`` and ``signoff/kb_top_slow_power.toml``
differ from each level's configuration only in taking power and drop at SS.

- Tile: the whole run ``signoff run signoff/kb_tile_slow_power.toml -D
  layout=build/base/kb_tile -j 4`` (62 minutes, beside the release's tile
  run). Every check passed but record, which failed because
  ``runs/signoff.csv`` has no row for that configuration's name; the run
  was for its power and drop, and its timing figures equal r22's.
- Top: ``signoff run signoff/kb_top_slow_power.toml --only power,ir -D
  tile_run=build/signoff/kb_tile_ss -j 2`` (74 minutes, beside the
  release's top run), which charged each tile the 28.18 mW of the tile's
  run at SS. Two earlier starts were stopped for memory by the watch on the
  machine's free memory, during the drop step; the third was allowed to use
  swap.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - TT, 0.70 V (r22, r21)
     - SS, 0.63 V (this run)
   * - tile power
     - 34.28 mW (leakage 0.065)
     - 28.18 mW (leakage 0.484)
   * - tile drop, VDD / VSS
     - 3.20 mV, 0.458 % / 3.58 mV, 0.512 %
     - 2.90 mV, 0.461 % / 3.24 mV, 0.515 %
   * - top power, whole
     - 381.3 mW
     - 312.5 mW (tiles 225.45, the top's own 87.06, leakage 0.71)
   * - top drop, VDD (``u_tile2``)
     - 11.77 mV, 1.68 %
     - 10.75 mV, 1.707 %
   * - top drop, VSS (``u_tile4``)
     - 11.76 mV, 1.68 %
     - 10.74 mV, 1.705 %
   * - worst sum at 1.25 x, VDD (``u_tile2``)
     - 2.674 %
     - 2.709 %
   * - worst sum at 1.25 x, VSS (``u_tile4``)
     - 2.739 %
     - 2.774 %

``make ir-report IR_TILE_RUN=build/signoff/kb_tile_ss
IR_TOP_RUN=build/signoff/kb_top_ss IR_OUT=build/ir_ss IR_ROUTER_OUT=``:

::

   rail  instance    top mV  tile mV   sum 1x  sum 1.25x  % of supply  limit mV  verdict
   VDD   u_tile2     10.751    2.902   13.653     17.066        2.709     18.90  pass
   VDD   top cells    6.905    0.000    6.905      8.631        1.370     18.90  pass  clkbuf_leaf_17_clock_tap36332
   VSS   u_tile4     10.739    3.244   13.983     17.479        2.774     18.90  pass
   VSS   top cells    7.391    0.000    7.391      9.239        1.466     18.90  pass  crossing_drive2651
   0 of 18 over 3.0 % of 0.63 V, the supply of both runs, at 1.25 x power
   IR REPORT PASS

What it shows
-------------

Power falls by a fifth at SS, since the supply is 10 % lower and the
switched charge falls with it, and leakage, though seven times the typical
corner's, is under 2 % of the total. The drop in millivolts falls with the
current, but the supply falls too, so the share rises a little: the worst
sum is 2.774 % at SS against 2.739 % at TT, 0.226 points under the limit.
The slow corner is therefore the one that counts, and the integration notes
and the README give it. The top's own share at SS, 1.707 %, is within its
1.8 % and the tile's, 0.515 %, within its 0.6 %.
