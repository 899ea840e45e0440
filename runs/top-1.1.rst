===============================================================================
Release 1.1 top: on the views of the gated engine
===============================================================================

1. Setup
===============================================================================

Run top-route-13 took ``dtf_top`` through ``make top-gds`` at 14 threads on
cores 1 to 14 (flow of commit 868b058), on the views of engine-route-6
(*Release 1.1 engine*), from synthesis. The top's RTL, constraints and
floorplan are release 1.0's. For the first hour, engine-route-6's whole
sign-off ran beside it on cores 0 to 7, and from its detailed route on, a
trial engine route ran on cores 11 to 14 (section 5).

2. Stages of top-route-13
===============================================================================

The first start stopped at the clock tree stage::

   Error: cts.tcl, 90 scan_reorder: chain 32 does not end in one buffered scan_out on _01585_

Placement's repair had put one repeater (``wire3271``) on the net of chain
32's last flop (``u_config_decoder.gen_entry[4].stored[42]``), which drives
both a functional gate and the string of buffers to ``scan_out[32]``. The
reorder found no single-load path to the port and stopped. Since commit
868b058 its search goes through such a shared repeater; the chain's new
tail takes the port path, and the repeater keeps the functional load. The
stage was started again and reordered all 35 chains.

The stages then took the following times (``build/top/stage_times.txt``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Wall time
   * - Synthesis, floorplan, placement
     - as release 1.0
     - 45 + 121 + 463 s
   * - Clock tree
     - 3,203 hold buffers; setup +46.1 ps at SS, hold +10.0 ps at FF
     - 548 s
   * - Global route
     - 451 more hold buffers; setup +25.7 ps at SS, hold +9.4 ps at FF
     - 451 s
   * - Detailed route
     - 4,835, 675 and 476 violations after iterations 0 to 2, then 0
     - 2,594 s (peak 15.7 GB)
   * - Hold ECO
     - one round, below
     - 3,179 s
   * - Final report and GDS
     - 
     - 755 + 31 s

The hold ECO's checks::

   eco_hold: round=1 hold_ps=-6.19 setup_ps=74.18 accept_ps=1.0 slew_misses=1 cap_misses=0
   eco_hold: round=1 cells=198 nets=395
   eco_hold: round=2 hold_ps=6.48 setup_ps=69.72 accept_ps=1.0 slew_misses=0 cap_misses=0

The worst hold endpoints at the first check were the link gearbox's pair
registers (``u_link_gearbox.pair_low[82]`` at -6.19 ps). Global route had
read +9.4 ps at FF on estimates, so extraction took 15.6 ps from it; in
release 1.0 the first check read -7.76 ps and in top-route-8 -11.42 ps.

The final report read setup +69.7 ps at SS and hold +6.5 ps at FF; clk_core
skew 94.5 ps at SS and 75.7 ps at FF; the engine clock pins at 453.4 to
460.0 ps at SS (409.7 ps at the tree stage), so the top's registers come after the
engines' flops by 23.6 ps at SS and 5.6 ps at FF (the top lead; 78.4 and 49.5 ps at the tree stage).

3. Sign-off of top-route-13
===============================================================================

A whole ``signoff run signoff/dtf_top.toml`` ran on top-route-13 (cores 1 to
14, beside other runs; 5,000 s to the end of drc). It read the engine's
report of its whole sign-off of engine-route-6 (*Release 1.1 engine*,
section 6). Every check passed but three::

   FAIL  clocks       14 of 16 items passed, 213 s
           fail slew/func/TT: 88.928 ps (at most 60), u_output_merger.gen_return[2].previous_data[38]$_DFF_P_/CLK; 1 of 2644 pins over
   FAIL  levels       0 of 1 items passed, 0 s
           fail dtf_engine: build/signoff/dtf_engine/report.json says FAIL
   FAIL  record       16 of 17 items passed, 0 s
           fail power_mw: 237.59, recorded as 427.91 (within 8.56)
   SIGNOFF FAIL dtf_top (not signed off): 28 passed; failed: clocks, levels, record; not applicable: frozen, antenna, rebuilt

- levels fails because the engine's report fails, and that report fails
  only its record check (power moved from 52.571 to 28.771 mW). record fails
  here for the same reason. Both rows are recorded again in the release
  (R5-5).
- clocks: one register's clock pin. The tree builder's net repair
  (``-repair_clock_nets``) had hung a repeater, ``wire3467``, on the net of
  ``clkbuf_leaf_135_clk_core``, to drive that one register of the output
  merger 216 um from the leaf buffer. ``flow/top/leaf_rehome.tcl`` then
  took the repeater for a register 108.6 um from its leaf and hung it on
  ``clkbuf_leaf_119_clk_core``, 1.9 um from it, while the register itself
  stayed 98.4 um from the repeater at the end of a single-load clock net.
  Since commit 76b841e the script takes every repeater off the leaf nets
  first and judges each register by its own distance; the net repair then
  runs again. In top-route-14 (section 6) the register moved to
  ``clkbuf_leaf_102_clk_core``, 3.6 um away.

The passing checks read setup +69.7 ps at SS and hold +6.5 ps at FF (both
modes), skew 94.5 ps, port skew 10.0 ps, IR drop 1.23%, drc 0 on the sampled
windows, and 7,107 cells synthesized.

Power is 237.59 mW at TT on the workload (release 1.0: 427.91 mW; expected
about 238 mW from the clock-pin row, *Power baseline for release 1.1*,
section 3). It is an estimate, since it rests on the engines' figure and the
typical-only fakeram views. The top's own cells draw 7.43 mW of it
(internal 4.64, switching 2.78, leakage 0.01 mW; clock 3.06 mW), and the
eight engines 230.17 mW (8 x 28.77 mW).

4. Flat timing and targets of top-route-13
===============================================================================

``make flat-timing`` (both netlists, each engine copy with its own SPEF)
passed on top-route-13 and engine-route-6:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup
     - Hold
     - Across engines (setup / hold)
   * - func SS
     - +21.70 ps
     - +22.18 ps
     - +177.21 / +48.46 ps
   * - func FF
     - +311.94 ps
     - +4.48 ps
     - +528.93 / +24.72 ps
   * - shift SS
     - +452.55 ps
     - +22.18 ps
     - +5,433.40 / +48.46 ps
   * - shift FF
     - +478.15 ps
     - +4.48 ps
     - +5,830.94 / +24.72 ps

Flat hold at FF is +4.48 ps in both modes, against +6.74 ps in release 1.0
(R5-2), with the 8 ps uncertainty. It is inside an engine, since the paths
across the engines' edges read +24.72 ps. ``make targets-check`` passed its
18 checks (engine skew 80.7 ps at SS, top skew 94.5 ps at SS and 75.7 ps at
FF, SLVT 26.1% in the engine and 0% in the top), and ``make scan-flush-top``
passed on 35 chains.

5. Trial engine route with a wider hold margin
===============================================================================

A trial took engine-route-6's placement through the tree and global route
with ``HOLD_SLACK_MARGIN`` 15 in place of 5 (run engine-route-7, in a
separate checkout, 4 threads on cores 11 to 14). The tree's repair inserted
8,268 hold buffers (3,269 at 5), global route 338 more (369), and global
route ended at +13.3 ps of setup at SS (+14.3 ps at 5), 43.0% standard-cell
utilization. Its detailed route reported 11,610 violations after iteration
0 (engine-route-6: 11,149) and was then killed by the kernel's out-of-memory
handler, 100 minutes in, while the top's sign-off, flat timing and detailed
route ran beside it. Whether the margin takes the engine's hold ECO round
away is therefore not measured.

6. top-route-14: leaf repeaters, hold and slew margins
===============================================================================

top-route-14 is the top on the same engine views with three flow changes,
in a separate checkout (commit 868b058 with the changes of 76b841e and
a4f5215, the margins still in their former config sections), at 14 threads
on cores 1 to 14 beside the sign-off of top-route-13:

- ``flow/top/leaf_rehome.tcl`` takes the repeaters off the leaf nets first
  (section 3). A first start stopped in the net repair that follows
  (``EST-0104 inconsistent parasitics state``), because the parasitics were
  not estimated ahead of it; the script now estimates them first. The
  second start took one repeater off, moved 20 registers that stood over
  30 um from their leaf buffers (among them the register of section 3,
  216 um from its leaf, now 3.6 um from ``clkbuf_leaf_102_clk_core``), and
  read a skew of 60.6 ps over the free registers at SS.
- ``HOLD_SLACK_MARGIN`` 20 in place of 10. The tree stage inserted 5,230
  hold buffers (3,203 at 10) and global route 1,064 (451). Global route
  ended at setup +29.1 ps at SS and hold +15.2 ps at FF: hold repair there
  stopped short of 20 ps on the gearbox's pair registers.
- ``SLEW_MARGIN`` 40 in place of 30. Placement's repair reads it too, so
  the top was placed again; its placement differs from top-route-13's from
  the resize step on (``3_4_place_resized.odb``), while synthesis, floorplan
  and global placement are equal byte for byte.

Detailed route took 55 minutes (4,935 and 791 violations after iterations 0
and 1, then 0). The hold ECO's first check::

   eco_hold: round=1 hold_ps=-3.50 setup_ps=54.00 accept_ps=1.0 slew_misses=0 cap_misses=0
   eco_hold: round=1 cells=1 nets=2

No slew miss was left, and a single endpoint was under the ECO's +10 ps
margin: ``u_link_gearbox.pair_high[52]`` at its scan input, -3.50 ps. The
ECO added one hold buffer, and its round routes the whole top again, since
the stage routes every wire in each round (*Release 1.1 engine*,
section 3). A round that changes so few cells is the next lever on the run
time.

The round routed the top again in 48 minutes (the stage took 2,871 s), and
the second check read hold +9.27 ps and setup +49.42 ps with no slew miss.
The final report read skew 70.7 ps at SS and 61.3 ps at FF (top-route-13:
94.5 and 75.7 ps). Stage times (s, beside other runs): synthesis 29,
floorplan 75, placement 375, tree 784, global route 973, detailed route
3,338, hold ECO 2,871, final 752, GDS 37; 9,234 s in all.

``signoff run signoff/dtf_top.toml --only clocks,slack,electrical`` (its own
output folder, so no sign-off) then passed on top-route-14:

- clocks, 16 of 16: clock pin slew 38.8 ps at worst (top-route-13: 88.9 ps
  against 60), skew 70.7 ps, port skew 14.9 ps;
- slack, 30 of 30: setup +49.4 ps at SS, hold +9.3 ps at FF in both modes;
- electrical, 13 of 13.

Its other checks, flat timing and power were not run on top-route-14.

The final stage's layout picture of top-route-14 is
``runs/dtf_top_route_1.1.png`` (the flow's ``final_all`` picture reduced by
3 with ``flow/top/shrink_png.py``, 429 x 366 pixels).

7. Run time: the ECO's route and the top's hold margin
===============================================================================

**Incremental route of a small ECO round (tried, not taken).** A trial
version of the ECO stage, in a separate checkout and not committed, routed a
round of at most 200 changed cells by destroying only the wires of the
changed nets and of the nets of cells within 2 um of a changed cell, with
each check's extraction made from a copy of the database in a session of its
own (so that the wires in memory keep their patches). It ran on
top-route-14's routed database before the ECO (``5_3_fillcell.odb``) at 4
threads on cores 11 to 14, beside the engine build of the recording run
(*Release 1.1*, section 1). The first check read as before (hold -3.50 ps,
one buffer, two nets, no other cell within 2 um). The router still worked
through the whole die in its first iteration: 31.5 minutes (2 h of CPU) for
the two nets, ending at 158 spacing violations on M1 and M2, and its second
iteration again went through the whole die (20% in 7.5 minutes, 158
violations). It was stopped there. At 14 threads that is no better than the
full route of a round (48 minutes in top-route-14), in line with the
engine's trial of section 3 of *Release 1.1 engine*. A round that changes
few cells is therefore avoided rather than made cheaper.

**Hold margin of the top, 20 to 30 ps and back (commits 068a229, 7453c34).**
``make top-hold-loss`` (commit 1d5a2d7) reads every endpoint under +40 ps of
hold at global route, with estimated parasitics, and on the routed database
with the ECO's extraction, both with the flow's constraints. On top-route-14
at FF (``runs/top-route-14-hold-loss.txt``):

- the worst hold slack was +15.18 ps at global route, so hold repair there
  stopped about 5 ps short of its 20 ps margin;
- of the 3,513 endpoints in both listings, routing took 0.87 ps on average,
  7.21 ps at the 99th percentile and 20.30 ps at most
  (``u_sector_router.str_data[21]`` at its scan enable); the gearbox scan
  input that the ECO mended lost at least 18.7 ps, and is not in the routed
  listing, since the ECO changed its net.

A margin of 30 ps would cover both the shortfall and the largest loss seen,
so that the ECO's first check should find nothing to repair. It was tried in
the recording run's first top build, top-route-15 (*Release 1.1*,
section 1). The tree stage's hold repair inserted 5,982 buffers and then
stopped the stage at its buffer limit::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 5982 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

From its 3,640th pass to its last (4,240th) the worst endpoint stayed
``u_link_gearbox.capture_data[265]`` at +3.5 ps while the repair went on
inserting about three buffers a pass elsewhere (5,150 to 5,982). The margin went back to 20 ps (commit 7453c34), the setting
of top-route-14, and the recording run's top was built again from its tree
stage as top-route-16. The top's hold ECO may therefore still take one round.
Three attempts at the round's cost are now recorded: the wider margins of
commit a4f5215 (no engine round in the recording run; one top endpoint
left in top-route-14), the incremental route above, and the 30 ps margin.
