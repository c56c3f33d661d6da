r14 and r16: the top on the signed-off tile
===========================================

r14: layout and flat timing
---------------------------

The top was rebuilt three times on the way to the signed-off tile, each
time with ``make top THREADS=8`` (about 11 minutes to GDS):

.. list-table::
   :header-rows: 1

   * - build
     - setup SS
     - hold FF
     - slew violations
     - what it showed
   * - tile with four-times key drivers, T3 by the tiles
     - +14.9
     - +5.4
     - 3
     - an east tile's answers across the west tile (338 ps at a
       receiver), and a west tile's key over 241 um of wire to T3 (321 ps)
   * - key receivers at the east strip, T3 behind them
     - -18.7
     - +8.3
     - 0
     - T3 to the key pins, 84 um through three two-times buffers
   * - T3 by the key pins, hold aimed 8 ps
     - +3.5
     - +3.3
     - 0
     - flat: the key outputs' hold -3.8 ps at FF
   * - hold aimed 16 ps; tile M5 0.312 um every 2.16 um
     - +12.0
     - +16.0
     - 0
     - the layout signed off below

The last build (flow, extracted): global routing with no overflow, no
router DRC violation, no slew, load or fanout violation; setup +12.0 ps at
SS, hold +30.8 ps at SS and +16.0 ps at FF; clock latency 634.9 ps at SS
with 22.1 ps of skew, 409.4 ps at FF; 63,492 cells of the top's own
(9,116 um2), 15.2 % of them SLVT.

``make flat-timing`` on it (about 2 minutes, every mode and corner), with
the routed tile's netlist and parasitics in all eight instances:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, registers
     - hold, registers
     - setup, ports
     - hold, ports
   * - func SS
     - +12.93
     - +26.49
     - -10.76
     - +52.36
   * - shift SS
     - +376.38
     - +26.49
     - +583.77
     - +52.36
   * - func FF
     - +310.10
     - +8.33
     - +173.38
     - +17.96
   * - shift FF
     - +533.21
     - +8.33
     - +628.23
     - +17.96

``FLAT TIMING PASS``. The ports' column counts the port budgets from the
register nearest the mean clock arrival of every register, the tiles'
included; the top's sign-off run takes it over the top's own registers,
where the key outputs meet setup by +12.0 ps. At the tile boundaries the
worst slack was 72.9 ps of setup (T2 into ``u_tile3`` at SS) and 24.2 ps of
hold (``u_tile7``'s keys at FF), and the two sides' mean clock arrivals lay
up to 19.7 ps apart (``u_tile3``'s inputs at SS), against the aim of about
15 ps.

The first whole run of the top on this layout was stopped by the machine's
out-of-memory killer 58 minutes in, while a whole run of the tile ran beside
it; the sign-off process held 16 GB. Before that it had failed crossings:
no ``[[crossing]]`` entry named the register port's handshake, its held
fields, the reset pins or the scan data into the tiles. The entries now
stand in ``signoff/kb_top.toml``, and ``--only crossings`` passed 9 of 9
items.

r16: whole run
--------------

``signoff run signoff/kb_top.toml --record -j 4`` on a copy of that
layout, with the tile's views and its whole run r15 (``SIGNOFF PASS``),
started alone on the machine. The command runs its memory-heavy steps one
at a time here, so the run is long; what it had reported when this record
was written::

    PASS  lock, size, structure, design, equiv, rtl, bench (13 of 13 items),
          coverage, crossings (9 of 9), gatesim (18 of 18), mutants,
          placement, grid, macros, power, lvs (7 of 7, 7,513 s),
          electrical (13 of 13), parasitics, corners, slack (36 of 36, 7,978 s)
    N/A   frozen, rebuilt, antenna
    note  slack: timed by the project's Liberty views as given, not flat: kb_tile

Power: every tile counts with the 34.28 mW of its own run, and the drop
analysis of VDD summed 382 mW for the top with its eight tiles. Its log
gives the worst drop as 17.1 mV (2.44 %, limit 1.8 %) and the mean as
1.62 mV. Binned in 25 um squares, the worst bins lie over the four west
tiles (16.1 to 17.1 mV), then the east tiles and the west strip (12 to
14 mV); the worst node is on ``u_tile2``'s supply at (141.97, 234.83) um.
Each tile's current comes from M9 down M8 and the M7 straps (0.544 um
every 10.8 um) onto the tile's M6 pins, so the M7 straps and their vias
over the tiles are where the grid is to be made denser. The row stands in
``signoff/pending``.

Not yet reported: the VSS drop, clocks, sdc, constrained, exceptions,
routing, DRC, levels, goals, faults and record. The timing sessions' path
reports, five paths a path group, give the least setup slack as +15.2 ps at
SS (header inputs into T1), +137.0 ps at TT and +192.9 ps at FF in func
mode, and the least hold slack as +36.2 ps at SS, +23.2 ps at TT and
+15.2 ps at FF (between two of T3's key registers).
