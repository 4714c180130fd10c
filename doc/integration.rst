Samarinda-MAR integration guide
===============================

Samarinda-MAR is one flat hard block (level and top module ``smar``) of
2,268.0 um by 1,417.5 um (3.215 mm2), with the outline fixed at RTL freeze.
It sits between the memory arbiter and the deinterlacer. It moves its
pixels and vectors on five valid/ready streams to and from the arbiter on
``clk``, takes its configuration through the register port on ``cfg_clk``,
and joins the chip's TAP chain on ``tck``. What is seen at the ports is
defined in the Samarinda-MAR interface, and the floorplan and clock tree in
the Samarinda-MAR specification, section Sizes and margins. This guide
tells you how to place, power, clock, constrain and test the block, and
which views you receive.

Outline and layers
------------------

The origin of the block is its lower left corner, and the long edges face
north and south. The block draws on Metal1 to Metal5 and TopMetal1 and
contains no TopMetal2 and no TopVia2, because those belong to the chip.
You can route TopMetal2 anywhere over the block.

The abstract (``smar.lef``) obstructs the whole outline on Metal1 to
Metal5 and TopMetal1, except each pin and a clearance of the layer's
minimum spacing around it (0.21 um on Metal3 and Metal4, 1.64 um on
TopMetal1). Reach a signal pin on its own layer from outside the outline,
and a supply strap from TopMetal2 through TopVia2.

From release 1.1 every signal pin of the abstract carries the block's
side of its net for ``check_antennas`` on the chip: ``ANTENNAGATEAREA``
(the gate area of the block's sinks, 0 on outputs) and
``ANTENNADIFFAREA`` (the diffusion of the block's driver or diodes) on the
pin's layer, and ``ANTENNAPARTIALMETALAREA`` and
``ANTENNAPARTIALCUTAREA`` for the block's metal and vias on each layer of
the pin net. The hand-off reads them back against the layout. A trial top
that brought every pin to its boundary on Metal2 to Metal5 needed a diode
on 26 of the 367 nets, which the release 1.0 abstract would not have
shown, so check antennas on the chip with these figures.

Pins
----

Every signal pin is a 0.2 um wide rectangle that reaches 0.72 um into the
outline from its edge. ``smar_pins.csv`` gives the name, direction, edge,
layer, centre and size of every pin and supply strap, taken from the
abstract. The north order is the arbiter's, and the floorplan check holds
every pin to its edge and layer and the north pins to that order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order
   * - north
     - Metal4
     - 268, 7.2 um apart
     - From west to east: ``vin_*``, ``vout_*``, ``cur_*``, ``clk``,
       ``rst_n``, ``out_*``, ``ref_*``. Each stream runs valid, ready, then
       data from bit 0 upwards, so ``clk`` is the 135th pin.
   * - west
     - Metal3
     - 99, 3.78 um apart
     - From north to south: ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``,
       ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``,
       ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``scan_en``,
       ``scan_in``, ``scan_out``, each bus from bit 0 southwards
   * - north to south
     - TopMetal1
     - ``VDD`` 41 straps, ``VSS`` 42 straps, 4 um wide
     - Pairs at a pitch of 53.085 um, full height

In the release 1.0 hand-off (Samarinda-MAR run records, Signed-off run
for release 1.0), the north pins run from x = 169.44 um to
2,091.84 um and the west pins from y = 1,377.6 um down to 1,007.16 um.

Power
-----

The block's grid has TopMetal1 straps (vertical) over the whole core and
Metal5 straps (horizontal), which also cross the Metal4 supply pins of
every macro (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS). The
standard-cell rails on Metal1 connect up through via stacks.

Your TopMetal2 mesh must feed each rail at six via stacks, three at the
north edge and three at the south edge, near x = W/6, W/2 and 5W/6 of the
die width W, on the TopMetal1 strap of that rail nearest each point. These
points are the sources of the block's IR drop analysis, so your via stacks
must land on them.

.. list-table::
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
   * - VDD
     - 394.795, 1,137.985, 1,881.175
     - 21.0 and 1,396.0
   * - VSS
     - 386.795, 1,129.985, 1,873.175
     - 21.0 and 1,396.0

The specification allows a static IR drop of at most 2% of the supply on
each rail inside the block, measured from these points at 1.25 times the
larger of the sustained workload's power and the power of the March test
on all eleven macros. Your own drop from the supply to the feed points
comes on top, so share out the chip's allowance with the block's 2%. On
the release 1.0 layout the project's IR check read 0.966% at worst (VDD at the fast corner,
124.6 mW, which is 1.25 times the workload's power), and the sign-off run
of that layout read 0.694% at the workload's own power. The same sign-off run gave 71.1 mW at the
typical corner for the workload.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Relation
   * - ``clk``
     - 133.33 MHz (7.5 ns)
     - Synchronous with the arbiter, half the DDR2-533 memory clock
   * - ``cfg_clk``
     - 50 MHz (20 ns)
     - Asynchronous to ``clk`` and ``tck``
   * - ``tck``
     - 20 MHz (50 ns)
     - Asynchronous to ``clk`` and ``cfg_clk``

The stream budgets count from the block's own mean ``clk`` arrival, while
the arbiter and the deinterlacer launch and capture on their own trees.
You must therefore build the ``clk`` trees of the arbiter, this block and
the deinterlacer to one common insertion target of 2.7 ns at the slow
corner, counted from each tree's root (for this block, its ``clk`` pin),
and deliver ``clk`` to the three roots with matched latency. Inside the
block every register on a stream port path is built to a window of
0.3 ns either side of the target (2.4 ns to 3.0 ns). The specification's
limits for the block's ``clk`` tree are an insertion delay of at most
3.0 ns and a skew within 0.6 ns over every sink, macro clock pins
included. ``cfg_clk`` and ``tck`` are built to the same target, so that
the test modes, which time the three clocks together, need no hold repair
between them.

On the release 1.0 layout the project's clock check read an insertion
of 2.693 ns and a skew of 0.404 ns at the slow corner (1.206 ns and
0.200 ns at the fast corner), the same in every mode. The stream port
registers arrive between 2.452 ns and 2.636 ns at the slow corner, inside
the window, at all 881 of them in func, bist and tap and all 1,578 in
shift and capture. Each timing model carries the tree's latency from
the clock pin as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs,
which your tree builder can balance against.

Port budgets
------------

Every mode is timed with ``sg13g2_buf_4`` driving every input and 20 fF on
every output. The port budgets are the same in every mode. Each is the
largest input or output delay with which the block is timed, counted from
the mean arrival of the port's clock at the block's registers. The
smallest is 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - Streams and ``rst_n``
     - ``clk``
     - 3.0 ns
   * - Register port, ``cfg_rst_n`` included
     - ``cfg_clk``
     - 10 ns
   * - ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - ``tck``
     - 22 ns

The modes differ in their periods and their case analysis. Setup
uncertainty is 225 ps and hold uncertainty 50 ps, with 5% derates on cells
and nets, early and late.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``, ``cfg_clk``, ``tck``
     - Case analysis
     - Between the clocks
   * - func
     - 7.5, 20, 50 ns
     - test_mode 0, ``scan_en`` 0, BIST enable 0
     - Crossings bounded to 7.5 ns, no hold check
   * - bist
     - 7.5, 20, 50 ns
     - test_mode 0, ``scan_en`` 0, BIST enable 1
     - As func
   * - tap
     - 7.5, 20, 50 ns
     - test_mode 0, ``scan_en`` 0, BIST start and enable free
     - As func
   * - shift
     - 50, 50, 50 ns
     - test_mode 1, ``scan_en`` 1
     - Timed together, from one timing set
   * - capture
     - 50, 50, 50 ns
     - test_mode 1, ``scan_en`` 0
     - Timed together, from one timing set

In func, bist and tap, ``trst_n`` into the BIST's synchronizer and
``scan_in`` into the chain heads are bounded to 29.5 ns (the ``tck``
budget plus one ``clk`` period). The hand-off SDC of each mode and corner
(``smar_MODE_CORNER.sdc``) gives these constraints with every figure
resolved. Each port delay there names, with ``-reference_pin``, the
register whose clock arrival is nearest the mean at that corner, so the
slow and fast files differ in those names.

Resets
------

``rst_n``, ``cfg_rst_n`` and ``trst_n`` are active low and asserted
asynchronously. ``rst_n`` and ``cfg_rst_n`` are released through
synchronizers inside the block, so you can release them at any time.
Each reset must be held for at least its minimum length with the clocks
named below running. The lengths are the interface's, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks running
   * - ``rst_n``
     - 80 ns
     - ``clk`` and ``cfg_clk``
   * - ``cfg_rst_n``
     - 40 ns
     - ``clk`` and ``cfg_clk``
   * - ``trst_n``
     - 50 ns
     - ``clk``

At power-up, start ``clk`` and ``cfg_clk``, hold all three resets for
their minimum lengths, and release them in any order. After a March test,
read the status first and then assert ``rst_n``, because ``rst_n`` clears
the status and the test has overwritten the field in progress.

TAP
---

The block's TAP follows IEEE 1149.1 and has no boundary register, because
the chip's TAP owns the boundary. You chain it as one more device on the
chip's chain: ``tck``, ``tms`` and ``trst_n`` come from the chip's test
pins, ``tdi`` from the previous device, and ``tdo`` goes to the next. The
block adds 4 bits to every instruction scan (Capture-IR loads 0001) and 1
bit to every data scan in BYPASS. ``tdo`` changes on the falling edge of
``tck`` and is driven low outside Shift-IR and Shift-DR, never left
floating, so it must feed the next device directly and share no wire.
After ``trst_n`` or Test-Logic-Reset the instruction is BYPASS.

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
     - The March test starts at the first rising ``tck`` edge in
       Run-Test/Idle after Update-IR
   * - any other
     - BYPASS
     - bypass, 1 bit
     -

Registers shift least significant bit first. Capture-DR of the status
loads done in bit 0, the fail bits of window banks 0 to 7 in bits 1 to 8
and those of vector memories 0 to 2 in bits 9 to 11, and every fail bit is
captured as 0 while done is 0. ``smar_tap.txt`` names the macro instance
behind each status bit. It is generated from the RTL at each hand-off and
checked against the interface, section Test access port, which also gives
the rules for starting and reading the March test.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - How the tester enters it
   * - func
     - Release the resets, leave any instruction but SCAN in the block's
       IR (BYPASS after ``trst_n``) and hold ``scan_en`` low.
   * - tap
     - Run instruction and data scans through the block with ``clk`` at
       its functional period. This is func with the BIST start and enable
       free, so that the entry to and exit from a March test are timed.
   * - bist
     - Load RUNBIST, enter Run-Test/Idle and give at least one rising
       ``tck`` edge there, with ``clk`` running. The test
       takes 2,572 ``clk`` cycles (Samarinda-MAR interface, Memory
       BIST). Read the 12-bit status with a data scan until done is 1,
       then assert ``rst_n``.
   * - shift
     - Load SCAN and keep ``trst_n`` high for the whole test. Drive
       ``clk``, ``cfg_clk`` and ``tck`` from one timing set at 50 ns, hold
       ``scan_en`` high and shift the chains.
   * - capture
     - As shift, with ``scan_en`` low for the capture cycles.

With test_mode high the reset synchronizers are bypassed and ``rst_n`` and
``cfg_rst_n`` act directly. ``scan_out`` is 0 while test_mode is low.

Scan chains
-----------

The block has eight chains from ``scan_in[i]`` to ``scan_out[i]``, with
``scan_en`` selecting shift, and their lengths are within 2% of each
other. The TAP's flip-flops are not on the chains, since they hold
test_mode. Every flip-flop shifts on the rising edge of its clock. A
lockup latch (``sg13g2_dllrq_1``) sits wherever a chain passes from the
``clk`` tree to the ``cfg_clk`` tree or back. It is open while the
launching clock is low and adds no shift cycle.

The chains are stitched by placement, so their order changes with every
layout. Generate your patterns from ``smar_scan_chains.csv`` of the same
hand-off as the netlist. Each row is one element of a chain, in shift
order from ``scan_in`` to ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``chain``, ``scan_in``, ``scan_out``
     - Chain number and its two ports
   * - ``element``
     - Position in the chain, lockup latches included, from 0 at
       ``scan_in``
   * - ``bit``
     - Shift position of a flip-flop, from 0 at ``scan_in``; empty for a
       latch. A chain of N flip-flops needs N shift cycles, and bit N-1
       drives ``scan_out`` through the test_mode gate.
   * - ``kind``, ``instance``, ``cell``
     - ``flop`` or ``latch``, the instance as named in ``smar.v``
       (without the escape character), and its cell
   * - ``clock``
     - The clock port behind the flip-flop's clock pin, or behind the
       latch's enable

In the release 1.0 hand-off the chains hold 1,028 or 1,029 flip-flops
each (8,231 in all) and four lockup latches, one on each of chains 0
to 3, and the order equals the one that the project's scan shift
simulation passed on that layout.

Spare cells
-----------

From release 1.1 the block holds clusters of spare cells, so that a later
change can be made in metal alone. The clusters stand on a grid of 15 by
9 points, 148.6 um by 153.3 um apart, wherever a point falls in the cell
rows, which gives 100 clusters over the whole cell area, the packed north
band included. Each cluster holds two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one ``sg13g2_mux2_1``, one
``sg13g2_a21o_1``, one ``sg13g2_buf_1`` and one scan flip-flop
``sg13g2_sdfrbpq_1``, with three tie cells for their inputs. Outputs are
open, and the flip-flop's clock, data, scan and reset inputs are tied, so
it is in no chain. A spare is named ``spare_<cluster>_<cell>``, and
``smar_spares.csv`` gives the name, cell, place and cluster of each.

To use a spare, rename it and remove it from the table, because the
chain check, the shift simulation and the clock check skip instances named
``spare_*`` and require their count of flip-flops to equal the table's.

Arbiter and deinterlacer
------------------------

The arbiter serves the five streams from and to the field memory as
below. Each stream carries its beats in the order given in the interface,
section Streams.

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
so the arbiter only has to write each line of field f before it reads that
line back.

A field that starts with NO_PREV set (the first field after reset, and any
field after a write of 1 to NO_PREV) takes no ``ref_*`` and no ``vin_*``
beats. The arbiter must skip both fetches for such a field, because any
beat that it offers would be taken as the first beat of the next field.
The block gives no sign of NO_PREV at its ports, so the software that sets
it must also tell the arbiter. Write NO_PREV, and wait for its
acknowledge, before the arbiter offers the first ``cur_*`` beat of the
field that it is for.

You can offer every stream at any time, because the block never takes a
beat that it cannot store. Do not rely on how far ahead it takes them. A
field finishes only when all of its input beats have moved and both output
streams are drained, so every stream must keep running to the end of the
field.

In a field whose height H is not a multiple of 8, the last block row still
takes and gives 16 beats a block. The content of the ``cur_*`` lines from
H onwards is free, and whoever reads the cleaned field, the deinterlacer
included, must discard those lines.

The deinterlacer's ``clk`` tree must be built to the common insertion
target of the section Clocks, like the arbiter's.

An assertion of ``rst_n`` drops the field in progress, and the block then
waits for the first beat of a new field on every stream. A March test also
loses the field and the window, so after it you read the status, assert
``rst_n`` and start every stream again with a new field.

Hand-off views
--------------

``make handoff`` writes every view into one folder (``build/handoff``
unless ``HANDOFF`` names another), from the ECO's final layout and the
sign-off run that judged it, so that all of them describe the same layout.
It builds no layout and fails unless that run read exactly this GDS and
database, its parasitics and netlists are not older than the GDS, and its
verdict is SIGNOFF PASS. It then reads every view back with the tool that
consumes it, as the table says, and fails on any error or warning. Its
``MANIFEST`` names the layout, the sign-off run with its verdict, the
commit, and the size and checksum of each file.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
     - Read back
     - Run and commit
   * - GDS
     - ``smar.gds``
     - The ECO's flow run (``6_final.gds``)
     - KLayout: one top cell ``smar``, box equal to the die, no TopMetal2,
       every pin labelled and drawn as the abstract gives it, no metal of
       another net where the abstract leaves a layer open
     - Release 1.1 layout, ``make signoff`` at 4110b46
   * - Netlists
     - ``smar.v``, ``smar_pg.v`` (with supplies)
     - The sign-off run, from the final database, antenna diodes included
     - OpenSTA, with each SPEF and SDC
     - ``signoff run --release`` of the release 1.1 layout at 4110b46
   * - Parasitics
     - ``smar_CORNER.spef`` for slow_1p08V_125C, typ_1p20V_25C and
       fast_1p32V_m40C
     - The sign-off run's extraction (slow with maximum RC, fast with
       minimum RC)
     - OpenSTA finds every driver that has a load annotated
     - ``signoff run --release`` of the release 1.1 layout at 4110b46
   * - Abstract
     - ``smar.lef``
     - ``write_abstract_lef`` and ``scripts/handoff_lef.py``
     - OpenROAD: size, class, pins on their edges and layers,
       obstructions on Metal1 to Metal5 and TopMetal1 clear of the pins
     - ``make handoff`` at 4110b46
   * - Constraints
     - ``smar_MODE_CORNER.sdc`` for each mode at slow_1p08V_125C and
       fast_1p32V_m40C
     - ``write_sdc`` after the mode's SDC is read as sign-off reads it
     - Plain OpenSTA with no environment, with the netlist and SPEF,
       gives sign-off's worst setup and hold slack
     - ``make handoff`` at 4110b46
   * - Timing models
     - ``smar_MODE_CORNER.lib`` (late) and, from release 1.2,
       ``smar_MODE_CORNER_early.lib`` (early), for the same ten
     - ``write_timing_model``, one corner a session, from the mode's
       hand-off SDC without its driving cells; the early model's
       clock-to-output arcs from an early timing of the netlist and
       parasitics in the same session
     - OpenROAD links each as the cell ``smar`` and holds its ports to the
       abstract's; every delay is shorter at the fast corner; each early
       model has the late one's pins and arcs, with no delay longer
     - ``make handoff`` at 4110b46 (release 1.1, late models only)
   * - Pin table
     - ``smar_pins.csv``
     - ``scripts/handoff_lef.py``, from the abstract
     - With the abstract
     - ``make handoff`` at 4110b46
   * - Chain order
     - ``smar_scan_chains.csv``
     - ``scripts/handoff_chains.tcl``, walking the final database
     - Equal to the order that the scan shift simulation reads
     - ``make handoff`` at 4110b46
   * - TAP table
     - ``smar_tap.txt``
     - ``scripts/handoff_tap.py``, from the RTL and the netlist
     - Against the interface, section Test access port
     - ``make handoff`` at 4110b46
   * - Spare table
     - ``smar_spares.csv``
     - The MC_OFF ECO stage (``eco/spares.tcl``)
     - With the chain order, whose read-back leaves out exactly the
       table's flip-flops
     - ``make handoff`` at 4110b46

From release 1.1 the timing models carry the block's 5% on-chip
variation. ``write_timing_model`` leaves derates out, so each model is
written from copies of the libraries whose cell delays are scaled by 1.05
for late and 0.95 for early paths, and from the sign-off parasitics with
their resistance scaled the same way. Set the derate of the instance
``smar`` to 1.0 on the chip, so that the block is not derated twice.
Each input is characterised at the slew of the sign-off driving cell
(``sg13g2_buf_4``), and the arcs do not follow another input slew. The
setup arcs of the inputs bounded by a maximum delay without clock latency
(``scan_in`` and ``trst_n`` into ``clk`` in func, bist and tap) hold the
whole path. The arcs include the block's clock tree from each clock pin.
Read each mode and corner as a pair, the late model with
``read_liberty -max`` and the early one with ``read_liberty -min`` (or as
your tool's late and early library sets). The early model gives the
earliest clock-to-output delay of each output, so output hold through the
pair agrees with the netlist and parasitics within 2% or 10 ps, whichever
is larger, or is pessimistic. A reader that loads only the late model
gets the release 1.1 behaviour, in which output hold is 0.31 to 0.37 ns
optimistic at the slow corner. ``VDD`` and ``VSS`` are supply pins of the
models. The
models' ``area`` (2,986,770 um2 in release 1.0) is not the outline's,
so take the size from the abstract.
