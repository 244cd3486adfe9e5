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
   one of 24 waiting places. When the probe can be sent, it moves into the
   input register, which allocates a merge entry and, for an opcode that
   reserves one, a data slot.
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
   bit is cleared at the edge that registers the pick, and the same edge takes
   it out of the registered complete vector, whose compare still saw it in
   use. Its 96-bit combined response goes to home slice *s*.
6. A quadrant with dirty data also sends two 256-bit beats on its data link,
   tagged with tile, slot and beat index, at any time before or after its
   response. The top writes them into bank *s* and records per slot that it is
   reserved and which beats are written. A combined response with data puts
   its slot at the tail of the tile's return-order queue, and one without data
   releases the slot at once. The top returns each line at the head of that
   queue on slice *s*'s data return once both its beats are written, and then
   frees the slot.

Faults of the partners that the engine can recognize (a response for a free
entry, of the wrong generation, from a quadrant that was not probed or that
already answered, a beat for a slot that is not reserved or already written)
are dropped and counted, and nothing is written for them. This detection is
best effort. The engine relies on the quadrants, the mesh and the home slices
to keep the protocol, and *Mayon-SMC interface*, section Requirements on the
partners, states what they must guarantee and which outcomes are undefined
when they do not.

Units
=====

Tile
----

==================  =============================================================
Unit                Function
==================  =============================================================
probe input         24 places for probes waiting for an entry, with an age
                    matrix, a registered ready and the input register. Each
                    cycle the oldest probe whose quadrants have room, that
                    finds a slot when it needs one, and that no older probe on
                    a shared quadrant precedes, is read out into the input
                    register, which allocates it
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
fan-out queues      one per quadrant, one held probe and a registered output,
                    which a push into an empty queue reaches directly
return-order queue  32 slots whose combined responses had data, in the order
                    of those responses, offered to the top with a ready
                    handshake
==================  =============================================================

Top
---

==================  =============================================================
Unit                Function
==================  =============================================================
link arbiters       per link, two round-robin pre-arbiters (tiles 0-3 and 4-7)
                    of two places each, a final 2:1 round robin into the output
                    register, and the probe credit counter, which takes
                    returned credits through a register
response router     registers each link's partial response at the port and
                    decodes the tile named in its tag behind the register
data path           per link a buffer of five beats from which any beat whose
                    bank is free may be taken, then a pick, a check and a write
                    stage per bank. Per slice it holds the slot state
                    (reserved, beat 0 written, beat 1 written) behind
                    registers for the tile's slot commands, a two-place queue
                    for the tile's return order, the read sequencer and the
                    data return register. Writes go first, and reads take
                    the bank's cycles without a write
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
clock and reset     a reset synchronizer per domain, the core one with a
                    second chain for the AXI4-Lite slave's hold, and wrappers
                    for the two-flop synchronizer and the clock gate
==================  =============================================================

Every SRAM, clock gate and synchronizer is instantiated through its wrapper
(``smc_bank``, ``smc_clock_gate``, ``smc_sync``, ``smc_reset_sync``,
``smc_core_reset_sync``).

Pipeline and latency
====================

The probe path has five register stages and the combine path five. A latency
is the number of ``core_clk`` edges from the edge that takes the input to the
first edge that samples the output's valid high.

=====  ===============================================  ===============================================
Edge   Probe path (from the probe taken at home_probe)  Combine path (from the last partial response)
=====  ===============================================  ===============================================
0      waiting place in the probe input                 response router register
1      input register                                   tile response register
2      allocation, fan-out queue output register        merge write and completion compare
3      pre-arbiter register                             pick (in-use bit cleared)
4      link output register                             read into the combined response register
5      ``quad_probe_valid`` sampled                     ``home_cresp_valid`` sampled
=====  ===============================================  ===============================================

Both paths are at 5 cycles by design against the specification's 6. The spare
cycle is kept for a stage that timing closure may need. The bench's latency
run measures 5 cycles on both paths (seed 1, commit d60364b).

The completion compare folds in the responses written in the same cycle. The
fan-out queue passes a quadrant probe straight into its output register when
the queue is empty, which is the probe path's only bypass. An entry freed at an edge is not
allocated at that edge, and the same holds for a slot, so neither free vector
needs a bypass.

The merge update takes one cycle because responses cannot stall. The critical
paths are the completion compare, the round-robin pick over ``MERGE_ENTRIES``
requests and the one-hot read of the picked entry, together with the write
enables decoded from four response tags. These are split across the stages
above so that none of them shares a cycle with another.

Returned probe credits and partial responses are registered at the port.
The top registers the tiles' slot reservations and releases on arrival and
drives ``slot_ret_ready`` from a flop, so each of these wires across the die
has a whole cycle. The quadrant probe handshake between a tile and its
pre-arbiter is closed within a cycle. To keep it short, each pre-arbiter
holds two probes and offers room from a flop, so a tile's ``qprobe_ready`` is
the local round-robin grant of its valid alone.

A beat goes through three stages in the data path:

1. Pick. The bank scheduler takes at most one beat per link and per bank. A
   beat sampled at edge *e* is picked at *e* + 1 at the earliest, and its
   credit pulse is driven from that edge.
2. Check. The slot state is looked up, the beat is marked written or dropped,
   and the bank's chip enable, write enable and address are registered at
   *e* + 2.
3. Write. The macro takes the beat from the link buffer, which keeps it until
   then, at *e* + 3.

A read of a line is registered at the bank pins in the same way, and its beat
passes the macro's read port and the data return register. Registering the
bank pins and the return handshake costs two to three cycles in the return of
a line, which has no latency bound at the ports. Drops are counted from the
write stage.

Sizing
======

Unless a figure says otherwise, the tile's measured figures in this section
come from the build of the layouts of commit fdebe09 on the RTL of commit
d60364b, recorded in *Runs* (Routed extraction with via resistance, both
levels rebuilt), and the top's from one build of both levels on the RTL of
commit 8578f61 (``make tile`` and ``make top``). Bench figures are from the
top testbench's runs with seed 1.

Merge entries
-------------

The round trip of the mesh is 96 cycles, counted from a probe leaving on
``quad_probe`` to its partial response arriving on ``quad_resp``. An entry is
also held for the engine's own cycles on both sides of that trip, L in total.
It is in use from its allocation, 3 cycles before its quadrant probe is
sampled at ``quad_probe``, until its pick, 3 cycles after its last partial
response is sampled at ``quad_resp``, which makes L = 6 in use. A freed entry
can be allocated again two edges after it was freed at the earliest, because
the next free index is computed a cycle ahead, so L is 8 in effect, plus any
wait in the fan-out queue and the pre-arbiters. With N
entries per tile the eight tiles keep 8N / (96 + L) probes in flight per
cycle. One probe per link per cycle on all four links therefore needs

.. math::

   N \ge \frac{4 (96 + L)}{8} = \frac{48 (96 + L)}{96}

which gives N = 52 at L = 8. At that L, 48 entries carry only
8 x 48 / 104 = 3.69 probes per cycle (92.3% per link).

``MERGE_ENTRIES`` is accepted from 24 to 56, and the entry field is 6 bits
wide at every size. The rule above is for balanced traffic. With random
quadrants a link idles whenever no tile holds a probe for it, and the probes
queued for the other links wait meanwhile. Up to commit a87ab91 the tile
allocated a probe's entry when it took the probe, so those waiting probes
held entries, L grew with the queueing, and no accepted value reached the
goal of 98% of min(1, N/48) probes per link per cycle in the bench's
throughput run (clean single-quadrant probes on all four links, random
quadrants). At N = 56 and seed 1 that run gave ``link_probe_pct`` 94.76 in
the sign-off bench check.

A probe now waits in the tile without an entry and takes one only as it
moves into the fan-out queues (section Probes from a home slice of
*Mayon-SMC interface*), so waiting costs no entries and L stays at the
figure above. What remains is the chance that no tile holds a probe for a
free link, which falls as each tile can keep more probes waiting. The
throughput run at N = 56 gives, with the waiting places as the only change:

==============  ==========================================  ====================
Places          ``link_probe_pct``, seeds 1 to 5             Probe input flops
==============  ==========================================  ====================
16              98.33, 98.92, 98.81, 98.91, 98.64            about 2,400
20              98.80, 98.59, 99.96, 98.22, 98.49            about 3,000
24              99.47, 99.33, 99.21, 99.24, 98.29            3,583
==============  ==========================================  ====================

The figures come from the RTL of commit d60364b in the simulator used by the
sign-off bench check, with ``smc_pkg::PROBE_BUFFER`` set to each value. The
spread between seeds is about one point, so 24 places are used, which keep
the mean a point above the goal. The tile's flops then stay inside its scan
budget (section Tile flop budget).

The balanced figure of N = 52 does not carry random quadrants either. The
same run at other entry counts, each on a copy of the package with
``smc_pkg::ENTRIES_PER_TILE`` changed (RTL of commit d60364b), gives:

=======  =====================================  =====================================
N        ``link_probe_pct``, sign-off bench     ``link_probe_pct``, project's
         check's simulator, seeds 1 to 3        simulator, seeds 1 to 3
=======  =====================================  =====================================
48       89.91, 90.12, 90.16                    89.97, 89.96, 89.75
52       95.60, 95.69, 95.80                    95.29, 95.51, 95.38
53                                              96.81, 96.81, 96.65
54       97.39, 97.72, 97.86                    98.09, 97.61, 97.83
55       98.44, 98.62, 98.69                    98.69, 98.49, 98.88
56       99.47, 99.33, 99.21                    98.30, 97.97, 99.10
=======  =====================================  =====================================

The goal is therefore met from N = 55 and missed at 54 and below. The
project's simulator runs ``make throughput-entries`` (its counts and seeds
can be set with ``THROUGHPUT_ENTRIES`` and ``THROUGHPUT_SEEDS``). The other
column was run by hand with the sign-off bench check's simulator and the
same package copies, and its figures at N = 56 are those of the table above.
The two simulators order the bench's events differently, so one seed gives
two different runs. In the project's simulator seed 2 at N = 56 falls 0.03
points short of the goal, so the margin near the goal is within the spread
between seeds, about one point of the link rate.

The input register is loaded at an edge at which it allocates, so a waiting
probe is judged by the room that will be left after that allocation, without
the grant of the same cycle. A probe for the quadrant that the input register
pushes to therefore waits for that quadrant's fan-out queue to empty, and a
probe that reserves a slot needs one besides the slot that the input register
reserves. With one slot free, a second slot-reserving probe waits in its
place until a slot is freed, while probes that need no slot pass it. A slice
whose probes all go to one quadrant gets two probes in three cycles even with
the link's grant always high, and its fan-out queue then holds one probe at a
time. The tile bench's ``basic`` run sends 200 such probes in 299 cycles,
against 200 cycles when the same run is given the RTL of commit a87ab91. No
goal covers this case.

``MERGE_ENTRIES`` is set to 56, the largest accepted value, which keeps the
most margin over the goal with random quadrants. It is
the package constant ``smc_pkg::ENTRIES_PER_TILE``, which the tile's
parameter takes as its default. The top instantiates the tile without
overriding the parameter, because a hardened block is used with the defaults
that it was built with.

Tile flop budget
----------------

The tile's flops are scanned in 8 chains of at most 1,400 flops, so all of
them together must stay under 11,200. Synthesis of the RTL of commit d60364b counts
11,024, of which the local reset stage stays off the chains, which leaves
177. The merge array holds 6,268 of them, the probe input (24 waiting
places, their age matrix and the input register) 3,583, the four fan-out
queues 584, and the completion, return-order queue and allocator the rest.

Size of the engine
------------------

The plan estimated about 37,000 cells a tile and about 330,000 placed cells
for the engine. At ``MERGE_ENTRIES`` = 56, the top of its range, a tile
synthesizes to 23,754 cells, and the routed tile holds 32,887 cells once scan,
the clock tree, repair and hold buffers are in (taps and fill not counted).
The routed top holds 71,961 cells of its own besides its 8 tiles and 8 banks
(41,044 from synthesis). The engine therefore places 8 x 32,887 + 71,961 =
335,057 cells, 1.5% over the estimate, with nothing padded or left out.
The figures are from the layouts of commit 562c04a (the tile's of commit
6e3e3e6) and their synthesis reports.

Data slots
----------

Each bank holds 64 words of 256 bits, which is 32 lines, so a tile has 32
slots. At the peak workload (single-quadrant probes on all four links every
cycle, half of them dirty) each tile reserves 0.25 slots per cycle. A slot is
held for the round trip, the engine's own cycles (L = 9) and the return of
the line (about 9 cycles more), which needs 0.25 x (96 + 9 + 9) = 28.5 slots
on average. 32 slots leave three for uneven load, and the workload runs of
both testbenches reach 100% of the peak rates with them, with the probes that
ask for data placed as in section `IR-drop share`_. The figures hold for that
placement only. When those probes bunch, at the peak or at 90% of it with
late beats, a tile's slots run out and its probes wait at its input, since a
line leaves only behind the earlier lines of its slice, and the load is not
carried in full.

Probe credits
-------------

A credit that the engine samples at edge *e* is registered and added to the
count at *e* + 1, and carries a send from *e* + 2, which the quadrant samples
at *e* + 3. If the quadrant returns a credit *d* cycles after it takes the
probe, one probe per cycle needs d + 3 credits. ``PROBE_CREDITS`` = 8 carries
the full rate for any d up to 5. The bench's quadrants return credits 1 to 4
cycles after a probe.

Link buffers and beat credits
-----------------------------

A beat sampled at edge *e* is picked at *e* + 1 at the earliest, its credit is
sampled by the quadrant at *e* + 2, and the quadrant's next beat against it
arrives at *e* + 3. Three places therefore carry one beat per cycle when every
bank is free. A place is held until the check stage ends at *e* + 2, so that
the write stage can still take the beat from it, and the next beat cannot be
stored in it before *e* + 3, the edge at which the macro takes the old one. The
other two places absorb bank conflicts. Because any held beat whose bank is
free may be taken, a busy bank holds up only the beats that need it. A queue
model of five places per link with this out-of-order drain carried 0.975 beats
per link per cycle at the peak, against 0.75 to 0.78 for in-order buffers.
``LINK_BEATS`` = 5 is also what the flop budget below allows.

The links take beats in a turn that moves on by one place every cycle. Each
link in its place takes the first beat, in its own round robin over banks and
entries, whose bank is neither blocked nor taken by a link ahead of it. A link
therefore takes nothing only when every bank that its held beats want is
taken. Writes go before reads, and a read takes a cycle in which the bank
has no write. A line that waits for its home therefore costs the bank no
cycle. The reserved slots bound the beats that can hold a read back, since a
tile reserves no slot once all of its slots are held.

The top testbench's ``bank_order`` run sends 512 beats that meet on the banks,
with every slot reserved and no read issued, each as soon as a credit allows.
At commit aa1216f they drain at 0.94 to 0.96 beats per link per
cycle over seeds 1 to 24, against 0.77 to 0.83 over seeds 1 to 4 for the RTL
of release 1.0, whose links drained in order under bank conflicts. Tile 2's 62 beats behind a
line that waits for its home take 63 cycles in both orders (122 cycles before).

Top flop budget
---------------

The top's flops are scanned in 8 chains of at most 1,400 flops, so all of
them together must stay under 11,200. Synthesis counts 11,148, which leaves
52.

=============================================================  ==========
Group                                                          Flops
=============================================================  ==========
link buffers, 4 links x 5 beats x (256 + 14), with pick,        5,504
free-entry and credit state
data return, per slice the two-place return-order queue, the    2,488
read stages and the 256-bit return register
pre-arbiters, 4 links x 2 x 2 places x 75, with room and        1,240
pointers
slot state, 8 slices x (32 slots x 3 + registered commands)     864
link output registers, credit counters and 2:1 pointers         332
bank access stage, scheduler and drain flag                     221
counters, error bits and their event sums                       217
response router, 4 x (1 + 28)                                   116
AXI slave, BIST, TAP and reset stages                           166
total                                                           11,148
=============================================================  ==========

A place keeps its beat's tile as eight bank bits rather than three, and each
link keeps its lowest free place in a register, which is also the enable of
that place's clock gate. These 120 flops keep the pick stage and the places'
clock-gate enables within the clock.

Six places per link would add about 1,060 flops and break the limit, and the
return-order queues (1,280 flops) are held in the tiles for the same reason.
The pre-arbiters' second places (about 600 flops) came out of the margin.
They let a tile's ``qprobe_ready`` depend on the local grant alone.

Tile flops, area and chains
---------------------------

At N = 56 a tile holds 11,024 flops (section Tile flop budget). The local
reset stage stays off the chains, so the 8 chains hold 11,023 flops, 1,377 to
1,378 each, within the 1,400 limit.

Synthesis gives 23,754 cells per tile, 305 of them clock gates, and 38,730
cells in the top (commit 8e3856e). Both are well inside the sign-off size
limits, which allow 1.5 times the locked 49,333 and 42,667 cells.

The tile's core is sized from its cell area after the scan flops are swapped
in (5,507.6 um\ :sup:`2`) at 68% utilization, on the 80 um width that the tile
row allows. That gives 1,461 sites by 381 rows (8,115.8 um\ :sup:`2` of rows)
and a die of 79.974 x 105.03 um. After placement the tile holds 26,511 cells
(5,733.6 um\ :sup:`2`) at 71.1% utilization, and after the routed repair
32,919 cells (6,346.2 um\ :sup:`2`) at 78.7%. The top's first placement holds
54,507 cells (8,066.6 um\ :sup:`2`) outside the tiles and banks.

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
115 um of the vertical notch edge, which is 248 um long, and the other edges
need less than their length.

Floorplan outline and channels
------------------------------

The outline is an L in a box of 900 x 400 um, drawn as a polygon die, with
the notch from (216, 174.15) to (900, 400) um. The height of the lower arm
follows from the tile row. A strip of 60.48 um under the tiles carries the
quadrant probes, responses and slot commands between the tiles and the
arbiters, the tiles are 105.03 um tall, and a strip of 8.64 um above them
holds the port buffers, 174.15 um in all.

The eight tiles stand in one row under the notch edge, all in R0, at a pitch
of 84.096 um from x = 224.064 to 892.710 um. The pitch is a whole number of
steps of the vertical layers' common track grid, so that each tile's pins line
up with the top's tracks, and it leaves channels of 4.12 um. The tiles' signal
pins face the notch edge (probe and combined response) and the strip below the
row (quadrant probes, responses, slot commands), so the channels carry only
the clock, reset, scan and hold nets.

The left arm, 216 um wide, holds the banks (33.25 x 46.8 um each) in two
columns of four at x = 60 and 140 um. The left column is mirrored, so that
both columns face the data path between them, 46.75 um wide, about one bump
cell. Up the arm the banks stand at y = 12, 92, 172 and 252 um, about 33 um
apart, which is two thirds of a bump cell. In earlier placements of the top a
wider gap up the arm placed worse, with a worst slack of -150.7 ps against
-108 ps at this gap. The static IR drop has not yet been checked at this
spacing.

IR-drop share
-------------

The specification limits the static IR drop to 3% per rail at 1.25 times the
peak workload. Since the drop scales with the current, that is 2.4% at the
peak workload. The drops of the top's grid and of a tile's grid add, so the
2.4% is split as 2.0% for the top and 0.4% for the tile (2.5 mV at 0.63 V).
The tile's share is small because its grid spans only 80 x 105 um under the
top's straps.

The peak workload is run by the top testbench's workload run, which prints
the share of the peak probe and beat rates that it reached. A figure below
one scales the IR result up by its inverse before it is held to the limit.
In that run slices 0 to 3 offer probes on even edges and slices 4 to 7 on odd
ones, the four of an edge each to another quadrant. The probes to links 0 and
2 on the edges of slices 0 to 3, and to links 1 and 3 on those of slices 4 to
7, ask for data, so that each link gets one every other edge. Each quadrant
answers a probe 96 cycles after it takes it and
returns the probe credit 1 to 4 cycles after the probe. A quadrant that
answers with data sends each of the line's two beats 0 or 1 cycles after its
response, chosen at random for each beat. The beats go on the probed
quadrant's link in the order in which they fall due, each as soon as the
link holds a beat credit. The window of 2,000 cycles opens once every slice
has had a line back, when about 27 of each tile's 32 slots are held. At 90%
of the peak each probe of the peak pattern is offered with probability 0.9,
and each beat follows its response by 0 to 20 cycles.

``make workload-seeds`` runs both loads over seeds 1 to 4. At commit aa1216f
every run carries 100% of the offered probes and beats. These figures hold for
the placement of the probes that ask for data given above. When such probes
bunch, at the peak or at 90% of it with late beats, the slots run out and the
load is not carried in full, since a line waits behind the earlier lines of
its slice (section `Data slots`_). On the RTL of release
1.0 the peak is also carried in full, and the 90% load carries 95.4% to 96.3%
of its probes and 92.8% to 93.9% of its beats.

A bank at 2.5 mW over 33.25 x 46.8 um is 1.6 W/mm\ :sup:`2`, the densest load,
so the banks are spread apart. The bank's Liberty gives about 2.9 mW when it is clocked every
cycle, which already covers the 2.5 mW at full rate, so no macro power is
added on top of it.

Tile power
----------

The eight tiles share the engine's peak evenly, one home slice each. At the
peak every link carries one single-quadrant probe per cycle, which is four
probes per cycle for the engine and 0.5 for each tile. A tile's probes go to
the four quadrants in turn, and every other one returns a dirty line. As in
`Data slots`_, only the dirty half has an opcode that reserves a slot, so
every reserved slot returns a line and none is released. Data beats do not
pass through the tile.

==================================  ===================  ============================================
Event at the tile's ports           Per cycle            Ports
==================================  ===================  ============================================
probe taken                         0.5                  ``probe_valid``, ``probe_ready``
quadrant probe sent                 0.125 per quadrant   ``qprobe_valid``, ``qprobe_ready``
partial response                    0.125 per quadrant   ``presp_valid``
combined response                   0.5, half with data  ``cresp_valid``
slot reserved                       0.25                 ``slot_rsv_valid``
slot taken for its line's return    0.25                 ``slot_ret_valid``, ``slot_ret_ready``
slot freed                          0.25                 ``slot_free_valid``
slot released                       0                    ``slot_rel_valid``
==================================  ===================  ============================================

A partial response reaches the tile a fixed 99 cycles after the tile hands
over its quadrant probe: the pre-arbiter and link output registers, the
mesh's 96 cycles and the response router's register. Since a tile takes a
probe every other cycle, its responses also arrive one at a time, every other
cycle, on the four response ports in turn. The top frees a slot 8 cycles
after it takes the slot from the return-order queue, which is the delay at
the tiles' ports in the top testbench's workload run (seed 1).

The tile testbench's ``workload`` run drives these rates and delays with
every grant and ``slot_ret_ready`` high. After 400 cycles of warm-up it counts
each event over a window of 2,000 cycles, prints its share of the rate above
and fails below 99%. With the testbench of commit d1b9d18 the sign-off bench
check gives 100% for each share (``peak_probe_pct``, ``peak_qprobe_pct``,
``peak_resp_pct``, ``peak_cresp_pct``, ``peak_reserve_pct``,
``peak_return_pct``, with the lowest quadrant for the per-quadrant rates) and
``peak_dirty_pct`` 50.

The tile's power is taken over that window (``peak_start_ns`` to
``peak_end_ns``), since the entries and slots only fill during the first
round trip. The sign-off command's power and IR checks on the ``workload``
run, with the layout of commit fdebe09 at TT, give the figures below, beside
those of the ``basic`` run in the tile's whole sign-off run on the same
layout (*Runs*, Routed extraction).

=========================  ============================  ==============
Figure                     ``workload``                  ``basic``
=========================  ============================  ==============
power                      7.04 mW                       7.23 mW
internal, switching        4.63 mW, 2.40 mW
clock network              1.99 mW
static drop, VDD           0.27%                         0.26%
static drop, VSS           0.25%                         0.24%
=========================  ============================  ==============

Both drops are within the tile's 0.4% share, and the worst point on both
nets is at a leaf buffer of the clock tree near (49.8, 28.2) um. The
``basic`` run is not the peak. Over its whole length it sends 0.81 quadrant
probes and receives 0.81 partial responses per cycle, because 30% to 50% of
its probes go to two or more quadrants, and 23.6 taken probes wait for their
quadrant probes on average, against 1.5 in the ``workload`` window. These
counts come from both runs at RTL with seed 1.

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
``done`` into ``tck``, which qualifies the TAP's copy of the result bits.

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
the top's core logic, so that the output gating starts from a nearby flop.
Three outputs of the top (``quad_probe_valid``, ``quad_data_credit`` and
``home_ret_valid``) instead leave flops that take the synchronizer's output,
one edge ahead of the local stage, so they fall at the same edge with no gate
behind the flop. A reset therefore takes effect at the third rising edge after
the port falls in the core domain and at the second in the AXI domain, is
released after as many edges once the port rises, and no handshake completes
while the domain is in reset. The AXI slave's hold in a core reset comes
from a second chain of the core reset's synchronizer, whose first stage takes
the port on ``core_clk`` and whose last is an ``axi_clk`` flop. It falls at
the first ``axi_clk`` edge after *E1*, which is never later than the core's
third edge, and it is released at the first ``axi_clk`` edge after *R1*, so
that the slave takes nothing after the core domain's reset acts and nothing
before it is released. Synchronizing the assertion as well keeps a
reset that falls near a clock edge from disturbing flops that feed a live
related domain. In the scan modes both synchronized resets are held inactive,
so the chains control every flop.

``tap_trst_n`` resets the TAP's flops directly and asynchronously, for both
edges, with recovery and removal timed against ``tck``. The TAP then follows
TMS from the first ``tck`` edge after release. TAP flops are not scanned.

``core_rst_n`` is shared with the quadrant link partners and the home slices,
which are in reset together with the engine and deliver no message or credit
from before a core reset after it. This shared reset is the only protection
against old messages. The generation bits restart at 0 with the reset, so a
response from before it can match the first allocation of its entry after
it, and the drops catch only what finds its entry free. What each reset
alone does is given in *Mayon-SMC interface*, section Resets.

Test
====

Scan chains
-----------

Every scanned tile flop is on one of the tile's 8 chains, balanced within 2%.
The top's own flops form 8 more chains with the same limits. At the top the
chains are carried on ``scan_in[71:0]`` and ``scan_out[71:0]``, with tile *t*
chain *c* at index 8t + c and the top's chains at 64 to 71. Chains are
stitched in placement order after global placement.

The TAP flops, the reset synchronizers, the core domain's local reset stages
(``reset_n`` in each tile, ``core_reset_n`` in the top) and the first stage of
every synchronizer are left off the chains, and no chain ends on a
synchronizer's first stage. Where a chain passes from one clock tree to
another (``core_clk`` to ``axi_clk`` in the top) a ``DLLx1`` lockup latch is
placed, so that shift-mode hold at FF is met across the trees. Every clock
gate takes ``scan_en`` on its test enable.

On the layouts of commit e3debb8 the tile's chains hold 1,377 to 1,378 flops.
The top's chains run through the ``core_clk`` flops first and hold 1,384 to
1,386 cells, with the one lockup latch, from ``core_clk`` into ``axi_clk``, in
chain 71.

Memory BIST
-----------

A run starts from the TAP or from AXI4-Lite and goes through three steps. In
the drain every tile's probe ready is held low. The controller waits until
every tile has reported ``tile_idle`` for four cycles in a row and the data
path holds no reserved slot, no beat and no line in progress. ``tile_idle``
counts probes in the waiting places and the input register as busy, so a
probe taken in the same cycle as the start is completed before the banks are
taken.

The four cycles cover the delay from the hold to the last probe that the
tiles can still take. The hold reaches the tiles' registered ready one edge
after the start edge, so a probe can still be taken at the next edge, and the
registered ``tile_idle`` reports it one edge later. In the message model a
count of two lets the test start while such a probe waits in the input
register, and three is the least count that holds, so four leaves one cycle
of margin. A hand count of the drain controller, which counts only cycles in
which the tiles already see the hold, gives the same least count. A further
register on the idle path that also counts from the start edge would use the
margin up.

During the test, March C- runs on all eight banks in parallel:

.. math::

   \Updownarrow(w0)\ \Uparrow(r0, w1)\ \Uparrow(r1, w0)\ \Downarrow(r0, w1)\ \Downarrow(r1, w0)\ \Updownarrow(r0)

That is ten operations per word, 640 cycles. The banks' collars select the
engine's address and data, and each bank's comparator sets its fail bit on a
wrong read. The data path leaves the banks alone and returns no beat credits.
At the end of the test the results are updated, and ``done`` rises one cycle
later, when probes are taken again.

The fail and per-bank done bits stay those of the last run until the next run
ends, and a core reset clears them. The TAP keeps a ``tck`` copy of them that
follows them while its synchronized ``done`` is 0 and holds while it is 1. A
TAP capture that sees a stale synchronized ``done`` of 1 just after a new start
or a core reset therefore still reads the last run's consistent pass/fail.

Floorplan and clocking
======================

The home cluster's directory array sits in the notch of the L. Standard cells
cannot be turned by 90 degrees, so every tile faces the same way. The eight
tiles stand in one row along the horizontal notch edge, home side up, and the
probe and combined-response pins of slice *s* lie on that edge above tile
*s*. The banks stand in two facing columns near the inner corner in the left
arm, and the data return pins of all eight slices lie on the vertical notch
edge beside them. The dimensions are derived under `Sizing`_. Each bank's pin
edge (M4) faces the logic that drives it. Links 0 and 1 enter on the bottom edge below the corner
and links 2 and 3 on the left edge beside it, so beats travel from the link
buffers to the banks without crossing the tile row. The arbiters, response
router and link buffers fill the corner. The response router's registers
are the exception. They drive all eight tiles, and their inputs come from the
links with 475 ps of budget, so they stand in a fence in the probe strip 400
to 440 um from the left edge, where the way from the links and the way to the
far tiles are about equal. The output registers of links 2 and 3 stand in a
region at the right edge of the left arm, between banks 0 and 2, about
170 um from their ports and 50 um from the tile row, so that the wire from
the tiles is shared between the paths into them and the 475 ps of the port
budget. AXI4-Lite, the TAP, the scan ports and the BIST sit in the left arm
above the links.

Tiles route M1 to M6, with their supply pins on M6. The top routes signals up
to M7, which is vertical and the only layer that crosses a tile. M8 and M9
carry power from a bump array at 50 um pitch over the whole block, VDD and
VSS alternating. In sign-off the top's supplies are the bumps' pad footprints
on the M9 straps. M5 straps stand every 2.7 um, M6 and M7 straps every
5.4 um and M8 straps every 5 um, alternating between the supplies, which
keeps the top's static drop under its 2.0% share (1.53% on VDD and 1.33% on
VSS in the top's whole sign-off run of 2026-12-23 on the layouts of commit
e3debb8).

Each bank's clock pin is placed about 60 ps ahead of the registers that drive
its inputs. The 264 inputs of each bank (2,112 in all) need 50 ps of hold at
every corner, which would take about five hold buffers per pin, over
700 um\ :sup:`2` and more than the 7% of the top's cell area that hold buffers
may use. The inputs have setup slack to spare, and the early clock meets the
hold with few buffers while the read path gains the same 60 ps. The offset is
made by the clock tree, not in the RTL.

A clock buffer of the tree's own size drives each tile's clock pin. The
tile's clock runs 54 um from its pin to its root buffer, which the tile's
views time from an ideal edge, and a weak driver there put the tiles'
registers 60 to 96 ps later than the views at SS. Delay buffers ahead of that
driver level each tile's registers with the top's, on the average of the slow
and fast corners.

A clock gate takes its clock ahead of its registers by the gate and the
gated branch, about 100 ps at SS. Placement and its repair run on ideal
clocks, so they give each gate's clock pin a latency of -100 ps. No input
port reaches a clock gate's enable, since the gate's early clock would take
that much of the port's budget. A slice's return register takes its gate's
enable from the read port's valid register alone, and the home's
``home_ret_ready`` selects between the new word and the held one at the
register's inputs. A link buffer's place opens its gate in every cycle in
which it is the link's lowest free place, from the register that keeps that
place, and takes whatever the link carries. Only an arriving beat
(``quad_data_valid``) makes the place occupied, so the places hold the same
beats as before.

The top's clock nets are globally routed alone, before its other nets. The
strip under the tile row is full of horizontal wiring between the tiles and
the left arm, and routed together with it, two nets of one tree took two and
a half times their span and put one side of the tree 250 ps behind the
other.

Skew is held to 60 ps within a tile and 120 ps across the levels.

Port budgets count from the mean clock arrival at the registers. The top's
own timing sees the tiles through their views, so its mean is that of the
top's registers; flat timing of both levels takes in the tiles' registers,
which are clocked later, and so counts every input port's budget about
21 ps later at SS (from 718.5 to 739.6 ps on the layout of commit f44822f).
After the routed rounds, a window stage reads flat timing at every tile
input and at the data pins of the top's registers. Within three bounds, the
top's own setup, the top's own hold of 3 ps and flat hold of 1 ps, it raises
flat setup towards met: by the drive and flavour of the buffers that drive a
tile input alone, and by the faster flavour for a register and the cells of
its worst path. The tiles' ``probe_data[21]`` are the narrowest windows: the
input has a long path inside the tile and a short one, so the top pads it
for hold at FF and its flat setup at SS takes the pads' delay.

First placement
---------------

Both levels were first synthesized and placed on the RTL of commit 8578f61
(``make tile`` and ``make top``, the top around the placed tile's views). The
figures below are from that placement. Routed figures, sign-off and the
project's own checks are in the run records (*Runs*).

==================================  =========================  ==================================
Figure                              ``smc_tile``               ``smc_top``
==================================  =========================  ==================================
die                                 79.974 x 82.620 um         L in 900 x 400 um, notch from
                                                               (216, 151.74) to (900, 400) um
synthesized cells                   19,943                     37,442
registers                           8,427                      11,006
clock gates                         280                        28
macros                                                         8 tiles in one row in R0 with
                                                               4.12 um channels, 8 banks in two
                                                               columns
utilization                         68% at floorplan, 70.9%    no target
                                    placed
placed cells                        21,776                     54,507
worst setup slack, placed, SS       +35.5 ps                   +0.2 ps
scan chains                         8 of 1,053 to 1,054 flops  8 of 1,369 to 1,371 cells, one
                                                               lockup latch
==================================  =========================  ==================================

The tile's utilization is that of its cells after the scan flops are swapped
in, since they are larger than the plain flops that synthesis maps. The top's
slack is an estimate, because the bank paths in it are timed with the bank's
typical-only model.

Tile layout of commit fdebe09
-----------------------------

The waiting places and the input register of commit d60364b made the tile
taller. Its layouts were rebuilt and routed at commit fdebe09 and passed a
whole sign-off run (*Runs*, Routed extraction with via resistance, both levels
rebuilt).

==================================  ================================================
Figure                              ``smc_tile``
==================================  ================================================
die                                 79.974 x 105.03 um
synthesized cells                   23,754, 305 of them clock gates
registers                           11,024
utilization                         68% at floorplan, 78.7% routed
routed cells                        32,919
scan chains                         8 of 1,377 to 1,378 flops
worst setup slack, SS               +24.1 ps, ``slot_ret_ready`` to
                                    ``u_return_queue.valid_q``
input register read-out, SS         +27.9 ps
worst hold slack, FF                +12.1 ps
==================================  ================================================

The read-out path runs from a waiting place's quadrant mask through the
qualification, the oldest-first pick over the age matrix and the 24-to-1
select into the input register, from
``u_probe_input.g_record[15].expected_q[0]`` to
``u_probe_input.in_fields_q[32]``. It was timed in OpenROAD on the sign-off
run's final layout and SS extraction with the functional constraints, a
session that gave the same worst slack as the run (+24.1 ps). The same
session gives the input register's clock gate enable +98.3 ps.

Layouts after the repairs
-------------------------

The layouts of commit 562c04a hold the repaired pick stage, TAP and
AXI4-Lite slave, the slave's hold from its own chain of the core reset
synchronizer, and clock gates whose enables all come from registers. The
top's clock nets are routed before its other nets, and the output registers
of links 2 and 3 stand in their region. After the top's routed rounds, the
window stage raises flat setup at the tile inputs and the top's register
inputs within the top's own timing and flat hold (section Floorplan and
clocking, and *Runs*, The places' register enables, the slave's hold
chain, clock routing and flat windows). The tile's layout is that of
release 1.0 (commit 6e3e3e6 on), since only the top's RTL changed. The
figures below come from one ``make signoff`` on 2026-12-24, the sign-off
command's whole run at each level.

==================================  ==========================  ==========================
Figure                              ``smc_tile``                ``smc_top``
==================================  ==========================  ==========================
die                                 79.974 x 105.03 um,         L in 900 x 400 um,
                                    8,399.7 um2                 360,000 um2 as the box
synthesized cells                   23,754                      41,044
routed cells                        32,887                      71,961 of its own, 8 tiles
                                                                and 8 banks
worst setup slack, SS               +20.3 ps                    0.0 ps at the scan lockup
                                                                latch, which borrows; the
                                                                next end +11.2 ps
worst hold slack, FF                +12.1 ps                    +5.0 ps
power at the peak workload, TT      7.042 mW (one tile's        136.4 mW
                                    share)
static drop, VDD / VSS              0.27% / 0.25%               1.54% / 1.72%
hold buffers, share of cell area    6.85%                       6.00%
==================================  ==========================  ==========================

Both levels give SIGNOFF PASS. Flat timing of both levels, the project's own
check, misses setup by 7.6 ps at SS on tile 3's ``probe_data[21]`` from
``home_probe_data[405]`` and meets hold at FF (+5.0 ps) in the same run.
The setup miss stands open.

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
   * - Probes are taken again from the edge at which ``done`` rises, one cycle after the test ends, while beats that arrived during the test may still wait in the link buffers.
     - No slot is reserved during the test, so only a quadrant that breaks the protocol sends such a beat. It is dropped unless a new probe has reserved its slot first, and that probe's line is then undefined.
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
     - The bits come from a ``tck`` copy that is only frozen while ``done`` is seen.
   * - ``tap_tdo`` is 0 outside Shift-IR and Shift-DR.
     - The block has no output enable for it.
   * - The AXI4-Lite slave takes a write's address and data in either order, acts once it holds both, answers every request with OKAY and reads unmapped addresses as 0. ``BIST_CTRL`` and ``ERR_STATUS`` honour the byte-0 strobe, and any write clears a counter. It takes no request while the core domain is in reset.
     - A small slave that meets the protocol. The clears pass one register stage in the core domain, which keeps the counter adders within the clock.
   * - The home may withdraw a probe's valid before it is taken.
     - The waiting places with a registered ready do not need valid to be held.

Protocol models
===============

Three Murphi models check the protocol at the smallest sizes at which
requests collide, and explore every reachable state. ``make model`` runs all
three, outside CI, together with variants that each take out one fix, widen
one assumption or put one fault into the design, and must end in a
counterexample. The runs and the trace of each counterexample are described
in the models' own document, *Protocol models*.

The message model follows the messages between one tile with two merge
entries and two data slots, the top's data path with one probe credit per
link, two quadrants and one home slice. The tile's probe input is kept as
one waiting place. The home may send any probe whenever that place is free,
so every order of allocation that the 24 places allow is among the runs.
What more places add (the acceptance rule, the order and the drain of
several waiting probes) is checked by the input model, and more places would
take the message model far beyond its time. Partial responses and beats
travel independently, so a beat can reach the data path before its partial
response is merged or after its combined response has left. Repeated
responses, beats for free slots, core resets and the memory BIST are part of
the regular run. The model checks that every probe taken waits or holds an
entry, exactly once, until its combined response, that a busy slot belongs
to exactly one entry or return, that no response of an ended allocation is
merged, that no beat is written into a slot that another transaction holds, that the data and error flags of
each combined response match what the quadrants sent, that lines are
returned complete and in the order of their combined responses, that probe
credits are conserved, that nothing is in progress while the banks are
tested, and that the engine cannot deadlock.

The merge model follows one tile's merge pipeline edge by edge as the RTL
builds it, with four response ports, two entries and the one bypass stated
under `Pipeline and latency`_. It checks that an entry is in use and fully
answered when it is picked, that a completion is picked once, that no answer
of an ended allocation is merged, that an entry is never freed while a
quadrant still owes it an answer, and that a complete entry is picked within
two cycles. Its input register stands for the probe input, which loads it
at an edge at which it is empty or allocates.

The input model follows one tile's probe input edge by edge as the RTL builds
it, with three waiting places and their age bits, the registered ready, the
input register, the allocator's next free entry and slot, two merge entries,
two data slots and the fan-out queues of two quadrants, together with the
hold and drain count of the memory BIST and core resets in traffic. A link
may take or hold back a queue's output at any edge, and an entry is picked
at any time after its last quadrant probe has left. The model checks that no
probe is lost or held twice, that each quadrant receives a slice's probes in
the order in which they were taken, that a probe in the input register waits
only for a merge entry and no fan-out queue overflows, that the banks are
tested only with the tile idle, that the tile cannot deadlock with every
place and entry taken, and, as a liveness property, that it can always drain
once the home stops. Rumur checks liveness as "can always reach", so the run
does not show that a probe is allocated while the home keeps sending. The
interface allows such a wait, since a probe for a quadrant whose link is
held back can be passed any number of times by probes for other quadrants.
Eleven variants each put one fault into the probe input, and each ends in
its own counterexample. The regular run finds none against the design as
built.

The models leave out more than one tile, the link arbiters, the link buffers
and beat credits, the bank scheduler, backpressure on the data return, the
partial response's error bit and transaction IDs. The input model leaves out
the merge, data, generations and probe credits, and sizes above three
places, two quadrants, two entries and two slots. The message model assumes
that a slot's reservation reaches the data path before the entry's first
quadrant probe leaves the engine, which holds because the top registers the
slot command while the quadrant probe still passes the pre-arbiter and the
link output register. It also assumes that the home takes every line at
once.

In the last complete run of ``make model`` (commit 7f5872f, four threads), as
recorded in *Protocol models*, the three regular runs pass with every cover
point reached, the message model in 9,165,682 states and 219 s, the merge
model in 18,746,828 states and 155 s and the input model in 2,941,102 states
and 150 s. Every variant ends as expected, and the whole run took 11 minutes
18 seconds while other jobs kept the build machine's load average between 9
and 19.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Finding
     - Outcome
     - Variants
   * - An entry picked at an edge is registered as complete again at that edge, because the compare of the pick cycle still sees it in use, and is picked twice. Clearing the in-use bit at the pick edge is not enough.
     - The pick edge also takes the entry out of the complete vector (see `Transaction flow`_). An allocator that sees the pick of the same edge would be safe as well.
     - ``merge-picked-stays-complete`` (found), ``merge-free-sees-pick`` (passes, at three response ports)
   * - The generation bit covers one reuse. A repeated partial response that arrives after its entry has been allocated twice more is merged into an unrelated probe, and two reuses can take less than ten cycles.
     - The mesh must never repeat a partial response. A copy with the data bit, merged into a probe that holds a slot, would stop the slice's data return at a line that no quadrant sends. That step is reasoning only, because the models' copies carry no data bit.
     - ``messages-duplicate-any-age``, ``merge-duplicate-any-age``
   * - A beat for a free slot is dropped only if it is checked before a probe reserves that slot again. Otherwise it is written into the new line, since beat tags carry no generation.
     - Stray beats make lines undefined, and the quadrants must send beats only for a response with its data bit set, with the slot of its probe.
     - ``messages-stray-beat-any-time``
   * - With data from two quadrants the line may mix their beats, and beats still in flight land in the next line returned from the slot.
     - The line and the slot's next line are undefined.
     - ``messages-data-from-two``
   * - Beats sent for a probe without a slot carry slot 0 and land in the line of a probe that holds slot 0.
     - The next line returned from slot 0 is undefined.
     - ``messages-data-without-slot``
   * - A data path that stops at the start of the BIST drain never frees a slot whose beats are still on their way, so the drain never ends.
     - The data path works through the drain and stays off the banks only during the test (see `Decisions at the edges of the protocol`_).
     - ``messages-drain-stops-data-path``
   * - With a drain count of two idle cycles the test starts while a probe waits in a tile's input register. Three cycles is the least count that holds.
     - The count of four leaves one cycle of margin (see `Memory BIST`_).
     - ``messages-idle-two-cycles`` (found), ``messages-idle-three-cycles`` (passes)
   * - If the engine alone is reset while a quadrant holds a quadrant probe, the probe credit count restarts with that place taken. With the credit checks taken out by a one-off edit, a response from before the reset was merged into the first allocation of its entry after it.
     - Only the shared core reset keeps old messages out (see `Resets`_).
     - ``messages-quadrants-skip-reset``
   * - The design review's faults on slot release, on a line returned before its beats are written and on merging without a generation check are found again.
     - The design review's fixes stand.
     - ``messages-no-release``, ``messages-return-before-written``, ``messages-no-generation-check``, ``merge-no-generation-check``

What the partners must guarantee, and which outcomes are undefined when they
do not, is given in *Mayon-SMC interface*, section Requirements on the
partners. The bench test that each finding calls for, and whether it exists
yet, is listed in *Mayon-SMC design review*.
