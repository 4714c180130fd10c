Samarinda-MAR integration notes
===============================

Samarinda-MAR is one hard block (level and top module ``smar``) of
2,268.0 um by 1,417.5 um (3.215 mm2), the outline fixed at RTL freeze. It sits between the memory arbiter and the deinterlacer, moves
its pixels and vectors on five valid/ready streams to the arbiter on
``clk``, takes its configuration through the register port on
``cfg_clk``, and joins the chip's TAP chain on ``tck``. What is seen at
the ports is defined in the Samarinda-MAR interface, and the floorplan
and clock tree in the Samarinda-MAR specification, section Sizes and
margins.

Memory arbiter
--------------

The arbiter serves the five streams from and to the field memory as
below. Each stream carries its beats in the order given in the
interface, section Streams.

.. list-table::
   :header-rows: 1

   * - Stream
     - Direction
     - Contents
   * - ``cur_*``
     - to the block
     - The current field from the decoder, 16 beats a block
   * - ``ref_*``
     - to the block
     - The cleaned output of the previous field, as strips of 64 beats
   * - ``vin_*``
     - to the block
     - The ``vout_*`` vectors of the previous field
   * - ``out_*``
     - from the block
     - The cleaned field, stored as the reference of the next field
   * - ``vout_*``
     - from the block
     - The vectors of the field, stored for the next field's ``vin_*``

The reference of field f+1 is the cleaned output of field f as it left
``out_*``, never the decoder's copy of that field. The block takes the
first ``cur_*`` beat of field f+1 only after the last ``out_*`` beat of
field f has moved, and its ``ref_*`` and ``vin_*`` beats only after that,
so the arbiter only has to write each line of field f before it reads
that line back.

A field that starts with NO_PREV set (the first field after reset, and
any field after a write of 1 to NO_PREV) takes no ``ref_*`` and no
``vin_*`` beats. The arbiter must skip both fetches for such a field,
because any beat that it offers would be taken as the first beat of the
next field. The block gives no sign of NO_PREV at its ports, so the
software that sets it must also tell the arbiter.

You can offer every stream at any time, because the block never takes a
beat that it cannot store. Do not rely on how far ahead it takes them. A
field finishes only when all of its input beats have moved and both
output streams are drained, so every stream must keep running to the end
of the field.

In a field whose height H is not a multiple of 8, the last block row
still takes and gives 16 beats a block. The content of the ``cur_*``
lines from H onwards is free, and the receiver of ``out_*`` must discard
those lines.

An assertion of ``rst_n`` drops the field in progress, and the block then
waits for the first beat of a new field on every stream. A March test
also loses the field and the window, so after it you read the status,
assert ``rst_n`` and start every stream again with a new field.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Relation
   * - ``clk``
     - 133.33 MHz
     - Synchronous with the arbiter, half the DDR2-533 memory clock
   * - ``cfg_clk``
     - 50 MHz
     - Asynchronous to ``clk`` and ``tck``
   * - ``tck``
     - 20 MHz
     - Asynchronous to ``clk`` and ``cfg_clk``

In the shift and capture modes the tester drives all three clocks from
one timing set, as given in the specification, section Clocks, resets and
modes.

The ``clk`` trees of the arbiter, this block and the deinterlacer must
be built to the common insertion target of the specification, section
Stream port clock arrival. The target is counted from the root of each
tree, which for this block is its ``clk`` pin, so the chip must deliver
``clk`` to the three roots with matched latency.

``rst_n``, ``cfg_rst_n`` and ``trst_n`` are active low and asserted
asynchronously. ``rst_n`` and ``cfg_rst_n`` are released through
synchronizers inside the block, so the chip can release them at any
time. Each reset must be held for at least its minimum length from the
interface, section Resets, with the clocks named there running. ``rst_n``
is placed next to ``clk`` on the north edge and is timed with the stream
budget.

TAP
---

The block's TAP follows IEEE 1149.1 and has no boundary register, because
the chip's TAP owns the boundary. You chain it from the chip's TAP:
``tck``, ``tms`` and ``trst_n`` come from the chip, ``tdi`` from the
previous device in the chain, and ``tdo`` goes to the next. The
instruction register is 4 bits long and captures 0001. ``tdo`` changes on
the falling edge of ``tck`` and is driven low outside Shift-IR and
Shift-DR, never left floating.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register length
   * - 1111
     - BYPASS
     - 1
   * - 1000
     - SCAN
     - 1
   * - 1001
     - RUNBIST
     - 12
   * - any other
     - BYPASS
     - 1

The actions of these instructions, the status bits and the rules for
starting and reading the March test are given in the interface, sections
Test access port and Memory BIST.

Scan
----

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``,
with ``scan_en`` selecting shift. Their lengths are within 2% of each
other. test_mode comes from the block's own SCAN instruction, so the
chip's TAP must load SCAN into this block before a scan test and keep it
there until the test ends. test_mode falls when another instruction is
loaded or the TAP resets, so ``trst_n`` must stay high during the test.
With test_mode high the reset synchronizers are bypassed and ``rst_n``
and ``cfg_rst_n`` act directly. ``scan_out`` is 0 while test_mode is
low.

The TAP flip-flops are not on the chains, since they hold test_mode. A
lockup latch sits wherever a chain passes between the ``clk`` and
``cfg_clk`` trees. The chains are stitched by placement, so their order
changes with every layout. The chain order is a hand-off file, and the
chip's test patterns must be generated from the file of the same run as
the netlist.

Power
-----

The block's grid uses TopMetal1 straps (vertical) over the whole core and
Metal5 straps (horizontal), which cross the Metal4 supply pins of every
macro (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS). The
standard-cell rails on Metal1 connect up through via stacks. The block
contains no TopMetal2, because that layer belongs to the chip.

The chip's TopMetal2 mesh must feed each rail (VDD and VSS) at six via
stacks, three on the north edge and three on the south edge, near x =
W/6, W/2 and 5W/6 of the die width W, on the TopMetal1 straps of that
rail nearest those points. The points are listed in
``signoff/smar.toml`` (VDD at x = 394.795, 1,137.985 and 1,881.175 um,
VSS at x = 386.795, 1,129.985 and 1,873.175 um, y = 21.0 um and
1,396.0 um). They are the sources of the block's IR drop analysis, so the
chip's via stacks must land on them.

The specification's limit for static IR drop at this level is 2% of the
supply on each rail, at 1.25 times the larger of the sustained workload's
power and the power of the March test on all eleven macros. The chip's
own drop from its supply to the feed points adds to this, so the chip
must share out its total allowance with this level's 2%. No power or IR
drop figure has been produced yet.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - north
     - Metal4
     - From west to east: ``vin_*``, ``vout_*``, ``cur_*``, ``clk``,
       ``rst_n``, ``out_*``, ``ref_*``, in the arbiter's order. Each
       group runs valid, ready, then data from bit 0 upwards.
   * - west
     - Metal3
     - Register port, TAP and scan, above the vector memories

The block is timed with every input driven by ``sg13g2_buf_4`` and every
output driving 20 fF. Each budget below is the largest input delay and
output delay with which the block is timed, counted from the mean arrival
of its clock at the port registers, and the smallest is 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - Streams and ``rst_n``
     - ``clk``
     - 3.0 ns
   * - Register port
     - ``cfg_clk``
     - 10 ns
   * - TAP and scan
     - ``tck``
     - 22 ns

Hand-off views
--------------

Every view comes from ``make handoff``, out of the run that produced the
final layout, so that all of them describe the same layout. The files go
to ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - File
   * - GDS
     - Layout of the block, macros included
     - ``smar.gds``
   * - LEF
     - Outline, pins and obstructions
     - ``smar.lef``
   * - Liberty
     - Timing model for each of the modes func, shift, capture, bist and
       tap, at the slow and the fast corner
     - ``smar_MODE_CORNER.lib``
   * - Netlist
     - Final netlist with the scan chains stitched
     - ``smar.v``
   * - SPEF
     - Parasitics extracted by the flow with the kit's nominal rules
     - ``smar.spef``
   * - SDC
     - Constraints of each mode, as read on the final layout
     - ``smar_MODE.sdc``
   * - Chain order
     - The flip-flops of each chain, from ``scan_in[i]`` to ``scan_out[i]``
     - ``smar_scan_chains.txt``
   * - TAP instruction table
     - The instruction codes and data registers
     - section TAP above

The Liberty models are written from each mode's SDC as the block is
timed, with ``sg13g2_buf_4`` driving every input and 20 fF on every
output.
