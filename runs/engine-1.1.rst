===============================================================================
Release 1.1 engine: gated SRAM clocks
===============================================================================

1. Setup
===============================================================================

Run engine-route-6 takes the engine with a clock gate in front of each SRAM
(RTL of commit 9fadec9) from synthesis through ``make engine-views``, at 14
threads on cores 0 to 13, the thread count that ``make signoff`` now pins.
The clock tree stage is engine-cts-7 (*Engine Clock Tree*, section 6).

2. Stages
===============================================================================

The stages gave the following figures and wall times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Wall time
   * - Synthesis and floorplan
     - as release 1.0, with ten more ICGx1 cells
     - 5.5 min
   * - Placement
     - 43.8% utilization in global placement, 9,060 um2 of cells
     - 11.5 min
   * - Clock tree
     - setup +35.5 ps at SS, hold +4.6 ps at FF, 3,269 hold buffers
     - 9.2 min
   * - Global route
     - no overflow (usage 20.6%, M3 44.2%), 443 mm of wire, setup +14.3 ps
       after repair, 369 more hold buffers
     - 14.8 min
   * - Detailed route
     - 11,149, 1,202, 760 and 8 violations after iterations 0 to 3, then 0
     - 83.8 min
   * - Hold ECO, first check
     - hold -4.10 ps, setup +21.43 ps, no slew or load miss; round 1
       changes 2,469 cells on 4,914 nets
     - 8 min to the first detailed route

The detailed route took 15.5 CPU hours in 84 minutes (12 of the 14 threads
busy) and peaked at 24.3 GB.

3. Incremental ECO route
===============================================================================

The ECO routes every signal wire again in each round, because extraction in
the same session drops the router's patches. A first try extracted from a
copy of the database in a session of its own and routed only the 4,914 nets
of new and resized cells (commit 0bfbd93). Its detailed route reported
3,422 violations after iteration 0 and 1,619 after iteration 1, at about 15
minutes an iteration, so it was no faster than the first full route. In its
third iteration it stopped::

   [ERROR DRT-1231] Pin u_hypothesis_table/g_hypothesis\[15\].g_layer\[3\].value\[8\]$_DFF_P_/D does not have access point
   Error: eco_hold.tcl, 200 DRT-1231

The flop's D pin had lost its access points to the untouched wires around
it. The ECO routes every wire again as before (commit 7c2e8d8), and
engine-route-6 was restarted from the routed database at its ECO stage.
The hold buffers spread over the whole block, so an incremental route has
work in every region, and it is not tried again.
