r28: revision 1.1 as an ECO at both levels
==========================================

The ECO of each level starts from its released routed database (tile DEF
``cfe11844...``, top DEF ``9ae9e5f3...``), as ``doc/plan.rst`` (Revision
1.1, The ECO at each level) describes. ``make r1_1`` at 8 threads builds the
tile's in about 2 minutes and the top's in about 6, and each level's ECO
netlist is proved equal to the patched RTL by ``make r1_1-tile-equiv`` and
``make r1_1-top-equiv`` (``EQUIVALENT (exit 0)``). This record covers the
trials and the final ECO of commit 9f2e769, whose tile DEF (``b186bf52...``)
is the one that r30 signed off; ``make r1_1-tile`` on that commit wrote it
again bit for bit.

Trials at the tile
------------------

The first trial placed the patch's 373 cells and routed them without
repair. Setup missed by 193.5 ps at SS on 30 endpoints. The worst path ran
from ``u_regs.port_class_word_b[8]`` through the read parity tree, whose
full adder output (``_54919_/SN``) now drove three loads at 189 ps of
slew, and three new gates into ``u_regs.error_e``. Hold held at +7.9 ps at
FF.

The layout tool's own repair then closed timing, but resized 15,450 of the
release's cells (12,358 of them to another threshold voltage) and removed
374 buffers, which is no ECO, so the trial was dropped. Repair was held to
the patch's cells and nets from then on, with every released cell
``dont_touch`` and locked: setup then missed by 64.3 ps, again through the
profile read parity tree (785 ps at its output, then three new levels).

The RTL patch was changed at its cause. The read errors are registered as
they come off their parity trees, and the range unit registers its 16 word
errors at S3 instead of encoding the lowest word there. That trial missed
by 66.7 ps on a new path: the lowest-word encoder and the winner's
multiplexer, written as a chain of priority assignments, gave 11 levels
from ``range_bad3`` to ``error_word_e``. The released ``local_reset`` net
also took new loads and slowed the lookup clock gate's enable to -47.5 ps.
The winner is now chosen by one-hot terms in parallel, the lowest range word
is registered at stage E apart from the winner, and the repair runs once
more on extracted wires after the route, with the released cells still held
(``tools/hooks/eco_routed_repair.tcl``). That closed at +5.7 ps, and at
+13.8 ps once the routed repair aimed at the release's own worst flow slack
(12.9 ps).

Three more faults were found by the runs that followed. The tile's whole
run (r29) failed on the slew of new scan enable pins, and showed that
repair had buffered a released input path; holding the released nets then
left the read parity path 1.9 ps short, which the RTL patch mended at its
cause (r29). And the ECO's own session read the top's output ports 17 ps
short of a fresh session on the same database, so the routed summary is now
read in a session of its own (``flow/lib/eco_report.tcl``).

Two faults of the ECO script were found before the whole runs. The routed repair's
own legalization moved 10 released cells, which the frozen check caught,
so the held cells are now locked as well as ``dont_touch``. And the first
equivalence run failed on ``cfg_rdata[5]``: the release's repair had rebuilt
one cone under an old gate name, so a net taken from the database by that
name no longer had the released function. A net is now taken from the
database only where the routed netlist still has the released structure.

Before and after
----------------

Flow figures from each level's route summary (layout tool, its own
extraction, read in a fresh session); the frozen figures from the whole
runs (r30 for the tile, r31 for the top's first ECO, whose logic is the
same). Overflow is the global route's, measured afresh on each final
database with the level's layers and reserve
(``scripts/route_overflow.tcl``); the release's own flow figures of 372
and 5 tracks came from its route stage, before detailed routing, and are
not the same measure.

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.0
     - tile 1.1
     - top 1.0
     - top 1.1
   * - registers added, cells of logic added (patch)
     -
     - 98, 277
     -
     - 0, 6
   * - cells added, removed, resized, moved (frozen check)
     -
     - 429, 30, 0, 0
     -
     - 30, 6, 0, 0
   * - nets rerouted: by the ECO, and counted by the frozen check
     -
     - 734, 2,245
     -
     - 20, 86
   * - cells without taps
     - 40,790
     - 41,189
     - 62,097
     - 62,099
   * - flip-flops
     - 10,294
     - 10,392
     - 10,921
     - 10,921
   * - utilization
     - 58.7 %
     - 59.2 %
     -
     -
   * - setup WNS at SS, flow
     - +12.9 ps
     - +12.1 ps
     - +8.8 ps
     - +8.8 ps
   * - setup WNS at FF, flow
     - +136.3 ps
     - +136.0 ps
     - +162.7 ps
     - +162.7 ps
   * - hold WNS at SS, flow
     - +26.5 ps
     - +26.5 ps
     - +31.9 ps
     - +32.3 ps
   * - hold WNS at FF, flow
     - +8.3 ps
     - +8.3 ps
     - +16.0 ps
     - +16.0 ps
   * - clock skew at SS, flow
     - 19.3 ps
     - 21.7 ps
     - 25.8 ps
     - 25.8 ps
   * - global-route overflow, afresh
     - 0
     - 0
     - 0
     - 0
   * - router DRC after fill
     - 0
     - 0
     - 0
     - 0
   * - SLVT share
     - 5.2 %
     - 5.2 %
     - 11.9 %
     - 11.9 %

The worst slack of each corner in the flow moves by under 1 ps at both
levels. Below it, endpoint by endpoint at the tile (flow timing on the ECO
of commit a218efb, before repair was held to the patch's nets), 122
of the 21,478 released setup endpoints lose more than 2 ps and end under
40 ps. They lie on the register read path that the patch changes
(``register_word_b``, ``cfg_rdata``), on the read parity trees that now
also feed stage E (``status_port_class`` from +72.0 to +26.2 ps), and on the
table read multiplexers behind ``addr_a[5:2]``, which now also load
``read_index_b``. The least of them is the new worst endpoint,
``u_regs.map_word_b[17]`` at +13.85 ps (from +32.47 ps), still above the
release's worst. At FF, 93 hold endpoints lose more than 2 ps, 67 of them
scan inputs whose chain neighbour is now a new register; the least keeps
+12.6 ps (``u_shared.hits4[10]/SI``, from +16.6 ps).

The tile's chains now hold up to 400 flip-flops (98 of the 106 free
positions are taken), and ``make r1_1-scan-shift`` shifts a sequence through
all 26 of the tile's chains and all 237 of the top's. ``make
r1_1-check-floorplan`` passes at both levels on the final DEFs (15 and 16
items), and ``make r1_1-fourstate`` passes with the patched four-state
bench, which reads the new ID and ERROR_LOCATION after reset.

What was not checked here: the sign-off command's own figures, which come
from the whole runs recorded in ``runs/index.rst``.
