r17: the top's IR drop and its grid
===================================

The top's whole run r16 failed its drop check on VDD: 2.44 % (17.1 mV) at
``u_tile2``'s supply, limit 1.8 % (12.6 mV of the 0.70 V at which the
power is taken). This record gives what was read and probed to find the
cause, the grid that came of it, and the builds on the way.

What the sign-off's drop check does with a tile
-----------------------------------------------

Its current file (``ir/VDD.current.csv`` of r16) was read around
``u_tile2``. Each of the tile's 16 VDD pins on M6 has one node at the
middle of the pin, x = 141.966 um, the tile's centre line, and the pin's
whole share of the tile's current enters there: on the pin at
y = 265.956 um, 2.12 mA flowed 3.19 um along the pin to the M7 strap at
x = 138.78 um and 1.40 mA 7.61 um to the one at 149.58 um, while the vias
of the other seven straps over the tile carried almost nothing. The tile
draws its current along the whole pin, from every M5 strap under it, so
this counts the tile's own M6 once more, on top of the tile's own run.

Probes
------

Each probe solved one rail with the tiles alone (34.28 mW each) or with
every instance at the power of r16's power step, and the bumps' feed
points. "Sign-off's solver" is the open solver that the sign-off command
runs, with the same resistances; "layout tool's solver" is the layout
tool's own, which spreads a macro's current along its supply pins. The
grid variants were built on the floorplan (tiles alone) or on the routed
top of r14 with its grid rebuilt; they are probes, not layouts.

.. list-table::
   :header-rows: 1

   * - grid
     - load
     - solver
     - VDD at the tiles
     - VSS at the tiles
     - worst top cell
   * - r14 (M7 every 10.8 um, M5 every 5.4 um)
     - tiles
     - sign-off's
     - 16.8 mV
     - 16.3 mV
     -
   * - r14
     - tiles
     - layout tool's
     - 6.3 mV
     -
     -
   * - r14
     - all
     - layout tool's
     - 5.4 to 6.3 mV
     - 5.5 to 6.6 mV
     - VDD 15.2 mV (``crossing_drive4173``, 84.56, 423.09), VSS 11.6 mV
   * - M7 pair over each centre line, 10.33 um
     - tiles
     - sign-off's
     - 11.2 mV
     - 11.3 mV
     -
   * - M7 pairs 11.36 um apart
     - tiles
     - sign-off's
     - 11.4 mV
     - 11.4 mV
     -
   * - M7 pairs 11.36 um; one more M5 strap at the row ends
     - all
     - layout tool's
     - 5.1 to 5.3 mV
     - 4.8 to 5.4 mV
     - VDD 11.3 mV, VSS 11.8 mV
   * - M7 pairs 11.36 um; M5 every 2.7 um, none beside the tiles' outer
       edges
     - all
     - layout tool's
     - 5.1 to 5.3 mV
     - 4.8 to 5.4 mV
     - VDD 8.3 mV, VSS 8.6 mV

The top cells' drop came from the crossing buffers, which stand in dense
boxes where the strips' rows end beside the tiles: the west strip's rows
end at 85.16 um and its nearest VDD strap on M5 stood at 80.88 um, so the
buffers drew VDD over their M1 and M2 rails from 4.3 um away.

Builds
------

Each with ``make top THREADS=8`` (or 6), from the floorplan on:

.. list-table::
   :header-rows: 1

   * - grid
     - router DRC
     - setup SS (flow)
     - hold FF (flow)
     - what it showed
   * - M5 every 2.7 um, M7 pairs 10.33 um
     - 102
     - 
     - 
     - violations at the tiles' long edges, on M4 to M6
   * - one more M5 strap at each row end, M7 pairs 10.33 um
     - 97
     - 
     - 
     - the same edges: an M7 strap 0.18 um outside each tile's long edge
   * - one more M5 strap at each row end, M7 pairs 11.36 um
     - 0
     - -17.0 ps
     - +13.6 ps
     - the key outputs (77 endpoints) lost their margin; 60,964 cells,
       SLVT 7.2 %
   * - M5 every 2.7 um, none beside the tiles' outer edges, M7 pairs
       11.36 um
     - 0
     - -1.1 ps
     - +16.1 ps
     - one header input short by 1.1 ps; 61,395 cells, SLVT 8.8 %,
       8,894 um2, global route overflow 6 tracks; kept

A whole run of r14's layout (r18) had been started before the cause was
known; it was stopped when the grid changed, after lock, size, design,
structure, equiv, rtl, bench, coverage, gatesim and mutants had passed.

Flat timing on the kept layout (``make flat-timing``, 96 s): between
registers, setup +0.57 ps at SS (``u_hdr_broadcast.capture_container[31]``
to ``tile_hdr_container[3871]``) and hold +8.33 ps at FF in both modes; at
the ports +0.58 ps setup at SS and +13.75 ps hold at FF. Boundary skew
reached 21.9 ps at ``u_tile1``'s inputs (T2 clocked after S1), with 55.4 ps
of setup and 185.5 ps of hold left there.

The kept grid is in ``flow/kb_top/grid.tcl`` (commit d417312), and
``doc/plan.rst`` (Power) gives it as a table. Its whole sign-off run is
r19 (``r19_top_signoff.rst``).
