r29: the tile's first whole run of revision 1.1
===============================================

``signoff run signoff/kb_tile_r1_1.toml -j 8 --record`` on the tile's ECO of
r28 (commit a218efb's scripts) ran in 47 minutes beside the top's ECO and
the project's own checks. It said ``SIGNOFF FAIL kb_tile_r1_1``: 27 checks
passed and one failed.

::

   FAIL  electrical   11 of 13 items passed, 707 s
         fail slew/func/SS: 12 pins over; worst u_shared.class3[3]$_DFF_P_/SE 0.4255 ns (at most 0.32)
         fail slew/shift/SS: 12 pins over; worst u_shared.class3[3]$_DFF_P_/SE 0.4255 ns (at most 0.32)

Cause and fix
-------------

Each new register takes its scan enable from the leaf of the scan enable's
tree that serves its chain neighbour. The ECO's repair ran with the
constraints' case analysis on ``scan_en``, under which the timer gives a
constant net a nominal slew, so it never saw the leaves that the new loads
had slowed. The flow's route stage lifts that constant around its own
``repair_design`` for the same reason. The ECO now does too, in a hook of
its own (``tools/hooks/eco_repair_design.tcl``), which added two buffers.

The same run's timing showed a second fault of the ECO. Setup at FF fell
from +139.7 ps to +136.1 ps, on the input path from ``hdr_port[1]`` to
``port1[1]``, which the patch does not touch. The repair had put a new
buffer (``rebuffer9607``) on that released net, 17 ps of delay at FF in the
flow's timing, because it held the released cells but not their nets. The
ECO now holds every released net that no new cell touches as well. With
that, the qualifying gate after the profile read parity tree missed setup
by 1.9 ps in the flow (``u_regs.profile_read_error_e[2]``), since repair
could no longer buffer the released tree to make room. The RTL patch was
changed at that cause: stage E registers each read word's parity straight
off its tree, with the read that qualifies it, and the gate now follows the
register. That adds 8 flip-flops (98 a tile, within the chains' 106 free
positions). The flow then read +12.1 ps of setup at SS and +7.9 ps of hold
at FF, against the release's flow figures of +12.9 and +8.3 ps, and setup
at FF of +136.0 ps against +136.3 ps on the same worst endpoint.

Figures of this run
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r23)
     - this run
   * - setup at SS, TT, FF
     - +21.9, +102.8, +139.7 ps
     - +22.8, +101.1, +136.2 ps
   * - hold at SS, TT, FF
     - +26.2, +15.3, +8.2 ps
     - +26.3, +15.3, +8.2 ps
   * - IR drop VDD, VSS at TT
     - 0.458 %, 0.512 %
     - 0.459 %, 0.502 %
   * - power at the peak workload
     - 34.28 mW (the top's bench)
     - 34.95 mW (the tile's own bench)

This run recorded its figures in ``runs/signoff.csv``; the rows were
replaced by those of r30.
