Ostuni-LR specification
=======================

Ostuni-LR is the loop-restoration stage of the decode engine. Eight instances stand in a row, and each
restores one vertical band of up to 1,024 luma columns with the Wiener filter or the self-guided filter,
bit-exact to the AV1 Bitstream and Decoding Process Specification, section 7.17, for 8-bit and 10-bit
Main profile in 4:2:0 and monochrome. The block is one flat macro, ``ostuni_lr``, hardened on ASAP7 at
1.0 GHz. Its ports, packets and bus format are in the interface document; this document describes how
the block works inside and how its sizes and margins were derived.

Order of work
-------------

The block processes a frame one superblock row at a time, and each superblock row in segments of 64 luma
columns from west to east. Each segment has a luma pass and a chroma pass. A pass filters one stripe of
the segment in one plane group, row by row from the top.

Loop restoration works in stripes of 64 luma rows that start 8 rows above each superblock row (32 and 4
in chroma). Inside its stripe a sample is taken from the CDEF output, outside from the deblocked frame,
and at most two rows above and below the stripe are used, as the source sample rule of section 7.17
states. During superblock row ``s`` the block filters stripe ``s``. Its first eight rows and the two
deblocked rows above it belong to superblock row ``s-1``, so the block saves them in the stripe store
when they stream past and reads them back as the pass's top rows.

Each output column ``c`` needs input columns ``c-3`` to ``c+3``. Segment ``j`` writes output columns
``64j`` to ``64j+63`` from input columns ``64j-3`` to ``64j+66``, so every output row stays inside one
restoration unit (units are 64, 128 or 256 columns wide and start on the segment grid) and fills whole
bus beats. The stream delivers columns ``64j+3`` to ``64j+66``. The first six columns come from the edge
store, where the previous segment saved its last six columns of each row. The first segment of a band
receives all 70 columns. Restoration units are aligned with stripes vertically, since the specification
offsets unit rows by 8 luma rows, so a pass uses one filter and one coefficient set per plane.

When the frame height leaves rows below the last superblock row's stripe (``H`` a multiple of 64 or
``H mod 64`` above 56, such as 64, 576 or 1,088), one extra stripe is filtered after the last superblock
row, from the stripe store alone.

Rows of a pass
~~~~~~~~~~~~~~

The window keeps, for every column, the vertical state that the next output row needs, and takes one
input row per row time. For output rows ``y0`` to ``y1`` it needs rows ``y0-3`` to ``y1+3`` through the
source sample rule, and the rule repeats rows at the top and bottom of a stripe and of the frame. The
first physical row initialises the state as if it had arrived as often as the rule repeats it. After
the last physical row the window runs one flush row for each repeat, taking the newest stored row as the
new one. A middle luma stripe therefore takes 68 physical rows (2 deblocked above, 8 saved, 56 streamed,
2 deblocked below) and one flush row, a middle chroma stripe 36 and one.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``lr_input``
     - Takes the stream, checks packets, holds the frame header and the unit coefficients of the current
       and the next pass, routes stream rows to the row feed and saved rows to the stripe store, sets
       ``lr_error``
   * - ``lr_sequencer``
     - Walks passes and rows from the frame header, tells the input stage which packet comes next, and
       gives the window a pass descriptor and a command for every row time
   * - ``lr_stripe_store``
     - Controls the six single-port macros: stripe lines, edge columns, read-modify-write of shared words,
       and the row feed to the window with replication at the frame's edges
   * - ``lr_feed``
     - Holds the three units above
   * - ``lr_window``
     - Controls the four two-port macros that hold each column's vertical state, forms the horizontal
       windows, and runs the column-step pipeline of both lanes
   * - ``lr_wiener_h``, ``lr_wiener_v``
     - Horizontal 7-tap filter with InterRound0 rounding and clip, vertical filter with InterRound1 and
       clip to the bit depth
   * - ``lr_sgr_column``, ``lr_sgr_box``
     - Column sums and box sums of samples and squares, radius 2 and 1
   * - ``lr_sgr_gain``
     - ``p = Max(0, a*n - d*d)``, ``z``, the 256-entry table, ``B``; one per lane and pass
   * - ``lr_sgr_filter``
     - Weighted 3 x 3 sums of the gains and the pass output; one per lane and pass
   * - ``lr_blend``
     - Projection with the unit's weights, or the Wiener output, or the unfiltered sample
   * - ``lr_writeback``
     - Packs 16 samples a beat, holds four beats, fills the instance's slots, and passes the bus through
   * - ``lr_sram_sp``, ``lr_sram_tp``, ``lr_clock_gate``, ``lr_reset_sync``
     - Wrappers, the only modules that name kit cells or macros

Two lanes each filter one output sample per clock. In a luma pass lane 0 takes the even column and lane 1
the odd one of each column step, and the lanes share their horizontal windows. In a chroma pass lane 0
filters Cb and lane 1 Cr, one column a step each. The filter that a pass does not use is clock-gated in
both lanes.

Self-guided gain path
~~~~~~~~~~~~~~~~~~~~~

Every variable multiply has its own pipeline stage: ``d*d`` (13 by 13 bits), ``p*s`` (26 by 8 bits in pass
0, where ``s`` is at most 140, and 23 by 12 bits in pass 1, where it is at most 3,236) and
``(256-a2)*b``. The constant products ``a*n`` and ``*oneOverN`` are shift-add trees, and the table lookup
is a stage of its own.

Memories
--------

Stripe store
~~~~~~~~~~~~

Six 256 x 128 single-port macros form 1,536 words. A word holds twelve 10-bit samples in bits 119 to 0;
8-bit samples are zero-extended. Word ``w`` is address ``w mod 256`` of macro ``w / 256``.

.. list-table::
   :header-rows: 1

   * - Region
     - Content
     - Words
   * - Luma lines
     - 8 CDEF rows and 2 deblocked rows, columns -3 to 1,026 of the band, 86 words a line
     - 0 to 859
   * - Chroma lines
     - Cb then Cr, 4 CDEF rows and 2 deblocked rows each, columns -3 to 514, 44 words a line
     - 860 to 1,387
   * - Edge columns
     - Six window columns of each of 68 luma rows (two rows a word) and 36 chroma rows (Cb and Cr in one
       word)
     - 1,388 to 1,457

1,458 of the 1,536 words are used. The store serves about 340 accesses a segment, well inside one access
a cycle.

Window memories
~~~~~~~~~~~~~~~

Four 128 x 64 two-port macros give 256 bits at each address, 128 bits for each lane. The address is the
step's position in the row time, pre-steps included, so a row uses up to 34 addresses. Each word is read
when its step issues and written two steps later. A word holds three parts that belong to different
steps, so that every part is read and written in the same two cycles and no wide delay line is needed:

.. list-table::
   :header-rows: 1

   * - Part
     - Content per lane
     - Belongs to
   * - Source
     - Four 10-bit source rows of the column that enters at this step
     - The step at this address
   * - Wiener
     - Six 16-bit intermediate rows of the lane's output column
     - The step two addresses earlier, whose intermediate leaves the horizontal filter then
   * - Gain
     - A (8 bits, with 256 kept as 0) and B (18 bits) of the lane's gain column: one row for pass 0,
       which uses only odd rows, and two rows for pass 1
     - The step eleven addresses earlier, whose gains leave the gain unit then

A Wiener pass uses 96 bits of a lane's half and a self-guided pass 118. Because the gain part lags its
step by eleven addresses, every row time lasts at least eleven steps, which also keeps a word's write at
least nine cycles ahead of its next read. The six western columns' state is held in registers and
updated in the pre-steps.

The kit's fakeram and fakeregfile views are typical-only, so every timing or power figure that rests on
them is an estimate. The kit's fakeregfile Verilog model has the wrong ports, and the project uses its
own model, which returns unknown data for a read and a write of one address in one cycle.

Throughput
----------

A luma row time is one pre-step and 32 column steps (33 cycles), a chroma row time two pre-steps and 32
steps (34 cycles). A middle segment takes 69 luma and 37 chroma row times, 3,535 cycles. The window waits
about 120 cycles while the luma saved rows stream in (330 cycles of stream against 6 chroma top rows), and
each pass start costs the pipeline fill. A segment of 6,144 output samples therefore takes about 3,700
cycles, 0.83 samples per cycle per lane. The figure is a middle superblock row's output samples, halved
for the two lanes, over the cycles from the edge that takes its first luma row packet to the edge that
takes the next superblock row's, with ``cdef_valid`` always high and an empty slot for the instance
every eighth cycle. The
testbench's workload run measures it on superblock row 1 of a 512 by 192 frame in 4:2:0, filtered as
one 512-column band, where 49,152 output samples take 29,620 cycles
(``FIGURE lane_rate_permille 829``). The requirement is at least 0.80 across a superblock row of a
512-column band. The first segment of a band takes three more cycles a row. A middle segment's stream
carries 104 row packets (68 luma and 36 chroma), each a header and 32 data beats, which make 3,432
beats. With 9 beats of unit packets the stream needs fewer cycles than the 3,535 of the row times. The
bus offers the instance one slot every eighth cycle, about 460 in a segment's 3,700 cycles, and the
segment needs 384 (6,144 samples at 16 a beat).

Lane count
~~~~~~~~~~

The block has two lanes. The lane count was not compared by synthesis, because no one-lane variant was
built, so the size that one lane would save is not measured beyond the estimate under Floorplan (the
two lanes' arithmetic and pipeline registers take about 44,000 cells). The two-lane design synthesizes
to 124,823 cells, with 15,122 um2 of standard cells beside 9,550 um2 of macros (r09, the synthesis of
the frozen RTL). The reason for two lanes lies in the engine: eight two-lane instances carry the two 8K
streams, and one lane would need sixteen instances.

An 8K frame in 4:2:0 has 7,680 by 4,320 luma samples and half as many chroma samples again, 49,766,400
samples. The required rate of 0.8 samples per cycle per lane is sustained across a superblock row and
already counts the stripe and segment overlap (68 physical rows and a flush row for 64 output rows,
70 input columns for 64 output columns), so it is compared with output samples directly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Samples per second
   * - Two streams of 8K at 120 fps, 10-bit 4:2:0
     - 11.94 G (2 x 120 x 49,766,400)
   * - Need of each of eight instances
     - 1.49 G
   * - Two lanes at 0.8 samples per cycle at 1.0 GHz
     - 1.60 G (1.66 G at the measured 0.829, r09 bench)
   * - One lane at 0.8 samples per cycle at 1.0 GHz
     - 0.80 G

Two lanes therefore carry each instance's 1.49 G at 93% of the required rate, and each band of an 8K frame is
7,680 / 8 = 960 columns, inside the 1,024-column limit. One lane would need 11.94 / 0.80 = 14.9
instances, so fifteen loaded to 99.5% of the required rate. A 3-bit slot serves eight instances on one
bus, so the engine would take sixteen one-lane instances, in two rows of eight with a bus each, against
the one row of eight that the requirements plan.

Clocks, resets and modes
------------------------

There is one clock, ``clk``, and one reset, ``rst_n``. ``rst_n`` reaches only the D pin of the first
stage of a two-stage synchronizer, which asserts and releases the reset at clock edges, and its output
resets every control register synchronously, because no ASAP7 scan flip-flop has an asynchronous reset.
No path from ``rst_n`` reaches a port or another register except through the two stages. They are
set/clear flip-flops (``DFFASRHQNx1``) with those pins tied off, which keeps them out of the scan swap. Datapath registers have no reset. The minimum low time of
``rst_n`` is 8 cycles: two for the synchronizer, one for the synchronous reset to act, and margin for a
slow edge. The bus port registers have no reset and keep forwarding while the block is in reset.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 1.0 GHz
     - 0
     - 0
   * - ``shift``
     - 100 MHz
     - 1
     - 1

Timing margins
~~~~~~~~~~~~~~

Every mode takes 30 ps of setup and 8 ps of hold uncertainty and 5% derates on cell and net delays,
with 10% on the typical-only memory views. The flow repairs setup to 10 ps at the tree stage and at
global route, and hold to 15 ps at both. The hold repair at global route keeps 10 ps of setup margin
while it adds hold buffers, and the one at the tree stage keeps none.
Hold loses about 10 ps from the global-route estimate to the extracted wires (release 1.0: +14.9 ps at
global route, +4.7 ps at sign-off), and a block in a row loses a few more in flat timing of abutted
instances. The kit's notes give 4 to 6 ps for that, and ``scripts/row_timing.tcl`` measures it on the
final views (``runs/r13_clean_rebuild.rst``). A hold margin of 22 ps at global route, meant to cover
it, found 9,919 endpoints below the margin against 894 at 15 ps, and its repair had not ended after 80
minutes, so release 1.1 keeps 15 ps. On r13 flat timing gave +8.8 ps of hold inside each instance,
and the block's worst hold at sign-off is +5.6 ps on input port paths, so the row meets hold flat; the
block-alone figure of the same register paths was not extracted, so the flat loss itself is still to
be measured before the margin is changed.

Slew is held to the kit's 320 ps limit. The extracted slew was 6% to 28% above the estimate on global
routes on ordinary nets and 72% above it on one net of 151 loads (``runs/r14_reset_rebuild.rst``),
so the design repair at global route works to 256 ps (a 25% margin) and splits any net of more than
100 loads. The ECO stage swaps the driver of any pin over 310 ps on the extracted wires to its SLVT
flavour of the same footprint.

Design for test
~~~~~~~~~~~~~~~

Full scan covers every flip-flop except the reset synchronizer, in 16 chains stitched by placement.
Scan insertion is a project script on the database: it swaps each flip-flop for an SDFH scan flip-flop
and stitches the chains by location. SDFH has only an inverted output, so the chains invert. Clock gates
are ICG cells, one level at the leaves, and ``test_mode`` opens them.

Floorplan
---------

The die is sized from the synthesized cell area and the macro area at 54% utilization, about 1.5 times as
tall as wide. The outline of the frozen RTL, 176.742 by 264.600 um, is the limits' die-area goal (at most 46,766 um2).

The plan estimated about 50,000 cells. The design synthesizes to about 125,000 cells (24,670 um2 with the
macros, RTL of the freeze), because the two lanes' arithmetic and its pipeline registers alone take about
44,000 cells and the design holds 14,928 registers (r11). The planned size is corrected to that figure,
which stays below the limit of 1.5 times 100,000 synthesized cells. From it the core is
``sqrt(24,670 / 0.54 / 1.5)`` by 1.5 times that, rounded up to the row and track grid: 174.6 by 262.4 um
in a die of 176.7 by 264.6 um, instead of the plan's first outline of 146 by 219 um. The extra width gives
the stripe-store channels about 25 um where the plan had 15.

::

    north: cdef_* pins over the middle channel
    +----------------------------------------------------------+
    | SP0 |ch| SP1 SP2 |ch| SP3 SP4 |ch| SP5 |  stripe store     |
    |     input stage, stripe-store interface                  |
    |   TP0/TP1 | lane 0 | lane 1 | TP2/TP3   window and lanes   |
    |   control, blend, output buffer                          |
    | W port regs ====== 288-bit bus band ====== E port regs   |
    +-clk--rst--scan--wb_id------------------------------------+
    south

The six stripe-store macros (16.72 by 84 um) stand flush with the north edge in three mirrored pairs.
The pins of each pair face a shared channel of about 15 um, which holds their address, data and hold
buffers, and the pairs abut back to back: six macros and three channels take about 146 um of width. The
window macros (8.36 by 33.6 um) stand in two mirrored stacks with their pins towards the lanes between
them. The bus pins run up the west and east edges in one band near the south edge, bit ``i`` at the same
height and on the same layer on both edges, alternating M4 and M6, and the port registers sit within a
few microns of their pins. Pins, macros, blockages and the grid are placed by scripts that find objects
by query.

Port registers
~~~~~~~~~~~~~~

The port registers of an input are the first registers that it reaches through any logic, and those of
an output are the last registers before it, as the clock report finds them. The bus ports reach their
registers through the port buffer alone, and the CDEF inputs through the write multiplexer of their
input slot. ``scripts/port_distance.tcl`` gives the Manhattan distance from each port register's centre
to the centre of its pin, for the database that ``PORT_DATABASE`` names, and ``PORT_LIST`` names a file
for the whole list. On the signed-off layout of r09 the distances are:

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Registers
     - Min (um)
     - Median (um)
     - Max (um)
   * - ``cdef_data``
     - north
     - 140
     - 2.9
     - 14.6
     - 89.4
   * - ``cdef_valid``
     - north
     - 145
     - 3.1
     - 16.8
     - 93.0
   * - ``cdef_last``
     - north
     - 6
     - 19.9
     - 25.5
     - 29.0
   * - ``cdef_ready``
     - north
     - 2
     - 26.7
     -
     - 234.2
   * - ``wb_in``
     - west
     - 288
     - 1.8
     - 1.9
     - 3.3
   * - ``wb_out``
     - east
     - 288
     - 1.8
     - 1.9
     - 3.3
   * - ``lr_error``
     - south
     - 1
     - 273.5
     -
     - 273.5
   * - ``scan_in``
     - south
     - 16
     - 3.8
     - 20.9
     - 38.2
   * - ``scan_out``
     - south
     - 16
     - 12.7
     - 19.7
     - 43.6
   * - ``rst_n`` (synchronizer)
     - south
     - 2
     - 115.1
     -
     - 116.0

A register that several ports of one interface reach counts once, at its nearest pin, and the three
CDEF input rows share most of their 152 registers. ``wb_id`` is a strap with no port budget and is left
out. The bus port registers are fixed beside their pins during global placement and stay within 3.3 um.

Four stream port registers stood far off. The copies of the head beat for bits 10, 13, 14 and 15
(``u_feed.u_input.head_beat``) were placed 76 to 93 um from their pins, about 70 um south of the other
stream port registers, at the foot of the CDEF channel. Each of them drives only four or five gates of
the unit checks (``unit_first_a``, ``unit_first_b``, ``unit_second_a``), which are placed below the
stripe macros, while its input is a single net from the slot multiplexer near the pins. The other bits
of the head beat drive a buffer towards their loads and stayed near the pins. Both paths of the four
had slack at placement (about 100 ps into the register, over 700 ps out of it), so timing-driven
placement left them where the wirelength put them, and the placement script held no stream port
register. Neither a macro keep-out nor the scan order is involved, because the chains are stitched after
global placement. On r09 these four registers needed a clock tap of their own, and once routed the
paths into them kept only 29 to 69 ps of setup slack at SS.

Three south figures follow from the pin plan rather than from placement. The ``lr_error`` register stands
with the input parser in the north, the reset synchronizer stands near the middle of the south half,
where it drives the reset tree, and ``cdef_ready`` is also reached from the second synchronizer stage.
On the routed r09 layout at SS, ``lr_error`` has 303 ps of setup slack, ``cdef_ready`` 114 ps on its path
from the synchronizer, and ``rst_n`` 424 ps against its 500 ps bound. The scan chain ends are placed up
to 44 um from their pins and are timed in the shift mode at 100 MHz.

Global placement therefore pulls every stream port register that ends more than 20 um from the median
of all stream port registers back to that median, and legalization finds it a site there. The rule
finds the registers by the clock tree stage's own query, so it needs no list of names. Run from the
r09 power grid with four threads, the placement stages reproduce the r09 placement exactly without the
rule. With it, exactly the four copies of the head beat move and the rest of the placement is unchanged:

.. list-table::
   :header-rows: 1

   * - Figure (placement from the r09 grid)
     - Without the pull
     - With the pull
   * - Farthest stream port register from its pin
     - 93.0 um
     - 30.4 um
   * - Stream port tap groups within 30 um
     - 2 (148 and 4 registers)
     - 1 (152 registers)
   * - Setup at SS after placement
     - +21.5 ps, TNS 0
     - +21.5 ps, TNS 0
   * - Setup slack into the four copies, at placement
     - +99 to +117 ps
     - +178 to +183 ps
   * - Legalized wirelength
     - 549,085 um
     - 549,229 um
   * - Stream port taps built by the tree stage
     - 2 (16 and 2 leaves)
     - 1 (16 leaves)
   * - Stream port register arrivals after the tree stage (estimate)
     - 310.9 to 315.7 ps
     - 311.5 to 314.8 ps
   * - Setup and hold after the tree stage
     - +12.2 ps, +8.3 ps
     - +12.2 ps, +8.3 ps

The tree stage figures without the pull are those of r09, whose placement is the same. The tree stage
still makes one tap for each group within 30 um, which now finds a single group.

Release 1.0 (run r11) was built before the pull was added, so its four head-beat registers stand where
r09 had them and have a clock tap of their own. The pull has been run through placement and the clock
tree stage only: global and detailed routing, extraction and sign-off of a placement with it are the
next rebuild's work, and the 25 ps lead of the stream port taps, read with two taps, is to be checked
again with one.

A fence region for the stream port registers was tried as well. It held them within 18 um of their
pins, but the placer's routability phase then started early, inflated the cells by 26% and lengthened
the wiring by 14%, so it was not kept.

Clock tree
----------

The clock enters at the south-west corner. A trunk of large buffers runs to the die centre on M5 and M6
at double spacing (the plan's double width is not a legal width in the kit's width tables for M5 and
M6, whose next widths are five times the plain one), and a two-level H-tree feeds four quadrant taps, below which the tree builder
makes the leaves. The west and east port registers hang on one symmetric branch taken from the centre at
the level of the quadrant taps, so their arrivals match each other and the mean arrival of all
registers. SRAM clock pins are taken off before the tree is built and joined to the register tree after.
Leaves take at most 40 registers within 40 um, and a leaf left with more registers by the leaf
refinement is split in two, to keep clock-pin slew under the 60 ps that sign-off allows at TT.
A leaf of 40 can still miss it once routed, if its wires stay on M2 and M3 (64.3 ps at TT on one leaf of
r14), so the ECO stage splits in the same way, on the routed extraction, every leaf with a register
clock pin over 57 ps at SS (about 54 ps at TT), and routes the changed nets again.
The tree stage brings each branch to the mean arrival with delay buffers on placement parasitics;
a memory branch's delay buffers stand at the memory end. The stream port registers get one tap for
each group within 30 um, since stray ones stood 70 um south of the rest up to release 1.0. Note that the placement
estimate overstates the delay of long trunk wires, but not of the delay buffers that make up the
stream port branches: those registers arrived 34 ps after the mean once routed (r07), where the tree
stage had them 9 ps late. Their taps are therefore balanced to 25 ps ahead of the mean.
Targets: 300 ps insertion at SS (limit 350), 60 ps skew (limit 80), 20 ps between west and east port
registers (limit 25), and port registers within 20 ps of the mean arrival.

Power grid and layers
---------------------

Signals use M1 to M6. M7 carries no signal and no strap, so the chip can route over the array. The grid
has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps on top. M6 joins M9 through via stacks at
every crossing of the same supply, and an M8 strap lies over each M6 strap, so the stacks' M8 pads join
it. M5 straps cross the macros' M4 supply pins. Over each window macro, which is only 8.4 um wide, a
macro grid adds M5 straps 1.08 um apart for each rail, joined to every M4 supply pin below and to the
core grid's M6 straps above.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per rail (um)
     - Share of the layer per rail
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 2.2%
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 5.3%
   * - M8
     - horizontal
     - 1.7
     - 5.4
     - 31%
   * - M9
     - vertical
     - 0.6
     - 2.7
     - 22%

The macros are taken at 3 mW for each single-port and 2 mW for each two-port macro, and the static drop
is held to 2% on each rail at the typical corner, 14 mV of the 0.7 V supply. Note that sign-off adds
these figures to the power of the macros' own Liberty views, so a window macro counts about 7.5 mW and
a stripe macro about 5.8 mW, and the block about 110 mW.

Bumps and alignment
~~~~~~~~~~~~~~~~~~~

The drop analysis assumes chip bumps 50 um apart in both directions for each rail, the VDD bumps 25 um
from the die's origin and the VSS bumps offset by half a pitch from them in both directions, each with
a 16 um square pad joined to every M9 strap of its rail below it. Each pad becomes a column of feed
points 2 um apart along those straps (``signoff/ostuni_lr.power.toml``, written by
``scripts/power_sources.tcl`` from the grid). A bump on the die's edge is shared with the neighbour and
feeds only the straps under the part of its pad over this die. The bump pitch, pad size and offset are
this project's assumptions, because the requirements do not give the chip's bumps.

The die is not a whole number of bump pitches wide, so instance k of a row sits (176.742 k) mod 50 um
further east against the bumps than instance 0, and the chip can place the whole row anywhere against
its bump grid. The grid must therefore meet 2% at any alignment. A pad feeds only the M9 straps under
it, and the outermost M9 strap of a rail stands 2.1 to 3.4 um inside the die. At the worst alignment a
pad just misses that strap, and the rail's nearest column then stands 44 to 46 um inside the edge. The
four shifts of the bump grid at which that happens are 20.68 and 6.28 um (VDD, west and east edge) and
44.33 and 32.63 um (VSS).

Sizing
~~~~~~

The window macros stand against the west and east edges, two above each other on each side, and
draw 15 mW together on each edge, 21 mA over their 67 um of height, or 0.32 mA for each um of height.
The standard cells in the 45 um between the edge and the column add about 0.07 mA/um. All of it
crosses the die in x, and only M6 and M8 run that way. The current reaches the column in M8 and M6
with a sheet resistance for each rail of

    R = 1 / (s8 / 0.336 + s6 / 0.380) ohm per square,

where s8 and s6 are the shares of M8 and M6 for that rail. Over the 36 um from the middle of a window
macro to a column 45.7 um inside the edge, current that flowed straight across, without spreading in
y, would drop 0.39 mA/um x 36 um x R.

.. list-table::
   :header-rows: 1

   * - Grid
     - s8
     - R (ohm/sq)
     - Drop without spreading (mV)
   * - Release 1.0: M8 1.4 um in the gaps between M6 pairs
     - 13%
     - 1.90
     - 27
   * - Release 1.1: M8 1.7 um over each M6 strap
     - 31%
     - 0.93
     - 13

Spreading in y and the macro's own path (M4 pins, macro grid, stacks) make the real figures differ,
but the ratio holds. Release 1.0's layout dropped 11.5 mV at a window macro with a VDD column 11 um
from its inner side and 18.3 mV (2.61%) with one 31 um away (``runs/ir_alignment.rst``), so about
0.35 mV for each um of distance on top of 7.6 mV that does not depend on it. At the worst alignment the
column stands 32 um from the macro. Halving R halves the slope and leaves about 7.6 + 0.17 x 32 = 13.0
mV (1.86%) there, a margin of 1 mV that only sign-off's own check at those alignments can confirm.

M8 is the only layer that can grow without cost to the signals: M1 to M6 carry signals and M7 is kept
for the chip. M8 may be at most 2 um wide, and straps over 1 um wide need 1 um of space. Straps
alternating between the supplies every 2.7 um can therefore be 1.7 um wide, and each lies over an M6
strap of its supply, so the M6 straps stand alone, 2.7 um apart, rather than in pairs. M6 keeps its
width and count, so the signals lose no M6 track. pdngen treats an M8 strap as an obstruction to the
via stacks through it, so ``flow/pdn.tcl`` adds the M8 straps once the stacks exist. M9 stays narrow
and close, because a stack's M7 pad is as wide as the M9 strap above it and M7 may be at most 0.64 um
wide. Wider M6 straps (0.416 um) and closer M9 straps (2.2 um per rail) were tried on the placed
design and gained 0% and 6% against the worst alignment, not worth the M6 tracks or the extra M7 pads.

Before the layout was built, both grids were compared on the placed design with OpenROAD's own drop
analysis, at assumed activity and with the locked macro powers. That model reads higher than sign-off
at most alignments, and it does not rank them exactly as sign-off does. At the three alignments run
with both grids (instances 0, 3 and 7) the worse rail fell by 24 to 29%, from 26.3 to 18.8 mV at the
worst of them (instance 7). Sign-off's own drop check on the r13 layout then passed at all twenty
alignments run: the other seven instances of a row, shifts across one bump pitch in steps of 3.484 um
or less, the four shifts where a pad just misses a rail's outermost strap, and four y shifts. The worst
is 1.861% on VDD (13.0 mV at a west window macro, shift 20.68 um), against 2.610% for release 1.0's
worst instance, and the worst VSS figure is 1.698% (``runs/r13_row_drop.rst``). ``make signoff``
repeats the check at the other seven instances and at that worst shift (``scripts/row_drop.sh``).

RTL freeze
----------

The RTL is frozen at commit ``652239a``: the files in ``rtl/`` and the memory model in ``sim/`` are those
of that commit. It differs from the first freeze (``2dee7e6``, built by release 1.0 and run r13) only in
the reset synchronizer and a comment (review row DF-3), and run r14 is built from it. An RTL change
needs a reason from a report, a review or a failing test, and the die outline (176.7 by 264.6 um) stays
the one in the limits.
