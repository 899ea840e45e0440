===============================================================================
Engine routing and first sign-off
===============================================================================

1. Setup
===============================================================================

Run engine-route-1 took the engine of engine-cts-6 (RTL 0be98fc, flow of
commit 86a3106) through global routing with repair, detailed routing on M2
to M6, fill, the final report and GDS, and then wrote the timing views one
corner a session (``make engine-views`` at 8 threads). ``signoff run
signoff/dtf_engine.toml`` then ran whole on the result.

2. Flow figures
===============================================================================

The stages gave the following figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global route
     - no overflow (usage 20.5%, M3 44.3%), 441 mm of wire, setup WNS
       +5.8 ps after repair, 312 more hold buffers
   * - Detailed route
     - 11,469 violations after the first pass, 0 after the sixth, no
       antenna violation
   * - Final report
     - setup WNS +19.4 ps (slow), hold -3.7 ps (fast), TNS 0
   * - Wall time
     - global route 6.4 min, detailed route and fill 53 min, final and GDS
       4 min, views 2 min

3. Sign-off verdict
===============================================================================

The run ended in ``SIGNOFF FAIL dtf_engine``, with 25 checks passed and these
failures.

::

   FAIL  structure    fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": res_rd_data[63]
   FAIL  electrical   fail slew/func/SS: 10 pins over; worst u_result_buffer/place13769/A 0.3309 ns (at most 0.32)
                      fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[2], scan_out[3]
   FAIL  slack        fail hold/func/FF: -0.002112 ns (at least 0), u_seed_queue/tail[26]$_DFF_P_/QN to
                      u_hypothesis_table/offset_shadow_set[62]$_SDFF_PN0_/SI; 5 of 20839 endpoints miss
   ERROR record       runs/signoff.csv has no row for dtf_engine

The checks drc, lvs, ir, grid, power, routing, placement, macros, clocks,
equiv, crossings, gatesim, bench, coverage, mutants and faults passed. Its
figures include setup slack +19.4 ps at SS, clock latency 313 ps and skew
68.9 ps at SS, port skew 18.2 ps, clock slew 55.2 ps, IR drop 0.43% (3.0 mV),
power 52.6 mW with 46.3 mW in the SRAMs, 54.6% utilization, 343 mm of signal
wire and no signal wire on M7 or above.

4. Diagnosis and fixes
===============================================================================

Bit 63 of every engine record is the high bit of the track type code 01, so
it is constant by the record format. It is listed under ``[[allow]]`` with
that reason.

The slew misses lie on one buffer tree in the result buffer whose BUFx10
drives about 60 loads. Global-route repair passed it against its estimate,
and extraction read it 3% over the 320 ps limit. Repair after global routing
now keeps a 15% margin on slew and load.

The chain reorder reconnected ``scan_out[2]`` and ``scan_out[3]`` straight to
the net of the last flop, which also feeds logic. Flat timing of the placed
top showed the same weakness from the other side: the top's wire to the
``scan_out`` port loads that functional net with 112 fF. The reorder now puts
a port buffer on every chain output.

The five hold misses (5.7 ps in all) are shift paths that met hold by 0.7 to
5 ps at global route and lost it in extraction. They are left to the next run
and to a scripted ECO if they remain.

5. Second and third runs
===============================================================================

Run engine-route-2 repeated the flow from the clock tree with the two fixes
above (flow of commit ea9bcd3). The tree, its 3,268 hold buffers and the
chains came out as in engine-cts-6. Global routing added 310 hold buffers
and ended at +5.6 ps, detailed routing took 53 minutes to 0 violations, and
the final report read +11.7 ps of setup at the slow corner.

A partial sign-off run (structure, electrical, parasitics, slack, clocks)
then passed structure and electrical, so the slew limit, the port buffers
and the constant bit were settled. It failed parasitics, and a whole run
stopped power and ir with the same cause::

   fail SS: 8 of 62044 loaded nets have no or partial parasitics (unrouted or open?): u_seed_queue/_0100_, net18932, ...
   error run: the parasitics do not fit the layout (instance scan_out\[2\]_buffer:A not found)

The reorder named each new port buffer after its bracketed port
(``scan_out[2]_buffer``). In SPEF that name cannot be told from a bus bit,
so the buffer's pins and the parasitics of its two nets were lost. Run
engine-route-3 took the database of engine-route-2 through the final stage
again, with a hook before the final report that gives such names plain
forms (``scan_out_2_buffer``), and wrote the views again. Nothing else in the
layout changed. The three hold misses of engine-route-2 (-0.65 ps at worst,
1.1 ps in all, shift paths at the fast corner) were not repaired.
