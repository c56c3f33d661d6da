r33: CI rehearsal and the tile's slow corner of revision 1.1
============================================================

CI rehearsal
------------

``bash .ci/run`` ran with ``CI=true`` and an empty ``HOME`` in a clean clone
of commit 9f2e769 with an empty build folder, beside the tile's slow-corner
runs. It built release 1.0 from nothing and found both DEFs equal to the
release's (``release_layouts: pass``), so release 1.0 still rebuilds bit for
bit on this revision's work. It ended with 21 passed and 2 failed in 3,371
s: the function checks of both revision 1.1 configurations started before
the patched copy of the sources existed, and found no files. CI now makes
the copy first (commit bd5bc05), and the rehearsal ran again in the same
clone on that commit, with the layouts already built:

::

   23 passed, 0 failed
   ci exit 0 1986 s

In that second round the function checks were the longest job (revision
1.1's top: bench 14 items, coverage 100 % of 500 lines and 160 branches,
mutants 29 of 30 and 20 of 20 in control; its tile: coverage 100 % of 340
lines and 116 branches, mutants 30 of 30 and 20 of 20). The draw on the
final RTL left one survivor at the top (21, ``u_tile5.u_regs.map_word_b[16]``
stuck at 0 in the parity that stage E registers for a class map read of
lane 2), which the bars allow. The top bench's ``location`` run now reads a
good and a bad class map word with the enable bit set in every tile and
lane, which catches it: ``--only lock,design,bench,coverage,mutants`` then
gave 30 of 30 and 20 of 20, coverage 100 %, and the 10 runs took 37.7 s
together. A hand edit that drops that bit from lane 2's read parity makes
the run fail in every tile. A clean CI run is about the first round's flow part plus the ECO,
about 45 minutes on a quiet machine, over the 30 minutes aimed at; the
routed floorplan check (about six minutes on the top) was moved to ``make
signoff`` for that reason, and the rest stays, since the ECO, its
equivalence and the patched benches are what a landing must not break.

The tile's slow corner
----------------------

``signoff run signoff/kb_tile_r1_1_slow_power.toml -j 4 --record`` on the
tile of r30, 58 minutes beside the CI rehearsal:

::

   PASS  power        3 of 3 items passed, 2888 s
   PASS  ir           2 of 2 items passed, 3253 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kb_tile_r1_1_slow_power: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 at SS (r24)
     - revision 1.1 at SS (this run)
   * - power at the peak workload
     - 28.18 mW (the top's bench)
     - 28.74 mW (the tile's own bench), leakage 0.486 mW
   * - IR drop VDD, VSS (limit 0.6 %)
     - 0.461 %, 0.515 %
     - 0.462 %, 0.505 %

Its rows ``kb_tile_r1_1_slow_power`` are in ``runs/signoff.csv``, so its
record check compares from now on.

Release 1.0's tile at the slow corner
-------------------------------------

Release 1.0's slow-corner configuration of the tile had failed only its
record check, for want of a row (r24). ``signoff run
signoff/kb_tile_slow_power.toml -j 3 --record`` ran on release 1.0's tile
(DEF ``cfe11844...``) in the clean clone of r26, in 1 h 49 min beside the
other runs, and recorded its rows:

::

   PASS  ir           2 of 2 items passed, 5939 s
   PASS  mutants      2 of 2 items passed, 6528 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kb_tile_slow_power: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures are r24's: 28.18 mW at SS, drop VDD 0.461 % and VSS 0.515 %.
The top's slow-corner configurations of both revisions have not run with
``--record``; release 1.0's needs the top's whole run at SS (about four and
a half hours), and revision 1.1's waits for the top's whole run.
