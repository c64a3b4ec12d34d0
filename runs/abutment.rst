Abutment of two instances on the r09 views
==========================================

In the decode engine the instances abut in a row, and the write-back bus of 288 bits crosses every
boundary with no logic between the west instance's ``wb_out`` and the east instance's ``wb_in``. The
clock and reset are shared. This record times that hop on the hand-off views of run r09 and derives
the clock arrival window that the chip's clock network must keep between two neighbours. It also
gives the bus pass-through latency measured on the top-level testbench.

The views are those written from the r09 database (``build/handoff/views``, copied from the r09 build:
the netlist port list and the late and early Liberty models at SS and FF). Both scripts ran with
OpenSTA, single-threaded, in under 3 s each:

::

   sta -no_init -exit scripts/abutment.tcl
   sta -no_init -exit scripts/abutment_window.tcl

Hop timing
----------

``scripts/abutment.tcl`` joins two instances into ``ostuni_lr_pair``, loads each hop net with 5 um of
wire, and times the 288 ``u_east/wb_in`` endpoints from one clock pin with a 30 ps setup and 8 ps hold
uncertainty and 5% early and late derates. It writes the worst path of each check to
``build/handoff/abutment/CORNER_CHECK.rpt``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup slack (ps)
     - Worst hold slack (ps)
     - Endpoints timed
     - Endpoints failing
   * - SS
     - 649.5
     - 185.9
     - 288 of 288
     - 0
   * - FF
     - 798.7
     - 85.6
     - 288 of 288
     - 0

::

   abutment: ss setup worst slack 649.5 ps over 288 hop endpoints, 0 negative
   abutment: ss hold worst slack 185.9 ps over 288 hop endpoints, 0 negative
   abutment: ff setup worst slack 798.7 ps over 288 hop endpoints, 0 negative
   abutment: ff hold worst slack 85.6 ps over 288 hop endpoints, 0 negative
   ABUTMENT PASS: setup and hold met across the boundary at SS and FF

The worst setup path at SS runs through bit 208:

::

    0.0    0.0 ^ u_west/clk (ostuni_lr)
  408.7  408.7 v u_west/wb_out[208] (ostuni_lr)
    0.0  408.7 v u_east/wb_in[208] (ostuni_lr)
 1000.0 1000.0   clock clk (rise edge)
    0.0 1000.0 ^ u_east/clk (ostuni_lr)
  -30.0  970.0   clock uncertainty
   88.1 1058.1   library setup time
        1058.1   data required time
         649.5   slack (MET)

The worst hold path at FF runs through bit 287:

::

    0.0    0.0 ^ u_west/clk (ostuni_lr)
  223.8  223.8 v u_west/wb_out[287] (ostuni_lr)
    0.0  223.8 v u_east/wb_in[287] (ostuni_lr)
    0.0    0.0 ^ u_east/clk (ostuni_lr)
    8.0    8.0   clock uncertainty
  130.2  138.2   library hold time
         138.2   data required time
          85.6   slack (MET)

The SS hold path (bit 287, 331.0 ps out of the west instance against a 137.1 ps hold time) and the
FF setup path (bit 208, 269.2 ps against a setup time of -98.0 ps) are in the same reports. Each
model carries its own clock tree in its arcs, so the west port register's clock arrives well after
the pin and the library setup time at the pin is negative.

Clock arrival window
--------------------

The clk pin arrival of an instance is the time at which the clock edge reaches its ``clk`` pin on the
south edge, after the chip's clock network and before the block's own tree. The models count every
arc from that pin. Let ``d`` be the east instance's arrival less the west instance's. When the east
clock arrives later by ``d``, the capture edge moves later by ``d``. The hold slack then falls by ``d``
and the setup slack rises by ``d``, and the hop is met for

    -(setup slack) <= d <= +(hold slack)

at each corner. ``scripts/abutment_window.tcl`` runs the abutment check, derives this window with the
edges rounded inward to 0.1 ps, defines the clock at ``u_east/clk`` as well so that a source latency
can move that pin alone, and times the hop at each edge and 1 ps beyond. It fails unless every edge
meets both checks and every step beyond fails the check that sets that edge.

.. list-table::
   :header-rows: 1

   * - Corner
     - East clock earliest (ps)
     - East clock latest (ps)
   * - SS
     - -649.4
     - +185.9
   * - FF
     - -798.7
     - +85.5
   * - Both
     - -649.4
     - +85.5

::

   abutment window: ss east clock -649.4 ps, setup slack 0.07 ps, hold slack 835.34 ps, met
   abutment window: ss east clock -650.4 ps, setup slack -0.93 ps, hold slack 836.34 ps, violated
   abutment window: ss east clock +185.9 ps, setup slack 835.37 ps, hold slack 0.04 ps, met
   abutment window: ss east clock +186.9 ps, setup slack 836.37 ps, hold slack -0.96 ps, violated
   abutment window: ss east clock +85.5 ps, setup slack 734.97 ps, hold slack 100.44 ps, met
   abutment window: ff east clock -798.7 ps, setup slack 0.03 ps, hold slack 884.26 ps, met
   abutment window: ff east clock -799.7 ps, setup slack -0.97 ps, hold slack 885.26 ps, violated
   abutment window: ff east clock +85.5 ps, setup slack 884.23 ps, hold slack 0.06 ps, met
   abutment window: ff east clock +86.5 ps, setup slack 885.23 ps, hold slack -0.94 ps, violated
   abutment window: ff east clock -649.4 ps, setup slack 149.33 ps, hold slack 734.96 ps, met
   ABUTMENT WINDOW PASS: the hop is met with the east clock from -649.4 ps to +85.5 ps

One step beyond the FF hold edge (``build/handoff/abutment/window_ff_hold_+86.5.rpt``):

::

    0.0    0.0 ^ u_west/clk (ostuni_lr)
  223.8  223.8 v u_west/wb_out[287] (ostuni_lr)
   86.5   86.5   clock source latency
    0.0   86.5 ^ u_east/clk (ostuni_lr)
    8.0   94.5   clock uncertainty
  130.2  224.7   library hold time
         -0.9   slack (VIOLATED)

For the chip this means the following. At every corner, the clock edge must reach the ``clk`` pin of
each instance at most 85.5 ps after it reaches the ``clk`` pin of its western neighbour, and at most
649.4 ps before it. The hold edge is the one that binds, so a clock that runs along the row from east
to west suits the bus better than one that runs from west to east. The window lies beyond the 30 ps
setup and 8 ps hold uncertainty that the check keeps for jitter and margin.

The 5% derates reach the clock-to-output arcs of the west instance (235.6 ps becomes 223.8 ps at FF)
but not the setup and hold arcs of the east instance, although these hold its own tree. A late derate
on that tree would raise the FF hold time by at most 13.6 ps (5% of the 271.8 ps latest clock tree path
in the FF model), which would put the hold edge at +71.9 ps. Use that figure if the chip's variation
convention derates the block's tree as well.

A change of sign in the latency makes the window check fail. With ``-d`` applied in place of ``d`` in a
scratch copy of the script, 7 of its 12 checks fail and the script ends with
``ABUTMENT WINDOW FAIL``.

Pass-through latency
--------------------

Every bus beat passes from ``wb_in`` to ``wb_out`` through the west and east port registers of
``lr_writeback``. The engine needs at most three cycles. The top-level testbench already compares
every beat that the block must leave alone with the beat that was on ``wb_in`` two edges earlier, and
the unit bench in ``tests/window`` does the same, but neither printed a figure or held it to the
engine's limit. The testbench now puts a full marker beat into a slot other than the instance's own
at cycle 20 and every 500 cycles after it, and records the edge at which the marker appears on
``wb_out``. A run fails if the marker is not there within ``BUS_LATENCY_LIMIT`` (3) cycles of the edge
that sampled it on ``wb_in``, if it stays for more than one cycle, if two markers take different
times, or if no marker arrives. The figure is printed as ``FIGURE bus_latency_cycles``.

Every entry of ``tests/run_bench.sh`` passed on the frozen RTL, each in under a second:

::

   PASS  test=workload                   0.6 s  lane_rate_permille 829 sbrow1_start_ns 28546 sbrow1_end_ns 58166 bus_latency_cycles 2
   PASS  test=bit8                       0.1 s  bus_latency_cycles 2
   PASS  test=sgr_sets                   0.1 s  bus_latency_cycles 2
   PASS  test=alternate,stall=30,seed=5    0.2 s  bus_latency_cycles 2
   PASS  test=height576                  0.1 s  bus_latency_cycles 2
   PASS  test=height64                   0.1 s  bus_latency_cycles 2
   PASS  test=mono                       0.1 s  bus_latency_cycles 2
   PASS  test=interior                   0.1 s  bus_latency_cycles 2
   PASS  test=narrow                     0.1 s  bus_latency_cycles 2
   PASS  test=slots                      0.1 s  bus_latency_cycles 2
   PASS  test=errors                     0.2 s  bus_latency_cycles 2
   PASS  test=reset,seed=3               0.1 s  bus_latency_cycles 2
   12 passed, 0 failed

The slots test measured 2 cycles on 33 markers. The latency is 2 cycles, within the engine's limit
of 3. Two scratch copies, not kept, showed that the check fails. With the limit set to 1 on the frozen
RTL, every entry failed with ``bus marker sampled at edge 21 not on wb_out within 1 cycles``. With
two extra register stages before ``wb_out`` (a latency of 4), every entry failed on the existing
two-cycle comparison, and with the error limit raised the marker check failed as well
(``bus marker sampled at edge 21 not on wb_out within 3 cycles``).

Not checked
-----------

The hop is timed on the models only, not on the two routed databases placed side by side, so the
pins' actual spacing and any coupling between the instances are not seen. The hop wire is taken as
5 um at 0.19 fF/um. The TT corner is not timed. The hop paths start and end at port registers and do
not pass through a memory, so the figures do not rest on the typical-only memory views. The window
check is not part of the Makefile's own checks. The bench runs the RTL, not the netlist.
