r10: rerouting repair of the ECO stage, trial on the r09 routes
================================================================

Run r10 is a trial of the ECO stage's second path, the repair with new cells and rerouting, which had
never completed. It ran the stage of commit 1210912 on a copy of the r09 routed database and its
extraction, 4 threads, with a trial copy of the functional SDC. Nothing of the trial is part of a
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
   run                  killed for memory twice in the router's first pass: 27.1 GB at 1,470 s,
                        then 37.9 GB at 1,388 s (20% of the pass); no 5_3_eco.odb written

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

The ECO's detailed route does not fit on this machine as the stage stands. Its memory climbed to
18.2 GB at 10% of the first pass and 34.3 GB at 20%, where the full r09 route stood at 13.1 and 25.3
GB, and the kernel ended it twice. The router read 1,240,282 guides (the full r09 route read
1,198,421) and assigned tracks to about 966,000 wires, so it takes up every net of the design, and
not only the 6,055 whose wires were taken out. The incremental global route writes guides for all
nets when it ends, and the detailed router routes every net that has guides, on top of the wires
already there.

A way out that was not tried is to take the guides off every net that keeps its wires before
``detailed_route``, so that the router sees only the changed nets. Whether this version of the router
accepts a wired net without guides is not known.

Not checked
-----------

The extracted timing after the repair, the router's markers, the runtime and peak memory of a
complete stage, and sign-off's own timing of a result are not known, since no attempt got past the
router's first pass. The router had found no violation at 20% of that pass. Sign-off timing
(``signoff run --only timing``) was not run, since there was no ECO database to finish.

Detailed routing repeats pin access for every instance (11 to 13 minutes at 4 threads) however small
the change. DRT-1231 on untouched nets, which ECOs on other designs have met, did not occur before
the kills, and the stage has no step for it. The leftover-hold step is checked only on the probe,
since ``repair_timing`` left nothing in the trial. The stage's branch for a design that meets both
setup and hold, and its swap path, were not rerun after the change; their commands are unchanged.
