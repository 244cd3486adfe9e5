==============================================================
Port paths, the response router and the tiles' clock pins
==============================================================

.. image:: images/smc_top_routed.png
   :width: 500

The layouts of commit fdebe09 (`record <2026-12-21-routed-extraction.rst>`_)
left the top at SIGNOFF OPEN on 5.1 ps of setup at SS on ten input port
paths, the tile's flow timing 39 ps harsher than sign-off on its quadrant
valid outputs, the top's hold buffers at 7.28% of its cell area, and flat
timing of both levels at -35.4 ps setup (SS) and -0.5 ps hold (FF). Each
class was traced to its cause, the fixes were tried side by side on the top
up to global routing or the end of the flow, and the best set was rebuilt
and given a whole sign-off run at both levels, the tile first. The figures
below are from the layouts of commit b867757 unless a row says otherwise.

Causes and fixes
================

Port budgets on estimated wires
   Both levels count port budgets from the register nearest the mean clock
   arrival, which the constraints find when they are read. The routed
   repair and the final stage read them before the extraction, so the
   reference was found on estimated wires: 10 ps too kind on the top's
   input ports and 39 ps too harsh on the tile's ``qprobe_valid`` outputs.
   Every routed stage of both levels now reads its extraction, then the
   constraints, then the extraction again for the loads that the
   constraints set (commits 6e3e3e6 and f27d47e). The tile's flow now reads
   +4.8 ps where it read -5.6 ps, and the top's repair sees the misses that
   sign-off sees.

Clock-gate enables placed on ideal clocks
   The ten misses ended at clock gates (link 2's buffer, slice 7's return
   gate) and at tiles' probe inputs. A clock gate takes its clock ahead of
   its registers by the gate and the gated branch (118 ps at SS at link 2's
   buffer), which ideal clocks leave out, so placement and its repair gave
   the enables from input ports the time of a register's input. Placement
   now sets a clock latency of -100 ps on every gate's clock pin (commit
   ae68a18). The tree stage of the top went from -101.1 ps to -5.2 ps.

The response router in the corner
   The router registers each quadrant's response and drives all eight tiles.
   The placer put its registers in the inner corner beside the links, so its
   bus ran the whole row: the worst path into tile 7 took 14 inverters from
   x = 220 um to x = 826 um and ended at +8.2 ps at sign-off, moving by tens
   of picoseconds with each detailed route of its repaired nets. Its cells
   now stand in a fence in the probe strip 400 to 440 um from the left edge,
   where the way from the links (475 ps of budget) and the way to the far
   tiles are about equal (commit ae68a18).

Routing layers for the long nets (tried, not kept)
   Holding nets longer than 150 um to M4 to M7, and those over 300 um to M6
   and M7, was tried for the row-wide nets. With the banks' nets included
   the detailed router spent about ten seconds on each bank output net
   (their M4 pins stand close along one edge) and the run was stopped. With
   them left out, global routing read -29.2 ps against -7.7 ps without the
   layer plan, and the first repair round ended at -11.7 ps against -0.0 ps,
   so the plan was dropped: the router already chooses layers by
   resistance for critical nets.

Repair rounds that move long paths
   The two rounds of the top's routed repair now run in sessions of their
   own, each reading the extraction of the routes before it, and a round
   that leaves setup or hold worse than it found them is taken back with its
   wiring (commit f27d47e; the router's trial commands stand in
   ``tools/layout_hooks.tcl``). The move of port gates that an earlier
   trial had made -278 ps was taken out. On the chosen layout both rounds
   were kept.

Hold padding at tile inputs
   Port paths into the tiles were padded to 30 ps of hold, set when the
   flow read hold 26 ps better than sign-off. Since the flow's extraction
   counts the vias its hold agrees with sign-off's, so the margin is now
   the general 12 ps plus the 6 ps by which hold inside a block reads worse
   in flat timing (18 ps, commit f27d47e). The top's hold buffers fell from
   8,413 cells (7.28%) to 5,575 (5.19%).

The 54 um behind each tile's clock pin
   The tile's clock pin lies on its bottom edge and its root buffer 54 um
   inside, on M5. The tile's views take that wire as driven by an ideal
   edge, while the top drove it with a two-drive delay buffer. On the
   layout of fdebe09 the pins' arrivals and the views' latency put the
   tiles' registers at 683.8 to 711.0 ps at SS, and flat timing found them
   at 745.5 to 806.9 ps. A clock buffer of the tree's own kind now drives each
   tile's pin, and the delay buffers that level the tiles go in ahead of it
   (commit b867757). Cross-level skew fell from 93.6 ps to 59.2 ps at SS.

Variants
========

The top's own timing at each stage (SS setup, worse of SS and FF hold; from
the routed stage on, on OpenROAD's extraction with via resistances). All
variants but the first use the tile of commit 6e3e3e6. A and B were judged
at global routing and at the first repair round. Flat timing is the
project's ``func`` mode.

=====================  ========  ========  ========  ===========  =============  ==========  ===========  ========
Variant                tree      global    routed    repair 1     final          flat SS     flat skew    hold
                       ps        route ps  ps        ps           ps (hold)      setup ps    SS ps        buffers
=====================  ========  ========  ========  ===========  =============  ==========  ===========  ========
fdebe09 (before)       -101.1    -131.0    -33.5     -51.6        -0.0 (+6.3)    -35.4       81.9         7.28%
A: gate lead, router,  -0.0      -29.2     -33.2     -11.7
layer plan
B: gate lead, router   -10.9     -7.7      -20.7     -0.0         -0.0 (+5.9)    -40.6       93.6         5.45%
C: A, tile clock       +0.9      -13.0     -40.9     -28.0
driver
D: B, tile clock       -5.2      -17.5     -31.2     -0.0         -0.0 (+8.3)    -16.6       59.2         5.19%
driver (chosen)
=====================  ========  ========  ========  ===========  =============  ==========  ===========  ========

The -0.0 ps of every final layout is time borrowed through lockup latch
71. Global routing of D left 480 gcell edges over their adjusted capacity
by 483 tracks, all with free tracks (1,203 on the layout of fdebe09).

The first repair round of B, C and D ended in an error of the router after
the round's database, extraction and figures were saved: the hook that
keeps a trial called ``end_trial`` without ``-keep``, which the router asks
for (fixed in commit 878a86c). Each of those rounds was one to keep, so the
saved database is the one a kept round leaves, and the second round ran
from it with the hook fixed. A clean rebuild runs the first round again in
one session.

Tile sign-off
=============

The tile of commit 6e3e3e6 differs from that of fdebe09 only from its
routed repair on: with the budgets found on extracted wires the repair sized
115 cells and padded 628 hold ends, and the final stage read +4.8 ps of
setup and +12.2 ps of hold where it had read -5.6 ps. Its whole run with
the benches of this record (the ``workload`` run at one tile's share of the
peak, which now gives the tile's power, and ``last_slot`` of the review):

.. code-block:: text

   PASS  slack        setup/func/SS  0.020291 ns, slot_ret_ready to u_return_queue.valid_q
                      output_setup/func/SS  0.034927 ns, reset_n to qprobe_valid[3]
                      hold 0.012104 ns (FF)
   PASS  ir           drop/VDD 0.27486 % (at most 0.4), drop/VSS 0.24871 %
   PASS  power        7.042 mW on the run test=workload, mode func, corner TT
   PASS  mutants      all 100 % (30 of 30), control 100 % (20 of 20)
   PASS  coverage     lines 269 of 269, branches 88 of 88
   PASS  goals        die_area_um2 8399.7 (at most 8400)
   SIGNOFF PASS smc_tile: 27 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, faults, record

Project checks
==============

Run on the final layouts of both levels.

.. code-block:: text

   smc_tile setup_wns_ps 4.8 PASS, hold_wns_ps 12.2 PASS, 0 router violations
   smc_top  setup_wns_ps -0.0 PASS, hold_wns_ps 8.3 PASS, 0 router violations
   tile  clock_skew_ps 32.49 (SS), 19.85 (FF), limit 60: PASS
   tile  hold_buffer_area_pct 6.85 (limit 7.0): PASS
   top   hold_buffer_area_pct 5.19 < 7.0 PASS  5575 hold cells, 452.8 of 8730.6 um2
   top   slvt_cells_pct 0.00 <= 35.0 PASS  0 of 62506 cells
   ok   8 smc_tile in one row, channels up to 4.12 um
   ok   8 chains of 1377 to 1378 cells traced, 11023 scan flops (tile)
   ok   8 chains of 1369 to 1371 cells traced, 10953 scan flops (top)
   func  SS  setup_wns_ps  -16.6  >= 0 FAIL  home_probe_data[277] to
             g_tile[2].u_tile/u_probe_input.g_record[17].expected_q[1]$_DFF_P_/D
   func  FF  hold_wns_ps     5.4  >= 0 PASS  home_probe_data[917] to
             g_tile[7].u_tile/u_probe_input.g_record[2].fields_q[21]$_DFF_P_/D
   func  SS  skew_core_clk_ps  59.2 <= 120 PASS  10906 top registers at 742.0 to
             780.7 ps, 88192 tile registers at 745.9 to 801.2 ps
   func  FF  skew_core_clk_ps  53.1 <= 120 PASS
   FAIL flat timing on the top's 6_final: 3 of 72 rows failed (the setup row
        in func, capture and bist at SS)
   netsim: tile scan 8 passed, top scan 72 passed, reset 0 control outputs
           unknown at both levels, IDCODE and BYPASS 7 checks, BIST from the
           TAP 12 checks, all on the final netlists: pass
   equiv: tile and top, RTL to placed and placed to final: EQUIVALENT;
          the self-test's swapped gate: NOT-EQUIVALENT

Flat timing still misses setup at SS, by 16.6 ps where it missed by
35.4 ps, on the same pin as the top's own worst path between flops
(``home_probe_data[277]`` into tile 2, +1.0 ps in the top's sign-off). The
path runs through the top's input buffer and two hold buffers (69 ps) and
the tile's own two hold buffers on the pin's trunk (80 ps) before its input
buffer and three OR gates to waiting place 17. Both levels pad that input
for hold, each against its own clock, and the same pin's short branch into
tile 7 sets the fast corner's hold (+5.4 ps flat, +8.3 ps in the top's
sign-off). In flat timing the port budgets count from a register of tile 7
at its late arrival (770.8 ps), since the tiles' registers (745.9 to
801.2 ps at SS) outnumber the top's (742.0 to 780.7 ps) and stand later on
average; in the top's own timing they count from a top register. The two
readings therefore differ by about the offset of the two means, and a tree
that moved the tiles' registers onto the top's mean would move the top's
own reading down by the same amount rather than lift the flat one. What
would close the pin is less delay on the trunk: hold padding on the tile's
short branches after the split, not on the pin. The tile's repair pads the
trunk because the tile's own budget gives the input 440 ps, under which the
long branch keeps over 100 ps of setup; the top delivers the signal at
449 ps before any clock offset (380 ps of budget and 69 ps of cells), so the
tile's budgets are to be derived again from what the placed top delivers.
Neither was tried in this record.

Top sign-off
============

The whole run started at 22:15 with 12 jobs, after the tile's had passed,
on the layouts that CI later rebuilt byte for byte from a fresh clone of
commit c5c77e9.

.. code-block:: text

   PASS  slack        96 of 96 items passed
           setup/func/SS 0.000000 ns at scan_lockup_71/D (time borrowed
           through the latch); between flops +0.001012 ns,
           home_probe_data[277] to g_tile[2].u_tile/probe_data[21]
           hold 0.008280 ns (FF), home_probe_data[917] to
           g_tile[7].u_tile/probe_data[21]
   PASS  power        132.5 mW on the run test=workload; each smc_tile counts
                      with the 7.042 mW of its own run
   PASS  ir           VDD 1.40 %, VSS 1.39 % (the solver's logs)
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs, macros, parasitics, electrical, corners, grid, placement, power,
         mutants, gatesim, rtl, crossings, equiv, coverage, bench (15 of 15),
         design, structure, size, lock
   PASS  exceptions, clocks, constrained, sdc
   PASS  goals        link_rate_vs_entries 0.9947 (at least 0.98), probe and
                      combine latency 5 cycles (at most 6), die_area_um2
                      3.6e+05 (at most 3.6e+05)
   SIGNOFF PASS smc_top: 29 passed; not applicable: frozen, antenna,
                rebuilt, faults, record

The exception audits ended 13,848 s after the start and the verdict came at
02:08.

The ten endpoints that missed on the layout of fdebe09, and the response
router's worst path into tile 7, at SS in func:

===========================================================  ==========  ==========
Path                                                         fdebe09 ps  b867757 ps
===========================================================  ==========  ==========
``quad_data_valid[2]`` into link 2's buffer clock gates      -5.1        +2.2
``home_probe_data[277]`` into tile 2                         -3.9        +1.0
``home_ret_ready[7]`` into slice 7's return                  -0.3        +48.4
``u_resp_router`` into ``g_tile[7].u_tile/presp_data``       +8.2        +62.3
``u_resp_router`` into ``g_tile[7].u_tile/presp_valid``                  +12.1
===========================================================  ==========  ==========

The top's drop takes each tile at the 7.042 mW of its ``workload`` run and
each bank at what its Liberty gives at the workload's activity, which the
specification found to cover the 2.5 mW per bank at full rate, so no macro
power is added. ``make ir-sum`` gives the drop of both levels summed at 1.25
times the peak as (0.275 + 1.401) x 1.25 = 2.09% on VDD and (0.249 +
1.386) x 1.25 = 2.04% on VSS, against 3%.

Weaknesses and what was not run
===============================

* One ``make signoff`` from a fresh clone was not run; the whole runs of both
  levels were made in the working checkout, and CI rebuilt the same layouts
  from a fresh clone.
* The top's setup margin between flops is 1.0 ps at SS, on a port path that
  flat timing reads at -16.6 ps.
* The first repair round of the chosen layout ended in a router error after
  its database was saved (see Variants); the same round ran through in CI.
* The data return relies on each bank holding ``rd_out`` through writes and
  idle cycles, which the kit's views do not state and no simulation can
  show broken, since the project's bank model holds it by construction
  (*Mayon-SMC integration notes*).
* The top bench's throughput run at 56 entries gives 97.97% with seed 2 in
  the project's simulator, under the 98% goal; the sign-off command's run
  gives 99.47% (*Mayon-SMC design review*, review of the waiting places, p3).
