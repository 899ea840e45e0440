..
   ============================================================================
   integration.rst : placing and connecting the block in the chip
   ============================================================================

..
   make integration-note (scripts/integration_note.py) writes this file from
   the build of a release run. Edit the script and run the target again, not
   this file. This version was not generated, because the build of release
   1.0 is no longer kept. It has the script's form, with release 1.0's
   figures taken from that run's records (Release 1.0, sections 2 to 4, the
   run table and the recorded sign-off figures). Figures that those records
   do not hold read "not recorded".

==============================================
Downstream Track Finder: Integration Notes
==============================================

----------
1 Design
----------

The downstream track finder is handed to chip integration as one hard block,
``dtf_top``, which holds eight instances of the hardened partition
``dtf_engine``. Events enter on the west edge as two 144-bit beats per
``clk_link`` cycle and track records leave on the east edge at ``clk_core``.
The function, the clocks and the resets are specified in *Downstream Track
Finder: Block Specification*, and every port, format and ordering rule in
*Downstream Track Finder: Interface*.

Both levels were signed off in one ``make signoff`` run, release-1.0, on the
flow of commit 8b45f58: SIGNOFF PASS at both levels, and each of its 10 items
passed (24,822 s in all). The hand-off views are written from that run's routed
databases. The figures are collected in section 8, with the run that gave them,
and the open items are listed in section 9.

-------------
2 Placement
-------------

The block is a rectangle, wider west to east than north to south, with its
signal pins on M4 at the west and east edges. The outline and the pin layers
are those of the top's LEF view. The engines stand in two rows of four inside
the block, and the block's own logic lies in a west strip, an east strip and
the spine channel between the rows (*Downstream Track Finder: Block
Specification*, section 10.2). The block may be placed in any orientation that
keeps the west edge toward the link aggregator and the east edge toward the
decision unit, because both the input stream and the results cross the die west
to east.

The pins are grouped by edge as given in the following table. The positions
of release 1.0 were not recorded. The top's LEF view in its hand-off gives
them.

==============================  ====  ====  ===============================
Ports                           Pins  Edge  Position along the edge (um)
==============================  ====  ====  ===============================
``lnk_data``, ``lnk_valid``     290   west  not recorded
``clk_core``, ``clk_link``      2     west  not recorded
``rst_core_n``, ``rst_link_n``  2     west  not recorded
``scan_en``                     1     west  not recorded
``scan_in``, ``scan_out``       70    west  not recorded
``trk_*``                       66    east  not recorded
``VDD``, ``VSS``                      top   M9 stripes over the whole block
==============================  ====  ====  ===============================

No chip signal may be routed over the block on M1 to M9, because the LEF view
blocks every layer. M8 and M9 carry only the block's supply grid.

----------
3 Clocks
----------

``clk_core`` (1.002 GHz) and ``clk_link`` (501 MHz) must come from the same PLL
with their rising edges aligned at the block's two clock pins, so that every
second core edge is a link edge. The block treats every transfer between the
two clocks as synchronous and times it at one core period. The chip's tree must
therefore deliver both clocks to the two pins with the same arrival and with no
more skew between them than the 8 ps of hold uncertainty that the constraints
carry. No other clock enters the block.

Each clock pin drives a tree inside the block. The core tree reaches the
engines' clock pins, and the link tree is built to the core tree's insertion at
the gearbox by delay at its root (*Downstream Track Finder: Block
Specification*, section 7). The insertion of each tree, from the block's pin to
the mean arrival at its registers, is given in section 8. The port budgets of
section 5 are measured from that mean arrival, so the chip's registers that
launch ``lnk_`` data and capture ``trk_`` data must be clocked with the same
insertion, or the difference must be taken from the budgets.

The Liberty views carry the insertion inside their arcs, with a source latency
of zero at the clock pins, so a chip-level timer that reads them sees the
block's clock pins as the reference.

----------
4 Resets
----------

``rst_core_n`` and ``rst_link_n`` are asynchronous and active low. Each reaches
only its own two-flop synchronizer beside the west pins, and the wire from the
pin to the first flop is bounded at 500 ps in the constraints. The minimum
lengths are given in the following table (*Downstream Track Finder: Block
Specification*, section 8.3).

==============  ===============================  =====================================
Reset           Minimum low time                 Domain cleared
==============  ===============================  =====================================
``rst_core_n``  2 ``clk_core`` cycles, 1.996 ns  top core logic and all eight engines
``rst_link_n``  2 ``clk_link`` cycles, 3.992 ns  link capture registers and the toggle
==============  ===============================  =====================================

Both clocks must run while a reset is low. The order of assertion and release
is free, and either reset may be asserted alone in mid-traffic with the outcome
given in *Downstream Track Finder: Interface*, section 9. At power-up both
resets must be held low for at least their minimum length after both clocks
have started. The SRAM contents are not cleared by either reset.

----------------
5 Port Budgets
----------------

The block was closed against the budgets given in the following table. Each
input delay is counted from the clock edge at the register nearest the mean
arrival of its clock inside the block, and each output delay to that edge. The
chip's side must deliver an input within the input delay and take an output no
sooner than the output delay before the next edge.

==================  ======  ============  ============  ============  =====================
Ports               Mode    Clock         Input delay   Output delay  Driver and load
==================  ======  ============  ============  ============  =====================
``lnk_*``           func    ``clk_link``  900 ps                      ``BUFx4_ASAP7_75t_R``
``trk_*``           func    ``clk_core``                550 ps        10 fF
``scan_*[34]``      func    ``clk_link``  900 ps        550 ps        ``BUFx4_ASAP7_75t_R``,
                                                                      10 fF
other ports         func    ``clk_core``  900 ps        550 ps        ``BUFx4_ASAP7_75t_R``,
                                                                      10 fF
all ports           shift   own chain     3.0 ns        3.0 ns        ``BUFx4_ASAP7_75t_R``,
                                                                      10 fF
==================  ======  ============  ============  ============  =====================

Every input was timed with a ``BUFx4_ASAP7_75t_R`` driving it and every output
with 10 fF of load. A stronger driver or a smaller load is safe, and a weaker
driver or a larger load must be checked with the Liberty views. The resets are
bounded as given in section 4, and the scan ports carry a setup check only in
the shift mode.

--------
6 Scan
--------

Full scan has 35 chains, each with one ``scan_in`` and one ``scan_out`` pin, in
the shift mode at 100 MHz on the functional clock pins. Chain ``4s + c`` is
chain ``c`` of engine ``s``, chains 32 and 33 are the top's core chains and
chain 34 is the top's link chain (*Downstream Track Finder: Block
Specification*, section 9). The chains are given in the following table. The
scan shift runs of release 1.0 passed on every chain, and their lengths were
not recorded.

=======  ============  ==============  ============
Chains   Clock         Flops each      Run
=======  ============  ==============  ============
0 to 31  ``clk_core``  not recorded    release-1.0
32, 33   ``clk_core``  not recorded    release-1.0
34       ``clk_link``  not recorded    release-1.0
=======  ============  ==============  ============

``scan_en`` is static. It is held low in functional operation and high for the
whole shift, and it is also the test enable of every clock gate. In the shift
mode it is timed as an input of ``clk_core`` with the 3.0 ns budget of section
5 in the 10 ns period, so it must settle within 3.0 ns of the clock edge that
precedes the first shift. Both clocks run at 10 ns with their rising edges
aligned during shift.

---------
7 Power
---------

The block's supply pins ``VDD`` and ``VSS`` are stripes on M9 across the whole
block, as the top's LEF view gives them. The grid runs from these stripes
through M8 and M7 to the engines' M6 pins and the top's rails (*Downstream
Track Finder: Block Specification*, section 11). The chip must feed both nets
at the bump points that the block's sign-off assumes. These are written from
the floorplan by ``make top-power-sources`` into
``signoff/dtf_top_power.toml``. The sign-off of run release-1.0 read 360 points
for ``VDD`` and 324 for ``VSS`` from that file.

The static IR-drop limit of 3% per rail is shared between the levels, 1.5% for
the engine from its M6 pins to its rails and 1.5% for the top from the bumps to
the engines' M6 pins and its own cells. Every SRAM macro is counted at 1.8 mW.
The measured drops and the power are given in section 8.

------------------------
8 Figures of the Views
------------------------

The figures in the following table are those of run release-1.0 as its
records give them: the whole sign-off report of each level, at the slow corner
unless stated, and the project's own targets and flat-timing checks where
marked. The outline comes from *Downstream Track Finder: Rebank Note*, section
3, which read the run's routed top.

===============================================  =============================  ===========================
Figure                                           Value                          Run
===============================================  =============================  ===========================
Block outline                                    597.834 x 505.440 um           release-1.0, rebank note
``clk_core`` insertion to the mean register      not recorded                   release-1.0
``clk_link`` insertion to the mean register      not recorded                   release-1.0
``clk_core`` skew among the top's registers      88.1 ps (FF 77.8)              release-1.0, targets check
Port skew, worst corner, top / engine            17.4 ps / 13.5 ps              release-1.0, sign-off
Engine ``clk_core`` insertion from its pin       at most 321.2 ps               release-1.0, targets check
IR drop, top share, worse rail                   1.06%                          release-1.0, sign-off
IR drop, engine share, worse rail                0.43%                          release-1.0, sign-off
Power, whole block, TT, workload                 428.0 mW                       release-1.0, sign-off
Power, one engine, TT, workload                  52.6 mW                        release-1.0, sign-off
Setup slack, top / engine                        +50.92 ps / +17.85 ps          release-1.0, sign-off
Hold slack, worst mode and corner, top / engine  +9.27 ps / +8.19 ps            release-1.0, sign-off
Setup slack at SS, flat (func)                   +17.88 ps                      release-1.0, flat timing
Hold slack at FF, flat (func / shift)            +6.74 ps / +6.74 ps            release-1.0, flat timing
===============================================  =============================  ===========================

------------------------
9 Views and Open Items
------------------------

``make handoff`` writes the views of both levels into one folder with a
manifest that lists every file with its checksum, the run and commit of the
database it was made from and the commit of the script that made it. The views
are listed in the following table.

===================  ===================================================================
View                 Made by
===================  ===================================================================
GDS                  the flow's final stage of each level; the top's GDS contains the
                     engine's
LEF                  the engine's abstract as the top was signed off with; the top's by
                     ``write_abstract_lef`` from its routed database
Liberty              ``write_timing_model``, one corner per session (slow, fast,
                     typical), from the functional constraints without
                     ``set_driving_cell`` and with ``scan_en`` free; the engine's views
                     are those the top was signed off with
Verilog              the routed netlist of each level, without physical-only cells
SPEF                 OpenRCX with the kit's rules, one corner per session
SDC                  each mode's constraints read on the routed database and written
                     out in full, so that the reference registers of the port budgets
                     are named and no sign-off helper is needed
===================  ===================================================================

``make handoff`` ends with a check that reads every LEF and Liberty view, links
each netlist against them with its parasitics and constraints at every corner,
holds each LEF view to its routed database in size, pins, layers and places,
reproduces the sign-off slacks of both levels, and finds no ``fakeram_256x128``
cell, shape or reference in either database, GDS or view. The hand-off of
release 1.0 was made on that run's build, its check passed, and its manifest
names run release-1.0 and the flow of commit 8b45f58 for both levels
(*Release 1.0*, section 4).

The following items are open or rest on estimates:

* Flat hold at the fast corner is +6.74 ps, while the top's own sign-off on the
  engine views reads +9.27 ps. The views give the engine's clock insertion as
  one range, and the flat run sees each flop's own.
* The SRAM views are typical only and carry a 10% derate. Every timing figure
  that rests on them, including the engine's Liberty views, is an estimate.
* The kit has a single extraction rule set, so the three SPEF files of a level
  hold the same parasitics.
* The top's Liberty views carry no setup check on the scan inputs, because the
  functional constraints leave it to the shift mode.
* The SDC files name the reference register chosen at the slow corner. Sign-off
  chooses it again at each corner.