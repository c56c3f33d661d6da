r01: trial synthesis and the lane count
=======================================

The specification sets ``LANES`` at trial synthesis to the value whose total of
eight tiles and the top's own cells comes nearest 315,000. The
tile was synthesized at one, two and three lanes with the project's synthesis script (SS
Liberty, all three Vt flavours, registers kept, no scan) and the top at
three lanes with the tiles as black boxes (``make tile-counts``,
``make top-synth``).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - tile cells
     - tile flip-flops
     - clock gates
     - tile area (um2)
     - chains of 400
   * - 1
     - 16,525
     - 5,664
     - 162
     - 2,879
     - 15
   * - 2
     - 24,743
     - 7,979
     - 243
     - 4,283
     - 20
   * - 3
     - 33,066
     - 10,294
     - 324
     - 5,699
     - 26

The top's own logic synthesized to 22,307 cells at three lanes, 10,921 of
them flip-flops. Its T3 key register has 1,360 fewer flip-flops at two lanes
and 2,720 fewer at one, with as many inverters on their outputs, so the top
was put at about 19,600 and 16,900 cells there rather than run it again.
Eight tiles and the top then come to about 149,000, 218,000 and 287,000
cells, so three lanes is nearest and ``LANES`` = 3 was set in the RTL
package. The plan's estimate of 36,000 cells a tile at two lanes was high:
a lane came out near 8,300 cells and the shared lookup near 6,900.

The chain counts follow from the flip-flops: 26 chains of at most 396 in a
tile, and 28 on ``clk`` plus one on ``reg_clk`` at the top.

What was not done: the top was not synthesized at one and two lanes, and
the counts do not include the scan swap, which changes no cell count, or
the buffers of placement.
