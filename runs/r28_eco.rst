r28: revision 1.1 as an ECO at both levels
==========================================

The ECO of each level starts from its released routed database (tile DEF
``cfe11844...``, top DEF ``9ae9e5f3...``), as ``doc/plan.rst`` (Revision
1.1, The ECO at each level) describes. Both were built with ``make r1_1``
at 8 threads, the tile's in 1 min 38 s and the top's in 5 min 33 s, and
each level's ECO netlist was proved equal to the patched RTL by ``make
r1_1-tile-equiv`` and ``make r1_1-top-equiv`` (``EQUIVALENT (exit 0)``, 23
s and 8 s of proof).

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

Two faults of the ECO script were found on the way. The routed repair's
own legalization moved 10 released cells, which the frozen check caught,
so the held cells are now locked as well as ``dont_touch``. And the first
equivalence run failed on ``cfg_rdata[5]``: the release's repair had rebuilt
one cone under an old gate name, so a net taken from the database by that
name no longer had the released function. A net is now taken from the
database only where the routed netlist still has the released structure.

Before and after
----------------

Flow figures from each level's route summary (layout tool, its own
extraction); the frozen figures from ``signoff run ... --only frozen``.
Overflow is the global route's, measured afresh on each final database
with the level's layers and reserve (``scripts/route_overflow.tcl``); the
release's own flow figure of 372 and 5 tracks came from its route stage,
before detailed routing, and is not the same measure.

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.0
     - tile 1.1
     - top 1.0
     - top 1.1
   * - registers added, cells of logic added (patch)
     -
     - 90, 284
     -
     - 0, 6
   * - cells added, removed, resized, moved (frozen check)
     -
     - 470, 30, 0, 0
     -
     - 30, 6, 0, 0
   * - nets rerouted (frozen check)
     -
     - see the sign-off run
     -
     - 86
   * - cells without taps
     - 40,790
     - 41,233
     - 62,097
     - 62,121
   * - flip-flops
     - 10,294
     - 10,384
     -
     -
   * - utilization
     - 58.7 %
     - 59.2 %
     -
     -
   * - setup WNS at SS, flow
     - +12.9 ps
     - +13.8 ps
     - +8.8 ps
     - +8.8 ps
   * - setup WNS at FF, flow
     - +136.3 ps
     - +131.7 ps
     - +162.7 ps
     - +162.7 ps
   * - hold WNS at SS, flow
     - +26.5 ps
     - +26.5 ps
     - +31.9 ps
     - +32.2 ps
   * - hold WNS at FF, flow
     - +8.3 ps
     - +8.3 ps
     - +16.0 ps
     - +16.0 ps
   * - clock skew at SS, flow
     - 19.3 ps
     - 18.7 ps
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

The worst slack of every corner holds or improves at both levels. Below it,
endpoint by endpoint at the tile (flow timing on each final database), 122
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

The tile's chains now hold 396 to 400 flip-flops (90 of the 106 free
positions are taken), and ``make r1_1-scan-shift`` shifts a sequence through
all 26 of the tile's chains and all 237 of the top's. ``make
r1_1-check-floorplan`` passes at both levels on the final DEFs (15 and 16
items), and ``make r1_1-fourstate`` passes with the patched four-state
bench, which reads the new ID and ERROR_LOCATION after reset.

What was not checked here: the sign-off command's own figures, which come
from the whole runs recorded in ``runs/index.rst``.
