r31: the top's whole run of revision 1.1, stopped
=================================================

``signoff run signoff/kb_top_r1_1.toml -j 4 --record`` started on the top's
ECO of r28, with the tile of r29 in every instance and that tile's failing
run as its tile run, so that its physical checks would show early whether
the top's ECO holds. It was stopped after 72 minutes, when the machine ran
short of memory beside the tile's second run and the CI rehearsal, and
because its tile and its RTL had been replaced by then (r29, r30), so its
verdict could not have stood for revision 1.1. Nothing was recorded.

The checks that had ended all passed:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 177 s
   PASS  structure    7 of 7 items passed, 181 s
   PASS  design       14 of 14 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  rtl          6 of 6 items passed, 759 s
   PASS  coverage     3 of 3 items passed, 1037 s
   PASS  bench        13 of 13 items passed, 1204 s
   PASS  frozen       6 of 6 items passed, 1288 s
   PASS  gatesim      18 of 18 items passed, 1507 s
   PASS  crossings    9 of 9 items passed, 2587 s
   PASS  placement    4 of 4 items passed, 2650 s
   PASS  grid         7 of 7 items passed, 4018 s
   PASS  mutants      2 of 2 items passed, 4148 s

The frozen check found the top's ECO within its goals: 30 cells added, 6
removed, none moved or resized, and 86 nets rerouted. Not run before the
stop: slack, clocks, electrical, sdc, constrained, exceptions, parasitics,
corners, routing, antenna, power, ir, drc, lvs, macros, levels, goals,
faults and record. The top's whole run on the final tile is the next run
of revision 1.1; it takes about four and a half hours at 4 cores (r23).
