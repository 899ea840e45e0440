===============================================================================
Power baseline for release 1.1
===============================================================================

1. Baseline
===============================================================================

Release 1.0's engine draws 52.57 mW at TT on the workload (signoff's power
check in the release run), and 46.3 mW of that is in its ten SRAMs. Every
figure in this record that rests on the fakeram views is an estimate, since
those views are typical only and charge a fixed energy per clock edge.

Each fakeram view charges 1.345 pJ on every rising and every falling clock
edge, whatever its chip enable, and leaks 128.9 uW. signoff adds a fixed
1.8 mW for each macro (``power.macro_mw`` in the specification's limits).
The SRAM share of the baseline therefore splits as follows.

.. list-table::
   :header-rows: 1

   * - Row
     - Derivation
     - Power (mW)
   * - Fixed macro adder
     - 10 x 1.8 mW
     - 18.00
   * - SRAM clock pins
     - 10 x 2 x 1.345 pJ x 1.002 GHz
     - 26.95
   * - SRAM leakage
     - 10 x 128.9 uW
     - 1.29
   * - Other SRAM pins
     - remainder of the SRAM share
     - 0.06

The rows of the standard cells (clock tree and clock gates, registers, logic
and hold cells) are read from signoff's own instance report of release 1.0's
engine in section 4.

2. Accesses per event
===============================================================================

``make sram-gates-fails`` runs the gate check (``tests/sram_gates``) on the
release-1.0 RTL as one of its bad inputs (the gates taken out again by
``tests/sram_gates/ungated.patch``; the counts below are from the run on the
RTL of commit 082b2db itself, which gave the same figures). The check counts, on the workload,
every core edge at which a macro's chip enable is high, as a read or a write.
Its counts for the 80 macros of the top-level bench are given in the
following table. The workload holds 8 events in 14,425 core cycles, and the
first four of them carry only configuration, so the figures per event are
averages over all eight.

.. list-table::
   :header-rows: 1

   * - Macro
     - Reads per event
     - Writes per event
     - Accesses per event
     - Core edges per event
   * - Layer pair macro (64), mean
     - 243.2 (236.1 to 251.0)
     - 20.0
     - 263.2
     - 1,803.1
   * - Seed macro (16)
     - 16.0
     - 16.0
     - 32.0
     - 1,803.1

In each of the four loaded events a layer pair macro is accessed about 526
times and a seed macro 64 times. The two macros of a pair are always accessed
together. Release 1.0 clocks every macro on all 14,425 edges of the run, so
85.4% of a layer pair macro's edges and 98.2% of a seed macro's are idle.

Engine 0, whose activity signoff's power check reads, has 16,878 layer pair
accesses and 512 seed accesses over the run, against 10 x 14,425 clock
edges. 87.9% of its SRAM clock edges are idle.

3. Expected saving
===============================================================================

A gate that passes exactly the access edges removes the clock-pin energy of
every idle edge and leaves the other rows alone. The saving is taken from the
clock-pin row and the counts above alone. Both figures are estimates.

.. list-table::
   :header-rows: 1

   * - Activity
     - Idle share of the SRAM clock edges
     - Saving (mW)
     - Engine (mW)
     - Top (mW)
   * - Workload (engine 0)
     - 87.9%
     - 23.7
     - 28.9
     - 238
   * - Limits (552 of 1,600 for a layer pair macro, 64 for a seed macro)
     - 71.6%
     - 19.3
     - 33.3
     - 274

The top's figure takes its own 7.4 mW (428.0 mW less 8 x 52.57 mW) and
eight engines. The gates' own clock pins, ten ICGx1 an engine clocked on
every edge, add a few tens of microwatts, and the tap buffers behind them
toggle only on access edges, which saves about as much again.

4. First measurement
===============================================================================

signoff's power check ran on the routed database of engine-route-6 before
its hold ECO (``5_3_fillcell.odb``, with the final stage's plain names
applied to a copy), through a configuration outside the repository that
differs from ``signoff/dtf_engine.toml`` only in that database. It read
28.75 mW at TT on the workload, against 52.57 mW for release 1.0 and 28.9 mW
expected in section 3. ``make power-breakdown`` splits it as follows. The
ECO's hold buffers are not in this figure, and the SRAM figures are
estimates.

.. list-table::
   :header-rows: 1

   * - Row
     - engine-route-6, before the ECO (mW)
   * - SRAM fixed adder
     - 18.000
   * - SRAM internal (clock pins and other pins)
     - 3.257
   * - SRAM leakage
     - 1.289
   * - SRAM output nets
     - 0.011
   * - Clock tree, clock gates and SRAM taps
     - 2.978
   * - Registers
     - 2.022
   * - Logic
     - 1.081
   * - Hold cells (3,638 from the tree and global route)
     - 0.111
   * - Total
     - 28.748

The SRAM internal row agrees with the access count: 17,390 gated edges of
engine 0 at 2 x 1.345 pJ over the 14,397 ns workload give 3.249 mW, and the
other SRAM pins draw the remaining 8 uW.

Release 1.0's own engine was then routed again for its standard-cell rows:
release 1.0's tree (commit 082b2db) in a separate checkout, at the 8 threads
that its Makefile pins, resumed from its global route. signoff's power check
ran on its routed database before the hold ECO (``5_3_fillcell.odb`` with
the final stage's plain names applied to a copy), through a configuration
outside the repository that differs from that tree's
``signoff/dtf_engine.toml`` only in that database, with that tree's RTL and
bench for the activity. It read 52.564 mW, against 52.571 mW in release
1.0's sign-off of its final engine, so the ECO's 2,185 hold cells, which
this database lacks, account for about 7 uW. ``scripts/power_breakdown.py``
splits both engines before their ECO as follows (estimates for every SRAM
row).

.. list-table::
   :header-rows: 1

   * - Row
     - Release 1.0, before the ECO (mW)
     - engine-route-6, before the ECO (mW)
   * - SRAM fixed adder
     - 18.000
     - 18.000
   * - SRAM internal (clock pins and other pins)
     - 26.960
     - 3.257
   * - SRAM leakage
     - 1.289
     - 1.289
   * - SRAM output nets
     - 0.012
     - 0.011
   * - Clock tree, clock gates and SRAM taps
     - 3.084
     - 2.978
   * - Registers
     - 2.023
     - 2.022
   * - Logic
     - 1.099
     - 1.081
   * - Hold cells (from the tree and global route)
     - 0.099
     - 0.111
   * - Total
     - 52.564
     - 28.748

The SRAM internal row of release 1.0, 26.960 mW, is the clock-pin row of
section 1 (26.95 mW, every edge of all ten macros) and 10 uW of other pins.
The gates took 23.70 mW off it, the figure that section 3 expected from the
access counts alone (23.7 mW). The clock tree row fell by 0.11 mW although it
now holds ten gates and their taps: the taps' outputs toggle only on access
edges. Registers and logic are within 0.02 mW, and the standard cells in all
draw 6.31 mW in release 1.0 and 6.19 mW with the gates (output nets apart).

The rebuild's hold ECO and final stage were not run to their end for this
record (the ECO's first round was in its detailed route when the session's
time ran short), so the final engine of release 1.0 is not read here; its
power, 52.571 mW, is that of release 1.0's sign-off.

5. Final engine
===============================================================================

On the final engine of engine-route-6, after its hold ECO, signoff's power
check reads 28.77 mW at TT on the workload (``signoff run
signoff/dtf_engine.toml --only power,slack``). The specification's target
for release 1.1 is at most 36 mW, and release 1.0 read 52.57 mW. The
following table gives ``make power-breakdown`` on that run. The SRAM figures
are estimates, because the fakeram views are typical only.

.. list-table::
   :header-rows: 1

   * - Row
     - Final engine (mW)
   * - SRAM fixed adder
     - 18.000
   * - SRAM internal (clock pins and other pins)
     - 3.257
   * - SRAM leakage
     - 1.289
   * - SRAM output nets
     - 0.011
   * - Clock tree, clock gates and SRAM taps
     - 2.979
   * - Registers
     - 2.021
   * - Logic
     - 1.081
   * - Hold cells
     - 0.133
   * - Total
     - 28.771

The ECO's 2,469 hold cells add 0.02 mW. The saving against release 1.0 is
23.8 mW, and section 3 expected 23.7 mW from the clock-pin row alone. The engine's
whole sign-off on the same database read the same 28.771 mW (*Release 1.1
engine*, section 6).

6. Top
===============================================================================

signoff's power check on top-route-13, the top on engine-route-6's views,
read 237.59 mW at TT on the workload (release 1.0: 427.91 mW; section 3
expected about 238 mW on the workload and 274 mW at the limits). The eight
engines account for 230.17 mW (8 x 28.771 mW) and the top's own cells for
7.43 mW (*Release 1.1 top*, section 3). The figure is an estimate, like
every figure that rests on the fakeram views.

7. Release engine
===============================================================================

The release run's engine (run release-1.1, the database of engine-route-8)
read 28.798 mW at TT on the workload in its whole sign-off, against the
specification's target of at most 36 mW and release 1.0's 52.571 mW.
``scripts/power_breakdown.py`` on that sign-off folder splits it as follows
(estimates, as every figure from the fakeram views).

.. list-table::
   :header-rows: 1

   * - Row
     - Release 1.1 engine (mW)
   * - SRAM fixed adder
     - 18.000
   * - SRAM internal (clock pins and other pins)
     - 3.257
   * - SRAM leakage
     - 1.289
   * - SRAM output nets
     - 0.011
   * - Clock tree, clock gates and SRAM taps
     - 2.977
   * - Registers
     - 2.016
   * - Logic
     - 1.077
   * - Hold cells
     - 0.172
   * - Total
     - 28.798

The top of the same run read 237.96 mW (the eight engines at 28.798 mW and
the top's own cells at 7.58 mW; release 1.0: 427.91 mW).
