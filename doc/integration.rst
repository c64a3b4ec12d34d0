Ostuni-LR integration
=====================

Ostuni-LR (``ostuni_lr``) is one flat ASAP7 macro that applies AV1 loop restoration to one vertical band
of a frame at 1.0 GHz. You place eight instances in a row, abutted west to east. The write-back bus
enters each instance on its west edge and leaves on its east edge, so neighbouring instances meet pin
to pin and the bus needs no routing between them. The ports and protocols are in the interface document.
Every figure here comes from the signed-off run r11 (release 1.0) unless it names another run. Runs r09
and r11 share the floorplan, pins, grid and placement exactly.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value (r11)
   * - Die
     - 176.742 x 264.600 um (46,766 um2)
   * - Core
     - 174.582 x 262.440 um, 1.08 um inside the die on every side
   * - Orientation
     - R0 for every instance. The abstract declares no symmetry, and a mirrored instance would put
       ``wb_out`` on its west edge.
   * - Pitch of the row
     - 176.742 um in x, the die width, with every instance at the same y
   * - Row of eight
     - 1,413.936 x 264.600 um

Place instance ``k`` (0 at the west end) with its origin at ``(X0 + 176.742 k, Y0)``. The west edge of
one instance then coincides with the east edge of its western neighbour.

Pins
----

Every signal pin lies on a die edge, as a minimum-width rectangle that reaches 0.072 to 0.096 um into
the die. The full list, with every position, is ``ostuni_lr.pins`` in the views.

West and east edges
~~~~~~~~~~~~~~~~~~~

``wb_in[i]`` on the west edge and ``wb_out[i]`` on the east edge sit at exactly the same height and on
the same layer, so the east pin of one instance touches the west pin of the next. You route only
``wb_in`` of the westmost instance and ``wb_out`` of the eastmost one.

.. list-table::
   :header-rows: 1

   * - Bits
     - Layer
     - Centre height from the die's south edge (um, r11)
   * - Even bits, ``i = 2k``
     - M4
     - 7.980 + 0.384 k (7.980 for bit 0, 62.892 for bit 286)
   * - Odd bits, ``i = 2k + 1``
     - M6
     - 8.208 + 0.384 k (8.208 for bit 1, 63.120 for bit 287)

The band from 7.98 to 63.12 um holds all 288 bits on each edge. The pass-through registers stand
within a few microns of these pins, so each hop between instances is register to register.

North edge
~~~~~~~~~~

The CDEF stream enters on M5 over the channel between the third and fourth stripe-store macros from
the west.

.. list-table::
   :header-rows: 1

   * - Pins, west to east
     - Layer
     - Centre from the die's west edge (um, r11)
   * - ``cdef_data[0]`` to ``cdef_data[31]``
     - M5
     - 85.116 + 0.192 i (91.068 for bit 31)
   * - ``cdef_valid``, ``cdef_last``, ``cdef_ready``
     - M5
     - 91.260, 91.452, 91.644

South edge
~~~~~~~~~~

All south pins are on M5.

.. list-table::
   :header-rows: 1

   * - Pin
     - Centre from the die's west edge (um, r11)
     - Note
   * - ``clk``
     - 2.988
     - South-west corner, start of the clock trunk
   * - ``rst_n``
     - 6.012
     - Asynchronous reset, active low
   * - ``test_mode``
     - 7.020
     - Low in functional mode
   * - ``scan_en``
     - 7.980
     - Low in functional mode
   * - ``lr_error``
     - 8.988
     - Sticky protocol error, output
   * - ``scan_in[k]``, ``scan_out[k]``
     - 19.212 (``scan_in[0]``) to 157.548 (``scan_out[15]``), a pair about every 9.17 um
     - ``scan_out[k]`` stands 0.768 um east of ``scan_in[k]``
   * - ``wb_id[0]``, ``wb_id[1]``, ``wb_id[2]``
     - 170.748, 171.756, 172.764
     - Slot strap, near the south-east corner

Power
-----

The block's supply pins are ``VDD`` and ``VSS`` on M9 only. The grid inside uses M1 and M2 rails, M5
and M6 straps, and M8 and M9 straps on top. The straps of the top two layers stop short of the die
edges, so the grids of neighbouring instances do not join, and you feed each instance from above
through its own M9 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per rail (um)
     - Centre lines (um, r11)
     - Straps
   * - M8
     - horizontal
     - 1.7
     - 5.4
     - VSS at y = 2.080 + 5.4 n, VDD at y = 4.780 + 5.4 n
     - 49 VSS, 48 VDD
   * - M9
     - vertical
     - 0.6
     - 2.7
     - VSS at x = 2.080 + 2.7 n, VDD at x = 3.430 + 2.7 n
     - 65 VSS, 64 VDD

The M9 straps run from y = 1.071 um to 263.829 um (VSS) and 263.529 um (VDD). The M8 straps run from
x = 1.780 to 175.180 um (VSS) and 3.130 to 173.830 um (VDD), each over an M6 strap of its rail. The
settings are those of ``flow/pdn.tcl``, and the centre lines are read from the r13 database.

Bumps
~~~~~

The block needs a bump grid with these properties, and no placement of the bumps against any one
instance:

.. list-table::
   :header-rows: 1

   * - Property
     - Requirement
   * - Pitch
     - at most 50 um in x and in y, for each rail
   * - Rail offset
     - the VSS bumps half a pitch from the VDD bumps in x and in y
   * - Pad
     - at least a 16 um square, joined to every M9 strap of its rail beneath it
   * - Alignment
     - any, in x and y, the same for every instance of the row

Each pad feeds the M9 straps of its rail under it, as feed points 2 um apart along each strap. The
committed feed points (``signoff/ostuni_lr.power.toml``, 760 points for VDD and 903 for VSS) are those
of instance 0 with the VDD bumps 25 um from the instance's origin, written by
``scripts/power_sources.tcl`` from the grid. Instance k of a row sits (176.742 k) mod 50 um further east
against the bumps, and the chip can shift the whole row. Sign-off's own drop check was therefore run
on the r13 layout at all eight instances of a row, at shifts of the whole row across one pitch in steps
of 3.484 um or less, at the four shifts where a pad just misses the outermost M9 strap of its rail, and
at four y shifts that put a rail's pad rows just above and below a window macro
(``runs/r13_row_drop.rst``). Every alignment run stays within 2% on both rails. The worst is 1.861% on
VDD (13.0 mV at ``u_window1``), with the bump grid shifted 20.68 um east of instance 0's alignment,
where the west VDD pad just misses the outermost VDD strap and the nearest VDD column stands 45.7 um
inside the edge.

The 2% is the block's whole budget. Your own grid, package and bumps come on top, so if the chip takes
part of the 2% for itself, use the block's worst drop above, not the limit, in that budget.

.. list-table::
   :header-rows: 1

   * - Figure (r13, typical corner, 0.7 V)
     - Value
     - Limit
   * - Static drop at instance 0, VDD
     - 1.328% (9.3 mV, among standard cells near the north edge), an estimate
     - 2%
   * - Static drop at instance 0, VSS
     - 1.126% (7.9 mV at ``u_window3``), an estimate
     - 2%
   * - Static drop, worst alignment run
     - 1.861% on VDD (13.0 mV at ``u_window1``), an estimate
     - 2%
   * - Power on the workload
     - 109.4 mW, an estimate
     - reported
   * - Of which macros
     - 65.0 mW, an estimate
     -
   * - Macro power added for the drop analysis
     - 3 mW a stripe-store macro, 2 mW a window macro
     - locked
   * - Macro power counted
     - about 5.8 mW a stripe-store macro, 7.5 mW a window macro
     -

Sign-off adds the locked 3 and 2 mW to the power of the macros' own Liberty views, which is why each
macro counts more than the locked figure.

Routing over the array
----------------------

The block's signals use M1 to M6 only (r11 routing check). M7 carries no signal and no strap, so you can
route over the row on M7. The abstract blocks M1 to M6, M8 and M9 over the whole die, and on M7 only
the landing pads of the M6-to-M9 power via stacks (12,642 rectangles of about 0.5 x 0.26 um, r11). The
pads stand in columns under the M9 straps, one column every 1.35 um, alternately VDD and VSS, which
leaves gaps of about 0.83 um between columns for vertical M7 routing.

Clock
-----

The clock enters at ``clk`` on the south edge, 2.988 um from the south-west corner. A trunk of
BUFx16f buffers runs east along the south edge and north to the core centre, and a two-level H-tree
feeds the quadrants (``flow/clock_trunk.tcl`` and ``flow/cts.tcl``). The west and east port registers
hang on one symmetric branch from the centre. The block's timing models carry the insertion delay in
their arcs, so your tree treats ``clk`` as a plain sink.

.. list-table::
   :header-rows: 1

   * - Figure (r11 clock report, routed, func mode)
     - SS
     - TT
     - FF
     - Limit
   * - Insertion to the latest register (ps)
     - 317.5
     - 267.0
     - 244.2
     - 350
   * - Mean register arrival (ps)
     - 274.0
     - 224.2
     - 200.1
     -
   * - Skew over 14,928 registers (ps)
     - 75.4
     - 70.2
     - 69.5
     - 80
   * - West against east port registers (ps)
     - 5.1
     - 5.0
     - 5.2
     - 25
   * - Port registers against the mean (ps)
     - 12.6
     - 13.5
     - 15.4
     - 20
   * - Mean arrival at the ten macro clock pins (ps), an estimate
     - 277.5
     - 226.8
     - 200.3
     -

The clock-pin slew at TT is 58.5 ps against the sign-off limit of 60 ps (r11).

Arrival window between neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each hop from ``wb_out`` of one instance to ``wb_in`` of the next is a register-to-register path, so
its setup and hold depend on the clock edges at the two ``clk`` pins. The window is given in the table
below, as the time by which the clock at the eastern instance's ``clk`` pin may follow or lead the clock
at its western neighbour's pin. It comes from the r15 abutment check, which joins two instances through
the SS and FF timing models with both ``clk`` pins on one net, a 5 um hop wire, 30 ps setup and 8 ps
hold uncertainty, and 5% derates. A later eastern clock uses up hold slack and an earlier one uses up
setup slack.

.. list-table::
   :header-rows: 1

   * - Eastern ``clk`` against western ``clk`` (r15)
     - Bound
     - Set by
   * - Later by at most
     - 76.7 ps
     - Hold at FF (178.4 ps at SS)
   * - Earlier by at most
     - 600.0 ps
     - Setup at SS in flat timing (610.5 ps from the models, 775.3 ps at FF)

``scripts/abutment_window.tcl`` derives the window from the worst slacks and times the joined pair
with the eastern clock moved to each edge and 1 ps beyond it, where the hop must fail. The models carry
the eastern instance's own clock tree inside its setup and hold arcs, where the 5% derates do not
reach, so the script also takes the derate of that tree off each edge: the early derate for the setup
edge and the late one for the hold edge, both on the latest clock tree path of the eastern model. This
is a bound, because the port registers arrive before the latest register. The TT corner lies between
the two and was not checked separately. A clock that runs east to west along the row suits the bus
better than one that runs west to east.

The earlier bound is the hop's setup slack at SS in flat timing of two r15 instances (see Flat timing of
two neighbours), 10.5 ps less than the models give: flat timing derates the eastern instance's own path
from ``wb_in`` to its port registers, which the models carry as fixed arcs. The later bound and the
models' earlier bound come from the r15 views with the tree derate taken off: the latest clock tree
path is 300.6 ps in the SS model and 230.3 ps in the FF model, which takes 15.0 and 11.5 ps off each
edge at those corners. r13's layout gave 625.5 and 74.1 ps; release 1.0 gave 85.5 and 649.7 ps without
that derate.

Flat timing of two neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make row-timing`` times two abutted instances flat, from the hand-off netlist ``ostuni_lr.v`` and
the SPEF of each instance, and ``make own-checks`` runs it. It starts one OpenSTA session of
``scripts/row_timing.tcl`` for each of the following:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
   * - ``func``
     - SS
     - setup
   * - ``func``
     - FF
     - hold
   * - ``shift``
     - FF
     - hold

Each session joins ``u_west`` and ``u_east`` as the abutment check does, reads the netlist for both
and the corner's SPEF into each with ``read_spef -path``, and reads the corner's cell and memory
Liberty views, the clock gates without their scan condition (see Views). One clock on the pair's
``clk`` port feeds both instances and is propagated. The clock, its uncertainty, the 5% derates, the
10% memory derates and the case analysis on ``scan_en`` and ``test_mode`` are taken from the mode's
project SDC. A network read with ``-path`` ends at the instance's port, so each hop net is loaded
instead with one capacitance: the 5 um hop wire of the abutment check and the wire of ``wb_out`` in
the western instance and of ``wb_in`` in the eastern one, from the SPEF.

The pair is timed with the eastern ``clk`` at zero offset and at both bounds of the window in the
table above, which the session reads from this section. An offset is a delay assigned to the clock
net into one instance, the eastern one for a later eastern clock and the western one for an earlier
one. The net derates would scale that delay, so it is divided by them, and the session checks that
the clock arrival moves by the offset exactly. Because the flat timing derates every cell and wire,
it also covers what the window leaves out, such as the derate of the eastern data path from ``wb_in``
to its port register.

For each offset the session reports the worst slack of three classes of path: inside ``u_west``,
inside ``u_east``, and across the hop from ``u_west`` to ``u_east``. The table that closes the run
sets the block's own sign-off figure of that mode and corner (``setup_slack_func_SS_ns``,
``hold_slack_func_FF_ns`` or ``hold_slack_shift_FF_ns`` in the sign-off report) beside the worse of
the two instances, with their difference. The worst path of each class and offset is written to
``build/handoff/row/MODE_CORNER``. The check fails on a negative slack, a class without a path, a path
outside the three classes, a clock that did not move by its offset, or a missing input. Release 1.0
has not been timed this way.

Reset and slot strap
--------------------

``rst_n`` is asynchronous and active low. It enters only the first stage of a two-flop synchronizer
(``u_reset_sync``), which asserts and releases the reset at clock edges, and whose output resets the
control registers synchronously. Every port therefore changes only at rising edges of ``clk``. Hold
``rst_n`` low for at least 8 clock cycles. ``cdef_ready`` is low from the second rising edge after
``rst_n`` falls, and ``wb_out`` fills no slot and ``lr_error`` is low from the third. The block leaves
reset two or three cycles after ``rst_n`` rises, and ``cdef_ready`` rises at the fourth rising edge at
the earliest. The constraints bound the path from ``rst_n`` to the first stage to 500 ps and cut its
hold check, so you can assert and release the reset at any time relative to the clock. After power-up
the block's state is undefined until the reset reaches its logic: at the first two rising edges after
``rst_n`` falls, ``cdef_ready`` and ``lr_error`` can be high and ``wb_out`` can fill the instance's slot
with a beat of any content. Keep the engine's bus sink and the stream source in reset, or have them
ignore the instance, until the third rising edge after ``rst_n`` first falls.

The source of the CDEF stream must be reset together with its instance, or must drop the rest of its
frame in progress and start again with a frame packet, because the block treats the first beat it takes
after reset as the start of a frame packet (interface document, Reset). The bus pass-through registers
are never reset and keep forwarding while an instance is in reset, so you can reset one instance without
losing another instance's beats.

``wb_id`` selects the bus slot that the instance fills. Tie it to a constant with tie cells, and give
each of the eight instances its own value from 0 to 7. The interface does not tie the value to the
position in the row. ``wb_id`` reaches the slot comparison ahead of the east port registers through
logic alone, and the constraints bound it only by a 1 ns maximum delay with no hold check, so it must
never change while the clock runs.

Scan
----

Full scan covers every flip-flop except the two of the reset synchronizer, in 16 chains.

.. list-table::
   :header-rows: 1

   * - Item
     - Value (r11)
   * - Chains
     - 16, chain ``k`` from ``scan_in[k]`` to ``scan_out[k]``
   * - Length
     - 932 flops (chains 0 and 8) or 933 (the others), 14,926 in all
   * - Shift
     - 100 MHz (mode ``shift``), with ``scan_en`` and ``test_mode`` high
   * - Functional mode
     - ``scan_en`` and ``test_mode`` low
   * - Port budgets in shift
     - 2 ns input and output delay

The chains invert, because the ASAP7 scan flip-flop (SDFH) has only the inverted output QN. Each flop
holds the complement of the bit in the flop ahead of it, and a bit applied at ``scan_in[k]`` reaches
``scan_out[k]`` after L shift edges, inverted when the chain length L is odd. ``test_mode`` opens every
clock gate, so every chain flop is clocked in shift. The chains are stitched by placement, and their
order is in the netlist. The r11 scan shift simulation shifted through all 16 chains of the final
netlist with ``rst_n`` high.

Views
-----

``make handoff`` builds the whole set from the final database into ``build/handoff/ostuni_lr``, and
writes ``SHA256SUMS`` beside it. Each corner's views are written in an openroad session of their own,
because with several corners loaded the fast model gets the slow clock-to-output times.

.. list-table::
   :header-rows: 1

   * - File
     - Serves
   * - ``ostuni_lr.gds``
     - Stream merge into the chip's GDS and chip-level DRC
   * - ``ostuni_lr.lef``
     - Placement and routing at the chip. M7 is open except at the power via pads.
   * - ``ostuni_lr_ss.lib``, ``ostuni_lr_tt.lib``, ``ostuni_lr_ff.lib``
     - Late models, for setup at that corner
   * - ``ostuni_lr_ss_min.lib``, ``ostuni_lr_tt_min.lib``, ``ostuni_lr_ff_min.lib``
     - Early models, for hold at that corner
   * - ``ostuni_lr.v``
     - Logical netlist, for gate-level simulation and flat timing. It has no supply pins and leaves
       out the cells that have supply pins only.
   * - ``ostuni_lr_lvs.v``
     - LVS netlist, for LVS against ``ostuni_lr.gds``. It holds every instance of the final
       database, tap and fill cells included, with ``VDD`` and ``VSS`` on every instance and on the
       module.
   * - ``ostuni_lr_ss.spef``, ``ostuni_lr_tt.spef``, ``ostuni_lr_ff.spef``
     - Flat timing of the block with ``ostuni_lr.v`` at that corner. The platform has one set of
       extraction rules, so the three files hold the same wires.
   * - ``ostuni_lr_func_ss.sdc`` to ``ostuni_lr_shift_ff.sdc``
     - Flat timing for each mode, each file at its own corner only
   * - ``ostuni_lr.pins``
     - Pin order for the abutment: edge, position and layer of every pin

Simulate and time the block with the logical netlist, and run LVS with the LVS netlist. The flow
places no decap cells, so the physical-only cells of the LVS netlist are the tap cells and the
fill cells. The ten memory macros are instances with supply pins in the LVS netlist but empty cells in
the GDS, so your LVS must treat them as black boxes. ``make handoff`` checks that the LVS netlist
holds as many instances of each cell as the final database and that every supply pin of every
instance is on its rail.

The project's constraints count the port budgets from the mean clock arrival at the registers, which
sign-off's own procedures compute. The hand-off SDCs give those budgets as plain numbers, resolved on
the final database. OpenSTA counts a delay with a reference pin from the pin's late clock arrival for
``-max`` and its early one for ``-min``, and the mean moves by 74 ps from SS to FF, so each corner has
its own file. Each file's header names the mean arrival and the reference register. The functional
files hold ``scan_en`` and ``test_mode`` at 0 by case analysis, as sign-off does. Read back on the
database, every hand-off SDC gave the project SDC's port slacks within 0.001 ps (1,296 port slacks a
mode and corner, r11).

The models agree with the extracted database within 2.9 ps at the SDC load and 0.5 ps with no load,
over 644 setup and 646 hold arcs at each corner, against the 10 ps limit (r11, ``runs/views.rst``).
The ports bound by ``set_max_delay`` (``rst_n``, ``wb_id``, and in the views ``scan_en`` and
``test_mode``) have no clock arc to compare.

Note that the kit's clock-gate cells carry the Liberty condition ``(ENA) + (!ENA * SE)`` on their
clock arc. With it, OpenSTA passes no clock through a gate whose test enable is held at 1, which
leaves most scan chains untimed in shift mode. The project's hand-off scripts read a run-time copy of
those views without the condition, as sign-off does, and you need the same to time shift mode.

Estimates
---------

The ten SRAM macros have only a typical Liberty view, which serves every corner with a derate of 10%
early and late. Every figure that rests on those views is an estimate:

- the setup and hold slack of paths into and out of the macros, at every corner
- the clock arrival at the macro clock pins
- the power (109.8 mW, of which 65.0 mW in the macros) and the static drop (1.645% and 1.579%)

The worst setup path of r11 at SS (+1.8 ps) and the worst hold path at FF (+4.7 ps) are register paths
that pass no macro. The register clock figures, the port timing of the models and the arrival window
between neighbours pass no macro either.

Known weaknesses
----------------

- On r13 the setup margin at SS is 20.7 ps and the hold margin at FF 5.6 ps. The rerouting repair of
  the ECO stage (hold buffers, or setup that cell swaps cannot mend) has not closed a routed database
  in its only trial, and the stage repairs no slew: r13 leaves 2 pins 0.2 ps over the 320 ps slew
  limit at SS (8 pins 7.6 ps over at FF) on one net.
- Flat timing of two r13 instances is recorded in ``runs/r13_clean_rebuild.rst``. A 22 ps hold repair
  margin at global route, meant to leave room for the flat loss, did not finish in time, so r13 was
  built with 15 ps.
- The stream port clock taps are balanced 25 ps ahead of the mean from a reading of the r07 layout.
- The drop is within 2% at every alignment run on r13 (worst 1.861%), but the block takes the whole 2%
  (see Bumps). The via stacks put an M7 pad under every M9 strap every 5.4 um, so about 57% of M7
  tracks cannot cross an instance; the abstract blocks M7 at those pads only.
- The locked macro power (3 and 2 mW) is added to the macros' own Liberty power, so a window macro
  counts about 7.5 mW and a stripe-store macro about 5.8 mW, where the requirements take 2 and 3 mW a
  macro.
- Two mutants survive, and neither can change port behaviour.
- Two review points in the frozen RTL are not mended: a window multiplexer whose arms are equal at the
  top level, and the edge-store word address formed twice.
- The abutment check times SS and FF only, and the timing constraints have no capture mode with
  ``test_mode`` high beside the functional and shift modes.
