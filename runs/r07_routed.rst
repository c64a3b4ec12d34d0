r07: the rebuilt design routed to GDS
=====================================

The flow ran from synthesis on commit 645f78b (input-buffer checks behind the registers) with the stages
of commits a2c2b55, 4874aa9 and the ECO stage after them, 8 threads throughout.

::

   synthesis          131,048 cells, 25,107 um2 with macros
   placement          setup +13.2 ps at SS, no slew or capacitance violation, utilization 56.1%
   clock tree         setup +0.7 ps, hold +5.7 ps (placement parasitics); 610 s
                      registers mean 340.2 ps, 312.0 to 363.0 ps; port_w 337.9, port_e 339.7 ps
   global route       no overflow after 14 extra passes; setup -10.9 ps, hold +14.1 ps; 1,161 s
   detailed route     first try, double-width trunk: 215 markers after 11 passes, nearly all Rect Only
                      on M5, stopped (the width is not in the M5 width table)
                      second try, double spacing: 0 markers after 5 passes; 4,114 s, 42 GB peak
   extracted (SS/FF)  setup +12.7 ps, hold +3.5 ps; the ECO stage found nothing to repair
   finish             fill, 6_final.odb, DEF, netlist, SPEF and a 201 MB GDS (memory macros empty cells)

The worst setup paths at global routing were ports into the input buffer
(``cdef_data[7]`` to ``u_feed.u_input.band_end[29]``, -10.9 ps), whose input stems carry three hold
buffers each; the extraction recovered them. Design area after routing 27,531 um2 (58%).

Clock figures above are the tree stage's placement estimates.

The complete sign-off run on this GDS (``signoff run signoff/ostuni_lr.toml --record``, 45 minutes on 8
cores) ended SIGNOFF FAIL with 24 checks passed. Its misses:

::

   rtl       registers: 457 of 15041 registers' next states differ from the RTL
             macros: 6 of 1418 macro inputs differ (ce_in of the six stripe macros)
   ir        drop/VDD 5.309 % (37.2 mV), drop/VSS 7.532 % (52.7 mV), at the edge window macros
   drc       rule/M7.W.2: 185 markers of M7 wider than 640 nm in 98 of 486 windows
   clocks    port_skew/func/SS 53.97 ps (50); slew/func/TT and slew/shift/TT 71.9 ps (60), 18 pins
   figures   setup_slack_ns 0.011502, hold_slack_ns 0.003482, clock_latency_ns 0.2735,
             clock_skew_ns 0.0811, power_mw 108.9

gatesim, equiv and lvs pass on the same netlist and GDS. The M7 markers are the landing pads of the
grid's M6-to-M9 via stacks. The project's clock report, the hand-off views and the scan shift
simulation on the final netlist were not run.
