r13 and r15: the tile signed off
================================

The tile of commit 705ea49 (M5 straps 0.312 um every 2.16 um, key and
answer outputs on BUFx4f; built with ``make tile THREADS=8``) had two whole
runs of the sign-off command on one copy of its layout, at 6 cores each.

r13, ``signoff run signoff/kb_tile.toml --record`` (56 minutes), passed 26
checks, IR drop among them, and wrote ``runs/signoff.csv``. Its record check
failed only because ``signoff/pending`` still listed the record as open when
the run began; the row was then removed.

r15, ``signoff run signoff/kb_tile.toml`` on the same layout (53 minutes),
compared its figures with that record and passed::

    PASS  lock, placement, size, design, structure, lvs, parasitics, electrical,
          corners, slack, equiv, crossings, routing, bench, coverage, rtl, grid,
          exceptions, clocks, constrained, sdc, drc, gatesim, mutants, power,
          ir, record (18 of 18 items)
    N/A   frozen, rebuilt, antenna, macros, levels, goals, faults
    SIGNOFF PASS kb_tile: 27 passed; not applicable: frozen, macros, antenna,
          rebuilt, levels, goals, faults

.. list-table:: Figures of r15
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +21.9 / +102.8 / +139.7 ps
   * - hold slack, func, SS / TT / FF
     - +26.2 / +15.3 / +8.2 ps
   * - setup slack, shift, SS; hold, shift, FF
     - +1,758 ps; +8.2 ps
   * - clock latency, skew, port skew (SS)
     - 218.4 ps, 20.9 ps, 11.7 ps
   * - clock slew (typical)
     - 40.6 ps (limit 60)
   * - power at the peak workload (typical corner)
     - 34.28 mW: internal 16.45, switching 17.77 (clock 5.97), leakage 0.07
   * - static IR drop at that power
     - VDD 0.458 % (3.2 mV), VSS 0.512 % (3.58 mV), limit 0.6 %; worst at
       the key drivers at (100.2, 102.3) and (100.2, 103.1) um
   * - utilization, cell area, placed cells, registers
     - 58.7 %, 7,236 um2, 40,791, 10,294
   * - mutants, control mutants, lines, branches
     - 100 %, 95 %, 100 %, 100 %
   * - router violations, DRC violations
     - 0, 0

What the checks rest on, from their notes: rtl proves 10,246 of 10,294
registers' next states, and the other 48 (bit 86 of the stored profile
entries, their parity) rest on 64 random runs of 20,000 cycles with no
difference; equiv and rtl compare with ``scan_en`` = 0 and leave the 26
``scan_out`` bits out (the scan shift run covers them); drc ran the flow's
deck on 36 of the die's 143 windows, and its 84,865 markers lie in 10
rules that stock blocks break too, which the command does not judge; the
kit has no LVS deck, so lvs traced the GDS's metal and vias to the cells'
pins; IR drop is static, with the supplies ideal at the tile's 16 M6 pin
shapes of each net.
