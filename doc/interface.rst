=====================
Mayon-SMC interface
=====================

Mayon-SMC takes snoop probes from the eight home slices of the home cluster,
multicasts them to the four core quadrants, merges the quadrants' partial
responses into one combined response per probe and returns any dirty line to
the home slice that asked. The engine (``smc_top``) holds eight identical tiles
(``smc_tile``). Tile *s* serves home slice *s* and owns SRAM bank *s*.

This document defines what is seen at the ports and registers of both levels.

Conventions
===========

All ports are sampled and driven on the rising edge of their clock. A transfer
on a valid/ready pair takes place at an edge at which both are high. Bits
marked reserved are driven 0 on outputs and ignored on inputs. Vectors are
packed with element *i* at ``[W*i+W-1 : W*i]`` (slice *s*, link *q*, tile *t*).

A latency of *n* cycles means that an output's valid is first sampled high at
the *n*-th ``core_clk`` edge after the edge at which the input was taken.

Sizes used below:

=================  =====  ====================================================
Name               Value  Meaning
=================  =====  ====================================================
``MERGE_ENTRIES``  56     merge entries per tile (entry field 6 bits)
slots              32     data slots per tile, one line each
``PROBE_CREDITS``  8      probe credits per quadrant link after reset
``LINK_BEATS``     5      beat credits per quadrant data link after reset
=================  =====  ====================================================

``MERGE_ENTRIES`` is the tile's parameter, accepted from 24 to 56. Its
default is the package constant ``smc_pkg::ENTRIES_PER_TILE``, and the top
instantiates the tile with that default. The throughput goal is met with 55
and 56 entries and missed with 54 or fewer, which carry less than 98% of the
link rate with random quadrants (*Mayon-SMC specification*, section Merge
entries).

Ports of smc_top
================

=====================  ===  =====  ==============================================
Port                   Dir  Width  Description
=====================  ===  =====  ==============================================
``core_clk``           in   1      core clock, 952 ps
``axi_clk``            in   1      AXI4-Lite clock, 1,904 ps, rising with every
                                   other ``core_clk`` rising edge
``core_rst_n``         in   1      core domain reset, active low, asynchronous
``axi_rst_n``          in   1      AXI domain reset, active low, asynchronous
``home_probe_valid``   in   8      probe from slice *s*
``home_probe_ready``   out  8      registered
``home_probe_data``    in   1024   128 bits per slice
``home_cresp_valid``   out  8      combined response, no backpressure
``home_cresp_data``    out  768    96 bits per slice
``home_ret_valid``     out  8      data return, one 256-bit beat per transfer
``home_ret_ready``     in   8
``home_ret_data``      out  2048   256 bits per slice
``quad_probe_valid``   out  4      quadrant probe on link *q*, credit based
``quad_probe_data``    out  320    80 bits per link
``quad_probe_credit``  in   4      one pulse returns one probe credit
``quad_resp_valid``    in   4      partial response, no backpressure
``quad_resp_data``     in   192    48 bits per link
``quad_data_valid``    in   4      data beat on link *q*, credit based
``quad_data_data``     in   1024   256 bits per link
``quad_data_tag``      in   36     9 bits per link
``quad_data_credit``   out  4      one pulse returns one beat credit
``s_axi_awvalid``      in   1      AXI4-Lite write address
``s_axi_awready``      out  1
``s_axi_awaddr``       in   12
``s_axi_awprot``       in   3      ignored
``s_axi_wvalid``       in   1      AXI4-Lite write data
``s_axi_wready``       out  1
``s_axi_wdata``        in   32
``s_axi_wstrb``        in   4
``s_axi_bvalid``       out  1      AXI4-Lite write response
``s_axi_bready``       in   1
``s_axi_bresp``        out  2      always OKAY (0)
``s_axi_arvalid``      in   1      AXI4-Lite read address
``s_axi_arready``      out  1
``s_axi_araddr``       in   12
``s_axi_arprot``       in   3      ignored
``s_axi_rvalid``       out  1      AXI4-Lite read data
``s_axi_rready``       in   1
``s_axi_rdata``        out  32
``s_axi_rresp``        out  2      always OKAY (0)
``tap_tck``            in   1      test clock, 40 ns, asynchronous
``tap_tms``            in   1
``tap_tdi``            in   1
``tap_tdo``            out  1      changes on the falling edge of ``tap_tck``
``tap_trst_n``         in   1      TAP reset, active low, asynchronous
``scan_in``            in   72     tile *t* chain *c* at 8t + c, top chains 64-71
``scan_out``           out  72     same indices
``scan_en``            in   1      shift enable and clock gate test enable
``scan_mode``          in   1      1 in the shift and capture modes
=====================  ===  =====  ==============================================

Every ``home_``, ``quad_`` and ``scan_`` port is timed against ``core_clk``,
the ``s_axi_`` ports against ``axi_clk`` and the ``tap_`` ports against
``tap_tck``. ``scan_en`` and ``scan_mode`` are 0 in functional operation.

Message formats
===============

Fields are listed from the least significant bit.

Probe (home to tile, 128 bits)
------------------------------

===========  =============  =====================================================
Bits         Field          Contents
===========  =============  =====================================================
[63:0]       ``sharers``    bit *c* is core *c*, quadrant *q* owns cores 16q to 16q+15
[103:64]     ``address``    line address
[115:104]    ``txn_id``     transaction ID, echoed
[119:116]    ``opcode``     see the opcode table
[125:120]    ``requester``  echoed
[127:126]    reserved
===========  =============  =====================================================

The sub-vector of quadrant *q* is ``sharers[16q+15:16q]``. Quadrant *q* is
probed when its sub-vector is not zero. The engine does not check
``txn_id`` for uniqueness.

Quadrant probe (80 bits)
------------------------

===========  ===============  ===================================================
Bits         Field            Contents
===========  ===============  ===================================================
[39:0]       ``address``      copied from the probe
[43:40]      ``opcode``       copied from the probe, reserved codes included
[59:44]      ``sub_vector``   the quadrant's 16-bit sub-vector, never zero
[62:60]      ``tile``         index of the sending tile
[68:63]      ``entry``        merge entry index
[69]         ``generation``   entry generation bit
[74:70]      ``slot``         data slot, 0 and meaningless for an opcode without a slot
[79:75]      reserved
===========  ===============  ===================================================

The quadrant copies ``tile``, ``entry`` and ``generation`` into its partial
response, and ``tile`` and ``slot`` into the tags of its data beats.

Partial response (48 bits)
--------------------------

===========  ===============  ===================================================
Bits         Field            Contents
===========  ===============  ===================================================
[2:0]        ``tile``         from the quadrant probe
[8:3]        ``entry``        from the quadrant probe
[9]          ``generation``   from the quadrant probe
[25:10]      ``sub_vector``   retained sharers of the quadrant
[26]         ``data``         the quadrant sends a dirty line (two beats)
[27]         ``error``        the quadrant reports a fault
[47:28]      reserved
===========  ===============  ===================================================

Combined response (96 bits)
---------------------------

===========  ======================  ==========================================
Bits         Field                   Contents
===========  ======================  ==========================================
[11:0]       ``txn_id``              from the probe
[75:12]      ``sharers``             retained sharer vector
[76]         ``data``                a line follows on this slice's data return
[77]         ``err_quadrant``        some merged response had its error bit set
[78]         ``err_data_no_slot``    a data bit came for an entry without a slot
[79]         ``err_data_repeat``     a second quadrant set the data bit
[83:80]      ``opcode``              from the probe
[89:84]      ``requester``           from the probe
[95:90]      reserved
===========  ======================  ==========================================

``sharers[16q+15:16q]`` of the combined response (bits ``[16q+27:16q+12]``)
holds the ``sub_vector`` of quadrant *q*'s merged response, unchanged, and is
0 for a quadrant that was not probed. ``data`` is 1 when the entry holds a
slot and at least one merged response had its data bit set. The line that
follows is made of the first beat written for each beat index of the slot.
``err_data_repeat`` is set whenever more than one merged response had its
data bit set, whether or not the entry holds a slot, and the line is then
undefined (see `Requirements on the partners`_). ``err_data_no_slot`` is set
when at least one did and the entry holds no slot. ``err_quadrant`` is the OR
of the error bits of the merged responses.

Data beat tag (9 bits)
----------------------

=====  ========  ===========================================================
Bits   Field     Contents
=====  ========  ===========================================================
[2:0]  ``tile``  tile, and so the bank, from the quadrant probe
[7:3]  ``slot``  slot from the quadrant probe
[8]    ``beat``  0 for the lower half of the line, 1 for the upper half
=====  ========  ===========================================================

Opcodes
-------

=====  ====================  ====================
Code   Name                  Reserves a data slot
=====  ====================  ====================
0      ``SnpQuery``          no
1      ``SnpMakeInvalid``    no
2      ``SnpShared``         yes
3      ``SnpClean``          yes
4      ``SnpUnique``         yes
5      ``SnpCleanInvalid``   yes
6-15   reserved              no
=====  ====================  ====================

A reserved code is handled as ``SnpQuery`` and is passed to the quadrants and
echoed in the combined response unchanged.

Transactions
============

Probes from a home slice
------------------------

A probe is taken at an edge at which ``home_probe_valid[s]`` and
``home_probe_ready[s]`` are both high. The engine does not require the home to
hold valid until ready. Ready is registered, so it never depends on valid in
the same cycle, and it can be low at any time. Each slice can transfer one
probe per cycle.

Tile *s* keeps taken probes that have no merge entry yet in 24 waiting places
and an input register, from which a probe is allocated once a merge entry is
free. ``home_probe_ready[s]`` is low while all 24 places are full, so a tile
whose entries are all in use takes 25 more probes before ready falls. Each
cycle the oldest waiting probe that qualifies moves to the input register,
provided the register is empty or allocates at that edge. A probe is judged by
the room that will be left after that allocation, and it qualifies when all of
the following hold:

* The fan-out queue of every quadrant that it probes has space. For a quadrant
  that the probe in the input register also probes, the queue must be empty.
* Its opcode reserves no slot, or a data slot is free for it besides the slot
  that the probe in the input register reserves.
* No older waiting probe of the same slice probes any of the same quadrants.

Each quadrant therefore receives a slice's probes in the order in which they
were taken. While a place is free, a probe that waits for a busy quadrant or
for a slot does not hold back probes for other quadrants. Probes without
sharers qualify without a quadrant and may be allocated in any order relative
to the others.

A slice whose probes all go to one quadrant therefore sustains two probes in
three cycles on that link, even while the link could take one every cycle.

At allocation the tile sends one quadrant probe to every quadrant whose
sub-vector is not zero. A probe whose sharer vector is all zero still takes an
entry (and a slot when its opcode reserves one), sends no quadrant probe and
completes without any partial response. Its combined response has an all-zero
sharer vector, ``data`` = 0 and no error bit, and its slot is freed.

Quadrant probe links
--------------------

Link *q* carries at most one probe per cycle, sent by pulsing
``quad_probe_valid[q]`` for one cycle with the probe on ``quad_probe_data``.
There is no ready. The engine holds a credit count per link, which is
``PROBE_CREDITS`` (8) after every core reset. A send takes a credit, and a
pulse on ``quad_probe_credit[q]`` returns one, so no more than eight probes
are outstanding on a link. A pulse sampled at edge *e* is registered and
added to the count at edge *e* + 1, and can carry a send from *e* + 2. A send
at the edge at which a returned credit is added leaves the count unchanged.
The quadrant must return no more credits than it received, which the engine
does not check.

On each link the tiles are served round robin. A tile that has a probe for
link *q* waits for at most nine sends on that link while credits are
available. The quadrant probes of one tile to one quadrant leave in allocation
order.

Partial responses
-----------------

Each probed quadrant returns exactly one partial response for each quadrant
probe, on its own link, at any time and in any order relative to other
responses. ``quad_resp_valid[q]`` is sampled at every edge and is never
stalled. Up to four responses arrive per cycle, one per link, on one entry or
on several. The response is routed to the tile in its ``tile`` field and
checked as given under `Error drops`_.

An entry is complete when it is in use and every probed quadrant has answered.
Complete entries of a tile are picked round robin, one per cycle, and each
pick sends one combined response on ``home_cresp_valid[s]``. A tile sends at
most one combined response per cycle, and the home must take it in that
cycle. Combined responses of one slice leave in the order in which their
entries are picked, which need not be the order in which the probes were
taken.

Data links
----------

A quadrant whose response has its data bit set sends the line as two beats on
``quad_data_valid[q]``, ``quad_data_data`` and ``quad_data_tag``. The beats can
come in either order, before or after the partial response, and interleaved
with the beats of other lines. The engine does not check on which link a beat
arrives. The tag's ``tile`` selects the bank, and beat *b* of slot *k* is
written to word 2k + b of that bank.

Each link carries at most one beat per cycle, and the quadrant may send one
only when it holds a beat credit. The quadrant starts with ``LINK_BEATS`` (5)
credits after every core reset. The engine holds each beat in a link buffer of
five places until it is taken for its bank, where it is then written or
dropped, and pulses ``quad_data_credit[q]`` for one cycle when it is taken. At
most one credit per link is returned per cycle, and a dropped beat returns its
credit like any other. While a BIST run tests the banks no beat leaves the
buffers and no credit is returned (see `Memory BIST`_).

Data return
-----------

For every combined response of slice *s* with ``data`` = 1, one line follows on
``home_ret_valid[s]`` and ``home_ret_data[s]`` as two transfers, beat 0 then
beat 1. Lines leave in the order of their combined responses, and the return
carries no tag, so that order is what matches a line to its transaction. No
beat of another line comes between beat 0 and beat 1 of a line, though idle
cycles may. Beat 0 of a line is first valid in a cycle after the one in which
its combined response was sent.

A line starts only when both of its beats have been written to the bank, so a
line whose beats arrive late waits, and the lines behind it on that slice
wait too. The engine holds valid and data stable until ready. The home may
hold ready low for as long as it needs. Slots are then not freed, and once a
tile has no free slot its probes that need one wait at its input.

A slot is freed when beat 1 of its line is taken, or at once when its combined
response has ``data`` = 0.

Error drops
===========

A partial response is checked against its entry in the order below, and the
first failing check drops it. A dropped response changes nothing in the entry,
and its data and error bits are ignored.

.. list-table::
   :header-rows: 1
   :widths: 5 60 35

   * - #
     - Dropped partial response
     - Recorded
   * - 1
     - entry not in use (an index of ``MERGE_ENTRIES`` or more is never in use)
     - ``CNT_RESP_DROP``, ``ERR_STATUS[0]``
   * - 2
     - generation differs from the entry's
     - as above
   * - 3
     - quadrant not probed for that entry
     - as above
   * - 4
     - quadrant already answered for that entry
     - as above

All four reasons count alike. The reason is not visible at the ports.

A response that passes the checks is merged, with these exceptions that are
reported in the combined response:

=============================================  ================================  ===============
Case                                           Outcome                           Recorded
=============================================  ================================  ===============
data bit for an entry without a slot           merged, data bit dropped,         ``ERR_STATUS[3]``
                                               ``err_data_no_slot`` set
data bits from two or more quadrants           merged, one line returned,        ``ERR_STATUS[4]``
                                               ``err_data_repeat`` set
error bit                                      merged, ``err_quadrant`` set      ``ERR_STATUS[2]``
=============================================  ================================  ===============

The ``ERR_STATUS`` bits of the second table are set when the combined response
is sent.

A beat is checked in the top against the slot state of the tile in its tag:

=======================================  =======================================
Dropped beat                             Recorded
=======================================  =======================================
slot not reserved in that tile           ``CNT_BEAT_DROP``, ``ERR_STATUS[1]``
that beat of the slot already written
=======================================  =======================================

A dropped beat is not written, and its credit is returned.

These checks are a best-effort detection. A fault that looks like valid
traffic passes them, and its outcome is given under `Requirements on the
partners`_.

Requirements on the partners
============================

The engine works correctly only while the quadrants, the mesh that carries
their messages and the home slices meet the requirements below. The engine
does not check them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Partner
     - Requirement
   * - quadrant
     - Exactly one partial response is sent for each quadrant probe, with the probe's ``tile``, ``entry`` and ``generation``. The mesh delivers it once and never repeats or copies it.
   * - quadrant
     - The data bit is set only in answer to a probe whose opcode reserves a slot, and by at most one of the quadrants probed for it.
   * - quadrant
     - Beats are sent only for a partial response whose data bit is set, beat 0 and beat 1 once each, with the ``tile`` and ``slot`` of that response's quadrant probe.
   * - quadrant
     - Every quadrant probe is answered, and every line announced by a data bit is sent, in finite time. Credits are used as given under `Quadrant probe links`_ and `Data links`_.
   * - home slice
     - Every combined response is taken in the cycle in which it is valid, and ``home_ret_ready`` is not held low for good.
   * - all
     - The quadrants, the mesh and the home slices are in reset whenever ``core_rst_n`` is low, and no message or credit sent before a core reset is delivered after it.

A beat that these requirements do not allow is called a stray beat below. It
is dropped when it is checked while its slot is free, or after that beat index
of the slot has been written. Beat tags carry no generation, so a stray beat
that finds its slot reserved again with that index unwritten is written into
the new line. The line of every transaction that holds the slot while a stray
beat is in flight is therefore undefined. An undefined line holds any data,
and it is still returned in its place in the order.

When a requirement is broken, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - Outcome
   * - a partial response is repeated
     - The copy is dropped while its entry is free or has been allocated once more. Once the entry has been allocated twice more, the generation bit matches again. If the probe that then holds the entry expects that quadrant and has not had its answer, the copy is merged into it, the quadrant's own response to that probe is dropped as a repeat, and the combined response is undefined. A copy with its data bit set can then announce a line that no quadrant sends, and the slice's data return stops at that line until a core reset. Two allocations of one entry can take less than ten cycles (probes with an all-zero sharer vector), so no age of a copy is safe.
   * - a stray beat
     - The line of every transaction that holds its slot while the beat is in flight is undefined. When the beat is written into such a line, the line's own beat for that index is dropped and counted in ``CNT_BEAT_DROP``.
   * - data bits from two quadrants (``err_data_repeat``)
     - Both quadrants send beats for one slot. The line of that transaction may mix their beats and is undefined. The beats left over are stray beats, so the next line returned from that slot, and any later one while they are in flight, is undefined as well.
   * - a data bit for a probe without a slot (``err_data_no_slot``)
     - The quadrant's beats carry slot 0 and are stray beats, so the next line returned from slot 0 of that tile, and any later one while they are in flight, is undefined.
   * - a quadrant probe is not answered, or a line is not sent
     - The entry, and its slot, stay in use until a core reset. The slice's data return stops at that line, and a BIST drain does not end.
   * - a partner is not reset with the engine
     - The probe credit count restarts at eight while the quadrant still holds probes, so more than eight can be outstanding. The generation bits restart at 0, so a response from before the reset can be merged into the first allocation of its entry after the reset.

These faults appear at the ports at most as the counts and error bits under
`Error drops`_, and often on a later message than the faulty one.

Latency
=======

With no contention (entries, slots, queues and credits free, no other probe
on the tile or link):

================================================================  ======  =========
Path                                                              Design  Required
================================================================  ======  =========
probe taken at ``home_probe`` to ``quad_probe_valid``             5       6 or less
last partial response at ``quad_resp`` to ``home_cresp_valid``    5       6 or less
================================================================  ======  =========

The return of a line has no latency bound, since it waits for both beats and
for the lines ahead of it.

AXI4-Lite registers
===================

The slave runs on ``axi_clk`` and holds one write and one read at a time. It
takes the address and the data of a write in either order or together, and
raises ``s_axi_bvalid`` at the first edge after it holds both. It raises
``s_axi_rvalid`` at the edge at which it takes a read address. A response is
held until its ready, and no new request of the same kind is taken before
then.
Reads and writes run independently. Every response is OKAY. Address bits
``[1:0]`` are ignored. A read of an unmapped address returns 0, and a write to
one, or to a read-only register, is ignored. Write strobes apply to
``BIST_CTRL`` and ``ERR_STATUS`` (byte 0 must be enabled) and are ignored by the
counters.

Register map
------------

=======  =================  ==========  ===========================================
Address  Name               Access      Contents
=======  =================  ==========  ===========================================
0x000    ``ID``             RO          0x534D_4301
0x004    ``CONFIG``         RO          [5:0] ``MERGE_ENTRIES``, [13:8] ``LINK_BEATS``,
                                        [19:16] ``PROBE_CREDITS``
0x008    ``STATUS``         RO          [0] every tile idle, [1] BIST draining,
                                        [2] BIST testing the banks
0x010    ``BIST_CTRL``      WO          write 1 to bit 0 to start a run, reads 0
0x014    ``BIST_STATUS``    RO          [7:0] fail per bank, [15:8] done per bank,
                                        [16] done, [17] running
0x020    ``ERR_STATUS``     RW1C        sticky error bits, see below
0x040    ``CNT_PROBES``     RO, W clr   probes taken, all slices
0x044    ``CNT_CRESP``      RO, W clr   combined responses sent, all slices
0x048    ``CNT_RESP_DROP``  RO, W clr   partial responses dropped
0x04C    ``CNT_BEAT_DROP``  RO, W clr   beats dropped
0x050    ``CNT_LINES``      RO, W clr   lines returned (beat 1 taken)
=======  =================  ==========  ===========================================

Unlisted bits read 0. ``CONFIG`` reads 0x0008_0500 plus ``MERGE_ENTRIES``,
which is 0x0008_0538.
``STATUS[0]`` is 1 when every tile reports itself idle (no probe in its
waiting places or input register, no entry or slot in use, empty queues). It
lags the ports as the counters do and is exact under the same condition (see
`Timing of register accesses`_).

``ERR_STATUS``:

===  ===================================================================
Bit  Set when
===  ===================================================================
0    a partial response is dropped
1    a beat is dropped
2    a combined response is sent with ``err_quadrant``
3    a combined response is sent with ``err_data_no_slot``
4    a combined response is sent with ``err_data_repeat``
===  ===================================================================

Writing 1 to a bit clears it. A clear and a new event in the same core cycle
leave the bit set.

Each counter is 32 bits wide, adds every event (several in one cycle add
together) and wraps at 2\ :sup:`32`. Any write to a counter's address clears
it, whatever the data and strobes. A clear and events in the same core cycle
leave the counter equal to the events of that cycle, because the clear is
applied first.

Timing of register accesses
---------------------------

The counters, error bits, ``STATUS`` and the BIST results live in the core
domain and are read over the related-clock path. A read taken at an
``axi_clk`` edge *A* returns every register as it stood just before *A*. While
the core domain is in reset the slave takes no read or write (see `Resets`_).

A write acts in the core domain in the core cycle that begins at the edge *B*
at which ``s_axi_bvalid`` rises. A BIST start reaches the BIST controller at
the end of that cycle (core edge *B* + 1). A counter clear applies to the
events that reach the counter in that cycle, and the cleared counter and
error bits are seen from core edge *B* + 2. So a read taken at or before the
first ``axi_clk`` edge after *B* returns a counter or ``ERR_STATUS`` from
before the write, and a later read sees it. In particular a read and a write
of one register taken at the same edge return the value from before the
write, and a read taken after the write response has been taken sees the
write.

The counters lag the ports by a few core cycles. Their values are exact once no
transfer and no credit pulse has occurred at any ``home_`` or ``quad_`` port
for 16 core cycles and no BIST run is under way. The clear-and-event rule
applies to the events as they reach the counters.

Memory BIST
===========

A run tests all eight banks in parallel with March C- (ten operations per
word, 640 cycles). It is started in one of two ways:

* by the TAP: an Update-DR of ``BIST_CTRL`` with 1. The TAP raises a start
  signal for one ``tap_tck`` period from the falling edge in Update-DR. It is
  synchronized into the core domain by two flops, and its rising edge reaches
  the BIST controller within four core cycles. A start signal that is already
  high when a core reset ends starts nothing.
* by AXI4-Lite: a write of 1 to ``BIST_CTRL`` bit 0 with ``wstrb[0]`` set. It
  reaches the controller at core edge *B* + 1 (see `Timing of register
  accesses`_).

The core edge at which a start reaches the BIST controller is called the start
edge below. Starts from both sources with the same start edge start one run. A
start while a run is under way (draining or testing), or while the core domain
is in reset, is ignored.

A run goes through these steps:

1. Drain. The tiles stop taking probes, and no probe is taken on any slice at
   a core edge later than the third after the start edge. Probes taken up to then
   are completed normally, with their lines, and the home must keep taking
   combined responses and lines. The data path, its credits included, works
   as usual. The drain ends when every tile has been idle for four cycles in
   a row and the data path holds no reserved slot, no beat and no line in
   progress. It does not end while the home holds back a line or a quadrant
   owes a response or a beat.
2. Test. The banks run March C-. The data path leaves them alone, beats that
   arrive wait in the link buffers and no beat credit is returned.
3. End. The results are updated at the edge that ends the test, and
   ``done`` rises one cycle later. ``home_probe_ready`` rises with ``done``. It
   is first sampled high again at the 649th to 652nd core edge after the last
   transfer of the drain at the ``home_`` and ``quad_`` ports, or at the 650th
   after the start edge when the drain has no transfer. Beats held in the link
   buffers are processed as usual and their credits returned. Since no slot
   was reserved during the test they are dropped, unless a new probe has
   reserved their slot by the time they are checked. They are stray beats (see
   `Requirements on the partners`_).

The fail and per-bank done bits keep the last run's values while a new run is
under way, and change only at its end.

=======================  ==================================================
Result                   Behaviour
=======================  ==================================================
fail per bank            1 when some read of the bank returned a wrong word
done per bank            1 when the bank has finished a run
``done``                 falls when a run starts, rises at its end
running                  1 from the start edge until ``done`` rises
``STATUS[1]`` draining   1 during the drain (step 1)
``STATUS[2]`` testing    1 while March C- runs (step 2)
=======================  ==================================================

All results are 0 after a core reset. Bank contents are lost by a run. A core
reset during a run ends it, and a reset of the AXI or TAP domain alone does
not.

TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary
register. Capture-IR loads 0001. Test-Logic-Reset, entered by ``tap_trst_n`` or
by TMS, selects ``IDCODE``. Data registers shift from ``tap_tdi`` to ``tap_tdo``
least significant bit first. ``tap_tdo`` changes on the falling edge of
``tap_tck`` and is 0 outside Shift-IR and Shift-DR.

=====  ===============  ======  ===============================================
IR     Instruction      Length  Data register
=====  ===============  ======  ===============================================
0001   ``IDCODE``       32      captures 0x1534_3001
1000   ``BIST_CTRL``    1       captures 0, Update-DR with 1 starts a run
1001   ``BIST_STATUS``  17      captures the BIST results, no update
1111   ``BYPASS``       1       captures 0
other  ``BYPASS``       1       captures 0
=====  ===============  ======  ===============================================

``IDCODE`` value:

=======  ==============  ========
Bits     Field           Value
=======  ==============  ========
[0]      fixed           1
[11:1]   manufacturer    0, set at chip integration
[27:12]  part number     0x5343
[31:28]  version         1
=======  ==============  ========

``BIST_STATUS`` data register:

=======  ===================================================================
Bits     Contents
=======  ===================================================================
[0]      ``done``, through a two-flop synchronizer on ``tap_tck``
[8:1]    fail per bank
[16:9]   done per bank
=======  ===================================================================

Bits [16:1] come from a ``tap_tck`` register that follows the results while
the synchronized ``done`` is 0 and holds them while it is 1. They read 0 when
the captured ``done`` is 0. The results change only at the end of a run, and a
core reset clears them, so bits [16:1] are consistent whenever the captured
``done`` is 1, even when the synchronized ``done`` is stale because a new run
has just started or a core reset has just acted. Such a capture reads the last
run's results.

Resets
======

Core and AXI domains
--------------------

``core_rst_n`` and ``axi_rst_n`` each pass through a two-flop synchronizer on
their own clock, for both assertion and release. The core reset's synchronizer
has a second chain for the AXI4-Lite slave's hold, whose first stage is on
``core_clk`` and whose last is on ``axi_clk``. The core domain registers the
synchronized reset once more, inside each tile and in the top's core logic,
because the synchronizer's output cannot reach the far tiles and their output
gates within one cycle. Let *E1*, *E2* and *E3* be the first three rising edges
of the domain's clock after the port falls, and *R1*, *R2* and *R3* those after
it rises. The reset acts at *Ed* and is released at *Rd*, which are *E3* and
*R3* in the core domain and *E2* and *R2* in the AXI domain. When the port
meets the setup time of the synchronizer's first stages, the following holds.
Otherwise every step moves one edge later.

* From *Ed* every ready, valid and credit output of the domain is low, so no
  transfer completes at any edge after *Ed*. The domain's state is cleared at
  the edge after *Ed*.
* Transfers that complete at *Ed* or earlier are taken and then lost with the
  rest of the state.
* The domain's outputs may rise from *Rd*, and the first transfer can complete
  at the edge after *Rd*.
* A reset pulse must span at least *d* rising edges of its clock, three for
  ``core_rst_n`` and two for ``axi_rst_n``. A shorter pulse clears the domain
  but ends before *Ed*, so a partner that leaves its own reset with the port
  can still take the engine's last transfers at *Ed*.

In the scan modes (``scan_mode`` = 1) both synchronized resets are held
inactive, so ``core_rst_n`` and ``axi_rst_n`` have no effect. The AXI slave's
hold stays released too.

Ready, valid and credit outputs held low in reset:

=============  ====================================================================
Domain         Outputs
=============  ====================================================================
core           ``home_probe_ready``, ``home_cresp_valid``, ``home_ret_valid``,
               ``quad_probe_valid``, ``quad_data_credit``
AXI            ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
               ``s_axi_arready``, ``s_axi_rvalid``
=============  ====================================================================

``home_ret_valid``, ``quad_data_credit`` and ``quad_probe_valid`` are driven
straight from flops that take the synchronizer's output, one edge ahead of the
local stage, rather than through a gate with the local stage. They still go
low at *Ed* with the other outputs.

What each reset clears, when it is asserted alone:

================  ================================================================
Reset             Effect
================  ================================================================
``core_rst_n``    tiles (entries, slots, queues), link arbiters, probe credits
                  (back to eight), the data path (link buffers, slot state,
                  returns), BIST state and results, counters and error bits.
                  Lost probes get no combined response and lost lines are not
                  returned. The AXI slave keeps running but takes no read or
                  write from the first ``axi_clk`` edge after *Ed* until the
                  core domain has left the reset, when it takes them at the
                  first or second ``axi_clk`` edge after *Rd* and answers them
                  normally. A write taken at *Ed* or earlier whose action
                  reaches the core during the reset is lost.
``axi_rst_n``     the AXI4-Lite slave only. A transaction in progress gets no
                  response. A write whose address and data were both taken at
                  *E1* or earlier still acts in the core domain (a BIST start
                  starts a run), and any other is lost. Core traffic, BIST,
                  counters and the TAP carry on.
``tap_trst_n``    the TAP only (Test-Logic-Reset, IR = ``IDCODE``, start signal
                  low). A run in progress continues.
================  ================================================================

``core_rst_n`` is shared with the home slices and the quadrant link partners,
which are in reset together with the engine and drive no valid or credit
while it is low. After a core reset both ends of every link start from their
initial credit counts.

First access after a reset
--------------------------

A probe offered from the cycle after *Rd* is taken at the first or second
edge after *Rd*, since nothing else can hold ``home_probe_ready`` low at that
time. It is handled like any other probe. The entry that it takes may be one
that was in use before the reset. The generation bits start again at 0, and
the first allocation of each entry after a core reset carries generation 1. A
response from before the reset that carries generation 1 cannot be told
from a new one, and only the partners' shared reset keeps such responses out
(see `Requirements on the partners`_).

After ``axi_rst_n`` the slave takes a read or write offered from the cycle
after *Rd* at the first or second edge after *Rd*, and answers it normally.

``tap_trst_n`` is applied and released asynchronously to the TAP's flops, with
recovery and removal timed against ``tap_tck``. The TAP follows TMS from the
first rising edge of ``tap_tck`` after release, so a tester that drives TMS 0,
1, 0, 0 from that edge reaches Shift-DR with ``IDCODE`` selected.

Concurrent requests
===================

The table gives the outcome wherever two requests meet on one entry, slot,
bank, register or control.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - four partial responses on one entry in one cycle
     - All four are checked and merged in that cycle, since each quadrant writes its own column. If they complete the entry, it sends one combined response.
   * - responses on several entries in one cycle
     - Each is checked and merged on its own entry.
   * - several entries complete in one cycle
     - One is picked per cycle, round robin. Their order is free.
   * - a response in the cycle in which its entry is picked
     - The response is checked against the entry as it stands (in use), so it is dropped as not probed or already answered.
   * - pick and reallocation of one entry
     - An entry freed at an edge is not allocated at that edge. It can be allocated at any later edge, with its generation bit inverted. Which free entry a probe gets is free.
   * - a response whose merge meets the allocation of its entry
     - The response is checked against the entry before the allocation (free), so it is dropped.
   * - slot freed and reserved again
     - A slot freed at an edge (line returned or released) is not reserved at that edge. It can be reserved at any later edge. Which free slot a probe gets is free.
   * - beat meeting the release of its slot
     - The slot ends free and the beat is lost without being counted.
   * - beat meeting the reservation of its slot
     - The beat is checked against the slot before the reservation (not reserved), so it is dropped.
   * - two links writing one bank
     - One write per cycle. Which beat goes first is free, and the other waits in its link buffer. A link whose beat waits takes, in the same cycle, another held beat whose bank is free, if it holds one.
   * - two beats with one slot and beat index
     - The first written is kept and the other is dropped as already written. Which one is first is free.
   * - write and read on one bank
     - One access per cycle. Writes go first, and a line ready to be read is read in the cycles in which no beat is written to the bank. The slice's reserved slots bound the beats that can hold a read back. A read and a write never meet on one word, because a line is read only after both its beats are written.
   * - probe credit added at the edge of a send
     - The count is unchanged.
   * - probe taken at the edge at which the BIST hold starts
     - The probe is kept and completed before the banks are tested.
   * - BIST started from TAP and AXI together
     - One run.
   * - BIST start during a run or drain
     - Ignored. The current run's results stand.
   * - BIST start during traffic
     - The drain completes every probe already taken, then the run starts.
   * - AXI write and read of one register taken at the same edge
     - The read returns the value before the write.
   * - counter clear with events in one core cycle
     - The counter holds that cycle's events.
   * - ``ERR_STATUS`` clear with an event in one core cycle
     - The bit stays set.
   * - reset of one domain during a transfer
     - See `Resets`_.

Tile interface
==============

``smc_tile`` is seen at the top's ports through thin logic, and most of its
ports mirror those of one slice. All ports are on ``core_clk``.

Ports of smc_tile
-----------------

=====================  ===  =====  ==================================================
Port                   Dir  Width  Description
=====================  ===  =====  ==================================================
``core_clk``           in   1
``rst_n``              in   1      synchronized core reset from the top, synchronous
``probe_valid``        in   1      probe from the home slice
``probe_ready``        out  1      registered
``probe_data``         in   128
``cresp_valid``        out  1      combined response, no backpressure
``cresp_data``         out  96
``qprobe_valid``       out  4      one per quadrant, from a flop
``qprobe_ready``       in   4      grant of the top's pre-arbiter, within the cycle
``qprobe_data``        out  320    80 bits per quadrant
``presp_valid``        in   4      partial response, registered in the top
``presp_data``         in   192    48 bits per quadrant
``slot_rsv_valid``     out  1      a slot was reserved
``slot_rsv_index``     out  5
``slot_rel_valid``     out  1      a slot is released (combined response without data)
``slot_rel_index``     out  5
``slot_ret_valid``     out  1      head of the return-order queue
``slot_ret_index``     out  5
``slot_ret_ready``     in   1      from a flop in the top, which takes the head into
                                   its return queue
``slot_free_valid``    in   1      the top has returned the line of a slot
``slot_free_index``    in   5
``probe_hold``         in   1      BIST drain, stop taking probes
``tile_idle``          out  1      registered
``evt_probe``          out  1      a probe was taken
``evt_cresp``          out  1      a combined response was sent
``evt_resp_drop``      out  4      a partial response on quadrant *q* was dropped
``scan_en``            in   1
``scan_in``            in   8      chains 0-7
``scan_out``           out  8      0 in RTL, connected when the chains are stitched
=====================  ===  =====  ==================================================

Tile behaviour
--------------

The probe, combined response and partial response ports behave as the
matching top ports. A quadrant probe is transferred at an edge at which
``qprobe_valid[q]`` and ``qprobe_ready[q]`` are both high. The tile holds
valid and data until then. The tile drives 0 in the ``tile`` field of
``qprobe_data``, and the top's link arbiter inserts the tile's index. The tile
ignores the ``tile`` field of ``presp_data``. In the design a partial response
sampled at edge *f* is checked and merged at edge *f* + 1.

Slot commands:

* ``slot_rsv_valid`` is high for one cycle per reserved slot, no later than the
  cycle in which the first quadrant probe that carries the slot is valid. The
  top registers ``slot_rsv_valid`` and ``slot_rsv_index``, and the slot is
  reserved in the top from the edge after the one that ends that cycle.
* ``slot_rel_valid`` is high in the cycle in which ``cresp_valid`` carries a
  combined response with ``data`` = 0 for an entry that holds a slot. The tile
  frees the slot at the edge that ends that cycle. The top registers the
  command at that edge and clears the slot's state (written beats included)
  at the next edge.
* A combined response with ``data`` = 1 puts its slot into the return-order
  queue no later than the edge that ends the cycle in which ``cresp_valid``
  carries it. ``slot_ret_valid`` and
  ``slot_ret_index`` show the head of the queue. The head is removed at an edge
  at which ``slot_ret_valid`` and ``slot_ret_ready`` are both high.
  ``slot_ret_ready`` comes from a flop in the top and never depends on
  ``slot_ret_valid`` in the same cycle.
* A pulse on ``slot_free_valid`` frees ``slot_free_index`` at that edge.

No probe is taken at any edge after the first edge at which the tile samples
``probe_hold`` high, until it samples it low again. ``tile_idle`` is high in the
cycle after an edge at which the tile holds no probe in its waiting places or
input register, no entry or slot in use, and nothing in its fan-out or
return-order queues. Each ``evt_`` output is high for one cycle per event, at
most two cycles after the event.

The tile registers ``rst_n`` once before use. From the first rising edge at
which ``rst_n`` is sampled low until the first at which it is sampled high
again, ``probe_ready``, ``cresp_valid``, ``qprobe_valid``, ``slot_rsv_valid``,
``slot_rel_valid`` and ``slot_ret_valid`` are low, so no transfer completes at
the edge after that. The tile's state is cleared at the second edge at which
``rst_n`` is sampled low.

Tile latency, with no contention:

=========================================================  ======  ========
Path                                                       Design  Required
=========================================================  ======  ========
probe taken at ``probe_valid`` to ``qprobe_valid``         3       4 or less
last ``presp_valid`` to ``cresp_valid``                    4       5 or less
=========================================================  ======  ========

The top adds two cycles to the first path (pre-arbiter and link output
register) and one to the second (the response router's register).
