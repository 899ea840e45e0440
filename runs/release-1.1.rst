===============================================================================
Release 1.1
===============================================================================

Release 1.1 is not made yet. This record holds the recording run, the full
``make signoff`` whose sign-off figures go into ``runs/signoff.csv`` before
the release commit, and the release run will follow it here. Every power
figure in it rests on the fakeram views, which are typical only, and is an
estimate.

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

The stage took 31 s. At the commit of this record the run is in the top's
final stage, with the top's sign-off, scan flush, flat timing and targets
check to follow. Its result, the recording of both levels from it, and the
release commit come next.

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
the tree stage beside the engine's sign-off), 5,590 s in all; with the
final stage (about 755 s) and the top's sign-off (4,246 s in release 1.0)
after the engine's 9,207 s, a run from an empty build would take about
19,800 s (5.5 hours). The release run will measure it.
