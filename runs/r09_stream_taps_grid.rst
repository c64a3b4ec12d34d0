r09: stream port taps, denser M9, window macro straps
=====================================================

Run r09 took the three misses that r08 left: the stream port registers against the mean arrival,
and the drop on both rails at the window macros. It ran on the frozen RTL of 2dee7e6 from the power
grid stage on, with the stages of commits 0f6e02d (clock tree), 4922b7d (grid and its feed points)
and 3548a9b (ECO), 8 threads throughout, and sign-off ran at commit f4eda22. Synthesis and placement
are those of r08, since neither input changed.

::

   clock tree         stream port taps: 148 and 4 registers, means 313.2 and 314.7 ps against a
                      register mean of 340.7 ps (placement estimate); setup +12.2 ps, hold +8.3 ps
   global route       no overflow after 1 extra pass, none after repair; setup +10.2 ps, hold
                      +14.9 ps, 1,120 s
   detailed route     0 violations, 4,596 s, 42.1 GB peak
   extracted          setup +1.3 ps at SS, hold +4.1 ps at FF; the ECO stage had nothing to repair
   sign-off           every check passes; the first run failed only on the stale pending rows

Stream port registers
---------------------

On the r07 layout the stream port registers arrived 34 ps after the mean, where the tree stage's
estimate had them 9 ps late. The clock paths of r07 were read stage by stage with the extraction
and with the estimate. From the trunk to the tap inputs, the bus port path reads 27 ps faster once
extracted, because it is made of long trunk wires whose estimate is too slow, while the stream port
path reads only 6.5 ps faster, because it is made of delay buffers. Four stream port registers also
stood 70 um south of the rest, on a leaf 65 um from its parent, 20 ps later again. Every group of
stream port registers within 30 um now has its own tap, and the stream port taps are balanced to
25 ps ahead of the mean.

Drop at the window macros
-------------------------

The r08 drop was 2.60% on VDD and 2.43% on VSS, at the window macros. Solved on the r07 database, about
8 mV of the 25 mV at a window macro lay between its pins and the core grid, where a single M5 strap of
each supply crossed the 8.4 um macro, and the rest in the thin M9 on the way to the bumps. The fixes
were judged on that scratch analysis before the run:

::

   grid (scratch analysis on the r07 database)                     VDD       VSS
   r08 grid                                                        2.53 %    3.62 %
   M9 at 2.7 um a supply                                           2.09 %    3.13 %
   as above, window macro M5 straps at 1.08 um                     1.64 %    2.72 %
   as above, bumps on the die's edge feed it too                   1.64 %    1.75 %
   window macro grid with its own M6 and M6-to-M9 stacks           --       10.08 %
   M8 at 5.4 um a supply, 1.0 or 1.4 um wide                       PDN-0179 (not built)

A macro grid with its own M6 cut the core grid's M8 over the macro, which made the drop far worse,
so only M5 straps were added. The feed-point change corrects the model: the VSS column on the west
edge and the VDD row on the north edge of the same bump grid lie partly over the die and had been left
out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
     - Limit or target
   * - Setup at SS (extracted)
     - +4.5 ps (after 10 swaps)
     - +1.3 ps
     - 0
   * - Hold at FF
     - +3.7 ps
     - +4.1 ps
     - 0
   * - Drop, VDD
     - 2.595 %
     - 1.645 % (11.5 mV at u_window0)
     - 2
   * - Drop, VSS
     - 2.429 %
     - 1.579 % (11.1 mV at u_window3)
     - 2
   * - Sign-off port skew, func, SS
     - below 50 ps
     - 22.7 ps (scan chain head)
     - 50
   * - Port register against the mean, SS (clock report)
     - 47.5 ps
     - 13.8 ps
     - 20
   * - Skew at SS (clock report)
     - 79.0 ps
     - 75.3 ps
     - 80
   * - Insertion at SS
     - 322.2 ps
     - 318.4 ps
     - 350
   * - Clock-pin slew at TT
     - within 60 ps
     - 58.4 ps
     - 60
   * - DRC
     - not run
     - 0 markers beyond the stock classes
     - 0

The clock report's figure for r09 counts the functional ports only. Its list of static ports had
been matched the wrong way round, so bus-named ones (``wb_id``, ``scan_in``, ``scan_out``) counted as
ports, and with them a scan chain head was the farthest register at 22.7 ps. Sign-off's own port
skew still counts that register (760 port registers against the report's 730). The r08 figure of
47.5 ps was a stream port register and stands with either count.

Sign-off
--------

The first complete run failed only where a pending row had nothing left under it (drc M7.W.2 and
the two drop rows). With the rows taken out, the second complete run, with ``--record``, gave:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 41 s
   PASS  bench        15 of 15 items passed, 61 s
   PASS  structure    6 of 6 items passed, 69 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 100 s
   PASS  placement    4 of 4 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 159 s
   PASS  crossings    5 of 5 items passed, 166 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  lvs          7 of 7 items passed, 437 s
   PASS  grid         7 of 7 items passed, 460 s
   PASS  gatesim      24 of 24 items passed, 701 s
   PASS  power        3 of 3 items passed, 842 s
   PASS  mutants      2 of 2 items passed, 852 s
   PASS  macros       11 of 11 items passed, 948 s
   PASS  rtl          7 of 7 items passed, 1141 s
   PASS  parasitics   3 of 3 items passed, 1159 s
   PASS  electrical   13 of 13 items passed, 1159 s
   PASS  slack        42 of 42 items passed, 1161 s
   PASS  corners      11 of 11 items passed, 1161 s
   PASS  drc          3 of 3 items passed, 1219 s
   PASS  ir           2 of 2 items passed, 1771 s
   PASS  exceptions   3 of 3 items passed, 1782 s
   PASS  constrained  19 of 19 items passed, 1782 s
   PASS  clocks       10 of 10 items passed, 1782 s
   PASS  sdc          20 of 20 items passed, 1783 s
   PASS  routing      5 of 5 items passed, 2018 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ostuni_lr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same layout all pass: the clock report at SS, TT and FF (table above,
and 5.0 to 5.2 ps between west and east), the scan shift simulation through 16 chains of 932 and 933
flops, the four-state reset simulation, the SLVT share of 8.1%, the hand-off views with their check
against the database, and the abutment check.

Not checked
-----------

The setup margin at SS is 1.3 ps. The drop analysis takes one alignment of the die to the chip's
bumps. The ECO stage's rerouting repair (for hold, or for setup that swaps cannot mend) has not run
on a routed database since it stopped on r08.
