=========================
Mayon-SMC specification
=========================

Mayon-SMC is the snoop multicast and response-combine engine of the home
cluster of a 64-core server processor. Each of the eight home slices sends it
snoop probes that carry a 64-bit sharer vector. The engine sends one probe to
every core quadrant that holds a sharer, merges the quadrants' partial
responses into one combined response and, when a quadrant returns a dirty
line, hands the line back to the slice that asked. Partial responses cannot
be stalled, because the mesh merges them on a reverse spanning tree that
must never back up. The resources that a response needs (a merge entry, and a
data slot for an opcode that can return dirty data) are therefore reserved
before the probe leaves.

The engine is built in the ASAP7 PDK for 1.05 GHz at the SS corner (0.63 V,
100 C). It consists of eight identical hardened tiles (``smc_tile``), one per
home slice, and a top level (``smc_top``) that holds the quadrant links, the
data path with eight 64 x 256 single-port SRAM banks, the memory BIST, a JTAG
TAP and an AXI4-Lite register slave. Ports, formats, registers and the outcome
of every collision are defined in *Mayon-SMC interface*, which this document
does not repeat.

Transaction flow
================

1. Home slice *s* presents a 128-bit probe to tile *s*. The tile takes it into
   a two-place skid buffer and, in order, allocates a merge entry and, for an
   opcode that reserves one, a data slot.
2. The tile writes the entry's common fields (transaction ID, opcode,
   requester, the mask of expected quadrants, the slot) and queues one 80-bit
   quadrant probe for each quadrant whose 16-bit sub-vector is not zero. The
   probe carries the entry index, the entry's generation bit and the slot.
3. The link arbiter of quadrant *q* picks among the eight tiles round robin
   and sends the probe on link *q* when it holds a probe credit.
4. Each probed quadrant returns one 48-bit partial response tagged with tile,
   entry and generation. The response router registers it and delivers it to
   the tile, which writes it into the entry's column for that quadrant. Up to
   four responses are written per cycle, on one entry or on several.
5. An entry is complete when it is in use and every expected quadrant has
   answered. One complete entry per cycle is picked round robin. Its in-use
   bit is cleared at the edge that registers the pick, and its 96-bit combined
   response goes to home slice *s*.
6. A quadrant with dirty data also sends two 256-bit beats on its data link,
   tagged with tile, slot and beat index, at any time before or after its
   response. The top writes them into bank *s* and records per slot that it is
   reserved and which beats are written. A combined response with data puts
   its slot at the tail of the tile's return-order queue, and one without data
   releases the slot at once. The top returns each line at the head of that
   queue on slice *s*'s data return once both its beats are written, and then
   frees the slot.

Faults of the partners (a response for a free entry, of the wrong
generation, from a quadrant that was not probed or that already answered, a
beat for a slot that is not reserved or already written) are dropped and
counted. Nothing is written for them.

Units
=====

Tile
----

==================  =============================================================
Unit                Function
==================  =============================================================
probe input         two-place skid buffer with a registered ready, followed by
                    the input register that holds the probe being allocated
allocator           free vectors of the ``MERGE_ENTRIES`` entries and 32 slots,
                    with the next free index of each computed a cycle ahead
merge array         the entries in flops. Common fields are written at
                    allocation. Each quadrant owns one column per entry
                    (retained sub-vector, data and error bits, received bit)
                    written only from that quadrant's response port, so the
                    four writes of a cycle never meet on one flop. Every entry
                    and every column is behind its own clock gate
completion          each entry compares its received bits, with this cycle's
                    writes folded in, against its expected mask. The result is
                    registered, one complete entry is picked round robin, and
                    the picked entry is read into the combined response
                    register
fan-out queues      one per quadrant, four deep, with a registered output
return-order queue  32 slots whose combined responses had data, in the order
                    of those responses, offered to the top with a ready
                    handshake
==================  =============================================================

Top
---

==================  =============================================================
Unit                Function
==================  =============================================================
link arbiters       per link, two round-robin pre-arbiters (tiles 0-3 and 4-7),
                    a final 2:1 round robin into the output register, and the
                    probe credit counter
response router     registers each link's partial response and delivers it to
                    the tile named in its tag
data path           per link a buffer of five beats from which any beat whose
                    bank is free may be written, a pick stage, per-slice slot
                    state (reserved, beat 0 written, beat 1 written), a bank
                    scheduler that gives reads at least every other cycle while
                    a line waits, and per slice the read sequencer and the data
                    return register
banks               eight ``fakeram7_64x256`` macros, each behind ``smc_bank``,
                    which also holds the BIST collar and the bank's comparator.
                    Slot *k* uses words 2k and 2k+1
memory BIST         drain sequencer and March C- engine for all eight banks in
                    parallel
TAP                 IEEE 1149.1 controller, 4-bit IR, ``IDCODE``, ``BYPASS``,
                    ``BIST_CTRL`` and ``BIST_STATUS``
AXI4-Lite slave     register file on ``axi_clk``
counters            event counters and sticky error bits on ``core_clk``, so
                    that no one-cycle core event can fall between two
                    ``axi_clk`` edges
clock and reset     a reset synchronizer per domain, and wrappers for the
                    two-flop synchronizer and the clock gate
==================  =============================================================

Every SRAM, clock gate and synchronizer is instantiated through its wrapper
(``smc_bank``, ``smc_clock_gate``, ``smc_sync``, ``smc_reset_sync``).

Pipeline and latency
====================

The probe path has five register stages and the combine path five. A latency
is the number of ``core_clk`` edges from the edge that takes the input to the
first edge that samples the output's valid high.

=====  ===============================================  ===============================================
Edge   Probe path (from the probe taken at home_probe)  Combine path (from the last partial response)
=====  ===============================================  ===============================================
0      input register (skid buffer)                     response router register
1      allocation, quadrant probes queued               tile response register
2      fan-out queue output register                    merge write and completion compare
3      pre-arbiter register                             pick (in-use bit cleared)
4      link output register                             read into the combined response register
5      ``quad_probe_valid`` sampled                     ``home_cresp_valid`` sampled
=====  ===============================================  ===============================================

Both paths are at 5 cycles by design against the specification's 6. The spare
cycle is kept for a stage that timing closure may need. The measured figures
come from the bench's latency run.

The completion compare folds in the responses written in the same cycle,
which is the pipeline's only bypass. An entry freed at an edge is not
allocated at that edge, and the same holds for a slot, so neither free vector
needs a bypass.

The merge update takes one cycle because responses cannot stall. The critical
paths are the completion compare, the round-robin pick over ``MERGE_ENTRIES``
requests and the one-hot read of the picked entry, together with the write
enables decoded from four response tags. These are split across the stages
above so that none of them shares a cycle with another.

Sizing
======

Merge entries
-------------

The round trip of the mesh is 96 cycles, counted from a probe leaving on
``quad_probe`` to its partial response arriving on ``quad_resp``. An entry is
also held for the engine's own cycles on both sides of that trip, L in total
(about 4 from allocation to the link and about 4 from the response to the
pick, plus any wait for a link). With N entries per tile the eight tiles keep
8N / (96 + L) probes in flight per cycle. One probe per link per cycle on all
four links therefore needs

.. math::

   N \ge \frac{4 (96 + L)}{8} = \frac{48 (96 + L)}{96}

which gives N = 53 at L = 10. At that L, 48 entries carry only
8 x 48 / 106 = 3.62 probes per cycle (90.6% per link).

``MERGE_ENTRIES`` is accepted from 24 to 56, and the entry field is 6 bits
wide at every size. It is set to the smallest value in that range at which the
bench's throughput run (clean single-quadrant probes on all four links,
random quadrants) reaches at least 98% of min(1, N/48) probes per link per
cycle. The value is set by the throughput run, and is planned between 48 and
56. Until then the RTL default is 56. With random quadrants the probes that
wait in the fan-out queues also hold entries, so L grows with the queueing,
and at every accepted size the run may fall short. The run records give the
measured ``link_probe_pct`` for each size tried.

Data slots
----------

Each bank holds 64 words of 256 bits, which is 32 lines, so a tile has 32
slots. At the peak workload (single-quadrant probes on all four links every
cycle, half of them dirty) each tile reserves 0.25 slots per cycle. A slot is
held for the round trip, the engine's own cycles and the return of the line
(about 6 cycles more), which needs 0.25 x (96 + 10 + 6) = 28 slots on
average. 32 slots leave four for uneven load.

Probe credits
-------------

A credit that the engine samples at edge *e* is used by a probe that the
quadrant samples at *e* + 2 at the earliest. If the quadrant returns a credit
*d* cycles after it takes the probe, one probe per cycle needs d + 2 credits.
``PROBE_CREDITS`` = 8 sustains the full rate for any d up to 6.

Link buffers and beat credits
-----------------------------

A beat sampled at edge *e* is picked at *e* + 1 at the earliest, its credit is
sampled by the quadrant at *e* + 2, and the quadrant's next beat against it
arrives at *e* + 3. Three places therefore carry one beat per cycle when every
bank is free. The other two places absorb bank conflicts. Because any held
beat whose bank is free may be written, a busy bank holds up only the beats
that need it. A queue model of five places per link with this out-of-order
drain carried 0.975 beats per link per cycle at the peak, against 0.75 to 0.78
for in-order buffers. ``LINK_BEATS`` = 5 is also what the flop budget below
allows.

Top flop budget
---------------

The top's flops are scanned in 8 chains of at most 1,400 flops, so all of
them together must stay under 11,200. The estimate below is replaced by the
count per module at each synthesis.

=========================================================  ===========
Group                                                      Flops
=========================================================  ===========
link buffers, 4 links x 5 beats x (256 + 9)                5,300
data return registers, 8 slices x (256 + control)          2,100
pre-arbiter stages, 4 links x 2 x 75                       600
link output registers and credit counters, 4 x 80          320
response router, 4 x 49                                    196
slot state, 8 slices x 32 slots x 3                        768
counters, error bits and their event sums                  200
AXI slave, BIST, read sequencers, synchronizers            about 300
total                                                      about 9,800
=========================================================  ===========

The margin of about 1,400 flops is one chain's worth. Six places per link
would add 1,060 flops and leave almost none, and the return-order queues
(1,280 flops) are held in the tiles for the same reason.

Tile flops, area and chains
---------------------------

At N = 56 a tile holds about 8,300 flops. The entries take 110 each (38 in
the common fields, 72 in the four columns), the fan-out queues 1,150, the
probe input 380, and the response register, allocator, completion and
return-order queue about 650. Its 8 chains are then about 1,040 flops long,
within the 1,400 limit.

The cell estimate is 37,000 cells per tile. At an average of about
0.16 um\ :sup:`2` per cell (a ``DFFHQNx1`` is 0.29 um\ :sup:`2`, a ``NAND2xp5``
0.06 um\ :sup:`2`) this is about 5,900 um\ :sup:`2` of cells, or 8,700 um\ :sup:`2`
at 68% utilization. The planned tile is 80 x 110 um (8,800 um\ :sup:`2`),
taller than wide so that the eight tiles fit along the notch edge. The top's
32,000 cells come to about 5,100 um\ :sup:`2`. Both are planned values until
the first placement.

Pins per edge
-------------

===================  ==========================================  ======  =========================
Edge                 Interfaces                                  Pins    Layers
===================  ==========================================  ======  =========================
horizontal notch     probe in and combined response out, per     1,816   M5, M7
                     slice 227
vertical notch       data return, per slice 258                  2,064   M4, M6
bottom               quadrant links 0 and 1, per link 398        796     M5, M7
left                 links 2 and 3 (796), AXI4-Lite (112),       1,063   M4, M6
                     TAP (5), scan (146), clocks and resets (4)
===================  ==========================================  ======  =========================

On M4 and M6, with one pin on every other track, an edge takes about 18 pins
per um (pitches 48 and 64 nm). The 2,064 data return pins then need about
115 um of the vertical notch edge, and the other edges need less than their
length.

Floorplan outline and channels
------------------------------

The outline is an L with the notch at the top right. The tile row is
8 x 80 um plus 7 channels of 10 um, 710 um long, along the horizontal notch
edge. Above the tiles a strip of about 10 um holds the port buffers, and below
them a strip of about 40 um carries the quadrant probes and responses between
the tiles and the arbiters, which makes the lower arm about 160 um tall. The
left arm holds the banks in two columns of four, each bank 33.25 x 46.8 um
and spaced one bump pitch (50 um) from the next, so a column is
4 x 46.8 + 3 x 50 = 337 um tall. With margins this sets the height at about
400 um, and the two columns with the link buffers set the arm's width at
about 190 um. The planned outline is therefore an L of about 900 x 400 um
with a notch of about 710 x 240 um, until the first placement.

The tiles' signal pins face the notch edge (probe and combined response) and
the strip below the row (quadrant probes, responses, slot commands), so the
channels between tiles carry only the clock, reset, scan and hold nets. They
are planned at 10 um, the specification's maximum, which leaves room for the
tiles' halos and the top's clock buffers.

IR-drop share
-------------

The specification limits the static IR drop to 3% per rail at 1.25 times the
peak workload. Since the drop scales with the current, that is 2.4% at the
peak workload. The drops of the top's grid and of a tile's grid add, so the
2.4% is split as 2.0% for the top and 0.4% for the tile (2.5 mV at 0.63 V).
The tile's share is small because its grid spans only 80 x 110 um under the
top's straps.

The peak workload is run by the bench's workload run, which prints the share
of the peak probe and beat rates that it reached. A figure below one scales
the IR result up by its inverse before it is held to the limit. A bank at
2.5 mW over 33.25 x 46.8 um is 1.6 W/mm\ :sup:`2`, the densest load, so the
banks are spread apart. The bank's Liberty gives about 2.9 mW when it is
clocked every cycle, which already covers the 2.5 mW at full rate, so no
macro power is added on top of it.

Clocks and modes
================

=============  ============  =====================================  ===========================
Clock          Port          Period                                 Contents
=============  ============  =====================================  ===========================
``core_clk``   ``core_clk``  952 ps (1.05 GHz)                      tiles, arbiters, data path,
                                                                    banks, BIST, counters
``axi_clk``    ``axi_clk``   1,904 ps, rising edges on every other  AXI4-Lite slave
                             ``core_clk`` rising edge
``tck``        ``tap_tck``   40 ns, asynchronous                    TAP
=============  ============  =====================================  ===========================

``axi_clk`` comes from the same source as ``core_clk`` and enters as its own
port. The two are related, timed together, and their trees are balanced. Core
registers read by the AXI slave and its write strobes into the core are
single-cycle related-clock paths. ``tck`` is crossed only through two-flop
synchronizers: the TAP's BIST start into ``core_clk``, and BIST
``done`` into ``tck``, which qualifies the result bits captured with it.

===========  ===========  =============  ===========================================  =================================
Mode         ``scan_en``  ``scan_mode``  Clocks                                       Notes
===========  ===========  =============  ===========================================  =================================
``func``     0            0              952 ps, 1,904 ps, 40 ns                      BIST idle
``shift``    1            1              ``core_clk`` and ``axi_clk`` 10 ns, 40 ns    chains shift at 100 MHz
``capture``  0            1              952 ps, 1,904 ps, 40 ns                      at-speed launch-off-capture
``bist``     0            0              952 ps, 1,904 ps, 40 ns                      BIST owns the banks, traffic held
===========  ===========  =============  ===========================================  =================================

The tile has ``func``, ``shift`` and ``capture`` only. In ``bist`` the bank
collars' select is held by case analysis, so the bank inputs are timed from
the BIST engine.

Resets
======

``core_rst_n`` and ``axi_rst_n`` are asynchronous at the ports. Each passes
through a two-flop synchronizer of plain flops on its own clock, for both
assertion and release, and the raw port reaches nothing else. The
synchronized reset is the only reset that the domain's flops see, as a
synchronous reset, because the kit's scan flops have no reset pin. It also
forces every ready, valid and credit output of the domain low. In the core
domain the synchronized reset is registered once more inside each tile and in
the top's core logic, so that the output gating starts from a nearby flop. A
reset therefore takes effect at the third rising edge after the port falls in
the core domain and at the second in the AXI domain, is released after as many
edges once the port rises, and no handshake completes while the domain is in
reset. Synchronizing the assertion as well keeps a reset that
falls near a clock edge from disturbing flops that feed a live related domain.
In the scan modes both synchronized resets are held inactive, so the chains
control every flop.

``tap_trst_n`` resets the TAP's flops directly and asynchronously, for both
edges, with recovery and removal timed against ``tck``. The TAP then follows
TMS from the first ``tck`` edge after release. TAP flops are not scanned.

``core_rst_n`` is shared with the quadrant link partners and the home slices,
which are in reset together with the engine, so no message or credit from
before a core reset survives it. The generation bit and the error drops
catch anything that still arrives. What each reset alone does is given in
*Mayon-SMC interface*, section Resets.

Test
====

Scan chains
-----------

Every tile flop is on one of the tile's 8 chains, balanced within 2%. The
top's own flops form 8 more chains with the same limits. At the top the
chains are carried on ``scan_in[71:0]`` and ``scan_out[71:0]``, with tile *t*
chain *c* at index 8t + c and the top's chains at 64 to 71. Chains are
stitched in placement order after global placement.

The TAP flops, the reset synchronizers and the first stage of every
synchronizer are left off the chains, and no chain ends on a synchronizer's
first stage. Where a chain passes from one clock tree to another (``core_clk``
to ``axi_clk`` in the top) a ``DLLx1`` lockup latch is placed, so that
shift-mode hold at FF is met across the trees. Every clock gate takes
``scan_en`` on its test enable.

Memory BIST
-----------

A run starts from the TAP or from AXI4-Lite and goes through three steps. In
the drain every tile's probe ready is held low. The controller waits until
every tile has reported ``tile_idle`` for four cycles in a row and the data
path holds no reserved slot, no beat and no line in progress. ``tile_idle``
counts probes in the skid buffer and input register as busy, so a probe taken
in the same cycle as the start is completed before the banks are taken. The
four cycles cover the delay from the hold to the last probe that the tiles can
still take. During the test, March C- runs on all eight banks in parallel:

.. math::

   \Updownarrow(w0)\ \Uparrow(r0, w1)\ \Uparrow(r1, w0)\ \Downarrow(r0, w1)\ \Downarrow(r1, w0)\ \Updownarrow(r0)

That is ten operations per word, 640 cycles. The banks' collars select the
engine's address and data, and each bank's comparator sets its fail bit on a
wrong read. The data path leaves the banks alone and returns no beat credits.
At the end of the test the results are updated, probes are taken again, and
``done`` rises one cycle later.

The results that a reader sees stay those of the last run until the next run
ends. A TAP capture that sees a stale synchronized ``done`` of 1 just after a
new start therefore still reads a consistent pass/fail.

Floorplan and clocking
======================

The following is the plan for the first placement. Its figures are derived
under `Sizing`_ and are replaced by those of the flow.

The home cluster's directory array sits in the notch of the L. Standard cells
cannot be turned by 90 degrees, so every tile faces the same way. The eight
tiles stand in one row along the horizontal notch edge, home side up, and the
probe and combined-response pins of slice *s* lie on that edge above tile
*s*. The banks stand around the inner corner in the left
arm, one bump cell apart, and the data return pins of all eight slices lie on
the vertical notch edge beside them. Each bank's pin edge (M4) faces the
logic that drives it. Links 0 and 1 enter on the bottom edge below the corner
and links 2 and 3 on the left edge beside it, so beats travel from the link
buffers to the banks without crossing the tile row. The arbiters, response
router and link buffers fill the corner. AXI4-Lite, the TAP, the scan ports
and the BIST sit in the left arm above the links.

Tiles route M1 to M6, with their supply pins on M6. The top routes signals up
to M7, which is vertical and the only layer that crosses a tile. M8 and M9
carry power from a bump array at 50 um pitch over the whole block, VDD and
VSS alternating. In sign-off the top's supplies are the bumps' pad footprints
on the M9 straps. The M7 to M9 straps over the banks are sized from an IR run
on the floorplan.

Each bank's clock pin is placed about 60 ps ahead of the registers that drive
its inputs. The 264 inputs of each bank (2,112 in all) need 50 ps of hold at
every corner, which would take about five hold buffers per pin, over
700 um\ :sup:`2` and more than the 7% of the top's cell area that hold buffers
may use. The inputs have setup slack to spare, and the early clock meets the
hold with few buffers while the read path gains the same 60 ps. The offset is
made by the clock tree, not in the RTL.

Skew is held to 60 ps within a tile and 120 ps across the levels.

Decisions at the edges of the protocol
======================================

The requirements leave the following open. The engine behaves as below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Decision
     - Reason
   * - The tiles drive 0 in the ``tile`` field of a quadrant probe, and the link arbiter writes the tile's index into it.
     - The tiles are identical hardened blocks with no index input.
   * - The data path keeps writing beats, returning lines and returning beat credits during the BIST drain. Only the test step keeps it off the banks.
     - A reserved slot is freed only by returning its line, so a data path stopped during the drain could never let the drain end.
   * - Probes are taken again as soon as the test ends, while beats that arrived during the test may still wait in the link buffers.
     - No slot is reserved during the test, so only a quadrant that breaks the protocol sends such a beat. It is dropped unless a new probe has reserved its slot first.
   * - ``err_data_repeat`` is set whenever more than one merged response has its data bit set, whether or not the entry holds a slot.
     - One rule for both cases, and the home sees every repeated data bit.
   * - The retained sub-vector of each quadrant is passed to the combined response unchanged.
     - The engine has no better knowledge of the quadrant's sharers than the quadrant itself.
   * - There is no time-out. An entry whose quadrant never answers stays in use until a core reset, and a BIST drain waits for it.
     - A missing response is a mesh fault, and a silent time-out would hide it.
   * - Surplus probe credits from a quadrant are not checked.
     - Both ends restart their counts at every core reset, and the bench bounds the count by assertion.
   * - The engine does not check on which link a beat arrives.
     - The tag names tile and slot, which is all the data path needs.
   * - An Update-DR of the TAP's ``BIST_CTRL`` with 1 raises a start signal for one ``tck`` period, and Capture-DR reads 0.
     - Each update with 1 starts one run. A pulse of 40 ns crosses into ``core_clk`` safely through a two-flop synchronizer and an edge detector.
   * - The TAP's ``BIST_STATUS`` reads the per-bank bits as 0 until the synchronized ``done`` is 1.
     - The bits are captured without synchronization and are only stable while ``done`` is seen.
   * - ``tap_tdo`` is 0 outside Shift-IR and Shift-DR.
     - The block has no output enable for it.
   * - The AXI4-Lite slave takes a write's address and data in either order, acts once it holds both, answers every request with OKAY and reads unmapped addresses as 0. ``BIST_CTRL`` and ``ERR_STATUS`` honour the byte-0 strobe, and any write clears a counter.
     - A small slave that meets the protocol. The clears pass one register stage in the core domain, which keeps the counter adders within the clock.
   * - The home may withdraw a probe's valid before it is taken.
     - The skid buffer with a registered ready does not need valid to be held.

Protocol models
===============

Two Murphi models check the protocol at the smallest size at which requests
collide. ``make model`` runs both, outside CI.

The message model holds the probe, the quadrant probes, the partial
responses, the beats, the slot commands and both kinds of credit, with
duplicated, late and early messages. The response and data channels are
unordered. A message that the receiving state does not expect is an error.
The model checks that each probe gets exactly one combined response, that each
returned line holds the beats of its own slot, that returned lines follow the
order of their combined responses, that no credit count goes out of range, and
that the system cannot deadlock.

The merge pipeline model runs the tile's pipeline cycle by cycle with four
response ports, the registered completion, the round-robin pick, the freeing
of an entry and its reallocation, using only the bypasses stated under
`Pipeline and latency`_. It checks that no completion is picked twice, that
no response is merged into the wrong use of an entry, and that every entry is
freed exactly once.

What the models leave out to stay under five minutes, and what they find, is
added from the model runs. Each counterexample becomes a bench test.

Findings:

* none recorded yet
