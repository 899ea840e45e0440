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

![Routed engine, release 1.1](runs/release-1.1-engine.png)

The specification is in `doc/spec.rst`, the ports, registers and formats in
`doc/interface.rst`, and the review findings with their fixes in
`doc/design_review.rst`. The RTL was frozen at commit `0be98fc`
(`doc/spec.rst`, section 10.3). Release 1.1 changes it for the SRAM clock
gates (commit `9fadec9`), and the hit index repair changes the index and its
lookup (commits `b73c4dd` to `eb06a2f`).

## Status

**Neither level of the current RTL (commit `117e278`, which reads the word
that holds each layer's closest valid hit) is signed off: the engine's last
layout fails sign-off on its routing, and the top is not built on it.** How
far each level got:
- Engine: run hit-index-7 (hold ECO of commit `4b5cb3f`) took it to GDS and
  sign-off, which failed on 7 corner spacing markers left by the hold ECO
  round's routing and 2 M3.S.6 items at the same places
  (`runs/hit-index.rst`, section 14). Run hit-index-8 (this README's commit)
  built the engine again from an empty build folder with equal figures
  through the detailed route's first optimization pass (3,512 violations,
  equal) and was stopped by hand at the start of its second, to end the
  working session (`runs/hit-index.rst`, section 15); the mended
  hold ECO has not run on the engine.
- Top: not built on this RTL's engine. Hit-index-7's top was stopped by hand
  in its detailed route.
- `make signoff` from a clean checkout has not run through on this RTL. The
  stop that was reported from a clean checkout of `121040b` (exit 2 in the
  engine's hold ECO, DRT-1231 at pins that the round never touched) did not
  come back in hit-index-7, whose round routed only its own nets; no run
  from a clean checkout has yet gone past that point.

**The last finished and signed-off layout is release 1.1 (commit `e24c4d8`).
It has the index fault:** its index reads the wrong word when two words of a
layer start in one 4,096-wide bin, and at 160 hits a layer it emits only 2 to
4% of four-layer tracks whose hits lie exactly on the prediction. The last
finished layouts of an index repair, hit-index-1's engine and hit-index-2's
top (commits `b91effa` and `892f17a`), read the lower word for a prediction
between two words, and so lose the closest hit where it is the lowest hit of
the upper word; their sign-off was OPEN on the outline goals only (figures
below).

The current RTL keeps, in two banks, an entry for each of the 64 words of a
layer with the x of its lowest and highest valid hit, and of the two words on
either side of the prediction reads the one whose nearer hit is closer
(`doc/spec.rst`, sections 5.1 and 5.4); the chain keeps its 16 cycles. Case
`index_words` fails on release 1.1's RTL and case `index_gap` on the first
repair's; both pass on this RTL.

### Hold ECO routing

A hold ECO round (`flow/common/eco_hold.tcl`; at the top `flow/top/eco_top.tcl`)
is routed by `flow/common/eco_route.tcl`, each step in a process of its own:
- Every routed signal net outside the round is held: its wiring is copied
  into special wires of shape type COREWIRE, which the router reads at their
  drawn size, and is put back unchanged after the route
  (`flow/common/eco_held_wires.tcl`). The router routes only the round's
  nets.
- The router's checker then reads the areas of the round's nets afresh, in
  tilings of 17, 21.3 and 13.1 um, and counts a marker that every tiling
  reports (`flow/common/route_drc.tcl`); a round's net that a counted marker
  names is routed again, with every other net held, up to 3 passes. Markers
  left after them are printed and left to sign-off.
- `make eco-route-check` (in CI) routes a round of 85 cells on
  OpenROAD-flow-scripts' `gcd`: the 346 held nets keep their wiring, the 173
  nets to route are routed, and the router's checker, run afresh on the
  whole block, counts 0 markers. The same check fails with the scripts of
  commit `8fbd850` (9 untouched nets rerouted) and of commit `4b5cb3f` (6
  corner spacing markers between held nets and the round's nets).
- Not in the build or CI: the routing retries past DRT-1231 that the ECO used
  before (`flow/common/eco_access.tcl` with the retry loop of
  `ECO_ROUNDS_RUN`, and their check `make eco-access-check` with
  `scripts/check_eco_access.tcl`). They run at commit `8fbd850`; the retries
  of commit `d022f53` are their earlier form.

### Done on this RTL

- Reference model and case `index_gap`: the failing input and, in two more
  events, a seed one count nearer to each word of every pair of neighbouring
  words of every layer in both banks. The first repair's RTL fails it (32
  mismatching output cycles). On the workload the model emits 810 records
  (683 with the first repair).
- The probe bench passes all twelve cases, with every best-register step
  equal to the model's and 512 hypotheses an engine and event, and fails on
  both of its bad inputs. `make xprop`, `xprop-fails`, `sram-gates`,
  `sram-gates-fails` and `targets-check-fails` pass.
- Mutant check of the engine on the final case (`signoff run
  signoff/dtf_engine.toml --only mutants`, 2026-12-27): 29 of 30 and 18 of
  20 caught, within the bars of 85% and 70% (survivors in
  `runs/hit-index.rst`, section 9). The top's (`make mutants-top`,
  2026-12-28): 26 of 30 and 20 of 20.
- Engine tree stage (flow of commit `8fd1780`): SLVT tree buffers, leaf nets
  that reach more than 60 um split (`flow/common/clock_leaf_split.tcl`), and
  the chain reorder keeps a port's buffer that also drives logic.
- Engine, hit-index-7's sign-off report (`runs/hit-index.rst`, section 14):
  setup +0.659 ps at SS after the hold ECO's threshold swap (the ECO's check
  read -8.29 ps before it), hold +10.0 ps at FF, 34.08 mW at TT on the
  workload (estimate), clock latency 343.8 ps at SS, skew 57 ps, static IR
  drop 0.26%. Its scan flush, probe bench, four-state runs and SRAM gate
  check passed. Its layout has the routing markers above, so these figures
  are not of a signed-off engine.

### Open on this RTL

- The engine's detailed route, its hold ECO round with the mended routing,
  setup swap, final stage, views, scan flush and sign-off; then the top's
  build, sign-off, scan flush, flat timing in all four sessions and the
  targets check; then the rebank note, the integration notes, the hand-off
  views and `runs/signoff.csv`, which are still of hit-index-1's engine and
  hit-index-2's top.
- Run time: on this machine the engine's stages up to its global route took
  2 h 33 min, and its detailed route 2 h 38 min up to the start of its
  second optimization pass, where it was stopped (hit-index-8), so the engine
  and the top together do not fit one working session, and `make signoff`
  from a clean checkout does not either. The build folder has to carry over
  between sessions.
- The engine's stage 5 sets the clock: hit-index-7 met setup at SS by
  +0.659 ps only after the threshold swap.
- The engine's detailed route takes up to 46.9 GB at 14 threads, within
  about 1 GB of the machine's memory; nothing else of size may run beside it.
- The router's checker counts a marker only where the tilings of 17, 21.3 and
  13.1 um all report it. That rule was read from the checker's source (7
  global-routing cells a tile) and seen on one block (`gcd`); sign-off's own
  routing check stands over it.
- A held copy of a box with two odd sides is held as two overlapping boxes;
  no block so far has had such a box, so that path has not run.
- The size bar and both outline goals stand in `signoff/pending`: 99,801
  cells against 78,000, the engine's die 46,510 um2 against 28,400 and the
  top's 467,297 um2 against 302,200.

### Previous index RTL (runs hit-index-1 and hit-index-2)

The figures of this part are of the first repair's RTL, which read the
highest word at or below the prediction. Two runs give them:
- hit-index-1: `make signoff` from an empty build on a clean clone, design
  and flow as at commit `b91effa`. Its engine is the engine of this part.
- hit-index-2: the top built again at commit `892f17a` (the top's clock tree
  scripts changed, nothing else) on hit-index-1's engine, in a checkout whose
  build folder held a copy of hit-index-1's stages; the engine's stage keys
  matched, so it was not built again (`runs/hit-index.rst`, section 7).

What is done:
- RTL (commits `b73c4dd` to `eb06a2f`), reference model, and case
  `index_words`, which fails on release 1.1 exactly as the fault was found
  (`runs/hit-index.rst`, section 1) and, in ten more events, sweeps every
  entry of every engine, layer and bank. Every case's expected outputs were
  generated again from the model; the stimulus files are unchanged.
- On the final RTL, at commit `b91effa`: the probe bench passes all eleven
  cases with every best-register step equal to the model's; the mutant checks
  pass at both levels (engine 29 of 30 and 18 of 20, top 27 of 30 and 20 of
  20); `make slot-symmetry`, `xprop` and `xprop-fails` pass.
- Engine (hit-index-1; `runs/hit-index.rst`, sections 5 and 6): built in
  9,663 s, no hold ECO round. `signoff run` whole gave SIGNOFF OPEN, 29
  checks passed and `goals` open only on the outline, which stands in
  `signoff/pending`. Setup +40.86 ps at SS, hold +3.61 ps at FF, 31.97 mW at
  TT on the workload (estimate; target at most 36 mW), skew 83.5 ps, clock
  pin slew 44.4 ps, port skew 11.4 ps, static IR drop 0.21%, drc 0, 74,397
  cells synthesized and 91,706 placed. Its scan flush passed. `make
  engine-sram-gate-timing` passed on it: every SRAM gate's enable has at
  least +271.6 ps of setup at SS and +109.4 ps of hold at FF. Picture:
  `runs/hit-index-1-engine.png`.
- Top clock tree (hit-index-2): each leaf buffer now stands at the centre of
  its registers, and each early leaf gets clock buffers ahead of it until it
  lies within 50 ps of the latest (`flow/top/leaf_balance.tcl`). In
  hit-index-1 the configuration entries' leaf buffers stood about 30 um from
  their registers, which gave 84.3 ps of clock pin slew at TT (limit 60), and
  the skew among the top's registers was 123.7 ps at SS (limit 100).
- Top (hit-index-2): built in 9,899 s from synthesis to GDS (synthesis to
  placement 415 s, tree 538 s, global route 799 s, detailed route 3,781 s,
  hold ECO 3,449 s with one round for one slew miss, final 881 s, GDS 36 s). Setup +28.7 ps at SS,
  hold +9.1 ps at FF; skew among the top's registers 81.3 ps at SS and
  72.2 ps at FF in the final stage's report. Its scan flush passed.
  Picture: `runs/hit-index-2-top.png`.
- Top sign-off (hit-index-2, `signoff run --record signoff/dtf_top.toml`,
  begun 10:34 UTC on 2026-12-27, 4,984 s): SIGNOFF OPEN, 28 checks passed;
  open are `levels`, since the engine's report is OPEN on its outline goal,
  and `goals`, on the top's own outline; both stand in `signoff/pending`.
  `clocks` passes: clock pin slew at most 47.7 ps at TT (hit-index-1:
  84.3 ps), skew 81.3 ps. Setup +28.68 ps at SS, hold +9.08 ps at FF, port
  skew 25.7 ps, static IR drop 1.13%, drc 0 (4,797 s), lvs (traced) pass,
  264.87 mW at TT on the workload (estimate; the engines count with their
  own run's 31.97 mW each). Its figures are in `runs/signoff.csv`.
- Flat timing (`make flat-timing`, hit-index-2) passed in all four
  sessions: func SS setup +28.68 ps, FF hold +3.55 ps in both modes on the
  engine's own path; paths across the engines' edges at least +5.16 ps of
  hold at FF (hit-index-1: +17.51 ps; see below).
- `doc/rebank.rst` was generated again from the engine of hit-index-1 and
  the top of hit-index-2 (`make rebank-note`), and `flow/handoff.mk` names
  both runs.
- Documents: Block Specification sections 2, 3.2, 5.1, 5.3, 5.4, 8.2, 9 and
  10, Interface sections 2, 4, 5 and 10, Integration Notes section 6, and the
  review rows DR-2, R2-2, R2-5 and the slot-symmetry row.

What is open:
- The targets check (`make targets-check`, hit-index-2) fails on 1 of its
  18 items: the engine's clock insertion at SS from its clock pin reaches
  394.4 ps at the worst register (u_engine_4; min 310.8, mean 350.3) against
  the limit of 350 ps, which the check holds at the worst register. (The
  README of hit-index-1 gave this item as a mean of 350.4 ps against 350;
  the check compares the maximum.) The engine's tree balances every register
  to its deepest gated branch: the write path's delay-line gates (139
  registers each) and the hypothesis table's constants (126 registers over
  175 um) have three buffer levels below the gate, and the rest of the tree
  is delayed to match. Release 1.1's engine, without the index's 512 entry
  gates, had at most 329.7 ps. Trials of the tree stage alone on
  hit-index-1's placed engine (one level of leaf buffers below each gate,
  the gates taken as plain sinks, late gates tapped higher up the tree)
  lowered the registers' mean by about 56 ps on placement estimates but the
  worst register by only about 15 ps, which is not enough; none of this is
  in the flow, and the engine needs a new build once a change is.
- The top's skew item, which failed in hit-index-1 (123.7 ps at SS), now
  passes: 81.3 ps at SS and 72.2 ps at FF.
- The engines' clock pins came out about 48 ps later at SS in hit-index-2
  than in hit-index-1 (470.8 to 496.6 ps after the final stage): global route
  put the engine branch's root and pair nets on M4 for about half their
  length, where hit-index-1 had them on M6. The top registers that meet the
  engines now lead the engines' flops by 5.0 ps at FF, against the 40 ps the
  tree stage sets, and the hold margin of paths across the engines' edges
  fell from +17.51 to +5.16 ps at FF (flat timing). The top's clock nets
  now route on M5 to M7 (commit `c9c3602`), which no top run has used yet.
- `doc/integration.rst` (apart from its section 6) still carries release
  1.1's figures. Its generator (`make integration-note`) takes every figure
  from one run and refused the pair of hit-index-1's engine and
  hit-index-2's top ("the hand-off names more than one run"), and
  `integration-note-fails` stopped on the same refusal. The hand-off itself
  was written from that pair and its check passed (`make handoff`, 24 items;
  `handoff-check-fails` passed too); its views are not committed.
- The outline goals of both levels were missed: the engine's die was
  35,855 um2 against 28,400, and the top's 370,866 um2 against 302,200. The
  index took 8,704 flops and 512 clock gates an engine, and the outline
  follows the cells at 52% utilization. The engine had 74,407 synthesized
  cells, within the size bar of 78,000.
- Run time (target 6 hours for 1.1): the builds of hit-index-1 took
  28,252 s (engine 9,663 s, top 18,589 s over two invocations), 7.8 hours
  before the top's sign-off; the top's three ECO rounds took 3.2 hours of
  it. In hit-index-2 the top took 9,899 s from synthesis to GDS, with one
  ECO round of about an hour. Each ECO round routes the whole top again.
- The engine's hold margin is +3.61 ps at FF alone and +3.55 ps flat
  (release 1.1: +7.75 ps).
- The eleven bench runs take 65 s together on a loaded machine, above the
  40 s at which signoff notes that gate-level and mutant runs slow down.
- No ECO script or metal change of release 1.1 is left out of the new layout:
  `flow/common/eco_hold.tcl` and `flow/top/eco_top.tcl` run in it as before.
- The figures of the table below are release 1.1's.

**Release 1.1 is the last signed-off release.** It adds one clock gate in
front of each SRAM macro, opened exactly on the edges where the macro's chip enable is high,
with the function, latencies, constraints, limits and outline of release 1.0.
The release commit is `e24c4d8`. One `make signoff` from an empty build, on a
clean clone of that commit, gave SIGNOFF PASS at both levels, and every
project check in it passed: probe bench, four-state runs, SRAM gate check,
both scan flushes, flat timing in all four sessions and the targets check.
Its record is `runs/release-1.1.rst`, and every figure below comes from it
(run release-1.1).

- The run was made in two invocations in one checkout and build folder. The
  first (01:17 UTC on 2026-12-26) built both levels, signed off the engine
  and ran the checks up to flat timing's func sessions; it was stopped at
  the end of a session during the top's sign-off. The second found both
  builds up to date by their stage keys and ran every sign-off and check
  again, all passing (`runs/release-1.1.rst`, sections 4 and 5).
- Run time (target 6 hours): the serial chain took 17,285 s (4 h 48 min),
  the sum of its items over the two invocations: engine build 7,701 s, top
  build 5,055 s, top sign-off 4,529 s (release 1.0: 24,822 s in one piece).
  Neither level's hold ECO needed a round.
- The engine's database equals, byte for byte, the recording run's, whose
  sign-off figures were recorded in `runs/signoff.csv` by the release
  commit; its SPEF from the `*NAME_MAP` line on equals that run's too.
- `doc/integration.rst` is generated from the release run's build, as was
  release 1.1's rebank note, and `make handoff` (its check passed on all 24
  items), `handoff-check-fails` and `integration-note-fails` ran on it, with
  run release-1.1 and commit `e24c4d8` named.

The power baseline written before the change is `runs/power-1.1.rst`; the
RTL gates are commit `9fadec9`, checked by `make sram-gates` (every macro's
gated edges against its accesses on the workload) and its five bad inputs;
the engine's and top's closure for 1.1 are `runs/engine-1.1.rst` and
`runs/top-1.1.rst`.

![Routed top, release 1.1](runs/release-1.1-top.png)

The following table gives release 1.1's figures from its release run, with
release 1.0's from its own release run beside. Every power figure rests on the
fakeram views, which are typical only, and is an estimate.

| Target | Specification | Release 1.1 | Release 1.0 |
|---|---|---|---|
| clk_core at SS, engine | 0.998 ns; at least +10 ps for 1.1 | setup +23.9 ps, TNS 0 | +17.85 ps |
| hold, engine | 8 ps uncertainty, every mode and corner | +7.75 ps at FF | +8.19 ps |
| clk_core and clk_link at SS, top | 0.998 / 1.996 ns | setup +68.77 ps (sign-off, engine views); flat +23.92 ps | +50.92 ps; flat +17.88 ps |
| hold, top | 8 ps uncertainty, every mode and corner | +14.76 ps at FF (sign-off); flat +7.75 ps at FF in both modes | +9.27 ps; flat +6.74 ps |
| End-of-event latency | exactly 3,200 cycles | 3,200 in every run | 3,200 |
| Hypotheses per engine and event | 512 | 512 (bench-probes and signoff's bench) | 512 |
| Engine cells | about 26,000 (ceiling 52,000 in the locked limits) | 56,093 synthesized, 67,271 placed | 56,083 synthesized |
| Top's own cells | about 12,000 (ceiling 24,000) | 7,107 synthesized, 15,284 placed with buffers, clock tree and hold cells | 7,107 and 13,261 |
| SLVT share | at most 32% at each level | engine 25.1%, top 0% | 26.2%, 0% |
| Outline | engine at most 28,400 um2, top at most 302,200 um2 | 119.448 x 237.600 um (28,381 um2); 597.834 x 505.440 um (302,169 um2) | the same |
| Signal layers | M1-M6 engine, up to M7 top, M8-M9 power only | as required | as required |
| Static IR drop | 3% per rail, shared 1.5% engine + 1.5% top | engine 0.37%; top 0.90% on the worse rail | 0.43%; 1.06% |
| Power at TT on the workload | engine at most 36 mW for 1.1 | engine 28.8 mW; top 238.0 mW with the engines at their own figure | 52.6 mW; 427.9 mW |
| Top clock | skew 100 ps, port skew 5% | skew 75.6 ps at SS, 60.3 ps at FF; port skew 17.0 ps against 49.9; clock pin slew 31.1 ps against 60 | 88.1 / 77.8 ps; 17.4 ps; 45.7 ps |
| Engine clock | skew 100 ps, clock pin slew 60 ps | skew 84.0 ps at SS; clock pin slew 53.4 ps; port skew 19.8 ps | 67.8 ps; 57.3 ps; 13.5 ps |
| Coverage, mutants | 90%; bars of the limits | engine 86.7% (control 90.0%), top 96.7% (control 100%); pass at both levels | pass |
| Withdrawn 256x128 macro | none | none in either routed database or GDS | none |
| `make signoff` from an empty build | 6 hours for 1.1 | 17,285 s, sum of items over two invocations | 24,822 s |

Closed: release 1.1 at both levels in one release run (above), the SRAM
clock gates with their edge-count check, the gates' enable timing at SS and
FF in both modes (`make engine-sram-gate-timing`), each macro's clock pin
slew and arrival at the tree stage, the engine power target (28.8 mW
against 36) and its baseline by cell kind (the gates took 23.70 mW off the
SRAM clock pins, 23.7 mW expected), the flat hold miss on `scan_in[32]` of the recording run
(the scan inputs' hold allowance in the top's repairs, commit `5368ba9`),
the review findings R4-1 to R4-5 and R5-1 to R5-5
(`doc/design_review.rst`), the rebank note and the hand-off from the release
run, and CI in parallel. `signoff/pending` was empty for it.

Open:
- The run time is the sum of item times over two invocations of one
  `make signoff`, not one wall time measured in a single piece. The top's
  hold ECO needed no round in 1.1; with one round (48 to 53 minutes of
  rerouting) the chain would come to 5.6 to 5.7 hours, close to the
  6-hour target. Three attempts at a faster round are recorded
  (`runs/top-1.1.rst`, section 7).
- Release 1.0's engine power by cell kind (`runs/power-1.1.rst`,
  section 4) is read on its routed database before the hold ECO (52.564 mW
  against the release's 52.571 mW): the rebuild's ECO and final stage were
  not run to their end.
- Flat hold at FF has +7.75 ps of margin, on the engine's own path.
- Figures that rest on the fakeram views are estimates, because those views
  are typical only. signoff's drc reads a sample of each die's windows (612
  of the top's 3,060).

**Release 1.0** (`runs/release-1.0.rst`) is the tree of commit `8b45f58`,
with records in commit `082b2db`. Its release run began on `9a3a08f`, and
the top's flow gained two fixes before the top's first stage; a second run
on a clean checkout of `082b2db` (release-1.0-b) reproduced both databases
byte for byte and every project check, and ended with its machine during
the top's drc. A run of 1.0 on its own checkout that reaches its end is
still open. To build release 1.0 again, check out commit `082b2db` and run
`make signoff` with `build/` empty; its Makefile pins the engine at 8
threads on cores 0-7 and the top at 7 threads on cores 8-14 (about 7 to 8
hours on this machine).

Every run is in `runs/` (`runs/closure.rst`, section 10, and
`runs/runs.csv`).

## Required tools

- `signoff` (the project's sign-off command, read with `signoff help`); only
  SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout's Python
  module, Python 3.11, GNU make.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command (called by `.ci/run`): its parts run at once, each pinned to its own cores (flow on 0-4, simulations on 5-14), with the wall time of each in `build/ci_times.txt`: cases regenerated and compared; `signoff run --only lock,design,bench,faults,coverage` at the engine and `lock,design,bench,coverage` at the top; `mutants` at both levels; the probe bench and its bad inputs; the four-state reset runs and their bad inputs; the targets check on its bad inputs; a hold ECO round's routing on the flow's small example block and the check's bad input; the engine flow through placement with its constraint, supply and floorplan checks; `signoff run --early` on the placed engine and on the top's netlist synthesized against views of the placed engine |
| `make signoff` | both levels to GDS with their hold ECO stages, the engine views, `signoff run` whole on each level, and the own checks, in lanes of pinned cores: the engine builds at 14 threads on cores 0-13, beside the probe bench, four-state runs and SRAM gate check on core 14; then the top builds and is signed off at 14 threads on cores 1-14, beside the engine's sign-off and scan flush and then the top's scan flush, flat timing and targets check on cores 0-7. One line an item in `build/signoff_all/summary.txt`, exit 1 on any miss |
| `make bench-probes`, `bench-probes-fails` | the bench on the RTL with a probe in each engine: hypotheses issued, the scan schedule and every best-register step against `tests/cases/*.best`, and its bad inputs |
| `make slot-symmetry`, `slot-symmetry-fails` | proof that the surviving spine tap mutant is invisible at every engine port, and its bad input |
| `make eco-route-check`, `eco-route-check-fails` | a hold ECO round on OpenROAD-flow-scripts' example block `gcd` (ASAP7, built at 40% utilisation in `build/eco_route`): `tests/cases/eco_round_edit.tcl` adds hold buffers and takes the wires of their nets, `flow/common/eco_route.tcl` routes the round, and `scripts/check_eco_route.py` requires every net that had wiring before to keep it shape for shape and every net of the round to be routed; its bad input (`tests/cases/eco_route_bad.txt`, a changed and an unrouted net) must fail. Then `scripts/check_route_drc.tcl` runs the router's checker afresh on the whole routed block, with tiles of 17, 21.3 and 13.1 um, and must count no marker that every tiling reports; on a copy with a crossing wire (`tests/cases/eco_drc_bad.tcl`) it must fail. With the `eco_route.tcl` of commit `8fbd850` the wiring check fails (9 nets that the round did not touch, the clock nets among them, were rerouted); with the `eco_route.tcl` and `eco_held_wires.tcl` of commit `4b5cb3f` the router's checker fails (6 corner spacing markers between held nets and the round's nets) |
| `make eco-access-check`, `eco-access-check-fails` | outside the build and CI: the routing retries that the hold ECO used up to commit `8fbd850` (`flow/common/eco_access.tcl`), on a two-level netlist (`tests/cases/eco_access_names.v`): the pin taken from a router's DRT-1231 line and the same pin written without backslashes are found and count as one pin; its bad input, a pin of a missing cell, must fail |
| `make engine-eco`, `make top-eco` | the hold ECO stage on a routed database (`flow/common/eco_hold.tcl`; at the engine also the setup step `flow/common/eco_setup.tcl`) |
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
