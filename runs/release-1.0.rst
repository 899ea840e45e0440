===============================================================================
Release 1.0
===============================================================================

1. The run
===============================================================================

``make signoff`` ran once with ``build/`` empty (a new folder under
``/var/cache``), at the thread counts that the Makefile pins: the engine at 8
threads on cores 0 to 7, the top at 7 threads on cores 8 to 14, the checks on
cores 0 to 7. It began at 14:35 UTC on 2026-12-24 and ended at 21:29 UTC, wall
time 24,822 s (6 h 54 min).

Release commit: the tree of commit 8b45f58 (tag ``v1.0``, which adds only records, documents and the hand-off's run names and paths in ``flow/handoff.mk``). The run began on the tree of
commit 9a3a08f. A top built from synthesis beside it in a separate checkout
(``runs/closure.rst``, section 11) showed two misses that the run would meet,
and three commits fixed them in the top's flow before the top's first stage
began (360d5a0, e1fd5a5, 0a5f3c1; ``git diff 9a3a08f 0a5f3c1`` touches only
``flow/top/``). ``runs/signoff.csv``, which the top's sign-off reads, was
recorded anew from that separate top before the top's sign-off began
(8b45f58). So every file that the run read is that of the release commit.
After the run, each stage key of both levels computed on the release commit
(``flow/common/stage_key.py``) equalled the key that the run had stored, and
the separate top's netlist, DEF, SDC and clock report equal the run's byte
for byte. No second run has begun on the release commit's own checkout.

The engine build took 164 minutes. The top build took 179 minutes, about
an hour more than it would alone, because for its first 50 minutes it shared
cores 8 to 14 with the separate top.

2. Items
===============================================================================

Lines of ``build/signoff_all/summary.txt``:

.. code-block:: text

   build dtf_engine     PASS     9845 s  build/signoff_all/build_dtf_engine.log
   build dtf_top        PASS    10731 s  build/signoff_all/build_dtf_top.log
   signoff dtf_engine   PASS      981 s  build/signoff_all/signoff_dtf_engine.log
   scan-flush-engine    PASS      219 s  build/signoff_all/scan-flush-engine.log
   bench-probes         PASS       26 s  build/signoff_all/bench-probes.log
   xprop                PASS       27 s  build/signoff_all/xprop.log
   signoff dtf_top      PASS     4246 s  build/signoff_all/signoff_dtf_top.log
   scan-flush-top       PASS       27 s  build/signoff_all/scan-flush-top.log
   flat-timing          PASS     1316 s  build/signoff_all/flat-timing.log
   targets-check        PASS       20 s  build/signoff_all/targets-check.log
   total                PASS    24822 s

3. Figures
===============================================================================

Engine (its ``signoff run`` in the run, SIGNOFF PASS, 30 checks passed):
setup +17.85 ps at SS, hold +8.19 ps at FF, 56,083 cells synthesized, 2,185
hold cells added by the ECO (two rounds), IR drop 0.43%, 52.6 mW, skew
67.8 ps at SS, clock pin slew 57.3 ps, port skew 13.5 ps. Its figures and
views equal engine-route-5's (the views byte for byte).

Top (its ``signoff run`` in the run, SIGNOFF PASS, 31 checks passed, drc on
sampled windows and lvs included; ``runs/release-1.0-signoff.txt``): setup
+50.92 ps at SS, hold +9.27 ps at FF, 7,107 cells synthesized and 13,261
placed, cell area 1,939.2 um2, wire 218,354 um, IR drop 1.06% on the worse
rail, 428.0 mW with the engines at their own figure, skew 88.1 ps, port skew
17.4 ps, clock pin slew 45.7 ps. The hold ECO made four checks (hold,
setup, slew misses: -7.76, +55.76, 1; +5.73, +44.93, 3; +8.24, +43.68, 1;
+9.27, +50.92, 0) and changed 162 cells in 6,306 s.

Project checks in the run:

- flat-timing, PASS in all four sessions: func SS setup +17.88 ps, func FF
  hold +6.74 ps, shift FF hold +6.74 ps.
- targets-check, PASS, 18 checks: top skew 88.1 ps at SS and 77.8 ps at FF,
  engine skew 67.8 ps, engine insertion at most 321.2 ps, SLVT 26.2% engine
  and 0% top.
- Scan flush: PASS for the engine (4 chains) and the top (35 chains).
- Four-state runs: PASS, 3 runs.
- Probe bench: PASS; it fails on both of its bad inputs.

The record check of the top compared with rows that top-route-12 wrote
(section 11 of ``runs/closure.rst``), and the engine's with engine-route-5's.

4. Hand-off
===============================================================================

``make handoff``, ``handoff-check-fails`` and ``make rebank-note`` ran on the
release run's build after the top's sign-off, on cores 0 to 7: the hand-off check passed (every view read and linked, the engine abstract held to its database, timing of both levels reproducing the sign-off slacks), its damaged hand-off failed on every fault as it must, and the rebank note was written from the release run. ``flow/handoff.mk`` names the release run and commit 8b45f58 since; the rebank note reads the databases by absolute path, as its session needs.
A first ``make handoff`` started during the top's sign-off failed its check
on one item only. That item needs the top's sign-off report, which the
running sign-off had not yet written.
