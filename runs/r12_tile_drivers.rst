r12: tile output drivers and its second whole sign-off run
===========================================================

The top's routed run r10 left two slew violations on T3 inputs, 342 and
337 ps against the flop's 320 ps. Both nets came from a west tile's key
outputs, which cross the east tile of the row in its M6 bands, where the top
can place no buffer: the tile's two-times port buffer drove 214 um of wire,
42 fF. A rebuild of the top showed the same on an east tile's register
answers across the west tile (338 ps at a west-strip receiver). The tile now
drives ``key_*``, ``cfg_ack`` and ``cfg_rdata*`` with BUFx4f, chosen in its
placement stage and held there, and its constraints load the keys with
45 fF (they said 30 fF). ``make tile`` then routed with no router DRC
violation, setup +21.5 ps at SS and hold +4.3 ps at FF (flow, extracted).

``signoff run signoff/kb_tile.toml --record`` on a copy of that layout (59
minutes at 6 cores) passed 25 checks and failed two::

    FAIL  ir      drop/VDD: 0.65743 % (at most 0.6), 4.6 mV at output4790 (100.224, 103.41)
                  drop/VSS: 0.742 % (at most 0.6), 5.19 mV at output4793 (100.224, 103.68)
    FAIL  record  fail pending/*: nothing fails under the pending row kb_tile:record: remove the row

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +32.6 / +97.3 / +130.2 ps
   * - hold slack, func, SS / TT / FF
     - +26.1 / +16.7 / +8.2 ps
   * - setup slack, shift, SS
     - +1,764 ps
   * - clock latency, skew, port skew (SS)
     - 220.1 ps, 17.5 ps, 6.9 ps
   * - clock slew (typical)
     - 38.7 ps
   * - power at the peak workload (typical corner)
     - 33.5 mW, leakage 0.06 mW
   * - utilization, cell area
     - 58.8 %, 7,247 um2
   * - mutants, control mutants, lines, branches
     - 100 %, 95 %, 100 %, 100 %
   * - router violations, DRC violations
     - 0, 0 (31,666 markers of the flow's deck in 9 rules that stock
       blocks break too, on 36 of 143 windows)

Binned in 5 um squares, the drop peaked where the upper M6 band (y = 98.7
to 112.8 um), which has no tile strap, meets the east edge, at the key
drivers: 4.6 mV on VDD and 5.2 mV on VSS, against up to 3.9 mV in the same
band at the west edge and under 3 mV elsewhere. Their current goes up and
down the M5 straps to the nearest M6 strap outside the band, about 7 um
away. M5 was 39 % used at global route, so its straps went from 0.216 um
every 2.7 um to 0.312 um every 2.16 um (the kit's widths on M5 are 0.216 and
0.312 um, not 0.288), 1.8 times the conductance. The tile then routed with
no router DRC violation, setup +12.9 ps at SS and hold +8.3 ps at FF (flow,
extracted); global routing ran 372 tracks into the reserve, most on M3, with
no edge short of real tracks. The next whole run is r13.

The record check failed only because ``signoff/pending`` still listed the
record as open; the row is removed.
