Release 1.0
===========

Release 1.0 is commit 8e1d6c8. ``signoff run signoff/ostuni_lr.toml --release -j 8`` ran at that
commit on the build of run r11 (``make signoff`` from a clean checkout of d1316a2, see
``r11_clean_rebuild.rst``) and ended SIGNOFF PASS, with the report marking it a release run and nothing
open (``signoff/pending`` is empty).

Between d1316a2 and 8e1d6c8 no input of a stage from synthesis to detailed routing changed: the RTL,
the constraints, the flow configuration and the stage scripts up to ``flow/detail_route.tcl`` are the
same. The ECO stage's repair branch changed. Rerun at the release commit on r11's routed database,
the stage took its branch for a design that meets setup and hold, and wrote a ``5_3_eco.odb`` byte for
byte equal to r11's. The feed-point script gained an optional shift of the bump grid, and with none
it writes the committed feed points exactly. The other changes are the bench's pass-through check,
the ``handoff`` and ``image-final`` targets, the project's report scripts and the documents. The
release run repeats every sign-off check on the final database, the bench with its new check among
them.

The first release run, at d04a1d4, failed on one item of the record check, and passed every other
check::

   FAIL  record       18 of 19 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_bus_latency_cycles
   SIGNOFF FAIL ostuni_lr (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The figure is new with the bench's pass-through check. ``signoff run signoff/ostuni_lr.toml --only
bench --record`` wrote it (2 cycles) into ``runs/signoff.csv``, which is the change of 8e1d6c8, and the
release run was started again.

The second release run, at 8e1d6c8, 08:05 UTC::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ostuni_lr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (release run)
     - Value
     - Limit or target
   * - Setup at SS
     - +1.8 ps
     - 0
   * - Hold at FF
     - +4.7 ps
     - 0
   * - Static drop, worst rail (analysed alignment)
     - 1.645 % (VDD)
     - 2 %
   * - Port skew
     - 25.3 ps
     - 50 ps
   * - Clock-pin slew at TT
     - 58.5 ps
     - 60 ps
   * - Power on the workload
     - 109.8 mW
     - reported
   * - Die area
     - 46,766 um2
     - at most 46,766 um2
   * - Pass-through
     - 2 cycles
     - at most 3

The slack check notes that paths touching the two memory macros are estimates, because their timing
views are typical only. The own checks were not repeated at the release commit; they ran in r11 on
the same database (the ECO stage's rerun gave the same one). Not part of the release run: the drop at
the other alignments of a row (``ir_alignment.rst``), where five of eight instances exceed 2% on a
uniform 50 um bump grid.
