Design review
=============

The plan was reviewed against the requirements before design work began,
by reviewers who had no part in it. They worked concrete cases through it
and reported only faults that they could show. A second review of the
plan later added the cases R2-1 to R2-5. Each row gives the failing case,
its severity, the fix and what covers it. Bench runs are named by their
``+test`` plusarg. A planted fault is a patch in ``tests/faults/`` that
puts the reviewed fault back into a copy of the RTL; the sign-off
configuration of the top lists each one, and each must fail the bench.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - cover
   * - 1
     - The lane clock gate opened only for an enabled lane with valid work,
       so the synchronous reset never reached the gated S2 to S5 registers,
       and a lane disabled mid-traffic froze its packets and repeated the
       last key.
     - serious
     - The gate is open during the tile's local reset and while any valid
       bit of the lane is set. The enable acts only on the valid entering
       S2, so a disabled lane drains in four cycles.
     - ``lane_toggle``, ``reset_traffic`` and ``reset_min`` runs; the planted
       fault ``f1_lane_gate_reset`` fails ``reset_min``, which starts from
       random flip-flop contents
   * - 2
     - The range unit compared a whole container, so a 12-bit VLAN ID of
       150 in a container that also holds PCP 5 (0xA096) missed the range
       100 to 200.
     - serious
     - The range field is a catalogue ID, expanded into a container select
       and nibble mask, and the bounds apply to the masked value.
     - ``profiles`` run (boundary ranges on fields that share their
       container); the planted fault ``f2_range_unmasked`` fails it
   * - 3
     - With a fixed concatenation the metadata sat in segment 1, which a
       one-segment profile never sends, so two such profiles with different
       fields matched the same TCAM entry.
     - serious
     - Segment 0 carries the profile number, four profile bits, port class,
       range hits and slots 0 to 2. The write path refuses a one-segment
       profile with more fields.
     - ``profiles`` run
   * - 4
     - Range and port class words are not reset and are checked on every
       header, so with unwritten words nearly every packet lost its keys
       and the sticky bit was set before software started.
     - minor
     - Software writes every range and port class word and clears the
       status before it enables a lane, as part of the bring-up rule of the
       interface document, Table words and parity. The shared lookups run
       and are checked only while some lane is active.
     - bring-up of every run; ``parity`` run (no sticky bit from a stale
       word)
   * - 5
     - A core reset after the core acknowledged a transfer, but before the
       register clock saw it, repeated the transfer after the reset or
       returned cleared read data. The front end also took requests during
       the core reset.
     - serious
     - The front end sees the core reset through its own synchronizer and
       captures nothing while it is asserted. A transfer in flight is
       completed after the reset with the outcome of a write made just
       before it. The read data register is not reset, and the core reset
       lasts at least 24 ns.
     - ``reset_transfer`` run (a core reset at every offset of a write,
       read, commit and lane-enable write)
   * - 6
     - A core reset between the two staging writes let the commit write
       half a profile with good parity and no status.
     - serious
     - Each staging register has a written flag, cleared by the core reset
       and by every commit. A commit with a clear flag writes nothing and
       sets a status bit.
     - ``reset_traffic`` run (a core reset between staging writes) and
       ``reset_transfer`` run; the planted fault ``f6_commit_unflagged``
       fails ``reset_traffic``
   * - 7
     - 7,800 scan flip-flops at 0.3645 um2 leave too little area in an
       84 x 105 um tile for the other 28,200 cells.
     - serious
     - The tile is sized from its scan netlist at 60 % utilization, near
       93 x 117 um, and the trial placement confirms it.
     - tile trial placement, utilization in the floorplan check
   * - 8
     - All 653 header bits and the register bus crossed the 12 um central
       channel, about 800 wires against 578 usable tracks.
     - serious
     - All T2 banks sit in the west strip, and each east tile's header
       crosses its row's west tile in the free M6 bands and the horizontal
       channel.
     - global routing of the top with no overflow
   * - 9
     - The tile's own clock tree clocked S1 about 85 ps after T2, against
       about 30 ps of hold margin at the fast corner, so 5,224 paths would
       need hold buffers.
     - serious
     - The tile's clock pin is driven early by the tile's insertion delay,
       and wire between T2 and the edge gives margin where that fails.
     - flat timing at the slow and fast corners
   * - 10
     - At three lanes the west tiles' 510 key bits exceed the 457 usable
       tracks of the east tile's bands.
     - minor
     - ``LANES`` is 3. A west tile's keys cross the east tile as 507 wires
       (the segment bit of each segment 0 tag is constant and unrouted),
       and an east tile's header and register requests cross the west tile
       as 732 wires. The floorplan deals each row's wires over the three M6
       bands, 198 wires to a band, and the horizontal channels beside the
       tile. As routed, 398 to 407 key wires of each row run in the east
       tile's bands and 100 to 109 in the channels; of the header and
       register wires, 444 to 458 run in the west tile's bands and 274 to
       288 in the channels.
     - global and detailed routing of the top, run r21 (5 tracks of global
       route overflow at a crossing box, none in the bands or channels; no
       router violation)
   * - R2-1
     - Only lane 0 is enabled, and a register write clears its enable as
       packet A enters S2. The lane drains, but no lane is enabled, so the
       shared range and port class registers stop, and A leaves with the
       previous packet's range hits and port class and no shared parity
       check.
     - serious
     - The shared lookup registers are clocked whenever any lane's clock gate
       is open, which covers a draining packet. The RTL was built this way
       from the start.
     - ``lane_toggle`` run (the last enabled lane disabled with packets in
       flight, every key checked against the model); the planted fault
       ``r2_1_shared_gate`` fails it
   * - R2-2
     - Software writes the class map only for the classes in use. An
       unused class then reads power-up contents, and about one in four
       such words gives a valid key for a random profile.
     - serious
     - Software must write all 64 class map words of a lane, with the enable
       clear for unused classes, before it enables that lane. The
       interface document states the rule.
     - ``profiles`` run (unused classes give no key)
   * - R2-3
     - A lane-enable write is performed and acknowledged in the core, and a
       core reset clears the acknowledge before the register clock sees it.
       Performed again after the reset, the write turns the lane back on
       with the range field register at its reset value.
     - serious
     - A transfer in flight across a core reset is completed with the outcome
       of a write made just before the reset: table words are written, and
       writes to every other register are acknowledged and discarded.
     - ``reset_transfer`` run (a core reset at each offset of a lane-enable
       write leaves the lane disabled); the planted fault
       ``r2_3_replay_performed`` fails it
   * - R2-4
     - A bad port class word is read, all lanes are disabled, the word is
       repaired and the status cleared. Enabling a lane then counts the
       stale word still held in the stopped shared register, and sets the
       sticky bit again.
     - minor
     - A lookup-valid bit travels with the shared results, and shared parity
       is counted only where it is set.
     - ``parity`` run (the stale port class case); the planted fault
       ``r2_4_parity_unqualified`` fails it
   * - R2-5
     - A one-segment profile with fields in slots 0 and 5 names only two
       fields, so a count of fields accepts it, and every key loses the field
       in slot 5, which is in segment 1.
     - serious
     - The write path refuses a one-segment profile that names a field in
       any of slots 3 to 7, and sets STATUS bit 13.
     - ``profiles`` run (exactly two fields, in slots 0 and 5, and four
       fields); the planted fault ``r2_5_field_count`` fails it at every
       seed tried

Revision 1.1
------------

The plan's section for revision 1.1 (ERROR_LOCATION, as an ECO) had one
review, by reading, against the released specification and RTL. Rows E4 and
E5 are faults of the register ports that were found at the pins of both
levels against the interface document, after release 1.0. Both
benches, as patched in ``eco/``, have a ``location`` run: the tile bench's
drives one tile at its ports, the top bench's all eight tiles through the
register port.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - no.
     - failing case
     - severity
     - fix
     - cover
   * - E1
     - Lane 0 on, class map word 5 of lane 0 bad, headers of class 5, 9 and
       12 back to back. The map error comes at S3, when the only class
       register (``class1``, S1) holds 12, so the location names word 12 and
       word 5 stays bad. The port class is the same, the range unit keeps
       only the OR of its 16 errors, and a register read keeps only
       ``addr[1:0]`` to its parity check, while the tile sees ``cfg_addr``
       only in the request cycle.
     - serious
     - The class and port are carried through S2 and S3 beside the reads,
       the range unit registers its 16 word errors at S3 and the lowest is
       taken, and the register unit keeps ``addr[5:2]`` to stage C.
     - tile bench ``location`` runs: every table and lane from a lookup,
       with other classes, ports and entries in the neighbouring headers and
       one to three bad range words, and every table from a register read
       with ``cfg_addr`` changed right after the request cycle; top bench
       ``location`` run: the bad header between good headers of other
       classes and ports, in all eight tiles; each checks the word captured
   * - E2
     - A broadcast write to RANGE word 2 (0xF042) reaches every tile as a
       plain write to 0x042, because the tile sees only ``cfg_addr[11:0]``,
       so a bench that expects every location cleared by it fails.
     - medium
     - A broadcast write to 0x003 with bit 31 set clears every tile's
       location. Other broadcast writes act on it only as they act on
       STATUS.
     - top bench ``location`` run: locations captured in all eight tiles, a
       broadcast write to 0x003 with bit 31, and broadcast writes that must
       not clear
   * - E3
     - Bring-up forces a port class parity error, rewrites the word and
       clears STATUS. The location stays valid, so a later class map error in
       traffic is seen in STATUS only, and software repairs the wrong word.
     - minor
     - A STATUS write that clears the captured table's and lane's bit clears
       the location too, and an error in the same cycle is captured.
     - top bench ``location`` run: the bring-up sequence (a forced port
       class error in all eight tiles, the word rewritten, STATUS cleared)
       followed by a class map error in traffic, and a clear meeting an
       error swept over 11 offsets; tile bench ``location`` runs: every way
       of clearing, and a clear meeting an error one edge before, at and
       after the clear's edge
   * - E4
     - Edge A raises ``cfg_ack`` of a transfer, and the requester presents
       a write to SCRATCH after edge A+1 and changes ``cfg_wdata`` after
       A+2. The port captures at A+3, because it waits for the core's
       acknowledge and busy levels of the last transfer, so SCRATCH takes
       the later data. Release 1.0 has the fault.
     - serious
     - The front end captures at the first idle edge into its held fields
       and raises the request to the core once it sees the core idle.
     - top bench ``back_to_back`` run: transfers 0 to 3 idle cycles after
       each acknowledge, with every field changed after the capturing edge
   * - E5
     - A tile samples a read request at edge k and ``rst_n`` low at k+1.
       It gives no ``cfg_ack``, but drives the read word on ``cfg_rdata``
       after k+2, since that register has no reset. Release 1.0 has the
       fault.
     - minor
     - ``cfg_rdata`` is cleared by the tile's local reset.
     - tile bench ``reset`` run: reads cut by a reset 1, 2 and 3 edges after
       the request, with ``cfg_rdata`` checked at every edge

Smaller points folded into the plan: the error bits, and the read words'
parity, are registered once before the capture, since the parity paths were
the tile's worst; valid
has its own read path; a clear zeroes every field; and the ECO's
configuration lists the cells that it removes and the new clock sinks in
its table of frozen items.
