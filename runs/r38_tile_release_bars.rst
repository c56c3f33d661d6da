r38: revision 1.1's tile under the release bars, and a CI rehearsal
===================================================================

Release 1.1 needs ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout, about six hours, which did not fit in this session. To learn
early whether the tile meets the release bars, its configuration ran whole
with ``--release`` on the layout that r35 signed off (tile DEF
``cfdc300d...``), into a folder of its own so that r35's run, which the
top's levels check reads, stays as it was. This is not the release: the
layout comes from this checkout's build, not from a clean one, and the
top did not run.

The tile under the release bars
-------------------------------

``signoff run signoff/kb_tile_r1_1.toml --release -j 8 --out
build/signoff/kb_tile_r1_1_release_probe``, alone on the machine::

   PASS  mutants      2 of 2 items passed, 1279 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS kb_tile_r1_1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   wall time 1980 s (0 h 33 min), peak memory in use 17.4 GB of 47.2 GB, exit 0

At the release bars only the design's own bench counts, which for revision
1.1's tile is the tile's own bench: mutants 30 of 30 and 20 of 20 in the
control draw (bars 85 % and 70 %), lines 342 of 342 and branches 118 of 118.
The record check found every one of the 16 figures equal to r35's
recorded rows in ``runs/signoff.csv`` (setup +15.1 ps, hold +8.0 ps, power
34.993 mW).

CI rehearsal
------------

``.ci/run`` in a clean clone of commit ab3ee79, with an empty build folder
and an empty HOME, beside nothing else: ``23 passed, 0 failed``, exit 0
after 2,439 s. Release 1.0's DEFs were rebuilt exactly (``release_layouts:
pass``).

Not in this run
---------------

The top under the release bars (about five hours alone), and so release
1.1 itself.
