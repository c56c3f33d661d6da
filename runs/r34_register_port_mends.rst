r34: the register port mends, and the ECO again at both levels
==============================================================

Two defects of the register ports were found at the pins of both levels
against the interface document (Register port, and Ports of ``kb_tile``).
Both are in release 1.0's RTL and were in revision 1.1's patched copy, and
revision 1.1 now mends both in ``eco/rtl.patch``:

- ``kb_reg_front`` loaded its held fields only once the core's acknowledge
  and busy levels of the last transfer were seen low, two ``reg_clk`` edges
  after the core dropped them. A transfer presented right after an
  acknowledge was therefore captured one edge late, with whatever the
  inputs held then. The front end now captures at the first idle edge
  (``taken``) and raises ``request`` once the core is seen idle, at the
  capturing edge itself when it already is.
- ``kb_tile_regs`` loaded ``cfg_rdata`` without a reset, so a read cut by
  ``rst_n`` one edge after its request drove the read word with
  ``cfg_ack`` low. The register is now cleared by the local reset.

The same machine was new this session, so release 1.0 was first rebuilt
from the committed files: ``make tile top`` at 4 threads wrote tile DEF
``cfe11844...`` and top DEF ``9ae9e5f3...`` again in 14 min 55 s.

Benches
-------

The tests were written from the interface document, independently of the
RTL. The top bench's new run ``+test=back_to_back`` presents each
transfer 0 to 3 idle cycles after the last acknowledge and changes
``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` 0.5 ns after the capturing
edge, with writes to SCRATCH, to one tile and to every tile, a read that
turns into a write, and reads whose address changes, and reads every
written register back. The tile bench's ``reset`` run cuts reads of
non-zero words with ``rst_n`` sampled low 1, 2 and 3 edges after the
request, and its check at every edge holds ``cfg_rdata`` to zero while
``cfg_ack`` is low.

On the former RTL (revision 1.1 before the mend) with the new benches, in
the simulator:

::

   BENCH FAIL read of 8001 gave 00000000, expected 77294843 (time 621.110 ns, core edge 926)
   BENCH FAIL read of 8001 gave 88d6b7bc, expected 77294843 (time 653.110 ns, core edge 973)
   BENCH FAIL read of 1042 gave 88d6b7bc, expected f8494812 (time 677.110 ns, core edge 1009)
   ...  (9 in back_to_back)
   BENCH FAIL cfg_rdata is 08cfdac1 while cfg_ack is low (time 666.638 ns, edge 994)
   BENCH FAIL cfg_rdata is 8000002b while cfg_ack is low (time 702.201 ns, edge 1047)

On the mended RTL every run of both benches ends ``BENCH PASS``
(``back_to_back`` at seeds 1 to 5, the tile's ``reset`` at seeds 1 to 6).
A first version of the mend raised ``request`` one edge after every
capture. It passed the new tests but added a cycle to every transfer from
an idle port, which moved the location run's clear-meets-event point from
offset 9 to 15 core edges, outside that run's sweep. The final version
keeps release 1.0's idle timing, and the location run's sweep is as
before (it ends at core edge 15,727, 10.55 us of the 12 us watchdog).

The sign-off's own bench and coverage checks (``--only bench,coverage``)
pass at both levels: 15 of 15 runs at the top, and the tile's runs, with
100 % key rate and 8 cycles of latency on the top's workload.

Cycle counts of the mended port
-------------------------------

The ``back_to_back`` run prints the port's cycle counts, from the capturing
edge to the edge that raises ``cfg_ack``, at the nominal clocks (671 ps
and 4.0 ns), over seeds 1 to 5 with 30 transfers of each kind:

.. list-table::
   :header-rows: 1

   * - target
     - idle port, or 1 to 3 idle cycles
     - right after the last acknowledge
     - capture to next capture, back to back
   * - register of ``kb_top`` (ID, SCRATCH)
     - 3 or 4
     - 4 or 5
     - 6 or 7
   * - no target (0x9000 to 0xEFFF)
     - 3 or 4
     - 4 or 5
     - 6 or 7
   * - one tile
     - 5
     - 6
     - 8
   * - every tile
     - 5
     - 6
     - 7 or 8

Reads and writes gave the same ranges. The interface document (Register
port) now gives these figures.

The ECO at each level
---------------------

The tile's patch now also takes the 32 ``cfg_rdata`` cones, which the
patched synthesis built anew: 98 registers and 479 cells added, 43
registers changed, 251 cells swept (was 277 cells and 30 swept). The top's
adds the front end's ``taken`` register and 99 cells, changes 85 registers
and sweeps 167 cells (was 6 cells and 6 swept).

The first tile ECO read +0.4 ps of setup at SS in the flow. The worst path
was released logic, the local reset into the lookup clock gate's enable,
which had 52.5 ps in release 1.0: 17 new pins on the local reset's
register output had made repair put a ``BUFx6f`` in series with that net's
released loads (35 ps), and the register's clock leaf had taken new
registers (8 ps). A released net with 8 or more of the patch's loads now
drives them through a buffer of their own, placed beside the net's driver.
With the buffer at the mean place of its loads, repair still put a
``BUFx6f`` in series on the released net in a trial (+6.7 ps on that path).
Beside the driver it does not, and the path keeps +8.6 ps, having lost the
rest to the driver's load (1.9 to 3.1 fF) and to its clock leaf (7.6 ps
later). Capping the new
sinks a clock leaf may take was tried at 3, 4 and 6 with the same patch:

.. list-table::
   :header-rows: 1

   * - clocking of the new registers
     - setup SS
     - hold FF
   * - nearest leaf (kept)
     - +6.2
     - +8.2
   * - at most 4 new sinks a leaf
     - +7.4
     - +3.1
   * - at most 6 new sinks a leaf
     - +2.5
     - +7.8
   * - at most 3 a leaf, isolation buffer at its loads' mean
     - +1.7
     - -0.5

The nearest leaf stays, since the caps trade hold at FF for at most 1.2 ps
of setup. The tile's worst flow path is now released logic again,
``u_regs.stage0[5]`` into the profile parity bits, launched 8 ps late from
a leaf that took 19 new registers (36.8 ps in release 1.0).

Two faults of the ECO scripts showed at the top. The sweep took a port's
input buffer as part of a dead cone, although the new cells read the port
through it; ports are now read past their input buffers, as the layout
step connects them. And a new inverter whose two nets both had more than
24 pins got no placement target; such a cell now takes the mean of its
large nets. The new ``reg_clk`` register joins the top's register-clock
chain (236, now 93 flip-flops), since chain insertion now keeps to the
chains of the register's own clock port.

Flow figures of the final ECOs, read in a fresh session:

.. list-table::
   :header-rows: 1

   * - figure
     - tile 1.0
     - tile 1.1
     - top 1.0
     - top 1.1
   * - setup WNS SS / FF (ps)
     - +12.9 / +136.3
     - +6.2 / +129.9
     - +8.8 / +162.7
     - +8.8 / +162.7
   * - hold WNS SS / FF (ps)
     - +26.5 / +8.3
     - +26.5 / +8.2
     - +31.9 / +16.0
     - +32.4 / +16.0
   * - cells, flip-flops
     - 40,790, 10,294
     - 41,223, 10,392
     - 62,097, 10,921
     - 62,069, 10,922
   * - nets rerouted by the ECO, router DRC
     -
     - 1,319, 0
     -
     - 304, 0

Each level's ECO netlist is proved equal to the patched RTL (``make
r1_1-tile-equiv r1_1-top-equiv``, ``EQUIVALENT (exit 0)``, 23 s and 6 s),
and the slack gate passes on both (``make r1_1-slack``). The final tile DEF
is ``cfdc300d...``.

Not done in this run: the sign-off runs and the project's own checks on
these layouts, which have records of their own.
