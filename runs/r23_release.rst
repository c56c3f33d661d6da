r23: release 1.0, make signoff from a clean checkout
====================================================

Release 1.0 was judged by ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone of commit 4d7d9ea, with an empty build folder, on this machine
(15 cores, 47 GB of memory and 16 GB of swap). The release bars count the
design's own bench alone, and any open item fails, so no run records its
figures (the sign-off refuses ``--record`` with ``--release``); the record
check compared every figure with the rows of r21 and r22 in
``runs/signoff.csv``. ``make handoff`` ran after it in the same clone.

What ran
--------

``make signoff`` built the tile (synthesis to GDS and its views), then ran
the tile's whole run beside the top's flow and the project's checks of the
built layouts, then the top's whole run, then ``make ir-check`` and ``make
ir-report``. The flows run at 4 threads, the tile's run at 8 cores and the
top's at 4.

::

   15:34  make signoff starts in the clean clone
   15:38  tile built to GDS with its views (4 minutes)
   15:53  top built to GDS (15 minutes, beside the tile's run)
   15:58  flat timing and the workload on the final netlists done
   16:26  tile's run ends (47 minutes at -j 8)
   16:29  top's run starts (-j 4)
   21:03  top's run ends (4 h 34 min)
   21:06  make ir-check and make ir-report done; make signoff ends

``build/signoff/make_signoff.txt``:

::

   wall time 19931 s (5 h 32 min), peak memory in use 46.6 GB of 47.2 GB, exit 0: make signoff-steps

The wall time and memory are those of the whole machine, and other runs
went on beside it for about four hours (r24's slow-corner runs and r25's
variant builds and whole run, up to 8 more threads). The peak of 46.6 GB
came at 17:31 with those runs in memory, and about 5 GB went to swap then.
Read from the samples every 10 s: up to 36.3 GB in use before 16:30 (the
tile's run, the top's flow and the project's checks, with r24's tile run
beside them), and up to 35.1 GB after 19:20, when nothing else ran (the
top's faults check, at 20:42). ``make signoff`` alone thus fits this
machine's 47 GB with some 12 GB to spare, and took about five and a half
hours with other work beside it.

Both layouts are those that r21 and r22 signed off, bit for bit: tile DEF
``cfe11844...``, top DEF ``9ae9e5f3...`` (md5).

The tile: ``SIGNOFF PASS kb_tile``
---------------------------------

``signoff run signoff/kb_tile.toml -j 8 --release``, 47 minutes:

::

   PASS  mutants      2 of 2 items passed, 1927 s
   PASS  slack        30 of 30 items passed, 1961 s
   PASS  power        3 of 3 items passed, 2538 s
   PASS  ir           2 of 2 items passed, 2671 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func
     - +21.9 ps
     - +102.8 ps
     - +139.7 ps
   * - hold, func
     - +26.2 ps
     - +15.3 ps
     - +8.2 ps
   * - setup, shift
     - +1,758 ps
     - +1,834 ps
     - +1,871 ps

Power 34.28 mW at the peak workload (TT); IR drop VDD 0.458 % (3.2 mV),
VSS 0.512 % (3.58 mV), limit 0.6 %; utilization 58.7 %; router and DRC
violations 0; clock slew 40.6 ps, port skew 11.7 ps. Lines and branches
100 % by the design's own bench. Mutants: 30 of 30, and 19 of 20 in the
control draw (95 %, bar 70 %), since at a release only the design's own
bench counts; the survivor is 105 (the reset value of ``cfg_ack``
inverted), which the bench of the tile alone catches (r22).

The top: ``SIGNOFF PASS kb_top``
-------------------------------

``signoff run signoff/kb_top.toml -j 4 --release``, 4 h 34 min:

::

   PASS  lvs          7 of 7 items passed, 4262 s
   PASS  slack        36 of 36 items passed, 7312 s
   PASS  ir           2 of 2 items passed, 8440 s
   PASS  routing      6 of 6 items passed, 14094 s
   PASS  drc          3 of 3 items passed, 15317 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       7 of 7 items passed, 1144 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS kb_top: 31 passed; not applicable: frozen, antenna, rebuilt

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func
     - +11.5 ps
     - +131.6 ps
     - +190.1 ps
   * - hold, func
     - +34.3 ps
     - +23.8 ps
     - +15.2 ps
   * - setup, shift
     - +394.5 ps
     - +488.9 ps
     - +539.1 ps

Power 381.3 mW at the peak workload (TT), each tile at the 34.28 mW of the
release's tile run; IR drop VDD 1.682 % (11.77 mV at ``u_tile2``), VSS
1.680 % (11.76 mV at ``u_tile4``), limit 1.8 %; router and DRC violations
0; die 243,124 um2 (goal at most 243,200); clock slew 39.5 ps, port skew
15.5 ps; lines and branches 100 %, mutants 100 % and 100 % by the design's
own bench; 286,485 cells over both levels. Every figure equals r21's.

The project's own checks
------------------------

All passed, with the figures of r21 and r22:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing (``make flat-timing``)
     - ``FLAT TIMING PASS``: registers +11.63 ps setup at SS, +8.33 ps hold
       at FF; shift +378.21 ps setup at SS
   * - the peak workload on the final netlists (``make workload-netlist``)
     - ``WORKLOAD PASS``: key rate 100 % (at least 100), latency 8 cycles
       (at most 9)
   * - four-state reset (``make fourstate``)
     - ``FOURSTATE PASS``, 399 core and 65 register-clock cycles
   * - scan shift (``make tile-scan-shift``, ``make top-scan-shift``)
     - ``SCAN SHIFT PASS``, 26 and 237 chains
   * - floorplan checks
     - 15 and 16 items, none failed
   * - the flow's slack (``scripts/check_slack.py``)
     - no negative slack at either level's last stage (tile +12.9 ps,
       top +8.8 ps setup at SS in the flow); ``signoff/pending`` empty
   * - the layout tool's drop solve (``make ir-check``)
     - ``IR CHECK PASS``, worst 1.220 % (VSS, ``crossing_drive2705``)
   * - drops of both levels added (``make ir-report``)
     - ``IR REPORT PASS``, worst 2.739 % at 1.25 x power at TT (VSS,
       ``u_tile4``); at SS, the corner that counts, 2.774 % (run r24)

Hand-off
--------

``make handoff`` in the same clone after ``make signoff`` (164 s) wrote 42
files in ``build/handoff`` (3.3 GB) with ``MANIFEST.txt``, which names
commit 4d7d9ea, the build folder or sign-off run of each file, and its
sha256, and checks that each handed-off DEF, GDS, LEF and Liberty file is
among the inputs of the run that signed it off. Each of the 12 SDC files
(two modes, three corners, two levels) was read back with only the
hand-off's files and gave the same constraint checks and slacks as when
written (``reads clean``). Two lines of the manifest:

::

   kb_tile/kb_tile.def    74435177   20e312d7e91c7507...  4d7d9ea9...  build/kb_tile
   kb_tile/kb_tile.gds    84161246   2828c17dc82b6c23...  4d7d9ea9...  build/kb_tile
