===============================================================================
Engine clock tree runs
===============================================================================

1. Setup
===============================================================================

Every run starts from the placed engine of run engine-place-4 (RTL 0f619a3)
and runs ``make engine-cts`` at 8 threads. The tree is built with BUFx12 LVT
buffers, clock wires estimated on M5, and the ten SRAM clock pins taken off
the tree before it is built. After the tree, each SRAM gets a buffer of its
own beside its clock pin, the functional SDC is read again so that the port
budgets count from the built tree, and setup and hold are repaired at the
slow and fast corners together. The flow leaves ``scan_en`` free so that
shift paths are repaired too, and drops only its setup at the functional
clock. Every figure rests on placement parasitics and on the typical-only
SRAM views, so all are estimates.

2. Runs
===============================================================================

The table below gives each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold endpoints before repair
     - Hold buffers
     - Setup / hold WNS after repair
   * - engine-cts-2
     - one tap buffer for each SRAM column
     - not reached
     - not reached
     - stopped
   * - engine-cts-3
     - one tap buffer for each SRAM, hold margin 10 ps
     - 6,679
     - 8,798
     - not recorded (the report at the end failed)
   * - engine-cts-5
     - chains reordered by clock arrival in 10 ps steps
     - 6,269
     - 7,081
     - +31.6 ps / +9.7 ps
   * - engine-cts-6
     - 2 ps steps, chain ends near the mean arrival, hold margin 5 ps
     - 2,816
     - 3,268
     - +5.0 ps / +4.9 ps

3. SRAM clock tap
===============================================================================

A single BUFx12f for each column of five SRAMs (engine-cts-2) put the SRAM
clocks between 243.6 and 322.3 ps at the slow corner, 110 to 180 ps after
the tree net that fed it. The column is about 190 um tall, and the clock pins
(25 fF each) sit at the far ends of that wire. One BUFx6f beside each SRAM
clock pin, each fed from the ungated tree net whose arrival best meets the
target, gave these arrivals in engine-cts-6.

::

   macro_clock_tap: registers' mean arrival 350.3 ps, SRAM target 290.3 ps
   macro_clock_tap: g_layer\[0\].u_layer_unit/u_ram/u_high/u_macro ...  297.0 ps slow   176.2 ps fast
   macro_clock_tap: g_layer\[2\].u_layer_unit/u_ram/u_high/u_macro ...  276.9 ps slow   162.2 ps fast
   macro_clock_tap: g_layer\[3\].u_layer_unit/u_ram/u_high/u_macro ...  303.8 ps slow   176.4 ps fast
   macro_clock_tap: registers' mean arrival 352.8 ps slow, 205.4 ps fast

The SRAMs therefore lead the registers by 49 to 76 ps at the slow corner and
by 29 to 43 ps at the fast corner, where hold is judged.

4. Hold repair
===============================================================================

In engine-cts-3 the hold repair inserted 8,798 buffers (4.3% of the area).
The worst endpoints were the first flops of the chains behind ``scan_in``.
To find the cause, the hold buffers of engine-cts-5 were removed again in a
separate session and the fast-corner hold slack of every endpoint under
10 ps was counted.

.. list-table::
   :header-rows: 1

   * - Slack before repair
     - Endpoints
   * - -60 to -15 ps
     - 185
   * - -15 to -5 ps
     - 293
   * - -5 to 0 ps
     - 863
   * - 0 to 10 ps
     - 4,520

Of these, 5,245 were shift paths (QN to SI), 460 functional paths and 158
input-port paths. Most shift paths join flops on one clock net, where the
clock-to-output of an SDFHx1 at the fast corner is only just above the SI
hold time plus the 8 ps hold uncertainty. The 10 ps repair margin therefore
asked for a buffer on 4,520 paths that met hold. The margin was lowered to
5 ps, which is what flat timing across the hierarchy was seen to lose inside
a partition on this kit. Each chain now runs in order of falling clock
arrival at the fast corner, in 2 ps steps, from the mean arrival down to the
earliest flop and then from the latest back to the mean, so every shift path
but one per chain runs from a later clock to an earlier one, and both chain
ends lie near the mean arrival where the port budgets are counted.

5. Not checked
===============================================================================

The hold buffers that serve SRAM inputs were not counted separately at this
stage. Clock skew here is read from placement parasitics only.
