===============================
Mayon-SMC integration notes
===============================

Mayon-SMC is delivered as one hard block (``smc_top``) with eight instances of
one hard tile (``smc_tile``) inside it. Its outline is an L in a box of
900 x 400 um, and the notch, from (216, 151.74) um to the top right corner,
takes the home cluster's directory array. All home-side ports lie on the two
notch edges, quadrant links 0 and 1 on the bottom edge, and links 2 and 3,
control, test, clocks and resets on the left edge. Each tile is
79.974 x 82.620 um, and the tiles stand in one row under the notch edge.
Power comes from the chip's bump array at 50 um pitch through the block's M8
and M9 straps. The block's signals use M1 to M7. Port behaviour is defined in *Mayon-SMC interface*,
and the design in *Mayon-SMC specification*.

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
block has half a period less. Every port is characterized with a
``BUFx4_ASAP7_75t_R`` driver and a 5 fF load. ``core_rst_n`` and ``axi_rst_n``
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
``tap_trst_n``     tester or chip TAP chain    low, or five ``tck`` cycles with TMS high
=================  ==========================  ===========================================

The resets are independent and may be applied in any order. The effect of
each one alone is given in *Mayon-SMC interface*, section Resets.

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
each level. In the first placement the tile's chains hold 1,053 to 1,054
flops and the top's own chains 1,369 to 1,371 cells. Lockup latches are
already placed where a chain crosses from ``core_clk`` to ``axi_clk``. The TAP's flops are not scanned, so
``tap_trst_n`` should be held low during scan test.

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
every scanned flop. The chain definitions view gives the order of each chain.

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
register map is in *Mayon-SMC interface*.

Views handed over
=================

======================  ===============  ==============================================
View                    Levels           Notes
======================  ===============  ==============================================
GDS                     tile, top        top merged with the tiles and banks
LEF abstract            tile, top        pins, blockages up to M7, supply pins
Liberty                 tile, top        one per corner, SS and FF
netlist                 tile, top        final, with scan stitched
SPEF                    tile, top        extracted, per corner
SDC                     tile, top        one per mode: ``func``, ``shift``,
                                         ``capture``, and ``bist`` for the top
chain definitions       tile, top        order and length of each chain
BIST and TAP map        top              *Mayon-SMC interface*, sections Memory BIST
                                         and TAP
======================  ===============  ==============================================

The Makefile builds these views from a clean checkout. Tile views are only
needed to integrate the top as a hierarchy, and a flat integration takes the
top's views alone.

Estimates
=========

The bank macro (``fakeram7_64x256``) has an abstract Liberty model for one
typical corner only (0.7 V, 25 C), which is used at the SS and FF corners as
well. Every figure that rests on it (bank power, the IR drop over the banks,
bank setup and hold) is an estimate and is marked so wherever it is given.
The bank's model gives about 2.9 mW when clocked every cycle, against 2.5 mW
assumed at full rate. Until the tiles are routed, the top's IR run uses
an estimate of their power. The sizes and cell counts in the specification
come from the first placement of both levels (commit 8578f61), and neither
level has been routed yet, so their routed timing, hold and IR figures are
still to come.
