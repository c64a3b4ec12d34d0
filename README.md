# Ostuni-LR

Ostuni-LR is an AV1 loop-restoration macro. It applies the Wiener and self-guided filters of the AV1
Bitstream and Decoding Process Specification, section 7.17, bit-exact for 8-bit and 10-bit Main profile
(4:2:0 and monochrome), to one vertical band of up to 1,024 luma columns. Eight instances abut in a row
in a decode engine: each takes its band's CDEF output on a north stream and writes restored samples into
its own slot of a 288-bit write-back bus that passes through it from west to east. The block is one flat
macro, `ostuni_lr`, on ASAP7 at 1.0 GHz, with two filter lanes and ten SRAM macros.

![Routed layout, run r07](runs/route.png)

The picture is the routed design of run r07 (M3 green, M4 orange, M5 red, M6 purple; M8 and M9 power
straps faint): the six stripe-store macros in three mirrored pairs along the north edge, the four
window macros at the west and east edges, and the logic between them. `runs/place.png` is the placed
design of r04.

## Status

**Not signed off: SIGNOFF FAIL.** The last complete `signoff run signoff/ostuni_lr.toml` ran on the r07
GDS (both modes, `func` and `shift`): 24 checks pass, and rtl, ir, drc and clocks fail. Every miss
stands in `signoff/pending` with its figure, and that run's figures are in `runs/signoff.csv`. The
measured figures below come from run r07 (RTL of commit `645f78b`, flow scripts of `4874aa9` and
`0705e07`; see `runs/r07_routed.rst`), and the clock report figures from the project's
`scripts/clock_report.tcl` on the r07 layout at SS.

Run r08 (`runs/r08_grid_clock_rtl.rst`) carries the fixes for those misses: a new RTL without
constant or duplicated register bits (`2dee7e6`), narrow close M9 straps and wider M8 straps, bump
pads as feed points, split overloaded clock leaves, and memory-branch delay buffers moved from the
die centre to the memory ends. It reached global routing with no overflow, but a port-tap trim on
global-route parasitics stopped every attempt with an inconsistent parasitics state (EST-0104), and
the trim was taken out again. The sixth attempt, on commit `102ef0f`, routed globally with no
overflow at +3.7 ps setup and +14.7 ps hold. Detailed routing, GDS and sign-off have not finished on
r08, and none of its fixes is confirmed by `signoff` yet.

| Target | Requirement | Measured (r07 unless noted) | Status |
|---|---|---|---|
| Bit-exact filtering | AV1 section 7.17 | bench passes on RTL, synthesized and final netlists (bench, gatesim) | met |
| Throughput | at least 800 per mille per lane | 829 per mille (also on the RTL of `2dee7e6`) | met |
| Setup at SS, 1.0 GHz | slack at least 0 | +11.5 ps, extracted, 5% derates, both modes (slack) | met |
| Hold at FF | slack at least 0 | +3.5 ps (slack) | met |
| Clock insertion at SS | at most 350 ps | 327.4 ps at the latest register (clock report) | met |
| Clock skew at SS | at most 80 ps | 81.1 ps (clock report and `clock_skew_ns`) | missed |
| West against east port registers | within 25 ps | 5.3 ps at SS (clock report); TT and FF not read | open |
| Port registers against the mean | target 20 ps, sign-off limit 50 ps | 54.0 ps at a cdef port register, 4 of 760 over | missed |
| Clock slew at TT | sign-off limit 60 ps | 71.9 ps, 18 of 14,937 clock pins under one leaf | missed |
| Equivalence, final against synthesized netlist | proved | passes (equiv) | met |
| Final netlist against RTL | proved or matched | 457 registers and 6 macro inputs differ (rtl); cause found and removed in the RTL of `2dee7e6`, not yet checked | missed |
| Routing | no marker, signals on M1 to M6 | passes (routing); signals on M2 to M6 | met |
| DRC | no class beyond a stock block's | M7.W.2, 185 markers (grid via-stack pads); the r08 grid's pads are 0.516 um, not yet checked | missed |
| LVS | clean | passes | met |
| Static IR drop | at most 2% per rail | VDD 5.31%, VSS 7.53%; the r08 grid solved on the r07 database gave 2.53% and 3.62% (scratch analysis) | missed |
| Power | reported | 108.9 mW on the workload | figure |
| SLVT share | at most 35% of cells | 9.1% (r04); not measured since | open |
| Size | about 50,000 cells (estimate) | 131,038 synthesized cells (r08: 124,833), under the 1.5x ceiling (size) | corrected in the specification |
| Mutants, coverage | 85% and 70%; 90% | pass | met |

## Closed and open

Closed: the specification and interface documents, the review table, the reference model and its cases,
the full-size RTL, the self-checking bench with the workload figure, mutants and coverage in CI, the
constraints by mode, scan insertion (16 chains), the clock tree as planned, global and detailed
routing with no overflow and no marker (r07), the timing ECO stage, fill, GDS, and the first complete
sign-off run with its misses listed.

Open:

- The sign-off misses above. r08 has an unconfirmed fix for each but the stream port skew, whose
  port-tap trim on global-route parasitics still needs a form that keeps the parasitics consistent. The IR drop is not expected to meet
  2% even with the r08 grid: the four window macros at the west and east edges take about 7.5 mW
  each and lie 40 um or more from the nearest VSS bump column of the assumed bump grid.
- The locked macro power for the drop analysis (3 and 2 mW) is added by `signoff` to the macros' own
  Liberty power, so a window macro counts about 7.5 mW and a stripe macro about 5.8 mW, where the
  requirements take 2 and 3 mW a macro. The limit is kept as locked.
- A mutant survivor of the RTL of `2dee7e6` (bit 3 of an inner carry-save XOR of the first
  self-guided gain unit's B offset) changes about 4 samples in a million and has no better test yet.
- The project's own checks on a final r08 layout: clock report at SS, TT and FF, scan shift simulation
  on the final netlist, SLVT share, hand-off views, view check and abutment check.
- RTL freeze, which waits for the rtl check on a netlist of the RTL of `2dee7e6`.

## Documents

- `doc/spec.rst`: the specification, with memory maps, row times, throughput budget, floorplan, clock tree
  and power grid
- `doc/interface.rst`: ports, stream packets, bus beat, reset, protocol errors and shared resources
- `doc/design_review.rst`: the review table
- `runs/`: the run table and a record of each run that decided something

## Tools

The project needs the tools of this machine: Yosys (with read_slang), Verilator, Icarus Verilog,
OpenROAD, OpenSTA, KLayout, OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Python 3 with
NumPy, and the `signoff` command, which is the project's sign-off.

## Test

    make ci

runs the model's self-test, the unit benches, `signoff run signoff/ostuni_lr.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with its checks, `signoff run
--early` on the placed database, and the floorplan and scan check with its spoiled-input test. It takes
about 20 minutes on 8 threads. `make signoff` rebuilds everything to GDS and runs the complete sign-off
and the project's own checks (four-state reset simulation, scan shift simulation, SLVT share, clock
report at every corner, hand-off views and the abutment check).
