Samarinda-MAR specification
===========================

Samarinda-MAR is the motion-compensated noise reducer between the video
decoder and the deinterlacer. For every 8x8 block of a 1080i field or 720p
frame it finds a motion vector by 3D recursive search against the previous
cleaned field, and blends the motion-compensated pixels into the current
ones. Its datapath runs on ``clk`` at 133.33 MHz and takes one block every
128 cycles at most. The register port runs on ``cfg_clk`` and the TAP on
``tck``. The ports, beat formats and registers are given in the
Samarinda-MAR interface document. This document defines what the block
computes and how it is built.

Processing
----------

The block reads the values of the ``FIELD``, ``CONTROL``, ``PENALTY``,
``GLOBAL`` and ``WEIGHTn`` registers when a field starts. In the rules
below W is the number of blocks a row, H the number of lines (at least 16),
R = ceil(H / 8) the number of block rows, and (x, r) a block's column and
row. Division of a signed value by a power of two rounds towards minus
infinity (an arithmetic shift), and a & 3 is the two low bits of the two's
complement value.

Vectors
~~~~~~~

A vector (vx, vy) is in quarter pixels. Every candidate is clamped to
-192 <= vx <= 192 and -44 <= vy <= 44, that is ±48 pixels horizontally and
±11 vertically.

Candidates
~~~~~~~~~~

The eight candidates of block (x, r), in the order in which they are
evaluated:

.. list-table::
   :header-rows: 1

   * - Order
     - Candidate
     - Vector
     - Penalty
   * - 1
     - L
     - winner of (x-1, r), zero at x = 0
     - spatial
   * - 2
     - L + update
     - L + u1
     - update
   * - 3
     - UR
     - winner of (x+1, r-1), zero at r = 0 or x = W-1
     - spatial
   * - 4
     - UR + update
     - UR + u2
     - update
   * - 5
     - T0
     - previous field at (x+2, r), zero at x >= W-2
     - temporal
   * - 6
     - T1
     - previous field at (x, r+1), zero at r = R-1
     - temporal
   * - 7
     - Zero
     - (0, 0)
     - zero
   * - 8
     - Global
     - pan vector of ``GLOBAL``
     - global

The update vectors come from a 16-bit LFSR. It is loaded with 0xACE1 when
a field starts. For each block, in block order, u1 is entry s[2:0] and u2
entry s[5:3] of the table below, where s is the LFSR state, and the LFSR
then steps once: s = {s[14:0], s[15] ^ s[13] ^ s[12] ^ s[10]}.

.. list-table::
   :header-rows: 1

   * - Entry
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - (vx, vy)
     - (1, 0)
     - (-1, 0)
     - (0, 1)
     - (0, -1)
     - (4, 0)
     - (-4, 0)
     - (0, 2)
     - (0, -2)

The sums L + u1 and UR + u2 are clamped after the addition. The vectors of
the previous field are taken from ``vin_*`` as they come and clamped.

Reference samples
~~~~~~~~~~~~~~~~~

The reference is the previous cleaned field. A luma sample at column c and
line l is read at column min(max(c, 0), 8W-1) and line min(max(l, 0),
H-1). A chroma sample keeps the kind of its column: a column c < 0 is read
at c & 1, a column c > 8W-1 at 8W-2 + (c & 1), and the line is clamped as
for luma.

Luma prediction
~~~~~~~~~~~~~~~

For pixel (i, j) of block (x, r), with 0 <= i, j <= 7, column c = 8x + i
and line l = 8r + j, and a vector (vx, vy), let ix = vx / 4, fx = vx & 3,
iy = vy / 4 and fy = vy & 3. With the luma samples A = Y(c+ix, l+iy),
B = Y(c+ix+1, l+iy), C = Y(c+ix, l+iy+1) and D = Y(c+ix+1, l+iy+1):

| h0 = A (4 - fx) + B fx
| h1 = C (4 - fx) + D fx
| v = h0 (4 - fy) + h1 fy
| p = (v + 8) / 16

Matching
~~~~~~~~

The SAD of a candidate is the sum over the 64 pixels of |p - Yc|, where Yc
is the current pixel's luma. A pixel on a line l >= H adds 0. The SAD fits
in 14 bits.

Decision
~~~~~~~~

The cost of a candidate is its SAD plus the penalty of its type from
``PENALTY`` or ``GLOBAL``. The winner is the first candidate in the order
above with the lowest cost, so an equal cost never displaces an earlier
candidate. The block error is the winner's SAD. The winner goes to
``vout_*``, to the next block as L and to the upper-row vector memory.

Compensation
~~~~~~~~~~~~

The compensated block uses the winner. Its luma is p as above. Its chroma
for pixel (i, j), with jx = vx / 8 and gx = vx & 7, uses the chroma samples
P0 = U(c + 2 jx, l+iy), Q0 = U(c + 2 jx + 2, l+iy), P1 = U(c + 2 jx,
l+iy+1) and Q1 = U(c + 2 jx + 2, l+iy+1), which are of the same kind as
column c:

| g0 = P0 (8 - gx) + Q0 gx
| g1 = P1 (8 - gx) + Q1 gx
| q = (g0 (4 - fy) + g1 fy + 16) / 32

Blend
~~~~~

For every pixel of the block, with the current luma Yc and chroma Uc:

| e = min(block error / 64, 15)
| d = min(|p - Yc| / 4, 15)
| w = min(weight[min(e + d, 15)], 16)
| Y = (Yc (16 - w) + p w + 8) / 16
| U = (Uc (16 - w) + q w + 8) / 16

The cleaned pixel (U, Y) goes to ``out_*``, and in the arbiter's memory it
becomes the next field's reference.

A field with no previous field
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A field that starts with NO_PREV set takes no ``ref_*`` and no ``vin_*``
beats. Each block outputs its current pixels unchanged and the zero
vector, and the window and vector memories are not read. The L and UR
candidates of the next field read vectors that this field wrote, all zero.

Memories
--------

Window
~~~~~~

The eight window banks (``RM_IHPSG13_2P_256x32_c2_bm_bist``) hold 128
columns by 32 lines of the reference, two pixels a word. Word column w =
(c / 2) mod 64 of line l is in bank w mod 8 at address (l mod 32) x 8 +
(w / 8) mod 8. Port A reads and port B writes.

The window is a ring of 16 strip slots. Strip k of block row r is written
into slot k mod 16, and because W is a multiple of 16 that holds across
row changes too. The strips of row r cover lines 8r-12 to 8r+19, and the
reads of row r use lines 8r-11 to 8r+19, so the 32 lines never alias.

A line read of word columns w to w+7 touches each bank once and returns 16
consecutive pixels. A candidate read of line l starts at word (c0 / 2),
where c0 = 8x + ix is the first column, held to 0 to 4W-8, and the column
select keeps the nine clamped pixels c0 to c0+8. A compensated read starts
at the even column e0 = 8x + 2 jx, at word e0 / 2 held the same way, and
keeps ten pixels, because chroma is interpolated between samples two
columns apart. A candidate needs nine lines (l+iy to l+iy+8 over the
block's eight lines), and so does the compensated read.

Over the vector range a candidate of block b reads strips b-6 to b+7 and
the compensated read of block b-1 reads strips b-7 to b+6. Strip b+8 goes
into the slot of strip b-8, which no read of block b uses. A strip may be
written into a slot once the strip that it replaces has been released,
and strip k is released when the compensated read of block k+6 is
finished (for the last six strips of a row, when the compensated read of
the row's last block is finished). During the last eight blocks of a
row the strips written are those of the next row, 0 to 7. Vertically,
8 + 2 x 11 + 1 = 31 lines are needed and 32 are held.

Vector memories
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Contents
     - Accesses during block (x, r)
   * - vector memory 0
     - winners of row r-1, then of row r
     - reads position x+1 (UR), writes position x (winner)
   * - vector memory 1
     - previous-field vectors of the even rows
     - T0 or T1 read, refill
   * - vector memory 2
     - previous-field vectors of the odd rows
     - T0 or T1 read, refill

Rows 0 and 1 of the previous field are loaded from ``vin_*`` before block
(0, 0). During row r the memory of row r is refilled with row r+2, and
position j is written only after T0 of block j-2 has read it (positions 0
and 1 at once). Nothing is loaded during the last two rows. Each memory
has one access a cycle.

Block schedule
--------------

Port A of the banks reads one line a cycle. A block takes 8 candidates x 9
lines = 72 reads, 9 for the compensated block of the previous block
(right after the L candidate), and a decision-loop gap of 7 cycles, 88 of
its 128 cycles. The other 40 cycles absorb stream stalls. Port B writes
two words a ``ref_*`` beat, 64 beats a block.

Block (x, r) waits, before its first read, for its current pixels, and at
x = 0 for strips 0 to 7 of its row. Block (0, 0) also waits for rows 0 and
1 of the previous-field vectors. A candidate waits for its vector, and the
compensated read waits for the compensated block buffer to be free.

The sequencer starts a block's last candidate only when, for a next block
in the same row, the next block's current pixels and every strip that it
reads (up to strip x+8, or W-1) are in place, and the ``vout_*`` buffer
has room reserved for this block's winner. A stall therefore never lands
inside the decision loop, however long any stream waits. At x = W-1 the
next block has L = 0, so no decision loop crosses a row change, and the
block's compensated read and blend run at once after its decision. The
same holds for the last block of a field.

Decision loop
~~~~~~~~~~~~~

The loop runs from the address of a block's last candidate line (E0) to
the first read data of the next block's L candidate (E8), 8 cycles. The
bank's read access is 5.25 ns at the slow corner, so read data is
registered next to the macro pins and nothing else is done in that cycle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered result
   * - E0
     - The bank samples the address of the last candidate line
   * - E1
     - Read data register, next to the macro pins
   * - E2
     - Column select (16 to 9 pixels), after the wire to the central column
   * - E3
     - Horizontal interpolation
   * - E4
     - Vertical interpolation and absolute differences
   * - E5
     - Line SAD from the adder tree
   * - E6
     - Candidate cost, compare, winner vector
   * - E7
     - The bank samples the next block's first L address, computed from
       the winner
   * - E8
     - First read data of the L candidate

The ``LOOP`` register records the longest loop seen. The sustained
workload, with streams that never stall, gives 88 cycles a block.

Current buffer and blend
~~~~~~~~~~~~~~~~~~~~~~~~

Three block buffers of current pixels are used in rotation: one fills
from ``cur_*``, one is matched and one is blended. The blend of block x-1
runs in block x's period, from the compensated block buffer, at
``BLEND_LANES`` pixels a cycle (2 to 8, default 4), and packs four pixels
a beat into ``out_*``.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func, bist, tap
     - shift, capture
   * - clk
     - ``clk``
     - 7.5 ns
     - 50 ns
   * - cfg_clk
     - ``cfg_clk``
     - 20 ns
     - 50 ns
   * - tck
     - ``tck``
     - 50 ns
     - 50 ns

In func, bist and tap the three clocks are asynchronous to each other. In
shift and capture the tester drives all three from one timing set. The
uncertainty is 225 ps for setup and 50 ps for hold.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
   * - func
     - test_mode = 0, scan_en = 0, BIST enable = 0
   * - shift
     - test_mode = 1, scan_en = 1
   * - capture
     - test_mode = 1, scan_en = 0
   * - bist
     - test_mode = 0, scan_en = 0, BIST enable = 1
   * - tap
     - test_mode = 0, scan_en = 0

The resets, their minimum lengths and what each clears are given in the
interface document.

Test
----

Every flip-flop outside the TAP is a scan flip-flop (``sg13g2_sdfrbpq_1``)
in one of eight chains, stitched by placement, with lengths within 2% of
each other. A lockup latch (``sg13g2_dllrq_1``, reset tied high) sits
wherever a chain passes between the clk and cfg_clk trees. No chain ends on
a synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` with SCE
tied to ``scan_en``.

The March test is March C- on all eleven macros at once, over their common
256 addresses, with all-zero and all-one data:
⇑(w0) ⇑(r0, w1) ⇑(r1, w0) ⇓(r0, w1) ⇓(r1, w0) ⇑(r0). It uses the macros'
own BIST ports, so the functional address path has no multiplexer. On the
window banks it writes through port B and reads through port A. Read data
is compared from the read data register, one cycle after capture, and each
macro has a sticky fail bit. No macro is accessed in the cycle before or
after a change of ``*_BIST_EN``. ``A_DLY`` and ``B_DLY`` are tied to 1.
