Loviisa-KB interface
====================

Loviisa-KB builds the ternary lookup keys of one ingress classifier
pipeline. Every core clock cycle it accepts one parsed header vector on its
west edge and sends the keys of eight tiles, ``LANES`` lanes each, to the TCAM
array on its east edge. Software reaches the tables through a
request/acknowledge register port on the south edge that runs on its own
clock. This document gives what is seen at the ports of ``kb_top`` and of one
``kb_tile``, fully enough to verify from. The widths assume ``LANES`` = 3, the value set at
trial synthesis.

It describes revisions 1.0 and 1.1. Revision 1.1 adds the tile's
`ERROR_LOCATION`_ register and changes the value of the top's ``ID``. Its pins,
timing at the pins and every other register are those of revision 1.0.
Rows and paragraphs that hold for one revision only are marked with it.
Release 1.0 misses two rules of the register port that revision 1.1 meets:
it captures a transfer presented right after an acknowledge one edge late,
and a tile read cut by a reset one edge after its request leaves
``cfg_rdata`` non-zero with ``cfg_ack`` low.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - description
   * - ``clk``
     - Core clock, 1.49 GHz (671 ps). All ``hdr_`` and ``key_`` ports are
       sampled and driven on its rising edge.
   * - ``reg_clk``
     - Register clock, 250 MHz (4.0 ns), asynchronous to ``clk``. All
       ``cfg_`` ports of ``kb_top`` are on its rising edge.
   * - ``rst_n``
     - Core reset, active low, synchronized inside ``kb_top``.
   * - ``reg_rst_n``
     - Register reset, active low, synchronized inside ``kb_top``.

Each reset pin is synchronized into its own clock domain, and every
flip-flop is reset synchronously. In shift mode both clock ports carry the
200 MHz scan clock.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - in ``clk`` cycles
     - in ``reg_clk`` cycles
   * - ``rst_n``
     - 24 ns
     - 36
     - 6
   * - ``reg_rst_n``
     - 16 ns
     - 24
     - 4

Both clocks must run during either reset. The core reset needs 8 core cycles
to reach every tile register through its synchronizer and the tile's local
reset register, and the register front end needs three ``reg_clk`` cycles to
see it, so 24 ns leaves a margin of about two ``reg_clk`` cycles.

What each reset does
~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone
  Clears every valid bit of the header and key pipelines, the lane enables,
  the control, status, range field and staging registers of every tile, and
  the top's scratch register. Table words (class maps, profiles, range words
  and port class words) keep their contents. Keys of headers in flight may still
  leave during the first 8 core cycles after ``rst_n`` falls. From then on no
  ``key_valid`` is set until a lane is enabled again. While the core is in reset the
  register port captures no new request and gives no acknowledge. A request
  that was already captured is completed after the core reset ends, as
  described under "Register transfers across a reset". An acknowledge
  raised in the first four ``reg_clk`` edges after ``rst_n`` falls ends a
  transfer that the reset did not reach. None is raised later while the
  reset lasts.

``reg_rst_n`` alone
  Returns the register front end to idle. A transfer in flight is abandoned:
  no ``cfg_ack`` is given for it, and a write in it may or may not have been
  performed. A broadcast write that it abandons is performed in all eight
  tiles or in none. An acknowledge raised in the first two ``reg_clk`` edges
  after ``reg_rst_n`` falls ends a transfer that the reset did not reach, and
  none is raised later while the reset lasts. The core side finishes its part of the handshake by itself, and
  the front end starts no new transfer until that has happened. The core
  pipelines, tables and control registers are not affected, and keys keep
  flowing.

Both together
  Each acts as above, and a write in flight may or may not have been
  performed, whatever its target. After both have ended, the first request
  is captured once the front end sees the core out of reset.

The register port accepts a request at the first ``reg_clk`` edge after
``reg_rst_n`` has been seen high by its synchronizer (two ``reg_clk`` edges)
and the core has been seen out of reset (the third or fourth ``reg_clk`` edge
after ``rst_n`` rises). A request that is presented earlier
is held by the requester and captured then. A header presented while the
core is in reset is dropped.

Header input
------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``hdr_valid``
     - 1
     - A header vector is present in this cycle.
   * - ``hdr_container``
     - 640
     - Forty 16-bit containers. Container ``c`` is ``hdr_container[16*c+15:16*c]``.
   * - ``hdr_class``
     - 6
     - Packet class.
   * - ``hdr_port``
     - 6
     - Ingress port.

There is no back-pressure. A header may be presented in every cycle, and
each one is taken. The inputs are constrained with 270 ps of input delay
(the parser abuts the west edge).

Key output
----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``key_data``
     - 8 x ``LANES`` x 2 x 80
     - Key segments. Segment ``s`` of lane ``l`` of tile ``t`` is
       ``key_data[80*k+79:80*k]`` with ``k = (t*LANES + l)*2 + s``.
   * - ``key_tag``
     - 8 x ``LANES`` x 2 x 4
     - Chaining tag of the segment, ``key_tag[4*k+3:4*k]``.
   * - ``key_valid``
     - 8 x ``LANES`` x 2
     - The segment is valid in this cycle, ``key_valid[k]``.

A header sampled with ``hdr_valid`` high at rising edge ``n`` gives keys that
are sampled at edge ``n + 8``. The latency is 8 cycles: the header register
captures the header at edge ``n``, and the key output register drives the
keys from edge ``n + 7``. The
key outputs are constrained with 336 ps of output delay. While ``key_valid[k]``
is low, ``key_data`` and ``key_tag`` of that segment are zero.

Key layout
~~~~~~~~~~

A lane builds a 160-bit key and sends it as two 80-bit segments.

.. list-table::
   :header-rows: 1

   * - segment
     - bits
     - content
   * - 0
     - 79:76
     - profile number
   * - 0
     - 75
     - two-segment flag of the profile
   * - 0
     - 74:72
     - key type of the profile
   * - 0
     - 71:64
     - port class of ``hdr_port``
   * - 0
     - 63:48
     - range hit vector, bit ``r`` for range ``r``
   * - 0
     - 47:32, 31:16, 15:0
     - slots 0, 1, 2
   * - 1
     - 79:64, 63:48, 47:32, 31:16, 15:0
     - slots 3, 4, 5, 6, 7

Slot ``i`` holds ``container[select_i]`` with each of its nibbles kept where
bit ``j`` of ``mask_i`` is set and zeroed where it is clear (bit 0 of the mask
covers bits 3:0). An empty slot therefore reads zero.

The tag of a segment is ``{chain_id[1:0], segment, last}``: ``segment`` is 0
or 1, and ``last`` is set on segment 1, and on segment 0 of a one-segment
profile.

When a lane gives a key
~~~~~~~~~~~~~~~~~~~~~~~

A header gives a key on lane ``l`` of a tile when all of these hold:

* ``hdr_valid`` was high,
* lane ``l`` was enabled when the header reached it,
* the class-to-profile map word of lane ``l`` for ``hdr_class`` has its
  enable set and good parity,
* the profile word that it names has good parity,
* the range words and the port class word for ``hdr_port`` all have good
  parity.

Segment 0 is then valid, and segment 1 is valid as well when the profile has
two segments. Otherwise neither segment of that lane is valid for the
header. The profile word's parity is checked only when the class map word
is enabled and has good parity, since otherwise no profile is used. A parity error in a class map or profile word drops only that
lane's key. A parity error in any range word or in the port class word drops
the keys of every lane of the tile. Each parity error also sets its sticky
status bit (see `STATUS`_). Parity is checked only for headers that some
enabled lane of the tile has taken. A lane checks its own class map and
profile words only for headers that it took, and the range and port class
words are checked for headers that any enabled lane took.

Lane enable and disable
~~~~~~~~~~~~~~~~~~~~~~~

A lane is enabled and disabled by ``CONTROL.lane_enable``. The write takes
effect in the tile before the transfer's ``cfg_ack``. A header sampled at a
``clk`` edge after the ``reg_clk`` edge that raises ``cfg_ack`` sees the new
value. A header presented at
least 4 core cycles before the write request enters the front end sees the
old value. Headers between the two see either, and each one is handled
wholly by one of them. Headers already taken by the lane complete their
keys, with their own lookup results, after the lane is disabled, so a
disabled lane drains in four cycles and then sends nothing.

Every other register and table write takes effect in the same window: a
header sampled after the ``reg_clk`` edge that raises the write's ``cfg_ack``
sees the new value, one presented at least 4 core cycles before the request
is captured sees the old value, and one in between sees either, whole. A
broadcast write takes effect in all eight tiles at the same header.

Register port
-------------

Ports of ``kb_top``
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``cfg_req``
     - in
     - 1
     - Request.
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``cfg_addr``
     - in
     - 16
     - Word address.
   * - ``cfg_wdata``
     - in
     - 32
     - Write data.
   * - ``cfg_ack``
     - out
     - 1
     - Acknowledge, high for one ``reg_clk`` cycle for each transfer.
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid while ``cfg_ack`` is high.

A transfer begins at a rising ``reg_clk`` edge at which ``cfg_req`` is high
and the port is idle. The port captures ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` at that edge, so they need only be stable there. The requester
keeps ``cfg_req`` high until it samples ``cfg_ack`` high. At the edge that
ends the ``cfg_ack`` cycle the port captures nothing, and from the next edge
it is idle again, so the requester may present the next transfer right
after it has seen the acknowledge. ``cfg_rdata`` is valid only while
``cfg_ack`` is high, is zero for a write, and is zero while ``cfg_ack`` is
low. The inputs and outputs are constrained with 1.6 ns each way.

With both clocks at their nominal frequencies, and counted from the
capturing edge to the edge that raises ``cfg_ack``, a transfer to a tile or
to every tile takes 5 or 6 ``reg_clk`` cycles, and one to a register of
``kb_top`` or to an address with no target 3 to 5. The longer counts come
when a transfer is presented right after the last acknowledge, because the
port then waits for the core to finish the last transfer before it passes
the new one on. Back-to-back transfers are therefore captured 7 or 8 cycles
apart when they go to tiles, and 6 or 7 cycles apart otherwise.

Every address gives an acknowledge. An address that no register occupies
reads zero and ignores writes. Address bits 15:12 select the target:

.. list-table::
   :header-rows: 1

   * - ``cfg_addr[15:12]``
     - target
   * - 0 to 7
     - tile 0 to 7, with the tile's register at ``cfg_addr[11:0]``
   * - 8
     - registers of ``kb_top``
   * - 15
     - every tile: a write goes to all eight tiles; a read is performed in all
       eight, so each checks the parity of the word it reads, and returns
       tile 0's value
   * - 9 to 14
     - none

Ports of ``kb_tile``
~~~~~~~~~~~~~~~~~~~~

A tile sees the core-clock side of the register port. ``kb_top`` sends a
request as a one-cycle pulse on ``cfg_req`` with ``cfg_write``, ``cfg_addr[11:0]``
and ``cfg_wdata`` valid in that cycle. The tile answers with a one-cycle pulse
on ``cfg_ack`` exactly 3 cycles later (the request is captured at the 1st
edge, performed at the 2nd, and the answer is registered at the 3rd), with
``cfg_rdata`` valid in that cycle and zero otherwise. ``kb_top`` has at most
one request outstanding. A tile in reset ignores requests and gives no
acknowledge. A tile takes headers and requests from the second rising edge
at which it samples ``rst_n`` high.

The tile's key outputs follow the same rules as the top's, one cycle
earlier: ``key_data`` and ``key_tag`` of a segment are zero whenever its
``key_valid`` is low, in reset too. A header sampled by the tile at edge
``n`` gives keys sampled at edge ``n`` + 5. It reads the lane enables, its
class map and port class words and RANGE_FIELD as they stand after edge
``n``, and its profile and range words as they stand after edge ``n`` + 1.

Registers of a tile
~~~~~~~~~~~~~~~~~~~

Addresses are in hexadecimal. Lane ``l`` has its base at ``0x200 + 0x100*l``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
   * - 0x000
     - `CONTROL`_
     - read/write
     - 0
   * - 0x001
     - `STATUS`_
     - read, write 1 to clear
     - 0
   * - 0x002
     - `RANGE_FIELD`_
     - read/write
     - 0
   * - 0x003
     - `ERROR_LOCATION`_ (revision 1.1; reads 0 in 1.0)
     - read, write 1 to bit 31 to clear
     - 0
   * - 0x004, 0x005
     - `STAGE0, STAGE1`_
     - read/write
     - 0
   * - 0x006
     - `COMMIT`_
     - write; read gives the staging flags
     - 0
   * - 0x040 + r
     - `RANGE`_ word ``r``, 0 to 15
     - read/write
     - not reset
   * - 0x080 + p
     - `PORT_CLASS`_ word ``p``, 0 to 63
     - read/write
     - not reset
   * - base + c
     - `CLASS_MAP`_ word ``c``, 0 to 63
     - read/write
     - not reset
   * - base + 0x80 + 4*e + w
     - `PROFILE`_ entry ``e``, 0 to 15, word ``w``, 0 to 3
     - read only
     - not reset

Bits outside the listed fields are ignored on write and read zero, except
bit 31 of a table word that does not use it for data, which reads the stored
parity (see `Table words and parity`_).

CONTROL
^^^^^^^

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``LANES``-1:0
     - ``lane_enable``
     - Bit ``l`` enables lane ``l``.
   * - 8
     - ``force_parity``
     - While set, every table word written (register writes and profile
       commits) stores the wrong parity.

Other bits read zero.

STATUS
^^^^^^

Every bit is sticky: it is set by the event and cleared by writing 1 to it.
Writing 0 leaves it. If an event and a clearing write meet in one cycle, the
bit stays set. A read of STATUS that meets an event returns the value from
before or after it.

.. list-table::
   :header-rows: 1

   * - bits
     - set when
   * - ``LANES``-1:0
     - a class map word of lane ``l`` (bit ``l``) is read with bad parity
   * - 4+``LANES``-1:4
     - a profile word of lane ``l`` (bit ``4+l``) is read with bad parity
   * - 8
     - a range word is read with bad parity
   * - 9
     - a port class word is read with bad parity
   * - 12
     - a commit found a staging word unwritten, or named a lane at or above ``LANES``
   * - 13
     - a commit of a one-segment profile named a field in slots 3 to 7

A read is a lookup for a header that some enabled lane took, or a register
read of a table word. A register read of a profile word checks the whole
entry.

In revision 1.1 a STATUS write that writes 1 to the bit of the table and
lane that `ERROR_LOCATION`_ holds also clears ERROR_LOCATION.

ERROR_LOCATION
^^^^^^^^^^^^^^

Revision 1.1. The register holds where the first parity error since it was
last cleared was found, so that software can rewrite the one bad word.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 31
     - ``valid``
     - The other fields hold an error.
   * - 29:28
     - ``table``
     - 0 class map, 1 profile, 2 range, 3 port class.
   * - 25:24
     - ``lane``
     - The lane of a class map or profile error, 0 for range and port class.
   * - 23
     - ``source``
     - 0 a lookup, 1 a register read.
   * - 5:0
     - ``word``
     - The word that failed its parity check (see below).

Other bits read zero. While ``valid`` is clear every field reads zero.

An error event is any parity error that sets one of STATUS bits 0 to 9, or
would set it if it were not already set. While ``valid`` is clear, the
first error event is captured: the fields are loaded and ``valid`` is set.
While ``valid`` is set, later events set STATUS as before and leave
ERROR_LOCATION unchanged. The register is loaded one core cycle after
STATUS: an event that sets its STATUS bit at rising edge ``n`` loads
ERROR_LOCATION at edge ``n + 1``.

.. list-table:: The word of each event
   :header-rows: 1

   * - event
     - ``word``
   * - lookup, class map of lane ``l``
     - the header's class (``hdr_class``)
   * - lookup, profile of lane ``l``
     - the profile entry that the header's class map word named (its bits 3:0)
   * - lookup, range
     - the lowest range word ``r`` with bad parity
   * - lookup, port class
     - the header's ingress port (``hdr_port``)
   * - register read of a class map word ``c``, a range word ``r`` or a port class word ``p``
     - ``c``, ``r`` or ``p``
   * - register read of PROFILE entry ``e``, any word ``w``
     - ``e``

The word of a register read is taken from the address of the request, which
the tile keeps with the read, so ``cfg_addr`` may change after the request
cycle. The class and port are those of the header whose lookup failed, not of
the headers behind it.

Several events whose STATUS bits are set at the same edge are captured by
this priority, and the rest are seen in STATUS only:

#. lookups before the register read,
#. among lookups, class map errors of lanes 0 to ``LANES``-1, then profile
   errors of lanes 0 to ``LANES``-1, then range, then port class.

The events of one edge can belong to different headers, because a class map,
range or port class error is found one cycle before a profile error of the
same header.

``valid`` and every field are cleared by

* a write to ERROR_LOCATION with bit 31 set (its other bits are ignored, and
  a write with bit 31 clear changes nothing),
* a STATUS write with 1 in the bit of the table and lane that the register
  holds: bit ``l`` for a class map error of lane ``l``, bit ``4+l`` for a profile
  error, bit 8 for range and bit 9 for port class, whatever the source,
* the core reset.

A clearing write acts on ERROR_LOCATION one cycle after the edge that
performs it, which for a STATUS write is the edge at which it acts on STATUS
(a write to ERROR_LOCATION is performed at the same edge of its transfer).
A STATUS write is matched against the value that the register holds then. An event
whose STATUS bit is set at the edge at which a clearing write acts on STATUS
meets the clear: the register is cleared and the event captured in the same
cycle, so it reads ``valid`` with that event's fields. An event whose STATUS
bit was set one edge earlier is captured and then cleared.

A broadcast write goes to every tile at the same tile address: a broadcast
write to 0x003 with bit 31 set clears the register in every tile, and a
broadcast write to STATUS clears it in each tile where it clears STATUS as
above. Other broadcast writes leave it. A read of ERROR_LOCATION that meets
a capture or a clear returns the value from before or after it.

At bring-up, clearing STATUS after forcing a parity error also clears the
location of that error, so the first error in traffic is captured.

The latency from a header at the tile's pins to its error's location,
counted from the edge that samples the header into the tile (S1), is 4
edges for class map, range and port class errors and 5 for a profile error.
A register read's error sets STATUS at the edge that raises ``cfg_ack`` and
ERROR_LOCATION one edge later.

RANGE_FIELD
^^^^^^^^^^^

Bits 5:0 hold the field ID (see `Field catalogue`_) that the range unit
compares. The field's nibble mask is applied to its container before the
comparison. The reset value 0 is the empty field, whose value is zero.

STAGE0, STAGE1
^^^^^^^^^^^^^^

A profile is written in three steps: STAGE0, STAGE1, then COMMIT.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
   * - STAGE0
     - 5:0, 11:6, 17:12, 23:18
     - field IDs of slots 0, 1, 2, 3
   * - STAGE1
     - 5:0, 11:6, 17:12, 23:18
     - field IDs of slots 4, 5, 6, 7
   * - STAGE1
     - 24
     - two segments (1) or one (0)
   * - STAGE1
     - 26:25
     - chain ID
   * - STAGE1
     - 29:27
     - key type

Other bits are ignored and read zero. Each staging register has a written
flag. A write sets it, and the core reset and every commit clear it.

COMMIT
^^^^^^

A write with the profile entry in bits 3:0 and the lane in bits 5:4 commits
the staged profile. The commit writes the whole entry in one cycle, so a
lookup sees either the old or the new entry, never a mix. It writes nothing
and sets a status bit when

* either staging flag is clear, or the lane is ``LANES`` or more (STATUS bit 12
  alone),
* or else the profile has one segment and a field ID in slots 3 to 7 is not 0
  (STATUS bit 13).

In every case both flags are cleared. Each field ID is expanded through the
field catalogue into a container select and a nibble mask. A read of COMMIT
returns the STAGE0 flag in bit 0 and the STAGE1 flag in bit 1.

RANGE
^^^^^

Bits 15:0 hold the low bound and bits 31:16 the high bound of range ``r``.
Range ``r`` hits when ``low <= value <= high``, unsigned, where ``value`` is
the masked range field. A range whose low bound is above its high bound
never hits. Every lookup reads all 16 range words and checks their parity.

PORT_CLASS
^^^^^^^^^^

Bits 7:0 hold the port class of ingress port ``p``.

CLASS_MAP
^^^^^^^^^

Bits 3:0 hold the profile entry for class ``c``, and bit 4 its enable. A
class whose enable is clear gives no key on that lane.

PROFILE
^^^^^^^

The expanded entry, read only.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 5:0, 11:6, 17:12, 23:18
     - container selects of slots 0 to 3
   * - 1
     - 5:0, 11:6, 17:12, 23:18
     - container selects of slots 4 to 7
   * - 2
     - 3:0 to 31:28
     - nibble masks of slots 0 to 7
   * - 3
     - 0, 2:1, 5:3
     - two segments, chain ID, key type

Table words and parity
~~~~~~~~~~~~~~~~~~~~~~

Each table word carries one parity bit, chosen so that the word and its
parity bit hold an odd number of ones. The bits that parity covers are those
listed for the word above: 5 for a class map word, 32 for a range word, 8 for
a port class word and 86 for a profile entry (the 48 select bits, the 32 mask
bits, the segment flag, the chain ID and the key type). A register read of a
table word returns the stored parity bit in bit 31. A range word and word 2
of a profile use bit 31 for data, so their reads return that data bit there
and do not show the parity.

Tables are not reset, and a profile entry holds its power-up contents until
a COMMIT writes it. Before software enables the first lane of a tile it must
write all 16 range words and all 64 port class words, and in every lane that
it will enable write all 64 class map words (with the enable clear for
unused classes) and commit every profile entry that an enabled class map
word names; then it must clear STATUS. The shared range and port class
lookups run only while some lane's pipeline is active.

Field catalogue
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - field ID
     - container select
     - nibble mask
     - field
   * - 0
     - 0
     - 0000
     - empty
   * - 1 to 40
     - ID - 1
     - 1111
     - whole container
   * - 41 to 52
     - ID - 41
     - 0111
     - low 12 bits (a VLAN ID, for example)
   * - 53 to 63
     - ID - 53
     - 0011
     - low 8 bits (an IP protocol, for example)

Registers of kb_top
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x8000
     - ``ID``
     - read only
     - 0x4B42_0110 + ``LANES`` in revision 1.1, 0x4B42_0100 + ``LANES`` in 1.0
     - design, revision and lane count
   * - 0x8001
     - ``SCRATCH``
     - read/write
     - 0
     - no function, for software tests

``ID`` holds 0x4B42 in bits 31:16, the major revision in bits 15:8, the minor
revision in bits 7:4 and ``LANES`` in bits 3:0, so it reads 0x4B42_0113 in
revision 1.1 and 0x4B42_0103 in 1.0.

Requests that meet
------------------

Table write and lookup in one cycle
  A lookup in the cycle in which its word is written reads the old word. The
  next cycle reads the new one.

Profile commit while lookups run
  A commit replaces the whole entry at one edge. A header reads its class
  map word one cycle before its profile word, so it can take a new profile
  through an old map word, and each is whole.

Sticky bit set and cleared in one cycle
  The bit stays set.

Broadcast write and unicast access
  The port has one transfer in flight, so they never meet.

Register transfers across a reset
---------------------------------

A transfer is in flight from the edge that captures it until its
``cfg_ack``. A transfer in flight when the core reset begins is completed
after the reset ends, and its ``cfg_ack`` comes then, or earlier if the core
finished it before the reset reached the core. The outcome of a write is as
if it had come just before the reset:

* a table word (range, port class or class map) holds the written data, and
  may have been written twice,
* every other register holds its reset value, so the write is acknowledged
  and discarded,
* a COMMIT may or may not have written its entry, because the reset clears
  the staging flags. Software must stage and commit the profile again.

A read in flight returns the value from before or after the reset. A
broadcast write follows the same rule, decided by ``cfg_addr[11:0]``, and a
write to the top's SCRATCH register is discarded.

The front end sees the core reset through a synchronizer, at most 4
``reg_clk`` edges after ``rst_n`` falls. A request captured before then is in
flight as above. From then until the front end sees the core out of reset,
no request is captured. The requester holds it, and it is captured and
performed normally after the reset. A request presented within those first 4
edges can therefore take either path.

A ``reg_rst_n`` alone abandons the transfer in flight, as described under
"What each reset does".

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``scan_en``
     - 1
     - Shift enable, also the test enable of every clock gate.
   * - ``scan_in``
     - chains
     - One bit for each chain.
   * - ``scan_out``
     - chains
     - One bit for each chain, low in functional mode before scan insertion.

Chains hold at most 400 flip-flops, each of one clock domain, and none
crosses a tile boundary. ``kb_top`` gives every chain of every tile and of
its own logic its own ``scan_in`` and ``scan_out`` bit, tiles first (tile ``t``
takes bits ``t*TILE_CHAINS`` upwards), then the top's own core chains, then
its register-clock chain. ``scan_en`` must be low in functional mode.
