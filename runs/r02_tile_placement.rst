r02, r03: tile placement at two and three lanes
===============================================

The tile flow (``make tile``) sizes the die from the scan netlist at 60 %
utilization and 1.25:1, swaps the flip-flops for scan flip-flops, places
with timing, stitches the chains by location and repairs. The first run was
at two lanes, before the lane count was set.

.. list-table::
   :header-rows: 1

   * - figure
     - r02, ``LANES`` = 2
     - r03, ``LANES`` = 3
   * - die (um)
     - 88.56 x 110.16
     - 101.63 x 126.90
   * - cells without taps
     - 27,902
     - 37,831
   * - utilization
     - 55.3 %
     - 55.4 %
   * - setup WNS / TNS (ps)
     - -0.6 / -0.6
     - 16.1 / 0
   * - hold WNS at SS (ps)
     - 15.9
     - 14.9
   * - SLVT share of cells
     - 1.5 %
     - 1.9 %

At two lanes the one failing path ran from the register block's profile read
word to the profile parity status bit (421 ps of logic and 107 ps of wire over
58 um). At three lanes the worst path is the range compare of the shared
lookup, from the range value register through a fanout of 32 to the hit
register::

    u_shared.range_value2[2]/QN (SDFHx1_ASAP7_75t_SL)      68.2
    rebuffer5529/Y (INVx2_ASAP7_75t_SL)   fanout 32        173.3
    _51301_/Y (AO32x1_ASAP7_75t_SL)                         602.9
    u_shared.hits3[13]/D                  slack             16.1

The chains first failed at three lanes (10,294 flip-flops need chains of 515
with 20 chains); the chain count is now read from the RTL package. Later
runs loaded the tile's key and register answer outputs with 30 fF, the wire
across the neighbouring tile, and added a setup repair to placement: the
tile then placed at +26.1 ps with 37,801 cells and 55.8 % utilization.

Not checked at this stage: clock tree, hold at FF, routing.
