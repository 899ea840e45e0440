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

Both levels are signed off in whole `signoff run`s, but **release 1.0 is not
made**: the two verdicts below come from separate runs.

- Engine: run engine-route-5, built from an empty build (flow of commit
  `14628d1`, RTL `0be98fc`), gives SIGNOFF PASS in the whole `signoff run`
  inside `make signoff`. A second `make signoff` from an empty build
  (begun at commit `9a3a08f`) rebuilt it with the same results and views
  byte for byte, and its engine sign-off passed again.
- Top: run top-route-8 (flow of commit `227e8db`, on the views of
  engine-route-5, built from the placement of top-route-6) gives SIGNOFF PASS
  in a whole `signoff run signoff/dtf_top.toml --record`, drc and lvs
  included (57 minutes on 8 cores; `runs/top-route-8-signoff.txt`).
- The project's own checks on top-route-8 and engine-route-5 pass:
  `make flat-timing` (all four sessions; hold +0.05 ps at FF, see Open),
  `make targets-check` (18 of 18; top clock skew 74.0 ps at SS, 67.4 ps at
  FF), `scan-flush-top` (35 chains). The engine's scan flush, probe bench and
  four-state runs passed in both `make signoff` runs.
- Built from synthesis rather than from top-route-6's placement, the top
  missed setup (-11.0 ps, a die-wide reset path) and would have missed
  signoff's port skew (54.8 ps against 49.9). Both are fixed in the flow
  (commits `360d5a0`, `e1fd5a5`, `0a5f3c1`; `runs/closure.rst`, section 11):
  setup repair after the tree and at global route aims 25 ps above zero, and
  the leaves of the output port registers get clock buffers until those
  registers lie near the mean arrival.

Every run is in `runs/` (`runs/closure.rst`, section 10, and
`runs/runs.csv`).

![Routed top](runs/dtf_top_route.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core at SS, engine | 0.998 ns | setup +17.8 ps, TNS 0 | engine-route-5, signoff |
| hold, engine | 8 ps uncertainty, every mode and corner | +8.19 ps | engine-route-5, signoff |
| clk_core and clk_link at SS, top | 0.998 / 1.996 ns | setup +56.2 ps (signoff, engine views); flat +17.88 ps | top-route-8, signoff and make flat-timing |
| hold, top | 8 ps uncertainty, every mode and corner | +8.65 ps at FF (signoff); flat +0.05 ps at FF in both modes | top-route-8, signoff and make flat-timing |
| End-of-event latency | exactly 3,200 cycles | 3,200 in every run | bench |
| Hypotheses per engine and event | 512 | 512 issued in the workload (make bench-probes); signoff's bench infers 512 at the ports | bench-probes, bench |
| Engine cells | about 26,000 (cells ceiling 52,000 in the locked limits) | 56,083 synthesized; 2,185 hold cells added by the ECO | engine-route-5 |
| Top's own cells | about 12,000 (ceiling 24,000) | 7,107 synthesized, 12,886 placed with buffers, clock tree and hold cells | top-route-8, signoff |
| SLVT share | at most 32% at each level | engine 26.2%, top 0% | make targets-check, top-route-8 |
| Outline | engine at most 28,400 um2, top at most 302,200 um2 | 119.448 x 237.600 um (28,381 um2); 597.8 x 505.4 um (302,169 um2) | engine-route-5, top-route-8 |
| Signal layers | M1-M6 engine, up to M7 top, M8-M9 power only | as required | make targets-check |
| Static IR drop | 3% per rail, shared 1.5% engine + 1.5% top | engine within its share (signoff pass); top 0.965% on the worse rail | engine-route-5 and top-route-8, signoff |
| Power | no target | engine 52.6 mW, top 427.9 mW with the engines at their own figure (TT, workload) | engine-route-5 and top-route-8, signoff |
| Top clock | skew 100 ps, port skew 5% | skew 74.0 ps at SS and 67.4 ps at FF; port skew 26.0 ps against 49.9; clock pin slew 50.8 ps against 60 | make targets-check and signoff, top-route-8 |
| Coverage, mutants | 90%; bars of the limits | pass at both levels; the surviving top mutant proved invisible at the ports (make slot-symmetry) | signoff, slot-symmetry |
| Withdrawn 256x128 macro | none | none in either routed database, GDS or hand-off view | make targets-check, make handoff |

Closed: both levels' whole sign-off (in separate runs), the hold ECO stage of
both levels, flat hold and setup at both corners, the top's clock skew (a leaf
buffer hung 393 um from its branch, a west-heavy tree and the clock gates'
tap, fixed in the tree stage's hooks), the port buffers on every scan output,
the top's electrical, clock pin slew, port skew and IR drop, the review
findings R3-1 to R3-4, the rebank note (`doc/rebank.rst`, from engine-route-5
and top-route-8), the hand-off views with their check (`make handoff` and
`handoff-check-fails` pass on engine-route-5 and top-route-8), the
integration notes (`doc/integration.rst`) with those runs' figures, and CI in
parallel. `signoff/pending` is empty.

Open:
- `make signoff` whole from an empty build in one run, and release 1.0. At
  the stage times measured (engine synthesis to views 164 minutes, top about
  100 to 120 minutes, top sign-off about 60 minutes) it takes about five and
  a half hours.
- Flat hold at FF is met with little margin: +0.05 ps on top-route-8 (a
  spine tap into `u_engine_0`, where the ECO on the engine views read at least
  +8.65 ps) and +3.17 ps on top-route-9 (`runs/closure.rst`, sections 10.3
  and 10.4). The ECO times the engines by their views and does not see that
  gap.
- Figures that rest on the fakeram views are estimates, because those views
  are typical only. signoff's drc reads a sample of each die's windows (612
  of the top's).

## Required tools

- `signoff` (the project's sign-off command, read with `signoff help`); only
  SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout's Python
  module, Python 3.11, GNU make.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command (called by `.ci/run`): its parts run at once, each pinned to its own cores (flow on 0-4, simulations on 5-14), with the wall time of each in `build/ci_times.txt`: cases regenerated and compared; `signoff run --only lock,design,bench,faults,coverage` at the engine and `lock,design,bench,coverage` at the top; `mutants` at both levels; the probe bench and its bad inputs; the four-state reset runs and their bad inputs; the targets check on its bad inputs; the engine flow through placement with its constraint, supply and floorplan checks; `signoff run --early` on the placed engine and on the top's netlist synthesized against views of the placed engine |
| `make signoff` | both levels to GDS with their hold ECO stages, the engine views, `signoff run` whole on each level, and the own checks, in two lanes of pinned cores: the engine builds alone (8 threads, cores 0-7); then the top builds (7 threads, cores 8-14) beside the engine's sign-off, scan flush, probe bench and four-state runs, and the top's sign-off runs beside the top's scan flush, flat timing and targets check. One line an item in `build/signoff_all/summary.txt`, exit 1 on any miss |
| `make bench-probes`, `bench-probes-fails` | the bench on the RTL with a probe in each engine: hypotheses issued, the scan schedule and every best-register step against `tests/cases/*.best`, and its bad inputs |
| `make slot-symmetry`, `slot-symmetry-fails` | proof that the surviving spine tap mutant is invisible at every engine port, and its bad input |
| `make engine-eco`, `make top-eco` | the hold ECO stage on a routed database (`flow/common/eco_hold.tcl`) |
| `make top-hold-groups` | the top's hold buffers by endpoint group with their clock offsets |
| `make handoff`, `handoff-check-fails`, `rebank-note` | the hand-off views of both levels with their manifest and check, its bad inputs, and `doc/rebank.rst` |
| `make engine-views` | engine synthesis to GDS in `build/engine`, then its LEF and Liberty (one corner a session) in `build/engine/views` |
| `make top-gds` | the engine views if needed, then top synthesis to GDS in `build/top` |
| `make scan-flush-engine`, `scan-flush-top`, `scan-flush-fails` | scan shift simulation through every chain, and its bad input |
| `make flat-timing`, `targets-check`, `flat-timing-fails`, `targets-check-fails` | flat timing of both levels and the targets that `signoff` does not measure, and their bad inputs |
| `make xprop`, `xprop-fails` | four-state reset runs in Icarus, and their bad inputs |
| `signoff run signoff/dtf_engine.toml` | the engine's whole sign-off (about 30 minutes) |
| `signoff run signoff/dtf_top.toml` | the top's whole sign-off (about 60 minutes, most of it drc) |
| `make top-power-sources` | writes `signoff/dtf_top_power.toml`, the bump feed points, again from the floorplan |
| `make cases` | regenerate `tests/cases` from `model/gen_cases.py` |

`build/` holds every result and is never committed.
