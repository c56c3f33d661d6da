r04, r05: top placement and the register bus relay
==================================================

The first placement of the top (r04), with the floorplan of the plan and
the register bus run in one hop from the core-side register logic in the
south strip to each tile's bus stage, missed by 71 ps on 9 endpoints::

    u_core_regs (south strip) -> g_bus[6].u_tile_bus (row 3)   -71.0
    read data back from row 3                                  -43.0

The hop is over 500 um. A relay register was added halfway up the west strip
(``kb_bus_relay``, with its own placement region), which also merges the
eight return words, so no hop is longer than about 300 um. The same run
showed 2,104 slew violations into T3 from the west tiles' key outputs, which
cross the east tile unbuffered in its M6 bands. The tile's key outputs now
drive a 30 fF load in its own constraints.

With the relay and the crossing drivers (r05), the top placed at +51.9 ps
with no failing endpoint and hold +28.7 ps at SS. Its own cells are 40,486
after placement (22,307 after synthesis, plus 4,831 port buffers and 2,928
buffers at the edges of the crossing wires). 16 slew violations remained, on
the east tiles' register answers across the west tile (337 ps against
320 ps), and the tile's register answer outputs now take the same 30 fF
load.

.. list-table::
   :header-rows: 1

   * - group
     - r04
     - r05
   * - ``clk`` WNS (ps)
     - -71.0
     - 51.9
   * - ``reg_clk`` WNS (ps)
     -
     - 1,690
   * - crossings, ``set_max_delay`` (ps)
     -
     - 355
   * - slew violations
     - 2,104
     - 16

Not checked at this stage: clock tree and the boundary skew to the tiles,
flat timing, routing of the M6 bands.
