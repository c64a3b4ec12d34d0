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
   detailed route       pin access 13 min (4,284 pins), then the first pass: 0 violations at 10%
   run                  killed for memory in the first detailed-routing pass, 27.1 GB at 1,470 s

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
   6  the whole stage again, once memory was free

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

The figures before detailed routing are the stage's own lines, the same in attempts 4 and 5:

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

Not checked
-----------

The extracted timing after the repair, the router's markers after detailed routing, the runtime and
peak memory of a complete stage, and sign-off's own timing of the result are not known: the fifth
attempt was killed in the router's first pass, and the sixth was still waiting for memory when this
record was written. The router had found no violation at 10% of its first pass. Its memory rose from
7.5 GB to 27 GB within that pass's first 2.3 minutes, against 13 GB at the same point of the full r09
route, so an ECO reroute of this design needs about as much memory as a full route and the machine
to itself.

Detailed routing repeats pin access for every instance (13 minutes at 4 threads) however small the
change. DRT-1231 on untouched nets, which ECOs on other designs have met, did not occur before the
kill, and the stage has no step for it. The leftover-hold step is checked only on the probe, since
``repair_timing`` left nothing in the trial.
