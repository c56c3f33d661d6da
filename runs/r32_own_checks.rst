r32: the project's own checks on revision 1.1
=============================================

The project's own checks ran on the final layouts of revision 1.1 (tile DEF
``b186bf52...`` of r30, and the top's ECO on that tile's views, commit
9f2e769), in the clone that built them, one after another beside other runs:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - ``make r1_1-tile-equiv``, ``make r1_1-top-equiv``
     - ``EQUIVALENT (exit 0)`` at both levels, registers free, with
       ``scan_en`` held at 0 and the top's tiles compared at their pins
     - 38 s, 36 s
   * - ``make r1_1-flat-timing``
     - ``FLAT TIMING PASS``: setup +11.62 ps at SS and hold +8.29 ps at FF
       between registers; header inputs +8.94 ps and key outputs +71.71 ps
       of setup at SS, inputs +20.25 ps of hold at FF; boundary skew up to
       21.4 ps at SS
     - 188 s
   * - ``make r1_1-scan-shift``
     - ``SCAN SHIFT PASS``: 26 chains of the tile and 237 of the top
       returned their sequence at their files' lengths
     - 17 s
   * - ``make r1_1-fourstate``
     - ``FOURSTATE PASS``: no control output unknown after the resets, and
       the reads of ``ID`` (0x4B42_0113) and ERROR_LOCATION (0) known
     - 3 s
   * - ``make r1_1-workload``
     - ``WORKLOAD PASS``: 100 % of one key a lane a cycle and 8 cycles of
       latency on the final netlists of top and tiles
     - 27 s
   * - ``make r1_1-slack``
     - pass at both levels: the routed summaries read +12.1 ps (tile) and
       +8.8 ps (top) of setup at SS, +26.5 and +32.3 ps of hold
     - 6 s
   * - ``make r1_1-check-floorplan``
     - pass at both levels on the final DEFs: tile 15 items, top 16
       (utilization, pins on their edges and layers, routing layers,
       bands, tile orientation, channels, scan chains)
     - 362 s

Against release 1.0 (r23, r27), flat timing moved by at most 0.04 ps on
every figure between registers and at the ports, and the boundary skew by
0.3 ps. The hold of the header boundary (T2 to S1) fell by more than 2 ps
at five tiles: by up to 9.6 ps at SS (``u_tile6``, 134.4 ps against 143.9
ps; the least is ``u_tile4``'s 122.3 ps against 127.1 ps) and by 3.5 ps at
FF (``u_tile0`` and ``u_tile4``, 45.9 ps against 49.4 ps). The cause is in
the tile: the spread of the header registers' clock arrival at SS grew
from 13.8 to 19.6 ps, because the ECO hangs new registers on the nearest
leaves of the tree, some of which clock header registers, and routes those
leaf nets again. Two other ways of clocking the new registers were tried on
the same patch, and each traded the boundary for the tile's own margins in
the flow's timing: leaves that clock no port register, at most four new
sinks a leaf, within 8 um of the nearest (setup +8.9 ps at SS against
+12.1 ps, and the header registers' spread not narrowed), and a twin of
the nearest leaf buffer for each group of new registers (hold +4.2 ps at
FF against +8.3 ps, spread 22 ps). The nearest leaf stays the ECO's way, and the
boundary's hold loss is listed as open.

An earlier round of the same checks, on the tile of r29 and the top's
first ECO, passed as well but for ``make r1_1-slack``, which read -8.4 ps on
the top's key outputs in the ECO's own session. A fresh session on the same
database and parasitics read +8.8 ps, so the routed summary is now read in
a session of its own (r28).
