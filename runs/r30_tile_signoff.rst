r30: the tile of revision 1.1 signed off
========================================

``signoff run signoff/kb_tile_r1_1.toml -j 8 --record`` on the tile's final
ECO (commit 622e465's scripts and RTL patch, tile DEF ``b186bf52...``),
in a clone of that commit whose build held release 1.0's tile, ran in 44
minutes beside the top's first whole run and the CI rehearsal:

::

   PASS  frozen       6 of 6 items passed, 423 s
         note: placement: frozen.except allows 30 changes
         note: clock_tree: frozen.except allows 98 changes
   PASS  electrical   13 of 13 items passed, 594 s
   PASS  slack        30 of 30 items passed, 605 s
   PASS  mutants      2 of 2 items passed, 1891 s
   PASS  power        3 of 3 items passed, 2238 s
   PASS  ir           2 of 2 items passed, 2451 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kb_tile_r1_1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Its 16 figures are the rows ``kb_tile_r1_1`` of ``runs/signoff.csv``. The
design bench is the tile's own (``+test=workload``, ``reset``,
``registers``, ``traffic`` and two ``location`` runs), which reaches 100 %
of the tile's lines and branches and catches 30 of 30 mutants and 20 of 20
in the control draw.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r23)
     - revision 1.1 (this run)
   * - setup at SS, TT, FF
     - +21.9, +102.8, +139.7 ps
     - +22.5, +101.9, +141.3 ps
   * - hold at SS, TT, FF
     - +26.2, +15.3, +8.2 ps
     - +26.2, +15.3, +7.8 ps
   * - scan shift setup at SS, hold at FF
     - +1,758 ps, +8.2 ps
     - +1,757 ps, +7.8 ps
   * - clock skew, port register skew at SS
     - 20.9 ps, 11.7 ps
     - 20.5 ps, 12.1 ps
   * - power at the peak workload (TT)
     - 34.28 mW, on the top's bench
     - 34.97 mW, on the tile's own bench
   * - IR drop VDD, VSS (TT, limit 0.6 %)
     - 0.458 %, 0.512 %
     - 0.460 %, 0.502 %
   * - utilization
     - 58.7 %
     - 59.2 %
   * - cells added, removed, resized, moved
     -
     - 429, 30, 0, 0 (goals 560, 30, 0, 0)
   * - nets rerouted
     -
     - 2,245 (goal 2,500)
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - mutants, control mutants
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20

Every figure of the release holds within 2 ps. The worst setup path at SS
is now ``u_regs.addr_a[5]`` to ``u_regs.map_word_b[8]``, a table read
multiplexer that ``addr_a[5:2]`` also feeds into the new ``read_index_b``.

The rtl check notes, as at release 1.0, that 48 of its 31,719 compare
points (the profile entries' parity bits, ``g_profile[*].stored[86]``) rest
on 20,000 random cycles and not on a proof. ``make r1_1-tile-equiv`` proves
the same netlist equal to the patched RTL as a whole, these points
included.

Not in this run: the slow corner's power and drop, which the configuration
``kb_tile_r1_1_slow_power`` gives.
