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
`doc/design_review.rst`. The RTL was frozen at commit `0be98fc`
(`doc/spec.rst`, section 10.3), and release 1.1 changes it for the SRAM
clock gates alone (commit `9fadec9`).

## Status

**Release 1.0 is signed off**: one `make signoff` from an empty build gave
SIGNOFF PASS at both levels, and every project check in it passed. Its record
is `runs/release-1.0.rst`. The figures below come from that run, on the tree
of commit `8b45f58`. Release 1.0 is named by its commits: that tree, and the
records commit `082b2db`, which changes only records, documents and the
hand-off settings after it.

- The run took 6 h 54 min: engine build 164 min, top build 179 min, top
  sign-off 71 min (drc and lvs included).
- It began on commit `9a3a08f`. Before the top's first stage, the top's flow
  gained the fixes for two misses that a top built from synthesis beside it
  had shown (commits `360d5a0`, `e1fd5a5`, `0a5f3c1`; `runs/closure.rst`,
  section 11):
  - setup -11.0 ps on a die-wide reset path;
  - port skew 54.8 ps against signoff's 49.9 ps.
- The top's rows of `runs/signoff.csv` were recorded from that separate top
  (commit `8b45f58`) before the top's sign-off read them.
- Every stage key computed on `8b45f58` equals the key that the run stored.
- A second run, release-1.0-b, began on a clean checkout of `082b2db` and
  reproduced the release through the top's build and every project check:
  the engine's SIGNOFF PASS, both routed databases equal to the release's
  byte for byte, and the same flat timing and targets. Its machine stopped
  while the top's sign-off was in drc, with 26 checks passed and none
  failed, so the top's drc, levels, goals, faults and record were not judged
  in it (`runs/release-1.0.rst`, section 5).

To build release 1.0 again, check out commit `082b2db` (its tree is that of
`8b45f58` with records added) and run `make signoff` with `build/` empty. Its
Makefile pins the engine at 8 threads on cores 0-7 and the top at 7 threads
on cores 8-14.

**Release 1.1 is in progress and not signed off.** It adds one clock gate in
front of each SRAM macro, opened exactly on the edges where the macro's chip
enable is high, with the function, latencies, constraints and outline of
release 1.0. Done so far, on the engine:

- The power baseline (`runs/power-1.1.rst`) was written before the change:
  87.9% of the SRAM clock edges are idle on the workload, and about 23.7 mW
  of the engine's 52.57 mW should go (19.3 mW at the limits).
- The RTL gates (commit `9fadec9`). `make sram-gates` counts every macro's
  gated edges against its accesses on the workload (80 macros, no idle edge,
  no lost access), and `make sram-gates-fails` sees it fail on five bad
  inputs. The locked bench, probe bench, four-state runs and mutants at both
  levels pass.
- Run engine-route-6 (`runs/engine-1.1.rst`) built the gated engine through
  detailed routing at 14 threads. Gate and tap stand beside each clock pin,
  with a lead of 42 to 57 ps at SS and a clock pin slew of 42.6 ps. On the
  routed database before the hold ECO, signoff's power check reads
  28.75 mW at TT on the workload (estimate, typical-only SRAM views), its
  slack check reads setup +21.4 ps at SS and hold -2.3 ps at FF on 19
  endpoints (left to the ECO), and every SRAM gate's enable has +308 ps of
  setup at SS and +121 ps of hold at FF or more, in both modes.
- The hold ECO then took one round (hold -4.10 to +4.30 ps, setup
  +21.68 ps, 2,469 cells), and the final stage and views followed. A whole
  `signoff run signoff/dtf_engine.toml` on the final engine passes every
  check but `record`, whose power row is still release 1.0's (28.771 mW
  against 52.571 mW, estimate; target at most 36 mW): setup +21.7 ps at SS,
  hold +4.3 ps at FF, skew 80.7 ps, clock slew 55.0 ps, IR drop 0.36%
  (`runs/engine-1.1.rst`, section 6). `make engine-sram-gate-timing` now
  runs in both modes: every gate enable has at least +306 ps of setup at SS
  and +119 ps of hold at FF. Each pair's read path keeps over +215 ps at SS
  (section 7).
- Run top-route-13 built the top on those views (`runs/top-1.1.rst`). A
  whole `signoff run signoff/dtf_top.toml` passes every check but three:
  `record` and `levels` (the power rows of release 1.0 at both levels), and
  `clocks`, where one register's clock pin read 88.9 ps of slew at TT
  against 60. The cause, a leaf-net repeater that the leaf rehome moved as
  if it were a register, is fixed in the flow (commit `76b841e`). On
  top-route-14, built with that fix and the new margins below, signoff's
  clocks, slack and electrical checks pass (clock pin slew 38.8 ps, skew
  70.7 ps, setup +49.4 ps, hold +9.3 ps); its other checks were not run.
  The top draws 237.59 mW at TT on the workload (release 1.0: 427.91 mW;
  estimate). Flat timing passes with func FF hold +4.48 ps (release 1.0:
  +6.74 ps) and setup +21.70 ps; the targets check and the top's scan flush
  pass.
- The recording run (`runs/release-1.1.rst`), a `make signoff` from an empty
  build on a clean clone of `5c88122`, ran in four invocations in one
  checkout and build folder; the top's flow changed twice under it, after
  stops in its tree stage (RSZ-0060 with a 30 ps hold margin, back at 20 in
  `7453c34`) and its global route (GRT-0232, fixed in `9aa7095`). In its
  last invocation (commit `31167fe`):
  - the engine, engine-route-8, gave SIGNOFF PASS: setup +23.9 ps at SS,
    hold +7.75 ps at FF, 28.798 mW at TT on the workload (estimate), skew
    84.0 ps, clock pin slew 53.4 ps;
  - the top, top-route-16, passed every sign-off check but `record`, on
    release 1.0's rows (power 237.96 against 427.91 mW, estimate; cell area
    and wire length): setup +59.3 ps, hold +6.47 ps, skew 73.6 ps, port
    skew 16.7 ps, clock pin slew 30.7 ps, IR drop 0.89%; its hold ECO
    needed no round;
  - flat timing failed at FF on one scan input path, `scan_in[32]`
    (-7.33 ps func, -3.05 ps shift), so the targets check did not run.
    Flat timing takes the port budgets' reference register over every
    register, the engines' included, whose mean is 13.8 ps earlier than
    the top's own. Commit `5368ba9` gives the 34 clk_core scan inputs a
    25 ps hold allowance at global route's repair and in the hold ECO;
    on this top's tree, global route then gave the path +79.8 ps
    (+51.3 ps before).
- Both levels' rows of `runs/signoff.csv` come from that run's sign-off
  reports. The release commit, `e24c4d8`, holds them and the fix of
  `5368ba9`, which the recording run's top did not have.
- The release run, a `make signoff` from an empty build on a clean clone of
  `e24c4d8`, is under way (`runs/release-1.1.rst`, section 4). Its engine
  built in 7,701 s to a database equal byte for byte to the recording
  run's, and gave SIGNOFF PASS with the same figures; its scan flush
  passed, as did the probe bench, four-state runs and `make sram-gates`.
  The top's global route with the allowance gave 563 hold buffers, setup
  +31.3 ps and hold +17.5 ps. The top built in 5,047 s (detailed route
  2,683 s), and its hold ECO needed no round (hold +10.58 ps with the
  allowance, setup +68.77 ps). Flat timing's func sessions passed: FF hold
  +7.75 ps (release 1.0: +6.74 ps), SS setup +23.92 ps. The run was
  stopped at 05:09 UTC during the top's sign-off, with 12,756 s spent on
  the two builds.

Open for release 1.1:
- Release 1.1 is not signed off: the release run has not ended. The top's
  sign-off, the shift-mode flat sessions and the targets check are still to
  come in it, in a second `make signoff` in its checkout and build.
- The run time of `make signoff` (target 6 hours) is not shown in one
  piece. In the release run the two builds took 12,756 s with no ECO round
  at either level; with the top's sign-off (4,276 s in the recording run)
  a run from an empty build comes to about 4.7 hours. When the top's hold ECO does find endpoints under
  its margin, its round routes the whole top again (48 to 53 minutes), and
  the run comes to 6.1 to 6.5 hours. Three attempts at that
  round are recorded (`runs/top-1.1.rst`, section 7): the wider margins,
  an incremental route of the changed nets (no faster: the router works
  through the whole die), and a 30 ps top margin (buffer limit).
- Release 1.0's engine power by cell kind (its rebuild was stopped for
  memory).

Every run is in `runs/` (`runs/closure.rst`, section 10, and
`runs/runs.csv`).

![Routed top](runs/dtf_top_route.png)

The following table gives release 1.0's figures, from its release run on the
tree of commit `8b45f58`. The current tree, with the SRAM clock gates, is not
signed off.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core at SS, engine | 0.998 ns | setup +17.8 ps, TNS 0 | release-1.0, signoff |
| hold, engine | 8 ps uncertainty, every mode and corner | +8.19 ps | release-1.0, signoff |
| clk_core and clk_link at SS, top | 0.998 / 1.996 ns | setup +50.9 ps (signoff, engine views); flat +17.88 ps | release-1.0, signoff and flat-timing |
| hold, top | 8 ps uncertainty, every mode and corner | +9.27 ps at FF (signoff); flat +6.74 ps at FF in both modes | release-1.0, signoff and flat-timing |
| End-of-event latency | exactly 3,200 cycles | 3,200 in every run | release-1.0, bench |
| Hypotheses per engine and event | 512 | 512 issued in the workload (bench-probes); signoff's bench infers 512 at the ports | release-1.0, bench-probes and bench |
| Engine cells | about 26,000 (cells ceiling 52,000 in the locked limits) | 56,083 synthesized; 2,185 hold cells added by the ECO | release-1.0 |
| Top's own cells | about 12,000 (ceiling 24,000) | 7,107 synthesized, 13,261 placed with buffers, clock tree and hold cells | release-1.0, signoff |
| SLVT share | at most 32% at each level | engine 26.2%, top 0% | release-1.0, targets-check |
| Outline | engine at most 28,400 um2, top at most 302,200 um2 | 119.448 x 237.600 um (28,381 um2); 597.8 x 505.4 um (302,169 um2) | release-1.0 |
| Signal layers | M1-M6 engine, up to M7 top, M8-M9 power only | as required | release-1.0, targets-check |
| Static IR drop | 3% per rail, shared 1.5% engine + 1.5% top | engine 0.43%; top 1.06% on the worse rail | release-1.0, signoff |
| Power | no target | engine 52.6 mW, top 428.0 mW with the engines at their own figure (TT, workload) | release-1.0, signoff |
| Top clock | skew 100 ps, port skew 5% | skew 88.1 ps at SS and 77.8 ps at FF; port skew 17.4 ps against 49.9; clock pin slew 45.7 ps against 60 | release-1.0, targets-check and signoff |
| Coverage, mutants | 90%; bars of the limits | pass at both levels; the surviving top mutant proved invisible at the ports (make slot-symmetry) | release-1.0 signoff; slot-symmetry |
| Withdrawn 256x128 macro | none | none in either routed database, GDS or hand-off view | release-1.0, targets-check and handoff |

Closed: both levels' whole sign-off in one `make signoff` run from an empty
build (release 1.0), the hold ECO stage of both levels, flat hold and setup at
both corners, the top's clock skew and port skew (fixed in the tree stage's
hooks: a far leaf rehung, branch buffers centred, the clock gates' tap, the
port registers' leaves), the setup margin of the top's repairs, the port
buffers on every scan output, the top's electrical, clock pin slew and IR
drop, the review findings R3-1 to R3-4, the rebank note (`doc/rebank.rst`,
regenerated from the release run), the hand-off views with their check
(`make handoff` and `handoff-check-fails` on the release run), the
integration notes (`doc/integration.rst`), and CI in parallel.
`signoff/pending` is empty. `doc/integration.rst` carries release 1.0's figures from its records, and
`make integration-note` writes it from the next release build.

Open:
- A `make signoff` on the release's own checkout that runs to its end. The
  release run began on `9a3a08f`, and release-1.0-b, on `082b2db`, stopped
  with its machine during the top's drc (see Status). On that machine a whole
  run takes about 8 hours.
- Flat hold at FF has little margin: +6.74 ps in the release run (it was
  +0.05 ps on top-route-8). On engine-input paths, flat timing reads a few ps
  worse than the ECO sees on the engine views, and the ECO does not see that
  gap (`runs/closure.rst`, sections 10.3 and 11).
- The top's hold ECO took four checks and three rounds (105 minutes) in the
  release run: long wires' slew kept one to three pins over the limit after
  each reroute.
- Figures that rest on the fakeram views are estimates, because those views
  are typical only. signoff's drc reads a sample of each die's windows.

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
| `make signoff` | both levels to GDS with their hold ECO stages, the engine views, `signoff run` whole on each level, and the own checks, in lanes of pinned cores: the engine builds at 14 threads on cores 0-13, beside the probe bench, four-state runs and SRAM gate check on core 14; then the top builds and is signed off at 14 threads on cores 1-14, beside the engine's sign-off and scan flush and then the top's scan flush, flat timing and targets check on cores 0-7. One line an item in `build/signoff_all/summary.txt`, exit 1 on any miss |
| `make bench-probes`, `bench-probes-fails` | the bench on the RTL with a probe in each engine: hypotheses issued, the scan schedule and every best-register step against `tests/cases/*.best`, and its bad inputs |
| `make slot-symmetry`, `slot-symmetry-fails` | proof that the surviving spine tap mutant is invisible at every engine port, and its bad input |
| `make engine-eco`, `make top-eco` | the hold ECO stage on a routed database (`flow/common/eco_hold.tcl`) |
| `make top-hold-groups` | the top's hold buffers by endpoint group with their clock offsets |
| `make top-hold-loss` | every endpoint's hold slack at global route and after routing on the top in `build/top`, and what routing took (summary in `build/h_hold/hold_loss.txt`) |
| `make handoff`, `handoff-check-fails`, `rebank-note`, `integration-note`, `integration-note-fails` | the hand-off views of both levels with their manifest and check, its bad inputs, `doc/rebank.rst`, and `doc/integration.rst` from a release build with its bad inputs |
| `make engine-views` | engine synthesis to GDS in `build/engine`, then its LEF and Liberty (one corner a session) in `build/engine/views` |
| `make top-gds` | the engine views if needed, then top synthesis to GDS in `build/top` |
| `make scan-flush-engine`, `scan-flush-top`, `scan-flush-fails` | scan shift simulation through every chain, and its bad input |
| `make flat-timing`, `targets-check`, `flat-timing-fails`, `targets-check-fails` | flat timing of both levels and the targets that `signoff` does not measure, and their bad inputs |
| `make xprop`, `xprop-fails` | four-state reset runs in Icarus, and their bad inputs |
| `signoff run signoff/dtf_engine.toml` | the engine's whole sign-off (about 30 minutes) |
| `signoff run signoff/dtf_top.toml` | the top's whole sign-off (about 60 minutes, most of it drc) |
| `make top-power-sources` | writes `signoff/dtf_top_power.toml`, the bump feed points, again from the floorplan |
| `make sram-gates`, `sram-gates-fails` | every SRAM macro's gated clock edges counted against its accesses on the workload, and its bad inputs |
| `make engine-sram-gate-timing` | each SRAM gate's enable slack (setup at SS, hold at FF) and each SRAM clock pin's arrival and slew on the final engine, in both modes |
| `make power-breakdown`, `power-breakdown-fails` | the engine's power from its last sign-off report by cell kind (SRAM rows, clock, registers, logic, hold cells), and its bad input |
| `make cases` | regenerate `tests/cases` from `model/gen_cases.py` |

`build/` holds every result and is never committed.
