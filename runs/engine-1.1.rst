===============================================================================
Release 1.1 engine: gated SRAM clocks
===============================================================================

1. Setup
===============================================================================

Run engine-route-6 takes the engine with a clock gate in front of each SRAM
(RTL of commit 9fadec9) from synthesis through ``make engine-views``, at 14
threads on cores 0 to 13, the thread count that ``make signoff`` now pins.
The clock tree stage is engine-cts-7 (*Engine Clock Tree*, section 6).

2. Stages
===============================================================================

The stages gave the following figures and wall times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Wall time
   * - Synthesis and floorplan
     - as release 1.0, with ten more ICGx1 cells
     - 5.5 min
   * - Placement
     - 43.8% utilization in global placement, 9,060 um2 of cells
     - 11.5 min
   * - Clock tree
     - setup +35.5 ps at SS, hold +4.6 ps at FF, 3,269 hold buffers
     - 9.2 min
   * - Global route
     - no overflow (usage 20.6%, M3 44.2%), 443 mm of wire, setup +14.3 ps
       after repair, 369 more hold buffers
     - 14.8 min
   * - Detailed route
     - 11,149, 1,202, 760 and 8 violations after iterations 0 to 3, then 0
     - 83.8 min
   * - Hold ECO, first check
     - hold -4.10 ps, setup +21.43 ps, no slew or load miss; round 1
       changes 2,469 cells on 4,914 nets
     - 8 min to the first detailed route

The detailed route took 15.5 CPU hours in 84 minutes (12 of the 14 threads
busy) and peaked at 24.3 GB.

3. Incremental ECO route
===============================================================================

The ECO routes every signal wire again in each round, because extraction in
the same session drops the router's patches. A first try extracted from a
copy of the database in a session of its own and routed only the 4,914 nets
of new and resized cells (commit 0bfbd93). Its detailed route reported
3,422 violations after iteration 0 and 1,619 after iteration 1, at about 15
minutes an iteration, so it was no faster than the first full route. In its
third iteration it stopped::

   [ERROR DRT-1231] Pin u_hypothesis_table/g_hypothesis\[15\].g_layer\[3\].value\[8\]$_DFF_P_/D does not have access point
   Error: eco_hold.tcl, 200 DRT-1231

The flop's D pin had lost its access points to the untouched wires around
it. The ECO routes every wire again as before (commit 7c2e8d8), and
engine-route-6 was restarted from the routed database at its ECO stage.
The hold buffers spread over the whole block, so an incremental route has
work in every region, and it is not tried again.

4. Routed database before the ECO
===============================================================================

signoff ran its power, slack, clocks and electrical checks on the routed
database before the ECO (``5_3_fillcell.odb`` with the final stage's plain
names, through a configuration outside the repository that differs from
``signoff/dtf_engine.toml`` only in that database). Power is 28.75 mW at TT
on the workload (*Power baseline for release 1.1*, section 4). Setup is met
with +21.4 ps at SS, on a write-path register (``index_word[549]``), and
electrical passes. clocks passes with a latency of 309 ps, skew 80.6 ps, port
skew 25.4 ps and clock slew 55.8 ps (release 1.0: skew 67.8 ps, clock slew
57.3 ps); the rise in skew was not traced. Hold misses at FF on 19 of 20,849 endpoints, by 2.3 ps
at worst, as the ECO's first check expects. Nine are scan inputs (the worst
is ``hit_write_data[107]`` to ``chi2_15[28]/SI``), and ten are data pins,
eight of them issue registers of the seed queue (``issue_slope``,
``issue_x``), by 1.1 ps at worst::

   FAIL  slack        34 of 36 items passed, 1016 s
           fail hold/func/FF: -0.002325 ns (at least 0), u_write_path/hit_write_data[107]$_DFF_P_/QN to u_chi2_select/chi2_15[28]$_DFF_P_/SI; 19 of 20849 endpoints miss, by 0.01814 ns in all

The SRAM gates and clock pins were read in signoff's own timing sessions
(its libraries, SPEF and SDC of each mode and corner) with a query of the
gates' enable pins added. The following table gives the range over the ten
gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layer pair gates (8)
     - Seed gates (2)
   * - Enable setup at SS, func
     - +516 to +591 ps
     - +308 and +311 ps
   * - Enable hold at FF, func
     - +121 to +167 ps
     - +173 and +178 ps
   * - Enable setup at SS, shift (10 ns)
     - +9,518 to +9,593 ps
     - +9,310 and +9,313 ps
   * - Enable hold at FF, shift
     - +121 to +167 ps
     - +173 and +178 ps
   * - SRAM clock pin arrival at SS (registers' mean 309.0 ps)
     - 255.8 to 266.9 ps
     - 258.7 and 266.9 ps
   * - SRAM clock pin arrival at FF (registers' mean 183.0 ps)
     - 148.2 to 156.0 ps
     - 150.8 and 156.0 ps
   * - SRAM clock pin slew at SS
     - 43.2 to 44.4 ps
     - 43.5 and 44.4 ps

The seed gates take the same-cycle enable, so their setup is the smaller,
and it still has over 300 ps. The SRAMs lead the registers' mean by 42 to
53 ps at SS and 27 to 35 ps at FF, against 49 to 76 and 29 to 43 ps in
release 1.0's tree stage. The worst hold of an SRAM input at FF is +1.5 ps
(``g_layer[2]`` high macro, ``wd_in[30]``), met with the buffers of the tree
and global route stages.

5. Hold ECO
===============================================================================

The ECO, restarted with the full route, took one round. Its checks read as
follows, and its detailed route took 81 minutes (15.7 CPU hours, peak
25.3 GB)::

   eco_hold: round=1 hold_ps=-4.10 setup_ps=21.43 accept_ps=1.0 slew_misses=0 cap_misses=0
   eco_hold: round=1 cells=2469 nets=4914
   eco_hold: round=2 hold_ps=4.30 setup_ps=21.68 accept_ps=1.0 slew_misses=0 cap_misses=0
   eco_hold: cells changed=2469

Release 1.0's ECO changed 2,185 cells in two rounds. The final stage and the
views followed in the same ``make engine-views``.

6. Final engine
===============================================================================

``signoff run signoff/dtf_engine.toml --only power,slack`` ran on the final
engine. slack passes, 36 of 36 items, with setup +21.7 ps at SS and hold
+4.3 ps at FF in both modes (release 1.0: +17.85 and +8.19 ps). power
passes with 28.77 mW at TT on the workload (*Power baseline for release
1.1*, section 5).

A whole ``signoff run signoff/dtf_engine.toml`` then ran on the final engine
(cores 0 to 7, beside the top's build, commit ae2d80a). Every check passes
but ``record``, whose power row is release 1.0's, as the plan's review
expects (R5-5); the engine is therefore not signed off until its rows are
recorded again::

   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 28.771, recorded as 52.571 (within 1.05)
   SIGNOFF FAIL dtf_engine (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Its figures: setup +21.7 ps at SS, hold +4.3 ps at FF, skew 80.7 ps,
latency 309 ps, port skew 24.9 ps, clock slew 55.0 ps (limit 60), IR drop
0.36%, 28.771 mW, cell area 9,102.6 um2, 56,093 cells synthesized, drc 0,
mutants 86.7% (control 90.0%), line and branch coverage 100%.

``make engine-sram-gate-timing`` first stopped on the final engine::

   Error: sram_gate_timing.tcl, 64 key "clk_core" not known in dictionary

The func session had passed; the stop was in the shift session. There the
shift SDC holds ``scan_en`` at 1 by case analysis, which holds every SRAM
gate's test enable at 1, and OpenSTA then passes no clock edge through an
ICG cell (signoff's guide lists this for the kit), so the SRAM clock pins
had no arrival. Since commit 25b128b the script reads the clock pins in
shift mode with that case analysis lifted (the gate's clock-to-output arc is
the same either way) and times the enables with it in place; it also reads
every clock pin and the registers' mean before its first path search. It
then ran in both modes on the final engine. Range over the ten gates, in ps:

.. list-table::
   :header-rows: 1

   * - Figure (final engine)
     - Layer pair gates (8)
     - Seed gates (2)
   * - Enable setup at SS, func
     - +515.4 to +594.9
     - +306.3 and +309.4
   * - Enable setup at SS, shift (10 ns)
     - +9,517.4 to +9,596.9
     - +9,308.3 and +9,311.4
   * - Enable hold at FF, both modes
     - +119.5 to +163.6
     - +173.3 and +177.7
   * - Clock pin arrival at SS (registers' mean 308.9)
     - 255.9 to 266.6
     - 258.7 and 266.7
   * - Clock pin arrival at FF (registers' mean 183.0)
     - 148.3 to 155.8
     - 150.8 and 155.8
   * - Clock pin slew at SS / FF
     - 43.2 to 44.4 / 21.6 to 23.0
     - 43.5 and 44.4 / 21.9 and 23.0

The final stage's layout picture of engine-route-6 is
``runs/dtf_engine_route_1.1.png`` (reduced to 274 x 524 pixels and 64
colours).

7. Read-path slack of each pair
===============================================================================

``scripts/rebank_note.py`` read each layer pair's request and data slack at
SS on engine-route-6's final engine and top-route-13's top (run by hand with
its output outside the repository; ``doc/rebank.rst`` keeps release 1.0's
figures until the release run regenerates it). Worst setup slack of each part
in ps, estimates on the typical-only fakeram views, with release 1.0 beside:

.. list-table::
   :header-rows: 1

   * - Layer, half
     - Request, 1.1
     - Request, 1.0
     - Data, 1.1
     - Data, 1.0
   * - 0 low
     - +566.8
     - +536.7
     - +281.6
     - +282.1
   * - 0 high
     - +649.6
     - +627.1
     - +277.8
     - +263.6
   * - 1 low
     - +649.9
     - +541.7
     - +251.1
     - +244.2
   * - 1 high
     - +586.5
     - +478.9
     - +233.7
     - +289.7
   * - 2 low
     - +522.6
     - +562.5
     - +266.2
     - +317.8
   * - 2 high
     - +588.3
     - +646.8
     - +267.5
     - +309.8
   * - 3 low
     - +668.2
     - +578.8
     - +238.8
     - +272.5
   * - 3 high
     - +585.6
     - +530.0
     - +215.8
     - +253.4

The worst request slack is +522.6 ps (layer 2 low; 1.0: +478.9 ps, on the
chip enable of layer 1 high), and every request path now ends on an address
pin. The worst data slack is +215.8 ps (layer 3 high; 1.0: +244.2 ps): the
macros' clocks lead the registers by less than in release 1.0 (section 6),
so their read data starts later. Both parts keep over 200 ps, against the
engine's worst setup slack of +21.7 ps in the same session.
