====================================================================
Throughput closure: waiting places in the tile, both levels rebuilt
====================================================================

.. image:: images/smc_top_routed.png
   :width: 500

.. image:: images/smc_tile_routed.png
   :width: 200

The first full pass left the throughput goal open: 94.76% of the link rate
at 56 merge entries against 98%, because probes waiting for a busy link held
merge entries. The tile now keeps taken probes in 24 waiting places without
an entry and allocates one only as a probe moves into the fan-out queues
(commit d60364b, *Mayon-SMC specification*, section Merge entries). Both
levels were rebuilt from synthesis to GDS and given a whole sign-off run, the
tile first, on the layouts of the flow of commit 17e9d7e.

Throughput
==========

The top bench's throughput run (clean single-quadrant probes on all four
links, random quadrants, 56 merge entries), with the number of waiting places
as the only change, on the RTL of commit d60364b:

==============  ==========================================
Places          ``link_probe_pct``, seeds 1 to 5
==============  ==========================================
16              98.33, 98.92, 98.81, 98.91, 98.64
20              98.80, 98.59, 99.96, 98.22, 98.49
24              99.47, 99.33, 99.21, 99.24, 98.29
==============  ==========================================

Before the input register of commit d60364b, which reads a waiting probe out
a cycle ahead of its allocation, 24 places gave 98.54, 98.46 and 98.91 at
seeds 1 to 3 and 16 places 97.85 at seed 1. Reading the probe out and
pushing it into the fan-out queues in one cycle had missed the clock by
396 ps in synthesis's estimate. The latency run still measures 5 cycles on
both paths.

Tile
====

The 24 places add 3,583 flops to the probe input, so the tile has 11,024
flops (chains of 1,377 to 1,378) and 23,754 synthesized cells against
19,943. The floorplan keeps 68% utilization at the row's width, so the die
grows from 82.62 to 105.03 um in height, and the top's notch edge rises with
it from 151.74 to 174.15 um.

The first whole run failed one item, the gate-level hold run of the tile
bench at every seed (``probe taken after the tile sampled probe_hold``). The
bench changed probe_hold in the same time step as a clock edge. The
simulator runs that nonblocking write in the bench's initial block as a
blocking one (its INITIALDLY warnings), so the RTL's ready flop, which reads
probe_hold directly, took the new value at that edge, as did the bench's
own bookkeeping, while in the netlist probe_hold passes a gate that had
settled before the edge, and the flop took it one edge later; a probe was
then taken at the edge after hold rose, as tracing both simulations edge by
edge showed. With the hold changed a quarter period after the edge (in the
bench of commit 7db53be), the second whole run passed:

.. code-block:: text

   PASS  slack        45 of 45 items passed
           setup/func/SS  0.020135 ns, slot_ret_ready to u_return_queue.valid_q
           output_setup/func/SS  0.035052 ns, reset_n to qprobe_valid[3]
   PASS  ir           drop/VDD 0.27943 % (at most 0.4), drop/VSS 0.24614 %
   PASS  gatesim      10 of 10 items passed
   PASS  mutants      all 90 % (27 of 30), control 85 % (17 of 20)
   PASS  coverage     lines 269 of 269, branches 88 of 88
   PASS  goals        die_area_um2 8399.7 (at most 8400)
   SIGNOFF PASS smc_tile: 27 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, faults, record

In that run three of the thirty sampled mutants survived in the new probe
input (the term that holds a probe behind an older one on a shared quadrant,
the term that keeps the pick to the oldest, and one address bit of one
waiting place), and three of the twenty control mutants (the same two terms
and the slot-room term). The tile bench then put a probe in every waiting
place and kept the input full under random traffic (commit 7db53be). A run
of the bench groups alone on that commit (lock, design, bench, coverage,
gatesim and mutants) passes, with 30 of 30 and 20 of 20 mutants caught and
every line and branch covered.

The flow's own final timing reads -3.6 ps on the four quadrant valid outputs,
because it counts their budget from one register near the mean clock arrival
(223 ps) where the sign-off command counts from the mean (247.5 ps). That row
stands in ``signoff/pending`` under the project's key ``flow:smc_tile:slack``
for the routed-level check in CI.

Top
===

Three changes to the top's layout scripts came with the rebuild.

* The tiles' registers were clocked about 20 ps ahead of the top's. The tree
  step now writes each tile's mean register latency from its views (122.6 ps
  at FF, 220.8 ps at SS) and adds delay buffers at each tile's clock pin until
  the average over both corners is within half a buffer (commit 13f79dd). One
  buffer went in at each tile.
* Slice 7's return clock gates stand 20 um from ``home_ret_ready[7]``, but
  the gate that joins that port with the return registers was placed 300 um
  away, and the port's signal ran there and back through 16 inverters
  (-9.8 ps). The routed repair moves such a gate on a failing port path next
  to the path's end (commit 17e9d7e).
* The later tile clock pins cost the port paths into the tiles hold: 12 ps of
  routed hold margin left -1.1 ps, and 30 ps everywhere cost the quadrant
  data inputs their setup (-0.8 ps). The routed repair keeps 12 ps and pads
  each tile input below 30 ps while its setup keeps 60 ps, with 938 delay
  buffers (commit 17e9d7e).

Flow figures of the top (the flow's own timing, SS for setup, the worse of SS
and FF for hold):

=========  =======  ======  ========  =============================================
Stage      WNS ps   TNS ps  Hold ps   Notes
=========  =======  ======  ========  =============================================
3_place    +14.9    0       +44.9     estimated wires
4_cts      -43.2    -505.1  +5.3
5_grt      -43.0    -586.7  +5.2      379 gcell edges over by 381 tracks
5_route    -40.4    -343.1  -6.2      extracted wires, 0 router violations
5_eco      +1.8     0       +4.1      repair on extracted wires
6_final    +3.0     0       +5.5      62,581 cells, 8,796 um2 of cells
=========  =======  ======  ========  =============================================

Top sign-off
============

The whole run started at 10:20 with 12 jobs. Three of the four modes'
exception audits ran side by side from 11:10, and the fourth (func) could
only start at 12:41 and would have needed about 90 minutes more, so the
run was stopped at 13:01 to land within the session. Routing, the four exception
audits (clocks, sdc, constrained, exceptions), levels, goals and record had
not ended, and the run gave no verdict. Its finished checks:

.. code-block:: text

   FAIL  slack        89 of 96 items passed
           fail setup/func/SS: -0.006561 ns, scan_lockup_71/Q to
                u_axi_regs.s_axi_rdata[26]/SI; 1 of 26105 endpoints miss
           fail hold/func/FF: -0.007704 ns, u_axi_regs.select_count[4]/QN to
                u_counters.clear_count_delayed[4]/D; 9 of 26101 endpoints miss
           (the same rows in capture and bist, and the hold row in shift)
   PASS  ir           2 of 2 items passed (VDD 1.40 %, VSS 1.32 % in the
                      solver's logs, at the 111 points of power.sources)
   PASS  drc, lvs, grid, power, gatesim, mutants, bench, coverage, equiv,
         crossings, structure, placement, macros, corners, parasitics,
         electrical, size, rtl, design, lock

Runs of single groups on the benches of commit 7db53be, their last
changes, stand in for the checks that did not end or that the later
benches changed:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  levels       smc_tile: build/checks/smc_tile-full/report.json says PASS
   goals: link_rate_vs_entries 0.9947 (at least 0.98) pass,
          bench_probe_latency_cycles 5 (at most 6) pass,
          bench_combine_latency_cycles 5 (at most 6) pass,
          die_area_um2 not measured by such a run
   PASS  mutants      all 93.3 % (28 of 30), control 100 % (20 of 20)
   PASS  coverage     lines and branches 100 %
   PASS  gatesim

The hold miss is on the AXI-to-core clear path, where the AXI registers are
clocked about 120 ps ahead of the core register that takes the clear at FF
(axi_clk passes 35 BUFx2 of the balance ahead of its tree). The flow's own
timing of the final layout with the fast corner alone reads +13.8 ps on the
same path: sign-off puts the capture clock 16.5 ps later (503.5 ps against
487 ps) and the data 5 ps earlier, so the difference lies in the extraction
of the clock tree rather than in the corners loaded. The setup miss is a
shift path from the lockup latch at the end of a chain into the first flop
of the next, timed in the functional modes. The flow's own final timing read
+3.0 ps setup and +5.5 ps hold overall. Both misses stand in
``signoff/pending``; a routed repair that reads the sign-off command's own
parasitics is the next step.

Project checks
==============

Run on the final layouts with ``make targets``, ``make netsim`` and
``make route-check``.

.. code-block:: text

   func  SS  setup_wns_ps  -15.1  >= 0 FAIL  quad_data_valid[3] to
             u_data_path.g_link[3].u_buffer.g_entry[2].u_gate.u_icg/ENA
   func  FF  hold_wns_ps    -2.1  >= 0 FAIL  home_probe_data[917] to
             g_tile[7].u_tile/u_probe_input.g_record[2].fields_q[21]/D
   func  SS  skew_core_clk_ps  72.3 <= 120 PASS  10906 top registers at 742.6 to
             772.9 ps, 88192 tile registers at 757.5 to 814.9 ps
   func  FF  skew_core_clk_ps  43.6 <= 120 PASS  10906 top registers at 464.3 to
             493.9 ps, 88192 tile registers at 455.3 to 498.9 ps
   FAIL flat timing on the top's 6_final (same rows in all four modes)
   tile  clock_skew_ps 33.78 (SS), 18.81 (FF), limit 60: PASS
   tile  hold_buffer_area_pct 6.77 (limit 7.0): PASS
   top   hold_buffer_area_pct 4.81 < 7.0 PASS  5268 hold cells, 423.2 of 8795.8 um2
   ok   8 smc_tile in one row, channels up to 4.12 um
   ok   8 chains of 1377 to 1378 cells traced, 11023 scan flops (tile)
   ok   8 chains of 1369 to 1371 cells traced, 10953 scan flops (top)
   smc_top 6_final scan shift: 72 passed, 0 failed: pass
   smc_top 6_final reset: 0 control outputs unknown after reset: pass
   smc_tile setup_wns_ps -3.6 LISTED

Flat timing misses in both directions. Its port budgets count from the mean
of all registers, which the tiles' 88,192 registers set. The delay buffer at
each tile's clock pin levels the tiles with the top at FF, but it is slower
at SS than the tree's buffers, so at SS the tiles' registers now span
757.5 to 814.9 ps against the top's 742.6 to 772.9 ps. An input into a top register then has 15 ps
less than the top's own run allows (-15.1 ps), and the home probe inputs into
the tiles keep 2.1 ps too little hold at FF. Before the change the misses
were setup -9.1 ps at SS on the quadrant probe outputs and hold -13.3 ps at
FF on the quadrant data inputs, so the balancing by a weak buffer did not
close flat timing; a buffer that scales with the tree, or balancing each
corner, is still to be tried. Skew across the levels is 72.3 ps at SS
against 120 ps.

The drop of both levels summed at 1.25 times the peak workload, scaled by
the share of the peak that the workload run reached (100%), is
(0.279 + 1.40) x 1.25 = 2.10% on VDD and (0.246 + 1.32) x 1.25 = 1.96% on
VSS against 3%. It was worked out by hand from the solver's logs, because
``make ir-sum`` reads the top run's report, which the stopped run did not
write.

Open after this run
===================

* The top's whole run did not end; routing, the exception audits, levels,
  goals and record are still to be judged on these layouts.
* The top's slack: setup -6.6 ps at SS and hold -7.7 ps at FF, above, in
  ``signoff/pending``.
* ``runs/signoff.csv`` holds the tile's figures of this run and still the
  top's of the first full pass, since the top's run wrote none.
* Flat timing of both levels together: setup -15.1 ps at SS and hold -2.1 ps
  at FF, above.
* The tile's hold buffers take 6.77% of its cell area against the limit of
  7%, most of them (2,308) on the paths from the probe inputs into the
  waiting places behind their clock gates.
* The throughput figure moves by about a point with the seed (98.29 to 99.47
  over seeds 1 to 5 at 24 places); sign-off runs seed 1.
* One slice sending every probe to one quadrant, with the link's grant
  always high, now gets about two probes in three cycles (200 probes in 266
  cycles at tile level, against 201 cycles on commit a87ab91). A waiting
  probe for the quadrant that the input register pushes to needs that
  fan-out queue to be empty, since its room is judged without the grant of
  the same cycle. No goal covers this case, and the random-quadrant rate is
  not affected; the bench measured it in a copy and does not check it.
* The protocol models still describe the in-order input of the first design.
* The tile's power in the top's drop is that of its own bench, and the bank's
  is what its Liberty view states, so the top's drop is an estimate.
