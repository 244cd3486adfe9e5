========================
Mayon-SMC verification
========================

Each level has its own testbench, ``smc_tile_tb`` for one tile and
``smc_top_tb`` for the engine. A bench plays everything around its level with
seeded random traffic (at the top the home slices, the quadrants, an
AXI4-Lite master and a TAP controller) and checks what the design sends
against a transaction-level reference model, ``smc_ref_model``, which both
benches share. The model takes each probe as it is accepted and predicts its
quadrant probes, its combined response and, at the top, the line that follows
a response with data, the counters and the error bits. The random numbers
come from a generator of the bench's own, so a seed gives the same run in
every simulator.

A bench is run once for each plusargs entry in its level's design
description: seven runs for the tile (``basic``, ``reuse``, ``errors``,
``slots``, ``last_slot``, ``hold``, ``workload``) and eleven for the top
(``workload``, ``throughput``, ``latency``, ``reset_core``, ``reset_axi``,
``reset_tap``, ``errors``, ``late_beats``, ``bist``, ``jtag``,
``bank_order``). The sign-off
command builds the benches in Verilator and judges them in three checks. The
``workload`` run of each level drives the engine's peak, or one tile's share
of it (*Mayon-SMC specification*, section Tile power), and gives the
activity from which that level's power is taken. The tile's run also fails
when it falls below 99% of any per-tile peak rate.

==========  ====================================================================
Check       Passes when
==========  ====================================================================
bench       every run ends with ``BENCH PASS``, with no error, failed assertion
            or watchdog
coverage    the runs together reach 90% of the RTL's lines and branches
mutants     the runs catch at least 26 of 30 mutants drawn over all modules
            and 14 of 20 drawn from the control logic
==========  ====================================================================

A mutant is caught when a run fails or hangs with it. ``make bench`` runs the
bench and mutant checks of both levels. The protocol models, which explore
the messages, the merge pipeline and the probe input at small sizes, are
described in *Mayon-SMC specification*, section Protocol models.

After its long pulses, the core reset run gives eight short ones amid traffic,
each low at exactly three rising edges of ``core_clk``, the least that
*Mayon-SMC interface* allows. The bench's partners leave reset with the port,
and a pulse of two edges, which the interface allowed before, handed them the
engine's last messages at the third edge, when the engine's reset acts. The
rule was raised to three edges for the core reset.

In every run the bench checks each AXI4-Lite transfer against the core
resets of three or more low edges, counting *E1* as the first core edge after
the fall. None may complete at *E4* or later while the port is low, or at *R1*
to *R3*, so the slave takes nothing after *Ed* in either phase of ``axi_clk``.
The assertion ``no_transfer_in_core_reset`` in the slave states the same rule
from the core's reset stage. A hold cut to the chain's first stage, which
took requests at *R2* and *R3*, failed both with seed 1.

Probe order and the waiting places
==================================

A tile keeps the probes that it has taken and not yet allocated in 24 waiting
places and an input register, and sends each quadrant a slice's probes in the order in which they
were taken (*Mayon-SMC interface*, section Probes from a home slice). The
model takes a quadrant probe only from the oldest probe of its tile that still
owes one to that quadrant, so every run at both levels checks that order.
Probes for other quadrants, and probes without sharers, are free to pass. The
rest of the rule is checked in these runs.

=========  =====  ==============================================================
Run        Level  Check
=========  =====  ==============================================================
reuse      tile   With no answers, probes offered one at a time fill the
                  entries. With every entry held, 26 probes are then offered
                  back to back, and ready falls after 25 of them, one in the
                  input register and 24 in the places. Each freed entry goes
                  to the oldest waiting probe and lets exactly one more probe
                  in.
hold       tile   A lone probe keeps ``tile_idle`` low at every edge while it
                  passes a place and the input register. With a quadrant's
                  grant withheld, a probe for another quadrant is sent within
                  the tile's 4 cycles, a waiting probe for the busy quadrant and
                  a second one holds back a later probe for the second, ready
                  falls with 24 probes waiting besides the two in the fan-out
                  queue, and ``tile_idle`` stays low. A probe for a free
                  quadrant offered then is not taken. A probe for a free
                  quadrant then passes from each of the 24 places in turn, with
                  the other 23 holding older probes.
slots      tile   With every slot held, a probe that needs one holds back a
                  later probe for its quadrant but not one for another quadrant,
                  and takes the freed slot first. From each of the 24 places in
                  turn it lets a probe for a free quadrant pass.
last_slot  tile   With one slot free and the others held by unanswered probes
                  or by lines that the top does not take, two slot-reserving
                  probes for different quadrants are taken at consecutive edges,
                  then a probe without a slot for a third quadrant. The first
                  takes the free slot, the third is sent within 4 cycles, and
                  the second is sent only after a slot is freed. Every
                  reservation is asserted to name a free slot.
basic      tile   200 slot-reserving probes for quadrant 0, with its grant
                  always high, are sent in 299 cycles (two in three), and the
                  reservations show at most two of them in the fan-out queue at
                  any edge. Then 24,000 cycles with a probe offered on every
                  cycle, answers 60 to 120 cycles late and grants withheld in
                  bursts of up to 10 cycles keep the places full, so that probes
                  pass one another between every pair of places.
latency    top    With every credit of a link out, a slice still takes 16
                  probes for it, and a probe for another link from the same
                  slice is sent within 6 cycles. With every slot of each tile
                  held, a probe for a free link is sent from each of the 24
                  places in turn while the other places wait.
=========  =====  ==============================================================

Data path and resets of the registers
=====================================

The top's data path takes any held beat whose bank is free and writes before
it reads (*Mayon-SMC specification*, section Link buffers and beat credits),
and its registers in the core domain are neither read nor written while that
domain is in reset (*Mayon-SMC interface*, section Resets). These runs check
both at the ports. Each check failed on the RTL of release 1.0 at 56 and at 24
merge entries, in the project's simulator with seeds 1 and 2, and passes on
the RTL of commit aa1216f.

==========  =====  ==============================================================
Run         Level  Check
==========  =====  ==============================================================
bank_order  top    Slice 7 holds a line for each link and slice 4 three lines on
                   one link, none ready to be read. Beat 0 of each bank-7 line is
                   sampled on the four links at one edge and the three bank-4
                   beats on the chosen link at the next three, after a fifth
                   bank-7 beat on that link two edges before, so that bank 7
                   serves that link last. The link's credits must come back
                   three to five edges after the first, and all four within six.
                   Each link takes the part in turn.
bank_order  top    With every slot reserved and every home's ``home_ret_ready``
                   low, the 512 beats go in random order on four links, each as
                   soon as a credit allows, with each slice's first line in
                   return order last. They must drain at 0.90 beats per link per
                   cycle or more (``drain_beats_per_link_cycle``).
bank_order  top    Tile 2's 62 other beats go back to back on one link, once
                   behind its first line in return order, which waits for its
                   home on the read port and in the return register, and once
                   before it. The first order may take at most four cycles more
                   than the second (``held_line_first_cycles``,
                   ``held_line_last_cycles``).
reset_tap   top    After a BIST run on an idle engine, eight ``BIST_STATUS``
                   scans each see a core reset of three low edges that acts 46
                   to 80 core edges before the Capture-DR. Each capture must
                   read the last run's 0x1FE01 or 0.
reset_core  top    A BIST start, a read of ``BIST_STATUS`` and a counter clear
                   are each issued 4 to 10 core edges into a core reset of 20 to
                   60 low edges. No address or data may be taken at *Rd* or
                   earlier, each must be taken within 16 core edges after it,
                   and each must then act: the run starts and passes, the read
                   returns the register's value and the counter reads 0.
                   A BIST start, a clear of ``CNT_PROBES`` and a read of it
                   are then each raised amid light traffic just after the last
                   ``axi_clk`` edge at or before *Ed* of a core reset of 20 to
                   60 low edges. That edge is *E2* when *E3* is not an
                   ``axi_clk`` edge, and *E3* in a second round. Each must be
                   taken at the first or second ``axi_clk`` edge after *Rd*,
                   the run must start and pass, and the counter must read 0
                   after the clear and in the read. A clear lost in the reset
                   would leave the same 0, so it is judged by its edges alone.
                   Back-to-back AXI4-Lite reads and writes that change nothing
                   then run across 16 core resets of 8 to 30 low edges at any
                   phase of ``axi_clk``, and no transfer may complete at *E4*
                   or later while the port is low or at *R1* to *R3*. Last, in
                   capture mode (``scan_mode`` 1, ``scan_en`` 0) a core reset
                   of 40 low edges must change nothing: a read of
                   ``CNT_PROBES`` raised at the first ``axi_clk`` edge after
                   the fall is taken at the next one with the count from
                   before, two more reads are answered while the port is low,
                   and ``home_probe_ready`` stays 0xFF.
==========  =====  ==============================================================

``make workload-seeds`` runs the ``workload`` run at the peak and at 90% of
it with beats 0 to 20 cycles after their responses (*Mayon-SMC
specification*, section IR-drop share), over seeds 1 to 4, and fails when a
run carried less than it was offered. Its self-test, with beats up to 300
cycles late, must fail. Both are CI groups. The first counter clear and the
read of ``BIST_STATUS`` in ``reset_core`` cannot tell the mended slave from
the old one by their values, since the reset leaves the same values, and they
fail on the old RTL only through the bound on the handshake. No ``reset_tap``
capture has yet read 0: across 46 to 80 core edges the synchronized ``done``
still shows the last run.

Mutants that survive
====================

A mutant that survives gets a better test. Only one that changes no behaviour
defined in *Mayon-SMC specification* or *Mayon-SMC interface* is kept, with
the reasoning below. The top's mutant check on the RTL of commit 8f3ba20 left
three survivors, and each of them is of that kind.

======  ===============================  ===============================================
Number  Place                            Change
======  ===============================  ===============================================
11      ``smc_slot_table``, slice 2      a release or free of slot 26 sets its beat-1
                                         bit instead of clearing it
12      ``smc_completion``, tile 4       ``pick_valid_q`` has no reset
106     ``smc_return``, slice 5          ``return_valid_q`` taken as 1 in the read
                                         condition used while ``home_ret_ready`` is low
======  ===============================  ===============================================

The waiting places of commit d60364b changed the draw. On that RTL the top's
check catches 28 of 30 mutants over all modules and all 20 from the control
logic. On the RTL of commit c395c28, with the bench of commit aa1216f, it
again catches 28 of 30 and all 20, and its two survivors, numbered 10 and 11,
are again mutants 11 and 12 above. Its two survivors, numbered 10 and 11 in the new draw, are mutants 11
and 12 above, and mutant 106 was not drawn. The tile's check catches all 30
and all 20. Before the runs of section `Probe order and the waiting places`_
were added, six mutants of the tile's probe input survived at the tile and
one at the top, and each of them now fails a run.

Each change was also made by hand in a copy of the RTL, in every instance of
the module rather than only in the one drawn, and the ten top runs were
repeated on each copy in Verilator with seed 1. Every run passed. The
sign-off check's own mutated netlist, built with the present bench, gave the
same result for the three, while mutant 91 of the same draw failed the
``reset_tap`` and ``bist`` runs as a check of the set-up. A further
copy counted, over the same runs, the events at which each mutant could
show.

======  ===============================================  ========  =========
Mutant  Event                                            Drawn     Every
                                                         instance  instance
======  ===============================================  ========  =========
11      a line lookup used by a return unit              17,594    149,259
12      a tile reset beginning while the tile holds a    1         33
        complete entry, counting the first reset after
        a random start
106     the held read condition differing                70        616
======  ===============================================  ========  =========

Beat-1 bit left set on a free slot (11)
---------------------------------------

The release or free still clears the slot's reserved and beat-0 bits, so the
only difference is a beat-1 bit that stays set on a slot that is not
reserved. The next reservation of the slot clears it, since a reservation
takes priority over everything else in its cycle, and a core reset clears it
too. In between, the bit is read in two places, and neither can see it. The
beat check takes the beat bits only together with the reserved bit, so a beat
for the free slot is dropped and counted exactly as before. The line lookups
for the return unit are used only for the line under way and for the head of
the return order. A slot joins the return order after its reservation and
stays reserved until its line has been returned, and the return unit has
moved on to the next line at the read of beat 1, before beat 1 is taken and
the slot is freed. The cases considered were a release after a combined
response without data, a free after a returned line, a release or free in the
cycle of a reservation of the same slot or of a beat for it, stray beats for
the free slot, a core reset and a BIST run, which does not touch the slot
state.

The lookup claim was checked by an assertion added to a copy of the data path,
stating that every lookup the return unit uses is of a reserved slot. It held
in all ten runs.

Completion pick without a reset (12)
------------------------------------

Without its reset, ``pick_valid_q`` loads whether any entry is complete. The
complete vector is cleared at the first edge of the tile's reset, so from the
second edge on ``pick_valid_q`` loads 0, as with its reset. While it differs,
after the first edge, it feeds only the combined response and slot release
flops, which are held in reset themselves, and the push into the return order,
which reads an all-zero entry because the pick register was cleared at that
same edge. A difference at the ports therefore needs a tile reset that is low
at a single edge. The tile's reset is the synchronized core reset registered
once more, so it is low at as many edges as the port pulse spans, and a core
reset pulse must span at least three rising edges, counted from the first at
which the port meets the synchronizer's setup time (*Mayon-SMC interface*,
section Resets).
After a tile reset at a single edge, the mutant sends a combined response of
zeros on slice 4, sampled two edges later. This was seen in a copy of the core
reset run with 40 pulses low at a single edge, whose partners stay in reset
for three edges after the port rises. The design passed, and the mutant in
every tile failed on combined responses with transaction ID 0 and no probe
outstanding. In the scan modes the synchronized reset is held inactive, so the
mutant and the design behave alike. The cases considered were the first reset
after power-up, long resets, the short pulses of the core reset run and a core
reset during a BIST run.

Read held back behind a stalled home (106)
------------------------------------------

The changed condition is used only in a cycle in which ``home_ret_ready`` is
low. It then refuses a read also when a beat waits at the bank's read port,
the return register is empty and no read is in flight, where the design
issues one. The reads that it issues are a subset of the design's, so no beat
at the read port or in the return register can be overwritten, and the return
unit's assertions still hold. In the refused cycle the waiting beat moves into
the empty return register, so in the next cycle the port is empty and the
condition is the design's again. A refusal therefore needs a read that went
out before it, cannot repeat until the next one does, and only delays the
read. Every line is still returned whole and in order, every slot is freed
and every beat credit is returned. What moves is the cycle in which later
beats of slice 5 are offered, and with them the free of a slot and the bank
cycles left to writes. The specification gives the data return no latency
bound and allows idle cycles between the beats of a line and between lines
(*Mayon-SMC interface*, sections Data return and Latency), so none of this is
defined behaviour. The path is exercised, since several runs hold
``home_ret_ready`` low at random, some of them in bursts of up to 24 cycles.

Netlist simulations
===================

Scan shift, the outputs after reset and the TAP are checked on the final
netlists of both levels (``6_final.v``), in four states from X, with the
kit's cell models and without cell timing. The top's runs read the tile's final netlist for each of
the eight tile instances, since the top's netlist instantiates ``smc_tile``
without defining it, and no RTL is compiled with them. The banks are
simulated by the macro model of the RTL benches (``fakeram7_64x256`` in
``tb/models``), because the kit's own view of the macro is an empty module.
The model keeps its read port from one read to the next, and a write leaves
the port unchanged. The BIST comparator takes a read word at the edge after
the read, before a later operation can change the port, so a model that
changed the port on a write would give the same result. ``make netsim`` runs
the six runs below and ``make netsim-cases`` their failing cases, and each
run judges the simulator's exit status as well as the bench's result lines.

=====================  =====================  ================================================
Target                 Netlists               Passes when
=====================  =====================  ================================================
``netsim-tile-scan``   tile                   each of the 8 chains returns a pattern after
                                              its traced length, with its traced polarity
``netsim-top-scan``    top and 8 tiles        the same for all 72 chains (64 through the
                                              tiles, 8 in the top), with ``axi_clk`` 1 ns
                                              late so that a chain crossing into it shifts
                                              correctly only through its lockup latch
``netsim-tile-reset``  tile                   no control output is X or Z in 48 idle cycles
                                              after reset
``netsim-top-reset``   top and 8 tiles        none of the ready, valid and credit outputs,
                                              nor ``tap_tdo``, is X or Z in 128 idle core
                                              cycles after reset
``netsim-top-idcode``  top and 8 tiles        the ``idcode`` checks below pass
``netsim-top-bist``    top and 8 tiles        the ``bist`` checks below pass
=====================  =====================  ================================================

TAP runs
--------

The bench ``smc_top_tap_tb`` drives the TAP pins as a tester does, with TCK at
40 ns, TMS and TDI changed on the falling edge and TDO taken on the rising
edge. The core and AXI resets are released first. ``tap_trst_n`` is then
released in the low phase of TCK with TMS low, so the first rising edge
enters Run-Test/Idle and the first scan follows at once. Every scan starts
and ends in Run-Test/Idle. A data register's length is checked by shifting
more bits than it holds and finding the bits shifted in after exactly its
length.

=====================  ======  ==========================================================
Check                  Run     Passes when
=====================  ======  ==========================================================
``idcode-trst``        idcode  64 shifts after TRST return 0x1534_3001, then the 32 bits
                               shifted in
``bypass-1111``        idcode  with instruction 1111, 16 shifts return 0, then the bits
                               shifted in, one shift late
``bypass-0101``        idcode  the same with the unassigned instruction 0101
``idcode-tms-reset``   idcode  IDCODE as above after five rising edges with TMS high
``idcode-selected``    idcode  IDCODE as above after instruction 1111, then 0001
``status-reset``       bist    ``BIST_STATUS`` reads 0 after the core reset
``done``               bist    after an Update-DR of ``BIST_CTRL`` with 1, ``done`` reads
                               1 within 16 reads of ``BIST_STATUS``
``bank-0`` to          bist    in the read that shows ``done``, the bank's fail bit is 0
``bank-7``                     and its done bit is 1
``capture-ir``         both    every instruction scan shifts out 0001
``tdo-idle``           both    ``tap_tdo`` is 0 at every rising edge outside Shift-IR and
                               Shift-DR
=====================  ======  ==========================================================

Each ``BIST_STATUS`` read shifts 25 bits with a marker in the first 8, and
the status checks and the bank checks also need the marker back after
exactly 17 shifts. A read of another register (the 32-bit ``IDCODE`` or a
1-bit ``BYPASS``) therefore fails them, whatever its low bits hold.

Results
-------

Run on 2026-12-21 on the final netlists of the layouts of commit fdebe09,
whose chain files match the committed chain definitions, with three threads
on a shared machine. The times include compiling the netlists and, for a
case, making its faulty copy. The release run of 2026-12-22 (``make
signoff`` in a fresh clone of commit 39c8db3, *Runs*, Release 1.0) ran the
same six targets on the final netlists of the released layouts (commit
b867757, the tile's from commit 6e3e3e6), with the tiles' final netlists in
the top, and gave the same results; its times were not taken. The ``make
signoff`` of 2026-12-23 ran them again on the layouts of commit e3debb8,
with the top's chains of 1,384 to 1,386 cells, and gave the same results.

=====================  ======================================================  ======
Target                 Result                                                  Time
=====================  ======================================================  ======
``netsim-tile-scan``   8 passed, 0 failed                                      4.9 s
``netsim-tile-reset``  0 control outputs unknown                               0.8 s
``netsim-top-scan``    72 passed, 0 failed (chains of 1,369 to 1,378 flops)    21.5 s
``netsim-top-reset``   0 control outputs unknown                               4.8 s
``netsim-top-idcode``  7 checks passed, 0 failed                               9.2 s
``netsim-top-bist``    12 checks passed, 0 failed, ``done`` 0 at the first     7.8 s
                       read and 1 at the second, which ended 2,800 ns after
                       the Update-DR
=====================  ======================================================  ======

Failing cases
-------------

Each case gives one run a faulty input. The case passes only when that run
reaches its closing line and fails there with the simulator's exit status of
a failed check. A TAP case must also fail exactly the checks that it names.

==============================  ============================================  ===================================  ======
Target                          Faulty input                                  Result                               Time
==============================  ============================================  ===================================  ======
``netsim-case-tile-swap``       tile, scan inputs of chain 1 position 200     6 passed, 2 failed                   7.2 s
                                and chain 6 position 800 swapped
``netsim-case-tile-cut``        tile, scan input of chain 4 position 500      7 passed, 1 failed                   7.1 s
                                tied low
``netsim-case-top-lockup``      top, every lockup latch passed by a wire      71 passed, 1 failed                  29.0 s
``netsim-case-tile-reset``      tile, ``u_return_queue.count_q[0]`` no        2 control outputs unknown            3.7 s
                                longer sees the local reset
``netsim-case-top-reset``       top, ``u_bist_ctrl.testing`` no longer sees   8 control outputs unknown            14.5 s
                                the local reset
``netsim-case-top-idcode``      ``idcode`` run expecting 0x2534_3001          ``idcode-trst``,                     10.1 s
                                                                              ``idcode-tms-reset`` and
                                                                              ``idcode-selected`` fail
``netsim-case-top-ir-cut``      top, D of the TAP's instruction bit 3 tied    ``status-reset``, ``done`` and       22.0 s
                                low, so ``BIST_CTRL`` decodes as ``BYPASS``   every bank fail
                                and ``BIST_STATUS`` as ``IDCODE``
``netsim-case-top-bank-stuck``  ``bist`` run with bit 200 of word 37 stuck    ``bank-5`` alone fails (fail bit 1)  10.3 s
                                at 1 in the model of bank 5
==============================  ============================================  ===================================  ======
