r27: flat timing judges the port budgets from the sign-off's reference
======================================================================

Flat timing times the routed top of release 1.0 with the routed tile
netlist in each of the eight tile instances. Before this change it gave the
slack at the top's ports for information only, and at SS in functional mode
it read -15.08 ps on ``key_data[1686]``. The top's sign-off gives +77.7 ps
for the key outputs and +11.5 ps for the header inputs on the same layout.

Cause
-----

Each port budget in the top's constraints counts from the register that
``at_mean_arrival`` picks, the one whose clock arrives nearest the mean.
The sign-off times each tile as a Liberty macro, so it picks among the
top's own 10,921 registers. It takes that register's late arrival for setup
and its early one for hold, with no reconvergence credit. In the flat
session the same call also saw the tiles' registers and picked one inside
``u_tile0``. The layout tool's timer then took its early arrival for output
setup and added the reconvergence credit between the launching register and
the reference. From the old path report (func, SS):

::

     0.78 1267.39 ^ u_tile0/g_lane[0].u_lane.key_type4[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -20.00 1247.39   clock uncertainty
     6.43 1253.81   clock reconvergence pessimism
  -336.00  917.81   output external delay
           -15.08   slack (VIOLATED)

The sign-off's path counts from ``u_hdr_broadcast.tile_hdr_container[4752]``
at 689.3 ps (late). The tile register's early arrival was 596.39 ps, so the
flat figure started 93.2 ps short and got 6.4 ps of credit back.

Fix
---

While the session reads the top's SDC, ``set_input_delay`` and
``set_output_delay`` go through a stand-in. A budget that names a reference
pin is set from the clock edge instead, moved by the reference arrival that
the sign-off uses: late for ``-max``, early for ``-min``. The reference
register is chosen by the sign-off's rule, among the top's own registers
only. Delays without a reference pin (the reset pins) pass through
unchanged. The path reports then show the real budget, for example
``959.60 input external delay`` on ``hdr_container[150]`` (270 ps plus
689.60 ps).

The report gives the reference of each clock and the worst input and output
slack for setup and hold, with their paths. A negative figure fails unless
``signoff/pending`` lists ``kb_top.flat.MODE.CORNER.ports.CHECK``, as for
the slack between registers. On key_data[1686] at func SS the figure moves
from -15.08 to 71.71 ps, which is -15.08 + 93.21 - 6.43.

Results
-------

``make flat-timing THREADS=4`` on the release layouts passed (SS 77 s, FF
85 s). Port slack in ps, worst over inputs and outputs before and split
after, next to the release's sign-off. The sign-off's input setup in shift
mode is not in its reports.

.. list-table::
   :header-rows: 1

   * - session
     - check
     - before
     - inputs now
     - outputs now
     - sign-off inputs
     - sign-off outputs
   * - func SS
     - setup
     - -15.08
     - +8.94
     - +71.71
     - +11.53
     - +77.72
   * - func SS
     - hold
     - +49.67
     - +55.39
     - +128.64
     - +53.3
     - +123.65
   * - func FF
     - setup
     - +171.02
     - +188.14
     - +200.77
     - +190.1
     - +204.71
   * - func FF
     - hold
     - +18.24
     - +20.22
     - +61.83
     - +19.4
     - +57.59
   * - shift SS
     - setup
     - +573.96
     - +573.96
     - +1,462.10
     - n/a
     - +1,492.3
   * - shift FF
     - setup
     - +624.73
     - +624.73
     - +2,248.92
     - n/a
     - +2,258.7

Hold in shift mode equals hold in functional mode at each corner, both here
and in the sign-off. The inputs share their worst paths with the sign-off:
``hdr_container[150]`` at SS and ``hdr_container[217]`` at FF for setup, and
``cfg_wdata[21]`` for hold. The key outputs agree within 6.1 ps, but most
worst endpoints differ (``key_data[1686]`` here, ``key_data[1414]`` in the
sign-off). The scan outputs, whose paths start inside a tile, differ by
30.2 ps at SS and 9.8 ps at FF, with the same endpoints. In shift mode the input setup figure is the bound on
``reg_rst_n``, which has no budget. The remaining differences come from the
tile's flat netlist against its Liberty abstract, and from the layout tool's
extraction against the sign-off's.

.. list-table::
   :header-rows: 1

   * - corner, clock
     - reference here
     - arrival here
     - reference in the sign-off
     - arrival there
   * - SS, clk
     - ``u_key_out.key_data[186]``
     - 689.60 late, mean 646.02
     - ``u_hdr_broadcast.tile_hdr_container[4752]``
     - 689.3, mean 645.87
   * - SS, reg_clk
     - ``u_reg_front.u_ack_sync.meta``
     - 99.42 early, mean 107.75
     - ``u_reg_front.cfg_rdata[15]``
     - 100.0, mean 108.47
   * - FF, clk
     - ``u_hdr_broadcast.tile_hdr_container[5050]``
     - 439.69 late, mean 413.06
     - ``u_key_out.key_data[896]``
     - 441.5, mean 414.72
   * - FF, reg_clk
     - ``u_reg_front.held_wdata[0]``
     - 62.53 early, mean 67.55
     - ``u_reg_front.held_wdata[0]``
     - 62.8, mean 67.84

The counts match the sign-off (10,829 registers on ``clk`` and 92 on
``reg_clk``, 10,921 in all). The chosen register differs at three of the
four, with the extraction and the tile's model, but its arrival differs by
at most 1.8 ps.

Bad-input case
--------------

The flat timing case now holds a key output 6.30 ps short at func SS that
the pending list does not name. It sits beside a listed miss between
registers in the same session. A second check strips the reference lines
from one session. The bad-input script reported:

::

  PASS flat_timing_ports: failed as expected (FAIL kb_top.flat.func.SS.ports.setup: worst port slack -6.30 ps (u_key_out.key_data[1414]$_DFF_P_/QN to key_data[1414]), TNS -18.90 ps)
  PASS flat_timing_reference: failed as expected (FAIL shift FF: unreadable results in build/selftest/flat_negative/shift_FF.tsv (no port budget reference))
  0 of 19 bad-input checks misbehaved

Listing ``kb_top.flat.func.SS.ports.setup`` in a copy of the pending list
turned that line into ``open`` and the report passed.

Open points
-----------

- The bad-input script ran directly, not through ``make selftest``, whose
  prerequisites would have placed both levels again in the working build
  folder. CI runs it through ``make selftest``.
- Each session takes 18 to 29 s longer (68 to 85 s against 50 to 57 s),
  for the arrival of every register in the top.
- The sign-off's figure for the reset pins' bound in shift mode was not
  found, so that row is unchecked.
- A budget with a reference pin must give ``-max`` or ``-min``, and
  ``-clock_fall`` with a reference pin is not handled separately. The
  project's SDCs use neither form.
