=========================
Mayon-SMC design review
=========================

The plan was reviewed against the requirements before design work, and again
after the reset scheme and the BIST drain were changed. Each fault below was
shown with a failing case. Top bench runs, tile bench runs and the protocol
models (``make model``) are named as in the testbenches, and sign-off checks
by their names in the sign-off command. Where the covering check has not run
yet, the table says so.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A response with its data bit arrives while its beats wait behind a busy bank. The combined response leaves, the return starts, and the slice receives the slot's previous line.
     - high
     - The top keeps a reserved bit and a written bit per beat for each slot. A line starts only when both beats are written.
     - top ``late_beats`` (beats 0 to 40 cycles after the response, all four links loaded), message model with unordered response and data channels
   * - 2
     - An entry is picked at *t* + 1, but its compare still sees it complete, so it is picked again at *t* + 2. Two combined responses carry one transaction ID and the entry is freed twice.
     - high
     - The in-use bit is cleared at the edge that registers the pick, and an entry is complete only while in use.
     - merge pipeline model, tile ``reuse`` (immediate reuse, combined responses counted per transaction ID)
   * - 3
     - A duplicate response lands after its entry was reallocated to a probe that does not expect that quadrant, so the entry never completes. A beat for an unreserved slot overwrites another line.
     - high
     - Quadrant probes and responses carry the entry's generation bit. Responses for a free entry, of the wrong generation, from an unexpected quadrant or repeating a quadrant are dropped and counted, and so are beats for an unreserved slot or a beat already written.
     - tile ``errors``, top ``errors`` (late duplicates, responses for free entries, data from two quadrants, data for an opcode without a slot)
   * - 4
     - A slice sends 32 slot-reserving probes whose lines all come back clean. No slot is freed, the 33rd such probe stalls for good, and a BIST drain never ends.
     - high
     - A combined response without data releases its slot at once.
     - tile ``slots`` (40 clean slot-reserving probes, then one more that must be taken)
   * - 5
     - With the engine's own hold time of about 10 cycles, 48 entries carry 3.62 probes per cycle, 90.6% per link, which the first throughput bar of 90% passed.
     - high
     - ``MERGE_ENTRIES`` is sized from the engine's own hold time, 9 cycles in effect, which needs 53 entries for balanced traffic. The goal is 98% of min(1, N/48). With random quadrants no accepted value reaches it (case c), so the value is 56.
     - top ``throughput`` (``FIGURE link_probe_pct``) and the goal ``link_rate_vs_entries`` of the sign-off ``goals`` check
   * - 6
     - In-order link buffers block whenever two heads want one bank. A queue model carried 0.75 to 0.78 beats per link per cycle, so the workload ran below the peak and the IR check was made below its load.
     - high
     - Any held beat whose bank is free may be written (0.975 in the model at five places). Reads get at least every other cycle while a line waits. The clean half of the workload uses an opcode without a slot. The run prints the rates it reached, and the IR figure is scaled by any shortfall.
     - top ``workload`` (``FIGURE peak_probe_pct`` and ``FIGURE peak_beat_pct``, both 100.00 at commit 8578f61), and the sign-off ``ir`` check at the workload's power, which has not run yet
   * - 7
     - ``core_rst_n`` pulses with probes and beats in the mesh. The credit counter restarts while old credits return, and entry 0, reused after release, is completed by a stale response.
     - high
     - ``core_rst_n`` is shared with the link partners and home slices, and both ends restart their credit counts. The generation bit and the drops of finding 3 catch what still arrives.
     - top ``reset_core`` (reset under load on all four links, a probe in the first cycle after release, credit counts bounded by assertion)
   * - 8
     - The reset asserts between two edges while a slice holds probe valid. The registered ready is still high at the next edge, so the home counts the probe taken while the same edge clears the skid buffer. AWREADY, WREADY and ARREADY do the same.
     - high
     - The synchronized reset forces every ready, valid and credit output of its domain low.
     - top ``reset_core`` and ``reset_axi`` (reset at random points in the cycle under traffic, no handshake while in reset, an access in the first cycle after release)
   * - 9
     - With ``tap_trst_n`` released through a synchronizer, the TAP is still in reset at the first two TCK edges, so a tester driving TMS from the first edge reads no IDCODE.
     - medium
     - The TAP's flops are reset directly by ``tap_trst_n``, with recovery and removal timed against ``tck``.
     - top ``jtag`` and ``reset_tap`` (IDCODE and BYPASS from the first TCK edge after release) on RTL, and on the synthesized and final netlists by the sign-off ``gatesim`` check, which needs the final netlist and has not run yet
   * - 10
     - Eight packed banks at 1.6 W/mm\ :sup:`2` with point sources at the bumps give about 3% drop for the banks alone, over the top's 2.0% share.
     - medium
     - The banks are spread apart, each bump feeds its pad footprint, and the straps over the banks are to be sized from an IR run on the floorplan. The bank's Liberty power (about 2.9 mW) already covers the 2.5 mW, so nothing is added. The first placement puts the banks one bump cell apart across the arm and about two thirds of one up it, because a wider gap placed worse.
     - the sign-off ``ir`` check on the top, listed as pending because part of the bump pads lies off the M9 straps. No IR run has been made at the present bank spacing.
   * - 11
     - Link buffers six deep, data return registers and return queues come to 9,696 flops, and the arbiters, router, slot interface, AXI4-Lite and BIST add about 1,550, so one chain exceeds 1,400.
     - medium
     - All top flops stay under 11,200. The link buffers are five places deep and the return-order queues sit in the tiles. Synthesis of commit 8578f61 counts 11,006.
     - the register count that ``make top-synth`` reports, and the chain limits of the floorplan check (``make tile-check`` and ``make top-check``, run by ``make ci``)
   * - 12
     - 2,112 bank input pins each need 50 ps of hold at every corner, about five buffers each, over 700 um\ :sup:`2` against about 5,000 um\ :sup:`2` of top cells, above the 7% limit.
     - medium
     - The banks are clocked about 60 ps ahead of the registers that drive them.
     - not covered yet. The top's flow stops at placement, and no script measures the hold buffers' share of the cell area yet.
   * - 13
     - The size check allows 1.5 times the locked cell count, so locking twice the estimate let synthesis reach three times it, more than one level fits on the machine.
     - low
     - ``cells`` is locked at 49,333 for the tile and 42,667 for the top, so the ceiling is twice each estimate.
     - the sign-off ``size`` check (19,943 cells in the tile and 37,442 in the top at commit 8578f61)
   * - 14
     - A one-cycle core event between two ``axi_clk`` edges is never counted by a counter on the AXI clock.
     - low
     - Counters and error bits live in the core domain and are read over related-clock paths.
     - top ``errors`` (events on consecutive core cycles, counts checked)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - a
     - A probe is in the input register when a BIST start arrives. The tiles look idle because no entry is in use, the banks are taken, and the probe's dirty beats land during March C-.
     - high
     - ``tile_idle`` counts probes in the input buffers and input register as busy. The drain waits for every tile to be idle for four cycles in a row after the hold.
     - top ``bist`` (a dirty-capable probe taken in the same cycle as an AXI BIST start)
   * - b
     - ``axi_rst_n`` falls near an ``axi_clk`` edge while a BIST-start write is in the slave. The asynchronous assertion can leave flops that feed the live core domain in a disturbed state.
     - high
     - Both edges of each reset are synchronized, so the reset takes effect two edges after the port falls (three in the core domain, which registers it once more locally).
     - top ``reset_axi`` and ``reset_core``
   * - c
     - With random quadrants, probes waiting in the fan-out queues also hold entries, so the throughput run may stay below 98% at every accepted entry count.
     - high
     - Open. At N = 56 the throughput run gives ``FIGURE link_probe_pct`` 94.76 (seed 1, commit 8578f61), against 98%, and fewer entries carry no more. ``MERGE_ENTRIES`` is set to 56, the largest accepted value, to come closest. The throughput goal is not met.
     - top ``throughput`` and the sign-off ``goals`` check
   * - d
     - A new run clears the BIST results while the TAP's synchronized ``done`` is still 1, so the TAP reads cleared results as a finished run.
     - medium
     - The last run's results are kept until the end of the next run and updated one cycle before ``done`` rises.
     - top ``bist`` (TAP capture of ``BIST_STATUS`` right after an AXI start)
