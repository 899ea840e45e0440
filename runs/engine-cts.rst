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

6. Gated SRAM clocks (release 1.1)
===============================================================================

Run engine-cts-7 is the clock tree stage of engine-route-6, on the RTL with
a clock gate in front of each SRAM (commit 9fadec9), at 14 threads. The tree
hook takes each macro's clock pin and its gate's clock pin off the tree. The
gate and the BUFx6f tap then stand beside the clock pin, and the gate's
clock pin takes the ungated tree net whose arrival, through both cells,
best meets the target 60 ps ahead of the registers' mean. The stage lists
each macro's clock in ``4_macro_clocks.txt``:

::

   macro                                          gate clock from               slow ps  fast ps  slew SS  slew FF
   g_layer\[0\].u_layer_unit/u_ram/u_high/u_macro clkbuf_leaf_7_clk_core/Y        295.8    169.5     42.3     20.6
   g_layer\[2\].u_layer_unit/u_ram/u_low/u_macro  clkbuf_leaf_44_clk_core/Y       309.8    180.4     42.6     21.0
   u_seed_queue/u_low/u_macro                     clkbuf_leaf_6_clk_core/Y        302.5    174.4     42.3     20.6
   registers' mean arrival 352.3 ps slow, 205.7 ps fast

The following table compares the SRAM clocks with those of engine-cts-6,
which fed the tap straight from the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-cts-6 (release 1.0)
     - engine-cts-7 (gated)
   * - SRAM lead at SS
     - 49 to 76 ps
     - 42 to 57 ps
   * - SRAM lead at FF
     - 29 to 43 ps
     - 25 to 36 ps
   * - SRAM clock pin slew at SS
     - not listed
     - 42.3 to 42.6 ps (limit 60 ps)
   * - Hold buffers after the tree
     - 3,268
     - 3,269
   * - Setup WNS after the tree, SS
     - not recorded here
     - +35.5 ps
   * - Hold WNS after the tree, FF
     - not recorded here
     - +4.6 ps (margin 5 ps)

From a tree net to the macro's clock pin, the gate, the tap and their wires
take 75 to 91 ps at SS (leaf net 220.4 ps to clock pin 295.8 ps, for
example). Read on the stage's database, the wire to the gate takes 4 to
15 ps, the ICGx1 28 to 33 ps, the BUFx6f tap 40 ps and its wire to the pin
3 ps.
The leaf nets beside the macros arrive at 211 to 221 ps, and earlier nets
(the upper tree, 170 to 200 ps) stand near the engine's centre line, 40 um
or more from either column, where the choice weighs distance at 0.1 ps a
micron. Every gate therefore took a leaf net near its macro, and the lead
fell short of 60 ps by 3 to 18 ps. The arrivals of the tree nets were read
from the stage's database in a session of their own. Hold at the macro
inputs and the read paths are judged on the routed engine.
