===============================================================================
Hit index repair
===============================================================================

1. Cause
===============================================================================

The coarse index of release 1.1 had 16 bins on bits 15:12 of x for each slot
and layer, and each bin named the highest written word whose lowest valid hit
lay in that bin or a lower one. A bin could therefore name only the last of the
words that start in it, and the hits of every earlier word that starts in the
same bin were never read for a prediction in that bin. At the stated load of
160 hits a layer, about 2.5 words start in each bin.

The failing input is two words of one layer in one bin, word 0 with x 4200 to
4500 and word 1 with x 4600 to 4900, and two seeds with slope 0 at x 4300 and
4800. Release 1.1 scored seed 0 against word 1 (residual 300 in each layer,
chi-square 360,000) and rejected it. Case ``index_words`` holds this frame as
its event 0. On the RTL of release 1.1 the probe bench gives:

.. code-block:: text

   MISMATCH cycle 2960
     expected track sector 0 seed 0 hypothesis 0 chi2 0 id f1000001 (valid 1 eoe 0 data 40000000f1000001)
     actual   track sector 0 seed 1 hypothesis 0 chi2 0 id f1000002 (valid 1 eoe 0 data 40400000f1000002)
   BEST MISMATCH engine 0 edge 1641
     expected seed 0 hypothesis 0 chi2 0 update 1
     actual   seed 0 hypothesis 0 chi2 360000 update 1
   BENCH FAIL: 33 mismatching cycles

2. Fix
===============================================================================

The index now has one entry for each of the 64 words of a layer, with a hit
flag and the x of the word's lowest valid hit (*Block Specification*, section
5.1). Stage 5 compares the prediction with every entry of the scan bank, and
stage 6 reads the highest flagged word at or below the prediction, or the
lowest flagged word when the prediction lies below all of them (section 5.4).
The entries live in the layer units. The write path sends each hit word's
entry from the first stage of its delay line, and the layer unit registers it
once before the entry is written. The chain keeps its 16 cycles and every
latency is unchanged.

Four slots of 64 entries would take 16,384 flops an engine. Two banks, for the
even and the odd slots, are enough, because the scan of an event within the
frame limits ends before the frame after next opens, and take 8,704 flops and
512 clock gates an engine.

The compare was synthesized in four forms before the layout run. The
following table gives the engine's synthesized cells and its scan netlist's
cell area at the floorplan.

.. list-table::
   :header-rows: 1

   * - Form
     - Engine cells
     - Cell area (um2)
     - Setup at placement
   * - one mux per entry, one bank select a layer
     - 76,188
     - 12,105
     - -79.58 ps, the select fanned out to 1,088 gates through a chain of
       buffers
   * - groups of four entries as modules, each with a copy of the select
     - 84,413
     - 13,233
     - not placed
   * - both banks compared, select after the compare
     - 86,103
     - 12,915
     - not placed
   * - one mux per entry, a select copy in a kept module for each group of
       four entries, entries stored inverted
     - 74,407
     - 12,033
     - +37.2 ps at SS (func, ideal clocks)

The last form is in use (commit ``eb06a2f``). Storing the entries inverted
lets the flops' inverted output drive the compare, which removed about 1,900
inverters a layer unit. The engine stays within the size bar of 78,000
synthesized cells (1.5 times the setting of 52,000).

3. Verification
===============================================================================

The reference model follows the new rule, and every case's expected outputs
were generated again from it (the inputs are unchanged). Every existing case
changed, because each has lookups where the two rules read different words:

- a prediction below the lowest hit of the word that the bin named now reads
  the next lower word;
- a prediction below every word of a layer now reads the lowest word, where
  the bins gave the no-hit residual.

On the workload the model emits 683 records, against 818 under the bin rule.
The generator often places a track's hit as the lowest hit of its word, a few
counts above the prediction, and the new rule then reads the word below.

Case ``index_words`` (six events, 11,224 cycles) adds the failing frame, a
layer of 64 words with four to five words starting in each 4,096 bin, seeds
between words, above the last and below the first word, hypotheses one count
either side of a word's lowest hit, words written again without a valid hit,
and bank reuse across slots 0 and 2 and slots 1 and 3.

On the RTL of commit ``eb06a2f``:

- the probe bench passes all eleven cases, with every best-register step
  equal to the model's, 512 hypotheses an engine and event, and both bad
  inputs failing as they must;
- ``make slot-symmetry`` passes (17,331 register bits, 49 checks);
- ``make xprop`` and ``xprop-fails`` pass (three runs; 11.5 minutes for the
  bad inputs, against about 2 before, because of the index flops).

4. Mutant check
===============================================================================

On the merged RTL the mutant check of ``dtf_top`` caught 22 of the 30 drawn
mutants, against a bar of 26. Three survivors reach no port: a fiber bit of a
hit in the write delay line, the slot bit of a spine tap, and a chip enable at
a macro whose clock the real enable gates. The other five lay in the hit
index: a low bit of one entry, the bank select copies of two groups, the flag
write of one entry and one condition of the lowest-word select. The index
holds 8,704 flops an engine, but the cases read high entries, both banks,
rewrites without a valid hit and the lowest-word fallback only in a few
engines and layers.

Case ``index_words`` now has ten more events after its six, which sweep the
index in every engine. The offset rows of hypotheses 1 to 3 are set to zero,
so every record carries hypothesis 0 and its chi-square. The entries of each
layer form five groups, and event ``k`` probes group ``k mod 5`` and rewrites,
first with a valid word and then with none, the group of the event before.
Each probed word is read by a seed pair at its lowest valid hit and one count
below, where a wrong read gives the gap to the word below instead of 0, or 1
instead of the gap less one. Over the ten events every entry of every layer
is probed and rewritten in both banks. The next event writes the entries that
the scan before it reads in the other bank, first and in the order of its
reads, and the events of an engine rise in x, so that words of the next event
and flags left from two events before both change a read. A bottom word raises
the lowest flagged word to between 43 and 51 in one event of each layer.

The results before and after the sweep are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Before
     - After
   * - ``dtf_top`` mutants, 30 drawn
     - 22 caught
     - 27 caught (bar 26)
   * - ``dtf_top`` mutants, 20 in control logic
     - 18 caught
     - 20 caught (bar 14)
   * - ``dtf_engine`` mutants, 30 and 20
     - passed
     - 29 and 18 caught (bars 26 and 14)
   * - ``index_words``, cycles
     - 11,224
     - 27,224
   * - ``index_words``, one run on one core
     - 5.5 s
     - 15.0 s
   * - eleven bench runs of ``dtf_top``, as the check adds them
     - 43 s
     - 65 s

The run times were taken on three cores beside a layout run, and both totals
are above the 40 s at which the check notes that mutant and gate runs slow
down. The probe bench passes all cases, with 36,368 best-register steps of
``index_words`` equal to the model's. A copy of the RTL with a bank select
copy stuck, an entry gate that ignores the bank and an inverted low bit, each
in one engine and layer, passes the old ``index_words`` and fails the new one
in six of six placements.

Two kinds of fault are still caught only in part. An entry holds one value in
each bank over the sweep, so a low bit stuck at the value it already has is not
seen. The lowest-word select is read with the lowest flagged word at most at
51, so a condition above it stuck at 1 is not seen.

5. Layout run hit-index-1
===============================================================================

Run hit-index-1 is ``make signoff`` from an empty build on a clean clone of
commit ``62c432d``, begun at 20:02:35 UTC on 2026-12-26 at the pinned thread
counts (engine at 14 threads on cores 0 to 13). The clone was moved forward
twice while the engine built, to ``e8aceff`` (the top's feed points for the
larger die and the rows of ``signoff/pending``) and to ``b91effa`` (case
``index_words`` with its sweep, and documents). Neither move changed a file
that an engine stage reads, and both came before the top's first stage and
before either level's sign-off. The top's feed points were written by ``make
top-power-sources`` from a top floorplan on views of the placed engine,
because the top's floorplan stage stops when the committed points differ from
its own.

The engine's stages gave the following figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Wall time
   * - Synthesis and floorplan
     - 74,407 cells; core 133.056 x 266.220 um at 52.0% utilization
     - 4.0 min
   * - Placement
     - setup +37.2 ps at SS on the placed engine (func, ideal clocks, from
       the same RTL in a build of its own)
     - 25.3 min
   * - Clock tree
     - setup +1.7 ps at SS, hold -26.4 ps at FF after 6,721 hold buffers
       (RSZ-0064), worst on a scan input of the seed queue
     - 8.7 min
   * - Global route
     - no overflow (usage 20.2%), 591 mm of wire; after repair setup +3.3 ps
       and hold +14.9 ps against the 15 ps margin, 6 more hold buffers
     - 23.1 min
   * - Detailed route
     - 19,081, 1,821, 936, 17, 5 and 5 violations after iterations 0 to 5,
       then 0
     - 81.7 min
   * - Hold ECO, first check
     - hold +3.61 ps, setup +40.86 ps, no slew or load miss: no round
     - 2.2 min

The engine was built in 9,663 s. Beside it, on core 14, the probe bench, the
four-state runs and the SRAM gate check passed, on the cases of ``62c432d``
(case ``index_words`` before its sweep). The final engine has 13,936 um\ :sup:`2`
of cells (20,276 with the macros) and setup +40.86 ps in the final report.
Its picture is ``runs/hit-index-1-engine.png``.

.. image:: hit-index-1-engine.png

The engine's sign-off (``signoff run signoff/dtf_engine.toml`` on cores 0 to
7, beside the top's build) passed 28 checks, with ``goals`` open on the
outline (``signoff/pending``) and ``record`` failed on the figures that the
repair moved:

.. code-block:: text

   cell_area_um2 fail 13827, recorded as 9212.1 (within 184)
   die_area_um2 fail 35855, recorded as 28381 (within 568)
   power_mw fail 31.97, recorded as 28.798 (within 0.576)
   synth_cells fail 74397, recorded as 56093 (within 1.12e+03)
   SIGNOFF FAIL dtf_engine (not signed off): 28 passed; failed: record; open: goals

The figures of this run were then written to ``runs/signoff.csv`` with
``scripts/record_figures.py``. The engine's main figures are given in the
following table, with release 1.1's beside.

.. list-table::
   :header-rows: 1

   * - Figure
     - hit-index-1
     - Release 1.1
   * - Setup at SS, hold at FF
     - +40.86 ps, +3.61 ps
     - +23.9 ps, +7.75 ps
   * - Power at TT on the workload (estimate)
     - 31.97 mW
     - 28.80 mW
   * - Cells placed, cell area
     - 91,706, 13,827 um2
     - 67,271, 9,212 um2
   * - Skew, clock pin slew, port skew
     - 83.5, 44.4, 11.4 ps
     - 84.0, 53.4, 19.8 ps
   * - Static IR drop, drc
     - 0.21%, 0
     - 0.37%, 0
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 86.7%, 90%

The worst hold path at FF runs from ``u_seed_queue/current_id[31]`` to
``u_chi2_select/pending_id[31]``. The engine's scan flush passed after its
sign-off. The top's global route gave setup +42.9 ps at SS and hold +12.8 ps
at FF with 1,366 hold buffers and 271 mm of wire. The session ended during
the top's detailed route.

6. The second invocation of hit-index-1
===============================================================================

``make signoff`` ran again at 00:15 UTC on 2026-12-27 in the same checkout and
build folder, on commit ``e6d72c1``, which changes only records after
``b91effa``. The engine was found up to date by its stage keys (1 s). The top
resumed at its detailed route, since that stage had not ended. On core 14,
the probe bench, the four-state runs and the SRAM gate check passed again, now
on the cases of ``b91effa``.

The engine's sign-off, run whole again on the same database with its figures
now in ``runs/signoff.csv``, gave:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN dtf_engine (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels

``goals`` is open only on the outline, which stands in ``signoff/pending``.
The engine's scan flush passed again.

The top's stages in this invocation, at 14 threads on cores 1 to 14:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Wall time
   * - Detailed route
     - 6,756, 1,206, 797, 47, 12 and 12 violations after iterations 0 to 5,
       then 1 until the last iteration, then 0
     - 4,049 s
   * - Hold ECO, check 1
     - hold -3.15 ps at FF (``gen_column[0].u_spine_tap.out_data[110]``),
       setup +29.28 ps, 3 slew misses: round 1 with 16 slew buffers and 20
       hold buffers
     - 11,690 s for the stage
   * - Hold ECO, check 2
     - hold +9.88 ps, setup +15.05 ps, 4 slew misses: round 2 with 12 slew
       buffers and 1 hold buffer
     -
   * - Hold ECO, check 3
     - hold +9.70 ps, setup +21.56 ps, 1 slew miss: round 3 with 6 slew
       buffers and 1 hold buffer
     -
   * - Hold ECO, check 4
     - hold +11.19 ps, setup +13.49 ps, no slew or load miss
     -
   * - Final report and GDS
     - setup +13.49 ps at SS, TNS 0
     - 951 s

Each round routed the whole top again (59 to 65 minutes). The slew misses
after each round were on long top-level nets that the round's own repair had
not touched; release 1.1's top needed no round. The top's build in this
invocation took 16,692 s; over both invocations its stages took 18,589 s
(synthesis to global route 1,899 s in the first). Its picture is
``runs/hit-index-1-top.png`` (the flow's ``final_all`` picture reduced by 3
with ``flow/top/shrink_png.py``).

.. image:: hit-index-1-top.png

``make engine-sram-gate-timing`` ran on the final engine of this run (core 0,
376 s) in both modes. Range over the ten gates, in ps:

.. list-table::
   :header-rows: 1

   * - Figure (final engine)
     - Layer pair gates (8)
     - Seed gates (2)
   * - Enable setup at SS, func
     - +433.7 to +595.1
     - +272.7 and +271.6
   * - Enable setup at SS, shift (10 ns)
     - +9,435.7 to +9,597.1
     - +9,274.7 and +9,273.6
   * - Enable hold at FF, both modes
     - +109.4 to +182.4
     - +155.9 and +159.8
   * - Clock pin arrival at SS (registers' mean 380.5)
     - 316.6 to 338.3
     - 338.5 and 335.7
   * - Clock pin arrival at FF (registers' mean 227.6)
     - 187.2 to 203.0
     - 203.0 and 200.4
   * - Clock pin slew at SS
     - 43.2 to 44.1
     - 43.2 and 44.4

The top's sign-off was run with ``--record`` (``signoff run --record
signoff/dtf_top.toml`` on cores 1 to 14, begun 04:53 UTC), since the repair
moves its main figures; the item that ``make signoff`` had started was ended
after 6 s, when only its lock check had run, which is why its item lists it
without a verdict. Every check that had ended by this record passed or had
nothing to judge, but ``clocks``:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 280 s
           fail slew/func/TT: 84.326 ps (at most 60), u_config_decoder.gen_entry[9].stored[3]$_DFF_P_/CLK; 112 of 2644 pins over
           fail slew/shift/TT: 84.326 ps (at most 60), u_config_decoder.gen_entry[9].stored[3]$_DFF_P_/CLK; 112 of 2644 pins over

Its drc was still running at this record. The register's leaf net is a
BUFx12 with 17 registers within 31 um (20.8 fF), behind the clock gate of
configuration entry 9. The clock path to it, read in an OpenSTA session of its
own on the sign-off's layout and TT parasitics (a script outside the tree,
not kept), ends:

.. code-block:: text

   Fanout  Cap   Slew  Delay   Time  Pin
       16  38.0  37.1   54.4  600.2 ^ clkbuf_config_gates/Y (BUFx12_ASAP7_75t_L)
        1   1.4  14.2   24.8  625.0 ^ u_config_decoder.gen_entry[9].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
        4  13.3  16.9   23.2  648.2 ^ clkbuf_0_u_config_decoder.gen_entry[9].u_gate.gated_clk/Y (BUFx12_ASAP7_75t_L)
       17  20.8  16.6   27.2  675.4 ^ clkbuf_2_0_0_u_config_decoder.gen_entry[9].u_gate.gated_clk/Y (BUFx12_ASAP7_75t_L)
                 84.3   27.7  703.1 ^ u_config_decoder.gen_entry[9].stored[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The buffer's edge is 16.6 ps; the wire to that pin adds 27.7 ps and the slow
edge, so the slow edge comes from the leaf net's wiring to that pin, not
from its load. Why the
router made it so, and whether the top's three ECO rounds of routing had a
part in it, has not been read yet.

The top's scan flush passed. Flat timing passed in all four sessions:

.. code-block:: text

   func slow: setup +13.49 ps, hold +24.01 ps: PASS
   func fast: setup +262.70 ps, hold +3.63 ps: PASS
   shift slow: setup +456.10 ps, hold +24.01 ps: PASS
   shift fast: setup +479.63 ps, hold +3.63 ps: PASS

The worst hold at FF is the engine's own worst path, in ``u_engine_6``
(``u_seed_queue/current_id[31]`` to ``u_chi2_select/pending_id[31]``), at
+3.63 ps against +3.61 ps in the engine alone. Paths across the engines'
edges have at least +17.51 ps of hold.

The targets check failed on 2 of its 18 items:

.. code-block:: text

   clock insertion engine: clk_core at slow, from the engine's clock pin: min 310.8 mean 350.4 max 394.5 ps (worst u_engine_5), limit 350 ps: FAIL
   clock skew top slow: clk_core insertion min 781.0 mean 832.2 max 904.7 ps, skew 123.7 ps (2,352 registers), limit 100 ps: FAIL
   clock skew top fast: clk_core insertion min 491.2 mean 530.8 max 590.6 ps, skew 99.5 ps (2,352 registers), limit 100 ps: PASS
   targets: FAIL (2 of 18: clock insertion engine, clock skew top slow)

The engine's tree now drives 17,426 registers. The cause of the top's skew
has not been read in this run; release 1.1's top had 75.6 ps at SS. Both
items need a new build and are open.

After the top's build, ``make rebank-note`` wrote ``doc/rebank.rst`` from
this run's databases (104 s, cores 13 and 14), and the hand-off's views and
manifest (``make build/handoff/manifest.txt``, 22 files) were written, both
with run hit-index-1 and commit ``b91effa`` named, which ``flow/handoff.mk``
now names too. The hand-off's check, its bad inputs and the integration note
read the top's sign-off report and have not run on this build.

7. Clock repair of the top, run hit-index-2
===============================================================================

Run hit-index-1 left two clock items of the top open (section 6): clock pin
slew at TT and skew among the top's own registers at SS. Both were read on
that run's databases before any change.

Clock pin slew. Every one of the 112 pins over 60 ps lay on a leaf net of a
configuration entry's clock gate. The tree builder had set the leaf buffers
of all sixteen entries next to the gates, about 30 um from their registers,
and their leaf nets ran 60 to 94 um, almost all on M2 and M3 (read from the
routed database, one net at a time). The worst leaf net, 17 registers within
17 x 18 um, had its driver at (57, 280) um and its registers at x = 25 to
42 um, y = 260 to 278 um.

Skew. The register latencies of each leaf, on placement estimates after the
tree stage and on sign-off parasitics at SS, put the same leaves first and
last: the spine taps of column 1 first (leaves 51 and 55), and last the
leaves of column 0's spine taps that hang behind the tree builder's long
branch repeaters along the spine (``wire4402`` and ``wire4403``, BUFx24, whose
wire to each leaf adds about 65 ps). Routing made the last leaves later
still (leaf 86: 928.4 ps estimated, 958.7 ps once routed, in an OpenSTA
session of its own on the sign-off's SS parasitics; these absolute figures
carry a different port model from the targets check, whose skew was
123.7 ps).

The change is ``flow/top/leaf_balance.tcl`` (commit ``892f17a``), run in the
tree stage after the gate buffer and before the port leaves:

- each leaf buffer further than ``TOP_LEAF_CENTRE`` (8 um) from the centre of
  its registers moves there;
- each leaf whose registers' mean arrival at SS lies more than
  ``TOP_LEAF_WINDOW`` (50 ps) before the latest leaf's gets clock buffers ahead
  of it, one a round, at most ``TOP_LEAF_BUFFERS`` (4).

The late leaves are not made earlier: the window is filled from below, and
the root delays that follow set the top's registers against the engines as
before. ``port_leaves.tcl`` now also joins the tree stage's key.

The top was built again in a fresh checkout of ``892f17a`` (``/work/run13``)
whose build folder held a copy of hit-index-1's engine and top stages. The
engine's stage keys matched, so the engine of hit-index-1 was used as it
was. The top's keys did not: they hash the absolute paths of the top's flow
files, so a checkout at another path reruns the top from synthesis (a
weakness of the keys, listed in the README). Its stages, at 14 threads on
cores 1 to 14:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Wall time
   * - Synthesis, floorplan, placement
     - as in hit-index-1 (same inputs)
     - 31, 83 and 301 s
   * - Clock tree
     - 69 leaf buffers moved to their registers' centre (at most 38.1 um);
       185 clock buffers ahead of 101 of 198 leaves; skew among the top's
       registers 51.6 ps at SS and 48.4 ps at FF (hit-index-1: 101.7 and
       78.8); setup +37.0 ps at SS, hold +19.9 ps at FF
     - 538 s
   * - Global route
     - no overflow; skew 67.3 ps at SS, 62.6 ps at FF (hit-index-1: 108.5
       and 86.4); setup +32.7 ps; hold -9.7 ps at FF (TNS -29.4 ps, engine
       outputs into ``u_output_merger.gen_return[1].previous_data``) after
       the full route that follows the repair, which had ended at +20 ps
     - 799 s
   * - Detailed route
     - 7,564, 1,218, 797, 76, 24 and 16 violations after the first
       iterations, then 3 to 1, then 0
     - 3,781 s
   * - Hold ECO, check 1
     - hold +2.00 ps, setup +36.46 ps, 1 slew miss: round 1 with 7 slew
       buffers and 46 hold buffers (45 endpoints under the ECO's 10 ps
       margin), which routed the whole top again
     - 3,449 s for the stage
   * - Hold ECO, check 2
     - hold +9.08 ps, setup +28.68 ps, no slew or load miss
     -
   * - Final report and GDS
     - setup +28.7 ps at SS, hold +9.1 ps at FF; skew 81.3 ps at SS and
       72.2 ps at FF (hit-index-1: 123.7 and 99.5)
     - 881 and 36 s

In an OpenSTA session of its own on the routed database at the hold ECO's
first check (OpenRCX parasitics, TT Liberty), the worst clock pin slew was
54.1 ps, at ``u_config_decoder.gen_entry[9].stored[15]``, and no pin was over
60 ps; the skew among the top's registers read 80.5 ps at TT.

The engines' clock pins came out later than in hit-index-1: 470.8 to
496.6 ps at SS after the final stage, against 422.7 to 442.8 ps, and the top
registers that meet the engines now lead the engines' flops by 17.1 ps at SS
and 5.0 ps at FF (hit-index-1: 48.1 and 33.6; the tree stage sets 40 ps at
FF). The engine branch's nets have the same lengths as in hit-index-1, but
global route put the root and pair nets on M4 for about half their length
(148 of 314 um and 147 of 160 um), where hit-index-1 had them mostly on M6.
The branch is not tied to the upper layers; that is open.

The picture is ``runs/hit-index-2-top.png`` (``final_all`` reduced by 3).

.. image:: hit-index-2-top.png

The top's stages took 9,899 s from synthesis to GDS. One trial of the tree
stage on the same placement, with a 60 ps window and leaves with the tree
builder's dummy loads left out, read 87.6 ps at SS before the window was set
to 50 ps and those leaves were taken in (523 s); it is not counted above.

The top's sign-off ran with ``--record`` (``signoff run --record
signoff/dtf_top.toml`` on cores 1 to 14, 10:34 to 11:57 UTC), on the
engine's sign-off report of hit-index-1 (a copy of its folder; the engine's
GDS and views are the same files):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 417 s
   PASS  drc          3 of 3 items passed, 4797 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail dtf_engine: build/signoff/dtf_engine/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        3 of 4 items passed, 0 s
   SIGNOFF OPEN dtf_top (not signed off): 28 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, record

Clock pin slew is at most 47.7 ps at TT and the skew 81.3 ps. Setup is
+28.68 ps at SS and hold +9.08 ps at FF; static IR drop 1.13%; 264.87 mW at
TT on the workload (estimate). ``runs/signoff.csv`` holds the new figures.

On cores 0 to 7 beside it: the top's scan flush passed (35 chains, 57 s),
and flat timing passed in all four sessions (2,903 s):

.. code-block:: text

   func slow: setup +28.68 ps, hold +24.01 ps, across engines setup +209.93 / hold +57.84 ps: PASS
   func fast: setup +289.24 ps, hold +3.55 ps, across engines setup +543.84 / hold +5.16 ps: PASS
   shift slow: setup +456.30 ps, hold +24.01 ps: PASS
   shift fast: setup +479.71 ps, hold +3.55 ps: PASS

Paths across the engines' edges keep +5.16 ps of hold at FF, against
+17.51 ps in hit-index-1, from the later engine pins described above.

The targets check failed on 1 of its 18 items:

.. code-block:: text

   clock insertion engine: clk_core at slow, from the engine's clock pin: min 310.8 mean 350.3 max 394.4 ps (worst u_engine_4), limit 350 ps: FAIL
   clock skew top slow: clk_core insertion min 834.1 mean 853.7 max 915.4 ps, skew 81.3 ps (2,352 registers), limit 100 ps: PASS
   clock skew top fast: clk_core insertion min 528.0 mean 547.6 max 600.2 ps, skew 72.2 ps (2,352 registers), limit 100 ps: PASS
   targets: FAIL (1 of 18: clock insertion engine)

The check holds the engine's insertion at its worst register; section 6 and
the README of that record gave the mean (350.4 ps) beside the limit, which
understated the miss. The engine is the same as in hit-index-1.

``make rebank-note`` wrote ``doc/rebank.rst`` again from hit-index-1's engine
and hit-index-2's top, and ``make handoff`` wrote the hand-off from them and
passed its check (24 items, 750 s); ``handoff-check-fails`` passed. ``make
integration-note`` refused the pair ("the hand-off names more than one run
(hit-index-1, hit-index-2), and the notes are written from one"), and
``integration-note-fails`` stopped on the same refusal, so
``doc/integration.rst`` keeps release 1.1's figures outside its section 6.

8. The engine's clock insertion
===============================================================================

Read on hit-index-1's engine, in OpenSTA sessions of their own on its placed
and routed databases. The tree builder gives every gated net an H-tree of
its own, puts the 701 register clock gates on one branch clustered four at
a time within 84 um, and delays the rest of the tree to the deepest gated
branch (88 delay buffers on the placed engine, and five on the ungated
registers' root alone). The deepest branches are the write path's
delay-line gates (139 registers each) and the hypothesis table's constants
(126 registers over 175 um), with three buffer levels below the gate.
Clustering settings of the builder (sink and macro clustering, buffer
distance, root buffer, larger buffers, level balancing, delay buffer
derating) moved the worst register by at most 6.5 ps on placement estimates.

Trials of the tree stage alone (placement estimates at SS; the flow's own
tree reads min 352.9, mean 394.4, max 423.4 ps on the same measure, whose
maximum maps to the 394.5 ps of the targets check):

.. list-table::
   :header-rows: 1

   * - Trial
     - Min
     - Mean
     - Max
   * - one level of leaf buffers (at most 20 registers within 40 um) below
       each register gate, a root buffer above more than two leaves, gates
       as plain sinks (``-no_insertion_delay``)
     - 254.5
     - 338.4
     - 440.0
   * - the same, with the 20 gates whose registers lay more than 20 ps after
       the mean tapped higher up the tree
     - 255.7
     - 337.3
     - 408.2

The mean falls by about 56 ps, but the wide gated nets keep the worst
register late, and the free registers, which share leaf nets with the gates'
clock pins, stay early. None of this is in the flow. (In a first trial,
``set_cts_config -skip_nets`` given the nets' names as the database spells
them, with escaped brackets, left them to the builder; the trials then named
the nets by their database objects with ``cts::set_skip_clock_nets``.)

9. Closest hit across a gap
===============================================================================

The index of sections 1 and 2 kept only the lowest valid hit of each word and
read the highest word at or below the prediction. A prediction between two
words therefore read the lower word, and a hit just above the prediction that
was the lowest hit of the next word was never seen. The failing input is two
words of each layer, word 0 with x 1000 to 1300 and word 1 with x 4200 to
4500, threshold 1000, and seeds with slope 0 at x 4190 and 4210. Seed 0 was
scored against word 0 (residual 2,890, clipped to 1,023, in each layer) and
rejected, although its closest hit is 10 above it. On the workload the model
of that index emitted 683 records.

Each entry now holds the lowest and the highest valid hit of its word (commit
``117e278``). Stage 5 marks the entries at or below the prediction, takes the
highest marked one as the lower word and the lowest unmarked one as the upper
word, and registers the lower word's highest hit and the upper word's lowest
hit beside both word numbers. Stage 6 reads the upper word when there is no
lower word or when the sum of the two hits is less than twice the prediction,
that is when the upper word's hit is strictly closer. A prediction inside a
word, below every word or above every word reads the word that it read
before, and the chain keeps its 16 cycles. The model and the Block
Specification (sections 5.1 and 5.4) follow the same rule.

Case ``index_gap`` (one event) holds the failing input as sector 0, and in
sectors 1 to 7 predictions near either word of a gap and at its midpoint,
words whose nearer hit sits in any position with invalid hits beside it,
empty and unwritten words in a gap, gaps wider than the residual clip,
predictions outside every word, and words written out of order and rewritten.
It expects 39 records. The model of the previous index gives 24, and the
previous RTL fails it in the probe bench:

.. code-block:: text

   BEST MISMATCH engine 0 edge 1641
     expected seed 0 hypothesis 0 chi2 400 update 1
     actual   seed 0 hypothesis 0 chi2 4186116 update 1
   BENCH FAIL: 32 mismatching cycles

Every case's expected outputs were generated again from the new model; the
stimulus files are unchanged. The probe bench passes all twelve cases on the
new RTL, with 512 hypotheses an engine and event. The model now emits 810
records on the workload.

The entries' second value costs 2,048 flops a layer unit, and its bank
select and the two 64-way selects about 5,500 cells more. The synthesized engine has 104,786 cells
(74,407 before), 99,801 without buffers and ties, against signoff's size bar
of 78,000, and its outline at 52% utilization is 152.712 x 304.560 um
(46,510 um\ :sup:`2`, against 35,855 before and the goal of 28,400). Both
items stand in ``signoff/pending``. A first version of the selects with a
parallel-prefix search and the bank select folded into the data gates
synthesized to 114,534 cells, and was not kept.

The mutant checks ran on the new RTL at commit ``e2483cb`` (``signoff run
--only lock,design,bench,faults,coverage,mutants`` at the engine and
``lock,design,bench,coverage,mutants`` at the top, on one core beside the
engine's layout). Both passed:

.. list-table::
   :header-rows: 1

   * - Level
     - 30 drawn
     - 20 in control logic
     - Survivors
   * - ``dtf_engine``
     - 28 caught (bar 26)
     - 18 caught (bar 14)
     - bit 2 of word 21's lower value in layer 0 held at 0; an inverted hold
       input of bit 18 of the best-select's pending ID; a reset of the index
       update flag and of one bank clear held off
   * - ``dtf_top``
     - 26 caught (bar 26)
     - 20 caught (bar 14)
     - a fiber bit of a hit in the write delay line, the slot bit of a spine
       tap, a chip enable at a gated macro, and word 63 left out of the
       below-higher reduction of word 49

The first engine survivor showed that case ``index_gap`` compared the lower
word's highest hit of only a few words. Its two further events (commit
``de5dc45``) probe every pair of neighbouring words of every layer in both
banks with a seed one count nearer to each word, and layer weights of 1, 2,
4 and 8, so that a stuck bit of either hit in any word changes a chi-square.
A copy of the RTL with that mutant fails the probe bench on the new case and
passed the first version; so do copies with stuck bits in the upper value, in
the stored values of bank 1 and in bit 0 of a stored lowest hit. Not probed are
bit 0 of either value read as 0, which turns a strict decision only into a
tie where both words give one residual, and the highest hit of word 63 and
the lowest of word 0, which have no neighbour on that side. On the extended
case the engine's mutant check caught 29 of 30 and 18 of 20 (2026-12-27),
and the top's (``make mutants-top`` on one core, 2026-12-28, 3,786 s) 26 of
30 and 20 of 20, its survivors the four kinds of the table above: a fiber
bit in the write delay line, a spine tap's slot bit, the chip enable at
``u_high``'s macro held at 1, and word 63 in the below-higher reduction. The
counts are read from the run's printout; its report folder was lost with
the machine.

The inverted hold input of the pending ID toggles the bit on every edge that
does not load it. The bit is loaded one edge after hypothesis 0 enters the
chain and sampled 16 edges later, as that hypothesis leaves it; the chain
never stalls and no load falls between, so the bit toggles 14 times and is
back at its loaded value when it is used. No stimulus shows it at the ports.
The two reset survivors of the engine change nothing that is read: the
index update flag takes the write path's reset-held index write one edge into
a reset, and every bank's flags are cleared again by the frame open that
comes before any scan of its slots. The top survivor in the below-higher reduction changes a read only when word
63 lies below the prediction while a lower-numbered word lies above it, which
the sender's word order (Interface, section 4) excludes. The other three top
survivors reach no port, as recorded in section 4.

10. Engine run hit-index-3
===============================================================================

The engine of the closest-hit RTL (commit ``117e278``) was built in the
working checkout (``/work/main``) at 14 threads on cores 0 to 13, in three
invocations of ``make engine-views``. The first was stopped during the
floorplan to change the selects; the version that was kept has the same
text as the one it had synthesized, so the second found synthesis up to date
by its key. The third ran the hold ECO, final and view stages again after
the setup step below was added.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Wall time
   * - Synthesis and floorplan
     - 104,786 cells; die 152.712 x 304.560 um at 51.9% utilization
     - 6 and 4 min
   * - Placement
     - 126,434 nets in the timing-driven repair (89,539 in hit-index-1)
     - 48 min (global placement 37.6)
   * - Clock tree
     - setup +0.6 ps at SS after repair; 17,859 hold buffers (hit-index-1:
       6,721), hold -27.0 ps at FF on a scan input (RSZ-0064). The index
       entries capture from the update registers, and their 16,896 flops
       are most of the 18,059 hold endpoints.
     - 28 min
   * - Global route
     - no overflow, usage 25.0% (M2 40.5%, M3 44.4%), 958 mm of wire (591 in
       hit-index-1); setup +0.04 ps after repair, -0.57 ps in the stage's
       report; hold met with the 15 ps margin after 2,219 more buffers
     - 49 min
   * - Detailed route
     - 31,703, 3,450, 1,919, 36, 6 and 6 violations, then 0; peak memory
       46.96 GB of the machine's 48.3
     - 96 min
   * - Hold ECO, check
     - hold +6.80 ps, setup -6.74 ps (three endpoints of stage 5), no slew
       or load miss: no round
     - 3 min
   * - Setup swap
     - 33 cells of those paths to SLVT of the same size: setup +1.04 ps,
       hold +6.80 ps
     - 3 min
   * - Final report and views
     - setup +1.04 ps at SS, TNS 0; 134,043 standard cells placed, 26,930
       um\ :sup:`2` with the macros (59% of the core)
     - 8 and 4 min

The build took about 245 minutes of stage time (hit-index-1: 161). The
critical paths are all in stage 5, from the prediction register through the
entry compare, the search for the lower and upper word and the 64-way select
into ``lower_high6`` and ``upper_low6``.

The setup step is ``flow/common/eco_setup.tcl``, run after
``eco_hold.tcl`` in the engine's hold ECO stage. It reads the database as the
hold ECO wrote it and times it on that stage's SPEF. A first version ran
inside ``eco_hold.tcl`` and wrote the database after that session's
extraction, which drops the router's patches: sign-off then failed drc on
29,907 V1 enclosures by M2 and lvs on 33 shapes missing from the GDS. That
database is not the one of this record.

The picture is ``runs/hit-index-3-engine.png`` (``final_all`` reduced by 3).

.. image:: hit-index-3-engine.png

The engine's sign-off (``signoff run signoff/dtf_engine.toml`` on cores 0
to 13, begun 18:23 UTC, not recorded) gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 412 s
   PASS  lvs          7 of 7 items passed, 467 s
   FAIL  equiv        5 of 6 items passed, 514 s
           fail registers: 1 of 25596 registers' next states differ from the synthesised netlist: u_seed_queue.head[33]
   FAIL  rtl          5 of 6 items passed, 804 s
   PASS  drc          3 of 3 items passed, 879 s
   FAIL  clocks       8 of 10 items passed, 883 s
           fail slew/func/TT: 79.209 ps (at most 60), g_layer[1].u_layer_unit/prediction5[16]$_DFF_P_/CLK; 4 of 25586 pins over
   FAIL  gatesim      12 of 24 items passed, 1006 s
   ERROR power        0 of 1 items passed, 1592 s
           error run: the workload case=workload fails on the final netlist: BENCH FAIL: 369 mismatching cycles, ...
   SIGNOFF FAIL dtf_engine (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir, clocks, record; open: size, goals; not applicable: frozen, antenna, rebuilt, levels

``record`` fails on the figures of hit-index-1 that ``runs/signoff.csv``
still holds. The scan flush of the final engine passed, and ``make
top-early`` (the top synthesized against views of the placed engine, with
``signoff run --early``) passed on this engine.

Read on the stage databases: the scan stitch after global placement ended
chain 3 at ``u_seed_queue.tail[33]`` and put ``scan_out[3]`` on that flop's
own net, which also feeds gate ``u_seed_queue/_1186_``. The placement's
repair then drove the port through a repeater (``wire50331``) and hung the
gate behind it on the port's net (``load_slew50330``). The tree stage's chain
reorder takes every buffer on the old chain end whose output carries a port
as the port's path, and moved that repeater, with the gate on its output, to
the new chain end, a flop of the result buffer. In the final netlist the
seed queue gate reads ``u_result_buffer/read_data[53]``, so every case of
the final netlist's bench fails. ``flow/common/scan_reorder.tcl`` now moves a
port's buffer only when the port is its only load; otherwise the port is
taken off that net, which stays with the old chain end and its logic, and
gets a buffer of its own from the new chain end. Run alone on this engine's
tree-stage database, the new script gave every scan-out port its own buffer
and left the gate's repeater on its logic net. The engine needs a new build
from its tree stage.

11. Engine run hit-index-4
===============================================================================

The engine of the same RTL (commit ``117e278``) was built again from its tree
stage in the working checkout at 14 threads on cores 0 to 13, with the flow
of commit ``8fd1780``: the chain reorder of section 10 fixed
(``b82a188``), SLVT tree buffers (``BUFx12_ASAP7_75t_SL`` for
``BUFx12_ASAP7_75t_L``), and ``flow/common/clock_leaf_split.tcl``, which cuts
a clock leaf net whose farthest sink lies more than 60 um from its buffer
and gives the far half a copy of the buffer, fed from the same net. The
synthesis, floorplan and placement stages were found up to date by their
keys.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Wall time
   * - Clock tree
     - 7 leaf nets split: the stage-5 leaves of layer units 1 and 3 (93.9
       and 89.9 um), four of the hypothesis table's constant clock and one
       register leaf; registers' mean arrival 385.4 ps at SS and 247.5 ps at
       FF on placement estimates (hit-index-3: 437.7 and 264.2); setup
       0.0 ps at SS after repair, 17,587 hold buffers, hold -26.6 ps at FF
       (RSZ-0064)
     - 16 min
   * - Global route
     - no overflow, 953.6 mm of wire; setup +0.06 ps after repair, -6.53 ps
       in the stage's report; 1,508 hold buffers
     - 28 min
   * - Detailed route
     - 31,864 violations after the first pass, 3,512 after the second, then
       33, 11, 11 and 0; peak memory 46.48 GB of the machine's 48.3
     - 103 min
   * - Hold ECO, check
     - hold +6.34 ps at FF, setup -8.29 ps at SS, 11 slew misses: the
       scan-enable pins of entries 33 to 35 of layer unit 2 read 320.0 to
       327.1 ps against the 320 ps limit at SS, behind one ``BUFx10`` whose
       net global route had estimated within its 15% margin
     - 7 min
   * - Hold ECO, round 1
     - not completed (below)
     -

The round's repair placed 6 slew buffers and 9 hold buffers (15 cells, 29
nets). It did not end in any of three attempts:

- With the flow of ``8fd1780`` the ECO session extracted the block in
  memory, which drops the router's patches, so the round destroyed every
  signal wire and routed the whole block again. The kernel stopped that
  session for memory at 49.0 GB in the router's second pass.
- With the extraction in a process of its own (commit ``4638cd2``; the
  check read the same figures) only the 29 nets lost their wires, but the
  router still passed over the whole die, and the session reached 46.7 GB
  within a third of the first pass; it was stopped by hand.
- Commit ``251b2cb`` first moved the misses' driver to its SLVT twin (9
  misses left; the net's slew is mostly its wire) and routed the round on 8
  threads. The session held about 45 GB, 17 GB of it above the router's own
  count, and the router stopped at 70% of its first pass on DRT-1231: pin
  ``g_layer[2].u_layer_unit/g_bank[1].g_entry[1].low_n[11]$_DFF_P_/SE``
  has no access point.

The hold ECO now runs each check and each round's routing in processes of
their own (``flow/common/eco_hold.tcl``, ``flow/common/eco_route.tcl``, the
loop ``ECO_ROUNDS_RUN`` in the Makefile), so that the router's session holds
no timing data (commit ``b0b51d3``). Its scripts were run by hand, one step
each, on this engine: the check read the figures above, swapped the one
driver and wrote the round's database (7 min). The routing step computed
every pin's access points again (4.5 min) and routed at 14 threads with a
peak of 43.3 GB, and stopped at 70% of its first pass on the same DRT-1231
at the same scan-enable pin. The pin's access, beside the round's new cells,
is the next thing to read. The engine has no final stage, views, picture or
sign-off from this run, and the top was not built on it.

12. Engine run hit-index-5
===============================================================================

The machine that held hit-index-4's build folder was replaced, and with it
every stage database of that run. The engine was built again from an empty
build folder at commit ``d022f53`` (RTL of ``117e278``; the flow of
hit-index-4 with the routing retries of the hold ECO added), by ``make
engine-route`` at 14 threads on cores 0 to 13, beginning 22:29 UTC on
2026-12-28. The new machine reports a 2.00 GHz Xeon; its tree and global
route stages took about twice as long as hit-index-4's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure (equal to hit-index-4 where named)
     - Wall time
   * - Synthesis
     - 104,786 cells (equal)
     - 6 min
   * - Floorplan
     - die 152.712 x 304.560 um (equal)
     - 4 min
   * - Placement
     - global placement 42 min, on about 1.3 cores of the 14
     - 54 min
   * - Clock tree
     - 7 leaf nets split, the first two the stage-5 leaves of layer units 1
       and 3 at 93.9 and 89.9 um; 17,587 hold buffers (equal)
     - 34 min
   * - Global route
     - 953,642 um of wire, no overflow; 1,508 hold buffers (equal)
     - 46 min
   * - Detailed route
     - first pass 53 min, 31,864 violations (equal); first optimization
       pass 34 min, 3,512 violations (equal); peak 45.4 GB by then
     - stopped (below)

The detailed route was stopped by hand at 04:04 UTC on 2026-12-29, at 80% of
its second optimization pass (1,759 violations at that point, 38 minutes
into the pass, 44.2 GB), to end the session's work between runs; at this
machine's speed the hold ECO round could not have been routed in the time
left. The global route database (``grt.done``) stands in the build folder
for a later run, if that folder survives.

Every figure of the table that the stages printed equals hit-index-4's, so
the build repeats that run at a fixed thread count. The routing retries of
commit ``d022f53`` have therefore still not run on the engine, and it is not
known whether they end the ECO round. Round 1 is expected to stop where
hit-index-4's did, on DRT-1231 at
``g_layer[2].u_layer_unit/g_bank[1].g_entry[1].low_n[11]$_DFF_P_/SE``.

OpenROAD's detailed router source (``FlexDRWorker::initNet_term_helper``,
read in the public repository, not in the installed build) raises DRT-1231
in a routing worker for a pin that the worker has to connect when none of
the pin's access points, as pin access computed them for the cell's
placement class, lies inside the worker's box. Two ways to that state are
consistent with the source: a wire kept from the earlier routing that ends
on the pin where no present access point lies, which
``flow/common/eco_access.tcl`` removes by taking the wires of the nets on
and around the pin; or a pin whose access points all lie outside the box of
the worker that holds its connection, which its move of the round's nearby
cells may change. Which of the two holds at this pin is not yet read.
