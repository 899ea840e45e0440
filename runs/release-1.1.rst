===============================================================================
Release 1.1
===============================================================================

Release 1.1 is signed off. This record holds the recording run, the full
``make signoff`` whose sign-off figures went into ``runs/signoff.csv`` in the
release commit e24c4d8, and the release run, a ``make signoff`` from an empty
build on a clean clone of that commit, which gave SIGNOFF PASS at both levels
with every project check passing (sections 4 and 5). Every power figure in it
rests on the fakeram views, which are typical only, and is an estimate.

1. Recording run
===============================================================================

``make signoff`` ran on a clean clone of commit 5c88122 with ``build/``
empty (a new folder under ``/var/cache``), at the lanes that the Makefile
pins: the engine at 14 threads on cores 0 to 13, the RTL-only checks on core
14, the top at 14 threads on cores 1 to 14, the engine's sign-off and the
checks of the built levels on cores 0 to 7. It began at 17:42:46 UTC on
2026-12-25.

During the engine build, two commits changed the top's flow alone and were
pulled into the run's checkout before the top's first stage: 068a229 (top
hold margin 30 ps) and 1d5a2d7 (``make top-hold-loss``). ``git diff 5c88122
1d5a2d7`` touches only ``flow/top/`` and ``runs/``, so every file that the
engine build read is the same in all three commits.

First invocation, lines of ``build/signoff_all/summary.txt``:

.. code-block:: text

   build dtf_engine     PASS     9207 s
   bench-probes         PASS       81 s
   xprop                PASS       49 s
   sram-gates           PASS       94 s
   build dtf_top        FAIL (exit 2)     1341 s
   signoff dtf_engine   FAIL (SIGNOFF FAIL dtf_engine (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels)     1904 s
   scan-flush-engine    PASS      385 s
   signoff dtf_top      FAIL (not run: build dtf_top failed)        0 s
   scan-flush-top       FAIL (not run: build dtf_top failed)        0 s
   flat-timing          FAIL (not run: build dtf_top failed)        0 s
   targets-check        FAIL (not run: flat-timing failed)        0 s
   total                FAIL    11496 s

The top build (top-route-15) stopped in its tree stage: with the 30 ps
hold margin, hold repair reached its buffer limit (RSZ-0060 after 5,982
buffers; *Release 1.1 top*, section 7). The engine's sign-off failed only
its ``record`` check, on the power row of release 1.0 (28.798 mW against
52.571 mW, R5-5), as expected before recording.

Commit 7453c34 set the top's hold margin back to 20 ps, and a second
``make signoff`` began at 20:54 UTC in the same checkout and build folder, on
that commit. Its engine build found every stage up to date by its key and
passed in 1 s; the top (top-route-16) resumed at its tree stage, since its
synthesis, floorplan and placement keys are unchanged (comments in the
settings leave a key alone). The engine's sign-off and its scan flush ran
again beside it, with the same verdict (29 passed, ``record`` failed on the
power row).

The top's tree stage passed (5,036 hold buffers, 1,041 s), and its global
route stopped the second invocation (``build dtf_top`` FAIL, 2,212 s in
all)::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: global_route.tcl, 121 GRT-0232

The first global route had ended with no overflow (3.05% usage). The error
came from the stock repair that follows it: the router routes again, one net
at a time and without overflow iterations, each net whose cells a repair or
detailed placement changed. One such net, net3353, joins two long-wire
repeaters (``wire3353`` at x = 47.5 um and ``wire3354`` at x = 172.5 um,
y = 138 to 145 um) on either side of engine 4, and it was routed straight
over the engine, where no horizontal track is free (208 grid cells with
capacity 0 and usage 1 in the congestion report). top-route-14 had a net of
the same kind (net3496: 208 such cells at the twentieth overflow iteration
of its first route), and its global route passed; which nets the stock
repair routes again decides whether the stage stops.

Commit 9aa7095 runs the top's repairs at global route in its own hook
(``flow/top/grt_post.tcl``, with ``SKIP_INCREMENTAL_REPAIR`` set): the
single-net routes during a repair may overflow, and each repair is followed
by a full global route with its overflow iterations, which fails on any
overflow that is left. Run on a copy of the recording run's top after its
tree stage, in a separate checkout with nothing else running, the global
route stage then passed in 572 s: no overflow after either full route
(3.07% usage), 560 hold buffers, setup +31.3 ps at SS and hold +17.6 ps at
FF on global-route parasitics (top-route-14: +29.1 and +15.2 ps).

A third ``make signoff`` began at 22:08 UTC in the same checkout and build
folder, on commit 9aa7095. Only the top's global route key changed, so the
top resumed at its global route; the engine's items ran again as before
(engine sign-off 29 passed, ``record`` failed on the power row; scan flush
passed). Its global route equalled the trial's byte for byte (684 s).
Detailed route took 3,216 s (4,851, 875, 635, 34, 17, 17, 1 and 0
violations after iterations 0 to 7). The hold ECO's first check needed no
round, for the first time at the top::

   eco_hold: round=1 hold_ps=11.21 setup_ps=59.30 accept_ps=1.0 slew_misses=0 cap_misses=0
   eco_hold: cells changed=0

The stage took 31 s. That session ended during the top's final stage, and
the run's processes with it.

The engine's rows of ``runs/signoff.csv`` were then recorded from the
engine's whole sign-off of the third invocation (commit 31167fe, which
changes only that file), and a fourth ``make signoff`` began at 23:37 UTC in
the same checkout and build folder, on that commit. The top resumed at its
final stage. Lines of ``build/signoff_all/summary.txt``:

.. code-block:: text

   build dtf_engine     PASS        1 s
   bench-probes         PASS       12 s
   xprop                PASS       42 s
   sram-gates           PASS        2 s
   build dtf_top        PASS      730 s
   signoff dtf_engine   PASS     1733 s
   scan-flush-engine    PASS      404 s
   signoff dtf_top      FAIL (SIGNOFF FAIL dtf_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt)     4276 s
   scan-flush-top       PASS       60 s
   flat-timing          FAIL (exit 2)     2146 s
   targets-check        FAIL (not run: flat-timing failed)        0 s
   total                FAIL     6009 s

- The engine's sign-off gave SIGNOFF PASS (30 checks), its ``record`` check
  now passing on the recorded rows.
- The top's sign-off passed every check but ``record``, which failed on
  release 1.0's rows: cell area 2,098.5 against 1,939.2 um2, power
  237.96 against 427.91 mW (estimate), wire length 224,509 against
  218,786 um. ``levels`` passed, since the engine is signed off. Figures:
  setup +59.3 ps at SS, hold +6.47 ps at FF (scan_in[32]), skew 73.6 ps,
  port skew 16.7 ps, clock pin slew 30.7 ps, IR drop 0.89%, no drc
  violation, mutants 96.7% (control 100%).
- Flat timing failed in both modes at FF, on one endpoint each:

  .. code-block:: text

     func slow: setup +23.92 ps, hold +12.72 ps: PASS
     func fast: setup +291.60 ps, hold -7.33 ps (1 endpoint): FAIL
     shift slow: setup +449.03 ps, hold +21.10 ps: PASS
     shift fast: setup +476.56 ps, hold -3.05 ps (1 endpoint): FAIL

  Both are the hold path from the scan input ``scan_in[32]`` through three
  hold buffers to ``u_link_gearbox.pair_high[61]``. The next worst is
  ``scan_in[33]`` (+1.39 and +5.66 ps). The targets check was therefore
  not run.

The cause is the reference of the port budgets. The SDC counts each input
from the register nearest the mean clock arrival (``at_mean_arrival``). In
the top's own sessions and in its sign-off the engines are blocks, and the
mean is taken over the top's 2,352 clk_core registers: 477.5 ps at FF.
Flat timing reads the same SDC with the engines' 79,728 registers in it,
and their mean lies earlier (engines 2, 3, 6 and 7 at 450.8 to 455.2 ps),
so the input's launch moves 13.8 ps earlier: sign-off read the path at
+6.5 ps, flat timing at -7.33 ps. The hold ECO's own check read the top at
+11.21 ps or more, 4.7 ps better than sign-off on this path. Release 1.0
met flat hold (+6.74 ps) with the same reference.

Commit 5368ba9 gives the 34 clk_core scan inputs a hold allowance of 25 ps
(13.8 plus 4.7 ps, and 6.5 ps for another tree). While global route's
repair runs, and through the whole hold ECO, their minimum input delay is
lowered by 25 ps against the same reference register; the SDC's values are
set back before the stage writes its report and SDC. The constraints and
the flat check are unchanged. On a copy of this top after its tree stage
(4 threads, beside the run), global route then gave ``scan_in[32]``
+79.8 ps at FF (+51.3 ps without), with 563 hold buffers against 560 and
the same worst slacks (setup +31.3 ps, hold +17.5 ps); the SDC it wrote
equals the one written without the allowance. The ECO script with the
allowance read this run's routed top at -13.79 ps (+11.21 less 25), so it
would have taken a round here.

Both levels were recorded from this run's sign-off reports with
``scripts/record_figures.py``, which writes the figures of a whole run's
``report.json`` into ``runs/signoff.csv`` as ``signoff run --record``
does. The release commit holds those rows and the fix of 5368ba9, which
this run's top did not have. The fix adds a few hold buffers on scan input
paths, well inside the record check's bars (2% of cell area, power and
wire length; 20 ps of slack), and the release run judges both.

2. The engine of the recording run (engine-route-8)
===============================================================================

The engine is built with the hold margin of 15 ps of commit a4f5215, the
first engine to reach its GDS with it. Its stages took the following wall
times, from the stamps of the stages, at 14 threads on cores 0 to 13 with
at most one other session on core 14.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Wall time (s)
   * - Synthesis
     - 56,093 cells
     - 151
   * - Floorplan
     -
     - 166
   * - Placement
     -
     - 736
   * - Clock tree
     - 8,268 hold buffers (engine-route-6: 3,269)
     - 763
   * - Global route
     - 338 hold buffers (engine-route-6: 369)
     - 962
   * - Detailed route
     - 11,610, 1,300, 698 and 9 violations after iterations 0 to 3, then 0;
       17.6 CPU hours, peak 24.8 GB
     - 5,736
   * - Hold ECO
     - first check: hold +7.75 ps, setup +23.90 ps, no slew or load miss;
       no round
     - 141
   * - Final stage and GDS
     -
     - 410
   * - Timing views, one corner a session
     -
     - 142
   * - Total
     -
     - 9,207

engine-route-6, with a 5 ps margin, needed an ECO round of 2,469 cells
that routed the whole engine again; with 15 ps the ECO's first check passes
and the stage takes 2 minutes.

The engine's ``signoff run`` in the first invocation (29 checks passed,
``record`` failed as above; ``frozen``, ``antenna``, ``rebuilt`` and
``levels`` not applicable) gave:

- setup +23.9 ps at SS and hold +7.75 ps at FF (engine-route-6: +21.7 and
  +4.3 ps; release 1.0: +17.85 and +8.19 ps);
- power 28.798 mW at TT on the workload, estimate (engine-route-6:
  28.771 mW; release 1.0: 52.571 mW; target at most 36 mW), clock power
  2.977 mW;
- 67,271 cells placed, 9,212.1 um2 of cells (engine-route-6: 9,102.6 um2;
  release 1.0: 9,066.2 um2), utilization 55.9%;
- skew 84.0 ps, clock latency 313.2 ps, port skew 19.8 ps, clock pin slew
  53.4 ps against 60;
- IR drop 0.37%, no drc violation, no router violation;
- mutants 86.7% (control 90.0%), the bar of the limits.

The engine's scan flush passed (4 chains), as did the probe bench with its
bad inputs, the four-state runs and ``make sram-gates``.

3. Run time so far
===============================================================================

Item 6 asks for ``make signoff`` from an empty build within 6 hours. The
serial chain is the engine build, the top build and the top's sign-off;
everything else runs beside it.

- Engine build: 9,207 s here (release 1.0: 9,845 s at 8 threads; its
  second run 12,137 s). Detailed route is 62% of it.
- Top build: top-route-13 took 8,187 s and top-route-14 9,234 s, each with
  one ECO round that routed the whole top again (48 to 53 minutes) and
  beside other runs. Without the round's route they would have taken
  about 5,600 and 7,000 s.
- Top sign-off: 4,246 s in release 1.0 at 7 threads, drc being most of it.

The sum is 5.3 to 5.7 hours when the top's ECO has no round, and 6.1 to
6.5 hours with one. The recording run's top needed no round. Its stages to
the ECO took 28, 77, 513, 1,041, 684, 3,216 and 31 s (synthesis to ECO;
the tree stage beside the engine's sign-off), 5,590 s in all; the final
stage and GDS took 728 s and the top's sign-off 4,276 s. After the
engine's 9,207 s, a run from an empty build would take about 19,800 s
(5.5 hours). The release run will measure it.

4. Release run
===============================================================================

The release commit is e24c4d8: both levels' rows of ``runs/signoff.csv``
from the recording run, and the scan input hold allowance of 5368ba9.
``make signoff`` began at 01:17:06 UTC on 2026-12-26 on a clean clone of
that commit, with ``build/`` a new, empty folder under ``/var/cache``, at the
lanes that the Makefile pins. Besides it, only ``.ci/run`` ran, once, at
nice 19, on a clean clone of d42cd66 (a records commit after it), from
02:16 to 03:11 UTC. Lines of the run's progress file so far:

.. code-block:: text

         0 s  build dtf_engine: started on cores 0-13
        75 s  bench-probes: PASS
       135 s  xprop: PASS
       213 s  sram-gates: PASS
      7701 s  build dtf_engine: PASS
      7701 s  build dtf_top: started on cores 1-14
      9205 s  signoff dtf_engine: PASS
      9440 s  scan-flush-engine: PASS
     12756 s  build dtf_top: PASS
     12794 s  scan-flush-top: PASS

- The engine build took 7,701 s, against 9,207 s in the recording run,
  where other sessions ran beside it. The flow's stage logs give synthesis
  144 s, floorplan 132 s, placement 571 s, clock tree 666 s, global route
  758 s, detailed route 4,502 s (11,610, 1,300, 698, 9, 2, 2 and 0
  violations, as in the recording run), fill, final report and GDS 530 s;
  the hold ECO and the timing views took the remaining 398 s.
- The engine's ``6_final.odb`` equals the recording run's byte for byte, and
  its hold ECO's first check read the same hold +7.75 ps and setup
  +23.90 ps, with no round.
- The engine's whole sign-off gave SIGNOFF PASS (30 checks; ``frozen``,
  ``antenna``, ``rebuilt`` and ``levels`` not applicable), with every
  figure equal to the recording run's: setup +23.9 ps at SS, hold
  +7.75 ps at FF, 28.798 mW at TT on the workload (estimate; target at most
  36 mW; release 1.0: 52.571 mW), 9,212.1 um2 of cells, skew 84.0 ps,
  clock pin slew 53.4 ps, port skew 19.8 ps, IR drop 0.37%, mutants 86.7%
  (control 90.0%).
- The top's stages took 40, 108, 392, 570 and 585 s from synthesis to
  global route. Its tree stage's database equals the recording run's, and
  global route with the allowance gave the trial's result: 563 hold
  buffers, setup +31.3 ps, hold +17.5 ps.
- Detailed route took 2,683 s (4,767, 816, 560, 20, 8, 6 and 0
  violations). The hold ECO's first check, with the scan inputs' allowance,
  needed no round::

     port_hold: ports=34 allowance_ps=25
     eco_hold: round=1 hold_ps=10.58 setup_ps=68.77 accept_ps=1.0 slew_misses=0 cap_misses=0
     eco_hold: cells changed=0

- The final stage took 610 s and the GDS 26 s: the top build passed at
  12,756 s (5,047 s for the top), and the top's sign-off, its scan flush
  (passed) and flat timing began then.
- Flat timing's func sessions passed, with ``scan_in[32]`` no longer among
  the ten worst hold paths at FF (the worst port path is ``scan_in[34]``,
  +14.76 ps). The worst FF hold is the engine's own path
  ``prediction5[9]`` to ``prediction6[9]``, +7.75 ps, as in the engine's
  sign-off (release 1.0: +6.74 ps)::

     func slow: setup +23.92 ps, hold +27.39 ps, across engines setup +208.69 / hold +50.78 ps: PASS
     func fast: setup +293.90 ps, hold +7.75 ps, across engines setup +552.28 / hold +20.67 ps: PASS

The run was stopped at 05:09 UTC (13,916 s after its start), with the
session's time nearly spent, during the top's sign-off and the shift-mode
flat sessions. Section 5 gives the second invocation, which ran them.

5. Release run, second invocation
===============================================================================

``make signoff`` began again at 05:25:33 UTC in the same checkout and build
folder, on the same commit, with no file of the checkout changed. Both builds
found every stage up to date by its key (1 s and 2 s); the probe bench, the
four-state runs, ``make sram-gates``, both sign-offs, both scan flushes, flat
timing and the targets check ran again. It ended at 07:17:44 UTC. Lines of
``build/signoff_all/summary.txt``:

.. code-block:: text

   build dtf_engine     PASS        1 s
   bench-probes         PASS       13 s
   xprop                PASS       59 s
   sram-gates           PASS        3 s
   build dtf_top        PASS        2 s
   signoff dtf_engine   PASS     2200 s
   scan-flush-engine    PASS      454 s
   signoff dtf_top      PASS     4529 s
   scan-flush-top       PASS       63 s
   flat-timing          PASS     2226 s
   targets-check        PASS       31 s
   total                PASS     6730 s

- ``SIGNOFF PASS dtf_engine: 30 passed; not applicable: frozen, antenna,
  rebuilt, levels``, with the figures of the first invocation and of the
  recording run.
- ``SIGNOFF PASS dtf_top: 31 passed; not applicable: frozen, antenna,
  rebuilt``. ``levels`` passed on the engine's sign-off and ``record`` on
  all 17 rows recorded from the recording run. drc ran on 612 of the die's
  3,060 windows, signoff's sample, with no violation (4,424 s of the
  4,529).
- Flat timing passed in all four sessions:

  .. code-block:: text

     func slow:  setup +23.92 ps, hold +27.39 ps, across engines setup +208.69 / hold +50.78 ps: PASS
     func fast:  setup +293.90 ps, hold +7.75 ps, across engines setup +552.28 / hold +20.67 ps: PASS
     shift slow: setup +448.29 ps, hold +27.39 ps, across engines setup +5623.74 / hold +50.78 ps: PASS
     shift fast: setup +476.26 ps, hold +7.75 ps, across engines setup +5953.43 / hold +20.67 ps: PASS

  The worst flat hold, +7.75 ps at FF in both modes, is the engine's own
  path ``prediction5[9]`` to ``prediction6[9]`` (release 1.0: +6.74 ps).
- The targets check passed its 18 checks: SLVT 25.1% at the engine and 0%
  at the top, top skew 75.6 ps at SS and 60.3 ps at FF, engine skew
  84.0 ps at SS and 51.2 ps at FF, engine insertion at most 329.7 ps, no
  ``fakeram_256x128`` in either database or GDS.

Beside this invocation, and only for its first 43 minutes, a rebuild of
release 1.0's engine ran its detailed route at nice 19 (8 threads, for the
power rows of *Power baseline for release 1.1*, section 4). It was stopped
with SIGSTOP at 06:08 UTC, 6 minutes into the top's sign-off, and the
kernel's out-of-memory killer ended it at 06:09 UTC; no item of the release
run was touched. The engine's sign-off, which ran wholly beside it, took
2,200 s here against 1,504 s in the first invocation; the top's sign-off
ran its first 7 minutes beside it.

6. Run time (item 6)
===============================================================================

The run was made in two invocations, and the serial chain is the sum of its
items: engine build 7,701 s, top build 5,055 s (12,756 s into the first
invocation) and the top's sign-off 4,529 s (second invocation), 17,285 s
(4 h 48 min) from an empty build, against the 6 hours of item 6 and release
1.0's 24,822 s (6 h 54 min). Everything else ran beside that chain:

- the probe bench, four-state runs and SRAM gate check on core 14 during
  the engine build (213 s);
- the engine's sign-off (1,504 s) and scan flush (235 s) on cores 0 to 7
  during the top build;
- the top's scan flush (38 to 63 s), flat timing (2,226 s) and the targets
  check (31 s) on cores 0 to 7 during the top's sign-off.

No hold ECO round was needed at either level, and none of the three
attempts at shortening a top round (*Release 1.1 top*, section 7) is in
this time. With one top round, which routes the whole top again (48 to 53
minutes), the chain would come to 5.6 to 5.7 hours. The run was not made in
one piece: the 17,285 s is the sum of item times from the two invocations'
progress files, not one measured wall time.

7. Figures, with release 1.0 beside
===============================================================================

From the release run's sign-off reports. Power figures are estimates (the
fakeram views are typical only).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - Engine setup at SS (target at least +10 ps)
     - +23.9 ps
     - +17.85 ps
   * - Engine hold at FF
     - +7.75 ps
     - +8.19 ps
   * - Engine power at TT on the workload (target at most 36 mW)
     - 28.798 mW
     - 52.571 mW
   * - Engine cell area
     - 9,212.1 um2
     - 9,066.2 um2
   * - Engine skew, clock pin slew, port skew, IR drop
     - 84.0 ps, 53.4 ps, 19.8 ps, 0.37%
     - 67.8 ps, 57.3 ps, 13.5 ps, 0.43%
   * - Top setup at SS (on the engine views)
     - +68.77 ps
     - +50.92 ps
   * - Top hold at FF (on the engine views)
     - +14.76 ps
     - +9.27 ps
   * - Flat setup at SS / hold at FF, worst of both modes
     - +23.92 / +7.75 ps
     - +17.88 / +6.74 ps
   * - Top power at TT on the workload, engines at their own figure
     - 237.96 mW
     - 427.91 mW
   * - Top cell area, wire length
     - 2,098.7 um2, 224,471 um
     - 1,939.2 um2, 218,354 um
   * - Top skew at SS / FF, port skew, clock pin slew
     - 75.6 / 60.3 ps, 17.0 ps, 31.1 ps
     - 88.1 / 77.8 ps, 17.4 ps, 45.7 ps
   * - Top IR drop, worse rail
     - 0.90%
     - 1.06%
   * - SLVT share, engine / top (at most 32%)
     - 25.1% / 0%
     - 26.2% / 0%
   * - ``make signoff`` from an empty build (target 6 hours)
     - 17,285 s, sum of items over two invocations
     - 24,822 s

The engine's power fell by 23.8 mW to 28.8 mW, against 28.9 mW expected from
the access counts on the workload (*Power baseline for release 1.1*, section
3), and the top's to 238.0 mW, against 238 mW expected there.

8. Hand-off and notes
===============================================================================

After the run ended, in the run's checkout and on its build, with the hand-off
variables set to run release-1.1 and commit e24c4d8 on the command line (the
committed defaults name them since), ``make rebank-note``, ``make handoff``,
``make handoff-check-fails``, ``make integration-note`` and ``make
integration-note-fails`` ran on cores 11 to 14, and all passed. The hand-off
check passed its 24 items, among them the timing of both levels against
their sign-off slacks (top func FF hold +15.07 ps, engine +7.75 ps), and its
damaged hand-off failed on every fault. The integration note's first
sentence then gave the summary's 6,730 s as if it were the whole run's time;
the script now says which invocation wrote that time, and the committed
``doc/integration.rst`` is its output on the same build. The rebank note's
inputs: engine ``6_final.odb`` ``5ed8d781681ff469``
(equal to the recording run's), engine SPEF from its ``*NAME_MAP`` line
``3f4ef7cbaf1bff62`` (equal to the recording run's, whose whole file differs
in its ``*DATE`` line), top ``6_final.odb`` ``50611aa2176d2432`` (SHA-256,
first 16 digits). The layout pictures of the release run's final stage are
``runs/release-1.1-engine.png`` and ``runs/release-1.1-top.png`` (the
flow's ``final_all`` pictures reduced by 2 and 3 with
``flow/top/shrink_png.py``).

``make engine-sram-gate-timing`` ran on the release run's final engine in the
same way (cores 9 and 10), in both modes. In func mode every gate's enable
has at least +307.2 ps of setup at SS (the seed gates; the layer pairs
+519.1 ps or more) and +108.9 ps of hold at FF; shift mode gives the same
hold and over +9.3 ns of setup. Each macro's clock arrives at 259.3 to
269.2 ps at SS and 150.3 to 158.1 ps at FF, against the registers' mean of
313.2 and 185.5 ps, with a clock pin slew of 43.2 to 44.4 ps at SS.

``.ci/run`` passed on a clean clone of commit bc94176 (the records of this
run) with an empty HOME: rc 0, 8,148 s at nice 19, beside the rebuild of
release 1.0's engine for its power rows (*Power baseline for release 1.1*,
section 4), which held cores 0 to 7.
