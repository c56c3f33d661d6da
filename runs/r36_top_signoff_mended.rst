r36: the top of revision 1.1 signed off
=======================================

``signoff run signoff/kb_top_r1_1.toml -j 4 --record`` on the layouts of
r34 (tile DEF ``cfdc300d...``, top DEF ``ce6c324d...``, md5), built by the
ECO scripts of commit b678d3d, with the tile's whole run of r35
(``SIGNOFF PASS kb_tile_r1_1``) in ``build/signoff/kb_tile_r1_1``. Nothing
else ran beside it but the layout tool's drop solve (``make r1_1-ir-check``,
116 s, 26.0 GB in use on the machine at most) once the run's own drop
check had ended. It
started at 21:12 and gave its verdict 4 h 59 min later::

   SIGNOFF PASS kb_top_r1_1: 31 passed; not applicable: antenna, rebuilt, record
   wall time 17980 s (4 h 59 min), peak memory in use 42.9 GB of 47.2 GB, exit 0

The 17 ``kb_top_r1_1`` rows of ``runs/signoff.csv`` come from this run.
The peak of 42.9 GB came during the faults check, which exports the layout
in four copies of the project at a time; r35's run had been stopped by the
out-of-memory killer because the tile's slow-corner run went beside it.

Checks
------

Time from the start at which each reported::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 133 s
   PASS  structure    7 of 7 items passed, 136 s
   PASS  design       14 of 14 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  rtl          6 of 6 items passed, 480 s
   PASS  crossings    9 of 9 items passed, 615 s
   PASS  frozen       6 of 6 items passed, 765 s
   PASS  coverage     3 of 3 items passed, 834 s
   PASS  bench        15 of 15 items passed, 857 s
   PASS  gatesim      22 of 22 items passed, 1018 s
   PASS  placement    4 of 4 items passed, 1751 s
   PASS  grid         7 of 7 items passed, 1935 s
   PASS  mutants      2 of 2 items passed, 2029 s
   PASS  lvs          7 of 7 items passed, 2895 s
   PASS  macros       7 of 7 items passed, 3348 s
   PASS  power        4 of 4 items passed, 5065 s
   PASS  parasitics   3 of 3 items passed, 7775 s
   PASS  electrical   13 of 13 items passed, 7775 s
   PASS  corners      11 of 11 items passed, 7777 s
   PASS  slack        36 of 36 items passed, 7777 s
   PASS  ir           2 of 2 items passed, 8786 s
   PASS  exceptions   3 of 3 items passed, 10830 s
   PASS  clocks       16 of 16 items passed, 10830 s
   PASS  constrained  19 of 19 items passed, 10831 s
   PASS  sdc          23 of 23 items passed, 10836 s
   PASS  routing      6 of 6 items passed, 14064 s
   PASS  drc          3 of 3 items passed, 16754 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       7 of 7 items passed, 1184 s

The levels check reads the tile's run r35 (``report.json says PASS``). The
drc check ran the deck on 496 of the die's 2,478 windows, and does not judge
the 679,088 markers in the 13 rules that stock blocks break too, as at
release 1.0. LVS traced the GDS's metal and vias to the cells' pins (the
kit has no LVS deck) and did not look inside the tiles.

Figures
-------

Worst slacks, read from the run's timing tables
(``timing/MODE/CORNER/sta.tsv``), in ps, with release 1.0's (r23):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - release 1.0
   * - func, SS
     - +11.5
     - +34.3
     - +11.5, +34.3
   * - func, TT
     - +131.5
     - +23.8
     - +131.6, +23.8
   * - func, FF
     - +190.1
     - +15.2
     - +190.1, +15.2
   * - shift, SS
     - +291.7
     - +34.3
     - +394.5, +34.3

The worst shift-mode setup, and the worst bounded crossing of the
register port, is the read data crossing from ``u_core_regs.read_data``
into ``u_reg_front.cfg_rdata`` (671 ps bound): 291.7 ps kept at SS, against
394.5 ps at release 1.0, through the front end's ``cfg_rdata`` cones that
the ECO rebuilt (r35).

The ECO's goals:

::

   cells_added      139 (at most 150)
   cells_removed    167 (at most 167)
   cells_moved      0 (at most 0)
   cells_resized    0 (at most 0)
   nets_rerouted    518 (at most 900)

The frozen check found 0 changes of pins, pin order, outline, placement and
clock tree beyond the listed ECO cells. Power at TT on the bench's peak
workload is 387.0 mW, with each tile counted at the 34.99 mW of its own run
(release 1.0: 381.3 mW). The drop check reads VDD 1.7156 % (12 mV at
``u_tile2``) and VSS 1.7137 % (12 mV at ``u_tile4``) against the top's
1.8 % at 1 x power (release 1.0: 1.682 % and 1.680 %). The faults check
catches each of the 7 planted design review faults in the mended RTL.
Recorded figures: 22,314 synthesized cells, 8,413.0 um2 of the top's own
cells, die 243,124 um2, 2.15 m of wire, 63,482 timed endpoints.

IR drop of both levels
----------------------

``make r1_1-ir-check`` (the layout tool's solver on this run's powers, at
TT): ``IR CHECK PASS``, worst 1.223 % on the top's own cells (VSS,
``crossing_drive2705``; release 1.0: 1.220 %), 0 rows over the limit.

``make r1_1-ir-report`` adds the tile's own drop (r35's tile run: VDD
3.215 mV, VSS 3.516 mV) to the top's at each tile instance, at 1.25 times
the peak workload's power, at TT:

::

   rail  instance    top mV  tile mV   sum 1x  sum 1.25x  % of supply  limit mV  verdict
   VDD   u_tile2     12.009    3.215   15.224     19.030        2.719     21.00  pass
   VSS   u_tile4     11.996    3.516   15.512     19.390        2.770     21.00  pass
   0 of 18 over 3.0 % of 0.7 V, the supply of both runs, at 1.25 x power
   IR REPORT PASS

The worst is 2.770 % (VSS, ``u_tile4``), against 2.739 % at TT for
release 1.0 (r23). On the layout tool's solve of the top in place of the
sign-off's (``build/r1_1/ir_router``) the worst sum is 1.608 % (VSS,
``u_tile4``), also a pass.

Hand-off
--------

``make r1_1-handoff`` after this run (207 s, at most 8.1 GB in use) wrote
42 files in ``build/r1_1/handoff`` (3.4 GB) with ``MANIFEST.txt``, which
names commit 4b37d72 and the build folder or sign-off run of each file
with its sha256. The first attempt stopped in the manifest: the bumps,
which the ECO keeps, come from release 1.0's ``build/kb_top``, which was
not among the folders given, and the hand-off now names it
(``HANDOFF_EXTRA_RUNS``). Each of the 12 SDC files (two modes, three
corners, two levels), read back with only the hand-off's files, gave the
same constraint checks and slacks as when written (``reads clean at SS, 6
figures as written`` and so on). The manifest finds each handed-off DEF,
GDS, LEF and Liberty file among the inputs of the run that passed it:

::

   build/signoff/kb_tile_r1_1  PASS  kb_tile/kb_tile.def, kb_tile/kb_tile.gds
   build/signoff/kb_top_r1_1   PASS  kb_top/kb_top.def, kb_top/kb_top.gds, kb_tile/kb_tile.gds,
                                     kb_tile/kb_tile.lef, kb_tile/kb_tile_slow.lib,
                                     kb_tile/kb_tile_typical.lib, kb_tile/kb_tile_fast.lib

Not in this run
---------------

The top's slow-corner configuration (``signoff/kb_top_r1_1_slow_power.toml``
with ``-D tile_run=build/signoff/kb_tile_r1_1_slow_power``), and with it the
sum of both levels' drops at SS, the corner that counts; ``make signoff``
of revision 1.1 from a clean checkout, which would also give its wall time
and memory; release 1.1. A whole run of the top takes five hours alone on
this machine, and no second one fitted in the session.
