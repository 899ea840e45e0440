===============================================================================
Top routing and first sign-off
===============================================================================

1. Setup
===============================================================================

Every run below took ``dtf_top`` through ``make top-gds``, at 8 threads
(cores 0 to 7) unless the table says otherwise, on the views that ``make engine-views`` wrote from the routed
engine (run engine-route-3, RTL 0be98fc). The eight engines are hardened
blocks, and the top's GDS merges the engine layout of engine-route-3.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow commit
     - Change
     - Detailed routing
   * - top-route-1
     - 3df152e
     - first pass
     - 83 violations after 8 iterations, 38 after 14 (4.5 h), stopped
   * - top-route-2
     - f852cf8
     - chains in clock-arrival order after the tree
     - 90 after 6 iterations, then one worker alone for 15 minutes; stopped
   * - top-route-2p
     - f852cf8 with one site of padding (scratch folder)
     - as top-route-2, cells padded in detailed placement
     - 74 after 6 iterations, then one worker alone for 20 minutes; stopped
   * - top-route-3
     - 28ac8f5
     - placement density 0.30 and one site of padding
     - 0 after 7 iterations (18 minutes); GDS, signoff run whole
   * - top-route-4
     - 631a4c4
     - scan_en free in the flow, TOP_ENGINE_LEAD 40 ps (7 threads, cores 8 to 14)
     - 0 after 14 iterations (22 minutes); GDS, signoff run whole

2. Why routing stalled, and the fixes
===============================================================================

The router's reports of top-route-1 placed every late violation in the spine
beside column 0, between x = 70 and 140 um: shorts and spacing on M2 and M3,
most against the VDD and VSS via stacks under the M7 straps, on scan_en and
on the configuration table's gated clocks. The placed database showed why.
The top's cells take under 3% of the area outside the engines, but at a
placement density of 0.55 the placer put the configuration table (767 flops
and its read muxes) into that stretch of the spine, and hold repair added
1,284 buffers there. In 5 um windows the rows were up to 88% full, and 54
windows were over 50%.

Two causes were taken in turn.

- Hold buffers on shift paths. The top's register tree is built without
  insertion delay, and the configuration table's gated branches arrive up to
  120 ps after the free branches at the fast corner. Chains stitched by
  location crossed between them at every turn, so that about 2,500 of the
  3,950 hold buffers of top-route-1 stood on shift paths. From top-route-2
  on, each top chain is put in order of falling clock arrival after the tree,
  in 4 ps steps (``flow/top/scan_reorder.tcl``), as in the engine. Hold
  buffers fell to 3,252, those in the spine beside column 0 to 790, but the
  router still stalled there.
- Packing. From top-route-3 on, the placement density is 0.30, and the
  detailed placer keeps one site free beside every cell. The densest 5 um
  window is then 76% full (at the west edge, among the link inputs' hold
  buffers) and 18 windows exceed 50%. Detailed routing went from 5,057
  violations after its first pass to 0 after the seventh.

::

   [INFO DRT-0199]   Number of violations = 5057.
   [INFO DRT-0199]   Number of violations = 631.
   [INFO DRT-0199]   Number of violations = 448.
   [INFO DRT-0199]   Number of violations = 15.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Stage times of top-route-3: placement 181 s, clock tree 169 s, global route
227 s, detailed route with fill 1,399 s, final report 251 s, GDS 15 s.

3. Clock trees (top-route-3)
===============================================================================

The engines' clock pins are taken off the tree before CTS, and a branch of
four trunk buffers along the spine, one buffer a column, drives them after
it. Delay cells at the two roots then place the top's registers after the
engines' internal flops (TOP_ENGINE_LEAD, 10 ps) and the link registers
after the gearbox's core flops (review finding DR-8).

::

   [INFO FLW-0952] Engine branch: 4 trunk buffers, pins at 411.6 ps (slow), 253.3 ps (fast).
   [INFO FLW-0953] clk_core: 9 delay cells, registers at 414.2 ps for a target of 419.5 ps (fast).
   [INFO FLW-0953] clk_link: 34 delay cells, registers at 528.5 ps for a target of 528.8 ps (fast).

The arrivals at the fast corner moved from stage to stage as follows (ps;
the lead is the top's registers after the engines' flops).

.. list-table::
   :header-rows: 1

   * - Stage
     - Engine pins
     - Top registers, mean
     - Top lead
   * - Clock tree (placement estimate)
     - 240.4 to 241.3
     - 433.9
     - +24.2
   * - Global route
     - 277.2 to 277.8
     - 460.8
     - +14.4
   * - Final (extracted)
     - 283.5 to 303.2
     - 443.4
     - -19.4

The engine branch is about 37 ps slower on routing estimates than on
placement estimates, and once routed its four columns spread over 20 ps,
while the top's register tree came out 17 ps faster than at global route. The
top's registers that launch into the engines therefore run ahead of the
engines' flops, and the engines' inputs miss hold at the fast corner
(section 5). The balance is set once, at the tree, and nothing rebalances it
after routing.

4. Timing in the flow (top-route-3)
===============================================================================

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (slow)
     - Hold WNS (slow)
     - Hold WNS (fast)
   * - Clock tree and repair
     - +16.2 ps
     - +15.3 ps
     - +10.0 ps
   * - Global route
     - +16.7 ps
     - +21.0 ps
     - +10.0 ps
   * - Final (extracted)
     - +30.6 ps
     - +8.7 ps
     - -34.6 ps (TNS -5,631 ps)

Hold repair inserted 2,950 buffers after the tree and 105 at global route.
The routed top holds 11,800 cells of its own (3,055 of them hold buffers,
taps and fill not counted) against 7,107 after synthesis. Global routing had
no overflow (3.0% usage).

5. signoff run, whole (top-route-3)
===============================================================================

``signoff run signoff/dtf_top.toml --record`` on the database of
top-route-3 ended in SIGNOFF FAIL. It passed lock, size, design, equiv,
parasitics, corners, placement, grid, exceptions, constrained, sdc, rtl,
coverage, power, bench, macros, gatesim, routing, mutants and lvs (LVS by
tracing metal and vias to the cells' pins; the engines are not traced
inside). It failed these:

- structure: lnk_data[134] and lnk_data[278] unread. They are bit 6 of each
  beat's tag, reserved and ignored (Downstream Track Finder: Interface,
  section 4). Listed under [[allow]] after the run; ``--only
  crossings,structure`` then passed.
- crossings: 42 crossings in func with no entry (the two resets into their
  synchronisers, bit 63 of each engine's read data, tied low, and the
  scan_in ports into the engine chains). Listed after the run; the same
  ``--only`` run passed.
- electrical: slew on 2,677 scan-enable pins, up to 122 ns at SS. The top's
  flow reads its func SDC, which holds scan_en at 0 by case analysis, so the
  flow never buffered the enable. And scan_out[21] (an engine chain's end)
  meets the engine's pin with no buffer.
- slack: hold at the engines' inputs, -34.6 ps at FF on 319 of 6,538
  endpoints (5.63 ns in all) and -13.7 ps at TT on 54, in func and shift
  (section 3).
- clocks: port skew at SS, 57.5 ps against 49.9: the output merger's trk_data
  registers arrive at 641.6 ps against a mean of 699.2 ps (34 of 66 port
  registers over).
- ir: static drop 2.80% on VDD and 3.04% on VSS, worst inside the engines
  of the north row, against the top's share of 1.5%, with the supplies fed
  at the 360 and 324 bump points of ``signoff/dtf_top_power.toml``.

drc passed on 612 of the die's 3,060 windows (the sample that signoff draws),
and levels failed because the engine's own sign-off fails on slack.

6. Top-route-4: scan enable free, engine lead 40 ps
===============================================================================

Two causes from top-route-3 were mended in the flow (commit 631a4c4).

- The top's SDC leaves scan_en free when the flow sets TOP_SCAN_FREE, as the
  engine's does, so that placement buffers the enable and hold repair sees
  the shift paths; the enable's setup is left out after the tree, since shift
  runs at 10 ns. Sign-off's modes still hold it by case analysis.
- TOP_ENGINE_LEAD went from 10 to 40 ps, the 34 ps that the top lead lost
  between the tree and extraction in top-route-3 (section 3).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (slow)
     - Hold WNS (fast)
     - Top lead (fast)
   * - Clock tree and repair
     - +16.3 ps
     - +10.0 ps
     - +67.7 ps
   * - Global route
     - +16.9 ps
     - +8.2 ps
     - +74.1 ps
   * - Final (extracted)
     - +28.9 ps
     - -1.0 ps (TNS -1.5 ps)
     - +33.0 ps

Hold repair inserted 3,553 buffers after the tree and 272 at global route;
the routed top holds 12,665 cells of its own (3,825 hold buffers). Detailed
routing took 14 iterations to reach 0 violations (5,565 after the first).
At the fast corner the engine pins lie at 283.6 to 299.4 ps and the top's
registers at 444.9 to 549.9 ps (mean 492.8 ps).

``signoff run signoff/dtf_top.toml --record`` on top-route-4 passed lock,
size, structure, design, parasitics, placement, equiv, corners, crossings,
constrained, exceptions, sdc, grid, rtl, coverage, macros, bench, power,
gatesim and routing, and failed these:

- electrical: slew on 11 pins at SS, up to 0.352 ns against 0.32 (func and
  shift); scan_out[6] and scan_out[22], two engine chains' ends, meet the
  engine's pin with no buffer. The cause of the second was not read.
- slack: hold -1.0 ps at FF on 2 of 6,538 endpoints (1.5 ps in all), a
  spine tap of column 1 into the next column's, in func and shift.
- clocks: port skew 62.5 ps at SS and 50.5 ps at TT against 49.9 ps, the
  output merger's registers about 60 ps ahead of the mean at SS; clock slew
  148 ps at TT against 60 ps on one register pin,
  gen_column[2].u_spine_tap.out_valid[2].
- ir: static drop 2.80% on VDD and 3.04% on VSS against 1.5%, as in
  top-route-3; the grid is unchanged.
- levels: the engine's own sign-off fails on slack.

mutants (one survivor of 30, the spine tap slot bit), lvs and faults
passed, and drc passed on the 612 windows of 3,060 that it draws, in 3,025 s.
The verdict line was SIGNOFF FAIL, with ir, slack, clocks, electrical and
levels failed.

7. Own checks on the routed files
===============================================================================

Top-route-3:

- ``make scan-flush-top``: all 35 chains shift through the routed top
  netlist with a short stand-in chain for each engine: PASS.
- ``make flat-timing`` (both netlists, each engine copy with its own SPEF,
  one sta session a mode and corner): func and shift pass at the slow
  corner and fail at the fast corner, hold -42.55 ps on 370 endpoints (TNS
  -8,007 ps), the engine inputs of section 5 missed by 8 ps more than with
  the engines' views.
- ``make targets-check``: 17 of 18 pass; the top's clock skew at SS is
  148.5 ps against the 100 ps target.

Top-route-4:

- ``make scan-flush-top``: all 35 chains pass.
- ``make flat-timing``: func and shift pass at the slow corner (setup
  +11.71 ps and hold +8.62 ps, both inside the engines); at the fast corner
  hold misses on 29 endpoints, by 22.00 ps in func (TNS -32.9 ps) and
  20.18 ps in shift, worst gen_column[1]'s spine tap into gen_column[2]'s,
  which signoff reads at -1.0 ps with the engines' views. Paths into and out
  of the engines hold +1.78 ps. Why the flat run reads this top-to-top path
  21 ps worse was not read.
- ``make targets-check``: 16 of 18 pass. The top's clock skew is 157.5 ps at
  SS and 105.0 ps at FF against the 100 ps target (2,352 registers). SLVT 0%
  at the top and 27.1% in the engine, channels 11.98 um and spine 11.88 um,
  signal wires on M1 to M7 only, M8 and M9 supply only, and no
  fakeram_256x128 in either database or GDS.
