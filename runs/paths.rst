Worst paths by class
====================

The signed-off layouts of runs r09 and r11 (a clean run of the whole flow on the same frozen RTL)
were timed again the way sign-off times them, and the worst path to each endpoint was sorted into a
class by where it starts and ends. The setup margin at SS (+1.3 ps on r09, +1.8 ps on r11) and the
hold margin at FF (+4.1 and +4.7 ps) are both set by a handful of mechanisms, and this record names
them, so that you can judge where the next picoseconds come from. The two runs give the same classes
in nearly the same order, so the paths are described once, from r09, and r11 is named where it
differs.

How the paths were read
-----------------------

``scripts/path_classes.tcl`` reads a run folder's flat layout
(``signoff/ostuni_lr/layout/final.odb``, the sign-off's export of ``cts/6_final.odb``) and the
sign-off's own extracted parasitics for the corner (``signoff/ostuni_lr/parasitics/SS.spef`` or
``FF.spef``). It reads the kit's NLDM views of the corner, the sign-off's copy of the SEQ libraries,
and the typical-only macro views. The mode's SDC (``constraints/ostuni_lr_func.sdc`` or
``ostuni_lr_shift.sdc``) is read from the project's root with ``SIGNOFF_MODE``, ``SIGNOFF_CORNER``
and ``SIGNOFF_ROLE`` set, clocks are propagated, the analysis is on-chip variation, and the
parasitics are read again after the SDC, as sign-off does. Each session holds one corner and one
mode. It stops with an error when the constraints as read differ from the sign-off's
``effective.sdc`` for the same mode and corner, or when its worst setup or hold slack differs from
the figure in the run's ``report.json``. Run it once for each pair:

::

   for pair in "func SS" "func FF" "shift FF" "shift SS"; do
     set -- $pair
     PATHS_RUN=/var/cache/ostuni_r09 PATHS_MODE=$1 PATHS_CORNER=$2 \
       openroad -no_splash -threads 4 -exit scripts/path_classes.tcl
   done

A session takes about 2 minutes and 2.5 GB with 4 threads. It writes into
``build/paths/<run>/<mode>_<corner>/``, where the run is named by its folder: the 200 worst
endpoints of each check (``setup.tsv``, ``hold.tsv``, one path an endpoint), a row for each class
(``*_classes.tsv``), the full report of each class's worst path (``setup_<class>.rpt``), the paths
that the macro outputs launch (``*_from_macros.tsv``), and the constraints as read
(``effective.sdc``). Set ``PATHS_COUNT`` for a longer list and ``PATHS_OUT`` for another folder.

On both runs all eight worst slacks (setup and hold, both modes, SS and FF) equal the sign-off's,
and the constraints as read equal the sign-off's ``effective.sdc`` in all four sessions. On r11 the
SS file lists the two macro derates in the other order, so the lines are compared sorted. A copy of
the run whose ``report.json`` was edited to +2.3 ps setup at SS stopped with ``MISMATCH``, and so
did one whose ``effective.sdc`` had a hold uncertainty of 9 ps.

A path falls into the first class that fits:

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
   * - scan
     - ending at the scan input (SI) of a scan flop
   * - port
     - starting at an input port or ending at an output port
   * - window read-modify-write
     - ending at a window macro (``fakeregfile_128x64``): read address and enable at issue, write
       address, enable and data two steps later
   * - stripe write
     - ending at a stripe macro (``fakeram_256x128``)
   * - SRAM read, stripe or window
     - ending at a register that a macro output reaches, with the endpoint's own worst path, which
       can start at the word select rather than at the macro
   * - self-guided gain
     - starting or ending in ``lr_sgr_box``, ``lr_sgr_gain`` or ``lr_sgr_table`` (box sums,
       reciprocal table, gain multiplies)
   * - any other
     - named by the RTL module that holds the endpoint

Setup at SS, func
-----------------

The 200 worst endpoints lie between +1.3 and +59.9 ps on r09, and between +1.8 and +60.1 ps on r11.
The counts give the endpoints among the 200 worst, r09 first. Depth counts the cells between the
launching and the capturing register, buffers included. Skew is the capture clock arrival less the
launch arrival, so a negative skew takes from the setup margin.

.. list-table::
   :header-rows: 1

   * - Class
     - r09 (ps)
     - r11 (ps)
     - In top 200
     - Depth
     - Limited by
     - Next step
   * - self-guided gain
     - +1.3
     - +1.8
     - 38, 37
     - 17 (3 buffers)
     - clock skew (-66.6 ps) from the step gate's branch to the lane's gain gate branch, and a stage
       decode buffered to 24, 54 and 24 loads (427 ps from the register's output)
     - clone the stage decode for each lane, or let the lane gate branch run later (its hold
       margin at FF is 10.7 ps)
   * - lr_sgr_column (column sums of squares ahead of the box sums)
     - +27.6
     - +26.4
     - 104, 107
     - 21 (5 buffers); on r11 25 (7)
     - the same skew (-78.0 ps) and a stage decode buffered to 12 loads
     - as for the self-guided gain
   * - lr_input
     - +29.3
     - +32.6
     - 18, 17
     - 17 (5 buffers)
     - clock skew (-99.2 ps): launched on the leaf ``clkbuf_leaf_18_clock_tap_ne_net``, which takes
       92.6 ps where its neighbours take 35 to 45 ps, and captured on a stream port tap set ahead
       of the mean
     - place that leaf's parent nearer its loads (see below)
   * - port
     - +41.0
     - +41.8
     - 38, 38
     - 13 (6 buffers)
     - the 500 ps input budget, and three hold buffers on ``cdef_data[23]`` (63 ps)
     - none needed; every hold buffer added for the port hold costs about 21 ps here
   * - lr_wiener_v
     - +44.3
     - +51.2
     - 1, 1
     - 17 (2 buffers)
     - a stage register buffered to 10 and 68 loads, and skew (-73.5 ps), as above
     - as for the self-guided gain
   * - lr_clock_gate
     - +59.9
     - +60.4
     - 1, 0
     - 9 (3 buffers)
     - the lane gate's own clock is early (114.5 ps against a launch at 301.1 ps), and the enable
       passes nets of 25 and 33 loads
     - buffer the two enable nets, or place the gate's clock later in the tree
   * - SRAM read, stripe
     - +88.1 (from the macro +152.7, estimate)
     - +88.0 (from the macro +161.7, estimate)
     - 0, 0
     - 12; from the macro 11
     - the word select (``read_pointer`` fanning out to 38, 42 and 85 loads; on r11 the registered
       macro select ``return_macro_2``), not the macro; the macro path has 239.8 ps of access time
       (typical view, derated +10%)
     - none needed
   * - window read-modify-write
     - +148.4 (estimate)
     - +149.4 (estimate)
     - 0, 0
     - 11 (4 buffers)
     - the write enable from ``issue_set``, with the macro's 50 ps setup from the typical view
     - none needed
   * - SRAM read, window
     - +397.4 (from the macro +559.6, estimate)
     - +423.1 (from the macro +560.7, estimate)
     - 0, 0
     - 7; from the macro 1
     - access time 239.8 ps, then one cell to ``capture``
     - none needed
   * - scan
     - +315.6
     - +314.5
     - 0, 0
     - 9 (9 buffers)
     - the 400 ps budget of ``scan_in``; the chains are not shifted in this mode
     - none needed
   * - stripe write
     - +489.5 (estimate)
     - +488.6 (estimate)
     - 0, 0
     - 8 (8 buffers)
     - macro setup of 50 ps (typical view)
     - none needed

The other classes start at +73.5 ps on r09 (+76.6 ps on r11): ``lr_window`` +73.5 (+76.6),
``lr_row_feed`` +98.0 (+90.3), ``lr_pass_cursor`` +104.6 (+106.2), ``lr_line_writer`` +114.2
(+119.1), ``lr_sgr_filter`` +119.8 (+118.4), ``lr_blend`` +122.7 (+122.4), ``lr_sequencer`` +131.8
(+131.0), ``lr_stripe_store`` +146.6 (+141.6), ``lr_writeback`` +160.9 (+154.8), ``lr_wiener_h``
+165.0 (+165.6), ``lr_sgr_params`` +610.9 (+608.4) and ``lr_reset_sync`` +866.0 (+865.5).

Three of the six classes in the top 200 share one shape. A window pipeline register (``stage``) fans
out through placement buffers to 24 to 68 loads, which takes 130 to 430 ps of the path, before the
arithmetic (box sums, squares, the vertical Wiener fold). The register is clocked through the step
gate, and the result is captured through the lane's own gate, 65 to 80 ps earlier. The worst setup
path:

::

   0.3066 ^ u_window.stage[181]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.4077 v u_window.stage[181]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.5344 v _121462_/Y (NOR2x2_ASAP7_75t_SL)        fanout 19
   0.6319 v place11800/Y (BUFx2_ASAP7_75t_SL)        fanout 24
   0.7090 v place11798/Y (BUFx5_ASAP7_75t_L)         fanout 54
   0.8346 v place11797/Y (BUFx3_ASAP7_75t_SL)        fanout 24
   1.2070 ^ u_window.lane_path[0].u_box.b9[12]$_DFF_P_/D, after 12 adder cells
   1.2400 ^ u_window.lane_path[0].u_box.b9[12]$_DFF_P_/CLK, via u_window.lane_gate[0].u_sgr_gate
   -0.0300 clock uncertainty, +0.0204 clock reconvergence pessimism, -0.0222 setup
   0.0013 slack (MET)

The stream input control (``lr_input``):

::

   0.3410 ^ clkbuf_leaf_18_clock_tap_ne_net/Y (BUFx16f_ASAP7_75t_SL), stage delay 0.0926
   0.3456 ^ u_feed.u_input.state[2]$_DFF_P_/CLK
   1.1494 ^ u_feed.u_input.head_beat[10]$_DFF_P_/D, after 17 cells
   1.2463 ^ u_feed.u_input.head_beat[10]$_DFF_P_/CLK, via clock_port_n_1
   0.0293 slack (MET)

The slow leaf stands 49 um west of its parent, ``clkbuf_3_5__f_clock_tap_ne_net`` at (142.5, 229.8)
um, which sits east of all eleven of its own loads (x from 88.1 to 139.6 um). The leaf and its 40
sinks lie at x from 88 to 97 um, so the wire between parent and leaf adds about 50 ps to the leaf's
stage. A parent near the middle of its loads, or a repeater for the west leaves, would take most of
that away, and it would also help hold in ``lr_stripe_store`` and ``lr_pass_cursor`` at FF. The r11
tree places the two buffers at exactly the same points, and the leaf's stage is again 92.4 ps at SS.

The stream input, timed from the mean clock arrival (here ``job_entry[168]``):

::

   0.2984 ^ u_feed.u_store.job_entry[168]$_DFFE_PP_/CLK (reference)
   0.7984 v input external delay (0.5000)
   0.8637 v hold18385/Y, after three hold buffers
   1.1568 v u_feed.u_input.band_end[11]$_DFFE_PP_/D, after 13 cells
   1.2474 ^ u_feed.u_input.band_end[11]$_DFFE_PP_/CLK, via clock_port_n
   0.0410 slack (MET)

The stripe read, from the macro and through the word select:

::

   0.2702 ^ u_feed.u_store.u_stripe0.u_macro/clk (fakeram_256x128)
   0.5100 v u_feed.u_store.u_stripe0.u_macro/rd_out[3] (fakeram_256x128)
   1.0618 v u_feed.u_store.word_0[3]$_DFFE_PP_/D, after 11 cells
   0.1527 slack (MET)

Hold at FF, func and shift
--------------------------

On each run the two modes give the same hold paths and the same slacks to 0.1 ps. The sign-off's
copy of the SEQ libraries checks hold at both the data and the scan input of a scan flop in either
mode, and the case analysis on ``scan_en`` and ``test_mode`` changes none of these paths. The 200
worst endpoints lie between +4.1 and +13.2 ps on r09, and between +4.7 and +12.8 ps on r11. Skew is
again the capture arrival less the launch arrival, so here a positive skew takes from the margin.
Hold uncertainty is 8 ps on every path.

.. list-table::
   :header-rows: 1

   * - Class
     - r09 (ps)
     - r11 (ps)
     - In top 200
     - Depth
     - Limited by
     - Next step
   * - scan
     - +4.1
     - +4.7
     - 114, 109
     - 1 (1 hold buffer); on r11 0
     - clock skew (+57.9 ps) where a chain passes from the west port tap (``u_writeback``, 179.9
       ps) to the step gate's branch (``u_window``, 237.8 ps); on r11 this stitch has +4.8 ps, and
       the worst is a bare flop-to-flop stitch on one leaf, with 11.6 ps of wire to the capturing
       flop
     - reorder the chains after the clock tree so that neighbours share a branch, or add one hold
       buffer (about 20 ps at FF) on each of the 114 stitches
   * - window read-modify-write
     - +5.6 (estimate)
     - +5.4 (estimate)
     - 14, 15
     - 4 (2 buffers)
     - the macro's 50 ps hold time from the typical view, and the macro clock's delay chain (220.0
       ps against a launch at 183.9 ps) on the read address
     - get an FF view of the window macro before adding hold buffers on the read address
   * - lr_stripe_store
     - +6.3
     - +6.2
     - 26, 25
     - 3 (1 buffer)
     - capture on the slow leaf ``clkbuf_leaf_18_clock_tap_ne_net`` (263.2 ps, its stage 79.7 ps
       at FF)
     - the same leaf fix as for ``lr_input`` at SS
   * - port
     - +6.4
     - +6.9
     - 29, 29
     - 5 (2 buffers)
     - capture on the north stream port tap 34 ps after the input's reference register, with the
       input delay at 0
     - one more hold buffer on the stream inputs costs about 21 ps of the 41 ps of setup
   * - lr_pass_cursor
     - +9.1
     - +8.2
     - 2, 2
     - 6 (5 hold buffers)
     - capture on the same slow leaf (265.8 ps)
     - the leaf fix
   * - stripe write
     - +9.5 (estimate)
     - +9.1 (estimate)
     - 1, 2
     - 3 (3 buffers)
     - the macro's 50 ps hold time from the typical view
     - as for the window macro
   * - self-guided gain
     - +10.7
     - +9.8
     - 8, 13
     - 2 (1 hold buffer)
     - skew of 61.0 ps inside one lane gate's branch, with a leaf stage of 67 ps at capture
     - none needed; note it before delaying the lane gate branch for setup
   * - SRAM read, window
     - +14.5 (from the macro +149.7, estimate)
     - +14.4 (from the macro +150.6, estimate)
     - 0, 0
     - 4; from the macro 1
     - from the macro: an access time of 196.2 ps (typical view, derated -10%)
     - none needed
   * - SRAM read, stripe
     - +24.4 (from the macro +173.4, estimate)
     - +26.1 (from the macro +174.3, estimate)
     - 0, 0
     - 1; from the macro 2
     - from the macro: access time as above
     - none needed

On r09 the other classes in the top 200 are ``lr_line_writer`` +12.6 (2 endpoints), ``lr_window``
+12.8 (3) and ``lr_blend`` +13.1 (1), each one to three cells behind a clock skew of 34 to 59 ps.
Outside it lie ``lr_sgr_column`` +13.5, ``lr_wiener_h`` and ``lr_wiener_v`` +13.6, ``lr_writeback``
+13.7, ``lr_input`` +14.3, ``lr_row_feed`` +14.7, ``lr_sgr_filter`` +18.1, ``lr_sequencer`` +18.9,
``lr_reset_sync`` +20.3, ``lr_sgr_params`` +44.2 and ``lr_clock_gate`` +111.5. On r11 the top 200
also holds ``lr_line_writer`` +11.2 (1), ``lr_input`` +11.4 (1, and +11.5 in shift mode),
``lr_window`` +11.8 (2) and ``lr_blend`` +12.2 (1), and the rest lie from +12.8 (``lr_wiener_v``) to
+110.9 ps (``lr_clock_gate``).

The worst hold path, a scan stitch:

::

   0.1799 ^ u_writeback.west_port[287]$_DFF_P_/CLK, via clock_port_w
   0.2270 v u_writeback.west_port[287]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.2504 v hold18759/Y (BUFx2_ASAP7_75t_L)
   0.2512 v u_window.west_source[249]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
   0.2378 ^ u_window.west_source[249]$_DFFE_PP_/CLK, via u_window.u_step_gate.u_icg
   +0.0080 clock uncertainty, -0.0059 clock reconvergence pessimism, +0.0073 hold
   0.0041 slack (MET)

The worst hold path on r11, where launch and capture share the leaf
``clkbuf_leaf_34_clock_tap_ne_net``:

::

   0.1790 ^ u_feed.u_store.u_line_writer.queue_data[288]$_DFF_P_/CLK
   0.2096 v u_feed.u_store.u_line_writer.queue_data[288]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.2098 v u_feed.u_store.u_line_writer.queue_data[287]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
   0.2202 ^ u_feed.u_store.u_line_writer.queue_data[287]$_DFF_P_/CLK, 0.0116 of wire from the leaf
   +0.0080 clock uncertainty, -0.0309 clock reconvergence pessimism, +0.0078 hold
   0.0047 slack (MET)

The same stitch has +10.2 ps on r09, so the worst scan stitch changes between two runs of the same
flow by a few picoseconds. Scan stitches below +10 ps number 10 on r09 and 22 on r11. A hold buffer
on each of them would take the scan class out of the worst hold, and it costs little, because the
scan class has +314 ps of setup even in the functional mode.

The stream input at FF:

::

   0.1830 ^ u_writeback.queue[259]$_DFF_P_/CLK (reference)
   0.1838 v cdef_data[14] (in), input delay 0
   0.2364 v u_feed.u_input.port_size_q$_DFF_P_/D, after 5 cells
   0.2172 ^ u_feed.u_input.port_size_q$_DFF_P_/CLK, via clock_port_n
   0.0064 slack (MET)

The window read address:

::

   0.1839 ^ u_window.stage[410]$_DFF_P_/CLK
   0.2776 v u_window.u_window3.u_macro/raddr_in[3] (fakeregfile_128x64), after 4 cells
   0.2200 ^ u_window.u_window3.u_macro/rclk, via clock_memory and 5 delay buffers
   +0.0080 clock uncertainty, -0.0059 clock reconvergence pessimism, +0.0500 hold (typical view)
   0.0056 slack (MET)

Estimates from the memory views
-------------------------------

The two macros have only a typical Liberty view, which the SDC derates by +10% late and -10% early
at every corner. Every slack above on a path that starts or ends at a macro is therefore an
estimate, and so in practice is every slack at SS or FF that touches one: the SRAM read classes (the
access time of 218 ps becomes 239.8 ps at SS and 196.2 ps at FF), the window read-modify-write and
the stripe write (a setup and hold time of 50 ps at every corner, not derated). The worst window
read-modify-write hold is +5.6 ps on r09 and +5.4 ps on r11, 1.5 and 0.7 ps from the design's worst
hold, so a real FF view of the window macro could move the worst hold to the window address bus. The
other classes neither start nor end at a macro.

Not read
--------

Setup was read at SS only, and hold at FF only. The files for setup at FF, hold at SS and shift mode
at SS were written, but not classified here (the worst setup in shift mode at SS is +401.3 ps on r09
and +397.8 ps on r11, on the ``wb_id`` strap). TT was not run. Recovery, removal, pulse width and
the electrical checks were not read. The classes on r11 were compared with r09 by their worst slack
and count, and only the worst scan stitch, the clock placement of the slow leaf and the paths quoted
for r11 were read again on its reports. The slow leaf's wire delay of about 50 ps is inferred from
the positions and the stage delays, not read from the parasitics. No figure here comes from a macro
view other than the typical one.
