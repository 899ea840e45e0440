..
   ============================================================================
   design_review.rst : review findings on the plan and their fixes
   ============================================================================

=========================================
Downstream Track Finder: Design Review
=========================================

-----------------
1 First Review
-----------------

The plan was reviewed before any design work by working concrete cases through
it. The findings are listed in the following table with their fix and the
testbench run or flow check that covers them. Testbench runs are named by their
case name, and their results are kept in the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Frame timing followed the next start beat. A link reset held over cycle
       1,600 loses the start beat of event k+1, whose beats then land in slot k
       while event k is scanned. A start beat at cycle 1,500 refills the result
       buffer before engines 6 and 7 are read.
     - high
     - The frame timer closes every frame 1,600 cycles after its start beat.
       Beats outside a frame are dropped and counted, and a start beat that
       arrives while a frame is open is dropped with its frame.
     - ``frames`` (missing start beat, start at 1,500 and at 1,700),
       ``reset_link``
   * - DR-2
     - A sector with seeds and no layer-2 hits reads a word that was never
       written. It is unknown in a four-state run and holds event 0's hits
       again from event 4 on. The kit's 256x64 model ORs a write into the old
       word, and the 128x64 has no model.
     - high
     - A hit flag for each index entry, cleared at frame open, and the
       no-hit residual of 1023 for a layer without a flagged entry. The
       project's own macro models replace the word on a write.
     - ``sparse`` (empty layer, empty sector, slot reuse with fewer hits),
       four-state reset simulation
   * - DR-3
     - 63 configuration beats at the end of a full frame fall into the previous
       event's output window, and their echo words cannot leave before cycle
       3,201. A light frame could carry hundreds.
     - high
     - At most 16 configuration beats per frame, further ones dropped and
       counted. One echo word per beat, an echo queue of 16 words and no echo
       word in cycles 2,944 to 3,200. Writes ride the 128-bit stream bus into
       shadow registers.
     - ``config`` (16 beats just before a window, 17 beats in a frame, a table
       written across two frames)
   * - DR-4
     - A raw link reset falling just before the core edge that takes a pair
       clears the capture registers while the core samples them, so a partial
       tag or a false valid is taken.
     - high
     - Each raw reset reaches only its own two-flop synchronizer, and every
       other flop takes the synchronized reset synchronously. A pair is lost
       whole or delivered whole.
     - ``reset_link`` (link reset at each core phase of a pair, in
       mid-traffic), ``reset_phase``
   * - DR-5
     - A start beat in position 1 left the end-of-event marker at cycle 3,201.
     - medium
     - The gearbox passes the beat position, and the frame timer counts from
       the link edge that carried the start beat.
     - ``frames`` (start beats in each position), figure
       ``eoe_latency_cycles`` of ``workload``
   * - DR-6
     - Two layer pairs and both seed macros in one column are 211.2 um high,
       against a 52% outline of about 105 x 211 um with no room for halos.
       ``LAYERS = 5`` needs three pairs in a column and 1,857 beats per frame.
     - high
     - One seed macro at the foot of each column, 189.6 um. The outline is set
       by the column with its halos or by 52% utilization, whichever is larger.
       ``LAYERS = 5`` is not a usable setting.
     - engine floorplan run, floorplan check in CI (utilization, macro
       legality, orientation)
   * - DR-7
     - Square and weight were each a full multiply in one stage. A 16-bit
       residual gives a 32-bit square times an 8-bit weight, about 960 ps at
       the slow corner against about 920 ps available (estimates).
     - medium
     - The residual is clipped to 10 bits. The square takes stage 10, the
       weight stages 11 and 12, and the sums stages 13 and 14 beside the
       select.
     - engine placement run, timing at the slow corner on the stage map, SLVT
       share
   * - DR-8
     - The core tree carries about 300 ps of insertion and a small link tree
       about 70 ps, so every gearbox bit misses hold by about 95 ps at the
       fast corner.
     - high
     - The ``clk_link`` tree is built to the ``clk_core`` insertion at the
       gearbox by delay at its root.
     - run top-route-4: the link registers sit 82.7 ps after the gearbox's
       core flops at the fast corner after extraction; signoff finds no hold
       miss on a link path (its two misses are spine tap paths)
   * - DR-9
     - Hold at the SRAM inputs was not budgeted. The 738 macro inputs of an
       engine need 50 ps of hold each, and about five hold buffers on each
       would add about 3,700 cells per engine.
     - medium
     - The macros' clock pins take a tap about 60 ps ahead of the registers'
       mean arrival, paid from the address stage's slack. The cell estimates
       carry the flow's buffers separately.
     - run engine-cts-6: the SRAM clocks lead by 49 to 76 ps at the slow
       corner and 29 to 43 ps at the fast one, with 3,268 hold buffers in
       the whole engine (not counted by endpoint kind)
   * - DR-10
     - Seed writes collide with seed fetches during a scan and can stall issue
       for up to 32 cycles.
     - low
     - The seed queue fetches up to two seeds ahead, so a burst of seed writes
       in mid-scan costs at most 3 issue cycles. The burst at scan start is
       covered by R2-3.
     - figure ``hypotheses_per_engine_event`` of ``workload``, ``seed_burst``

------------------
2 Second Review
------------------

A second review worked six more cases through the plan. The cases and their
resolution are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A frame carries the commit of table A and then 15 writes that begin
       table B. The copy at scan start took A with 15 entries of B. A broadcast
       commit early in the next frame could reach column 0 before scan start
       and column 3 after it, so sectors scored one event with different
       tables.
     - high
     - The shadow-to-active copy happens at the frame close, which reaches the
       engines in stream order. Configuration beats that follow an accepted
       commit to one of their target sectors in the same frame are dropped and
       counted.
     - ``config``
   * - R2-2
     - A layer with five hits leaves three unused positions in word 1. Zero
       padding looks like hits at x = 0, so a prediction at x = 10 finds a
       false hit at distance 10 where the nearest real hit is 90 away.
     - high
     - Every hit carries a valid bit. Invalid hits are left out of the index
       entry and the closest-of-four compare, and a word without a valid hit
       has no index entry.
     - ``sparse``
   * - R2-3
     - The 32 seed beats of the next event arrive back to back and hold the
       single seed RAM port, so the fetch of the next seed comes too late.
       Without a stall the engine scans a stale seed.
     - high
     - Issue stalls until the next seed is fetched. The stall is at most 32
       cycles per scan, at scan start, and the worst-case scan end moves to
       edge ``E0 + 2331``, about 600 cycles before the output window.
     - ``seed_burst``, figure ``hypotheses_per_engine_event`` of
       ``workload``
   * - R2-4
     - An echo word that leaves between two events looks like a track record
       of the next event, because the east edge has only data, valid and
       end-of-event.
     - high
     - Every output word carries a 2-bit type in bits 63:62 (track record,
       echo, trailer).
     - ``config``, and the word compare of every run
   * - R2-5
     - A link reset in mid-frame loses seeds 8 to 15 while seeds 16 to 31
       arrive at their indexes. A write count or the highest index lets the
       scan read entries 8 to 15, which hold seeds of event k-4.
     - high
     - A valid bitmap per slot, cleared at frame open, marks the written
       seeds, and the scan reads only those. Hit words are reached only
       through the index, whose flags mark the words written in the frame. The event is scanned
       with the beats that arrived, and its trailer sets the link reset flag.
     - ``reset_link``
   * - R2-6
     - With the core copy of the link toggle reset, a core reset released in
       the second core cycle of a link period with the toggle at 1 shows a
       false new pair. The start beat is taken a cycle late, a seed is lost,
       end-of-event leaves at 3,201 and the next event is dropped.
     - medium
     - The core copy of the toggle is never reset and follows the toggle
       through every reset, so the gearbox takes a pair only at a true link
       edge.
     - ``reset_phase`` (core reset released in each phase), ``reset_both``

------------------
3 Third Review
------------------

Three later cases concern the testbench and the mutant draw, and one the
time of CI. They are listed in the following table with their resolution. The engine probe runs are those
of ``make bench-probes``, an RTL build of the same testbench with a probe bound
into every engine. signoff's bench cannot hold such a probe, because its design
check refuses a bench that reaches inside the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The figure ``hypotheses_per_engine_event`` was 16 times the track
       records of the workload's fully accepted event. An engine that keeps
       all 32 seeds but stretches its scan with stalls still gave 512, so the
       figure could not fail on a slow issue rate.
     - medium
     - The probe counts the hypotheses in stage 0 of every engine and event.
       The figure is the fewest of any engine in any event that was scanned,
       and a run fails when a scan starts or ends outside the frame schedule
       (*Downstream Track Finder: Block Specification*, section 4.1). Runs
       without the probes, signoff's bench and its gate-level runs among them,
       say so in their log. There the figure is still inferred from the
       records at the ports, which cannot see a stretched scan, so the probe
       runs are part of CI and of ``make signoff``.
     - engine probe runs: 512 in ``workload``, and 314 scans in the ten runs
       with their first hypothesis at E0 + c + 1609 to 1641 and their last by
       E0 + c + 2157. ``make bench-probes-fails`` on ``overload``, whose
       256 hit beats for sector 3 move its last hypothesis to E0 + c + 2376
   * - R3-2
     - The model writes every engine's best-register steps to ``NAME.best``,
       and the testbench never compared them, so the 16-cycle chain from issue
       to best update was seen only through the records that reach the east
       edge.
     - medium
     - The probe compares every best-register step of every engine with
       ``NAME.best`` at its edge: seed, hypothesis, chi-square and whether the
       register was loaded. The file also lists every accepted start beat,
       which places each scan on the schedule. Netlist runs see only the ports
       and do not compare the steps.
     - engine probe runs: 86,128 steps in the ten runs, none different or
       missing. ``make bench-probes-fails`` on a copy of ``frames.best`` with
       one step one edge late
   * - R3-3
     - The mutant "rtl/dtf_spine_tap.sv:34:
       gen_column[1].u_spine_tap.out_slot[1] inverted (Yosys's $dff, pin Q,
       bit 1 of 2)" survives at the top.
     - low
     - None, because no port can show the mutant. The bit reaches only
       ``frm_slot`` of the engines in columns 1 to 3, through the taps of
       columns 2 and 3, so those engines use slot s XOR 2 where the others use
       s. ``make slot-symmetry`` proves with Yosys that an engine given the
       renamed slot has the same outputs as one given the true slot, cycle
       for cycle. Engine B's state is taken as engine A's with the four slot
       copies swapped and every slot value's bit 1 inverted, and one SAT run
       shows that this relation holds after every step and that outputs and
       SRAM pins agree (addresses in bit 6 or 7 inverted). Slot values that
       are not yet in use are left free. The hit index has one bank for the
       even and one for the odd slots, which the renaming leaves in place. The proof rests on three premises. The stream step that resets an
       engine and the step after it carry no beat, open or close, and no seed
       beat, hit beat or close comes before the first open after the reset
       (*Downstream Track Finder: Block Specification*, sections 3.2 and 8.3). Read data is
       used only in the cycle after a read. The two engines start in related
       states, which an all-zero start is.
     - ``make slot-symmetry`` (49 checks, 9,991 register bits, 201 clock
       gates, 10 SRAMs) and ``make slot-symmetry-fails``, which must fail when
       engine B's slot is left unrenamed
   * - R3-4
     - CI took 1,510 s on a clean clone against the 20-minute aim, with every
       part run one after the other.
     - low
     - ``make ci`` runs its parts at once, each a serial make pinned to its
       own cores: the engine flow to global placement and the early checks on
       cores 0 to 4, the case, bench, probe, four-state and mutant runs on
       cores 5 to 14. Metrics reports are off, and the engine copy behind the
       top's early views gets a plain clock tree, which leaves the top's
       netlist and the engine LEF byte for byte the same. Nothing that CI
       checked is left out, and the engine's mutants and the probe runs are
       added.
     - the part times in ``build/ci_times.txt``; the critical path is the
       engine's placement (about 560 s) and the top's early run (about 200 s).
       CI's run of ``.ci/run`` on commit 83a3205 passed in 509 s.

------------------
4 Fourth Review
------------------

A reading of the release-1.0 records against the repository found five faults
in them. They are listed in the following table with their fix and the file
or make target that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The README and the release record named a git tag for release 1.0,
       and a clean clone holds no tag, so the release could not be checked
       out by that name.
     - medium
     - Each release is named by its commits. Release 1.0's tree is commit
       8b45f58 and its records are commit 082b2db.
     - the README's status and *Release 1.0*, section 1, which name both
       commits; ``git tag`` on a clean clone is empty, and no file names a
       tag
   * - R4-2
     - The integration notes gave the figures of engine-route-5 and
       top-route-8, not those of the release: top setup +56.2 ps against
       +50.92 ps, flat hold +0.05 ps against +6.74 ps, top IR drop 0.965%
       against 1.06%. No script wrote them, so nothing tied them to a run.
     - medium
     - ``make integration-note`` writes the notes from the build of one
       release run: both sign-off reports, the item list of ``make
       signoff``, the scan, flat-timing and targets logs, and the hand-off's
       manifest and top LEF view. It fails on a missing file, an unread
       figure and a report that did not read the handed-off GDS. The build
       of release 1.0 is gone, so the committed notes carry its figures from
       its records and mark the others as not recorded.
     - ``make integration-note`` on the build of release 1.1's release
       run, and ``make integration-note-fails`` (a top report without
       ``ir_drop_pct``, a build without the engine's report; *Release 1.1*,
       section 8)
   * - R4-3
     - A second release-1.0 run, on a clean checkout of 082b2db, stopped
       with its machine in the top's drc and was recorded nowhere, so the
       records still said that no run had begun on the release's own
       checkout.
     - low
     - The run is recorded as it stands: reproduced through the top's build
       and every project check, both routed databases equal byte for byte,
       and the top's drc, levels, goals, faults and record not judged.
     - *Release 1.0*, section 5, and run release-1.0-b in ``runs/runs.csv``.
       A run on the release's own checkout that ends is still open
   * - R4-4
     - Three committed run excerpts named their inputs by the absolute
       paths of one machine's checkout and build folder, which mean nothing
       in another checkout.
     - low
     - ``hold_groups.tcl`` names its inputs from the project root, and the
       excerpts of the top's hold groups and of the sign-off logs of
       top-route-6 and top-route-8 give ``build/`` paths.
     - ``make top-hold-groups`` on the next routed top; ``git grep`` finds
       no absolute build path in ``runs/`` or ``doc/``
   * - R4-5
     - The rebank note gave the SHA-256 of the whole engine SPEF, whose
       header holds a ``*DATE`` line, so no rebuild could reproduce it.
       Run release-1.0-b gave the same databases and an SPEF that differs
       in that line alone.
     - medium
     - ``rebank_note.py`` hashes the SPEF from its ``*NAME_MAP`` line on,
       or from its first ``*D_NET`` line where it has no name map, and the
       note names the line. The release-1.0 note keeps its whole-file
       checksum and says so.
     - ``make rebank-note`` on the build of release 1.1's release run: the
       engine SPEF's checksum from its ``*NAME_MAP`` line equals that of the
       recording run's SPEF, whose whole file differs (*Release 1.1*,
       section 8)

------------------
5 Fifth Review
------------------

The plan of release 1.1, which gates the SRAM clocks, was reviewed with the
release-1.0 records, flow and constraints beside it. The cases were worked
at the design's limits, in its mode changes and across its budgets. R5-5
comes from an earlier reading of an area-recovery plan, which was not taken
up. The findings are listed in the following table with the fix now in the
plan, and each is covered by the release run of 1.1 (*Release 1.1*,
sections 4 to 8).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - The clock gate wrapper's ``ICGx1`` cannot drive an SRAM clock pin.
       Its GCLK into the 25 fF fakeram clock pin and its wire reads about
       237 ps of slew at TT, against signoff's clock pin limit of 60 ps,
       and about 385 ps at SS, against the view's 0.227 ns. One gate for a
       pair, about 52 fF, exceeds GCLK's limit of 46 fF.
     - high
     - Each gate drives the existing ``BUFx6f`` tap buffer, which drives
       the macro. The tap script chooses its net with the gate in the path
       and accepts a gated driver.
     - signoff ``clocks`` and ``electrical`` on the routed engine, with each
       macro's clock pin slew and arrival listed at the clock tree stage
       (``4_macro_clocks.txt``: 42.6 ps at SS in engine-route-6). On that
       run's routed database before its ECO, electrical passes and the
       clock pin slew is 44.4 ps at worst. In the release run, the engine's
       sign-off passes both, with 53.4 ps of clock pin slew at worst
   * - R5-2
     - A flat-hold bar of +5 ps was held by no check and could not be met
       without more ECO rounds. Flat hold at FF read +6.91, -2.70, +0.05,
       +3.17 and +6.74 ps on the last five tops, and the 8.6 ps gap between
       the views and the flat run lies on top paths into the engines, which
       the engine's own margin does not reach.
     - high
     - The bar is hold slack of at least 0 with the 8 ps uncertainty, as
       the specification gives it, in all four flat-timing sessions. The
       figure is reported beside release 1.0's +6.74 ps.
     - ``make flat-timing`` in the release-1.1 run. The recording run's top
       read -7.33 ps (func) and -3.05 ps (shift) at FF on ``scan_in[32]``:
       flat timing counts that input's budget from the mean over every
       register, the engines' included, 13.8 ps earlier than the top's own
       mean. Commit 5368ba9 gives the scan inputs a 25 ps hold allowance in
       the top's repairs (*Release 1.1*, section 1). In the release run all
       four sessions pass: hold +7.75 ps at FF in both modes, on the
       engine's own path, against release 1.0's +6.74 ps, and
       ``scan_in[32]`` is not among the ten worst
   * - R5-3
     - In the seed queue, ``ram_enable = seed_write || fetch`` drives the
       seed macros in the same cycle. The fetch cycle is fixed (*Downstream
       Track Finder: Block Specification*, section 5.2) and checked by the
       probe bench, so a register on the enable would move every fetch.
     - medium
     - The seed gate takes the same-cycle ``ram_enable`` with no new
       register, and that path is timed at the gate's early clock in setup
       and hold.
     - the gated-edge count check on both seed macros (``make
       sram-gates``, which passes on the release-1.1 RTL), and the
       engine's timing at SS and FF (``make engine-sram-gate-timing``). On
       engine-route-6 before its ECO, signoff's sessions give the seed
       gates' enables +308 ps of setup at SS and +173 ps of hold at FF.
       In the release run ``make sram-gates`` passes and the engine's
       sign-off passes; ``make engine-sram-gate-timing`` on its final
       engine gives the seed gates' enables +307.2 ps of setup at SS and
       +171.0 ps of hold at FF at worst, in both modes
   * - R5-4
     - The SRAM power holds signoff's fixed 1.8 mW a macro (18 mW an
       engine) beside 26.95 mW of clock pin energy (10 x 2 x 1.345 pJ x
       1.002 GHz) and 1.29 mW of leakage, so a saving scaled from the whole
       46.3 mW overstates it. At the limits a layer pair is accessed on
       about 552 of 1,600 cycles and a seed macro on about 64, which gives
       about 19 mW saved, about 33 mW an engine and about 274 mW at the top
       (estimates, typical-only views).
     - medium
     - The baseline lists the fixed adder as a row of its own, and the
       expected saving comes from the clock pin row and the access counts.
       The target is at most 36 mW an engine.
     - the power baseline record of release 1.1 (written before the
       change) and the engine's sign-off figure ``power_mw``: 28.77 mW on
       engine-route-6's final engine (``--only power,slack``), and 28.798 mW
       in the release run's whole sign-off
   * - R5-5
     - A release run cannot pass signoff's ``record`` check when its
       figures move by more than 2% from ``runs/signoff.csv``, and no file
       that it reads may change while it runs.
     - medium
     - A whole ``make signoff`` runs first, its figures are recorded with
       ``signoff run --record`` and committed as the release commit, and
       the release run then runs on that commit's own checkout.
     - the ``record`` check in the release-1.1 run, which passes at both
       levels (16 rows at the engine, 17 at the top) on the rows that the
       release commit e24c4d8 recorded
