r11: one clean rebuild to sign-off
==================================

Run r11 is ``make signoff`` in a fresh clone of commit d1316a2, with ``build`` a link to an empty
folder, 8 threads throughout. It rebuilt every stage from synthesis to GDS, ran the complete
``signoff run signoff/ostuni_lr.toml --record`` and then the project's own checks, in 3 hours 13
minutes. It ended SIGNOFF PASS, and every own check passed.

The inputs are those of r09 (frozen RTL of 2dee7e6), but r09 had been built by stages of several
commits. Synthesis, floorplan, power grid and placement of r11 came out byte for byte equal to r09's.
The tree stage, restructured after r09, printed the same taps, arrivals and slack; its database
differs in a few bytes, and from there the routes differ slightly (the first detailed-routing pass
left 30,838 violations, against 31,144 in r09).

::

   synthesis          124,823 cells, 115 s
   placement          global 341 s, detailed 72 s
   clock tree         setup +12.2 ps, hold +8.3 ps (placement estimate), 767 s
   global route       no overflow, none after repair; setup +10.2 ps, hold +14.9 ps, 1,212 s
   detailed route     0 violations, 4,536 s, 41.6 GB peak
   extracted          setup +1.8 ps at SS, hold +4.7 ps at FF; the ECO stage had nothing to repair
   sign-off           28 passed, 6 not applicable (frozen, antenna, rebuilt, levels, faults, record)
   own checks         four-state reset, scan shift (16 chains), SLVT share, clock report at SS, TT
                      and FF, hand-off views, view check, abutment: all pass

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r11
     - Limit or target
   * - Setup at SS (sign-off slack)
     - +1.3 ps
     - +1.8 ps
     - 0
   * - Hold at FF
     - +4.1 ps
     - +4.7 ps
     - 0
   * - Drop, VDD and VSS
     - 1.645 %, 1.579 %
     - 1.645 %, 1.579 %
     - 2
   * - Clock-pin slew at TT
     - 58.4 ps
     - 58.5 ps
     - 60
   * - Sign-off port skew
     - 22.7 ps
     - 25.3 ps (FF)
     - 50
   * - Insertion at SS (clock report)
     - 318.4 ps
     - 317.5 ps
     - 350
   * - Skew at SS, TT, FF
     - 75.3, 70.1, 69.5 ps
     - 75.4, 70.2, 69.5 ps
     - 80
   * - West against east at SS, TT, FF
     - 5.0, 5.0, 5.2 ps
     - 5.1, 5.0, 5.2 ps
     - 25
   * - Port registers against the mean, SS, TT, FF
     - 13.8, 13.6, 15.5 ps
     - 12.6, 13.5, 15.4 ps
     - 20
   * - SLVT share
     - 8.1 %
     - 8.1 % (11,140 of 137,612 cells)
     - 35 %
   * - Die area
     - 46,766 um2
     - 46,766 um2
     - at most 46,766 um2
   * - Power on the workload
     - 109.8 mW
     - 109.8 mW
     - reported

Sign-off's port skew names ``u_window.lane_path[0].u_gain0.offset_rows_s7[42]``, the first flop of a
scan chain, as the port register farthest from the mean. Sign-off counts the 760 registers next to a
port in either mode as port registers, where the project's clock report leaves the scan ports out in
the functional mode (730 registers). The figure is within its limit either way.

Not checked here: the drop at other alignments of the row to the chip's bumps (see
``ir_alignment.rst``), and every figure on a path to or from a memory macro rests on the macros'
typical-only views and is an estimate.
