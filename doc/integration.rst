Loviisa-KB integration notes
============================

The key builder is placed on the chip as one hard block, ``kb_top``, of
416.88 um by 583.2 um in ASAP7, with eight hardened ``kb_tile`` blocks
inside. The parser abuts its west edge and the TCAM array its east edge.
The register port, both clocks and both resets are on the south edge, and
the scan ports on the north edge. The block routes its signals on M2 to M7,
and its LEF blocks every layer from M1 to M9 over the whole die, so the chip
routes nothing across it. Its supply comes only from bumps, which land on the
M9 straps that form its VDD and VSS pins.

Revision 1.1 changes no pin, port, pin position, outline, grid or bump of
either level, and the chip's view of the block stays that of release 1.0
apart from what follows. Each tile has a new register, ERROR_LOCATION, at
tile address 0x003 (``cfg_addr`` 0x0003 to 0x7003 for tiles 0 to 7, and
0xF003 for a broadcast write), which holds where the first parity error since it was cleared was
found. Software that clears STATUS after forcing parity errors at bring-up
also clears it. The top's ``ID`` reads 0x4B42_0113 (release 1.0: 0x4B42_0103),
so software can tell the revisions apart. The tile's scan chains hold up to
400 flip-flops (396 before), with the same scan ports, so a tester's chain
lengths change; the hand-off's chain files give the new order. The top's
register-clock chain takes one more flip-flop (93). Revision 1.1 also mends
two register-port defects of release 1.0: its port captures a transfer
presented right after an acknowledge at the next edge, as the interface
document says, where release 1.0 captures it one edge late with the inputs
of that later edge, and a tile's read data is zero whenever its
acknowledge is low. A requester built for release 1.0 that holds every
field until it samples ``cfg_ack`` works with both. At the peak workload
revision 1.1 draws 387.0 mW at TT (r36) and 317.1 mW at SS (r37), against
release 1.0's 381.3 and 312.5 mW, and both levels' drops added at 1.25 x
power reach 2.805 % at SS (VSS, ``u_tile4``, r37) of the 3 %, against
release 1.0's 2.774 % below. Revision 1.1
is signed off at both levels by whole runs and is not released yet; its
state is in the README and in ``runs/index.rst``, and its hand-off views
come from ``make r1_1-handoff``.

Release 1.0 is described below. Its run r23 (``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout) says ``SIGNOFF PASS`` at both levels under the
release bars, on the same layouts that the whole runs r21 (top) and r22
(tile) signed off; ``runs/index.rst`` gives them all. The pin
positions below are read from the routed top that r20 signed off (the PINS
section of its DEF) and from the LEF that ``make top-abstract`` writes from
it; r21's layout has the same floorplan, pins and grid. What the ports
do is given in the interface document, and the reasons for the floorplan and
the grid in the specification.

Boundary
--------

Ports by edge
~~~~~~~~~~~~~

Positions are pin centres in um from the die's south-west corner, along the
edge named.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - position (um)
   * - west
     - ``hdr_valid``, ``hdr_class[5:0]``, ``hdr_port[5:0]``,
       ``hdr_container[639:0]``
     - 653
     - M4 and M6 in turn (327 and 326)
     - y 170.17 to 440.56
   * - east
     - ``key_valid[47:0]``, ``key_tag[191:0]``, ``key_data[3839:0]``
     - 4,080
     - M4 and M6 in turn (2,040 each)
     - y 28.96 to 581.78, in four groups of 1,020, one beside each row of
       tiles
   * - south
     - ``cfg_req``, ``cfg_write``, ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``,
       ``cfg_ack``, ``cfg_rdata[31:0]``
     - 83
     - M5
     - x 1.55 to 85.40, west to east in the order listed, lowest bit first
   * - south
     - ``reg_clk``, ``reg_rst_n``, ``rst_n``
     - 3
     - M5
     - x 86.41, 87.42 and 88.48
   * - south
     - ``clk``
     - 1
     - M5
     - x 208.43, the middle of the edge
   * - north
     - ``scan_in[236:0]``, ``scan_out[236:0]``
     - 474
     - M5
     - x 1.84 to 306.11 (see `Scan`_)
   * - north
     - ``scan_en``
     - 1
     - M5
     - x 198.73
   * - M9 face
     - ``VDD``, ``VSS``
     - 77 straps each
     - M9
     - vertical straps 1.6 um wide from y 1.071 to 582.129, centres at
       x 2.43 + 5.4 n (``VSS``) and 5.13 + 5.4 n (``VDD``), n = 0 to 76

Signal pins are small shapes on the die edge (0.084 um by 0.024 um on M4,
0.070 um by 0.032 um on M6, 0.024 um by 0.084 um on M5), and the LEF gives
each one. The 24 tag bits ``key_tag[8k+1]`` (k = 0 to 23) are the segment
bit of a segment 0 tag and are always 0 (interface document, Key layout).

Pin orders
~~~~~~~~~~

The parser and TCAM sides have order files, both read south to north. They
are written by ``flow/pins/make_orders.tcl`` from the sizes in
``rtl/kb_pkg.sv``, and the top's floorplan places the pins in exactly these
orders, spread evenly over each group's span with M4 and M6 in turn.

.. list-table::
   :header-rows: 1

   * - file
     - edge
     - groups
     - order within a group
   * - ``flow/pins/parser_side.pins``
     - west
     - one (``middle``), 653 pins over the middle half of the tile array
     - ``hdr_valid``, ``hdr_class[0]`` to ``[5]``, ``hdr_port[0]`` to
       ``[5]``, then ``hdr_container[0]`` to ``[639]``, so that each
       container's bits stand together, lowest bit first
   * - ``flow/pins/tcam_side.pins``
     - east
     - ``row 0`` to ``row 3`` of 1,020 pins each, row ``r`` holding the
       keys of tiles ``2r`` (west) and ``2r+1`` (east)
     - for each of the six segment indices of a tile, the west tile's
       segment and then the east tile's, each as ``key_valid``,
       ``key_tag`` (4 bits) and ``key_data`` (80 bits), lowest bit first

The header keeps this order through the top and into every tile, so no bus
crosses itself, and a west tile's keys land beside the east tile's own.

Port budgets, drivers and loads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets are those of ``constraints/kb_top.func.sdc``, and the shift mode
keeps them. Each is the delay taken outside the block, with a minimum of
0 ps in every case. The drivers and loads are those that the sign-off
configuration and its limits assume, and the chip's cells at the edges must
be no weaker and no more heavily loaded for the budgets to hold.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside delay, max
     - driver or load
     - worst slack (r21)
   * - ``hdr_*``
     - ``clk``
     - 270 ps, input
     - ``BUFx2_ASAP7_75t_R``
     - setup +11.5 ps at SS (``hdr_container[150]``)
   * - ``key_*``
     - ``clk``
     - 336 ps, output
     - 5 fF
     - setup +77.7 ps at SS, hold +57.6 ps at FF
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - ``reg_clk``
     - 1.6 ns, input
     - ``BUFx2_ASAP7_75t_R``
     - met
   * - ``cfg_ack``, ``cfg_rdata``
     - ``reg_clk``
     - 1.6 ns, output
     - 5 fF
     - met
   * - ``scan_in``, ``scan_out``
     - ``reg_clk`` for bit 236, ``clk`` for the others
     - 2.0 ns each way, setup timed in the shift mode only
     - ``BUFx2_ASAP7_75t_R`` in, 5 fF out
     - met
   * - ``rst_n``, ``reg_rst_n``
     - ``clk``, ``reg_clk``
     - asynchronous, bounded to 671 ps from the pin to its synchronizer,
       with no hold check
     - ``BUFx2_ASAP7_75t_R``
     - met
   * - ``clk``, ``reg_clk``, ``scan_en``
     -
     -
     - ``BUFx2_ASAP7_75t_R``
     -

Note that the budgets count from the mean arrival of the clock at the
block's own registers, not from the clock pin, since the SDC takes a
register near that mean as its reference. In r21 the core clock reaches the
reference register 645.9 ps after ``clk`` at SS (496.2 ps at TT, 414.7 ps
at FF), and the register clock 108.5 ps after ``reg_clk`` (81.7 ps,
67.8 ps). The
parser's launching and the TCAM's capturing registers should therefore be
clocked at about that arrival. The block's Liberty views carry this latency,
so a chip timer that reads them sees it. The registers at the ports stand
within 12.3 ps of the mean at SS (the flow's report of r21).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - function
     - period or length
   * - ``clk``
     - core clock
     - 671 ps (1.49 GHz)
   * - ``reg_clk``
     - register clock, asynchronous to ``clk``
     - 4.0 ns (250 MHz)
   * - ``clk`` and ``reg_clk`` in shift
     - the tester's shift clock on both ports, in phase
     - 5.0 ns (200 MHz)
   * - ``rst_n``
     - core reset, active low, asynchronous
     - low for at least 24 ns (36 ``clk``, 6 ``reg_clk`` cycles)
   * - ``reg_rst_n``
     - register reset, active low, asynchronous
     - low for at least 16 ns (24 ``clk``, 4 ``reg_clk`` cycles)
   * - ``scan_en``
     - shift enable and test enable of every clock gate
     - high for the whole shift, low in functional mode

Both clocks must run while either reset is low. Each reset pin feeds only
its own domain's synchronizer, so the chip may assert and release them
without regard to either clock. After both resets end, the register port
captures its first request once it has seen ``reg_rst_n`` high for two
``reg_clk`` edges and the core out of reset. Headers presented while the
core is in reset are dropped, and keys of headers already in flight may
still leave in the first 8 core cycles after ``rst_n`` falls. Tables are not
reset, so before it enables a lane software brings the tile's tables up by
the rule of the interface document, Table words and parity.

What each reset clears, and how a register transfer behaves across a reset,
is given in the interface document, Clocks and resets and Register transfers
across a reset. The specification, Clocks and resets, derives the minimum
lengths.

Scan
----

Every flip-flop of the block is on a chain of one clock domain, and no chain
crosses a tile boundary. ``kb_top`` gives each chain its own ``scan_in`` and
``scan_out`` bit on the north edge, with the pins of each chain side by side
in bit order.

.. list-table::
   :header-rows: 1

   * - scan bits
     - chains
     - clock
     - flip-flops per chain
     - pins above
   * - 0 to 207, tile ``t`` at bits ``26t`` to ``26t+25``
     - 8 x 26
     - ``clk``
     - 396 (395 in chains 24 and 25 of each tile)
     - the tile's column: x 91.36 to 192.49 (tiles 0, 2, 4, 6) and 204.97
       to 306.11 (tiles 1, 3, 5, 7)
   * - 208 to 235
     - 28
     - ``clk``
     - 386 or 387 (10,829 in all)
     - the west strip, x 1.84 to 88.19
   * - 236
     - 1
     - ``reg_clk``
     - 92
     - the west strip, as above

That makes 237 chains and 93,273 flip-flops (10,294 in each tile and 10,921
in the top's own logic), with 396 on the longest chain. Every scan flip-flop
passes its data on inverted, so a chain of odd length returns what was
shifted in inverted. These are chains 24 and 25 of each tile and the 21
chains of 387 at the top (``make top-scan-shift`` report). The order of every
chain is in ``build/kb_top/scan_chains.txt`` and
``build/kb_tile/scan_chains.txt``, which the place stage writes, and
``make handoff`` copies them.

In the shift mode the worst setup slack is +394.5 ps at SS and the worst hold
slack +15.2 ps at FF (r21). ``make top-scan-shift`` shifts a sequence through
every chain of the top's final netlist, with the tile's netlist in each
tile, and all 237 chains return it at their length (on r21's layout, and in
the CI run of commit bd85b96, which built the same layout).

Supply
------

Pins and bumps
~~~~~~~~~~~~~~

``VDD`` and ``VSS`` are the M9 straps given under `Ports by edge`_. The block
has no other supply pin, and its grid takes current only from the bumps
above it. These stand on a 50 um grid centred on the die, 9 columns by 12
rows, with column centres at x = 8.44 + 50 c and row centres at
y = 16.6 + 50 r (um). The nets alternate in both directions, with ``VDD``
at the south-west corner, so each net has 54 bumps. A bump's 16 um square
pad feeds the three M9 straps of its own net under it, at four points along
each, which gives 648 feed points a net. The pads are not drawn in the
block's DEF, whose M9 holds the straps alone.

``build/kb_top/bumps.csv`` lists every bump with its row, column, net and
centre, and ``build/kb_top/bumps.toml`` the feed points. ``scripts/bumps.tcl``
writes both in the top's floorplan stage, and ``signoff/kb_top.bumps.toml``,
which the drop analysis reads, is a copy of the second. The figure
kb_top_bumps.png shows the assignment.

.. figure:: images/kb_top_bumps.png
   :alt: kb_top bump array, 9 columns by 12 rows at 50 um, VDD and VSS in a checkerboard

   The bump assignment of kb_top (``scripts/bump_map.py``).

Power
~~~~~

Power is taken at the peak workload (the specification, Power), at the
typical corner (0.70 V, 25 C), with the final netlist and its parasitics.

.. list-table::
   :header-rows: 1

   * - level
     - power
     - parts
     - run
   * - ``kb_top``, whole
     - 381.3 mW
     - eight tiles 274.23 mW, the top's own cells 107.08 mW
     - r21
   * - ``kb_tile``
     - 34.28 mW
     - internal 16.45, switching 17.77 (clock 5.97), leakage 0.07 mW
     - r22

At 0.70 V the block draws about 0.54 A, some 10 mA for each bump of a net
on average (derived from r21's power).

IR drop
~~~~~~~

The limit is 3 % of the supply at 1.25 times the peak power, shared out as
1.8 % for the top and 0.6 % for the tile (the specification, Power). ``make
ir-report`` adds the tile's own worst drop (r22) to the top's drop at each
tile instance (r21), scales the sum to 1.25 times the power, and judges it
at each rail. The rows below are its figures for those two runs, the worst
tile and the top's own worst cell of each rail.

.. list-table:: Static IR drop at 1.25 x peak power (``make ir-report``, top r21 and tile r22)
   :header-rows: 1

   * - rail
     - where
     - top (mV)
     - tile (mV)
     - sum at 1.25 x (mV)
     - share of 0.70 V
     - limit
   * - VDD
     - ``u_tile2``
     - 11.771
     - 3.203
     - 18.717
     - 2.674 %
     - 3 %
   * - VSS
     - ``u_tile4``
     - 11.758
     - 3.583
     - 19.176
     - 2.739 %
     - 3 %
   * - VDD
     - top's cells (``crossing_drive4127``)
     - 7.617
     -
     - 9.521
     - 1.360 %
     - 3 %
   * - VSS
     - top's cells (``crossing_drive2651``)
     - 8.187
     -
     - 10.234
     - 1.462 %
     - 3 %

The other tile instances read 2.17 to 2.65 % (``build/ir/report.txt``).

At the slow corner (SS, 0.63 V, 100 C) each level was run again with power
and drop taken there (``signoff/kb_tile_slow_power.toml`` and
``signoff/kb_top_slow_power.toml``, run r24 on the same layouts). Power
falls to 312.5 mW (each tile 28.18 mW), but the supply falls too, so the
shares rise a little, and the slow corner is the one that counts:

.. list-table:: Static IR drop at 1.25 x peak power at SS (``make ir-report``, run r24, both levels)
   :header-rows: 1

   * - rail
     - where
     - top (mV)
     - tile (mV)
     - sum at 1.25 x (mV)
     - share of 0.63 V
     - limit
   * - VDD
     - ``u_tile2``
     - 10.751
     - 2.902
     - 17.066
     - 2.709 %
     - 3 %
   * - VSS
     - ``u_tile4``
     - 10.739
     - 3.244
     - 17.479
     - 2.774 %
     - 3 %
   * - VDD
     - top's cells (``clkbuf_leaf_17_clock_tap36332``)
     - 6.905
     -
     - 8.631
     - 1.370 %
     - 3 %
   * - VSS
     - top's cells (``crossing_drive2651``)
     - 7.391
     -
     - 9.239
     - 1.466 %
     - 3 %

The other tile instances read 2.19 to 2.72 % at SS (``build/ir_ss/report.txt``).

Each level's own drop at 1 x power, as its sign-off run judged it:

.. list-table::
   :header-rows: 1

   * - level and solver
     - VDD
     - VSS
     - limit
     - run
   * - tile, sign-off
     - 0.458 % (3.2 mV)
     - 0.512 % (3.58 mV)
     - 0.6 %
     - r22
   * - top, sign-off
     - 1.68 % (11.77 mV at ``u_tile2``)
     - 1.68 % (11.76 mV at ``u_tile4``)
     - 1.8 %
     - r21
   * - tile, at SS
     - 0.461 % (2.90 mV)
     - 0.515 % (3.24 mV)
     - 0.6 %
     - r24
   * - top, at SS
     - 1.707 % (10.75 mV at ``u_tile2``)
     - 1.705 % (10.74 mV at ``u_tile4``)
     - 1.8 %
     - r24
   * - top, the layout tool's solver (``make ir-check``)
     - 8.39 mV (1.20 %) at ``crossing_drive4127``
     - 8.54 mV (1.22 %) at ``crossing_drive2705``
     - 1.8 %
     - r21's powers

With the top's part from the layout tool's solver, the worst sum at 1.25
times the power is 1.61 % (VSS, ``u_tile4``; r21 and r22).

Over the tiles
--------------

Each tile keeps three horizontal M6 bands free for the top, each 14.1 um
high (a ninth of the tile's height), at 14.1 to 28.2, 56.4 to 70.5 and 98.7
to 112.8 um above the tile's south edge. The tile's LEF blocks M1 to M6 over
the rest of the tile and leaves M7 and above open. The tile's M6 supply
straps and pins stay outside the bands (the specification, Floorplan and
Power).

The top places no cell over a tile, and routes over it only these:

.. list-table::
   :header-rows: 1

   * - what
     - layers
     - over
     - routed (read from the top's DEF: a net counts as in the bands when
       it has a wire of over 5 um inside the tile's outline)
   * - header and register requests into an east tile, and its register
       answers (732 nets a row)
     - M6 in the bands
     - the row's west tile
     - 444 to 458 nets a row in the bands, the rest in the horizontal
       channels beside the tile (r21)
   * - keys of a west tile (507 nets a row, the 3 constant tag bits left
       unrouted)
     - M6 in the bands
     - the row's east tile
     - 398 to 407 nets a row in the bands, the other 100 to 109 in the
       horizontal channels (r21)
   * - supply
     - M7 straps, a ``VDD`` and ``VSS`` pair 0.2 um apart over each tile's
       centre line and pairs every 11.36 um, and the M8 and M9 mesh
     - every tile
     - M7 meets the tiles' M6 straps through vias

Since no buffer can stand over a tile, every crossing wire has one driver at
its end. The header and requests into an east tile start at a strong driver
at the inner edge of the west strip, and a west tile's keys end at a
receiver at the inner edge of the east strip. The tile drives its keys and
register answers with four-times buffers for the same reason. The top's M5
and M6 straps stay off the tiles and the central channel (``flow/kb_top/grid.tcl``).

Hand-off
--------

``make handoff`` gathers the views of both levels in ``build/handoff``, in
``kb_top/``, ``kb_tile/`` and ``pins/``, and writes ``MANIFEST.txt``, which
names the size, sha256, commit and run of every file. It fails when a copy
no longer equals its source, or when a handed-off DEF, GDS, LEF or Liberty
file is not among the inputs of the sign-off run named for it. It copies the views from the build
folders as they stand, so the manifest is what ties a file to a signed-off
run. The tile's views are made in the same way as the top's, by the
``tile-`` targets.

.. list-table::
   :header-rows: 1

   * - view of ``kb_top``
     - made by
     - checked by
   * - GDS
     - ``make top-gds``, the final DEF merged with the cells' and the
       tile's GDS
     - r21, lvs and drc. The kit has no LVS deck, so lvs traced the GDS's
       metal and vias to the cells' pins and the tiles' pins, not inside
       the tiles. The DRC deck ran on 496 of the die's 2,478 windows, and
       677,792 markers in 13 rules that stock blocks break too are not
       judged.
   * - DEF
     - ``make top-final``, the final stage
     - r21 read it for its layout checks (placement, macros, grid, routing,
       power, IR drop), and the CI run of commit bd85b96 rebuilt it
       unchanged
   * - layout database (``kb_top.odb``)
     - ``make top-final``
     - none of its own, but the DEF that the sign-off judged is written
       from it
   * - netlist
     - ``make top-final``
     - ``make top-equiv`` proves it equal to the RTL with the tiles boxed
       and ``scan_en`` at 0, and ``make top-scan-shift`` shifts through it
       (CI run of 89a8cec). The sign-off command writes its own netlist
       from the DEF.
   * - SPEF, one for each corner (``_slow``, ``_typical``, ``_fast``)
     - the level's whole sign-off run, which extracts them; ``make
       handoff`` copies them
     - the sign-off run that wrote them. Its corners check notes that one
       set of RC rules serves every corner, so the three files are equal.
   * - LEF and Liberty (slow, typical, fast)
     - ``make top-abstract``, the abstract stage, one session for each of
       SS, TT and FF, from the final database, the flow's SPEF and the
       functional SDC without its driving cells
     - none, since no sign-off check or CI step reads the top's own
       abstract
   * - SDC for each mode and corner (``kb_top.func.slow.sdc`` and so on)
     - ``make handoff`` (``scripts/handoff_sdc.tcl``), written from the
       final database with every value resolved, one session for each
       corner with only that corner's Liberty and SPEF loaded
     - ``make handoff-check`` reads each in a session with only the
       hand-off's files and compares its constraint checks and slacks with
       those of the project's SDC. On the layouts of r15 and r20, and on the
       release's (r23), the written values equal the sign-off's own, and read by OpenROAD they give the
       sign-off's port slacks within 0.2 ps. The layout tool's timer reads
       output ports 14 to 81 ps tighter on the same values, since it takes
       the budget's reference register at its early arrival for setup.
   * - grid table (``kb_top.grid.txt``)
     - ``make handoff`` (``scripts/grid_table.tcl``), from the supply nets'
       wires in the final database: layers, widths, pitches, offsets, vias
       and pins
     - its straps' widths and pitches and the M6 to M7 and M8 to M9 cut
       pitches were compared with ``flow/kb_top/grid.tcl`` on the layout of
       r20; nothing else checks it
   * - scan chains (``kb_top.scan_chains.txt``)
     - the placement stage, which stitches the chains
     - ``make top-scan-shift`` shifts a sequence through every chain in
       the order and polarity that the file gives
   * - ``bumps.csv``, ``kb_top.bumps.toml``
     - ``make top-floorplan`` (``scripts/bumps.tcl``)
     - r21, ir reads the feed points, and the CI holds the copy in
       ``signoff/`` equal to the one built
   * - ``pins/*.pins``
     - ``flow/pins/make_orders.tcl``
     - the floorplan stops on a name that is no port, and ``make
       top-check-floorplan`` finds no pin off its edge (CI run of bd85b96)

The tile's LEF and Liberty views were checked at the top by r21 (macros:
no difference between the LEF, the Liberty and the model on pins), and
r21's levels check found the tile's own run r15 passed; r22 is a whole run
of the same tile layout.

``make signoff`` runs the sign-off command at both levels and then the
project's own checks of what the command does not measure. On r21's layout
they were run one by one, and the release run r23 ran them all again in
``make signoff`` with the same results:

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result
     - run
   * - flat timing, every tile in place
     - ``make flat-timing``
     - setup +11.63 ps at SS and hold +8.33 ps at FF between registers;
       at the ports, for information, -15.08 ps and +18.24 ps (their
       budgets count from a tile register there)
     - r21, and the CI run of bd85b96
   * - IR drop of both levels added
     - ``make ir-report``
     - worst 2.739 % at 1.25 x power (VSS, ``u_tile4``), limit 3 %
     - r21 with r15
   * - the top's IR drop by the layout tool's solver
     - ``make ir-check``
     - worst 1.22 % (8.54 mV on VSS at ``crossing_drive2705``), tiles 4.6
       to 5.4 mV, limit 1.8 %
     - r21
   * - the peak workload on the final netlists
     - ``make workload-netlist``
     - 100 % of one key a lane a cycle, 8 cycles of latency
     - r21, and the CI run of bd85b96
   * - scan shift
     - ``make tile-scan-shift``, ``make top-scan-shift``
     - 26 and 237 chains return their sequence
     - r21, and the CI run of bd85b96
   * - four-state reset
     - ``make fourstate``
     - the top's RTL, started from X, has its control outputs known after
       both resets
     - r21, and the CI run of bd85b96
   * - the flow's own slack
     - ``scripts/check_slack.py``
     - no negative setup or hold slack at any corner that either level's
       last stage reports (SS and FF once the clock tree is built), and
       ``signoff/pending`` is empty
     - r21, and the CI run of bd85b96
   * - floorplan and scan targets
     - ``make tile-check-floorplan``, ``make top-check-floorplan``
     - outline, pin sides and layers, channels and chains pass on the
       placed layout
     - r21, and the CI run of bd85b96

Open items
----------

- Global-route overflow is not zero: the top's route after its repair
  ends 5 tracks over the derated capacity at one crossing-buffer box, and
  the tile's 372, both in the flow's reserve, while detailed routing closes
  both with no violation (runs r21 and r22). A tile grid with one cut in
  each rail via removes the tile's overflow but fails the tile's drop limit
  (VSS 0.765 %, limit 0.6 %, run r25), so the release keeps its grid.
- Skew across a tile boundary reaches 21.7 ps at SS, where every boundary
  keeps at least 42.8 ps of setup and 127.1 ps of hold; at FF it stays
  within 11.9 ps (r21, and the release run r23). The specification sets
  the aim per corner.
- The sign-off's drop check draws each tile's current from the middle of
  each of its supply pins, and the top's M7 pair over each tile's centre
  line serves that model.
- The top's LEF and Liberty are checked by nothing.
