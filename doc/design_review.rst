=========================
Mayon-SMC design review
=========================

The plan was reviewed against the requirements before design work, and again
after the reset scheme and the BIST drain were changed. Each fault below was
shown with a failing case. The protocol models (``make model``) later found
the faults of the third table and found the first review's faults again. Top
and tile bench runs are named as in the testbenches, model runs as
``make model`` reports them, and sign-off checks by their names in the
sign-off command. Where the covering check has not run yet, the table says
so.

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
     - top ``late_beats`` (beats 0 to 40 cycles after the response, all four links loaded), model ``messages`` with unordered response and data channels, and ``messages-return-before-written``, which finds the fault without the written bits
   * - 2
     - An entry is picked at *t* + 1, but its compare still sees it complete, so it is picked again at *t* + 2. Two combined responses carry one transaction ID and the entry is freed twice.
     - high
     - The in-use bit is cleared at the edge that registers the pick, and the same edge takes the entry out of the registered complete vector. Clearing the in-use bit alone is not enough, because the compare of the pick cycle still sees the entry in use.
     - model ``merge``, and ``merge-picked-stays-complete``, which finds the double pick when the complete vector is loaded from the compare alone. Tile ``reuse`` (a lone probe to one quadrant with exactly one combined response, then immediate reuse with combined responses counted per transaction ID)
   * - 3
     - A duplicate response lands after its entry was reallocated to a probe that does not expect that quadrant, so the entry never completes. A beat for an unreserved slot overwrites another line.
     - high
     - Quadrant probes and responses carry the entry's generation bit. Responses for a free entry, of the wrong generation, from an unexpected quadrant or repeating a quadrant are dropped and counted, and so are beats for an unreserved slot or a beat already written. The drops are best effort, since the generation bit covers one reuse and beats carry none (m1 and m2).
     - tile ``errors``, top ``errors`` (copies while their entry holds the same or the next probe, responses for free entries, data from two quadrants, data for an opcode without a slot), and ``messages-no-generation-check`` and ``merge-no-generation-check``, which find the fault without the generation check
   * - 4
     - A slice sends 32 slot-reserving probes whose lines all come back clean. No slot is freed, the 33rd such probe stalls for good, and a BIST drain never ends.
     - high
     - A combined response without data releases its slot at once.
     - tile ``slots`` (40 clean slot-reserving probes, then one more that must be taken), and ``messages-no-release``, which finds the fault without the release
   * - 5
     - With the engine's own hold time of about 10 cycles, 48 entries carry 3.62 probes per cycle, 90.6% per link, which the first throughput bar of 90% passed.
     - high
     - ``MERGE_ENTRIES`` is sized from the engine's own hold time, 9 cycles in effect, which needs 53 entries for balanced traffic. The goal is 98% of min(1, N/48). With random quadrants no accepted value reaches it (case c), so the value is 56.
     - top ``throughput`` (``FIGURE link_probe_pct``) and the goal ``link_rate_vs_entries`` of the sign-off ``goals`` check
   * - 6
     - In-order link buffers block whenever two heads want one bank. A queue model carried 0.75 to 0.78 beats per link per cycle, so the workload ran below the peak and the IR check was made below its load.
     - high
     - Any held beat whose bank is free may be written (0.975 in the model at five places). Writes go before reads, and a read takes a cycle without a write. The clean half of the workload uses an opcode without a slot. The run prints the rates it reached, and the IR figure is scaled by any shortfall.
     - top ``bank_order`` (``FIGURE drain_beats_per_link_cycle``, 0.94 to 0.96 over seeds 1 to 24 at commit aa1216f), top ``workload`` at the peak and at 90% of it with late beats (``make workload-seeds``, 100% of probes and beats on seeds 1 to 4 at commit aa1216f), and the sign-off ``ir`` check at the workload's power (passed in the whole runs of both levels of 2026-12-23, *Runs*)
   * - 7
     - ``core_rst_n`` pulses with probes and beats in the mesh. The credit counter restarts while old credits return, and entry 0, reused after release, is completed by a stale response.
     - high
     - ``core_rst_n`` is shared with the link partners and home slices, which are in reset with the engine and deliver no message or credit from before the reset after it, and both ends restart their credit counts. Only this shared reset keeps old messages out. The generation bits restart at 0, so a response from before the reset can match the first allocation of its entry after it, and the drops of finding 3 give no protection across a reset.
     - top ``reset_core`` (reset under load on all four links, a probe in the first cycle after release, credit counts bounded by assertion), whose partner model clears every pending response, beat and credit at the reset. Its responses from before the reset go only to tiles that hold no entry yet, so they test the drop for a free entry and nothing more. Model ``messages`` resets all parties together, and ``messages-quadrants-skip-reset`` finds the credit overflow when the quadrants are left out.
   * - 8
     - The reset asserts between two edges while a slice holds probe valid. The registered ready is still high at the next edge, so the home counts the probe taken while the same edge clears the skid buffer. AWREADY, WREADY and ARREADY do the same.
     - high
     - The synchronized reset forces every ready, valid and credit output of its domain low.
     - top ``reset_core`` and ``reset_axi`` (reset at random points in the cycle under traffic, no handshake while in reset, an access in the first cycle after release)
   * - 9
     - With ``tap_trst_n`` released through a synchronizer, the TAP is still in reset at the first two TCK edges, so a tester driving TMS from the first edge reads no IDCODE.
     - medium
     - The TAP's flops are reset directly by ``tap_trst_n``, with recovery and removal timed against ``tck``.
     - top ``jtag`` and ``reset_tap`` (IDCODE and BYPASS from the first TCK edge after release) on RTL, on the synthesized and final netlists by the sign-off ``gatesim`` check (passed in the whole runs of the top, *Runs*), and on the final netlists by ``make netsim-top-idcode``
   * - 10
     - Eight packed banks at 1.6 W/mm\ :sup:`2` with point sources at the bumps give about 3% drop for the banks alone, over the top's 2.0% share.
     - medium
     - The banks are spread apart, each bump feeds its pad footprint, and the straps over the banks are to be sized from an IR run on the floorplan. The bank's Liberty power (about 2.9 mW) already covers the 2.5 mW, so nothing is added. The first placement puts the banks one bump cell apart across the arm and about two thirds of one up it, because a wider gap placed worse.
     - the sign-off ``ir`` check on the top, listed as pending because part of the bump pads lies off the M9 straps. No IR run has been made at the present bank spacing.
   * - 11
     - Link buffers six deep, data return registers and return queues come to 9,696 flops, and the arbiters, router, slot interface, AXI4-Lite and BIST add about 1,550, so one chain exceeds 1,400.
     - medium
     - All top flops stay under 11,200. The link buffers are five places deep and the return-order queues sit in the tiles. Synthesis of commit 8e3856e counts 11,148.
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
     - Up to commit a87ab91 the throughput run gave ``FIGURE link_probe_pct`` 94.76 at N = 56 (seed 1), against 98%, and fewer entries carried no more. From commit 468e825 a probe waits in one of 24 places of the tile without an entry and is allocated only as it moves into the fan-out queues, in per-quadrant order (*Mayon-SMC interface*, section Probes from a home slice). At N = 56 the run gives 99.47 at seed 1 and 98.29 to 99.47 over seeds 1 to 5 (commit 9b5ddf3). The input model checks the waiting places edge by edge, and the message and merge models take them as one waiting place and as the input register (*Mayon-SMC specification*, section Protocol models).
     - top ``throughput`` and the sign-off ``goals`` check; the tile bench for the new ordering rule; model ``input`` and its variants
   * - d
     - A new run clears the BIST results while the TAP's synchronized ``done`` is still 1, so the TAP reads cleared results as a finished run.
     - medium
     - The last run's results are kept until the end of the next run and updated one cycle before ``done`` rises.
     - top ``bist`` (TAP capture of ``BIST_STATUS`` right after an AXI start)

Protocol model findings
=======================

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - m1
     - A quadrant's response is repeated after its entry has been allocated twice more, which can take less than ten cycles with probes that have no sharers. The generation bit matches again, the copy is merged into an unrelated probe, and that probe's own response is dropped as a repeat. A copy with the data bit, merged into a probe that holds a slot, would stop the slice's data return at a line that no quadrant sends, which is reasoning and not a model result.
     - high
     - None in the engine, because a wider generation field would only move the bound. The interface requires the mesh to deliver exactly one partial response per quadrant probe and never a copy, and states the outcome of a copy.
     - model ``messages`` (copies limited to one reuse) passes, and ``messages-duplicate-any-age`` and ``merge-duplicate-any-age`` find the merge. Tile ``reuse`` repeats each response after exactly one reuse of its entry and expects it dropped and counted. Top ``errors`` sends each copy only while its entry holds the same probe or visibly the next one, and fails if a copy is merged. A copy after two reuses has an undefined outcome, which no bench can check. Tile ``reuse`` sends one without the data bit into a probe that expects its quadrant, and checks only that one combined response arrives and that every later transaction completes. The copy with the data bit, which stops the data return, is not run.
   * - m2
     - A quadrant sends a beat for a free slot, a probe reserves the slot before the beat is checked, and the beat is written into the new line. The line's own beat is then dropped as already written.
     - medium
     - None in the engine. Beat tags carry no generation, and adding one would change the data link's tag. The interface allows beats only for a response with its data bit set and with its probe's slot, and makes the lines concerned undefined.
     - model ``messages`` (stray beats checked before the slot is reserved again) passes, and ``messages-stray-beat-any-time`` finds the write. Top ``errors`` sends beats for slots that no probe holds while the tile is idle and expects them dropped and counted, and top ``bist`` sends such beats during the test with the slices paused, so that they are checked while their slots are free. The line that a stray beat reaches is undefined, which no bench can check. Top ``errors`` sends a stray beat for a slot that a new probe holds, and checks that the line is still returned in its place, that the line's own beat is dropped and counted, and that every later transaction completes. A stray beat that waits while its slot is reserved again cannot be timed from the ports and is not run.
   * - m3
     - Two quadrants answer one probe with data. The line may mix their beats, and beats still in flight once it is returned land in the slot's next line. Beats sent for a probe without a slot carry slot 0 and land in the line of a probe that holds slot 0.
     - medium
     - None in the engine, which cannot tell the two quadrants' beats apart. ``err_data_repeat`` and ``err_data_no_slot`` stay, and the interface makes the line, the slot's next line and the next line from slot 0 undefined.
     - ``messages-data-from-two`` and ``messages-data-without-slot`` find the writes. Top ``errors`` checks both flags and ``ERR_STATUS``. The lines concerned are undefined, which no bench can check. Top ``errors`` also holds the second quadrant's beats back until the slot's next probe holds it, and sends the beats of a probe without a slot while another probe holds slot 0. It checks that those lines are still returned in their places and that every later transaction completes.
   * - m4
     - The data path stops writing beats and returning credits when the BIST drain starts. A line whose beats are still on their way is never completed, its slot is never freed, and the drain never ends.
     - high
     - The data path works through the drain and stays off the banks only during the test.
     - model ``messages`` (drain with the deadlock check) passes, and ``messages-drain-stops-data-path`` finds the deadlock. Top ``bist`` streams dirty-capable probes on four slices across a start edge and holds the beats of one probe taken at the start edge back for 200 cycles after its response, until the other slices' lines are returned. A ``STATUS`` read must show the drain between those lines and the held one, the run must end, and the held line must be returned at least 640 cycles (one March C- run) before ``done`` is read.
   * - m5
     - With a drain count of two idle cycles, a probe taken at the first edge after the start edge still waits in a tile's input register when the banks are taken.
     - low
     - None needed. The count is four against a least of three, which leaves one cycle of margin. A further register on the idle path that counts from the start edge would use it up.
     - ``messages-idle-two-cycles`` finds the early test and ``messages-idle-three-cycles`` passes. The drain controller's margin is from a hand count. Top ``bist`` offers a dirty-capable probe on four slices at the start edge and at each of the three edges after it. Every probe taken at those edges must return its line at least 640 cycles before ``done`` is read, so none can be pending when the test starts. No probe may be taken from the fourth edge until the test ends, and those left waiting must complete after it. At commit 81b62e0 each slice takes a probe at the start edge and at the edge after it.

Bench findings
==============

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 25 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - b1
     - The interface allowed a core reset pulse of two rising edges, but the core reset acts at the third edge after the port falls. Partners that leave their own reset with the port then still took combined responses and quadrant probes at that edge, for requests that they had dropped, and the link arbiter's ``credits_bounded`` assertion failed.
     - medium
     - The interface now requires a core reset pulse of at least three rising edges, and two for the AXI reset, whose reset acts at the second edge. The RTL is unchanged.
     - Top ``reset_core`` gives eight pulses of exactly three edges amid traffic and checks every transaction and the registers afterwards.

Review of the waiting places
============================

The change of commit d60364b, which keeps taken probes in 24 waiting places
and allocates them through an input register, was reviewed from the
requirements, *Mayon-SMC specification* and *Mayon-SMC interface* alone. The
review reported the five cases below. Each was then run as a bench case on
the RTL of commit d60364b, and where the documents were wrong they were
corrected. The review's other cases (order from one slice, fan-out overflow,
fairness in a tile, entries or slots exhausted, all places full, latency,
the BIST drain with probes waiting, a core reset in traffic, error drops and
the scan budget) held.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - p1
     - One slot is free. Probe A, which reserves a slot, moves into the input register at edge *e*, and B, which also reserves one for another quadrant, is taken at *e*. If B qualified on a slot that stays free only until A reserves it at *e* + 1, B would share A's slot, go without one, or wait in the input register and hold back every later probe of the slice.
     - high as reported, not a fault of the RTL
     - None in the RTL. A probe that reserves a slot qualifies only when a slot is free besides the one that the probe in the input register reserves, so B waits in its place and probes that need no slot pass it. The interface's rule said only that a slot must be free, and it now states this condition, as the specification's unit table does. The review's proposed assertion in the RTL was not added, because the RTL is frozen. The allocator's own slot condition never acts behind this rule: a copy of the RTL without it passes every tile run.
     - tile ``last_slot`` passes (eight rounds, the first two with A and B on quadrants 0 and 2 and ``SnpQuery`` on quadrant 1, the others random, the other slots held either by unanswered probes or by lines the top does not take). B waits at least 30 cycles and is sent three cycles after the first slot freed, and the bench asserts at every reservation that the slot is free. The run fails on copies of the RTL that give the slot again (``slot 31 reserved while still in use``), allocate without a slot (``B for quadrant 2 sent with slot 0 at edge 53 while no slot was free``) or hold B in the input register (``C for quadrant 1 not sent within 20 cycles behind B``). The lines are not checked at the top.
   * - p2
     - The specification's die, utilization, chain and slack figures of the tile came from the build of commit 8578f61, before the waiting places, and the new read-out path into the input register was neither listed nor timed.
     - medium
     - The specification gives the tile's figures from the layouts of commit fdebe09 (die 79.974 x 105.03 um, 68% at the floorplan and 78.7% routed, 11,024 flops in chains of 1,377 to 1,378) and the read-out path's slack at SS, +27.9 ps.
     - the tile's whole sign-off run on the layouts of commit fdebe09 (SIGNOFF PASS, setup +24.1 ps at SS), and a timing session in OpenROAD on that run's final layout and SS extraction, which gives the same worst slack and +27.9 ps on the read-out path
   * - p3
     - The interface accepted 24 to 56 entries without saying that the throughput goal needs more than the balanced figure. At 48 entries the balanced rule carries 92.3% of the link rate.
     - medium
     - Both documents now state that the goal is met from 55 entries and missed at 54 and below. Measured with random quadrants, 52 entries carry about 95.7% and 48 about 90%, so the balanced figure of 52 is not enough either. The value stays 56.
     - ``make throughput-entries`` (the top bench's ``throughput`` run on package copies with ``ENTRIES_PER_TILE`` changed, seeds 1 to 3, in the project's simulator, 31 s), and the same run by hand in the sign-off bench check's simulator (``verilator --binary --timing`` with the package copy in place of ``rtl/common/smc_pkg.sv``, since the top has no parameter for the entries that ``-G`` could set): 89.91 to 90.16 at 48, 95.60 to 95.80 at 52, 97.39 to 97.86 at 54, 98.44 to 98.69 at 55, 99.21 to 99.47 at 56. In the project's simulator seed 2 at 56 gives 97.97, under the goal, while 55 meets it at every seed.
   * - p4
     - The specification quoted 200 single-quadrant probes in 266 cycles, which does not follow from its own room rule (two probes in three cycles).
     - low
     - The figure is 299 cycles, which the specification now gives, and the interface states the rate of two probes in three cycles.
     - tile ``basic`` (200 slot-reserving probes for quadrant 0 with its grant high: 299 cycles, at most one probe in the fan-out queue, asserted at most two at every edge). The same run given the RTL of commit a87ab91 sends them in 200 cycles and fails the check.
   * - p5
     - The documents disagreed on whether the input register counts as a waiting place and toward ``tile_idle``, so a lone probe in the input register could read as idle, and a probe for a free quadrant was said to pass even when every place was full.
     - low
     - None in the RTL, which counts the input register toward ``tile_idle`` and takes 25 probes (the input register and 24 places) while every entry is in use. The interface now says so, and that a probe for a free quadrant passes while a place is free.
     - tile ``reuse`` (25 of 26 probes taken with every entry held), which gives 24 on a copy whose ready falls one place early, and tile ``hold`` (``tile_idle`` low at the four edges after a lone probe is taken, ``0000``, and a probe for a free quadrant not taken while the places are full), which reads ``0100`` on a copy that leaves the input register out of ``tile_idle``
