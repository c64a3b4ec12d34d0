Runs
====

Each row is one flow run of the real design. Timing is setup at the slow corner (SS) in the functional
mode unless the row says otherwise; hold is at the fast corner once the clock tree exists. Area is the
standard-cell area after the stage, without macros (9,550 um2). A record of each run that decided
something follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,582 (122,675 cells)
     - ``r01_first_synthesis.rst``
   * - r02
     - detailed placement
     - -197.1
     - -388.7
     - not timed
     - not run
     - not run
     - about 16,800
     - ``r02_unregistered_stream_checks.rst``
   * - r03
     - detailed placement
     - +32.9 (flow SDC: -45.7)
     - 0 (flow SDC: -5,110)
     - not timed
     - 0 (global route trial)
     - not run
     - 16,762
     - ``r03_scan_enable_tree.rst``
   * - r04
     - detailed placement
     - +33.4 (both views)
     - 0
     - not timed
     - not run
     - not run
     - 16,750
     - ``r03_scan_enable_tree.rst``
   * - r05
     - clock tree
     - -103.8 (placement parasitics)
     - -198.3
     - +8.6 (SS)
     - not run
     - not run
     - about 17,960
     - ``r05_clock_tree.rst``
   * - r06
     - global route (r05 tree)
     - -106.7
     - -208.5
     - +15.0
     - 0 (after 23 extra passes)
     - not run
     - about 18,000
     - ``r06_global_route.rst``
   * - r07
     - GDS (extracted, SS and FF)
     - +12.7
     - 0
     - +3.5
     - 0
     - 0 router markers; sign-off drc M7.W.2 (185)
     - 17,821 (sign-off cell area)
     - ``r07_routed.rst``
   * - r08
     - GDS (sixth attempt; five stopped at global route)
     - +4.5 (extracted, after 10 SLVT swaps; -1.7 before)
     - 0
     - +3.7
     - 0 (after 5 extra passes)
     - 0 router markers; sign-off drc not run
     - about 16,100 (placement)
     - ``r08_grid_clock_rtl.rst``
   * - r09
     - GDS, complete sign-off
     - +1.3 (extracted, SS; sign-off slack)
     - 0
     - +4.1
     - 0 (after 1 extra pass)
     - 0 router markers; sign-off drc passes
     - 17,367 (sign-off cell area)
     - ``r09_stream_taps_grid.rst``
   * - r10
     - ECO trial on the r09 routes, trial SDC; attempts 5 to 11 stopped for memory or on DRT-1231;
       attempt 12 routed the changed nets and 28,090 more around the kept wires; attempt 13 routed
       every net again from its guides (the stage's default since)
     - +5.2 (trial SDC, estimate after repair; -28.7 routed); extracted +5.3 (attempt 12), +3.2
       (attempt 13)
     - 0
     - +5.0 (estimate after repair; -7.9 routed); extracted -36.7 on 16 endpoints (attempt 12),
       -4.5 on 17 endpoints (attempt 13)
     - congested (incremental route)
     - 186 router markers (attempt 12); 0 (attempt 13), with 36 slew misses
     - +0.8% (3,032 buffers)
     - ``r10_eco_trial.rst``
   * - r11
     - GDS from a clean checkout (``make signoff``), complete sign-off and own checks
     - +1.8 (extracted, SS; sign-off slack)
     - 0
     - +4.7
     - 0
     - 0 router markers; sign-off drc passes
     - 17,367 (sign-off cell area)
     - ``r11_clean_rebuild.rst``
   * - r12
     - ``make global_route`` in a fresh clone of 0c8a540 (stream register pull); stopped there for
       memory, global-route database lost
     - +10.3 (global route)
     - 0
     - +14.9 (global route)
     - 0 congested cells after repair
     - not routed
     - n/a
     - ``r12_partial_rebuild.rst``
   * - release 1.0
     - ``signoff run --release`` at 8e1d6c8 on the r11 build
     - +1.8
     - 0
     - +4.7
     - 0
     - 0 router markers; sign-off drc passes
     - 17,367 (sign-off cell area)
     - ``release_1_0.rst``
   * - r13
     - ``make finish`` from committed scripts in three folders (release 1.1 grid, stream register pull,
       hold margin 15 ps at global route); sign-off, row sweep and own checks
     - +20.7
     - 0
     - +5.6
     - 0 after 5 extra passes
     - 0 router markers; sign-off drc passes; electrical fails (slew, 2 pins at SS)
     - 17,313 (sign-off cell area)
     - ``r13_clean_rebuild.rst``, ``r13_row_drop.rst``
   * - r14
     - ``make finish`` in one clone (RTL freeze ``652239a``, synchronous reset assertion; global-route
       stage changed three times, final ``7e6676d``); sign-off with the bench of ``b695a74``; reset
       paths check
     - +22.2 (extracted, ECO stage); sign-off +20.7
     - 0
     - +7.6 (ECO stage); sign-off +7.6
     - 0
     - 0 router markers; sign-off drc passes; clocks fails (clock-pin slew 64.3 ps at TT, 13 pins)
     - 17,247 (sign-off cell area)
     - ``r14_reset_rebuild.rst``
   * - r15
     - r14's routes with the ECO stage of ``73c69e2`` (clock-leaf split at 57 ps at SS, every net
       routed again from its guides) and finish, in the r14 clone; sign-off at ``7bf24c1``: SIGNOFF PASS
     - +7.4
     - 0
     - +6.5
     - 0
     - 0 router markers; sign-off drc passes; clock-pin slew 54.1 ps at TT
     - 17,249 (sign-off cell area)
     - ``r15_clock_split.rst``
