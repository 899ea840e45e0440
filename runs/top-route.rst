===============================================================================
Top routing and first sign-off
===============================================================================

1. Setup
===============================================================================

Run top-route-1 took ``dtf_top`` from synthesis to GDS with ``make top-gds``
at 8 threads (cores 0 to 7), on the views that ``make engine-views`` wrote
from the routed engine of engine-route-2 (flow of commit 3df152e, RTL
0be98fc). The eight engines are hardened blocks. The GDS merges the engine
layout of engine-route-3, which differs from engine-route-2 only in the
names of four port buffers and their nets.

2. Clock trees
===============================================================================

The engines' clock pins are taken off the tree before CTS. The tree builder
then balances only the top's registers and clock gates. After the tree a
branch of four trunk buffers along the spine, with one buffer per column,
drives the eight engine pins, and delay cells at the two roots place the
top's registers just after the engines' internal flops and the link
registers just after the gearbox's core flops (review finding DR-8). The
stage printed these figures.

::

   [INFO FLW-0952] Engine branch: 4 trunk buffers, pins at 411.3 ps (slow), 253.2 ps (fast).
   [INFO FLW-0953] clk_core: 9 delay cells, registers at 416.7 ps for a target of 419.5 ps (fast).
   [INFO FLW-0953] clk_link: 33 delay cells, registers at 513.9 ps for a target of 520.0 ps (fast).

   clock     corner  sinks      min     mean      max     skew
   clk_core  slow    2352    631.3    687.6    825.2    193.9
   clk_core  fast    2352    392.8    430.6    545.2    152.4
   clk_link  slow     292    856.8    858.8    863.2      6.4
   clk_link  fast     292    513.0    514.8    517.3      4.4

   engines   corner  pin min  pin max  insertion      flops   top lead
   clk_core  slow     376.4    377.4  212..338       652.0       35.6
   clk_core  fast     240.4    241.3  132..206       409.7       20.9

The eight engine pins lie within 1 ps of each other. The top's core
registers carry about 690 ps of insertion at SS, because they follow the
engines' pins (377 ps) and the engines' own tree behind them.

3. Repair and routing
===============================================================================

Hold repair after the tree inserted 3,720 buffers and global routing 228 more,
so the top holds 12,627 cells against 7,107 after synthesis. Global routing
had no overflow (3.1% usage). The figures after each stage were these.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (slow)
     - Hold WNS (fast)
   * - Clock tree and repair
     - +0.1 ps
     - +10.0 ps
   * - Global route
     - +11.4 ps
     - +8.9 ps

4. Detailed routing
===============================================================================

Detailed routing on M2 to M7 went from 8,767 violations after the first pass
to 83 after the eighth, mostly shorts and spacing on M2 and M3.

::

   [INFO DRT-0199]   Number of violations = 8767.
   [INFO DRT-0199]   Number of violations = 2447.
   [INFO DRT-0199]   Number of violations = 2002.
   [INFO DRT-0199]   Number of violations = 536.
   [INFO DRT-0199]   Number of violations = 313.
   [INFO DRT-0199]   Number of violations = 211.
   [INFO DRT-0199]   Number of violations = 109.
   [INFO DRT-0199]   Number of violations = 83.

The ninth iteration then stood at 60% for over 20 minutes with two of eight
threads busy, so one region holds the rest. Where that region lies was not
read before this record was written.

5. Not run
===============================================================================

The top's final report, GDS, ``signoff run``, flat timing across the
hierarchy, the targets check on routed files and the scan shift simulation
of the routed top were not run, because the routed database did not exist.
