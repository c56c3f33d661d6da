Runs
====

Each row is one run of the flow or of a check that decided something. Slack
is at the SS corner in picoseconds, with 5 % derates and 20 ps of setup
uncertainty, from estimated parasitics and ideal clocks unless the stage is
later than placement. Hold is the worst hold slack at SS. Area is the cell
area with taps, in um2 (the top's own cells only). Overflow and DRC are
empty until a level is routed.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r01
     - kb_tile
     - synthesis, ``LANES`` 1 to 3
     -
     -
     -
     -
     -
     - 2,879 / 4,283 / 5,699
     - `r01 <r01_trial_synthesis.rst>`_
   * - r02
     - kb_tile
     - placement, ``LANES`` = 2
     - -0.6
     - -0.6
     - 15.9
     -
     -
     - 5,164
     - `r02 <r02_tile_placement.rst>`_
   * - r03
     - kb_tile
     - placement, ``LANES`` = 3
     - 16.1
     - 0
     - 14.9
     -
     -
     - 6,872
     - `r02 <r02_tile_placement.rst>`_
   * - r04
     - kb_top
     - placement, bus in one hop
     - -71.0
     - -395.9
     - 25.4
     -
     -
     - 
     - `r04 <r04_top_placement.rst>`_
   * - r05
     - kb_top
     - placement, bus relay
     - 51.9
     - 0
     - 28.7
     -
     -
     - 6,852
     - `r04 <r04_top_placement.rst>`_
   * - r06
     - kb_top
     - bench and mutants on the RTL
     -
     -
     -
     -
     -
     -
     - `r06 <r06_mutants.rst>`_
   * - r07
     - kb_tile
     - routed and extracted
     - 19.7
     - 0
     - 25.8
     - 3 tracks
     - 0
     - 7,276
     - `r07 <r07_tile_route.rst>`_
   * - r08
     - kb_tile
     - sign-off timing, routed
     - 21.8
     - 0
     - 9.0 (FF)
     -
     -
     -
     - `r07 <r07_tile_route.rst>`_
   * - r09
     - kb_tile
     - whole sign-off run
     - 21.8
     - 0
     - 9.0 (FF)
     -
     - 0
     - 7,288
     - `r09 <r09_tile_signoff.rst>`_
   * - r10
     - kb_top
     - routed and extracted
     - 2.1
     - 0
     - 8.1 (FF)
     - 0
     - 0
     - 8,665
     - `r10 <r10_top_route.rst>`_
   * - r11
     - kb_tile
     - power and IR drop, wider M5
     - 23.9
     - 0
     - 9.9 (FF)
     - 36 tracks
     - 0
     - 7,306
     - `r11 <r11_tile_ir.rst>`_
   * - r12
     - kb_tile
     - four-times output drivers; whole sign-off run
     - 32.6
     - 0
     - 8.2 (FF)
     - 55 tracks
     - 0
     - 7,247
     - `r12 <r12_tile_drivers.rst>`_
   * - r13
     - kb_tile
     - M5 0.312 um every 2.16 um; whole run with ``--record``
     - 21.9
     - 0
     - 8.2 (FF)
     - 372 tracks
     - 0
     - 7,236
     - `r13 <r13_tile_signoff.rst>`_
   * - r15
     - kb_tile
     - whole run on the layout of r13: ``SIGNOFF PASS``
     - 21.9
     - 0
     - 8.2 (FF)
     - 372 tracks
     - 0
     - 7,236
     - `r13 <r13_tile_signoff.rst>`_
   * - r14
     - kb_top
     - key receivers, T3 by the key pins, hold aimed 16 ps; flat timing
     - 12.0
     - 0
     - 16.0 (FF)
     - 0
     - 0
     - 9,116
     - `r14 <r14_top_signoff.rst>`_
   * - r16
     - kb_top
     - whole sign-off run on the layout of r14 (unfinished; slack passes)
     - 15.2
     -
     - 15.2 (FF)
     - 0
     -
     - 9,116
     - `r14 <r14_top_signoff.rst>`_
   * - r17
     - kb_top
     - IR probes; M7 pair over each tile's centre line, M5 every 2.7 um in
       the strips (r18, a whole run on r14's layout, stopped for it)
     - -1.1
     - -1.1
     - 16.1 (FF)
     - 6 tracks
     - 0
     - 8,894
     - `r17 <r17_top_ir.rst>`_
   * - r19
     - kb_top
     - whole run on the layout of r17: 29 checks pass; stopped by the
       out-of-memory killer before faults, record and the verdict
     - 1.9
     - 0
     - 15.0 (FF)
     - 6 tracks
     - 0
     - 8,894
     - `r19 <r19_top_signoff.rst>`_
   * - r20
     - kb_top
     - whole run on the layout of r17, alone at ``-j 4``: ``SIGNOFF PASS
       kb_top``, figures recorded
     - 1.9
     - 0
     - 15.0 (FF)
     - 6 tracks
     - 0
     - 8,894
     - `r20 <r20_top_signoff.rst>`_
   * - r21
     - kb_top
     - setup repair aims 10 ps past zero (builds of the M5 grid shaped to
       the crossing boxes and of a gap before them tried and dropped);
       whole run at ``-j 6``: ``SIGNOFF PASS kb_top``
     - 11.5
     - 0
     - 15.2 (FF)
     - 5 tracks
     - 0
     - 8,906
     - `r21 <r21_top_closure.rst>`_
   * - r22
     - kb_tile
     - overflow builds (placement density, congestion-driven placement,
       reserve, cuts of the rail vias), layout kept; whole run with the
       bench of the tile alone: ``SIGNOFF PASS kb_tile``
     - 21.9
     - 0
     - 8.2 (FF)
     - 372 tracks
     - 0
     - 7,236
     - `r22 <r22_tile_overflow.rst>`_
   * - r23
     - both
     - release 1.0: ``make signoff SIGNOFF_FLAGS=--release`` in a clean
       clone of 4d7d9ea, 5 h 32 min: ``SIGNOFF PASS kb_tile`` and
       ``SIGNOFF PASS kb_top``, own checks pass; ``make handoff`` after it
     - 11.5
     - 0
     - 15.2 (FF)
     - 5 tracks
     - 0
     - 8,906
     - `r23 <r23_release.rst>`_
   * - r24
     - both
     - power and IR drop at SS on the layouts of r21 and r22: tile whole
       run and the top's power and drop; worst sum at 1.25 x 2.774 % (VSS,
       ``u_tile4``), against 2.739 % at TT
     -
     -
     -
     -
     -
     -
     - `r24 <r24_slow_corner_ir.rst>`_
   * - r25
     - kb_tile
     - options for congestion-driven placement and narrow rail vias (unset
       in the release, same DEFs); the variant with one cut a via ends with
       no overflow, but its whole run fails drop (VSS 0.765 %, limit 0.6 %)
     - 18.6
     - 0
     - 5.6 (FF)
     - 0 tracks
     - 0
     - 7,253
     - `r25 <r25_tile_grid_variant.rst>`_
   * - r26
     - both
     - release 1.0 rebuilt from a clean clone of f38d5ce: the same DEFs
       (tile ``cfe11844...``, top ``9ae9e5f3...``), 1,299 s
     -
     -
     -
     -
     -
     -
     - `r26 <r26_release_rebuild.rst>`_
   * - r27
     - kb_top
     - flat timing judges the port budgets from the sign-off's reference, on
       release 1.0: key outputs +71.71 ps at SS (was -15.08 for
       information), header inputs +8.94 ps
     - 11.63
     - 0
     - 8.33 (FF)
     -
     -
     -
     - `r27 <r27_flat_port_reference.rst>`_
   * - r28
     - both
     - revision 1.1's ECO on the released databases, its trials and
       before-and-after figures (tile flow +12.1 ps, top +8.8 ps at SS)
     - 12.1 / 8.8
     - 0
     - 8.3 / 16.0 (FF)
     - 0 / 0 (afresh)
     - 0 / 0
     - 7,299 (tile)
     - `r28 <r28_eco.rst>`_
   * - r29
     - kb_tile
     - revision 1.1's first whole run: fails electrical (12 new scan enable
       pins at 426 ps of slew, limit 320); setup at FF 3.6 ps short of the
       release through a repair buffer on a released net
     - 22.8
     - 0
     - 8.2 (FF)
     -
     - 0
     - 7,301
     - `r29 <r29_tile_signoff_first.rst>`_
   * - r30
     - kb_tile
     - revision 1.1: ``SIGNOFF PASS kb_tile_r1_1`` (28 checks), recorded
     - 22.5
     - 0
     - 7.8 (FF)
     -
     - 0
     - 7,299
     - `r30 <r30_tile_signoff.rst>`_
   * - r31
     - kb_top
     - revision 1.1's whole run on the tile of r29, stopped after 14 checks
       had passed (frozen included); nothing recorded
     -
     -
     -
     -
     -
     -
     - `r31 <r31_top_signoff_partial.rst>`_
   * - r32
     - both
     - the project's own checks on revision 1.1's final layouts: equivalence,
       flat timing, scan shift, four-state, workload, slack and floorplan
       pass; the header boundary's hold falls by up to 9.6 ps (SS) and
       3.5 ps (FF)
     - 11.62 (flat)
     - 0
     - 8.29 (FF, flat)
     -
     -
     -
     - `r32 <r32_own_checks.rst>`_
   * - r33
     - both
     - CI rehearsal in a clean clone (release 1.0's DEFs rebuilt exactly;
       23 passed on the second round, 1,986 s), ``SIGNOFF PASS
       kb_tile_r1_1_slow_power`` at SS (VDD 0.462 %, VSS 0.505 %) and
       ``SIGNOFF PASS kb_tile_slow_power`` (release 1.0), both recorded
     -
     -
     -
     -
     -
     -
     - `r33 <r33_ci_and_slow_corner.rst>`_
   * - r34
     - both
     - the register port mends: release 1.0 rebuilt exactly on a new
       machine, the new bench runs fail on the former RTL and pass on the
       mended one, the port's cycle counts, and the ECO again at both levels
       (a buffer of its own for a released net's many new loads); both ECO
       netlists equivalent to the patched RTL
     - 6.2 (tile), 8.8 (top)
     - 0
     - 26.5 (tile), 32.4 (top)
     -
     -
     -
     - `r34 <r34_register_port_mends.rst>`_
   * - r35
     - both
     - sign-off of the mended revision 1.1: ``SIGNOFF PASS kb_tile_r1_1``
       (second whole run; the first failed the rerouted-net goal at 3,921
       of 3,900), the project's own checks on both final layouts all pass,
       overflow 0 at both levels; the top's whole run stopped by lack of
       memory, its partial runs pass timing, power and drop
     - 15.1 (tile), 11.5 (top, partial), 6.20 (flat)
     - 0
     - 8.0 (tile, FF), 8.20 (FF, flat)
     - 0, 0
     - 0, 0
     -
     - `r35 <r35_signoff_mended.rst>`_
   * - r36
     - kb_top
     - sign-off of revision 1.1's top, alone on the machine:
       ``SIGNOFF PASS kb_top_r1_1`` (31 checks, 4 h 59 min, recorded); the
       drops of both levels added at 1.25 x at TT, 2.770 % at worst; the
       hand-off of revision 1.1
     - 11.5
     - 0
     - 34.3, 15.2 (FF)
     - 0
     - 0
     -
     - `r36 <r36_top_signoff_mended.rst>`_
   * - r37
     - kb_top
     - revision 1.1's top at SS, power and drop only (partial run, no
       sign-off): 317.1 mW, top drop VDD 1.740 %, VSS 1.738 % (limit
       1.8 %); both levels added at 1.25 x at SS, 2.805 % at worst (VSS,
       ``u_tile4``)
     -
     -
     -
     -
     -
     -
     - `r37 <r37_top_slow_corner_ir.rst>`_
   * - r38
     - kb_tile
     - revision 1.1's tile whole under the release bars (not the release):
       ``SIGNOFF PASS kb_tile_r1_1`` (29 checks, 33 min, record check equal
       to r35's rows); CI rehearsal of ab3ee79, 23 passed
     - 15.1
     - 0
     - 8.0 (FF)
     -
     - 0
     -
     - `r38 <r38_tile_release_bars.rst>`_
