===============================================================================
Closure of the first sign-off misses
===============================================================================

1. Runs
===============================================================================

The runs below follow engine-route-3 and top-route-4 (``runs/engine-route.rst``,
``runs/top-route.rst``). The RTL is that of commit 0be98fc throughout.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow commit
     - Start
     - Change
   * - engine-route-4
     - 767c131
     - routed database of engine-route-3
     - hold ECO stage (``flow/common/eco_hold.tcl``), 8 threads on cores 0 to 7
   * - top-route-5
     - 767c131
     - synthesis, on the views of engine-route-3
     - port buffers on every scan output, clock gates tapped higher up the
       tree, link lead 50 ps, slew and load margins after global routing,
       the new M7 to M9 grid, hold ECO stage; 7 threads on cores 8 to 14

top-route-5 was built on the views of engine-route-3 so that both levels
could run side by side. Its sign-off reads the views and the GDS of
engine-route-4. The ECO changes only the engine's inside, and its views
are written again from its database, so the top's engine-facing paths were
repaired on the older views and judged on the newer ones. Both runs ran the
hold ECO stage as it stood at commit 767c131, before the flow's dont-use list
applied in it (section 5), so ``make`` runs the ECO stage of both levels again.

2. Hold
===============================================================================

2.1 Cause
---------

engine-route-3 met hold at global route and lost it in extraction: three shift
paths from ``u_seed_queue/tail[26]`` read -0.65 ps at FF. top-route-4 read
-1.0 ps on two spine tap paths. Both levels repaired hold only on estimated
parasitics, with a margin of 5 and 10 ps, and extraction moved single paths
by more than that.

2.2 Fix
-------

The hold ECO is a flow stage between detailed routing and the final report at
both levels (``make engine-eco``, ``make top-eco``). A round extracts the routed
database with the flow's rules, reads hold and setup at both corners and the
slew and load limits, and when hold is under ``ECO_HOLD_ACCEPT`` (1 ps) or a
limit is missed it runs ``repair_design`` and ``repair_timing -hold`` to
``ECO_HOLD_MARGIN`` (10 ps) with every unchanged cell locked, places the new
cells, and routes the block again on its guides. The flow's extraction read
exactly what signoff reads on engine-route-3 (hold -0.65 ps, setup
+11.68 ps), so the stage judges with sign-off's numbers.

Three things did not work and are kept in the stage's comments:

* Routing only the changed nets. The router's first pass read 651,437
  markers on an engine with 140 changed nets. Extraction in the same session
  had dropped the patches of every wire in memory, so the router saw min-area
  errors everywhere.
* A repair margin of 4 ps. Routing the engine again moved hold by up to 4 ps,
  and the next round read -0.15 ps.
* Writing the database after the acceptance check. Extraction drops the
  router's patches, and the first engine-route-4 database read 11,974
  Min_Area markers on M2 and 18,457 V1 enclosure markers in signoff's routing
  and drc checks. The stage now writes the database right after routing.

2.3 Result
----------

The hold figures are given in the following table (ps, FF, extracted).

=========================  ================  =================  ==============
Level                      Before            ECO rounds         After
=========================  ================  =================  ==============
dtf_engine                 -0.65 (3 paths)   1, 2,185 cells     +8.19
dtf_top                    -1.0 (2 paths)    2, 192 cells       +8.83
=========================  ================  =================  ==============

3. Flat hold
===============================================================================

``make flat-timing`` read -22.0 ps at FF on 29 endpoints of top-route-4, where
signoff read -1.0 ps on the same path, ``gen_column[1].u_spine_tap.out_data[73]``
into ``gen_column[2]``'s. Side by side, the two reports have the same clock
arrivals, data arrival (509.2 and 508.5 ps) and SPEF. The difference is one
line:

::

   signoff     -0.0331    0.5074   clock reconvergence pessimism
   flat         0.00      532.20   clock reconvergence pessimism

The SDC sets 5% early and late derates on cells and nets. Launch and capture
share the trunk up to ``clkbuf_0_clk_core`` (271.0 ps early, 304.0 ps late),
and OpenSTA removes that 33 ps only under on-chip-variation analysis, which
signoff sets and the flat script did not. The flat script now sets it
(``scripts/flat_timing.tcl``). The cause was in the flat run, not in the
views, so the views are unchanged. The remaining 4.5 ps between the two
library hold times comes from the slew at the D pin.

On top-route-5 and engine-route-4, flat timing reads the following (ps,
``make flat-timing``, all four sessions with on-chip-variation analysis).

==========  =============  ============  ===============================
Session     Setup          Hold          Worst hold endpoint
==========  =============  ============  ===============================
func SS     +1.33          +22.19
func FF     +328.31        -0.86         ``u_output_merger.gen_return[1].previous_data[30]``
shift SS    +456.60        +22.19
shift FF    +480.07        -0.86         the same
==========  =============  ============  ===============================

The one miss launches inside ``u_engine_0`` (``u_result_buffer/read_data[30]``)
and is read from the engine's view as met. It is the case that the asap7 notes
of ``signoff help closing`` describe, hold inside and across a block read 4 to
6 ps worse flat than alone, and is left open in ``signoff/pending``
(``flat_hold_fast``).

4. Top clock tree
===============================================================================

4.1 Where the hold buffers stood
--------------------------------

``make top-hold-groups`` reads the routed top-route-4 by endpoint group
(``runs/top-hold-groups.txt``). Of 3,825 hold buffers, 2,018 sit on the 288
link input ports, whose budgets count from one link register's arrival with no
credit for the shared tree: about 55 of their 65 ps of need is the 5% derate
on 560 ps of link tree. 771 sit on engine outputs and were placed when the
top's registers led the engines by 67.7 ps at the tree, against 33 ps at the
end. 173 sit on the configuration table's D pins, whose registers arrived up
to 117 ps late behind their gates.

4.2 Plan and fix
----------------

The plan is written in the specification's clocking section (*Downstream
Track Finder: Block Specification*, section 7.1). Two changes were made.

* ``flow/top/gate_balance.tcl``. The 16 configuration gates get one buffer at
  their centre in the west strip, and its input goes to the tree net that
  brings their 736 registers to the free registers' mean. At the tree of
  top-route-5 the gated registers went from 53 to 73 ps late (FF) to within
  3 ps, on ``clknet_1_0_1_clk_core``, four levels above the leaves.
* ``TOP_LINK_LEAD`` from 100 to 50 ps. The lead of 100 ps at the tree came out
  at 86 ps at global route and took the gearbox crossing's setup slack to
  +2.3 ps at SS in a trial run. In top-route-5 the link lead is 20.2 ps at
  global route.

4.3 Result
----------

The tree's figures are given in the following table (ps).

================================  ==============  ==============
Figure                            top-route-4     top-route-5
================================  ==============  ==============
skew, SS (targets check)          157.5           89.7
skew, FF (targets check)          105.0           71.9
port skew, SS (signoff)           62.5            not judged
port skew, TT (signoff)           50.5            not judged
worst clock pin slew, TT          148             not judged
hold buffers in the routed top    3,825           3,559
================================  ==============  ==============

5. Top electrical
===============================================================================

The flow buffered ports before the chains existed. The stitch moved each
scan output onto its chain, which left 118 buffers without loads and the ends
of engine chains 6 and 22 on their ports with no buffer. ``scan_stitch.tcl``
now removes unloaded buffers and gives all 35 scan outputs a BUFx4 of its
own. The 11 pins over 0.32 ns at SS are met by a 15% slew and load margin in
the repair after global routing and by ``repair_design`` in the ECO rounds.

signoff's electrical check on top-route-5 no longer reports the port
buffers or the 11 pins of top-route-4, but it fails on four cells that the
ECO's own ``repair_design`` placed: HB1xp67 repeaters on long wires
(``wire7108`` to ``wire7111``), up to 0.89 ns of slew at SS and 35 fF against
23.04. The ECO session had not read the flow's dont-use list. The list now
applies in ``eco_hold.tcl``, with only the HB delay cells opened to hold repair,
and the stage has not been run again since.

6. Top IR drop
===============================================================================

The grid is derived in the specification's power section (*Downstream Track
Finder: Block Specification*, section 11). M8 and M9 went from 1.6 um at
25 um to 2.0 um at 6.25 um, and each engine got M7 pairs at 10.8 um placed
from its own edge. Rebuilt on the routed top-route-4 database, the grid read
0.77% on VDD and 0.92% on VSS (``signoff --only ir``), against 2.80% and 3.04%.

The whole sign-off of top-route-5 stopped before its ir, clocks, drc and
levels checks reported (section 8), so the grid has not been judged on a
routed database of its own. The flow's final report reads 0.85% on the
top-route-5 database with its own feed model.

7. Levels
===============================================================================

The top's ``levels`` item reads the engine's whole run. engine-route-4 gives
SIGNOFF PASS (30 checks passed, frozen, antenna, rebuilt and levels not
applicable), after its pending rows were removed and ``runs/signoff.csv`` was
written again by ``scripts/record_figures.py``. The top's own run did not reach
``levels``.

8. ``make signoff``
===============================================================================

``make signoff`` is written (``scripts/signoff_all.py``) but has not been run
from a clean checkout. The items were run one by one on the builds above, with
the results given in the following table.

=================================  =============================================
Item                               Result
=================================  =============================================
signoff dtf_engine (run 5)         SIGNOFF PASS, engine-route-4
signoff dtf_top                    incomplete: the run stopped after 12 checks;
                                   electrical failed (section 5), slack failed
                                   only on two pending rows with nothing under
                                   them, ten passed
scan-flush-engine                  PASS, 4 chains
scan-flush-top                     PASS, 35 chains
flat-timing                        FAIL, -0.86 ps hold at FF (section 3)
targets-check                      PASS, 18 checks, top skew 89.7 ps at SS
=================================  =============================================

Not run on these builds: xprop and the probe bench (both pass in CI on the
frozen RTL), and ``make handoff`` and ``make rebank-note``, whose outputs in
``doc/`` still name engine-route-3 and top-route-4.

9. Rebuild from an empty build
===============================================================================

9.1 Runs
--------

The build folder began empty, on a new machine, so both levels were built
again from synthesis. The RTL is that of commit 0be98fc throughout.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow commit
     - How
     - Result
   * - engine-route-5
     - 14628d1
     - ``make engine-route`` (8 threads, cores 0 to 7), then ``make signoff``
       from the routed database on: the hold ECO stage with the flow's
       dont-use list, final, GDS and views, and ``signoff run`` whole
     - SIGNOFF PASS; one ECO round of 2,185 cells, hold -0.65 ps before and
       +8.19 ps after, setup +17.85 ps, every figure equal to engine-route-4
       (``record`` passes)
   * - top-trial-1
     - 14628d1
     - the top on views of the placed engine with a plain tree (the views of
       ``make top-early``), 7 threads on cores 8 to 14, GDS with empty engine
       cells, ``signoff run --only`` on it
     - routing and ir pass (0.97% on the worse rail); clocks and electrical
       fail (section 9.2); the deck finds nothing on the sampled windows and
       ``gds/cells`` fails only on the empty engines
   * - top-route-6
     - fe21e0d
     - ``make top-gds`` on the views of engine-route-5 (7 threads, cores 8 to
       14), with the leaf fix and up to three ECO rounds
     - section 9.3

The first ``make signoff`` ran at commit 14628d1 from the routed engine on
(build/signoff_all/summary.txt of that run):

=====================  =========================================  ==========
Item                   Result                                     Time (s)
=====================  =========================================  ==========
build dtf_engine       PASS (ECO, final, GDS, views)              4,717
build dtf_top          FAIL: the clock tree hook stopped on a     422
                       variable (commit fe21e0d fixes it)
signoff dtf_engine     SIGNOFF PASS                               1,161
scan-flush-engine      PASS                                       300
bench-probes           PASS                                       34
xprop                  PASS                                       41
the top's items        not run: its build had failed              0
=====================  =========================================  ==========

The engine's synthesis to detailed routing before it took about 85 minutes
at 8 threads, so the engine takes about 164 minutes from an empty build to
its views.

9.2 What the trial top showed
-----------------------------

signoff's ``clocks`` check on top-trial-1 read 106.66 ps of clock slew at TT
on 5 of 2,644 clock pins, against 60. The worst,
``gen_column[3].u_spine_tap.out_data[94]``, hung on a leaf net of 12 registers
that spanned 127 um (x 349 to 476 um) and was routed 104 um on M2. The tree
builder's clusters are meant to stay within 25 um (``CTS_ARGS``), but it left
such odd registers of long spine rows in far clusters.
``flow/top/leaf_rehome.tcl``, the first step after the tree, moves every
register more than ``TOP_LEAF_REACH`` (30 um) from its leaf buffer to the
nearest leaf buffer under the same root (port or clock gate) when that one is
at most half as far. On the trial's clock tree database it moved 14 registers,
and the worst estimated clock pin slew fell from 85.9 to 50.7 ps.

signoff's ``electrical`` check read one pin over the 0.32 ns slew limit at
every corner: ``wire3923/A``, at 0.40 ns. It is the input of a long-wire
repeater, 127 um from a BUFx24 that the first ECO round's ``repair_design`` had
placed; the route ran 222 um, 126 um of it on M2, round an engine. The new
nets of a round have only estimated parasitics, which do not see that detour.
The trial's ECO read 4, 2 and 1 slew misses at the checks before round 1,
before round 2 and after round 2, so the top now allows three rounds
(``ECO_ROUNDS``).

9.3 top-route-6
---------------

top-route-6 is the top at commit fe21e0d on the views of engine-route-5, built
by ``make top-gds`` (7 threads, cores 8 to 14) from the placed database of the
failed ``make signoff`` run on. ``leaf_rehome.tcl`` moved 14 registers. Global
route read setup +21.0 ps at SS and hold +9.7 ps at FF on estimates.

The hold ECO read the following at its checks (ps, extracted, worst of both
corners; a slew miss is a pin over its limit at SS).

=====  ===========  ===========  ===========  ==============
Check  Hold         Setup        Slew misses  Cells changed
=====  ===========  ===========  ===========  ==============
1      -27.31       +45.03       12           158
2      +5.95        +41.12       6            30
3      +9.09        +34.31       0            accepted
=====  ===========  ===========  ===========  ==============

The 12 slew misses before the first round were long nets, up to 397.7 ps at
``wire3352/A`` against 320: up to 24% over the limit after routing, where the
repair at global route aimed 15% under it. The rounds cleared them, at 25 minutes a round. A
wider margin at global route would save the rounds; it needs a new top run
and was not tried.

``signoff run`` was split in two parts side by side, because the whole run
would not have ended in this session: the decks (drc and lvs) on cores 0 to 7,
and every other layout, logic and timing check on cores 8 to 14. The function
checks (lock, design, bench, coverage, mutants, faults) ran on the same RTL
and views before, on cores 0 to 7, and passed. The results are in
``runs/top-route-6-signoff.txt``.

==================================  ===========================================
Check                               Result on top-route-6
==================================  ===========================================
slack                               PASS, 30 of 30: setup +34.3 ps (SS), hold
                                    +9.09 ps (FF), +16.1 (TT), +29.1 (SS)
clocks                              every figure passes: port skew 35.0 ps
                                    against 49.9, clock pin slew 48.4 ps
                                    against 60; failed only on the four pending
                                    rows of top-route-4, now removed
electrical                          every figure passes; failed only on the 12
                                    pending rows of top-route-5, now removed
ir                                  0.95% on the worse rail against the top's
                                    1.5%; failed only on the two pending rows of
                                    top-route-4, now removed
routing, placement, grid, macros,   PASS
power, corners, parasitics, sdc,
constrained, exceptions, crossings,
structure, size, equiv, rtl,
gatesim, levels
lvs                                 PASS
drc                                 not judged: it had not reported after 46
                                    minutes when this record was committed
record                              wire length 219,101 um against 227,261
                                    recorded from top-route-4 (3.6%);
                                    ``runs/signoff.csv`` now holds this run's
                                    figures, merged from the two parts by
                                    ``scripts/record_figures.py``
goals                               the bench figures are measured by the bench,
                                    which ran in the function part, not in this
                                    one (both read 3,200 and 512 there)
==================================  ===========================================

The project's own checks on top-route-6 and engine-route-5 (cores 0 to 7):

==================  ===========================================================
Item                Result
==================  ===========================================================
flat-timing         PASS in all four sessions: func SS setup +17.88 ps, hold
                    +26.29 ps; func FF hold +6.91 ps; shift SS setup +456.76 ps;
                    shift FF hold +6.91 ps
scan-flush-top      PASS, 35 chains
targets-check       FAIL, 2 of 18: the top's clock skew is 233.2 ps at SS and
                    175.0 ps at FF against 100 (top registers 694.5 to 927.7 ps
                    at SS, mean 733.5)
==================  ===========================================================

Flat hold now meets at both corners. The -0.86 ps of top-route-5 came from
building that top on engine-route-3's views and timing it flat with
engine-route-4's netlist: the ECO's full reroute of the engine moves its
clock arrivals by a few ps. Built on the views of the engine that it is timed
with, the flat run reads hold +6.91 ps at FF. The ``flat_hold_fast`` row is
removed.

The top's clock skew is open. The flow's own tree report (``make top-gds``,
``4_clock_tree.txt``) reads 213.6 ps at SS right after the tree stage, while the
gate balance brought the gated registers to within 2.3 ps of the free mean,
so some free registers arrive late from the tree stage on. top-route-5 read
89.7 ps, and the tree stage differs from it in ``leaf_rehome.tcl`` (14
registers moved) and in the engine views. Which registers are late was not
read in this session; an STA session that listed every clock pin's arrival
stopped on a segmentation fault. signoff's ``clocks`` check passes, since it
holds port skew and clock slew, not the skew over all registers.

10. Top clock skew
===============================================================================

10.1 Cause
----------

On top-route-6 a diagnostic STA session on the tree stage's database
(placement estimates, SS) listed each register's clock arrival with the
buffers above it. Ten registers (gearbox ``pair_low`` and router
``str_data`` bits at the west edge, x = 10 to 37 um) arrived at 892 ps, 134 ps
after every other register. Their leaf buffer, ``clkbuf_leaf_137``, stood at
x = 17 um, but the tree builder had hung it on the level-4 branch buffer at
x = 387 um, and its net repair had put three repeaters on the 393 um between
them. Every other leaf stood at most 141 um from its branch buffer. The
registers that ``leaf_rehome.tcl`` moved were not among the late ones.

Without that leaf, the skew at the tree stage read 81.2 ps at SS. The same
listing by branch showed two further causes:

- The west half of the tree (gearbox, router, configuration table) carries
  more load on longer wires than the east half, and its registers arrived up
  to 80 ps after the east half's. The free registers alone spanned 59.8 ps.
- The buffer that drives the 16 configuration clock gates was tapped on the
  west half's level-1 net, because that tap left the gated registers nearest
  the free mean (1.4 ps). Its load slowed every register of the west half and
  raised the skew over all registers from 59.8 to 81.2 ps.

10.2 Fix
--------

All three are in the tree stage's hooks (commits 8ec2b7e and 227e8db):

- ``leaf_rehome.tcl`` hangs a leaf buffer that stands more than
  ``TOP_LEAF_PARENT_REACH`` (200 um) from its branch buffer on the nearest
  branch buffer of the same level under the same root, and removes the
  repeaters left without a load.
- ``leaf_rehome.tcl`` tries each branch buffer that drives leaf buffers at the
  centre of its leaves, and keeps the move when the skew over the free
  registers at SS falls (two of 16 moved on this placement).
- ``gate_balance.tcl`` tries the gates' old leaf net and every branch net of
  the register tree within reach, and keeps the tap with the least skew over
  all registers, free and gated, at ``TOP_SKEW_CORNER`` (SS).

Two other ideas were tried on the same placement and not kept: a twin beside
each branch buffer with more than 10 leaves (82.5 ps: the twins loaded the
level above and the leaves' wires set the delay), and a tree buffer in front
of the earliest level-2 branch (the free registers' skew rose from 59.8 to
80.6 ps, since one buffer stage is more delay than the gap).

The tree stage on the placement of top-route-6 read (``4_clock_tree.txt``,
placement estimates, ps):

=========================================  ==========  ==========
Tree stage                                 Skew SS     Skew FF
=========================================  ==========  ==========
top-route-6 as built                       213.6       156.1
leaf rehung (8ec2b7e, top-route-7)         81.2        66.0
with twins on loaded branches (not kept)   82.5        66.8
gate tap by least skew, path only          76.6        62.8
gate tap by least skew, all branch nets    74.1        52.7
branch buffers centred (227e8db)           67.8        59.6
=========================================  ==========  ==========

Global route also repairs slew with a 30% margin (15% before): top-route-6
read 12 slew misses once routed, top-route-7 and top-route-8 read 2 and 1.

10.3 Result
-----------

Both tops were built on the views of engine-route-5 from the placement of
top-route-6 (7 threads, cores 8 to 14 and 0 to 6). The flow's clock report
(``5_clock_tree.txt`` at global route, ``6_clock_tree.txt`` on the final
extracted parasitics) and the own checks read:

=======================================  ==================  ==================
Figure                                   top-route-7         top-route-8
=======================================  ==================  ==================
Flow commit                              8ec2b7e             227e8db
Skew SS / FF, global route               91.7 / 78.0         83.5 / 76.4
Skew SS / FF, final                      78.7 / 68.3         74.0 / 67.4
Setup at SS / hold at FF, global route   +16.9 / +9.8        +29.7 / +10.0
ECO checks (hold, setup, slew misses)    -9.75, +50.74, 2;   -11.42, +61.97, 1;
                                         +8.96, +27.37, 5;   -0.44, +61.39, 6;
                                         +9.59, +9.25, 1;    +6.68, +59.30, 1;
                                         +9.08, +12.42, 0    +8.65, +56.24, 0
ECO cells changed                        316                 315
flat-timing, func FF hold                FAIL, -2.70 ps      PASS, +0.05 ps
flat-timing, func SS setup               +12.42 ps           +17.88 ps
targets-check                            not run             PASS, 18 of 18;
                                                             skew 74.0 ps SS,
                                                             67.4 ps FF
scan-flush-top                           not run             PASS, 35 chains
=======================================  ==================  ==================

top-route-7's one flat hold miss runs from ``u_engine_4``'s result buffer to
the output merger's ``previous_data[5]``; its capture leaf (``clkbuf_leaf_35``)
stood 125 um from its branch buffer, which top-route-8 moved to the leaves'
centre. top-route-8's worst flat hold, +0.05 ps at FF in both modes, is a spine
tap into ``u_engine_0/beat_data[19]``, where the ECO on the engine views read
at least +8.65 ps. The flat run sees the engine's own clock tree; the views
give its insertion as one range. That gap of about 8.6 ps is larger than the
4 to 6 ps that signoff's guide gives, and it leaves flat hold with no margin.
It is listed as open in the README.

The ECO of both tops took three rounds (6,126 s on top-route-8): with the
30% margin the first round buffered 103 nets for one pin over the limit, and
the next check found 6 new misses. The ECO now has margins of its own
(``ECO_SLEW_MARGIN`` and ``ECO_CAP_MARGIN``, 15% on the top; commit 5033490).

10.4 The ECO's own margins: top-route-9
---------------------------------------

top-route-9 is top-route-8's routed database (before its ECO) taken through
the ECO, final and GDS stages again at commit 5033490, in which the ECO
repairs slew and load with 15% margins while global route keeps 30%. The
stages were run with the flow's own commands in a separate work folder on
cores 8 to 14 (7 threads), outside ``make``'s stage chain, and the project's
flat timing and targets checks were run on it. It has had no ``signoff run``.

=======================================  ==================  ==================
Figure                                   top-route-8         top-route-9
=======================================  ==================  ==================
ECO checks (hold, setup, slew misses)    -11.42, +61.97, 1;  -11.42, +61.97, 1;
                                         -0.44, +61.39, 6;   -0.63, +65.21, 2;
                                         +6.68, +59.30, 1;   +8.44, +61.69, 0
                                         +8.65, +56.24, 0
ECO cells changed                        315                 117
ECO wall time                            6,126 s             3,226 s
Skew SS / FF, final (flow report)        74.0 / 67.4         78.7 / 70.2
flat-timing, func FF hold                +0.05 ps            +3.17 ps
flat-timing, all four sessions           PASS                PASS
targets-check                            PASS, 18 of 18      PASS, 18 of 18
=======================================  ==================  ==================

The ECO took two rounds instead of three and half the time, with a third of
the cells. Hold after the first round still read about -0.5 ps in both runs:
the first round's repair aims 10 ps above the bar on the engine views and
falls short once the new cells are routed.

11. The top from an empty build: setup and port skew
===============================================================================

11.1 Runs
---------

top-route-8 and top-route-9 were built from top-route-6's placement. The
release run builds the top from synthesis, and its placement differs, since
global route's slew margin of 30% (commit 8ec2b7e) governs the placement
stage's repair too. Three tops were built from synthesis on the views of
engine-route-5 in a separate checkout and work folder, ahead of the release
run, to see what that run would meet (7 threads; cores 8 to 14, and 0 to 6
once the release run needed 8 to 14). The release run's engine views came
out byte for byte equal to those of engine-route-5.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow commit
     - Change
   * - top-route-10
     - 9a3a08f
     - none; stopped in the ECO's first round
   * - top-route-11
     - 360d5a0
     - setup repair margin of 25 ps after the tree and at global route;
       stopped in the ECO's first round
   * - top-route-12
     - 0a5f3c1
     - port register leaves (``port_leaves.tcl``); through GDS

11.2 Setup: cause and fix
-------------------------

top-route-10 read setup -11.0 ps at SS on its routed and extracted database
(the ECO's first check; the ECO repairs hold, slew and load, not setup). A
diagnostic STA session on that database listed 30 failing endpoints, all
``u_output_merger.trk_data[*]`` synchronous-reset registers, from
``u_core_reset_sync.sync_n``:

- The synchroniser stood at x = 108 um, pulled west by its first stage at the
  ``rst_core_n`` pin; the merger's registers stand at x = 585 um. The data
  path (878 ps) crosses the die through ten buffers and an ``AOI21x1`` that
  drove a 46 um wire with 184 ps of slew.
- The launch leaf (west half) arrived at 796.6 ps, the capture leaf (east
  half) at 668.0 ps.
- The repair at global route aims at 0 ps: it left this path at +2.1 ps, and
  routing and extraction took 13 ps more.

The tree stage's and global route's setup repair now aims 25 ps above zero
(``TOP_SETUP_REPAIR_MARGIN``, commit 360d5a0). The margin is set in those
stages' hooks, so that the floorplan and placement repairs stay at the
flow's zero and the placement is unchanged. top-route-11 read +51.8 ps after
the tree, +28.6 ps at global route and +17.0 ps routed.

11.3 Port skew: cause and fix
-----------------------------

signoff holds the registers on port paths within 5% of the period (49.9 ps)
of the mean clock arrival at every corner. A diagnostic session computed that
spread on top-route-8's final database and matched signoff's figures (mean
732.9 ps, port skew 26.0 ps at SS, skew 74.0 ps). The same measure read
52.4 ps at SS on top-route-11's tree stage (placement estimates) and 54.8 ps
on its routed and extracted database, so the release run would have failed
signoff's ``clocks`` check:

- ``u_output_merger.trk_eoe`` hung on a leaf of early return registers at the
  east edge (670 ps against a mean of 722.6 ps at the tree stage).
- The other 65 port registers filled six leaves of their own, about 34 ps
  ahead of the mean.

``port_leaves.tcl`` (commits e1fd5a5 and 0a5f3c1) runs in the tree stage after
the gate tap. It finds the registers that launch into ``trk_*`` by timing
paths and groups them by leaf buffer. Each such leaf gets clock buffers ahead
of it, one at a time, until its port registers lie within half a buffer's
delay of the mean plus ``TOP_PORT_LEAF_LEAD`` (15 ps) at SS, with at most
four buffers. On top-route-12 the six leaves took two buffers each and
``trk_eoe``'s took three (``4_port_leaves.txt``). The port registers then lay
5 to 13 ps after the mean at SS and 2 to 9 ps at FF at the tree stage.

11.4 Result
-----------

The flow's reports (``4_clock_tree.txt``, ``5_clock_tree.txt``, placement and
global-route estimates) and the ECO's checks read (ps):

=======================================  ==============  ==============  ==============
Figure                                   top-route-10    top-route-11    top-route-12
=======================================  ==============  ==============  ==============
Setup at SS, tree stage / global route   +14.9 / +2.1    +51.8 / +28.6   +51.8 / +29.5
Skew SS / FF, tree stage                 83.4 / 60.8     83.4 / 60.8     83.4 / 60.8
Skew SS / FF, global route               103.3 / 74.5    103.3 / 74.5    105.8 / 76.7
Port skew SS / FF, tree stage            not read        52.4 / 37.0     12.8 / 9.1
ECO checks (hold, setup, slew misses)    +0.73, -11.00,  +0.73, +17.02,  -7.76, +55.76, 1;
                                         1; stopped      1; stopped      +5.73, +44.93, 3;
                                                                         +8.24, +43.68, 1
=======================================  ==============  ==============  ==============

The port skew on top-route-11's routed database (first ECO check's
parasitics) read 54.8 ps at SS and 40.4 ps at FF, and its skew 88.1 ps and
76.8 ps. Delaying the port leaves also moved hold: the first ECO check of
top-route-12 read -7.76 ps (+0.73 ps before), on the paths into the delayed
registers, and the ECO repaired it.

top-route-12 went through GDS: a fourth ECO check read hold +9.27 ps, setup
+50.92 ps and no slew miss (162 cells), skew 88.1 ps at SS and 77.8 ps at FF,
and ``make flat-timing`` passed (func FF hold +6.74 ps). Its netlist, DEF, SDC
and clock report equal those of the release run's top byte for byte. The
release run's top sign-off passed every check, ``clocks`` with a port skew
of 17.4 ps (``runs/release-1.0.rst``).
