===============================
Mayon-SMC integration notes
===============================

Mayon-SMC is delivered as one hard block (``smc_top``) with eight instances of
one hard tile (``smc_tile``) inside it. Its outline is an L in a box of
900 x 400 um, and the notch, from (216, 174.15) um to the top right corner,
takes the home cluster's directory array. All home-side ports lie on the two
notch edges, quadrant links 0 and 1 on the bottom edge, and links 2 and 3,
control, test, clocks and resets on the left edge. Each tile is
79.974 x 105.030 um, and the tiles stand in one row under the notch edge.
Power comes from the chip's bump array at 50 um pitch through the block's M8
and M9 straps. The block's signals use M1 to M7. Port behaviour is defined
in *Mayon-SMC interface*, and the design in *Mayon-SMC specification*.

Port timing budgets
===================

Each budget is the external delay that the chip may use on its side of the
port, counted from the mean arrival of the port's clock at the block's
registers. The block uses the rest of the period, less 30 ps of setup
uncertainty.

================================  ==========  =========  ========  ==============  =========================
Ports                             Clock       Period     External  Left for block  Modes
================================  ==========  =========  ========  ==============  =========================
``home_*``                        core_clk    952 ps     380 ps    542 ps          all
``quad_*``                        core_clk    952 ps     475 ps    447 ps          all
``s_axi_*``                       axi_clk     1,904 ps   860 ps    1,014 ps        all
``scan_*``                        core_clk    10 ns      4.5 ns    5.47 ns         shift
``tap_*``                         tck         40 ns      16 ns     24 ns           all
================================  ==========  =========  ========  ==============  =========================

``tap_tdo`` is launched on the falling edge of ``tck``, so its path inside the
block has half a period less. The constraints of every mode drive each
input with a ``BUFx4_ASAP7_75t_R`` and load each output with 5 fF. The
Liberty views are written without the driver, so that the chip's own driving
cell is counted once. ``core_rst_n`` and ``axi_rst_n``
are asynchronous inputs and carry no budget, and ``tap_trst_n`` is timed by
recovery and removal against ``tck``.

Clocks
======

==============  ========  =========================================================
Clock port      Period    Requirement at the boundary
==============  ========  =========================================================
``core_clk``    952 ps    1.05 GHz, 100 MHz in scan shift
``axi_clk``     1,904 ps  from the same source as ``core_clk``, rising edges on
                          every other ``core_clk`` rising edge, 100 MHz in shift
``tap_tck``     40 ns     asynchronous to both
==============  ========  =========================================================

``axi_clk`` and ``core_clk`` are timed as related clocks, with single-cycle
paths between them, so the chip must deliver them from one source with their
rising edges aligned at the boundary. The skew target is 120 ps across the
levels and 60 ps within a tile. Inside the block the banks' clock pins are
placed about 60 ps early on purpose, and the block's Liberty views include it.

Clock arrival at the tiles
--------------------------

The table gives the mean of the early and late arrival of the rising
``core_clk`` edge at each tile's clock pin, measured from the block's
``core_clk`` port with an ideal edge there. The figures come from ``make
handoff`` of 2026-12-23 on the layouts of commit e3debb8 (*Runs*, Repairs
after release 1.0), in the sessions that write the top's Liberty
views, one corner each, with the routed extraction. The hand-off's report of
the clock arrival at the tiles lists the early and late arrivals too, which
carry the constraints' 5% on-chip variation and lie about 30 ps either side
of the mean at SS and 20 ps at FF.

===========  ========  ========  ========
Tile         SS (ps)   TT (ps)   FF (ps)
===========  ========  ========  ========
g_tile[0]    488.6     385.1     325.7
g_tile[1]    471.0     370.1     312.7
g_tile[2]    480.1     374.9     314.8
g_tile[3]    474.9     382.2     329.4
g_tile[4]    480.4     381.7     325.5
g_tile[5]    484.6     385.6     329.3
g_tile[6]    474.9     382.8     329.5
g_tile[7]    479.6     388.8     336.6
===========  ========  ========  ========

Inside a tile its registers are reached a mean of 220.2 ps (SS), 157.7 ps
(TT) and 122.8 ps (FF) after its clock pin, as the tile's own views give.
The tiles' registers therefore see the edge 691.2 to 708.8 ps after the port
at SS and 435.5 to 459.4 ps at FF, against a mean of 698.5 ps and 457.4 ps
at the top's own registers. The port budgets count from the mean arrival at
the block's registers, so the chip's tree should balance the partners'
registers with these, reaching them that much later than the block's clock
port.

Reset sequencing
================

``core_rst_n`` is shared with the home slices and with the quadrant link
partners. They must be in reset together with the engine. While it is low they
drive no valid and no credit, and after release both ends start from their
initial credit counts. A partner that leaves reset must not send before the
engine does, which is the edge after the third ``core_clk`` edge after the
port rises (the engine synchronizes the core reset through two flops and
registers it once more near its logic). Registering the reset through three
flops on ``core_clk`` in each partner keeps both ends aligned. The AXI4-Lite
slave leaves reset at the second ``axi_clk`` edge after ``axi_rst_n`` rises.

=================  ==========================  ===========================================
Reset              Partners                    At power-up
=================  ==========================  ===========================================
``core_rst_n``     home slices, quadrant       low with ``core_clk`` running for at least
                   link partners               three rising edges
``axi_rst_n``      AXI4-Lite master            low with ``axi_clk`` running for at least
                                               two rising edges
``tap_trst_n``     tester or chip TAP chain    low
=================  ==========================  ===========================================

The resets are independent and may be applied in any order. The effect of
each one alone is given in *Mayon-SMC interface*, section Resets.

Five ``tck`` cycles with TMS high can reset the TAP later, but not at
power-up. Until ``tap_trst_n`` is applied the TAP's flops start in any state,
and those five cycles can pass Update-DR with ``BIST_CTRL`` selected and 1 in
its register. That starts a BIST run, which holds every slice's probes for
about 650 core cycles.

Credits at reset
================

=====================  =========================  ===========================
Credit                 Held by                    Count after a core reset
=====================  =========================  ===========================
probe credit, link q   engine                     8 (``PROBE_CREDITS``)
beat credit, link q    quadrant link partner      5 (``LINK_BEATS``)
=====================  =========================  ===========================

The engine returns one beat credit per beat that leaves its link buffer. The
quadrant returns one probe credit per probe that it takes. Full probe rate
needs each probe credit back within 5 cycles of the probe, because the engine
registers a returned credit before it counts it.

Scan
====

The block has 72 chains, none longer than 1,400 flops, balanced within 2% at
each level. In the final layouts the tile's chains hold 1,377 to 1,378
flops and the top's own chains 1,384 to 1,386 cells. Lockup latches are
already placed where a chain crosses from ``core_clk`` to ``axi_clk``. The
TAP's flops are not scanned, so ``tap_trst_n`` should be held low during scan
test.

================  ===========================================================
Chain index       Contents
================  ===========================================================
8t + c            tile *t* (0 to 7), chain *c* (0 to 7)
64 to 71          the top's own chains
================  ===========================================================

=========  ===========  =============  ========================================
Mode       ``scan_en``  ``scan_mode``  Use
=========  ===========  =============  ========================================
shift      1            1              ``core_clk`` and ``axi_clk`` at 100 MHz
capture    0            1              at-speed launch-off-capture
func       0            0              normal operation
=========  ===========  =============  ========================================

``scan_mode`` holds both synchronized resets inactive, so the chains control
every scanned flop. The chain definitions give the order of each chain
(`Views handed over`_).

Memory BIST
===========

A run tests all eight banks with March C- in about 640 core cycles after the
engine has drained. Probes are held during the run, and the home must keep
taking combined responses and returned lines until the drain ends. The bank
contents are lost, which costs nothing because no slot is reserved at the
time.

From the TAP:

1. Load IR 1000 (``BIST_CTRL``), shift in 1 and pass Update-DR.
2. Load IR 1001 (``BIST_STATUS``) and capture until bit 0 (``done``) is 1.
3. Bits [8:1] are the fail bits of banks 0 to 7 and bits [16:9] their done
   bits. Every bank passed when bits [8:1] are 0 and bits [16:9] are 1.

From AXI4-Lite:

1. Write 1 to ``BIST_CTRL`` (0x010).
2. Read ``BIST_STATUS`` (0x014) until bit 16 (``done``) is 1.
3. Bits [7:0] are the fail bits and bits [15:8] the done bits.

``IDCODE`` is 0x1534_3001. Its manufacturer field (bits [11:1]) is 0 in the
block and must be set to the chip's JEDEC code at integration. The complete
register map is in *Mayon-SMC interface*, and the hand-off carries it as a
table (`Views handed over`_).

Views handed over
=================

``make handoff`` builds the views of both levels from their final databases
into ``build/handoff/smc_tile`` and ``build/handoff/smc_top``. The tile's
views are needed only to integrate the top as a hierarchy, and a flat
integration takes the top's views alone. Corners are those of the kit: SS at
0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C.

=============================  =========  ==================================================
File                           Corner     Contents
=============================  =========  ==================================================
``LEVEL.gds``                             layout stream with the kit's cells merged; the
                                          top's holds the tiles' streams
``LEVEL.lef``                             abstract: outline, pins, obstructions, supply pins
``LEVEL_ss.lib``               SS         timing model with the clock latency inside
``LEVEL_tt.lib``               TT         as above
``LEVEL_ff.lib``               FF         as above
``LEVEL.v``                               final netlist, chains stitched
``LEVEL_ss.spef``              SS         routed extraction
``LEVEL_ff.spef``              FF         routed extraction, the same as at SS
``LEVEL_MODE.sdc``             all        constraints of one mode, read alone
``sdc_check.log``                         the check of each mode's SDC
``scan_chains.tsv``                       chain definitions
``registers.tsv``                         AXI4-Lite register map and TAP instructions
                                          (top only)
``tile_clock_latency.rpt``     all        clock arrival at each tile (top only)
=============================  =========  ==================================================

Each file is built from the final layout as follows.

* The stream is the final DEF streamed with the kit's cell layouts. The banks
  are empty cells, because the kit ships no layout of ``fakeram7_64x256``,
  and the chip must place the memory's own layout there.
* The top's abstract is 900 x 400 um with obstructions on every layer from
  the wells to M9 over the L alone (0, 0 to 900, 174.15 um and 0, 174.15 to
  216, 400 um), so the notch is free on every layer. The stream holds no
  shape in the notch either. Pins on the two notch edges stand 0.096 um
  inside the edge. The tile's abstract is 79.974 x 105.030 um and blocks M1
  to M6 over the whole tile.
* Each Liberty view is written in a session of its own corner, from
  constraints without a driving cell, on the final database and its routed
  extraction with propagated clocks. The top's views time the banks with
  their typical-only model at every corner (`Estimates`_). The writer leaves
  out path exceptions with ``-through`` or ``-to``, so the views may be
  slightly tighter than the constraints.
* The netlist also holds the physical cells (taps, fill and decoupling
  cells), which have no timing view and link as empty cells.
* The kit has one set of extraction rules, so the SPEF files of the two
  corners hold the same parasitics. The top's SPEF covers its own nets, and
  a flat analysis reads the tile's SPEF once for each of the eight tiles.
* The chain definitions are those that the scan stitching wrote when each
  level was placed (committed under ``flow/``), with one row for each cell
  in chain order. Chain *c* of the tile is chain 8\ *t* + *c* of the top for
  tile *t* (`Scan`_).
* The register map is generated from the tables of *Mayon-SMC interface*,
  sections AXI4-Lite registers and TAP, and its generator refuses to write if
  an address, an instruction code or the ID and IDCODE values differ from
  the RTL.

Constraints handed over
-----------------------

The committed constraints source a helper of the sign-off installation,
which places each port budget against the register nearest the mean clock
arrival on the routed wires. Each hand-off SDC is written instead from a
timing session that reads the committed constraints of its mode on the final
database with the routed extraction, at SS and FF together, and propagated
clocks. It holds the clocks, propagated, each input and output delay with
the register that it counts from (``-reference_pin``), the case analysis on
the pins that the committed constraints resolve, the exceptions and the
derates, and it needs no other file. Driving cells name no library, so that
the file serves a session of any corner. The reference registers are chosen
at SS and FF together, where sign-off chooses one for each corner, so a
session of one corner can read a port path a fraction of a picosecond apart
from sign-off.

Each hand-off SDC is then read alone in a fresh session on the final netlist
and its extraction, and the worst setup and hold slack at SS and FF must
equal those of the committed constraints within 0.05 ps, with no warning
that the committed constraints do not also give. In ``make handoff`` of
2026-12-23 on the layouts of commit e3debb8 every figure was equal, at both
levels and in every mode:

=========  =======  ====================  ====================
Level      Mode     Setup at SS (ps)      Hold at FF (ps)
=========  =======  ====================  ====================
smc_tile   func     +4.77                 +12.15
smc_tile   shift    +4,504.38             +12.15
smc_tile   capture  +4.77                 +12.15
smc_top    func     +0.30                 +6.34
smc_top    shift    +705.59               +6.34
smc_top    capture  +0.30                 +6.34
smc_top    bist     +0.30                 +6.34
=========  =======  ====================  ====================

These are the router's timing of both corners in one session, used only to
compare the files. The tile's setup here is the flow's reading, against
+20.3 ps at sign-off. ``make handoff-selftest`` strips the reference pins
from the top's functional SDC, as if it had been written before the clock
tree, and the check then fails on all four figures (setup at SS -714.91 ps
against +0.30 ps on the same layouts).

Supply pins and bumps
=====================

The block has one supply pair, ``VDD`` and ``VSS``, for every cell, tile and
bank. In the top's abstract each supply pin is its M9 straps, 1.6 um wide,
one under each bump column. The tile's supply pins are its M6 straps, which
the top's M7 straps cross.

The bumps stand at 50 um in both directions, centred 25 um in from the
block's lower left corner, with 16 um pads: 37 for ``VDD`` and 37 for
``VSS``. The notch holds none.

=======  ==============================  =================================
Net      Columns, x (um)                 Rows, y (um)
=======  ==============================  =================================
VSS      25, 125                         25 to 375, every 50 (8 rows)
VSS      225 to 825, every 100           25, 75, 125
VDD      75, 175                         25 to 375, every 50 (8 rows)
VDD      275 to 875, every 100           25, 75, 125
=======  ==============================  =================================

Sign-off feeds each bump at three points of its strap, at its centre and
7 um above and below it. The top's static drop was 1.53% on ``VDD`` and
1.33% on ``VSS`` in its whole sign-off run of 2026-12-23 on the layouts of
commit e3debb8, within the 2.0% share of the top.

Requirement on the bank macro
=============================

Each slice returns a line's beats from its bank in three stages: the read in
the bank, the word on the bank's read port ``rd_out``, and the return
register. A read is issued only if the read port or the return register will
be free when the word arrives. The return register takes the word when it is
empty or when the home takes its beat at the same edge. While the slice's
``home_ret_ready`` is low and the return register is full, the word stays on
``rd_out``, for as long as the home holds ready low. Meanwhile no read is
issued to that bank, but the data path keeps writing arriving beats into it.
The data return therefore requires the following of
``fakeram7_64x256``:

* After a rising ``clk`` edge with ``ce_in`` = 1 and ``we_in`` = 0, ``rd_out``
  carries the addressed word from the end of the clock-to-output delay.
* ``rd_out`` keeps that word after every later rising edge with ``ce_in`` = 0,
  whatever ``we_in``, ``addr_in`` and ``wd_in`` are, and after every rising
  edge with ``ce_in`` = 1 and ``we_in`` = 1 to another address, until the
  next read.
* After such an edge ``rd_out`` may move only if it is back at the word
  within the clock-to-output delay. Timing checks the path from ``rd_out`` to
  the return register from every edge, so such a glitch is covered.

The waiting word's own address is not written, because its slot stays
reserved until beat 1 of the line is taken. Only a stray beat (*Mayon-SMC
interface*, section Requirements on the partners) can write it, and that
line is undefined anyway. Memory BIST does not depend on the requirement,
since the collar compares a test read in the cycle after the read.

A memory whose output follows the write data or the old word on a write, or
does not hold while disabled, returns a wrong beat to the home, with no error
recorded. The views of the kit's macro neither state nor exclude this:

======================================  ===================================================
View                                    What it shows
======================================  ===================================================
Liberty (typical corner only)           A RAM of 64 words of 256 bits, read through
                                        ``addr_in`` and written at ``clk``. One arc from the
                                        rising ``clk`` to ``rd_out`` (218 ps) with no
                                        condition on ``ce_in`` or ``we_in``, so timing lets
                                        ``rd_out`` change after every edge. Setup and hold
                                        of 50 ps on every input. Nothing on the value of
                                        ``rd_out`` after a write or a disabled edge.
Verilog model                           Ports alone, as a black box. No behaviour.
The kit's behavioural models of five    ``rd_out`` takes the word stored before the edge at
other ``fakeram7`` macros               every enabled edge, writes included, and turns
                                        unknown after every edge with ``ce_in`` = 0. A bank
                                        that behaved so would break both assumptions.
The project's model                     Holds ``rd_out`` from one read to the next by
(``tb/models/fakeram7_64x256.sv``)      construction. The benches, the netlist runs and
                                        sign-off's simulations use it, so none of them can
                                        show the dependence.
======================================  ===================================================

``fakeram7_64x256`` is the kit's stand-in for a memory. The memory that takes
its place in the chip must meet the requirement above, as its datasheet
states it, before the block is used with it.

Estimates
=========

The bank macro has a Liberty view for one typical corner only (0.7 V, 25 C),
which serves at SS and FF as well, with a derate of 10% on its cell delays
against 5% on the rest of the block. Every figure that rests on it is an
estimate: setup and hold into and out of the banks, the top's Liberty views
on those paths, bank power and the drop over the banks. The bank's Liberty
gives about 2.9 mW when it is clocked every cycle, against 2.5 mW assumed at
full rate.

The top's power and static drop take each tile's power from the tile's own
sign-off run (7.042 mW at TT on the ``workload`` test, one tile's share of
the peak workload) and each bank's from its Liberty view, so the top's
figures of 134.8 mW at the bench's workload and of its drop are estimates,
as is the drop of both levels summed at 1.25 times the peak workload (2.26%
on ``VDD`` and 1.98% on ``VSS``). These figures come from the whole sign-off
runs of 2026-12-23 on the layouts of commit e3debb8, whose record gives their
detail.
