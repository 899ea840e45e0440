..
   ============================================================================
   interface.rst : ports, formats, registers and ordering rules
   ============================================================================

=====================================
Downstream Track Finder: Interface
=====================================

--------------------
1 Cycle Convention
--------------------

Core edges are numbered ``n = 0, 1, 2``, and so on. Cycle ``n`` is the interval
after edge ``n``, so a register loaded at edge ``n`` holds its value during
cycle ``n``. The link edges are the even core edges. A beat enters in cycle
``E`` when the link capture registers sample it at link edge ``E``. An input is
sampled at edge ``n`` when its capturing register is loaded at edge ``n``. An
output word leaves in cycle ``n`` when the ``trk_`` output registers are loaded
at edge ``n``, and the receiver takes it at edge ``n + 1``. ``E0`` is the link
edge that sampled the accepted start beat of an event, whatever its position in
the pair. Every latency below is a difference of these numbers.

-------------------
2 Top-Level Ports
-------------------

The ports of ``dtf_top`` are listed in the following table.

==============  ====  =====  ============  =====================================================
Port            Dir   Width  Clock         Meaning
==============  ====  =====  ============  =====================================================
``clk_core``    in    1                    core clock
``clk_link``    in    1                    link clock
``rst_core_n``  in    1      async         core domain reset, active low
``rst_link_n``  in    1      async         link domain reset, active low
``lnk_valid``   in    2      ``clk_link``  bit ``p`` set when beat ``p`` is valid
``lnk_data``    in    288    ``clk_link``  beat 0 in bits 143:0, beat 1 in bits 287:144
``trk_data``    out   64     ``clk_core``  output word, all zero when ``trk_valid`` is low
``trk_valid``   out   1      ``clk_core``  output word valid
``trk_eoe``     out   1      ``clk_core``  end of event, set only with a trailer word
``scan_en``     in    1      static        scan shift enable and clock-gate test enable,
                                           low in ``func``, high in ``shift``
``scan_in``     in    35     chain         bit ``4s + c`` is chain ``c`` of engine ``s``,
                                           bits 32 and 33 the top core chains, bit 34
                                           the top link chain
``scan_out``    out   35     chain         same numbering as ``scan_in``, no function in
                                           the ``func`` mode, value free
==============  ====  =====  ============  =====================================================

Within a beat, bits 143:128 are the tag and bits 127:0 the data. Beat 0 of a
pair precedes beat 1 in stream order. The link has no backpressure. The scan
ports are clocked by the clock of their chain in the ``shift`` mode.

The port budgets of the top are given in the following table. Each ``lnk_``
port is timed on ``clk_link`` at the boundary, and the capture registers sit
beside the west-edge pins. The ``trk_`` ports come straight from registers
beside the east-edge pins.

==================  ======  ============  ============  =============
Ports               Mode    Clock         Input delay   Output delay
==================  ======  ============  ============  =============
``lnk_*``           func    ``clk_link``  0.900 ns
``trk_*``           func    ``clk_core``                0.550 ns
other ports         func    ``clk_core``  0.900 ns      0.550 ns
all ports           shift   own chain     3.0 ns        3.0 ns
==================  ======  ============  ============  =============

-----------------
3 Engine Ports
-----------------

The ports of ``dtf_engine`` are listed in the following table. Every port
except the clock is timed on ``clk_core``.

================  ====  =====  ==================================================================
Port              Dir   Width  Meaning
================  ====  =====  ==================================================================
``clk_core``      in    1      core clock
``rst_core_n``    in    1      synchronous reset, active low, from the top's reset pipeline
``str_valid``     in    1      beat or configuration write for this sector
``str_kind``      in    2      01 seed, 10 hit, 11 configuration write, never 00 with ``str_valid``
``str_layer``     in    3      layer of a hit beat
``str_index``     in    6      seed index (0 to 31) or word index (0 to 63)
``str_data``      in    128    beat data, for a configuration write address in bits 41:32 and data
                               in bits 31:0
``frm_open``      in    1      one-cycle pulse, a frame opened and its event uses slot ``frm_slot``
``frm_slot``      in    2      slot of the opened frame, valid with ``frm_open``
``frm_close``     in    1      one-cycle pulse, the open frame closed, after its last beat
``frm_sector``    in    3      sector number, tied off at the top
``res_rd_en``     in    1      result buffer read
``res_rd_addr``   in    5      record number
``res_rd_data``   out   64     record, two cycles after ``res_rd_en``, zero when ``res_rd_valid``
                               is low
``res_rd_valid``  out   1      the record exists (address below the record count of the last scan)
``scan_en``       in    1      scan shift enable and clock-gate test enable
``scan_in``       in    4      scan chains, stitched by the flow
``scan_out``      out   4      scan chains, tied low in the RTL
================  ====  =====  ==================================================================

All engine inputs are registered at the engine boundary before use, and
``res_rd_data`` and ``res_rd_valid`` come straight from registers, so a read
returns two cycles after its request. The values of
``str_`` and ``frm_`` in one cycle describe one stream step. A start beat is not
passed to the engines as a beat. Its step carries ``frm_open``.

Each engine input is driven by a spine tap register beside the engine, and each
output is taken by one. The engine's own port budget is therefore 40% of the
clock period on each side. In the ``func`` mode this is an input delay of
0.399 ns and an output delay of 0.399 ns against ``clk_core`` at the engine's
clock pin, and in the ``shift`` mode 3.0 ns on each side, as at the top.

-----------------
4 Beat Formats
-----------------

The 16-bit tag is given in the following table.

========  ================================================================
Bits      Field
========  ================================================================
15:14     kind, 00 start, 01 seed, 10 hit, 11 configuration
13        broadcast, configuration only, write to all eight sectors
12:10     sector
9:7       layer, hit only
6         reserved, ignored
5:0       index, seed index of a seed beat or word index of a hit beat
========  ================================================================

Fields that a kind does not use are ignored, and the data of a start beat is
ignored. The data of a seed beat is given in the following table. Only x,
slope x and the ID are used by the scan.

========  ================================================================
Bits      Field
========  ================================================================
15:0      x, unsigned
31:16     y
47:32     slope x, signed
63:48     slope y, signed
95:64     seed ID
127:96    ignored
========  ================================================================

A hit beat carries four 32-bit hits, hit ``i`` in data bits ``32i + 31`` to
``32i``. Each hit has the fields in the following table. The sender must place
the valid hits of a word in ascending x in position order, and the words of one
layer and sector in a frame in ascending x by word index: the valid hits of word
``w + 1`` all lie above those of word ``w``. Any position may be invalid.

========  ================================================================
Bits      Field
========  ================================================================
31        valid
30:16     fiber information, stored and not used
15:0      x, unsigned
========  ================================================================

A configuration beat carries the register address in data bits 41:32 and the
write data in bits 31:0. The other bits are ignored.

----------------------
5 Frames and Drops
----------------------

The router processes every valid beat in stream order. A beat from link edge
``E`` belongs to the frame opened at ``E0`` with start position ``p0`` when
``E0 <= E < E0 + 1600``, except that at ``E = E0`` only a position above
``p0`` belongs to it. The rules are applied in this order:

1. A start beat is accepted when no frame is open. It opens event ``k``, which
   counts the accepted start beats from 0 after core reset, and the event uses
   slot ``k mod 4``. A start beat that arrives while a frame is open is dropped
   and counted in ``start_drops``. Every further beat other than a start beat
   up to the next accepted start beat is then dropped and counted in
   ``beat_drops``, because it belongs to the dropped frame.
2. A seed, hit or configuration beat outside an open frame is dropped and
   counted in ``beat_drops``.
3. A seed beat with index 32 or more, or a hit beat with a layer at or above
   ``LAYERS``, is dropped and counted in ``beat_drops``.
4. The first 16 configuration beats of a frame are candidates, and later ones
   are dropped and counted in ``config_drops``. A candidate is dropped and
   counted in ``config_drops`` when its targets (its sector, or all sectors
   when broadcast) include a sector that has received an accepted commit in
   this frame. An accepted configuration beat is written to every target
   engine and gives one echo word.
5. Every other seed and hit beat is forwarded to the engine of its sector.

A sector receives at most 32 seed beats and 160 hit beats in one frame,
rewrites included. More is forbidden.

The frame closes after its last beat, at link edge ``E0 + 1598``, position 1,
and the close travels to the engines in stream order. A link reset does not end
a frame. The drop counters are given in the following table. Each saturates at
its maximum and is cleared after each trailer snapshot (section 8.2).

==================  =====  ==========  ==============================================
Counter             Bits   Maximum     Counts
==================  =====  ==========  ==============================================
``beat_drops``      8      255         beats dropped by rules 1, 2 and 3
``start_drops``     4      15          start beats dropped by rule 1
``config_drops``    5      31          configuration beats dropped by rule 4
==================  =====  ==========  ==============================================

------------------------------
6 Configuration Registers
------------------------------

Each engine has a shadow set, written by configuration beats, and an active
set, used by the scan. The 10-bit register map is given in the following
table. Every register of both sets resets to 0.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Address
     - Register
     - Format
   * - ``0x000 + 8h + l`` (h 0 to 15, l below ``LAYERS``)
     - offset of hypothesis h at layer l
     - signed 16 bits, data 15:0
   * - ``0x080 + l``
     - z coefficient of layer l
     - unsigned 16 bits, data 15:0
   * - ``0x088 + l``
     - weight of layer l
     - unsigned 8 bits, data 7:0
   * - ``0x090``
     - chi-square threshold
     - unsigned 30 bits, data 29:0
   * - ``0x0FF``
     - commit
     - data ignored

A write to any other address has no effect and is still echoed. A write to the
commit address sets ``commit_pending``, which resets to 0. At ``frm_close`` an
engine with ``commit_pending`` set copies the shadow set into the active set
and clears ``commit_pending``. The scan that the close starts uses the copied
set. How the scan uses the registers is given in *Downstream Track Finder:
Block Specification*, section 5.4.

----------------
7 Output Words
----------------

Every output word carries its type in bits 63:62, as listed in the following
table. Type 00 is never sent.

======  ==============  ============  ===========
Type    Word            ``trk_eoe``   Section
======  ==============  ============  ===========
01      track record    0             7.1
10      echo            0             7.2
11      trailer         1             7.3
======  ==============  ============  ===========

``trk_valid`` is 1 with every word. When ``trk_valid`` is 0, ``trk_data`` and
``trk_eoe`` are 0.

7.1 Track Record
================

The track record is given in the following table.

========  ================================================================
Bits      Field
========  ================================================================
63:62     type, 01
61:59     sector
58:54     seed index
53:50     best hypothesis
49:32     best chi-square, saturated to 262,143
31:0      seed ID
========  ================================================================

7.2 Echo Word
=============

The echo word is given in the following table.

========  ================================================================
Bits      Field
========  ================================================================
63:62     type, 10
61        broadcast bit of the tag
60:58     sector field of the tag
57:48     register address
47:32     0
31:0      write data
========  ================================================================

7.3 Trailer
===========

The trailer word is given in the following table.

========  ================================================================
Bits      Field
========  ================================================================
63:62     type, 11
61:58     event number ``k mod 16``
57:49     track records of the event, all sectors
48:41     ``beat_drops``
40:37     ``start_drops``
36:32     ``config_drops``
31        link reset seen during the frame
30:0      0
========  ================================================================

-------------------------
8 East-Edge Schedule
-------------------------

8.1 Words
=========

For an event with start beat at ``E0`` the words leave as follows:

* Track record ``i`` of sector ``s`` (counted from 0) leaves in cycle
  ``E0 + 2944 + 32s + i``. Records of a sector are in ascending seed index
  order, and a sector with fewer than 32 records leaves the rest of its slot
  idle.
* The trailer leaves in cycle ``E0 + 3200``.
* The echo word of an accepted configuration beat from link edge ``E``,
  position ``p``, is ready in cycle ``E + p + 12``. Echo words leave in arrival
  order. Each leaves in the first cycle that is not before its ready cycle, is
  after the previous echo word's cycle, and lies outside every blackout
  ``E0 + 2944`` to ``E0 + 3200`` of an accepted event.
* Nothing else leaves. In every other cycle ``trk_valid`` is 0.

8.2 Trailer Snapshot
====================

Trailer ``k`` reports the drops of beats sampled at link edges up to and
including ``E0 + 3184`` that no earlier trailer reported. The counters are
cleared after each snapshot. The link reset flag of trailer ``k`` is set when a
pair from a link edge in ``E0`` to ``E0 + 1599`` was lost to a link reset.

--------------
9 Resets
--------------

The minimum reset lengths and the synchronizer rules that define a core-reset
edge and a link edge in reset are given in *Downstream Track Finder: Block
Specification*, section 8.3. No port accepts a transfer while the logic behind
it is in reset. The outcomes at the ports are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Outcome
   * - Link capture registers in reset at link edge ``E``
     - Both beats of pair ``E`` are lost. When ``E`` lies in an open frame, the
       trailer of that event has the link reset flag set. The core domain and
       the engines are not affected.
   * - First pair after a link reset
     - The pair of a link edge ``E`` is captured when ``rst_link_n`` was sampled
       high at ``E - 4``. The first such edge after release gives the first
       pair, which is processed like any other.
   * - Core-reset edge ``n``
     - Every frame, event number, drop counter, the echo queue and the merger
       schedule are cleared, and every engine is cleared at the same stream
       step. ``trk_valid`` is 0 in cycle ``n``. No track record, trailer or echo
       word of an event or beat accepted before edge ``n`` leaves afterwards,
       and the next accepted start beat opens event 0.
   * - Beat ``p`` of pair ``E`` around a core reset
     - The beat is processed when no core-reset edge falls in ``E + 1`` to
       ``E + 2 + p``. A core reset can therefore remove beat 1 of a pair and
       keep beat 0.
   * - First pair after a core reset
     - The gearbox takes a pair only at a true link edge, because the core copy
       of the link toggle is never reset.
   * - Both resets
     - Each acts by its own rule, and the order of assertion and release is
       free.

-------------------------------------
10 Shared Resources and Ordering
-------------------------------------

Where two requests can meet on one address or resource, the outcome is given in
the following table. Here ``c = s mod 4`` is the column of engine ``s``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Hit write and hypothesis read on a layer RAM pair
     - They never meet. A hit beat in the engine input register in cycle ``t``
       stops the issue at edge ``t + 1``. The write waits seven cycles in the
       delay line and takes the RAM at edge ``t + 8``, the read slot of the
       missing hypothesis.
   * - Last hit write of a frame and first read of its scan
     - The write comes first. The last write reaches the RAM at edge
       ``E0 + 1611 + c`` and the first read is at edge ``E0 + 1616 + c`` at the
       earliest.
   * - Seed write and seed fetch on the seed RAM pair
     - The write takes the port. The fetch waits for a cycle without a seed
       write, and issue stalls while the next seed is not in the queue.
   * - Two writes to one hit word or one seed index in a frame
     - The later write in stream order replaces the RAM word. A hit word's
       index entry follows the later write: it holds that write's lowest and
       highest valid hit, or no hit when that write has no valid hit. The seed bitmap is as
       after a single write.
   * - Configuration write and the shadow-to-active copy in one cycle
     - The copy takes the shadow value from before the write. The write lands in
       the shadow set and belongs to the next frame.
   * - Commit and frame close in one cycle
     - The commit belongs to the next frame. ``commit_pending`` stays set, and
       its copy happens at the next close.
   * - Two writes to one shadow register in a frame, sector and broadcast
     - The later write in stream order is kept.
   * - Configuration beat after an accepted commit to one of its targets
     - The beat is dropped and counted in ``config_drops``. It writes no target
       and gives no echo word.
   * - Start beat and an open frame
     - The start beat is dropped with its frame (section 5, rule 1). The open
       frame closes at its own time and keeps its event number and schedule.
       Its beats after the dropped start beat are dropped (section 5, rule 1).
   * - Frame close and a beat or ``frm_open`` in one engine cycle
     - The close applies first, and the beat or open belongs to the next frame.
   * - Frame open and the slot it reuses
     - ``frm_open`` clears the seed bitmap of its slot and the index flags of
       the slot's bank (bit 0 of the slot). The slot's previous event sent its
       trailer at least 3,200 cycles earlier, and the bank's previous event
       ended its scan before its records left.
   * - Scan result writes and merger reads of the result buffer
     - They never overlap. The reads of event ``k`` end before ``E0 + 3199``.
       The next scan clears the record count at edge ``E0 + 3205 + c`` at the
       earliest.
   * - Echo word and an output window
     - The track records and the trailer keep their cycles. An echo word waits
       until its blackout ends, and echo words keep their arrival order.
   * - Echo words of different beats
     - They leave in arrival order. Two echo words are never ready in one cycle.
   * - Link reset and a pair in transfer
     - The pair is lost whole or delivered whole, never split.
