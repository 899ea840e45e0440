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
