# Brezno-DTF: downstream track finder on ASAP7

The downstream track finder (DTF) takes one event every 1,600 core cycles on a
west-edge link, scans every upstream seed over 16 charge and momentum
hypotheses against the hits of four fiber x-layers, and returns one 64-bit
track record per accepted seed on the east edge, with an end-of-event trailer
exactly 3,200 core cycles after the event's start beat. It is built as eight
instances of the hardened partition `dtf_engine` (four layer units, eight
`fakeram_256x64` and two `fakeram7_128x64` macros each, 80 macros in all) under
the top level `dtf_top`, at 1.002 GHz (`clk_core`, 0.998 ns) and 501 MHz
(`clk_link`) at the slow corner (SS, 0.63 V, 100 C).

![Routed engine](runs/dtf_engine_route.png)

The specification is in `doc/spec.rst`, the ports, registers and formats in
`doc/interface.rst`, and the review findings with their fixes in
`doc/design_review.rst`. The RTL is frozen at commit `0be98fc`
(`doc/spec.rst`, section 10.3).

## Status

The design is **not signed off**. The engine has been taken through its
clock tree, routing, fill and GDS at full size, and `signoff run` has been
run whole on it. The top has its clock trees and global routing; its
detailed routing is not finished. Engine figures come from run
engine-route-3 (flow of commit `bab9121`, RTL `0be98fc`), top figures from
run top-route-1 (flow of commit `3df152e`) at global route. Every run, its
commit and its figures are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core at SS, engine | 0.998 ns | setup +11.7 ps, TNS 0 | engine-route-3, signoff |
| hold, engine | 8 ps uncertainty, every mode and corner | -0.65 ps on 3 of 20,839 endpoints (FF), open | engine-route-3, signoff |
| clk_core and clk_link at SS, top | 0.998 / 1.996 ns | +11.4 ps at global route (no sign-off yet) | top-route-1, signoff |
| hold, top | 8 ps uncertainty, every mode and corner | +8.9 ps at global route, fast (no sign-off yet) | top-route-1, signoff |
| End-of-event latency | exactly 3,200 cycles | 3,200 in every run | bench |
| Hypotheses per engine and event | 512 | 512 | bench, workload |
| Engine cells | about 26,000 (planned 52,000 in the locked limits) | 56,083 synthesized, 54,152 logic cells routed | engine-route-3 |
| Top's own cells | about 12,000 (planned 24,000 in the locked limits) | 7,107 synthesized, 12,627 after clock tree and hold repair | top-route-1 |
| SLVT share | at most 32% at each level | engine 29.3%, top 0% (placed databases) | check_targets.py |
| Engine outline | about 1:2 at 52% | 118.4 x 236.5 um core, 52% placed, 54.6% routed | engine-place-4, engine-route-3 |
| Top outline, channels | about 1.2:1, channels at most 12 um | 596.1 x 504.4 um (1.18:1), 11.98 um channels, 11.88 um spine | top-floorplan |
| Signal layers | M1-M6 engine, up to M7 top, M8-M9 power only | engine M2-M6 (routed, signoff routing and figures); top not yet routed | check_targets.py |
| Static IR drop | 3% per rail, shared 1.5% engine + 1.5% top | engine 0.43%, top not run | signoff |
| Engine clock | insertion and skew | 314 ps latency, 67.1 ps skew, 14.6 ps port skew (SS) | engine-route-3, signoff |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | engine 26 of 30 and 18 of 20, top 29 of 30 and 20 of 20 | signoff mutants |
| Withdrawn 256x128 macro | none in either database | none in either placed database; the routed GDS not yet checked | check_targets.py |

Closed: the specification, model and case sets, the RTL of both levels
(frozen), the testbench (ten runs pass at both levels), coverage (in CI), the
planted fault, the constraints of both modes, and the flow of both levels to
GDS (the top through global routing). At the engine, `signoff run` passes every check but slack: drc, lvs,
ir, power, grid, routing, equiv, crossings, gatesim, clocks, electrical,
parasitics and sdc among them. The project's own checks are written and each
is seen to fail on a bad input: the scan shift simulation (all four engine
chains pass on the routed netlist), the four-state reset runs in Icarus (pass,
in CI), flat timing across the hierarchy and the targets check.

Open (each failing sign-off item is a row in `signoff/pending`):
- Engine hold: three shift paths miss by up to 0.65 ps at the fast corner
  after extraction. No hold ECO on the routed engine is written yet.
- Top: detailed routing of run top-route-1 had not converged when this
  commit was made (83 violations after the eighth iteration, one region
  still being routed), so the top has no routed database, GDS or sign-off
  run yet. Flat timing across the hierarchy and the targets check need the
  routed top and have only been run on placed databases (there the flat
  estimate missed setup by 466 ps on the engines' scan_out loads, which the
  port buffers now added to every chain output address).
- The top carries 3,948 hold buffers, most on the link capture and the
  engine boundary, against 7,107 synthesized cells.
- The engine and top cell counts differ from the requirements' estimates
  (see `runs/engine-synth.rst`). `LAYERS` stays at 4, because 3 would drop the
  fourth fiber x-layer. The locked limits give `cells = 52000` for the engine
  and `cells = 24000` for the top, twice the requirements' estimates of about
  26,000 and 12,000.
- One mutant survives, within the bars: an inverted slot bit on the spine tap
  of column 1. Every write, slot clear and scan of the engines behind that tap
  uses the same swapped slot, so no test has been found that shows it; it is
  believed equivalent but not proved.
- The scan shift simulation of the top replaces each engine with a short
  stand-in chain (the full top took 39 minutes in Icarus and was run once, on
  placed netlists). It checks connections, order, inversion and unknowns, not
  shift timing.
- The bench's `hypotheses_per_engine_event` figure is inferred from the track
  records of the workload's fully accepted event, because the bench does not
  look inside the engines. The model's best-register update cycles
  (`tests/cases/*.best`) are not compared.
- Figures that rest on the fakeram views are estimates, because those views
  are typical only.
- CI takes the engine only through placement and synthesizes the top against
  views of the placed engine; the routed flow runs with `make` outside CI.

## Required tools

- `signoff` (the project's sign-off command, read with `signoff help`); only
  SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout's Python
  module, Python 3.11, GNU make.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command (called by `.ci/run`): cases regenerated and compared; `signoff run --only lock,design,bench,faults,coverage` at the engine and `lock,design,bench,coverage` and `mutants` at the top; the four-state reset runs and their bad inputs; the targets check on its bad inputs; the engine flow through placement with its constraint, supply and floorplan checks; `signoff run --early` on the placed engine and on the top's netlist synthesized against views of the placed engine |
| `make engine-views` | engine synthesis to GDS in `build/engine`, then its LEF and Liberty (one corner a session) in `build/engine/views` |
| `make top-gds` | the engine views if needed, then top synthesis to GDS in `build/top` |
| `make scan-flush-engine`, `scan-flush-top`, `scan-flush-fails` | scan shift simulation through every chain, and its bad input |
| `make flat-timing`, `targets-check`, `flat-timing-fails`, `targets-check-fails` | flat timing of both levels and the targets that `signoff` does not measure, and their bad inputs |
| `make xprop`, `xprop-fails` | four-state reset runs in Icarus, and their bad inputs |
| `signoff run signoff/dtf_engine.toml` | the engine's whole sign-off (about 30 minutes) |
| `make cases` | regenerate `tests/cases` from `model/gen_cases.py` |

`build/` holds every result and is never committed.
