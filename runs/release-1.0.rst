===============================================================================
Release 1.0
===============================================================================

1. The run
===============================================================================

``make signoff`` ran with ``build/`` empty (a new folder), at the thread counts
that the Makefile pins: the engine at 8 threads on cores 0 to 7, the top at 7
threads on cores 8 to 14, the checks on cores 0 to 7. It began at 14:35 UTC on
2026-12-24 and ended at 21:29 UTC, wall time 24,822 s (6 h 54 min).

Release 1.0 is named by its commits. Its tree is that of commit 8b45f58, and
its records are commit 082b2db, which adds only records, documents and the
hand-off's run names and paths in ``flow/handoff.mk``. The run began on the
tree of commit 9a3a08f. A top built from synthesis beside it in a separate
checkout (``runs/closure.rst``, section 11) showed two misses that the run
would meet, and three commits fixed them in the top's flow before the top's
first stage began (360d5a0, e1fd5a5, 0a5f3c1; ``git diff 9a3a08f 0a5f3c1``
touches only ``flow/top/``). ``runs/signoff.csv``, which the top's sign-off
reads, was recorded anew from that separate top before the top's sign-off began
(8b45f58). So every file that the run read is that of the release commit. After
the run, each stage key of both levels computed on the release commit
(``flow/common/stage_key.py``) equalled the key that the run had stored, and
the separate top's netlist, DEF, SDC and clock report equal the run's byte for
byte. A second run, release-1.0-b, began on a clean checkout of 082b2db and is
recorded in section 5.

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

5. Second run: release-1.0-b
===============================================================================

``make signoff`` ran a second time on a clean checkout of commit 082b2db, with
``build/`` empty, at the thread counts that the Makefile pins. That commit
differs from 8b45f58 only in records, documents and the hand-off's settings
(section 1). The run began at 22:24 UTC on 2026-12-24 and ended with its
machine while the top's sign-off was in drc. It reproduced release 1.0 through
the top's build and every project check. The top's drc, levels, goals, faults
and record checks were not judged in it, so it gives no verdict for the top.

The run's progress lines are given in the following table, in seconds from
its start.

========  ==================  ======================
Time (s)  Item                Result
========  ==================  ======================
0         build dtf_engine    started on cores 0-7
12,137    build dtf_engine    PASS
13,504    signoff dtf_engine  PASS
13,833    scan-flush-engine   PASS
13,872    bench-probes        PASS
13,945    xprop               PASS
24,572    build dtf_top       PASS
24,607    scan-flush-top      PASS
25,946    flat-timing         PASS
25,967    targets-check       PASS
========  ==================  ======================

The engine's sign-off gave SIGNOFF PASS with 30 checks passed. In the top's
sign-off, 26 checks had passed when the run ended, lock through mutants, ir,
routing and lvs among them, and none had failed. The SHA-256 of each level's
``6_final.odb`` equals the one that *Downstream Track Finder: Rebank Note*,
section 5, gives for release 1.0 (engine ``a4e05c604d7d83f5``, top
``7fc8e5f10be441f9``). The engine's ``6_final.spef`` differs from release 1.0's
in its ``*DATE`` line alone.

The figures of both runs are given in the following table. Each check of the
top's hold ECO gives hold and setup slack (ps) and the count of slew misses.

===================================  =======================  =======================
Figure                               release-1.0              release-1.0-b
===================================  =======================  =======================
Engine sign-off                      SIGNOFF PASS, 30 checks  SIGNOFF PASS, 30 checks
Engine setup at SS                   +17.85 ps                +17.845 ps
Engine hold at FF                    +8.19 ps                 +8.19 ps
Engine cells synthesized             56,083                   56,083
Engine cell area                     9,066.2 um2              9,066.2 um2
Engine power                         52.6 mW                  52.571 mW
Top hold ECO checks                  -7.76, +55.76, 1;        -7.76, +55.76, 1;
                                     +5.73, +44.93, 3;        +5.73, +44.93, 3;
                                     +8.24, +43.68, 1;        +8.24, +43.68, 1;
                                     +9.27, +50.92, 0         +9.27, +50.92, 0
Top hold ECO cells changed           162                      162
Flat timing, func SS setup           +17.88 ps                +17.88 ps
Flat timing, FF hold (func / shift)  +6.74 / +6.74 ps         +6.74 / +6.74 ps
Targets check, top skew SS / FF      88.1 / 77.8 ps           88.1 / 77.8 ps
Targets check, engine skew           67.8 ps                  67.8 ps
Top sign-off                         SIGNOFF PASS, 31 checks  26 checks passed, none
                                                              failed, drc running
Engine build time                    9,845 s                  12,137 s
===================================  =======================  =======================

On that machine, with nothing else running, the engine build took 12,137 s
against 9,845 s in the first run. The top build ended 24,572 s into the run,
so a whole run would take about 8 hours there.

Not checked in this run: the top's drc, levels, goals, faults and record. A
``make signoff`` on the release's own checkout that runs to its end has still
to be made, and the top's verdict for release 1.0 is that of the first run.
