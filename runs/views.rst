Hand-off views
==============

``make handoff`` builds the set that the chip team receives in ``build/handoff/ostuni_lr``, from the
final database of the finishing stage. It runs the ``views`` target (flow/views.tcl, one openroad run
a corner), copies the GDS and the views into the folder, writes a standalone SDC for each mode and
corner, and checks the SDC and the models against the database. The set described here was built
from the final database of run r11, copied into a build folder of its own, at commit c376ba0 with 4
threads (``make -o build/cts/6_final.gds handoff THREADS=4``, so that the copied database is not
rebuilt). The same target had built the set from r09 before, and its figures are given beside
r11's where they differ.

Standalone SDC
--------------

The project SDCs count the port budgets from the mean clock arrival at the registers, through
sign-off's own sdc.tcl, which a chip team does not have. flow/handoff_sdc.tcl reads each project SDC on
the final database as sign-off does (tree built, the mode named, so the functional SDC holds the
test controls by case analysis), and writes ``ostuni_lr_MODE_CORNER.sdc`` with each budget as a
plain number. OpenSTA counts a delay with a reference pin from the pin's late clock arrival for
``-max`` and its early one for ``-min``, so those arrivals are added to the input budgets and taken
from the output budgets. The mean moves by 74 ps from SS to FF, so each file serves its own corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival (ps)
     - Register nearest the mean
     - Late, early arrival (ps)
     - r09 mean (ps)
   * - SS
     - 274.010
     - ``u_window.lane_path[1].columns[348]$_DFFE_PP_``
     - 298.925, 249.094
     - 274.517
   * - TT
     - 224.176
     - ``u_feed.u_store.u_row_feed.stream_entry[7]$_DFFE_PP_``
     - 243.278, 205.073
     - 224.630
   * - FF
     - 200.130
     - ``u_writeback.queue[616]$_DFF_P_``
     - 217.745, 182.513
     - 200.580

Both modes give the same mean and register at each corner, and they are sign-off's own to within
rounding (its timing gives 274.010, 224.176 and 200.129 ps on r11, and 274.518, 224.630 and
200.579 ps on r09). The first build from r09 gave other figures in the shift mode (274.679 ps at
SS) and left 10 of the 16 scan chains untimed, because the kit's clock gates carry
``when : "(ENA) + (!ENA * SE)"`` on the clock arc and OpenSTA then passes no edge through a gate
with SE held at 1. Both scripts now read a run-time copy of the sequential views without that
condition, as sign-off does. A chip team that times the shift mode in OpenSTA with the kit's views
will meet the same trap.

scripts/handoff_sdc_check.tcl reads each standalone SDC on the database at its corner and requires
the port slacks of the project SDC within 0.01 ps:

::

   mode   corner  slacks compared  untimed in both  worst difference
   func   SS      1296             4                0.001 ps (lr_error setup)
   shift  SS      1296             4                0.001 ps (cdef_data[2] setup)
   func   TT      1296             4                0.001 ps (cdef_data[20] setup)
   shift  TT      1296             4                0.001 ps (cdef_data[1] setup)
   func   FF      1296             4                0.001 ps (wb_out[21] setup)
   shift  FF      1296             4                0.001 ps (cdef_data[0] setup)

The four untimed slacks are the hold checks of ``rst_n`` and ``wb_id``, which both SDCs cut.
tests/handoff/handoff_sdc.sh moves the SS budget of the CDEF inputs by 20 ps and sees the check fail
with 34 faults, one for each CDEF input, every one it lists a CDEF setup slack 20 ps apart.

Model agreement
---------------

scripts/view_check.tcl times the late and early Liberty models of each corner with the ports of the
database, both from the clock edge at the pin, without derates or uncertainty, and compares the
worst setup and hold slack of every port arc. The limit is 10 ps. Every corner passes, on r11 as
on r09, whose worst differences were within 0.01 ps of these. The differences at the SDC load are
at ``lr_error``, and are 0.5 ps or less with no outside load.

SS:

.. list-table::
   :header-rows: 1

   * - Load
     - Setup difference (ps)
     - Setup arcs
     - Hold difference (ps)
     - Hold arcs
   * - SDC load (4 fF)
     - 2.76 (``lr_error``)
     - 644
     - 2.79 (``lr_error``)
     - 646
   * - none
     - 0.01 (``wb_out[55]``)
     - 644
     - 0.46 (``cdef_ready``)
     - 646

TT:

.. list-table::
   :header-rows: 1

   * - Load
     - Setup difference (ps)
     - Setup arcs
     - Hold difference (ps)
     - Hold arcs
   * - SDC load (4 fF)
     - 2.75 (``lr_error``)
     - 644
     - 2.74 (``lr_error``)
     - 646
   * - none
     - 0.01 (``wb_in[2]``)
     - 644
     - 0.25 (``cdef_ready``)
     - 646

FF:

.. list-table::
   :header-rows: 1

   * - Load
     - Setup difference (ps)
     - Setup arcs
     - Hold difference (ps)
     - Hold arcs
   * - SDC load (4 fF)
     - 2.89 (``lr_error``)
     - 644
     - 2.90 (``lr_error``)
     - 646
   * - none
     - 0.01 (``wb_in[69]``)
     - 644
     - 0.12 (``cdef_ready``)
     - 646

The same ports are left out at every corner and both loads:

.. list-table::
   :header-rows: 1

   * - Port
     - Check
     - Reason
   * - ``rst_n``, ``wb_id[2:0]``
     - setup
     - bound by ``set_max_delay -ignore_clock_latency``, which a model arc from the clock pin cannot carry
   * - ``rst_n``, ``wb_id[2:0]``
     - hold
     - no path on either, since the SDC cuts the hold check
   * - ``scan_en``, ``test_mode``
     - setup
     - bound by the flow's ``set_max_delay 10000``, because the views are written with the test controls free

tests/handoff/view_check.sh slows the ``wb_out`` clock-to-output arcs of the late SS model by 20 ps
and sees the check fail with 576 faults (288 ports at two loads), each listed one a ``wb_out`` setup
arc.

Runtime
-------

Each openroad run read the final database with 4 threads, and none took more than 2.8 GB. Sign-off of
r11 ran on the machine at the same time, and the views took 17 to 27% longer than on r09 (341, 311
and 303 s).

.. list-table::
   :header-rows: 1

   * - Corner
     - Views (s)
     - SDC func (s)
     - SDC shift (s)
     - SDC check (s)
   * - SS
     - 432
     - 116
     - 118
     - 110
   * - TT
     - 385
     - 122
     - 110
     - 104
   * - FF
     - 353
     - 104
     - 93
     - 101

The view check takes 2 s a corner and the two seen-fail tests about a minute together. The complete
target took 2,220 s.

Not checked
-----------

Every Liberty arc through a memory macro rests on the typical-only macro views and is an estimate at
SS and FF. The three SPEF files are one extraction, since the kit has one set of rules, and differ
only in their dates. The netlist has no supply pins and none of the tap, filler and decap cells, so
it serves simulation and the chip's timing, while LVS needs a netlist with supplies, which the set
does not hold. The standalone SDC was read in OpenSTA only. The abstract, the GDS and the pin order
are copied without a check of their own here, and the abutment check of ``own-checks`` was not run
on this set. The abstract and the pin order of r11 are byte for byte those of r09.
