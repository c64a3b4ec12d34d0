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

**Not signed off.** The design is routed to GDS with no router marker and meets setup at SS and hold at
FF in the flow's own timing on extracted wires. The complete `signoff run` was started on that GDS
when this session's time ran out, and its verdict is not recorded here. Figures come from run r07 on
commit `645f78b` (RTL) with the flow scripts of commit `4874aa9` and the ECO stage after it; see
`runs/README.rst`.

| Target | Requirement | Measured | Run | Status |
|---|---|---|---|---|
| Bit-exact filtering | AV1 section 7.17 | 12 of 12 bench runs match the model beat for beat | bench | met on RTL |
| Throughput | at least 800 per mille per lane | 829 per mille (`FIGURE lane_rate_permille`) | bench workload | met on RTL |
| Setup at SS, 1.0 GHz | WNS at least 0 | +12.7 ps, flow timing on the extracted routed design, 5% derates | r07 | met in the flow; sign-off not read |
| Hold at FF | WNS at least 0 | +3.5 ps, same | r07 | met in the flow; sign-off not read |
| Clock insertion at SS | at most 350 ps | 312.0 to 363.0 ps (tree stage, placement parasitics); 303.9 ps mean at global route | r07 | open: final-layout clock report not run |
| Clock skew at SS | at most 80 ps | 51.0 ps (tree stage estimate) | r07 | not measured on the final layout |
| West against east port registers | within 25 ps | 337.9 against 339.7 ps mean (tree stage estimate) | r07 | not measured on the final layout |
| Routing | no marker, signals on M1 to M6 | 0 markers after 5 passes; signals on M2 to M6 | r07 | met in the flow |
| SLVT share | at most 35% of cells | 9.1% | r04 | not measured on r07 |
| Size | about 50,000 cells (estimate) | 131,048 synthesized cells (ceiling 150,000); sign-off size passes | r07 | corrected in the specification |
| Utilization | 54% at floorplan | 56.1% after placement, 58% after routing | r07 | met at floorplan |
| Static IR drop | at most 2% per rail | feed points written (`signoff/ostuni_lr.power.toml`); not read | | open |
| DRC, LVS | no class beyond a stock block's | not read | | open |
| Mutants | 85% and 70% caught | pass on commit 645f78b | sign-off function | met |
| Coverage | 90% lines and branches | passes on commit 645f78b | sign-off function | met |

## Closed and open

Closed: the specification and interface documents, the review table, the reference model and its cases,
the full-size RTL, the self-checking bench with the workload figure, mutants and coverage in CI, the
constraints by mode, scan insertion (16 chains), the clock tree as planned, global and detailed
routing with no overflow and no marker, the timing ECO stage (nothing to repair on r07), fill and GDS.

Open: the complete sign-off run in both modes and its record in `runs/signoff.csv`; the project's own
checks on the final database (clock report at SS, TT and FF, which decides the insertion cap; scan shift
simulation on the final netlist; SLVT share; hand-off views, view check and abutment check); static IR
drop; DRC and LVS; and RTL freeze, which is not declared, because the runs that would show whether the
RTL needs another change have not been read.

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
