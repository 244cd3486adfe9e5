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
description: five runs for the tile (``basic``, ``reuse``, ``errors``,
``slots``, ``hold``) and ten for the top (``workload``, ``throughput``,
``latency``, ``reset_core``, ``reset_axi``, ``reset_tap``, ``errors``,
``late_beats``, ``bist``, ``jtag``). The sign-off command builds the benches
in Verilator and judges them in three checks.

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

Probe order and the waiting places
==================================

A tile keeps the probes that it has taken and not yet allocated in 24 waiting
places, and sends each quadrant a slice's probes in the order in which they
were taken (*Mayon-SMC interface*, section Probes from a home slice). The
model takes a quadrant probe only from the oldest probe of its tile that still
owes one to that quadrant, so every run at both levels checks that order.
Probes for other quadrants, and probes without sharers, are free to pass. The
rest of the rule is checked in these runs.

=======  =====  ==============================================================
Run      Level  Check
=======  =====  ==============================================================
reuse    tile   With no answers and a probe offered on every cycle, ready
                stays high until the entries, the input register and the 24
                places hold probes, and stays low after that. Each freed
                entry goes to the oldest waiting probe and lets exactly one
                more probe in.
hold     tile   With a quadrant's grant withheld, a probe for another
                quadrant is sent within the tile's 4 cycles, a waiting probe
                for the busy quadrant and a second one holds back a later
                probe for the second, ready falls with 24 probes waiting
                besides the two in the fan-out queue, and ``tile_idle`` stays
                low. A probe for a free quadrant then passes from each of the
                24 places in turn, with the other 23 holding older probes.
slots    tile   With every slot held, a probe that needs one holds back a
                later probe for its quadrant but not one for another quadrant,
                and takes the freed slot first. From each of the 24 places in
                turn it lets a probe for a free quadrant pass.
basic    tile   24,000 cycles with a probe offered on every cycle, answers 60
                to 120 cycles late and grants withheld in bursts of up to 10
                cycles keep the places full, so that probes pass one another
                between every pair of places.
latency  top    With every credit of a link out, a slice still takes 16
                probes for it, and a probe for another link from the same
                slice is sent within 6 cycles. With every slot of each tile
                held, a probe for a free link is sent from each of the 24
                places in turn while the other places wait.
=======  =====  ==============================================================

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
logic. Its two survivors, numbered 10 and 11 in the new draw, are mutants 11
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
