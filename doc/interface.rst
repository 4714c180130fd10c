Samarinda-MAR interface
=======================

Samarinda-MAR connects to the memory arbiter through five valid/ready
streams on ``clk``, to the configuration master through a request and
acknowledge register port on ``cfg_clk``, and to the chip's TAP through an
IEEE 1149.1 port on ``tck``. This document gives everything that is seen at
those ports. The processing itself is defined in the Samarinda-MAR
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Video clock, 133.33 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Video domain reset, active low
   * - ``cur_valid``, ``cur_ready``, ``cur_data``
     - in, out, in
     - 1, 1, 64
     - clk
     - Current pixels
   * - ``ref_valid``, ``ref_ready``, ``ref_data``
     - in, out, in
     - 1, 1, 64
     - clk
     - Reference pixels of the previous cleaned field
   * - ``vin_valid``, ``vin_ready``, ``vin_data``
     - in, out, in
     - 1, 1, 32
     - clk
     - Vectors of the previous field
   * - ``vout_valid``, ``vout_ready``, ``vout_data``
     - out, in, out
     - 1, 1, 32
     - clk
     - Vectors of the current field
   * - ``out_valid``, ``out_ready``, ``out_data``
     - out, in, out
     - 1, 1, 64
     - clk
     - Cleaned pixels
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register port clock, 50 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 8, 32
     - cfg_clk
     - Register request, write enable, word address, write data
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - cfg_clk
     - Register acknowledge and read data
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - 1
     - tck
     - TAP clock (20 MHz), reset, mode select and data in
   * - ``tdo``
     - out
     - 1
     - tck
     - TAP data out, changes on the falling edge of ``tck``
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 8
     - tck
     - Scan enable and chain inputs
   * - ``scan_out``
     - out
     - 8
     - tck
     - Chain outputs, 0 outside test mode

Every output comes from a flip-flop, except ``scan_out``, which is gated by
test_mode, and ``tdo``, which is driven from a falling-edge flip-flop.

Streams
-------

A beat moves on every rising edge of ``clk`` at which both valid and ready
are high. A source holds valid and data until the beat moves. A sink may
raise and drop ready at any time. Ready does not depend on valid within a
cycle, so either side may wait for the other.

A pixel is 16 bits: luma in bits 7:0 and chroma in bits 15:8. Chroma is Cb
on even columns and Cr on odd columns. A 64-bit pixel beat holds four
pixels of one line, the leftmost in bits 15:0. A vector is 16 bits: the
horizontal component in bits 8:0 and the vertical component in bits 15:9,
both two's complement in quarter pixels. A 32-bit vector beat holds two
vectors, the first in bits 15:0.

The field is processed in 8x8 blocks, in raster order: block rows from top
to bottom, and in each row blocks from left to right. Block (x, r) covers
columns 8x to 8x+7 and lines 8r to 8r+7. A field has W blocks a row and
R = ceil(H / 8) block rows, where W and H come from the ``FIELD`` register.

Current pixels (``cur_*``)
   Every block takes exactly 16 beats, in block order. Within a block the
   beats go line by line from line 8r, two beats a line, left half first.
   In the last block row of a field whose height H is not a multiple of 8,
   the lines from H onwards still take their beats. Their content is free.

Reference pixels (``ref_*``)
   The reference is the previous cleaned field, sent as strips of 8 columns
   by 32 lines. Strip k of block row r covers columns 8k to 8k+7 and lines
   8r-12 to 8r+19. It takes 64 beats, line by line from line 8r-12, two
   beats a line, left half first. A line outside 0 to H-1 still takes its
   beats, and its content is free, because the block clamps every read into
   the field. The strips of a field are sent in the order row 0 strips 0
   to W-1, row 1 strips 0 to W-1, and so on to row R-1. A field with no
   previous field takes no reference beats.

Previous-field vectors (``vin_*``)
   The vectors of the previous field, in block order, two a beat, W/2 beats
   a row, R rows. A field with no previous field takes no ``vin_*`` beats.

Vectors out (``vout_*``)
   The winning vector of every block, in block order, two a beat, W/2
   beats a row. A field with no previous field gives zero vectors.

Cleaned pixels (``out_*``)
   Every block gives exactly 16 beats, in the same order as ``cur_*``.
   Lines from H onwards in the last block row are computed by the same
   rules and should be discarded by the receiver.

The ready outputs are low and the valid outputs are low while ``rst_n`` is
asserted and for two ``clk`` cycles after it is released. A source may
therefore present a beat in the first cycle after reset, and it moves as
soon as ready rises.

How far ahead the input streams are taken is set by buffer space, and
the arbiter must not rely on it. The block never takes a beat that it
cannot store, so the arbiter can offer every stream at any time. The
block needs each stream to run so that it can finish a field, and it
finishes a field once all of that field's input beats have moved and the
output streams are drained. The last block of a field gives its output
without waiting for the next field.

Register port
-------------

The register port uses a four-phase handshake on ``cfg_clk``.

1. The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and, for a
   write, ``cfg_wdata``, and holds them until it sees ``cfg_ack`` high.
2. The block performs the access in the ``clk`` domain and raises
   ``cfg_ack``. For a read, ``cfg_rdata`` is valid while ``cfg_ack`` is
   high. At every other time, a write's acknowledge included,
   ``cfg_rdata`` is 0.
3. The master drops ``cfg_req``.
4. The block drops ``cfg_ack``. The master may raise the next request in
   the cycle after it sees ``cfg_ack`` low.

An access takes about four ``cfg_clk`` cycles and five ``clk`` cycles
between request and acknowledge. Neither is guaranteed, so the master
must wait for the acknowledge.

``cfg_addr`` is a word address. A read of an unmapped address returns 0
and a write to it is ignored, but it is acknowledged like any other
access. A write to a read-only register is ignored.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x534D_4152
     - Block identifier
   * - 0x01
     - ``FIELD``
     - RW
     - 0x021C_00F0
     - [7:4] W / 16, [25:16] H
   * - 0x02
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - [0] NO_PREV
   * - 0x03
     - ``PENALTY``
     - RW
     - 0x4020_1008
     - [7:0] spatial, [15:8] update, [23:16] temporal, [31:24] zero
   * - 0x04
     - ``GLOBAL``
     - RW
     - 0x0018_0000
     - [15:0] pan vector, [23:16] global penalty
   * - 0x05 to 0x08
     - ``WEIGHT0`` to ``WEIGHT3``
     - RW
     - see below
     - four 5-bit weights each, in bits [4:0], [12:8], [20:16], [28:24]
   * - 0x09
     - ``STATUS``
     - R
     - 0x0000_0000
     - [0] field active, [15:8] fields started, modulo 256
   * - 0x0A
     - ``LOOP``
     - R
     - 0x0000_0000
     - [7:0] longest decision loop since reset, in ``clk`` cycles
   * - 0x0B
     - ``TUNE``
     - RW
     - 0x0000_0000
     - [0] MC_OFF (release 1.1 on; unmapped in release 1.0), [1] CNR_OFF
       (release 1.2 on)

Bits not listed read as 0 and ignore writes.

``FIELD``
   W is the number of blocks a row, a multiple of 16 from 16 to 240, so
   only bits 7:4 are stored. A write of 0 to bits 7:4 is stored as 0 and
   taken as 1. H is the number of lines, from 16 to 1023. A value below 16
   is stored as written and taken as 16. The reset value is a 1080i field:
   240 blocks by 540 lines, 68 block rows.

``CONTROL``
   NO_PREV set means that the next field to start has no previous field.
   The block clears it when that field starts. It is set after reset, so
   that the first field after reset has no previous field. Writing 1 sets
   it and writing 0 clears it.

``PENALTY`` and ``GLOBAL``
   The penalty that the decision unit adds to each candidate type. The pan
   vector has the vector format. Its reset value is zero.

``WEIGHT0`` to ``WEIGHT3``
   The blend weights w[0] to w[15], four to a register, w[4n] in bits 4:0
   of ``WEIGHTn``. A weight is 0 to 16 and a larger value is taken as 16.
   Reset values are w[k] = max(0, 12 - k): ``WEIGHT0`` = 0x090A_0B0C,
   ``WEIGHT1`` = 0x0506_0708, ``WEIGHT2`` = 0x0102_0304 and ``WEIGHT3`` =
   0x0000_0000.

``STATUS``
   Field active is high from the start of a field until the last
   ``out_*`` beat of that field has moved. The field count
   increments when a field starts.

``LOOP``
   The decision loop measure. For each block whose next block is in the
   same row, the block counts the ``clk`` cycles from the edge at which a
   bank samples the address of the block's last candidate line to the edge
   at which the first read data of the next block's L candidate is
   registered. ``LOOP`` holds the largest count since ``rst_n``, saturated
   at 255.

``TUNE``
   MC_OFF set means that the next field to start is filtered without motion
   compensation: every candidate, and so every vector on ``vout_*``, is the
   zero vector (Samarinda-MAR specification, A field without motion
   compensation). CNR_OFF set means that the next field to start is
   filtered in luma only: the chroma of every cleaned pixel equals the
   current chroma (Samarinda-MAR specification, A field without chroma
   filtering). Each bit keeps its value across fields until it is written,
   and the two act independently. ``CONTROL`` is not affected by them. In
   release 1.0 address 0x0B is unmapped, so it reads 0 and ignores writes.
   In release 1.1 bit 1 reads 0 and ignores writes.

Field start and register timing
   A field starts in the cycle in which its first ``cur_*`` beat moves.
   The block takes that beat only after the last ``out_*`` beat of the
   previous field has moved, so two fields never overlap on ``out_*``. Up
   to two ``vout_*`` beats of the previous field can still wait when the
   next field starts. At the start the block takes its own copy of
   ``FIELD``, NO_PREV, MC_OFF, CNR_OFF, ``PENALTY``, ``GLOBAL`` and the
   weights, and uses it for the whole field. The ``ref_*`` and ``vin_*``
   beats of a field are taken only in cycles after the one in which it
   starts. A write that reaches the ``clk`` domain before a field starts
   applies to that field, and a later one to the next field. A write that
   completes while a field runs is read back at once and never changes the
   field in progress. Where a write and a field start meet in the same
   cycle, the order is free, and the field takes either the old or the new
   value of every register of that write.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n``
     - The ``clk`` domain: streams, datapath, registers, BIST controller and
       status. The ``cfg_clk`` side of the register handshake is cleared
       synchronously.
     - 80 ns, with ``clk`` and ``cfg_clk`` running
   * - ``cfg_rst_n``
     - The ``cfg_clk`` side of the register port. The ``clk`` side of the
       register handshake is cleared synchronously. Register values are kept.
     - 40 ns, with ``clk`` and ``cfg_clk`` running
   * - ``trst_n``
     - The TAP: Test-Logic-Reset, BYPASS, test_mode 0. The ``clk`` side of
       the BIST start is cleared synchronously. A running March test goes
       on to its end.
     - 50 ns, with ``clk`` running

Each reset is asserted asynchronously. ``rst_n`` and ``cfg_rst_n`` are
released synchronously to their own clocks through two flip-flops, and
test_mode bypasses that synchronizer. Each reset reaches the other side of
a crossing through a two-flop synchronizer in that side's clock, and is
applied there as a synchronous clear, so that a reset of one domain never
stops a register in the other domain in the middle of a cycle. The minimum
lengths cover the release synchronizer, that two-flop synchronizer and one
more cycle of the slowest clock that the reset must reach. That is three
``cfg_clk`` cycles (60 ns) for ``rst_n``, the longer of two ``cfg_clk``
cycles (40 ns) and three ``clk`` cycles for ``cfg_rst_n``, and six ``clk``
cycles (45 ns) for ``trst_n``, each rounded up.

No port accepts a transfer while the logic behind it is in reset.
``cfg_ack`` stays low while ``cfg_rst_n`` is asserted, and from the third
``cfg_clk`` edge after ``rst_n`` asserts, until both clears have been
released. Within those first three edges an access that the ``clk`` side
completed before ``rst_n`` asserted can still be acknowledged, because
the clear reaches the ``cfg_clk`` side through a synchronizer. A request that is held
high through a reset is served after it, so a write can then take effect
once more. A request that was acknowledged before the reset is complete.

Test access port
----------------

The TAP follows IEEE 1149.1 and has no boundary register, because the
chip's TAP owns the boundary. The instruction register is 4 bits and
Capture-IR loads 0001. ``tdo`` is driven on the falling edge of ``tck``
and is 0 outside Shift-IR and Shift-DR. ``trst_n`` sets ``tdo`` to 0 at
once. Registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
     - Action
   * - 1111
     - BYPASS
     - bypass, 1 bit
     -
   * - 1000
     - SCAN
     - bypass, 1 bit
     - test_mode is 1 from Update-IR until another instruction is loaded
       or the TAP resets
   * - 1001
     - RUNBIST
     - status, 12 bits
     - starts the March test at the first rising ``tck`` edge in
       Run-Test/Idle after Update-IR. Capture-DR loads the status.
   * - others
     - BYPASS
     - bypass, 1 bit
     -

The bypass register captures 0. The status register holds done in bit 0,
the fail bits of banks 0 to 7 in bits 1 to 8 and those of vector memories
0 to 2 in bits 9 to 11. A fail bit is 1 where a compare failed. Capture-DR
of the status loads the values last reported by the BIST controller, and
the fail bits are valid only with done set. Update-DR of the status does
nothing.

An instruction scan without shift cycles loads 0001, which decodes as
BYPASS, so it never selects SCAN.

Memory BIST
-----------

RUNBIST starts the March test once, at the first rising ``tck`` edge in
Run-Test/Idle after Update-IR has loaded RUNBIST. Leaving Run-Test/Idle
and entering it again, for example to read the status, does not start it
again. Only a new Update-IR with RUNBIST arms the next start.

When the test starts, the datapath stops every macro access at the next
edge, and the BIST controller clears the status and runs March C- on all
eleven macros at once: 10 operations a word over 256 addresses. No input
beat moves after the fourth rising ``clk`` edge that follows the start's
``tck`` edge. Beats already in the output buffers (up to two on ``out_*``
and two on ``vout_*``) are still offered, and no further beat moves on any
stream until ``rst_n``, except that a winner already in the decision
pipeline can still add one vector to ``vout_*``. The controller then sets
done and the fail bits. The status is kept until the next test starts or
``rst_n`` is asserted, so a status read between the Update-IR that loads
RUNBIST again and the next entry to Run-Test/Idle still shows the previous
result. A start that arrives while a test runs is ignored. A start whose
``tck`` edge comes while ``rst_n`` is asserted, or before the third rising
``clk`` edge after its release, is ignored. ``rst_n`` during a test stops
it at once, and because that reset is asynchronous the macros' rule on
accesses around a ``BIST_EN`` change cannot hold then. The memory contents
are lost in any case.

The test length is fixed. The start is taken at the first rising ``tck``
edge in Run-Test/Idle with RUNBIST loaded. With the datapath running, done
is set 2,572 ``clk`` cycles after the first rising ``clk`` edge that
follows that ``tck`` edge:

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk`` cycles
   * - Start through its synchronizer
     - 2
   * - Datapath stop
     - 2
   * - Collars enabled and status cleared
     - 3
   * - March operations, 10 x 256
     - 2,560
   * - Compare latency of the last read
     - 3
   * - Collars disabled
     - 2

A test started again without ``rst_n`` takes one cycle less, because the
datapath is already stopped. Done reaches the status register through a
two-flop synchronizer and one register on ``tck``, so a Capture-DR shows
done if it was set before the rising ``tck`` edge three ``tck`` cycles
earlier.

The March test overwrites every memory, so the field in progress and the
reference window are lost. After a BIST you must assert ``rst_n`` before
the next field, and read the status before that reset, since ``rst_n``
clears it. A BIST started while a field runs is allowed: the streams
stall during the test and their content until the reset is free.

Scan
----

test_mode comes from the SCAN instruction. With test_mode high, the reset
synchronizers are bypassed, the flip-flops form eight chains from
``scan_in[i]`` to ``scan_out[i]``, and ``scan_en`` selects shift.
``scan_out`` is 0 while test_mode is low. The chain order is a hand-off
file of the layout.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A register write while a field runs
     - Read back at once, used from the next field on
   * - A register write and a field start in one cycle
     - The order is free: the field takes all old or all new values of that
       write
   * - A window read and write of one word
     - Never happens: a strip is written only into a slot that no read of
       the current or next block uses
   * - A vector memory read and write in one cycle
     - Never happens: the candidate unit gives each memory one access a
       cycle
   * - A BIST start during traffic
     - The datapath stops every macro access at once, every ``MEN`` and
       ``BIST_MEN`` is low for one cycle on each side of every ``BIST_EN``
       change, and the field in progress is lost
   * - A reset during a stream transfer
     - The beat in flight is dropped with the rest of the field. After the
       reset the block waits for the first beat of a new field on every
       stream
   * - A reset during a register access
     - See Resets. A request held through the reset is served after it
   * - ``trst_n`` during a March test
     - The test goes on to its end and the status is kept
