..
   ============================================================================
   spec.rst : block specification of the downstream track finder
   ============================================================================

=============================================
Downstream Track Finder: Block Specification
=============================================

----------
1 Design
----------

The downstream track finder (DTF) is the track-finding stage of a
long-lived-particle trigger accelerator. Each accelerator in a farm of 64 takes
every 64th bunch crossing, so it receives one event every 1,600 core cycles. An
event carries, for each of eight sectors, up to 32 upstream strip quadruplet
seeds and up to 160 fiber hits per x-layer, sorted by x. For every seed a sector
engine tries 16 charge-and-momentum hypotheses, one per cycle. Each hypothesis
predicts x at the fiber x-layers behind the magnet, looks up the closest hit in
each layer and sums the weighted squared residuals. The best chi-square of the
seed is sent east as a 64-bit track record when it passes the threshold.

The block is built on ASAP7 as two levels. The hardened partition
``dtf_engine`` is placed eight times, and instance ``u_engine_s`` serves sector
``s``. The top level ``dtf_top`` holds the link input, the sector router, the
configuration decoder, the output merger and the reset synchronizers.

Data flows west to east. The link gearbox on the west edge captures two beats
per ``clk_link`` cycle and hands one beat per core cycle to the sector router.
The router runs the frame timer and drives a pipelined stream bus along a
horizontal spine between the two rows of engines. Configuration writes travel
on the same bus. Each engine writes the seeds and hits of an event into its
SRAM slots while it scans the previous event. The output merger reads the
engines' result buffers in fixed time slots, carries the records east on a
return bus beside the stream bus, and closes each event with a trailer word.

The fixed names below are shared by the RTL, the constraints, the flow and the
testbench.

=============================  ==============================================
Item                           Name
=============================  ==============================================
Levels                         ``dtf_top``, ``dtf_engine``
Engine instances               ``u_engine_0`` to ``u_engine_7`` (sector = instance number)
Clocks                         ``clk_core`` (0.998 ns), ``clk_link`` (1.996 ns)
Modes                          ``func``, ``shift``
Resets                         ``rst_core_n``, ``rst_link_n``
Top port prefixes              ``lnk_`` (west link), ``trk_`` (east output), ``scan_``
Engine port prefixes           ``str_`` (stream), ``frm_`` (frame control), ``res_`` (results), ``scan_``
Package and sizing parameter   ``dtf_pkg``, ``LAYERS`` = 4
Testbench figures              ``hypotheses_per_engine_event``, ``eoe_latency_cycles``
=============================  ==============================================

The ports, beat and word formats, registers and ordering rules are specified in
*Downstream Track Finder: Interface*.

---------
2 Units
---------

The units of both levels are listed in the following table. Cell counts are
estimates of synthesized cells and leave out the clock, hold and repair buffers
that the flow adds, about 15% more.

=======  ========================  ================================================  ============
Level    Module                    Function                                          E  Est. cells
=======  ========================  ================================================  ============
top      ``dtf_link_gearbox``      288-bit capture at ``clk_link``, beat 0 then              1,200
                                   beat 1 into the core domain
top      ``dtf_sector_router``     tag decode, frame timer, drop counts, spine               3,500
                                   pipeline with one tap per column
top      ``dtf_config_decoder``    configuration filter, writes on the stream bus,           2,500
                                   echo queue of 16 words
top      ``dtf_output_merger``     read schedule, return spine, echo words between           4,000
                                   windows, trailer with end-of-event
top      ``dtf_reset_sync``        two-flop synchronizer per domain, reset                     100
                                   pipeline to the engines
engine   ``dtf_write_path``        seed and hit writes, index entry of each hit              2,900
                                   word, seed bitmap, write delay line
engine   ``dtf_seed_queue``        seed fetch up to two seeds ahead, hypothesis                800
                                   issue and stalls
engine   ``dtf_hypothesis_table``  offsets, layer coefficients, threshold, shadow            4,500
                                   and active sets
engine   ``dtf_layer_unit``        prediction, hit index of two banks, word            20,600 each
                                   select, RAM pair read, closest of four,
                                   weighted residual
engine   ``dtf_chi2_select``       sum of layer terms, one-cycle best compare and              800
                                   select, threshold
engine   ``dtf_result_buffer``     32 records of 64 bits, read by the merger                 3,000
=======  ========================  ================================================  ============

An engine holds ``LAYERS`` layer units. With four layers the synthesized
engine has about 105,000 cells, and the top about 12,000 cells of its own. Each
layer unit's hit index takes 4,224 flops and 128 clock gates (section 5.1). SRAMs, clock gates and synchronizers sit behind
the wrappers ``dtf_sram_256x64``, ``dtf_sram_128x64``, ``dtf_clock_gate`` and
``dtf_reset_sync``. A copy of the scan bank select for each group of four index
entries sits in ``dtf_select_copy``, whose hierarchy synthesis keeps, so that
the copies are not merged.

--------------------------
3 Stream and Event Frame
--------------------------

3.1 Beats
=========

Every beat on the link has 128 data bits and a 16-bit tag. The tag gives the
kind of beat (start, seed, hit or configuration), the sector, the layer of a hit
and a 6-bit index. A seed beat carries one 96-bit seed (x, y, slope x, slope y
and ID). A hit beat carries one four-hit word. Each 32-bit hit holds a valid
bit and a 16-bit x, and the valid hits of a word are sorted by x. The word is
written unchanged into the layer RAM pair. A configuration beat carries one
register write for one sector, or for all sectors when its broadcast bit is
set. Beat 0 of a pair precedes beat 1 in stream order.

3.2 Frames
==========

The router opens a frame at an accepted start beat and closes it after the
last beat sampled less than 1,600 cycles after the link edge that carried the
start beat. The frame is counted from that link edge whatever the start beat's
position in its pair, so the end-of-event marker leaves at the same latency for
both positions. Events are numbered from 0 in the order of their accepted start
beats since core reset, and event ``k`` uses SRAM slot ``k mod 4``.

Beats outside an open frame are dropped and counted. A start beat that arrives
while a frame is open is dropped with its frame, and every beat up to the next
accepted start beat is dropped as well. A frame closes on time whether or not
the next start beat comes, so a lost or early start beat never moves the
schedule of an accepted event. Seed beats with an index of 32 or more and hit
beats of a layer at or above ``LAYERS`` are dropped and counted. The drop counts
are reported in the next trailer word.

A frame open clears the seed bitmap of its slot and the hit index flags of the
slot's bank (section 5.1) in every engine. The SRAM contents are not cleared. A read is served
only from a word that was written in the current frame of that slot, so a word
of an older event or an unwritten word never reaches a result.

3.3 Configuration
=================

Configuration beats write the shadow set of hypothesis offsets, layer
coefficients, weights and threshold in the addressed engines. A write to the
commit address marks the shadow set for use. At the next frame close each
engine with a pending commit copies its shadow set into the active set, which
the scan reads. The frame close travels to the engines in stream order, so
every engine switches at the same stream step and scores a given event with
the same table.

A frame may carry at most 16 configuration beats, and further ones are dropped
and counted. A configuration beat that follows an accepted commit to one of its
target sectors in the same frame is also dropped and counted. A new table can
therefore only begin in the frame after its predecessor's commit, and a write
made after a commit never reaches the active set together with it. Each accepted configuration beat gives one echo
word on the east edge.

3.4 Output Words
================

Every word on the east edge carries a 2-bit type in bits 63:62 that marks it
as a track record, a configuration echo or a trailer. The trailer is the only
word sent with ``trk_eoe``. The decision unit can therefore tell an echo from a
track record without knowing the schedule. Track records of event ``k`` leave
in an output window of eight slots of 32 cycles, one per sector, with sector 0
first. The trailer follows at a fixed latency of 3,200 cycles from the start
beat. Echo words leave in arrival order outside the windows.

------------------
4 Frame Schedule
------------------

4.1 Schedule
============

The schedule is counted in core cycles from ``E0``, the link edge that sampled
the start beat of event ``k``. The start beat had position ``p0`` in its pair.
A beat is named by its link edge ``E`` and position ``p``, and ``c = s mod 4``
is the column of engine ``s``. The cycle convention is that of
*Downstream Track Finder: Interface*, section 1.

The steps of one event are given in the following table.

=======================================================  ==========================================
Step                                                     Cycle
=======================================================  ==========================================
Start beat sampled at the west edge                      ``E0``
Start beat shown by the gearbox                          ``E0 + 1 + p0``
Start beat in the router output register                 ``E0 + 2 + p0``
Beat (``E``, ``p``) in the spine tap of column c         ``E + 3 + p + c``
Beat (``E``, ``p``) in the input register of engine s    ``E + 4 + p + c``
``frm_open`` in the input register of engine s           ``E0 + 4 + p0 + c``
Last beat of the frame sampled                           ``E0 + 1598``, position 1
Last beat in the input register of engine s              ``E0 + 1603 + c``
``frm_close`` in the input register of engine s          ``E0 + 1604 + c``
Scan state set, first seed fetch                         ``E0 + 1605 + c``
First hypothesis in stage 0, no seed writes              ``E0 + 1609 + c``
First hypothesis in stage 0, worst case                  ``E0 + 1641 + c``
Last hypothesis in stage 0, worst case                   ``E0 + 2312 + c``
Last best-register update, worst case                    edge ``E0 + 2328 + c``
Earliest start beat of event ``k + 1``                   ``E0 + 1600``
Output window of sector s                                ``E0 + 2944 + 32s`` to ``E0 + 2975 + 32s``
Output window of the event                               ``E0 + 2944`` to ``E0 + 3199``
Trailer word with ``trk_eoe``                            ``E0 + 3200``
=======================================================  ==========================================

4.2 Stream Capacity
===================

A frame spans 800 link edges and so 1,600 beat positions, or 1,599 when the
start beat is in position 1. At the limits a sector needs 32 seed beats and,
with four hits per word, 160 / 4 = 40 hit beats per layer, or 160 hit beats
for four layers. A full event therefore needs 1 + 8 x (32 + 160) = 1,537
beats, and with the 16 configuration beats that a frame may carry, 1,553 beats.
This leaves 46 free positions in the shorter frame.

4.3 Scan Length
===============

The scan of event ``k`` runs while frame ``k + 1`` arrives. A hit beat of that
frame costs one issue cycle (section 5.2). At the limits an engine receives at
most 160 hit beats in a frame, so at most 160 bubbles fall into a scan. A seed
write blocks the seed fetch in its own cycle. Frame ``k + 1`` can open at
``E0 + 1600`` and deliver its 32 seeds for one sector in the 32 stream steps
that follow, so the first fetch moves from ``E0 + 1605 + c`` to
``E0 + 1637 + c``. The first issue then moves by the same 32 cycles. The queue
holds two seeds ahead, so a burst of 32 seed writes later in the scan costs at
most 3 issue cycles, and the burst at scan start is the worst case. A frame
holds at most 32 seed writes for a sector, so seed stalls add at most 32 cycles
to a scan.

The worst case is 512 issue cycles, 160 bubbles and 32 stall cycles, 704
cycles in all. The first
hypothesis without stalls is in stage 0 in cycle ``E0 + 1609 + c``, so the last
one is in stage 0 in cycle ``E0 + 1609 + c + 703 = E0 + 2312 + c``. The
16-cycle chain puts the last best-register update at edge ``E0 + 2328 + c``,
which is ``E0 + 2331`` for column 3. Engine 0 is read first, from
``E0 + 2944`` less the return path latency, so the scan ends about 600 cycles
before its results are needed. This margin holds only for frames within the
limits above. A sector that receives several hundred more hit beats in one
frame can push the scan past its window.

4.4 Result Buffer Reuse
=======================

Each engine has a single result buffer of 32 records. The merger reads the
records of event ``k`` before ``E0 + 3199``. The earliest next start beat is at
``E0 + 1600``, so the frame close of event ``k + 1`` clears the record count of
engine ``s`` at edge ``E0 + 3205 + c`` at the earliest. The first record of
event ``k + 1`` follows the first seed's sixteenth hypothesis, at edge
``E0 + 3240 + c`` at the earliest. The window of an event therefore always ends
before the next scan changes the buffer, and one buffer serves.

For the same reason the active configuration set never changes during a scan.
A scan ends by edge ``E0 + 2328 + c``, and the next copy happens at the close
of frame ``k + 1``, no earlier than ``E0 + 3204 + c``.

4.5 Echo Queue Depth
====================

The echo word of a beat from link edge ``E``, position ``p``, becomes ready in
cycle ``E + p + 12``, so at most one echo word becomes ready per cycle. Outside
a blackout one word leaves per cycle, so a backlog builds only inside the
blackout ``E0 + 2944`` to ``E0 + 3200`` of an event. This interval lies within frame ``k + 1``, because frame ``k + 2``
starts at ``E0 + 3200`` at the earliest and its first echo is ready no earlier
than ``E0 + 3213``. At most 16 echo words can therefore wait when the blackout
ends. They leave in cycles ``E0 + 3201`` to ``E0 + 3216`` while new words arrive
at most one per cycle, so the queue never holds more than 16 words.

----------
5 Engine
----------

5.1 Write Path
==============

A seed beat writes the seed RAM pair at once, at address ``{slot, index}``, and
sets the seed's bit in the 32-bit valid bitmap of the slot. A hit beat enters a
seven-stage delay line and writes the layer RAM pair at address
``{slot, word}`` in the cycle that its issue bubble reaches the RAM
(section 5.2).

From the first stage of the delay line the write path sends the word's index
entry to the layer unit of its layer. The index of a layer has two banks, one
for the even and one for the odd slots (the bank is bit 0 of the slot), with one
entry for each of the 64 words. Entry ``w`` holds a hit flag and the x of the
lowest and of the highest valid hit, the first and the last valid hit in
position order (Interface, section 4), of the latest write of word ``w`` in the
current frame of the bank's slot. The
flag is set when that write has a valid hit and clear when it has none, so an
entry always describes the RAM word. The frame open of a slot clears the flags
of its bank in every layer, and reset clears every flag. Entries, flags and the
seed bitmap are flops. Two banks are enough: the events of one bank are two
frames apart, the frame after next opens at ``E0 + 3200`` at the earliest
(section 4.3), and the scan of an event within the frame limits ends before
``E0 + 2944``.

Each lookup compares the prediction with the entries of the scan slot's bank
and reads the word that holds the closest valid hit of the layer. Of the words
whose flag is set, the lower word is the highest one whose lowest valid hit is
at or below the prediction, and the upper word the lowest one whose lowest
valid hit is above it. The upper word is read when there is no lower word, or
when its lowest valid hit lies strictly closer to the prediction than the
highest valid hit of the lower word. Otherwise the lower word is read, which
includes a tie and a prediction above every word (section 5.4).

With the sender's word order, in which the valid hits of word ``w + 1`` all lie
above those of word ``w`` (Interface, section 4), the closest valid hit to a
prediction is either the highest valid hit of the lower word or the lowest
valid hit of the upper word, or lies in the word that spans the prediction. A
prediction from the lowest to the highest valid hit of a word therefore reads
that word. A prediction between two words reads the word whose nearer hit is
closer, and the lower word on a tie, where both words give the same residual.
A prediction below every valid hit of the layer reads the lowest word with a
valid hit, and one above every valid hit the highest. Words without a valid hit
and words not written in the frame are passed over. This holds for any number
of written words up to 64 and in any write order.

5.2 Seed Queue and Issue
========================

The frame close starts the scan of the slot that closed, with the active set
copied at that close. Seeds are scanned in ascending index order, and only
those whose bitmap bit is set. Each seed is tried over hypotheses 0 to 15, one
per issue cycle.

The seed queue fetches seeds from the seed RAM pair and holds up to two fetched
seeds ahead of the one that is issuing. A fetch waits for a cycle without a
seed write, because writes take the single port first. Issue stops in two
cases. A cycle in which a hit beat enters the write path carries no hypothesis,
because the layer macros are single-port and the write needs that RAM cycle.
Issue also stalls while the next seed has not been fetched. At the limits an
event takes 512 issue cycles, at most 160 bubbles and at most 32 stall cycles
(section 4.3).

The issue rules are exact to the cycle. They read the engine input register in
cycle ``t`` and act at edge ``t + 1``:

* A ``frm_close`` in cycle ``t`` sets the scan state, takes the write slot as
  the scan slot and its bitmap as the seed mask, copies the shadow set into the
  active set when a commit is pending, and clears the record count.
* A fetch happens in cycle ``t`` when a scan is running, the mask is not empty,
  fewer than two seeds are queued or being read, and no seed is written in
  cycle ``t``. It reads the seed of the lowest mask bit and clears that bit.
  The seed is at the RAM output in cycle ``t + 1`` and in the queue from cycle
  ``t + 2``.
* The issuing seed is loaded from the queue head with hypothesis 0 when the
  queue is not empty in cycle ``t`` and no seed is issuing or the issuing seed
  sends its hypothesis 15 at that edge.
* A hypothesis is issued when a seed is issuing in cycle ``t`` and no hit beat
  is in the input register in cycle ``t``. Stage 0 then holds it in cycle
  ``t + 1``.
* The scan ends when the mask and the queue are empty, no read is pending and
  no seed is issuing.

A hypothesis in stage 0 in cycle ``n`` updates the best register at edge
``n + 16``.

5.3 Hypothesis Chain
====================

The chain from issue to the best-register update is 16 cycles exactly, and the
best compare and select takes one cycle. Both are held by assertions in the
engine RTL. The stages are listed in the following table.

==========  =========================================================================
Stage       Work
==========  =========================================================================
0           issue: seed index, hypothesis number, seed fields
1           hypothesis table select for each layer
2 to 3      slope x times layer z, two-stage multiplier
4           predicted x: seed x plus deflection plus hypothesis offset
5           range check, predicted x against the 64 entries of the scan bank,
            lower and upper word with their nearer hits
6           word select (section 5.4), address register beside the RAM pair
7           RAM pair read, data registered at the macro pins
8           differences to the four hits, invalid hits excluded
9           closest of four, residual clipped to 10 bits
10          square
11 to 12    weight, two-stage multiplier
13          sum of layer pairs (layers 0 and 1, layers 2 and 3)
14          final sum, registered beside the select
15          best compare and select, threshold compare after hypothesis 15
==========  =========================================================================

Every stage is used and none can be added. A 10-bit residual gives a 20-bit
square, and an 8-bit weight a 28-bit term, which keeps the square and the
weight multiply within one core period each. The rebank adds no stage, because
both macros of a layer take the same address in stage 6 and are read in
stage 7.

5.4 Scan Arithmetic
===================

The result of hypothesis ``h`` at layer ``l`` is computed exactly as follows,
with all quantities as integers and ``>>`` an arithmetic shift (floor).

.. code-block:: text

   defl = (slope_x * z[l]) >> 12
   pred = x + defl + offset[h][l]

   if pred < 0 or pred > 65535:
       r = 1023
   else:
       E = the words w of index[slot & 1][l] whose flag is set
       if E is empty:
           r = 1023
       else:
           below = the words w in E with low[w] <= pred
           above = the words w in E with low[w] > pred
           if below is empty:
               w = min(above)
           elif above is not empty and
                   low[min(above)] - pred < pred - high[max(below)]:
               w = min(above)
           else:
               w = max(below)
           r = min(1023, |x_i - pred| over the valid hits i of RAM word w)

   term[l] = r * r * weight[l]
   chi2    = sum of term[l] over l < LAYERS

Here ``low[w]`` and ``high[w]`` are the lowest and the highest valid hit of
entry ``w`` (section 5.1). The seed's x is unsigned and slope x is signed, both 16 bits. The z
coefficient is unsigned 16 bits and the weight unsigned 8 bits. The sum has
``28 + ceil(log2(LAYERS))`` bits, 30 bits for four layers.

Hypothesis 0 loads the best register. A later hypothesis replaces it only when
its chi-square is strictly smaller, so the first of equal values is kept.
After hypothesis 15 the seed is accepted when the best chi-square is less than
or equal to the threshold. An accepted seed appends one track record to the
result buffer. Records are in ascending seed index order, and the count is
cleared at scan start.

5.5 Layer Count
===============

``LAYERS`` in ``dtf_pkg`` sets the number of layer units, layer RAM pairs and
hit beats per sector. Four is the design point and three is also usable. Five
is not a usable setting. It needs 1 + 8 x (32 + 200) = 1,857 beats per frame at
the hit limit, more than the 1,600 positions of a frame. It also puts three
layer pairs and a seed macro in one macro column, 6 x 42.0 + 21.6 = 273.6 um,
against an engine height of about 210 um.

------------
6 Memories
------------

Each engine holds ten single-port macros, 80 in the block. They are listed in
the following table.

=====================  ===============  ==========  ===================================
Macro                  Size (um)        Per engine  Use
=====================  ===============  ==========  ===================================
``fakeram_256x64``     16.72 x 42.0     8           layer pairs, address ``{slot, word}``
``fakeram7_128x64``    16.72 x 21.6     2           seed pair, address ``{slot, seed}``
=====================  ===============  ==========  ===================================

The new SRAM release withdraws the 256x128 macro that held one layer's hit
words. Each 128-bit word is now split by width across a pair of
``fakeram_256x64``. The low macro holds hits 0 and 1 (word bits 63:0) and the
high macro hits 2 and 3 (bits 127:64). Both macros take the address
``{slot[1:0], word[5:0]}`` from the same stage 6 register and are read at the
same edge, and each half is registered at its own macro pins in stage 7. The
pair stands as one stacked unit in a macro column with its pins facing inward,
so the closest-of-four logic sits at the junction of its two halves and both
halves see the same wire length. No latency changes. The placement of each
pair and its worst read-path slack at the slow corner are given in the rebank
note and the run records.

The seed pair uses address ``{slot[1:0], seed[4:0]}``. The low macro holds
seed bits 63:0 and the high macro holds bits 95:64 in its data bits 31:0, with
bits 63:32 written as zero.

The fakeram views are typical-only. They carry a 10% derate, and every timing
figure that rests on them is an estimate. Their clock-to-output is 218 ps and
their setup and hold are 50 ps (estimates). All pins are on the left edge on
M4, and M1 to M4 are blocked over the macros. The kit's 256x64 behavioural
model ORs a write into the old word and the 128x64 has none, so the project
uses its own models. In them a write replaces the word and the output is
unknown in a cycle without a read. Read data is used only in the cycle after a
read.

A layer RAM pair never sees a read and a write in the same cycle. The write of
a hit beat waits in the delay line until its bubble reaches the RAM stage and
then takes that RAM cycle. The seed pair gives its port to a write before a
fetch. The last layer write of frame ``k`` reaches its RAM pair at edge
``E0 + 1611 + c``, five edges before the first read of scan ``k`` at edge
``E0 + 1616 + c``. The SRAMs are not reset.

----------
7 Clocks
----------

The clocks of the block are given in the following table.

==============  ==========  ==========  ===========  =============  =========
Clock           Frequency   Period      Setup unc.   Hold unc.      Mode
==============  ==========  ==========  ===========  =============  =========
``clk_core``    1.002 GHz   0.998 ns    30 ps        8 ps           func
``clk_link``    501 MHz     1.996 ns    60 ps        8 ps           func
both            100 MHz     10 ns       as above     8 ps           shift
==============  ==========  ==========  ===========  =============  =========

``clk_core`` runs at 25 times the 40.08 MHz bunch-crossing clock. Both clocks
come from the same PLL and enter as ports with their rising edges aligned, so
every second core edge is a link edge. There are no asynchronous clocks.

The only crossing is from the link domain to the core domain. A link register
loaded at link edge ``E`` is captured by a core register at edge ``E + 1``, so
every transfer is timed at one core period without an exception. The core finds
a new pair by comparing a toggle register in the link domain, which changes at
every link edge out of reset, with its own registered copy. That copy is never
reset. It follows the toggle through every reset, so after any reset the
gearbox takes a pair only at a true link edge and never in the second core
cycle of a link period.

The top's ``clk_core`` tree drives the engines' clock pins and is balanced
against the insertion delay in the engines' timing views. The core tree carries
about 300 ps of insertion at the gearbox, against about 70 ps for a small link
tree. The ``clk_link`` tree is therefore built to the ``clk_core`` insertion at
the gearbox by delay at its root, because an unbalanced link tree fails hold on
every gearbox bit at the fast corner.

Each engine has 738 macro address, data and control inputs with 50 ps of hold.
The macros' clock pins take a tap of the register tree about 60 ps ahead of the
registers' mean arrival. This covers the hold at the macro inputs without hold
buffers on every input. The 60 ps are paid from the address stage, which has
about 700 ps of slack, and the read stage gains them (estimates, typical-only
views).

Each macro is clocked through a clock gate of its own, which passes exactly
the edges at which the macro's chip enable is high. A layer pair's gates take
the registered chip enable of the pair's port register. The seed pair's gates
take the seed queue's same-cycle enable, because a registered enable would
move every fetch by a cycle. The gate cannot drive the macro's clock pin, so
it feeds a tap buffer beside the pin, and the gate's clock input takes the
tree net whose arrival, through the gate and the buffer, keeps the lead above.

7.1 Top Clock Tree
==================

Both clocks enter on the west edge, beside the link pins. The top's
``clk_core`` tree has three parts, built in this order by the clock tree
stage and its hooks (``cts_pre.tcl``, ``gate_balance.tcl``,
``cts_post.tcl``).

* Register tree. The engines' clock pins are taken off the net before the
  tree is built, so the tree builder sees only the top's 2,352 registers and
  the 16 clock gates of the configuration table. It builds an H-tree from the
  middle of the spine, fed by a trunk from the port, with leaf clusters of 12
  registers within 25 um.
* Gate branch. The builder hangs each configuration gate on a leaf net like a
  register, so the 46 registers behind a gate arrive a gate and a branch
  later than the free registers (98 to 117 ps at SS before the fix). The 16
  gates stand together in the west strip, so one buffer at their centre
  drives all of them. Its input is tried on each net of the path from the
  gates' old leaf towards the root, and the net that brings the gated
  registers nearest the free registers' mean is kept.
* Engine branch. A trunk runs from the port along the spine, with a repeater
  every 100 um, to a root buffer midway between the four columns. A pair
  buffer sits midway between two columns, and a column buffer in the spine
  between the column's two engines, so every engine pin sees the same path.

The engines' own flops arrive at the pin arrival plus the insertion that the
engine's view gives (132 to 206 ps at FF). The top's registers that exchange
data with the engines are set 40 ps after the middle of that range at FF
(``TOP_ENGINE_LEAD``), by tree buffers added one at a time between the port and
the register tree. A later top register needs no hold buffers on the paths
into the engines, whose inputs have a large hold window, and few on the
paths out of them. The ``clk_link`` tree is delayed the same way until the
link registers stand 50 ps after the gearbox's core registers
(``TOP_LINK_LEAD``), which keeps every link-to-core transfer out of hold
repair. Both leads are measured on placement estimates at FF. Routing moves
them: the engine lead by 2 ps and the link lead by 30 ps at global route in
run top-route-5.

Every cross-branch path pays the 5% early and late derates on the part of the
tree that it does not share. This is most of the hold repair: the link input
ports are timed from one link register's arrival, and about 55 of their
65 ps of hold need at FF is derate on the link tree's 560 ps (run
top-route-4, ``make top-hold-groups``). The tree is
therefore kept as shallow as the engine lead allows.

The figures of the tree are given in the following table (run top-route-5,
global route, ps).

=============  ======  ======  ======  ======  =======
Clock, corner  Min     Mean    Max     Skew    Target
=============  ======  ======  ======  ======  =======
core, SS       717.9   763.7   816.9   99.0    100
core, FF       447.9   487.1   528.8   80.9    100
link, SS       891.4   894.0   900.7   9.3     100
link, FF       533.3   535.9   540.0   6.7     100
=============  ======  ======  ======  ======  =======

----------
8 Resets
----------

8.1 Structure
=============

``rst_core_n`` and ``rst_link_n`` are raw, asynchronous and active low. Each
reaches only its own two-flop synchronizer in ``dtf_reset_sync``. Every other
flop takes the synchronized reset synchronously. A data register behind a clock
gate is either reset through a gate that the reset opens or qualified by an
ungated valid flag that is reset, so it reads as its reset value after the same
edge as the rest. One reset
edge therefore clears every pipeline stage of its domain at once, including the
gearbox registers on the core side of the crossing, and a link reset in
mid-transfer delivers a beat pair whole or not at all. The core copy of the link
toggle is the one flop that is never reset (section 7). The synchronized core reset reaches the engines through a
register pipeline staged exactly like the stream spine, so each engine is reset
at the same stream step as the router. No port accepts a transfer while the
logic behind it is in reset.

8.2 Reset of One Domain
=======================

A core reset alone returns the core domain of the top and all eight engines to
their reset state. Open events are lost and send no trailer, the frame timer,
event number, drop counters and merger schedule are cleared, the echo queue is
emptied and the outputs are idle. Configuration registers return to zero, and
the index flags, seed bitmaps and result counts are cleared. The
link domain keeps capturing, and pairs that reach the core while it is in reset
are not processed.

A link reset alone clears only the link capture registers and the toggle.
Pairs sampled while the link domain is in reset are lost. An open frame stays
open and closes on time, its event is scanned with the beats that did arrive,
and its trailer is sent on time with the link-reset flag set. A lost seed
leaves its bitmap bit clear and a lost hit word is never indexed, so no gap
exposes an older event's data.

8.3 Minimum Length and Timing
=============================

Each reset must be low for at least two cycles of its own clock. The raw reset
is asynchronous, so the synchronizer edge nearest its fall or rise can sample
either value. A low pulse of two periods leaves at least one edge that samples
it low with setup and hold met. One clean low sample gives at least one
synchronized reset edge. That edge clears every flop behind the synchronizer,
and the reset pipeline carries it to each engine at its stream step. Nothing
behind a reset needs more than one reset edge, so two cycles are enough.

==============  ==========================  =========================================
Reset           Minimum low time            As seen by the testbench
==============  ==========================  =========================================
``rst_core_n``  2 core cycles, 1.996 ns     sampled low at two consecutive core edges
``rst_link_n``  2 link cycles, 3.992 ns     sampled low at two consecutive link edges
==============  ==========================  =========================================

The synchronizers sample the raw reset at every edge of their own clock (first
flop from the raw reset, second flop from the first). The synchronized reset is
active while the second flop holds 0, and every flop behind it is reset at each
edge at which it is active. The exact rules follow from this:

* The link capture registers and the toggle are in reset at link edge ``E``
  exactly when ``rst_link_n`` was sampled low at link edge ``E - 4``. The pair
  of that edge is lost, both beats, and the open frame is flagged.
* The core logic of the top is in reset at core edge ``n`` exactly when
  ``rst_core_n`` was sampled low at core edge ``n - 2``.
* The gearbox loads the pair of link edge ``E`` at edge ``E + 1`` and shows
  beat ``p`` in cycle ``E + 1 + p``. The router acts on it at edge
  ``E + 2 + p``. Beat ``p`` of pair ``E`` is processed when no core-reset edge
  falls in ``E + 1`` to ``E + 2 + p``.
* Engine ``s`` is in reset at edge ``n + 2 + c`` when the top's core logic is in
  reset at edge ``n``. It therefore leaves reset before the first beat that the
  router accepts after release reaches it.

-------------------------
9 Scan and Clock Gating
-------------------------

Full scan uses the functional clock ports at 10 ns in the ``shift`` mode, and
``scan_en`` is also the test enable of every clock gate. Chains never mix the
two clocks. Synchronizer flops are not on chains. Each engine declares four
chains in its RTL (``scan_in[3:0]``, ``scan_out[3:0]``, outputs tied low), and
the flow replaces and stitches the flops. The top has 35 chains, one scan input
and one scan output each, as listed in the following table.

================================  ==============================  ============
Chain index                       Chain                           Clock
================================  ==============================  ============
``4s + c`` (s 0 to 7, c 0 to 3)   chain ``c`` of engine ``s``     ``clk_core``
32, 33                            top core chains                 ``clk_core``
34                                top link chain                  ``clk_link``
================================  ==============================  ============

Clock gates are the ``dtf_clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``.
They are placed in the layer units, in the hypothesis table for the shadow and
active groups, in the result buffer for each record, for each index entry in
the layer units, in the echo queue, and in front of each SRAM macro.

--------------
10 Floorplan
--------------

10.1 Engine
===========

The engine is a tall block of about 133 x 266 um. Its core holds the cells of
the scan netlist and the macros, 8 x 16.72 x 42.0 + 2 x 16.72 x 21.6 =
6,340 um\ :sup:`2`, at 52% utilization, with a height of twice the width,
rounded up to whole row pairs. The macro column with its halos (191.6 um) sets
a lower bound on the height, which the utilization rule exceeds.

The scan netlist takes 12,033 um\ :sup:`2` of cells, of which the flops and
clock gates of the four hit indexes take about 3,300 um\ :sup:`2`. The rule then gives a core of
133.1 x 266.2 um (35,422 um\ :sup:`2`). This is above the outline goal of
28,400 um\ :sup:`2` in the specification's limits, which stands open.

The macros stand in two columns, one on the west edge and one on the east edge.
Each column holds two layer pairs and one seed macro, 4 x 42.0 + 21.6 =
189.6 um, which leaves about 20 um of the height for halos. The west column
holds layers 0 and 1 and is mirrored so that its pins face east, and the east
column holds layers 2 and 3 with its pins facing west. Each column's pair sum
of stage 13 is thus formed on its own side. The seed macros sit at the foot of
the columns, next to the pin edge.

All engine signal pins are on the edge that faces the spine, which is the foot
of the columns. The write path and the result buffer lie along the pin edge.
The issue logic, the hypothesis table, the chi-square sum and the select lie
on the centre line. The engine has 229 signal and clock pins, an average pitch
of about 0.58 um along the 133 um pin edge.

10.2 Top
========

The top is about 540 x 450 um. The engines form two rows of four. Sectors 0 to
3 stand in the north row, west to east, and sectors 4 to 7 stand in the south
row as mirror images, so that every engine's pin edge faces the spine channel
between the rows. Engine ``s`` stands in column ``s mod 4``.

The four columns with 12 um channels between them take 4 x 105 + 3 x 12 =
456 um of the width, and the remaining 84 um hold the west and east strips.
The two rows and the 12 um spine channel take 2 x 210 + 12 = 432 um of the
height. The west strip holds the link capture, the gearbox, the router head,
the configuration decoder and the reset synchronizers beside the ``lnk_`` pins
on the west edge. The east strip holds the merger tail and the ``trk_`` output
registers beside the east pins.

With the engine as built (134.1 x 267.3 um including its margin) the same
arrangement gives a die of 656.6 x 564.8 um (1.16:1), with a 50 um west strip,
a 34 um east strip and 9 um at the north and south edges. This is above the
outline goal of 302,200 um\ :sup:`2` in the specification's limits, which
stands open with the engine's.

The spine carries the stream bus, the ``frm_`` signals, the engine reset and
the return bus, about 230 signals, on the horizontal layers M2, M4 and M6. A
pipeline tap in each column serves the north and south engine of that column.
At the ASAP7 pitches of 48 nm on M4 and 64 nm on M6, the 12 um channel offers
about 250 + 187 = 437 tracks on those two layers alone. Each tap sits beside
its two engines, and one spine stage spans a column pitch of 117 um.

10.3 Outline at RTL Freeze
==========================

The RTL is frozen at commit ``0be98fc``. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

Release 1.1 changes the RTL for the SRAM clock gates and nothing else. The
reason is the power baseline of release 1.1 (*Power baseline for release
1.1*, sections 1 and 3): the SRAM clock pins draw 26.95 mW of the engine's
52.57 mW at TT on the workload, and 87.9% of their edges are idle.

The outline goal rests on 52% engine utilization, as the following table
gives it for the frozen RTL (runs engine-place-4 and engine-route-1).

==============  =====================  ==================
Level           Die (um)               Area (um\ :sup:`2`)
==============  =====================  ==================
``dtf_engine``  119.448 x 237.600      28,381
``dtf_top``     596.106 x 504.360      300,652
==============  =====================  ==================

The engine core is 118.368 x 236.520 um (1:2.00), and the top die is 1.18:1.
Clock, hold and repair buffers raise the routed engine's utilization to
54.6%.

-----------
11 Power
-----------

The power grid of each level is given in the following table. M8 and M9 carry
no signals.

=======  =========  ==============================================================
Level    Layers     Use
=======  =========  ==============================================================
engine   M1, M2     rails along the standard cell rows
engine   M5         straps crossing the macros' M4 supply pins
engine   M6         straps, the engine's supply pins
top      M1, M2     rails in the strips, channels and spine
top      M7         straps in the strips, channels and spine, and pairs over each
                    engine joined to its M6 pins
top      M8, M9     mesh over the whole die, fed at the bumps on M9
=======  =========  ==============================================================

The static IR-drop limit of 3% per rail is shared between the levels, because
the drop from the bumps to the engines' M6 pins adds to the drop inside an
engine. Each level gets 1.5%. The engine's share runs from its M6 pins to the
cell rails, and the top's share from the bumps to the engines' M6 pins and the
top's own cells. Every SRAM macro is counted at 1.8 mW, 18 mW per engine and
144 mW for the block. The power of the standard cells comes from the workload
run's activity.

11.1 Top Grid
=============

The straps of the top grid are given in the following table. Pitches are per
net, and the VDD and VSS straps of a layer alternate.

=====  ==========  ==========  ==================================================
Layer  Width (um)  Pitch (um)  Placement
=====  ==========  ==========  ==================================================
M1     0.018       0.54        rails on the rows of strips, channels and spine
M2     0.018       0.54        on the M1 rails
M7     0.544       10.8        strips, channels and spine, 5.4 um between the nets
M7     0.544       10.8        over each engine, VDD and VSS in pairs 0.096 um
                               apart, placed from the engine's west edge
M8     2.0         6.25        whole die, 1.125 um between the nets
M9     2.0         6.25        whole die, 1.125 um between the nets, the level's
                               supply pins
=====  ==========  ==========  ==================================================

Over each engine the pairs replace the top's M7 straps. The sign-off IR
analysis draws an engine's current at the middle of each of its 44 M6 pin
straps per net, so one pair stands on the engine's centre line, each strap
48 nm from it, and carries nearly all of that current up to M8. The other pairs
serve current drawn across the engine's area, with 10.8 um between the straps
of one net. The top routes no M7 wire over an engine, and nearly all of its few M7
wires lie in the spine (run top-route-4). The M7 straps of the strips, channels
and spine therefore keep their pitch, and the spine keeps its M7 tracks.

The via arrays are given in the following table.

=======  =====================  =======  =========  =================================
Cut      Between                Cuts     Pitch      Rule met
=======  =====================  =======  =========  =================================
V2-V6    M2 rails and M7        1 x 7    0.078 um   V6 spacing 45 nm
V6       M6 pins and M7 pairs   4 x 7    0.078 um   V6 spacing 45 nm
V7       M7 and M8              26 x 7   0.078 um   V7 spacing 45 nm
V8       M8 and M9              17 x 17  0.114 um   V8 spacing 57 nm, enclosure 20 nm
=======  =====================  =======  =========  =================================

The default V6 pitch leaves 34 nm between cuts, and an array of 18 V8 columns
on a 2 um crossing leaves 11 nm of enclosure, so both are set as given. M7 is
at most 0.64 um wide, and 0.544 um is the widest width of its table. M8 and M9
are at most 2.0 um wide and need 1.0 um between wide straps.

Each rail has bumps on a 50 um grid, and the VSS rows stand 25 um above the VDD
rows. A bump feeds the M9 strap nearest its column at three points 6 um apart
under its 16 um pad, which with M9 at 6.25 um is every eighth strap. VDD has
120 bumps and VSS 108.

11.2 Currents
=============

The drop is judged at the typical corner and 0.70 V, where the top's share of
1.5% is 10.5 mV. The grid is sized for 1.1%, or 7.7 mV. The current of each
rail is given in the following table.

=================  ==========  ===================  ==================================
Load               Power (mW)  Current (mA)         Source
=================  ==========  ===================  ==================================
One engine         52.6        75.1                 engine sign-off, run engine-route-3
Eight engines      420.5       600.7
Top's own cells    7.3         10.4                 top sign-off, run top-route-4
Whole die          427.8       611.1                top sign-off, run top-route-4
Bump, average                  5.1 VDD, 5.7 VSS
=================  ==========  ===================  ==================================

11.3 Drop by Segment
====================

The path from a VSS bump to an engine's pins is given segment by segment in the
following table, with the engine's centre line half way between two M9 straps.
Resistances are the kit's as sign-off reads them, 0.38 ohm a square on M6,
0.401 ohm a square on M7 to M9, 8.2 ohm a cut on V6 and V7, and 6.3 ohm a cut
on V8. The centre strap collects 75.1 mA over 232.4 um, 0.323 mA/um.

==============================================  ==============  ===============  =========
Segment                                         Current         Resistance       Drop (mV)
==============================================  ==============  ===============  =========
M6 pin, centre line to its M7 strap             1.71 mA         0.063 ohm        0.11
V6 array                                        1.71 mA         0.293 ohm        0.50
M7 centre strap, between M8 straps              0.323 mA/um     0.737 ohm/um     1.16
V7 array                                        2.02 mA         0.045 ohm        0.09
M8 strap, to the M9 straps 3.1 um each side     1.01 mA a side  0.200 ohm/um     0.63
V8 array                                        1.01 mA         0.022 ohm        0.02
M8 and M9 mesh, bump to the edge of its cell    5.66 mA         1.25 ohm/square  2.53
Total                                                                            5.05
==============================================  ==============  ===============  =========

The M7 term is the drop of a line current along a strap fed at both ends,
0.323 mA/um x 0.737 ohm/um x 6.25\ :sup:`2` / 8. The mesh term is that of a
point source in a sheet of 1.25 ohm a square, 5.66 mA x 1.25 / 2 pi x
ln(28.2 / 3.0), from a quarter of the 12 um line of feed points out to the
radius of a 50 um cell.

The top's own cells hang on the M1 and M2 rails, 27.9 ohm/um together, between
the rail stacks under the M7 straps, which stand 10.8 um apart for each net. A
clock buffer of 41 uA in the spine half way between two stacks sees
41 uA x 75 ohm = 3.1 mV of rail on top of the mesh. This makes the spine's
clock buffers the worst loads of the top.

11.4 Measured Drop
==================

The grid was checked by sign-off's ir check on the routed top of run
top-route-4, with its supply grid rebuilt by the power-grid script of the flow
and the bumps placed again on the new M9 straps. Only the ir check was run on
that database. Its signal wires were not routed again, so some of them overlap
the new straps. The results are given in the following table.

====================  ===============  ===============  ================================
Grid                  VDD              VSS              Worst load
====================  ===============  ===============  ================================
Run top-route-4       2.80%, 19.6 mV   3.04%, 21.3 mV   ``u_engine_2``, ``u_engine_1``
This grid             0.77%, 5.4 mV    0.92%, 6.5 mV    spine clock buffers
This grid, engines    0.70%, 4.9 mV    0.78%, 5.5 mV    ``u_engine_6``, ``u_engine_1``
====================  ===============  ===============  ================================

In run top-route-4 the M8 and M9 straps were 1.6 um wide at 25 um, and the
nearest M7 strap of a net stood 0.5 to 4.9 um from an engine's centre line,
depending on the engine. The segment sum of section 11.3 (5.05 mV) lies 0.4 mV under
the drop measured at ``u_engine_1``.
