r10: rerouting repair of the ECO stage, trial on the r09 routes
================================================================

Run r10 is a trial of the ECO stage's second path, the repair with new cells and rerouting, which had
never completed. It ran the stage of commit 1210912 on a copy of the r09 routed database and its
extraction, 4 threads, with a trial copy of the functional SDC. Attempts 7 and 8 ran the stage of
commit 1caaa3f, which takes the guides off every net that keeps its wires before detailed routing.
Attempts 10 to 13 ran the detailed route alone, at 8 threads, from the database that the stage wrote
right before it (the repaired and legalized design with its incremental global routes): attempt 10
with a scratch script, attempts 11 to 13 with the stage's own route step (``flow/eco_route.sh`` and
``flow/eco_route.tcl``) of commits e1887c3, b5c0ef6 and f79bce6. Nothing of the trial is part of a
release.

The trial's SDC differed from the specified one in two lines only, to make real misses on a design
that meets timing: the setup uncertainty was 60 ps instead of 30, and the hold uncertainty 20 ps
instead of 8. Every figure below is timed against that trial SDC, not against the specified one.

::

   routed, trial SDC    setup -28.7 ps at SS, hold -7.9 ps at FF (TNS -206.6 ps, 112 endpoints)
   SLVT swaps           63 cells in one round, setup +2.3 ps
   repair_timing        setup: 2 buffers, 3 cells to SLVT, setup +5.2 ps; hold: RSZ-0032
                        "Inserted 599 hold buffers", hold +5.0 ps; both on estimates for the
                        changed nets
   new cells            3,032 buffers (3,031 BUFx2, one BUFx6f) and 3 cells to SLVT
   legalization         3,035 cells legalized, moved at most 19.2 um, no failure
   reroute              6,055 nets routed again; incremental global route congested (GRT-0115)
   detailed route       pin access 11 to 13 min, 1,240,282 guides read (every net), track
                        assignment of 966,000 wires; first pass at 20% with 0 violations
   guides cleared       135,875 nets keep their wires and lose their guides; 39,588 guides of the
                        6,055 rerouted nets read, track assignment of 33,315 wires
   attempts 5 to 9      killed for memory four times in the router's first pass, twice with every
                        guide (27.1 and 37.9 GB) and twice with the guides cleared (22.7 and
                        25.9 GB); alone on the machine, 39.2 GB at most, 2,032 violations at
                        60% of the first pass, then DRT-1231 at 70%; no 5_3_eco.odb written
   attempts 10 and 11   the nets of the stopping pins opened, then every net on a pin in Metal1
                        pieces (678 nets): both stopped in the third pass on DRT-1231, on the
                        scan-enable and then the scan-input pins of SDFHx1 registers
   attempt 12           every non-clock net on a pin with Metal2 shapes routed again (28,090 nets,
                        34,145 in all): the route completes, 31 passes in 1 h 52 min, 42.8 GB peak;
                        186 markers, 173 of them between nets that kept their wires; extracted
                        setup +5.3 ps, hold -36.7 ps on 16 endpoints (scan inputs)
   attempt 13           every net routed again from its guides (ECO_ROUTE_ALL=1): the route
                        completes with no marker, 7 passes in 1 h 4 min, 42.2 GB peak; extracted
                        setup +3.2 ps, hold -4.5 ps on 17 endpoints, 36 slew misses (329.1 ps
                        against 320 ps at worst)

Cause of RSZ-0074
-----------------

``repair_timing`` switches the parasitics source to detailed routing on a routed design, and then
builds every net that it tries to buffer from that net's global route. On a database read from disk
the global router holds no routes: ``global_route -start_incremental`` only sets up its grid and
netlist when the design has wires, and leaves the stored guides unread. For the net it asks about,
the router then hands back the segments of an empty route, so the resizer finds only the load in the
driver's own gcell:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_121461_/Y' and net '_058879_'
   at grid (81225, 59565): found route to 1 pins, expected 13

The guides are in the database (39 on that net). ``grt::have_routes`` reads them into the router, and
the stage now calls it right after ``-start_incremental``, so the router's usage and its routes come
from the same guides. It stops with an error if any net has none.

Attempts
--------

The first attempts stopped before detailed routing, and were run that way on purpose, ahead of the
detailed-routing window of another run:

::

   1  full global_route before -start_incremental, hold margin 15 ps
      hold repair still running after 6 minutes on 15,184 endpoints under the margin; stopped
   2  as 1, hold margin 5 ps, setup uncertainty raised from 45 to 60 ps to leave setup work
      after the swaps
      [ERROR RSZ-0074] on the same net: a fresh global route does not give the resizer a route
   3  -start_incremental, then grt::have_routes
      setup repair passes (2 buffers, 3 cells to SLVT), hold repair passes, legalization passes
      [ERROR GRT-0116] Global routing finished with congestion  (at -end_incremental)
   4  as 3, -end_incremental -allow_congestion
      reaches detailed routing: 313 s, 4.2 GB
   5  the whole stage
      killed for memory (exit 137) at 10% of the router's first pass, 1,470 s in, at a peak of
      27.1 GB, while the sign-off of another run took the rest of the machine
   6  the whole stage again, started with 36 GB free
      killed for memory (exit 137) at 20% of the router's first pass, 1,388 s in, at a peak of
      37.9 GB
   7  detailed routing only, from a database written by the stage right before detailed_route,
      with the guides taken off every net outside the 6,055 rerouted ones
      pin access 10:23, 33,315 wires assigned, 0 violations at 10% of the first pass (14.9 GB);
      ended on purpose at 22.7 GB, 883 s in, to leave room for a sign-off run
   8  the whole stage of commit 1caaa3f, started with 44 GB free
      same figures up to the route; 0 violations at 10% of the first pass (17.7 GB, 1:55 into
      it); killed for memory (exit 137) at 25.9 GB, 1,148 s in, when a sign-off run started
      beside it
   9  as 7, started with 44 GB free and the machine to itself
      pin access 9:53; first pass: 0 violations at 20% (31.1 GB), 1,217 at 30% (37.2 GB),
      2,032 at 60% (37.6 GB), then at 70% (17:29 into the pass, 1,767 s in all, peak 39.2 GB):
      [ERROR DRT-1231] Pin u_feed.u_input.entry\[44\]$_DFFE_PP_/SE does not have access point

The incremental route counts the stored guides as the usage of every untouched net, which puts some
gcells over capacity. It is allowed to finish congested, and the detailed router is left to find
the real tracks.

Why the full global route of attempt 2 left the nets without routes was not traced.

Two other faults were found before the trial. The unlock after legalization set every LOCKED cell
to PLACED, and the r09 database holds 5,191 tap cells and the ten macros locked, so the stage would
have freed them; it now frees only the cells it locked. The step that buffers hold endpoints left by
``repair_timing`` (RSZ-0064) read path ends after a slack query, which crashed the tool (signal 11 in
``Properties::getProperty``); it now collects the endpoint pins first. On a probe without
``repair_timing`` it took 111 and then 4 buffers, from -7.9 to -0.8 ps. In the trial,
``repair_timing`` left no endpoint, so this step added nothing.

Results
-------

The figures before detailed routing are the stage's own lines, the same in attempts 4 to 6:

.. list-table::
   :header-rows: 1

   * - Figure (trial SDC)
     - Routed (r09 routes)
     - After the swaps
     - After the repair (estimated on changed nets)
   * - Setup WNS at SS
     - -28.7 ps
     - +2.3 ps
     - +5.2 ps
   * - Setup TNS at SS
     - not printed
     - 0
     - 0
   * - Hold WNS at FF
     - -7.9 ps
     - -7.9 ps
     - +5.0 ps
   * - Hold TNS at FF
     - -206.6 ps
     - -206.6 ps
     - 0
   * - Failing hold endpoints at FF
     - 112
     - 112
     - 0

The hold repair's own count (599) and the new cells in the database (3,032 buffers, two of them from
the setup repair) disagree, and the difference was not traced. The new buffers add 0.8% of area by
the tool's count.

Detailed routing of the ECO
---------------------------

With every guide in place, the router takes up every net of the design. It read 1,240,282 guides
(the full r09 route read 1,198,421) and assigned tracks to about 966,000 wires, on top of the wires
already there. The incremental global route writes guides for all nets when it ends, and the
detailed router assigns tracks to every net that has guides. The stage now clears the guides of
every net that keeps its wires, right after the incremental global route:

::

   [INFO DRT-0157] Number of guides:     39588
   [INFO DRT-0184] Done with 18379 vertical wires in 7 frboxes and 12924 horizontal wires in 10 frboxes.
   [INFO DRT-0267] cpu time = 00:00:25, elapsed time = 00:00:08, memory = 3120.04 (MB), peak = 3626.06 (MB)

This version of the router accepts a net with wires and no guides. Pin access and track assignment
passed, and the first pass found no violation up to 10%. The router marks a net whose wires are in
the database as routed, and its first three passes leave such nets alone, so that only the nets
without wires are routed from their guides. This was read in the router's source
(``FlexDR::main`` and ``FlexDRWorker::initNets_initDR``), not seen in a finished route.

The memory did not fall with the guides. The first pass climbed about as fast as in a full route:

.. list-table::
   :header-rows: 1

   * - Route
     - Threads
     - Guides
     - Memory at 10% of the first pass
     - Memory at 20%
   * - r09, full route
     - 8
     - 1,198,421
     - 13.1 GB
     - 25.3 GB
   * - r10 attempt 6, every guide
     - 4
     - 1,240,282
     - 18.2 GB
     - 34.3 GB
   * - r10 attempt 7, guides cleared
     - 4
     - 39,588
     - 14.9 GB
     - not reached (22.7 GB at about 15%)
   * - r10 attempt 8, guides cleared
     - 4
     - 39,588
     - 17.7 GB
     - not reached (25.9 GB at about 13%)
   * - r10 attempt 9, guides cleared
     - 4
     - 39,588
     - 14.9 GB
     - 31.1 GB

The router's first pass sets up every worker (a tile of 7 by 7 gcells, on a grid of 310 by 464)
with all the wires in it, whether or not a net in the tile needs routing. Only from the second
pass on does a worker without markers skip its work. So the first pass costs about as much memory
as a full route, which peaked at 38.5 GB in its first pass in r09. Fewer threads do not help: the
ECO at 4 threads stood higher at 10% than the full r09 route at 8. No option of ``detailed_route``
in this version skips the first pass or limits it to a region. ``-no_pin_access`` would save the
10 to 11 minutes of pin access, but the new buffers have no stored access points, so it was not
tried.

The stage therefore needs about 40 GB in its detailed route, the whole machine. Attempts 5 to 8
shared the machine with a sign-off run. Attempt 9, alone on it, levelled off at about 38 GB in the
first pass, peaked at 39.2 GB and stopped at 70% of that pass on DRT-1231 (below). A way that was
not tried is the one that the sign-off tool's closing notes give for holding other wires: make
each untouched net special, with its shapes as special wires, so that the router treats them as
fixed shapes.

Attempts 10 to 13: what stops the route and what completes it
---------------------------------------------------------------

Attempt 10 took attempt 9 again with the net of the pin that had stopped it (``net13793``, a
scan-enable net with 106 guides) opened: its wires taken out, its guides kept. With 8 threads, pin
access took 6:39, and the first pass completed for the first time, in 16:52 at 39.3 GB, with 2,878
violations. The second pass left 408. The third stopped on two more pins, reported by two threads:

::

   [ERROR DRT-1231] Pin u_window.west_source\[443\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_window.column_history\[457\]$_DFFE_PP_/SE does not have access point

The cause was read in the router's source (``FlexDRWorker::initNets_searchRepair_pin2epMap`` and
``initNet_term_helper``) and on the database. For a net that has wires, the router takes a pin into
a tile when a wire end or a via of the net in that tile lies on one of the pin's shapes, and stops
when none of the pin's access points lies in the tile. The scan-enable pin of SDFHx1 is two Metal1
legs 1 um apart joined by a Metal2 bar, with its access point on one leg; on each stopping pin a
Metal2 wire of the kept routes ends on the bar a few nanometres beside the access point, so a tile
edge can fall between the two. A net routed afresh connects at access points only, which is why a
full route never met this.

Attempt 11, the stage's route step of e1887c3, opened every non-clock net on a pin whose Metal1
shapes fall apart in pieces: 678 nets, 6,733 to route in all. Pin access took 5:40, the first pass
18:37 (9,873 violations), the second left 953, and the third stopped on the scan inputs of two
SDFHx1 registers. That pin's Metal1 is one piece, but it has a Metal2 shape, and the kept Metal2
wire ends on it about 90 nm from its access point:

::

   [ERROR DRT-1231] Pin u_window.west_column\[1\].u_column.sum3_s1\[0\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_window.u_params0.scale1\[11\]$_DFF_P_/SI does not have access point

The stage's script had added only the first of the two pins and started a second attempt, which
was stopped by hand; the script now adds every pin that an attempt reports.

Attempt 12, the route step of b5c0ef6, opened every non-clock net on a pin with shapes above
Metal1: 42,624 such pins of ten kinds (SDFHx1 D, SI and SE, DFFASRHQNx1 RESETN and SETN, NAND3x2 A,
and the A and B pins of XOR2x1 and XNOR2x1) on 28,090 nets, so 34,145 nets were routed and 107,785
kept their wires. The route ran to its end for the first time:

::

   pin access         6:23
   pass 0             22:45, 28,348 violations, 39.8 GB
   passes 1 to 4      1,257, 828, 191, 154
   passes 5 to 16     between 154 and 149
   passes 17 to 30    between 390 and 164, ending at 186
   detailed route     1 h 52 min, 41.8 GB peak (the whole step 2 h 2 min, 42.8 GB)
   antennas           0 net and 0 pin violations
   extracted          setup +5.3 ps at SS (0 endpoints); hold -36.7 ps at FF, TNS -144.7 ps,
                      16 endpoints; no slew, capacitance or fanout violation

The 186 markers were sorted by the nets they name (a scratch count on the written database, not
committed):

::

   126  end-of-line keep-out, M2     kept + kept
    12  short, M2                    kept + kept
     7  short, M2                    kept + rerouted
     6  metal spacing, M3            kept + VSS
     6  metal spacing, M2            kept + kept
     5  short, M3                    kept + kept
     5  end-of-line spacing, M2      kept + kept
    19  others, M1 to M5, V3         kept, opened, VSS or a cell

173 of the 186 name only nets that kept their wires, which had no marker in the r09 route. One
reading is that the router reroutes nets with wires too in a tile with markers, and a kept net has
no guides left to be routed back by; this was not traced. Of the 16 failing hold endpoints, 13 are
SDFHx1 scan inputs, one a data input and two the write data of a window macro (-1.5 and -0.7 ps, an
estimate on the typical-only macro view). The scan-input nets were opened and routed again after the
repair had timed them on their old wires. The worst path runs from ``u_writeback.west_port[287]`` through a hold buffer into
``u_window.west_source[249]/SI``, with 57.7 ps more clock delay at the capture register than at the
launch; how much its new wire changed against the old one was not measured.

Attempt 13, the route step of f79bce6 with ``ECO_ROUTE_ALL=1``, takes the wires off every net and
routes the whole design again from the incremental global routes, the way the sign-off tool's
closing notes give for an ECO whose kept wires stop the router. 141,930 nets were routed from
1,240,282 guides. It completed with no marker:

::

   pin access         5:10
   passes 0 to 6      30,764, 3,771, 2,498, 84, 7, 7, 0 violations (r11's full route: 30,838,
                      3,835, 2,591, 91, 21, 12, 12, 0)
   detailed route     1 h 4 min, 41.2 GB peak (the whole step 1 h 12 min, 42.2 GB)
   antennas           0 net and 0 pin violations
   extracted          setup +3.2 ps at SS (0 endpoints); hold -4.5 ps at FF, TNS -38.4 ps,
                      17 endpoints; 36 max-slew misses, the worst 329.1 ps against 320 ps, and no
                      capacitance or fanout miss

Hold was +5.0 ps after the repair, estimated with the old wires of the unchanged nets. With every
net routed again, 15 of the 17 failing endpoints are SDFHx1 scan inputs (the worst again
``u_window.west_source[249]/SI``, -4.5 ps), and two are write-data pins of a window macro (-2.1 and
-1.9 ps, estimates). The slew
misses lie on pins of one group of cells (``_2214xx_`` and ``place12281``), which were not traced to
their net.

A second round of the repair ran on attempt 13's database and extraction, up to the detailed route
(the stage of ca8d14b, 4 threads, 187 s, 4.3 GB): it resized 3 cells for setup and inserted 88 hold
buffers (RSZ-0032), and estimated setup +6.2 ps and hold +5.0 ps on the changed nets, with 307
changed cells and 614 nets to route. Its detailed route, about 75 minutes with every net, was not
run, so whether the second round closes is not known. The stage does not repair slew, so the 36
slew misses would stay.

The stage now routes every net by default, since that is the way that ended with no marker, and
``ECO_ROUTE_ALL=0`` keeps the route around the kept wires.

Not checked
-----------

Sign-off's own timing, routing, DRC and LVS checks were not run on the trial's results: the trial SDC
differs from the specified one, and no finish stage was run on them. A second round of the repair
on the rerouted database ran up to its detailed route only, so the stage has not shown that it
closes the misses that a reroute leaves. Why the route around the kept wires leaves markers between kept nets (attempt 12)
was not traced. The extraction after attempt 13 changes every net, so its slacks are not those of
r09 plus the repair alone. The leftover-hold step is checked only on the probe, since
``repair_timing`` left no endpoint in the trial. The stage's branch for a design that meets both
setup and hold was run again on r11's routed database at commit e1887c3 and wrote a database byte
for byte equal to r11's.
