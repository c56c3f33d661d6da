r07, r08: tile clock tree, routing and timing sign-off
======================================================

The tile went from placement through the clock tree, global and detailed
routing, fill and extraction to GDS (``make tile``, about 4 minutes at 4
threads), and ``signoff run signoff/kb_tile.toml --only
slack,electrical,clocks`` judged the routed layout (r08).

.. list-table::
   :header-rows: 1

   * - stage
     - cells, utilization
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - latency SS / FF (skew)
   * - placement, ideal clocks
     - 37,801, 55.8 %
     - +26.1
     - +15.0
     -
     -
     -
   * - clock tree
     - 40,320, 58.3 %
     - +25.1
     - +15.4
     - +137.8
     - +8.1
     - 224.9 (12.5) / 147.9 (12.8)
   * - global route, after repair
     -
     - +12.5
     - +12.5
     - +134.6
     - +7.8
     - 230.6 (21.6) / 150.4 (17.9)
   * - routed and extracted
     - 41,344, 59.1 %
     - +19.7
     - +25.8
     - +139.0
     - +9.1
     - 218.2 (19.7) / 142.4 (14.5)

The tree has 453 buffers, aimed at 50 ps of slew with buffers 40 um apart,
because an aim of 60 ps gave 62 ps on leaf wires that were estimated on M5
but routed lower. Hold repair added about 3,000 buffers, mostly on the short
QN to SI hops of the chains. The router finished with no DRC violation after
routing and after fill. Global routing left 3 to 10 tracks over the derated
capacity on M4 beside the M5 straps and in the crossbar, with real tracks
still free on every edge, and the detailed router closed them.

An earlier layout failed the electrical check on 13 clock gate test enable
pins (328 ps against 320 ps): the router's timer gives a net under case
analysis a nominal slew, so the scan enable tree was never repaired. The
route stage now repairs that tree with the constant lifted.

Sign-off's timing checks on the routed tile (r08) all pass:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (func)
     - hold (func)
     - setup (shift)
   * - SS
     - +21.8 ps
     - +25.5 ps
     - +1,753 ps
   * - TT
     - +97.7 ps
     - +15.3 ps
     - +1,829 ps
   * - FF
     - +138.9 ps
     - +9.0 ps
     - +1,871 ps

Clock latency is 217.9 ps at SS, 168.8 ps at TT and 142.6 ps at FF, with
19.4 ps of skew, 7.8 ps of port skew and 38.9 ps of clock slew at TT (limit
60). The run took 38 minutes, most of it in the clocks check.

Not checked here: DRC and LVS of the GDS, power and IR drop, which the whole
run covers.
