r25: the tile's overflow with narrow rail vias, as a variant of release 1.0
=========================================================================

Run r22 found why the tile's global route ends 372 tracks over the derated
capacity (474 before the repair on global routes): the stacks from the M2
rails to the M5 straps are eight cuts wide, stand every 0.27 um up each
strap, and close every M3 track under the straps. Its build 9, with one cut
a via and the placer swelling cells where routes are congested (aim 0.9 of
the capacity), ended at 1 track (0 before the repair). This record gives
the builds that followed, the options that the flow now has for them, and
the variant's whole run. Release 1.0 keeps the tile of r15 and r22.

Options in the flow
-------------------

``flow/lib/place.tcl`` takes ``place_routability`` from a level's settings:
when it is set, both global placements swell cells where the estimated
routes pass that share of the capacity. ``flow/kb_tile/grid.tcl`` takes
``m2_m5_columns``: when it is set, the M2 to M5 stacks have at most that many
cut columns. ``flow/kb_tile/setup.tcl`` sets neither, so ``make tile``
builds the layout that release 1.0 signed off. A build of both levels from
the commit with these options (4c82379), at 4 threads, wrote the same DEFs
as the release (tile ``cfe11844...``, top ``9ae9e5f3...``), and a build with
the two lines below wrote the same tile DEF as build 11 (``16e27a01...``).

The variant is the two lines below added to ``flow/kb_tile/setup.tcl``:

::

   set place_routability 0.85
   set m2_m5_columns 1

Builds
------

From synthesis on, at 4 threads, on the flow of release 1.0 with the
options above. Setup and hold are the flow's extracted report; overflow is
the router's total after the repair on global routes, and before it in
brackets.

.. list-table::
   :header-rows: 1

   * - build
     - settings
     - overflow
     - setup SS
     - hold FF
     - utilization
     - SLVT
   * - r22 (release 1.0)
     - neither
     - 372 (474)
     - +12.9 ps
     - +8.3 ps
     - 58.7 %
     - 5.2 %
   * - 10 (r22's build 9 again)
     - one cut, aim 0.9
     - 1 (0)
     - +26.4 ps
     - +9.0 ps
     - 59.7 %
     - 11.2 %
   * - 11 (the variant)
     - one cut, aim 0.85
     - 0 (1)
     - +14.1 ps
     - +8.1 ps
     - 58.8 %
     - 6.7 %

Build 10 wrote the same DEF as r22's build 9. Its one track over lies on an
M5 edge at (88.9, 87.8) um, in the dense stripe between the middle and the
upper M6 band, after the repair on global routes; after detailed routing
its repair added 426 hold buffers and routed them again. In build 11 the
stronger swelling spread that stripe: the route before the repair keeps one
track over, on no edge short of real tracks, and the route after the
repair, which detailed routing follows, has none. The router names (93.5,
68.4) um as the tightest spot, at 104 % of what detailed routing can fill,
with 0.2 % of the die over 100 %. Detailed routing ends with no violation,
and the repair on extracted wires found nothing to mend. Build 11 has 41,233
cells and 7,299.8 um2 of cells with taps, against 40,791 and 7,235.9 in
r22, and 0 DRC violations in the flow's check.

Whole run of the variant
------------------------

``signoff run signoff/kb_tile.toml -j 4`` in a work tree with the two
lines, on build 11 (53 minutes beside the release's top run; a first start
was stopped by the watch on free memory). It says ``SIGNOFF FAIL kb_tile``:
27 checks passed and ir failed.

::

   FAIL  ir           0 of 2 items passed, 3165 s
           fail drop/VDD: 0.651 % (at most 0.6), 4.56 mV at output4791 (100.224, 103.41)
           fail drop/VSS: 0.76514 % (at most 0.6), 5.36 mV at output4790 (100.224, 103.14)

.. list-table::
   :header-rows: 1

   * - figure
     - r22 (release 1.0)
     - build 11
   * - setup SS / hold FF, func
     - +21.9 / +8.2 ps
     - +18.6 / +5.6 ps
   * - power
     - 34.28 mW
     - 33.70 mW
   * - drop VDD / VSS
     - 0.458 / 0.512 %
     - 0.651 / 0.765 %
   * - clock slew, port skew
     - 40.6 ps, 11.7 ps
     - 36.6 ps, 6.3 ps

The worst cells are the key drivers at the tile's east edge beside the
upper M6 band, the same cells that failed drop in r12. The band has no M6
strap, so their current reaches M6 through the M5 straps, and from M5 down
to the M2 rails through the stacks. With one cut a stack the V2 to V4
resistance there rises enough to take the drop from 3.58 to 5.36 mV on
VSS. One cut a via is thus too few where the drivers stand, and the grid
needs wider stacks there (or under the bands) with narrow ones elsewhere;
r22's build 8 (two cuts, 8 tracks after the repair) is the other
candidate. Neither was built again here.

The top built on build 11's views (``make top`` in the same work tree)
had no overflow before its repair on global routes, but 15 tracks after
it, setup -0.8 ps at SS and hold +3.9 ps at FF in the flow's extracted
report (against +8.8 and +16.0 on the release's tile views). The top's
repair and closure are sensitive to the tile's views, so a new tile needs
the top's closure again.

Why release 1.0 keeps its tile
------------------------------

Build 11 fails the tile's drop limit, and the top on its views misses
setup in the flow. Release 1.0's run (r23) had started on the signed-off
layouts, and a new tile layout needs the top's closure and whole run again,
about four and a half hours. The tile's overflow therefore stays at 372
tracks (474 before the repair) in release 1.0, with the cause known and a
grid that removes it but breaks the drop limit. The top's overflow (5
tracks, 1 before the repair, r21) lies in its west strip and is not changed
by the tile's grid.
