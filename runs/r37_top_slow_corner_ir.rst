r37: revision 1.1's top at the slow corner, power and IR drop
=============================================================

The specification takes the IR drop at SS (0.63 V, 100 C) as the corner
that counts, and until this run the sum of both levels' drops at SS had
been measured on release 1.0's layouts only (r24: 2.774 %). This run takes
the top's power and drop at SS on revision 1.1's layouts, the same ones
that r35 and r36 sign off (tile DEF ``cfdc300d...``, top DEF
``ce6c324d...``, md5 checked before the run), with each tile charged the
power of the tile's slow-corner run of r35 (``SIGNOFF PASS
kb_tile_r1_1_slow_power``, 28.76 mW, whose inputs name the same tile DEF).

Run
---

``make r1_1-top-ss-power``, that is ``signoff run
signoff/kb_top_r1_1_slow_power.toml --only power,ir -D
tile_run=build/signoff/kb_tile_r1_1_slow_power -j 4 --out
build/signoff/kb_top_r1_1_ss_power`` (the command was typed by hand and
the target written after it with the same arguments). It ran alone on
the machine::

   PASS  power        4 of 4 items passed, 898 s
           note: each kb_tile counts with the 28.76 mW of its own run
   PASS  ir           2 of 2 items passed, 3867 s
   figures: power_mw=317.1
   SIGNOFF PARTIAL kb_top_r1_1_slow_power (not signed off): 2 passed; not run: lock, design, ...
   wall time 3877 s (1 h 04 min), peak memory in use 19.8 GB of 47.2 GB, exit 0

A partial run is no sign-off. The configuration's other checks are those of
``signoff/kb_top_r1_1.toml``, which r36 passed whole on the same layouts;
the whole slow-corner run of the top (about five hours alone) has not run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - revision 1.1, SS (this run)
     - release 1.0, SS (r24)
     - revision 1.1, TT (r36)
   * - top power, whole
     - 317.1 mW (tiles 230.05, the top's own 87.05 with 0.71 of leakage)
     - 312.5 mW
     - 387.0 mW
   * - top drop, VDD
     - 1.7402 %, 10.96 mV at ``u_tile2``
     - 1.707 %
     - 1.716 %
   * - top drop, VSS
     - 1.7383 %, 10.95 mV at ``u_tile4``
     - 1.705 %
     - 1.714 %
   * - worst sum at 1.25 x, VDD
     - 2.751 % (``u_tile2``)
     - 2.709 %
     - 2.719 %
   * - worst sum at 1.25 x, VSS
     - 2.805 % (``u_tile4``)
     - 2.774 %
     - 2.770 %

The top's limit is 1.8 % at 1 x power, and both rails pass with 0.06
points left. ``make r1_1-ir-report-ss`` adds the tile's drop at SS (VDD
2.901 mV, VSS 3.184 mV) to the top's at each tile instance, at 1.25 times
the power (``build/r1_1/ir_ss/report.txt``; excerpt)::

   rail  instance    top mV  tile mV   sum 1x  sum 1.25x  % of supply  limit mV  verdict
   VDD   u_tile2     10.963    2.901   13.864     17.330        2.751     18.90  pass
   VDD   top cells    6.915    0.000    6.915      8.644        1.372     18.90  pass  clkbuf_leaf_17_clock_tap36332
   VSS   u_tile4     10.951    3.184   14.135     17.669        2.805     18.90  pass
   VSS   top cells    7.406    0.000    7.406      9.258        1.469     18.90  pass  crossing_drive2651
   0 of 18 over 3.0 % of 0.63 V, the supply of both runs, at 1.25 x power
   IR REPORT PASS

The other tile instances read 2.226 to 2.691 % (VDD) and 2.245 to 2.744 %
(VSS). The layout tool's own solve is at the typical supply, so it has no
SS counterpart here.

What it shows
-------------

At SS the worst sum is 2.805 % against the 3 % limit, 0.195 points under
it, and 0.031 points above release 1.0's 2.774 %. The top's own cells take
87.05 mW at SS against 87.06 mW at release 1.0, while each tile takes 28.76
mW against 28.18 mW (r35's tile run against r24's; the tile's ECO added 684
cells and removed 251, r35), so the drop near the tiles rises with their
current, 2 % higher. As at release 1.0 the share at SS is a little above
the typical corner's (2.770 %), since the supply falls with the current.
