# Ostuni-LR

Ostuni-LR is an AV1 loop-restoration macro. It applies the Wiener and self-guided filters of the AV1
Bitstream and Decoding Process Specification, section 7.17, bit-exact for 8-bit and 10-bit Main profile
(4:2:0 and monochrome), to one vertical band of up to 1,024 luma columns. Eight instances abut in a row
in a decode engine: each takes its band's CDEF output on a north stream and writes restored samples into
its own slot of a 288-bit write-back bus that passes through it from west to east. The block is one flat
macro, `ostuni_lr`, on ASAP7 at 1.0 GHz, with two filter lanes and ten SRAM macros.

![Routed layout, run r09](runs/route.png)

The picture is the routed design of run r09 (M3 green, M4 orange, M5 red, M6 purple; M8 and M9 power
straps faint): the six stripe-store macros in three mirrored pairs along the north edge, the four
window macros at the west and east edges, and the logic between them. `runs/place.png` is the placed
design of r04.

## Status

**Signed off: SIGNOFF PASS.** The figures below come from run r09 (`runs/r09_stream_taps_grid.rst`): the frozen
RTL of commit `2dee7e6`, built by the stages of commit `f4eda22`, and the complete `signoff run
signoff/ostuni_lr.toml` on its GDS in both modes, `func` and `shift`, whose figures are in
`runs/signoff.csv`. The clock report and the other own checks are the project's scripts on the same
layout. `signoff/pending` is empty. The later commit `08de90e` only restructures the tree stage's
scripts; rerun on the r09 placement, the tree stage printed the same taps, branch arrivals and slack.

The RTL is frozen at commit `2dee7e6` (see the specification). An RTL change now needs a reason from
a report, a review or a failing test.

| Target | Requirement | Measured (r09) | Status |
|---|---|---|---|
| Bit-exact filtering | AV1 section 7.17 | bench passes on RTL, synthesized and final netlists (bench, gatesim) | met |
| Throughput | at least 800 per mille per lane | 829 per mille | met |
| Setup at SS, 1.0 GHz | slack at least 0 | +1.3 ps, extracted, 5% derates, both modes (slack) | met |
| Hold at FF | slack at least 0 | +4.1 ps (slack) | met |
| Clock insertion at SS | at most 350 ps | 318.4 ps at the latest register (clock report) | met |
| Clock skew at SS | at most 80 ps | 75.3 ps (clock report and `clock_skew_ns`) | met |
| West against east port registers | within 25 ps at every corner | 5.0 ps at SS, 5.0 at TT, 5.2 at FF (clock report) | met |
| Port registers against the mean | target 20 ps, sign-off limit 50 ps | 13.8 ps at SS, 13.6 at TT, 15.5 at FF over the 730 functional port registers (clock report); sign-off port skew 22.7 ps at SS, at a scan chain head | met |
| Clock slew at TT | sign-off limit 60 ps | 58.4 ps | met |
| Equivalence, final against synthesized netlist | proved | passes (equiv) | met |
| Final netlist against RTL | proved or matched | passes (rtl); 153 of 46,497 compare points rest on 20,000 random cycles | met |
| Routing | no marker, signals on M1 to M6 | passes (routing) | met |
| DRC | no class beyond a stock block's | passes, 0 markers in judged rules on 98 of 486 windows | met |
| LVS | clean | passes (metal and vias traced to pins; the kit has no LVS deck) | met |
| Static IR drop | at most 2% per rail | VDD 1.645%, VSS 1.579% | met |
| Power | reported | 109.8 mW on the workload | figure |
| SLVT share | at most 35% of cells | 8.1% (11,140 of 137,612 cells) | met |
| Scan | 16 chains shift through | 16 chains of 932 to 933 flops (14,926 in all) shift through on the final netlist (scan shift simulation) | met |
| Reset, four-state | no control output unknown | no unknown control output in 200 idle cycles after reset (Icarus) | met |
| Size | about 50,000 cells (estimate) | about 124,800 synthesized cells, under the 1.5x ceiling (size) | corrected in the specification |
| Mutants, coverage | 85% and 70%; 90% | 29 of 30 and 19 of 20; coverage passes | met |

## Closed and open

Closed: the specification and interface documents, the review table, the reference model and its
cases, the full-size RTL and its freeze, the self-checking bench with the workload figure, mutants and
coverage in CI, the constraints by mode, scan insertion (16 chains), the clock tree as planned, routing
with no overflow and no marker, the timing ECO stage, fill, GDS, and a complete sign-off run.

Open, and known weaknesses:

- The setup margin at SS is 1.3 ps, and the ECO stage's rerouting repair (hold buffers, or setup
  that cell swaps cannot mend) has not run to the end on a routed database: on r08 the resizer
  stopped with RSZ-0074 once the incremental global router was started. Setup misses are now mended
  by SLVT swaps in place, which served r08.
- The stream port taps are balanced 25 ps ahead of the mean from a reading of the r07 layout, and
  the drop analysis takes one alignment of the die to an assumed bump grid. Both are explained in the
  specification.
- The locked macro power for the drop analysis (3 and 2 mW) is added by `signoff` to the macros' own
  Liberty power, so a window macro counts about 7.5 mW and a stripe macro about 5.8 mW, where the
  requirements take 2 and 3 mW a macro. The limit is kept as locked, and the drop meets 2% with it.
- Two mutants survive, and neither can change port behaviour. Survivor 2 sticks the buffered size
  flag of a frame header, which is read only when the header's second beat is taken in the cycle
  after it arrived, so the flag from the port is always the one used. Survivor 97 sticks
  `!type_known` at 0, but an expected packet type is always a known one, so the error term it feeds
  equals `!type_expected` in every cycle.
- Two review points in the frozen RTL are not mended: a window multiplexer whose arms are equal at
  the top level (`accept_vtap` with the `pass_w*` inputs), and the edge-store word address formed
  twice, in `lr_row_feed.sv` and `lr_stripe_store.sv`.
- The die outline of the frozen RTL (176.7 by 264.6 um) is not yet part of the locked limits.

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
