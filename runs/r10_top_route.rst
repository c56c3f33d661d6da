r10: top clock tree and routing
===============================

The top went from placement to GDS with ``make top`` (about 13 minutes at 8
threads: tree 75 s, routing 340 s, final views 52 s, GDS with the eight
tiles merged 159 s).

The tree builder alone could not clock the top: it put its root 450 um
from the clock pin and left unbuffered wires of about 600 um, with 1.3 ns of
slew and 1.2 to 1.9 ns of latency, with the tiles' insertion delay used or
not. The top's tree is therefore built in two parts. A trunk of repeaters
every 60 um runs from the clock pin into an H-tree up each strip, with one
tap for each strip and row, and the tree builder makes the leaf trees under
those taps and the register clock's own tree. Each tile's clock pin hangs
off its row's node, and a balancing pass with delay cells aims every tap at
the latest and each tile pin at that minus the tile's insertion delay
(about 207 ps at SS and 137 ps at FF from its Liberty views). The pass runs
after the tree, after each global route and after routing, and the tree's
cells are then held from repair.

The first global route overflowed by 2,129 tracks in the channel mouths by
the west strip: the buffers that drive the east tiles had drifted away from
the M6 bands, so the router took most wires through the channels. The
floorplan now deals each east tile's pins into lanes (198 nets in each of
the three bands and the rest in the half-channels), with each buffer held in
front of its lane. The tiles' M6 pins sat 16 nm off the top's M6 tracks,
which stopped detailed routing (DRT-0073), so the tiles now snap to the M6
grid too. Supply straps in the central channel shorted the west tiles' key
pins, and are kept out of it.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - overflow
     - DRC
   * - placement, ideal clocks
     - +36.6
     - +25.6
     -
     -
     -
     -
   * - clock tree
     - +2.0
     - +22.3
     - +134.5
     - +8.0
     -
     -
   * - first global route
     - -12.8
     - +21.7
     - +140.4
     - +2.2
     - 0
     -
   * - routed and extracted
     - +2.1
     - +23.6
     - +146.1
     - +8.1
     - 0
     - 0

Clock latency is 605 ps at SS with 22.8 ps of skew. The tiles' clock pins
arrive 197 to 221 ps ahead of the top's mean at SS, and S1 against T2 lies
within -17.0 to +9.3 ps, S5 against T3 within -18.3 to +4.5 ps (tiles 0 and
2 are past the plan's 15 ps at SS; every tile is within 15 ps at FF). Hold
into the tiles is +148.5 ps at SS and +58.4 ps at FF, out of them +25.4 and
+11.5 ps. The top has 59,214 cells without taps after routing, most of the
growth hold buffers on the header inputs to T1, where 5 % OCV applies to
600 ps of latency. Two T3 inputs break the slew limit (342 and 337 ps
against 320), on west-tile keys that cross the east tile unbuffered.

Not checked yet: sign-off's timing checks on the routed top, flat timing
with each tile's own parasitics, power and IR drop.
