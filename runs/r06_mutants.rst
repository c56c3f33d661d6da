r06: bench and mutants
======================

The bench passed sign-off's bench check from its first complete version,
with nine runs, a key rate of 100 % and a latency of 8 cycles. The first
mutant run of the top (``--only mutants``, 21 minutes at 4 cores) caught 25
of the 30 mutants drawn over all modules, one short of the bar of 26, and 18
of 20 in control logic::

    survivor 1   kb_slot_mux.sv:15  u_tile3 lane 1 slot 1: container 0 select stuck at 0
    survivor 10  kb_tile_bus.sv:44  g_bus[2] read data bit 27 stuck at 0
    survivor 21  kb_lane.sv:177     u_tile7 lane 0: profile parity taken as good
    survivor 24  kb_slot_mux.sv:16  u_tile1 lane 1 slot 5: container 28 bit 11 stuck at 1
    survivor 28  kb_lane.sv:171     u_tile6 lane 2: S4 profile error stuck at 0
    survivor 96  kb_tile_regs.sv:215  tile 0: lane 1's entry 7 written by lane 0 commits
    survivor 102 kb_tile_regs.sv:215  tile 0: lane 0's entry 11 never written

The causes were in the bench, not the design. Profiles were written to every
tile alike and used only a few entries and containers, parity faults were
planted in a few tiles only, and reads came mostly from one tile. The bench
now brings each container into each slot of each lane over the runs (7,672
of 7,680 such triples seen toggling in a checked key), commits and uses all
16 entries of every lane with contents that differ between lanes and
tiles, plants every parity fault in all tiles at once and checks every
tile, reads every tile with complementary data, and writes every class map
word with its parity bit both ways. Each survivor above was applied by hand
to a copy of the RTL and now fails a run.

.. list-table::
   :header-rows: 1

   * - figure
     - first draw
     - after the bench changes
   * - mutants over all modules
     - 25 of 30
     - 29 of 30
   * - control mutants
     - 18 of 20
     - 20 of 20
   * - bench runs, simulated time
     - 9 runs, 67,009 core cycles
     - 9 runs, 81,173 core cycles
   * - bench wall time in the check
     - about 26 s
     - 22.2 s (before the last map word pass)

The one survivor of the second draw, the stored parity bit of one class map
word stuck at 0, is caught by the last addition (every map word written with
its parity both ways). The tile's own mutant run, through the top's bench at
its eight instances, passed at the bars in 9.5 minutes.

Coverage of the RTL by the nine runs is 100 % of 387 lines and of 120
branches.

A lost reset of a lane's S4 registers cannot be shown by any input that the
specification allows: the lane's clock gate is open during the local reset,
S3 is cleared at its first edge, so S4 holds zero from the second, and the
core reset lasts at least 36 cycles.

In the landing check of commit 7fef3ff the top's draw left no survivor and
the tile's draw one: the value that the tile's ``cfg_ack`` register takes
in reset, inverted. The tile's own reset starts one cycle after, and ends
one cycle before, the reset of the top's bus stage that samples the
acknowledge, so the top's ports cannot show it, and the tile is tested only
through the top.
