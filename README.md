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

**Not signed off: SIGNOFF FAIL.** The complete `signoff run signoff/ostuni_lr.toml` ran on the r07 GDS
(both modes, `func` and `shift`): 24 checks pass, and rtl, ir, drc and clocks fail. Every miss stands
in `signoff/pending` with its figure, and the run's figures are in `runs/signoff.csv`. Figures come from
run r07 on commit `645f78b` (RTL) with the flow scripts of commit `4874aa9` and the ECO stage of
`0705e07`; see `runs/README.rst` and `runs/r07_routed.rst`.

| Target | Requirement | Measured (sign-off, r07) | Status |
|---|---|---|---|
| Bit-exact filtering | AV1 section 7.17 | bench passes on RTL, synthesized and final netlists (bench, gatesim) | met |
| Throughput | at least 800 per mille per lane | 829 per mille | met |
| Setup at SS, 1.0 GHz | slack at least 0 | +11.5 ps, extracted, 5% derates, both modes (slack) | met |
| Hold at FF | slack at least 0 | +3.5 ps (slack) | met |
| Clock insertion at SS | at most 350 ps | mean arrival 273.5 ps; the maximum is not measured on the final layout | open |
| Clock skew at SS | at most 80 ps | 81.1 ps (`clock_skew_ns`) | missed |
| Port registers against the mean | sign-off limit 50 ps | 54.0 ps at a cdef port register, 4 of 760 over | missed |
| Clock slew at TT | sign-off limit 60 ps | 71.9 ps, 18 of 14,937 clock pins over | missed |
| West against east port registers | within 25 ps | not read on the final layout | open |
| Equivalence, final against synthesized netlist | proved | passes (equiv) | met |
| Final netlist against RTL | proved or matched | 457 registers and 6 macro inputs differ (rtl); cause not found | missed |
| Routing | no marker, signals on M1 to M6 | passes (routing); signals on M2 to M6 | met |
| DRC | no class beyond a stock block's | M7.W.2, 185 markers in 98 of 486 windows (grid via-stack pads) | missed |
| LVS | clean | passes | met |
| Static IR drop | at most 2% per rail | VDD 5.31%, VSS 7.53%, at the edge window macros, fed at a 50 um bump grid | missed |
| Power | reported | 108.9 mW on the workload | figure |
| SLVT share | at most 35% of cells | 9.1% (r04); not measured on r07 | open |
| Size | about 50,000 cells (estimate) | 131,038 synthesized cells, under the 1.5x ceiling (size) | corrected in the specification |
| Mutants, coverage | 85% and 70%; 90% | pass | met |

## Closed and open

Closed: the specification and interface documents, the review table, the reference model and its cases,
the full-size RTL, the self-checking bench with the workload figure, mutants and coverage in CI, the
constraints by mode, scan insertion (16 chains), the clock tree as planned, global and detailed
routing with no overflow and no marker, the timing ECO stage (nothing to repair on r07), fill, GDS, and
the first complete sign-off run with its misses listed.

Open: the sign-off misses above (M7 width at the grid's via stacks, IR drop at the edge macros, clock
skew, port skew and clock slew, and the RTL-against-netlist mismatch); the project's own checks on the
final database (clock report at SS, TT and FF, scan shift simulation on the final netlist, SLVT share,
hand-off views, view check and abutment check); and RTL freeze, which is not declared while the rtl
check's mismatch is unexplained.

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
about 15 minutes on 8 threads. `make signoff` rebuilds everything to GDS and runs the complete sign-off
and the project's own checks (four-state reset simulation, scan shift simulation, SLVT share, clock
report at every corner, hand-off views and the abutment check).
