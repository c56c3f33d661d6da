Loviisa-KB specification and plan
=================================

Loviisa-KB is the key builder of one ingress classifier pipeline of an
8 Tb/s switch. Every core clock cycle it takes one parsed header vector from
the parser on its west edge, hands the same vector to eight tiles, and sends
the keys of all tiles to the TCAM array beyond its east edge. A tile has
``LANES`` lookup lanes, so a packet gets ``8 x LANES`` ternary keys (24 at
``LANES`` = 3, the value set at trial synthesis). All tables are flip-flops
with word parity, reached through a request/acknowledge register port on the
south edge that runs on its own clock. The block is built in ASAP7 and signed off at the SS corner
(0.63 V, 100 C) at 1.49 GHz.

What is seen at the ports and registers is given in the Loviisa-KB interface
document. This document gives the function, the pipeline, clocks and
resets, the floorplan of both levels, the power grid, and the sizes and
margins derived from the requirements.

Function
--------

Each cycle every tile receives the same header vector: forty 16-bit
containers, a 6-bit packet class, a 6-bit ingress port and a valid bit.
There is no back-pressure, so a header can arrive in every cycle.

Each lane of a tile looks up the packet class in its 64-entry
class-to-profile map, which gives a profile number and an enable. The
profile number selects one of 16 profile entries. A profile names up to
eight fields, each a container and a nibble mask, and says whether the key
has one or two segments. The lane's field crossbar fills eight 16-bit key
slots from the containers that the profile selects.

Two lookups are shared by the lanes of a tile. The range unit takes one
field, chosen per tile by its catalogue ID, masks it, and compares it with 16
programmable inclusive ranges, which gives a 16-bit hit vector. The port
class table maps the 6-bit ingress port to an 8-bit port class.

The segmenter packs the profile number, four profile bits, the port class,
the range hits and the eight slots into a 160-bit key, and sends it as two
80-bit segments, each with a 4-bit chaining tag. Segment 0 carries the
metadata and slots 0 to 2, and segment 1 carries slots 3 to 7, so a
one-segment profile keeps its profile number, port class and range hits and
can use slots 0 to 2 only. The write path refuses a one-segment profile that
names a field in slots 3 to 7.

Software writes a profile as eight field IDs from a fixed catalogue. The
write path expands each ID through a small ROM into a container select and a
nibble mask. A profile is wider than the 32-bit data word, so it is staged
in two registers and committed whole, and a lookup never sees half an entry.

Every table word carries odd parity, checked on every read. A parity error
in a lane's class map or profile drops that lane's key, and one in the shared
range or port class tables drops the keys of every lane of the tile. Each
sets a sticky status bit. A control bit forces wrong parity on writes, so
that the checkers can be exercised, as "A Design Guide for Built-In-Test
(BIT)", Section 5, recommends for memories.

Throughput and line rate
~~~~~~~~~~~~~~~~~~~~~~~~

One pipeline carries 1.0 Tb/s. A minimum frame of 64 bytes takes 84 bytes
on the wire with preamble and inter-frame gap, which is 672 bits, so the
packet rate is 1.0e12 / 672 = 1.488e9 packets per second. One header a cycle
therefore needs 1.49 GHz, a period of 671 ps. Each lane produces one key in
every cycle.

Pipeline
--------

Latency is counted in register stages from the header pins to the key pins.
The limit is 9, and the design uses 8.

.. list-table::
   :header-rows: 1

   * - stage
     - level
     - work
   * - T1
     - top
     - header capture at the west edge
   * - T2
     - top
     - one copy of the header for each tile, beside the tile's row
   * - S1
     - tile
     - header capture at the tile's west edge
   * - S2
     - tile
     - class map read (64:1) for each lane, port class read (64:1), range
       field select (40:1)
   * - S3
     - tile
     - profile read (16:1) for each lane, 16 range compares, parity of the
       S2 reads
   * - S4
     - tile
     - field crossbar (8 slots of 16 bits, 40:1) for each lane, profile
       parity
   * - S5
     - tile
     - nibble masks, segmenter, valid and error resolution, key register at
       the east edge
   * - T3
     - top
     - key output register at the east edge

The containers are delayed from S1 to S3 inside the tile so that they meet
the profile's container selects at S4. Tile inputs and outputs are
registered, so no combinational path crosses a partition boundary. The
ninth stage is kept in reserve.

Lane clock gates
~~~~~~~~~~~~~~~~

The S2 to S5 registers of each lane sit behind the lane's own clock gate.
The gate is open while the tile's local reset is asserted, while a header
enters an enabled lane, and while any valid bit of the lane from S2 to S5 is
set. A reset therefore reaches every gated register, and a disabled lane
drains in four cycles and clears its last key valid. The lane enable acts
only on the valid bit entering S2.

The shared lookup registers (the container copies, port class, range value,
hits and error flags) sit behind one more gate, which is open whenever any
lane's gate is open. A packet of a lane that has just been disabled still
gets its own shared results as it drains. A lookup-valid bit travels with the
shared results, and shared parity is counted only where it is set, so a
stale word held in a stopped register never sets a status bit.

Table words are written through clock gates as well, one for each word, so
the tables draw no clock power between writes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 671 ps
     - header and key pipelines, tables, tile register port, top register
       decode
   * - ``reg_clk``
     - 4.0 ns
     - register front end of the top, asynchronous to ``clk``
   * - shift
     - 5.0 ns
     - both clock ports in scan shift mode

Only the top has two clocks. The register front end captures a request on
``reg_clk`` and holds its address and data. A four-phase handshake through a
two-stage synchronizer carries the request into ``clk``, and the acknowledge
returns the same way, with the core's read data register held stable while
the acknowledge is high. The core side decodes ``cfg_addr[15:12]`` and runs a
registered request/acknowledge bus to the tiles. The bus has a relay
register halfway up the west strip and one register stage beside each tile,
in each direction, so no hop is longer than about 300 um.

Each reset pin feeds only its own domain's synchronizer, and every
flip-flop is reset synchronously, because ASAP7 has no scan flip-flop with an
asynchronous reset. The tiles receive the synchronized core reset through
one register each and register it again locally. The core-side register
logic uses a copy delayed by three more cycles, so it never sends a request
to a tile that is still in reset. The register front end sees the core reset
through a synchronizer of its own and captures no request while it is
asserted. A request in flight across a core reset is completed after it, as
the interface document describes. Table words and the core's read data
register are not reset.

The minimum reset lengths follow from these paths. The core reset must
reach every tile register (two synchronizer stages, the tile's distribution
register and its local register, and one edge to clear the pipeline valid
bits: 5 cycles, 8 with margin) and must be seen by the front end (one core
cycle and three ``reg_clk`` edges). The core reset therefore lasts at least
24 ns, which is 36 core cycles and 6 ``reg_clk`` cycles. The register reset
lasts at least 16 ns (4 ``reg_clk`` cycles), long enough for the core side
to finish the handshake of an abandoned transfer.

Test
----

The design has full scan, with chains of at most 400 flip-flops, each of one
clock domain, and no chain crosses a tile boundary. Chains are stitched by
location after a first global placement, and each has its own ``scan_in`` and
``scan_out`` bit at the top. Clock gates take ``scan_en`` on their test
enable. The scan ports stand in the RTL, so that the tile's LEF and RTL agree.

.. list-table::
   :header-rows: 1

   * - level
     - flip-flops (``LANES`` = 3)
     - chains
   * - tile
     - 10,294
     - 26
   * - top, ``clk``
     - about 10,830
     - 28
   * - top, ``reg_clk``
     - about 90
     - 1
   * - total, eight tiles and the top
     -
     - 237

Floorplan
---------

Tile
~~~~

The tile is sized from its scan netlist. The plan assumed about 7,800 scan
flip-flops at 0.36 um2 and 28,000 other cells at about 0.10 um2, a scan
netlist of about 5,700 um2. Placement, the clock tree and repair add 8 to
24 %, and the crossbar is limited by wiring, so the tile is planned at 60 %
utilization, with the die at the scan netlist's area times 1.15 / 0.6 and an
aspect ratio of 1.25. At ``LANES`` = 3 the scan netlist is 6,730 um2, which
gives a die of 101.6 um by 126.9 um. The floorplan script computes the die
from the netlist, so the outline follows the RTL until it is frozen with the
tile's abstract.

The header and register inputs are on the west long edge and the keys on
the east long edge. The clock, reset and scan pins are on the south short
edge. The header registers sit along the west edge and the key registers
along the east edge. The lanes fill the tile between them, and the shared
range unit and port class table sit in its middle.

The tile routes on M1 to M6. The top keeps a third of the tile's M6 tracks
for the buses that pass over the tile. A tile 126.9 um tall has
126.9 / 0.064 = 1,982 horizontal M6 tracks, so 661 are kept, in three
horizontal bands of a ninth of the tile's height each (14.1 um), centred at a
sixth, a half and five sixths of the height. The tile's abstract shows the
bands open, and the tile's M6 supply straps and pins stay outside them.
The top's floorplan deals 90 % of each band's tracks, 198 wires to a band,
to the wires that cross the tile.

Top
~~~

The top places the eight tiles in two columns of four, with their header
edges facing west and channels of at most 12 um between them (11.99 um
between the columns and 11.34 um between rows, after snapping the tiles to
the top's routing grid). The tile array is 215.2 um wide and 541.6 um tall.
A west strip of 90.1 um holds the T1 registers by the header pins and all
eight T2 banks, each beside its tile's row, and carries the vertical header
distribution and the register bus relay halfway up. An east strip of
109.4 um holds, where its rows begin, a receiver for each of the west
tiles' keys in front of the lane that the key takes across the east tile,
and the T3 key registers by the key pins at the die's east edge, each
row's beside that row. A south strip of 33.5 um holds the register front end, the core-side
register logic and the reset synchronizers, and a 5.9 um margin along the
north edge leaves the scan pins reachable. The tiles sit on the top's M6
track grid, so that their M6 pins meet the top's tracks. The die is 416.9 um wide and
583.2 um tall, 1.40 times as tall as wide.

.. list-table::
   :header-rows: 1

   * - bus
     - route
   * - header, west column
     - from the row's T2 bank straight into the tile's west edge
   * - header, east column
     - from the row's T2 bank across the row's west tile, 444 to 458 of its
       732 bits (header and register bus) in the free M6 bands and the rest
       in the horizontal channels beside it (run r21), then short jogs in
       the central channel to the pins
   * - keys, west column
     - from the central channel across the east tile of the same row, 398
       to 407 of the 507 routed bits in its free M6 bands and the rest in
       the horizontal channels (run r21), to a receiver at the inner edge of
       the east strip, then to T3
   * - keys, east column
     - from the tile's east edge across the east strip to T3
   * - register bus
     - from the south strip to the relay halfway up the west strip, then to
       each tile's bus stage beside its row, crossing to the east column like
       the header

At ``LANES`` = 3 a west tile's keys are 3 x 2 x 85 = 510 bits, of which the
three constant segment bits are not routed. The floorplan gives each band
198 wires, 90 % of its tracks, and the router takes about a fifth of the
key wires through the horizontal channels above and below the east tile.

No buffer can stand over a tile, so a wire across the neighbouring tile is
driven from one end: a west tile's keys from the tile's own output
buffers, an east tile's register answers likewise, and the header and
register requests into an east tile from a strong driver at the inner edge
of the west strip. Routed, such a wire is up to about 215 um long (42 fF),
so the tile drives its key and answer outputs with four-times buffers, and
its constraints load the keys with 45 fF and the answers with 30 fF.

Clock tree across the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T2 and S1, and S5 and T3, are one clock-to-output apart. The tile's clock pin
is therefore driven early by the tile's own insertion delay. The tile's tree
and the top's delay cells do not scale alike from the fast corner to the
slow one, so one delay at the pin cannot hold both corners. The balance
sums each group's slow and fast arrivals, which leaves an east tile's S1
clocked up to about 22 ps before its T2 at SS, while every boundary stays
within 12 ps at FF.

The skew aim protects hold, and hold binds at FF, so the aim is about 15 ps
of skew at FF. At SS a skew costs only setup across a boundary whose paths
are one clock-to-output and a wire, and the aim there is the margin it
leaves: at least 40 ps of setup and 25 ps of hold at every boundary. Where
the skew cannot be held, the hold margin comes from wire between T2 and the
tile edge, and those cells count in the top's share. The flat timing run
reports every boundary. The worst of run r21 (``make flat-timing``, func
mode; skew is the capture side's mean arrival less the launch side's):

.. list-table::
   :header-rows: 1

   * - boundary
     - corner
     - skew
     - setup
     - hold
   * - T2 to S1, ``u_tile1``
     - SS
     - -21.7 ps
     - +52.4 ps
     - +185.7 ps
   * - T2 to S1, ``u_tile7``
     - SS
     - -9.3 ps
     - +42.8 ps
     - +180.7 ps
   * - T2 to S1, ``u_tile4``
     - FF
     - +11.5 ps
     - +443.8 ps
     - +49.4 ps
   * - S5 to T3, ``u_tile1``
     - SS
     - +19.1 ps
     - +111.5 ps
     - +32.2 ps
   * - S5 to T3, ``u_tile1``
     - FF
     - -2.0 ps
     - +339.4 ps
     - +27.4 ps
   * - S5 to T3, ``u_tile3``
     - FF
     - -11.9 ps
     - +319.4 ps
     - +32.2 ps

The top's clock runs on a trunk of repeaters, 60 um apart, from the clock
pin into an H-tree up each strip, with one tap for each strip and tile row.
Leaf trees hang below the taps, and each tile's clock pin hangs off its
row's node. Delay cells balance every tap to the latest one and each tile
pin to that arrival less the tile's insertion delay, about 207 ps at SS and
137 ps at FF.

Power
-----

Both supplies come only from a bump array at 50 um pitch over the whole
outline, with VDD and VSS in a checkerboard. The top's grid runs M7 straps
(vertical, also over the tiles, dropping to the tiles' M6 straps), and M8 and
M9, which carry power only. The bumps land on M9. The tile's grid is M1 and
M2 rails with M5 and M6 straps, fed from above over its M6 pins.

Static IR drop is linear in current, so the limit of 3 % at 1.25 times the
peak workload's power is 3 / 1.25 = 2.4 % at the workload's own power, which
is 15.1 mV of 0.63 V. The drops of the two levels add, so the budget is
split as 1.8 % (11.3 mV) for the top, from the bumps to the tile pins and
the top's own cells, and 0.6 % (3.8 mV) for the tile, from its pins to its
cells. The peak workload is back-to-back minimum frames with random header
contents and every lane on a two-segment profile.

The sign-off's drop analysis draws a tile's current from one point at the
middle of each of its supply pins, where the tile draws it along the whole
pin. So a VDD and a VSS M7 strap stand 0.2 um apart over each tile's
centre line, and the M7 pitch divides the distance between the two
columns' centre lines. ``make ir-check`` solves the top again with the
layout tool's solver, which spreads a tile's current along its pins, as a
cross-check of the tiles' part (run r17 gives both).

Power and drop are taken at the typical corner (0.70 V, 25 C), the sign-off
command's default, and each drop is judged as a share of the supply. That
share hardly depends on the corner: switching current is the switched
capacitance times the supply and the frequency, so its drop scales with the
supply, and leakage was 0.06 mW of the tile's 32.3 mW at the typical
corner (run r11), under 2 % of the total even at ten times that at the slow
corner. The typical corner gives the larger power figure of the two. A run
of the tile with power and drop at SS (0.63 V, 100 C) bears this out: 28.18
mW against 34.28 mW, leakage 0.48 mW (7.4 times the typical figure, 1.7 %
of the total), and a drop of 0.461 % on VDD and 0.515 % on VSS against
0.458 % and 0.512 % (``signoff/kb_tile_slow_power.toml``, run r22). The
top's run at SS has not been completed.

.. list-table:: Power grid
   :header-rows: 1

   * - level
     - layer
     - direction
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - where
     - vias down
   * - tile
     - M1, M2
     - horizontal
     - 0.018
     - 0.54 (cell rows)
     - every row
     - M1 to M2 at every crossing
   * - tile
     - M5
     - vertical
     - 0.312, 0.072 apart
     - 2.16
     - whole tile, offset 0.3
     - M2 to M5 at every rail crossing
   * - tile
     - M6
     - horizontal
     - 0.288, 0.096 apart
     - 5.4
     - the four stretches between the top's three M6 bands; the supply pins
     - M5 to M6
   * - top
     - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rows of the strips
     - M1 to M2
   * - top
     - M5
     - vertical
     - 0.12
     - 2.7; one more strap of a net whose strap stands over 2 um inside
       the strips' row ends beside the tiles
     - strips, not over tiles, the central channel or the gaps between
       the strips' rows and the tiles' outer edges
     - M2 to M5
   * - top
     - M6
     - horizontal
     - 0.288
     - 5.4
     - strips, not over tiles or the central channel
     - M5 to M6
   * - top
     - M7
     - vertical
     - 0.544, VDD and VSS 0.2 apart
     - 11.36, a pair over each tile's centre line
     - whole die, over the tiles too
     - M6 to M7 (cut pitch 0.34 x 0.08 um), onto the top's and the tiles'
       M6 straps
   * - top
     - M8
     - horizontal
     - 1.6
     - 5.4
     - whole die
     - M7 to M8
   * - top
     - M9
     - vertical
     - 1.6
     - 5.4
     - whole die, under the bumps
     - M8 to M9 (cut pitch 0.114 um)

The bumps stand on a 50 um grid centred on the die, 9 columns by 12 rows
(108 bumps, 54 of each net),
VDD at the south-west corner and the nets alternating in both directions.
Each bump lands on a 16 um square pad on M9 and feeds every M9 strap of its
own net under the pad, at points 4 um apart along the strap.
``scripts/bumps.tcl`` writes the assignment (``build/kb_top/bumps.csv``,
one line a bump with its row, column, net and centre) and the feed points
that sign-off reads (``signoff/kb_top.bumps.toml``).

Sizes
-----

The plan's estimates and the figures of the trial synthesis and placement
(runs/index.rst gives the runs):

.. list-table::
   :header-rows: 1

   * - item
     - plan, ``LANES`` = 2
     - trial, ``LANES`` = 3
   * - tile cells, synthesized
     - about 36,000
     - 33,066
   * - tile flip-flops
     - about 7,800
     - 10,294
   * - tile die
     - about 93 um x 117 um
     - 101.6 um x 126.9 um
   * - top's own flip-flops
     - about 8,600
     - 10,921
   * - top pins
     - about 3,830
     - about 5,500
   * - top die
     - about 381 um x 534 um
     - 416.9 um x 583.2 um

``LANES`` is set at trial synthesis to the value whose total of eight tiles
and the top's own cells comes nearest 315,000. The tile synthesized to
16,525, 24,743 and 33,066 cells at one, two and three lanes, so eight tiles
and the top come to about 150,000, 220,000 and 290,000 cells, and
``LANES`` = 3 is chosen. A packet then gets 24 keys.

RTL freeze
----------

The RTL is frozen as of commit bcdbe7f, the last commit that changed
``rtl/``. The first pass through layout and sign-off at both levels called
for no RTL change: the slew, drop and port-budget faults it found were
mended in the floorplans, the grid, the port drivers and the clock tree.
The bench covers 100 % of the RTL's lines and branches, and the mutant draws
pass at the sign-off command's bars at both levels. From here, a change to
``rtl/`` needs a reason from a report, a review or a failing test, named in
its commit.

Revision 1.1: parity error location
-----------------------------------

STATUS tells software which table of a tile failed its parity check, but not
which word, so software has to rewrite the whole table and cannot tell a
single upset from a systematic fault. Revision 1.1 adds the tile's
ERROR_LOCATION register, which holds the first error's table, lane, source
and word, and the top's ``ID`` reads 0x4B42_0113 (``doc/interface.rst``,
ERROR_LOCATION). Release 1.0 is frozen, so the change is made as an ECO on
the released databases of both levels. The released ``rtl/``, ``tb/``,
``model/`` and flow stay as they are, and ``make tile`` and ``make top``
still write the release 1.0 layouts bit for bit. The RTL, model and bench
changes are patches in ``eco/``, which make applies to a copy in
``build/r1_1/src``.

Capture in the tile
~~~~~~~~~~~~~~~~~~~

In release 1.0 only the profile lookup kept the failing word beside its error
bit. The class map and port class errors come at S3, when ``class1`` and
``port1`` already hold a later header, the range unit kept only the OR of
its 16 word errors, and the register unit kept only ``addr[1:0]`` of a read
until its parity check at stage C. Revision 1.1 adds:

* the class and port carried through S2 and S3 in the shared lookup, on the
  lookup clock beside the reads (``class2``, ``class3``, ``port2``,
  ``port3``). The lookup clock runs whenever any lane's does, so ``class3``
  is the class of the header whose map error a lane raises at S3;
* the 16 range word errors registered at S3 (``range_bad3``), beside the
  OR that feeds STATUS. The lowest failing word is found from these
  registers in the next cycle;
* ``addr[5:2]`` of a read kept to stage C (``read_index_b``);
* a stage E in the register unit: the lookup errors' winner (table, lane,
  word), the lowest range word, the parity of each read word as it comes
  off its tree with the read that qualifies it, and the clearing writes,
  all registered once;
* the capture register beside STATUS, with its own read path for the valid
  bit, since control-space reads returned zero in bits 31:30.

Stage E keeps every new gate off the parity trees. The first trial placed a
priority encoder and the winner's multiplexer after the range and read
parity trees, and missed setup by 193 ps, and even one qualifying gate after
the profile parity tree missed by 1.9 ps (run r28). With the raw parity
registered the location follows STATUS by one cycle, and the clears are delayed with
them so that a clear meets an error exactly as at STATUS. From a header
sampled into the tile (S1), the location is loaded 4 edges later for class
map, range and port class errors and 5 edges later for a profile error. A
register read's location comes one edge after its ``cfg_ack``.

The change adds 98 flip-flops to each tile, against about 55 planned: the 16
range error bits take 12 more than a 4-bit word at S3, and the 8 read parity
bits with their 8 qualifiers and the 9 delayed clears take the rest. They
join the tile's chains, which had 106 free positions (24 chains of 396 and 2
of 395), so chains now hold up to 400 flip-flops with no new scan port. The top changes the
decode of ``ID`` bit 4 and the register front end (below).

Register port
~~~~~~~~~~~~~

Revision 1.1 also meets two rules of the register port that release 1.0
misses (``doc/interface.rst``, Register port and Ports of ``kb_tile``).

The front end captures a request at the first edge at which it is idle, which
is the edge after the ``cfg_ack`` cycle. At that edge the core's acknowledge
and busy levels of the last transfer may still be high through their
synchronizers, so the front end marks the request as taken (``taken``) and
raises ``request`` to the core once it sees both low and the core out of
reset, at the capturing edge itself when the core is already idle. The held
fields are therefore loaded no later than ``request`` rises and stay stable
until the acknowledge is seen, as the crossing needs. A transfer presented
right after an acknowledge takes one ``reg_clk`` cycle more than one
presented to an idle port. A core
reset seen while a request is taken sets its replay mark, as it does for a
request that the core has seen. The change adds one flip-flop on
``reg_clk``, which joins the top's register-clock chain.

The tile clears ``cfg_rdata`` with its local reset, so that a read cut by a
reset one edge after its request gives no data without ``cfg_ack``.

The ECO at each level
~~~~~~~~~~~~~~~~~~~~~

Each level's ECO (``flow/kb_tile/eco.tcl``, ``flow/kb_top/eco.tcl``, with
the shared steps in ``flow/lib/eco.tcl``) starts from that level's released
routed database and works in these steps:

#. The patched RTL is synthesized with the release's script and settings.
   ``scripts/eco_patch.py`` compares it with the released synthesis and the
   routed netlist. The registers that the patch adds, those whose next state
   reads an added register, and those named by the level (the top's read data
   bit 4) take their fan-in cone from the new netlist. A net of that cone
   whose structure over the same registers and ports stands in the released
   synthesis, and still stands in the routed netlist, is taken from the
   database instead of being copied. Exclusive-or trees are compared as sets
   of leaves, so a parity tree built in another order still matches. The old
   cones that nothing reads any more are swept.
#. The fillers are taken out. New cells go to the mean place of the cells
   that they share nets with, and are legalized with every released cell
   locked.
#. Each new register hangs on the nearest leaf buffer of its own clock
   (the core clock or the lookup clock), and joins the chain where it adds
   the least wire, between two flip-flops of a chain with room.
#. Repair sizes up and buffers the patch's cells and nets, with every
   released cell held in size and place and every released net that no new
   cell touches held unbuffered, first on placement estimates and then on
   extracted wires after the route. The scan enable's tree is repaired with
   its constant lifted, as in the flow's route stage.
#. Only the nets whose pins changed lose their wires, and the router takes
   them again. The fillers go back in, and the final views are written as
   the flow's final stage writes them.

The tile's ECO adds 98 registers and 277 cells of logic to the released
database and sweeps 30 cells of the old read-word cones. The top's adds 6
cells and sweeps 6. Equivalence of each level's ECO netlist with the
patched RTL, and each revision's own sign-off configuration, check the
result (``runs/index.rst``).
