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

The block reads the values of the ``FIELD``, ``CONTROL``, ``TUNE``,
``PENALTY``, ``GLOBAL`` and ``WEIGHTn`` registers when a field starts. In the rules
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

The SAD of a candidate is the sum over the 64 pixels of \|p - Yc\|, where Yc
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
| d = min(\|p - Yc\| / 4, 15)
| w = min(weight[min(e + d, 15)], 16)
| Y = (Yc (16 - w) + p w + 8) / 16
| U = (Uc (16 - w) + q w + 8) / 16

The cleaned pixel (U, Y) goes to ``out_*``, and in the arbiter's memory it
becomes the next field's reference.

A field without motion compensation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the ``TUNE`` register. In a field that starts with
MC_OFF set, the candidate unit forms every candidate as the zero vector.
The L and UR candidates are then zero as well, because they are winners of
the same field. Every SAD is the zero vector's SAD, the winner is the zero
vector, and the block error is the zero vector's SAD. The zero vector goes
to ``vout_*`` and to the upper-row vector memory, and the block filters in
time only. The field takes its ``ref_*`` and ``vin_*`` beats, keeps its
block schedule and decision loop, and updates ``LOOP`` exactly as with
MC_OFF clear. A field that starts with MC_OFF clear is processed exactly as
in release 1.0. NO_PREV takes precedence: a field that starts with both set
is a field with no previous field.

The select of the zero vector sits in the candidate registers, not in the
decision unit or the sequencer, because the decision loop has no room for
another gate level.

A field without chroma filtering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds CNR_OFF, bit 1 of ``TUNE``. The weight table is shared
by luma and chroma, so no other register setting turns the chroma filter
off alone, and picture tuning uses the bit against chroma smear. In a
field that starts with CNR_OFF set, the chroma of every cleaned pixel
equals the current chroma (U = Uc) exactly, and luma is blended as with
CNR_OFF clear. Vectors, block errors, ``LOOP``, the block schedule and the
memory traffic are unchanged, and the cleaned pixel still becomes the next
field's reference. A field that starts with CNR_OFF clear is processed
exactly as in release 1.1.

The blend unit forces the compensated chroma to the current chroma where
its third stage registers it, so the mix gives
U = (Uc (16 - w) + Uc w + 8) / 16 = Uc for every weight w. MC_OFF and
CNR_OFF act independently. NO_PREV takes precedence: a field that starts
with NO_PREV set outputs its current pixels unchanged whatever CNR_OFF
holds.

The change is made in metal alone on the release 1.1 layout, with spare
cells. The forcing point was chosen from the 1.1 timing at the candidate
points, as the release 1.2 record describes.

A field with no previous field
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A field that starts with NO_PREV set takes no ``ref_*`` and no ``vin_*``
beats. Each block outputs its current pixels unchanged and the zero
vector, and the window and vector memories are neither read nor written.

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

The refill writes a position in the first cycle that this rule allows
once its vector has arrived, one vector a cycle. The block holds up to
three ``vin_*`` beats not yet written (two in the input buffer and one
being written) and takes a beat whenever it has room. With ``vin_valid``
high in every cycle, the block has therefore taken at least
min(RW/2, (r+2)W/2 + (x+3)/2 + 3) ``vin_*`` beats when the first
``out_*`` beat of block (x-1, r) moves, for odd x up to W-3 and r up to
R-3, where W is the blocks a row and R the block rows. The testbench
checks this bound.

Block schedule
--------------

Port A of the banks reads one line a cycle. A block takes 8 candidates x 9
lines = 72 reads, 9 for the compensated block of the previous block
(right after the L candidate), and the decision loop leaves 6 cycles
without a read, 87 of its 128 cycles. The other 41 cycles absorb stream
stalls. Port B writes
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

The ``LOOP`` register records the longest loop seen. With streams that
never stall, a block takes 87 cycles inside a row, and each row change
adds 6 cycles.

Current buffer and blend
~~~~~~~~~~~~~~~~~~~~~~~~

Three block buffers of current pixels are used in rotation: one fills
from ``cur_*``, one is matched and one is blended. The blend of block x-1
runs in block x's period, from the compensated block buffer, at
``BLEND_LANES`` pixels a cycle, and packs four pixels a beat into
``out_*``. ``BLEND_LANES`` is the sizing parameter, 2 to 8. It is set to 2,
because that comes nearest the planned 31,000 cells at the first
synthesis, and the block period of 87 cycles is the same at every value.
Lanes beyond four gain nothing, since ``out_*`` moves one beat of four
pixels a cycle.

The blend is a pipeline of four stages, which advance together. The
first reads the compensated pixels of a step while the current buffer
registers the current ones, the second clamps the luma difference d, the
third looks up the weight w, and the fourth mixes luma and chroma. The
current pixels come over a long wire from the current buffer, so the
weight lookup has a stage of its own. A cleaned pixel reaches the
packing buffer four cycles after its read. The last stage passes a step
on only while at most three pixels wait there for a beat, and otherwise
every stage holds.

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
     - test_mode = 0, scan_en = 0, BIST start and BIST enable left free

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

Sizes and margins
-----------------

Window size
~~~~~~~~~~~

A block covers 8 lines, a vector moves it by up to 11 lines up or down,
and the vertical interpolation needs one more line. A block row therefore
reads 8 + 2 x 11 + 1 = 31 lines (8r-11 to 8r+19), and a strip of 32
lines (8r-12 to 8r+19) holds them with one line to spare.

Horizontally, the samples that carry weight during the period of block b
span 112 columns. The leftmost is column 8b-56, which the compensated
read of block b-1 needs at a vector of -48 pixels, and the rightmost is
column 8b+55, which a candidate of block b needs just below +48 pixels.
These columns are strips b-7 to b+6. A line read returns 16 pixels from
the word of its first column, so a candidate at +42 pixels or more also
reads into strip b+7, and that strip must be in place for the whole
period. Strip b+8 is written during the period. The ring therefore needs
14 + 1 + 1 = 16 strips of 8 columns, which is 128 columns or 64 word
columns, eight words in each of the eight banks. With 32 lines of eight
words a bank holds 256 words, its full depth. If you widen the vector
range, the window no longer fits in the banks, because every slot and
every word is in use.

Strip ring
~~~~~~~~~~

Each strip of a row passes through the ring as below. A slot is
rewritten only after its strip has been released, and a block starts its
last candidate only when the next block's strips are in place, so no
read sees a strip that is only partly written.

.. list-table::
   :header-rows: 1

   * - Event for strip k
     - When
   * - Slot free
     - Strip k-16 is released, at the end of the compensated read of
       block k-10 in the period of block k-9
   * - Written
     - 64 ``ref_*`` beats from then on, during the period of block k-8 at
       the latest
   * - In place
     - Before block k-8 starts its last candidate
   * - First read
     - Candidates of block k-7
   * - Last read
     - Compensated read of block k+6, in the period of block k+7
   * - Released
     - At the end of that compensated read, or for the last six strips of
       a row at the end of the compensated read of the row's last block

At a row change the strips W to W+7 do not exist, and blocks W-8 to W-1
write strips 0 to 7 of the next row instead. Since W is a multiple of 16
they go into slots 0 to 7, which strips W-16 to W-9 have released. Block
0 of the next row waits for all eight, and its strips 8 onwards follow
the table again in the slots of the row's last eight strips. The first
row of a field starts the same way, with strips 0 to 7 in place before
block (0, 0).

Block period
~~~~~~~~~~~~

A block reads 8 x 9 = 72 candidate lines and 9 compensated lines, and
the decision loop places the address of the next block's first L line
(E7) 7 cycles after that of the last candidate line (E0), so 6 read
cycles stay empty. A block needs 72 + 9 + 6 = 87 of its 128 cycles, which
leaves 41 cycles for stream stalls. Port B writes a strip of 64 beats in each period, so
the reference stream needs half of it.

The period of 128 cycles covers the fastest format. A 1080i60 field has
1920 / 8 = 240 blocks a row and ceil(540 / 8) = 68 block rows, which
makes 240 x 68 x 60 = 979,200 blocks a second. At 133.33 MHz that is
136 cycles a block, so the period keeps 8 cycles (6%) in hand. A 720p60
frame needs 160 x 90 x 60 = 864,000 blocks a second, or 154 cycles a
block. At the 1080i60 rate the sequencer idles about 48 cycles in every
block, and the start rule for the last candidate keeps all of that
waiting outside the decision loop.

Decision loop margin
~~~~~~~~~~~~~~~~~~~~

The loop of 8 cycles has one register stage for each of the edges E1 to
E8, and its first stage does nothing but register the read data. The
bank's read access is 5.25 ns at the slow corner with the lightest load
in its Liberty model. The 7.5 ns period less the 225 ps setup
uncertainty leaves 7.275 ns, and the 5% derate for on-chip variation
raises the access to 5.51 ns. That leaves about 1.76 ns for the setup of
the read data register and the clock skew between the bank and that
register. A wire of up to 800 um to the central column would take much
of that time at the slow corner, so the register is placed at the bank
pins, and the wire and the column select take the next cycle (E2). You
must keep every other function out of that first stage.

Buffers
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Buffer
     - Size
     - Reason
   * - Current buffer
     - 3 blocks of 64 pixels x 16 bits, 3 x 1024 bits
     - Blocks x+1 (filling from ``cur_*``), x (matched) and x-1 (blended)
       are live in the period of block x
   * - Compensated block buffer
     - 1 block of 64 pixels x 16 bits
     - Filled by the compensated read of block x-1 and emptied by its
       blend in the same period
   * - ``vout_*`` buffer
     - 2-beat skid buffer and a packing register, 5 vectors
     - Every output comes from a flip-flop, and a beat carries two vectors
   * - Blend packing buffer
     - ``BLEND_LANES`` + 4 - gcd(``BLEND_LANES``, 4) pixels x 16 bits, 4
       pixels at two lanes
     - A step of ``BLEND_LANES`` pixels enters only while at most three
       pixels wait, and the pixels waiting are always a multiple of
       gcd(``BLEND_LANES``, 4)

The blend of block x-1 runs after the compensated read, which follows
the L candidate of block x. With ``cur_*`` never stalling, the 16 beats
of block x+1 arrive early in the same period, so two current buffers
would let block x+1 overwrite block x-1 before its blend.

The blend takes 64 / min(``BLEND_LANES``, 4) cycles, rounded up (32 at two
lanes, 16 from four lanes on), well inside the period, and the next
compensated read comes one period later, so one compensated block buffer
is enough. Only an ``out_*`` stall can hold the blend longer, and the
compensated read then waits after the decision loop has ended.

Each block adds one winner to the ``vout_*`` buffer, so a ``vout_ready``
stall fills its five places in five blocks, about 680 cycles at the
1080i60 rate. Once the winner is known at E6 it goes to the ``vout_*``
buffer, the upper-row vector memory and the next L address together. If
the buffer were full at that point, the winner would be lost and every
later vector on ``vout_*`` would shift, or the loop would wait past 8
cycles. This is why the sequencer reserves a place for the winner before
it starts the last candidate, and why a long ``vout_ready`` stall holds
the block before E0.

Outline
~~~~~~~

The outline is fixed at RTL freeze from the synthesized, scan-replaced
netlist, and the floorplan check holds the die to it.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - Cells after synthesis and scan replacement, tie cells shared
     - 806,200 um2 (47,600 cells, 8,043 of them scan flip-flops)
   * - Macros, 8 x 702.83 x 136.97 um2 + 3 x 236.80 x 118.78 um2
     - 854,500 um2
   * - Core at the specification's 54%, (0.8062 + 0.8545) / 0.54
     - 3.075 mm2

A core of 4,645 sites by 365 rows (2,229.6 um by 1,379.7 um, 3.076 mm2)
gives 54.0%. Margins of 40 sites (19.2 um) and 5 rows (18.9 um) make the
die 2,268.0 um by 1,417.5 um, which is exactly 1.6:1 and 3.215 mm2, with
the long edges north and south. Buffers that the flow adds for placement,
the clock tree and repair come on top of the 54%. The plan's estimate
before synthesis was 0.65 mm2 of cells and a core of about 2,110 um by
1,320 um. The scan flip-flops alone take 0.51 mm2, so the cells came out
24% larger.

The blend's fourth stage and the BIST collar registers kept at every
memory came after the freeze and are not in the table. With them, at
``BLEND_LANES`` = 2, the sign-off command counts 49,482 cells after
synthesis, and the placed design cells and macros fill 54.4% of the same
core, within the specification's 54% +/- 2 points (floorplan check in
the run record Signed-off run for release 1.0).
Placement buffers bring the placed total to 56.5%, and the tree, repair
and ECO cells to 60.2% of the core on the final layout, with 8,231 scan
flip-flops.

Floorplan
~~~~~~~~~

::

                 north edge: vin vout cur clk rst_n out ref
   +--------------------------------------------------------------------+
   | TAP, cfg | candidate,         | current buffer, | blend, output,   |
   |          | vector I/O, regs   | address gen     | reference write  |
   +----------+---------+----------+                 +------------------+
   | vec0     vec1     vec2 (pins north)             |                  |
   +-------------------------------+                 +------------------+
   | bank 6          (pins south)  |                 | bank 7           |
   |   channel CD                  |  central column |   channel CD     |
   | bank 4          (pins north)  |  match unit,    | bank 5           |
   | bank 2          (pins south)  |  decision unit, | bank 3           |
   |   channel AB                  |  sequencer,     |   channel AB     |
   | bank 0          (pins north)  |  BIST control   | bank 1           |
   +--------------------------------------------------------------------+
                                south edge

The eight banks stand in a west and an east column of four, flush with
the west, east and south core edges. A bank is 702.83 um by 136.97 um
with its pins on one long edge, so the banks are paired with their pins
facing each other across a channel of about 100 um (banks 0 and 2, 4 and
6 in the west, 1 and 3, 5 and 7 in the east). Each channel holds the read
data registers, write data registers and BIST collars of its four banks
next to their pins. A column is 4 x 136.97 + 2 x 100 = 748 um high, plus
the small gaps between the backs of the macros.

The two bank columns take 2 x 702.83 = 1,406 um of the 2,110 um width.
The central column of about 700 um between them holds the match unit,
the decision unit, the sequencer and the BIST controller, and both
channels open into it. The farthest read data bit is about 800 um from
the column select.

The three vector memories (236.80 um by 118.78 um) stand in a row above
the west bank column with their pins facing north, next to the candidate
unit. The row is 3 x 236.80 = 710.4 um wide, more than the 702.83 um of
a bank, so with its gaps it overhangs the central column by about 20 um.
Kept inside the bank column, the memories would overlap.

The north band of about 430 um holds the stream buffers, the current
buffer, the blend unit and the registers, with the TAP and the register
port front end at the west edge. The north edge leaves about 7.9 um for
each of the 268 stream pins, and the west edge above the vector memories
about 4.3 um for each of the 99 west pins. Their order and layers are given in the
Samarinda-MAR integration notes, section Pins. Signals route on Metal1 to
Metal5, and over the macros, which block Metal1 to Metal4, only Metal5 is
free for signals.

Clock tree
~~~~~~~~~~

In the arbiter's pin order ``clk`` is the 135th of the 268 north pins, so
the clock enters at the middle of the north edge. There are 38 macro clock
pins, four on each bank (``A_CLK``, ``B_CLK``, ``A_BIST_CLK``,
``B_BIST_CLK``) and two on each vector memory, all near the middle of the
pin edge. The macros are on the ungated part of the tree.

The flow's tree builder splits ``clk`` at the root into one tree for the
macro clock pins and the 56 clock gates and one for the registers. Each is
an H-tree over its sinks with at most 8 sinks a leaf and buffers 100 um
apart, and the builder balances the two with delay buffers. The gated
branches get trees of their own behind their gates. Leaves are
``sg13g2_buf_4``, the tree is built from ``sg13g2_buf_4`` and
``sg13g2_buf_8``, and only the root is ``sg13g2_buf_16``. Left to choose,
the builder used ``sg13g2_buf_16`` throughout, and over the current
buffer, whose 48 gated beat clocks each get a subtree, its buffers filled
up to 60% of the cell area.

The builder puts each leaf buffer at its tree level's tap, which is not
always near the leaf's registers. On the small ``tck`` tree three leaf
buffers stood 330 to 440 um from the TAP flip-flops that they clock, and
the routed leaf wire took their clock pin slew over the 150 ps limit at
the typical corner. So the tree step gives every leaf net whose driver
stands more than 250 um from the middle of its registers an
``sg13g2_buf_4`` at that middle, ahead of the root stages below, which
then count it. On the layout of this release it fired on those three
``tck`` leaves and on one blend row leaf (303 um).

This tree stands in place of the plan's trunk down the central column,
branching into the channels. The registers that a trunk would serve sit
mainly under the north edge and over the current buffer, not along the
central column, and the builder's tree meets the insertion, skew and
stream window limits below in every mode at both corners. The figures of
the signed-off layout are in the README.

A delay stage at each root then lifts the mean arrival at the registers to
the common insertion target below. ``cfg_clk`` and ``tck`` get the same
target, because in the test modes the tester drives all three clocks from
one timing set, and trees of equal depth keep the paths between them free
of hold repair. Their own trees are shallow (about 0.5 ns and 0.6 ns), so
they need about 2.2 ns more. Their root stages are delay cells
(``sg13g2_dlygate4sd3_1`` and shorter), because the same delay from
buffers would take about 20 stages. A delay cell's delay varies more with
its input slew and corner than a buffer's, so the stages sit at the port,
where the input slew is the one set for the port, and each drives a single
stage. The ``clk`` tree is deep enough by itself and gets buffer stages
(``sg13g2_buf_8``) only when it falls short. The placement estimate reads
the routed tree's mean 0.13 ns late, so the root stages aim the estimate
at 2.78 ns.

The stream port registers sit at the early end of the ``clk`` tree, near
its root, where the estimate reads about 0.25 ns late. After the root
stages, the port registers on each leaf that the estimate puts below
2.72 ns get a stage of their own (``sg13g2_buf_2``, or a delay cell where
that is not enough), which keeps them above the window's 2.4 ns after
routing and leaves the other sinks of the leaf as they were.

The specification's limits for ``clk`` are an insertion delay of at most
3.0 ns and a skew within 0.6 ns, over every ``clk`` sink including the
macro clock pins, in every mode at the slow and fast corners. A sink's
arrival is taken midway between its early and late arrival, which with
the equal 5% derates on both sides is its latency without derates.
``scripts/clock_check.sh`` measures them on the final layout and prints
the early and late arrivals beside them.

Stream port clock arrival
~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets of the stream ports are counted from this block's mean
``clk`` arrival, while the arbiter and the deinterlacer launch and
capture on their own trees. The chip therefore builds the trees of the
arbiter, this block and the deinterlacer to one common insertion target
of 2.7 ns at the slow corner. At every register on a stream port path of
this block, ``clk`` must arrive within 0.3 ns of that target (2.4 ns to
3.0 ns), which stays inside the 3.0 ns limit. If this tree were much
shorter than the arbiter's, its input registers would capture early and
the difference would come out of the input budget. If it were much
longer, the difference would come out of the hold margin of the beats
that the arbiter launches into the block.
