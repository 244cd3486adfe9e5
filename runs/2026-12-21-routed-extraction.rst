==============================================================
Routed extraction with via resistance, both levels rebuilt
==============================================================

.. image:: images/smc_top_routed.png
   :width: 500

.. image:: images/smc_tile_routed.png
   :width: 200

The top's whole sign-off run of the `throughput closure
<2026-12-21-throughput-closure.rst>`_ missed hold by 7.7 ps at FF and setup
by 6.6 ps at SS where the flow's own final timing read +5.5 ps and +3.0 ps.
Both levels were rebuilt from scratch on the commits of that record,
and the flow gave the same figures as before at every stage (the top's tree
stage -43.2 ps, its final +3.0 ps and +5.5 ps, the same chain files). The
cause of the gap was then found and mended, the flow was changed in three
places, and both levels were rebuilt and given a whole sign-off run, the
tile first, on the layouts of commit fdebe09.

Cause: the router's extraction counted no via resistance
=========================================================

The hold path of the miss, ``u_axi_regs.select_count[4]`` (axi_clk) into
``u_counters.clear_count_delayed[4]`` (core_clk), was timed on the final
layout of commit 17e9d7e in one session of the router with the fast corner
alone and with the constraints of the functional mode, read after the
parasitics as the sign-off command reads them:

==========================================  ================  ===========
Parasitics read                             Capture clock ps  Hold ps
==========================================  ================  ===========
the flow's own SPEF (router's extraction)   487.1             +13.8
the sign-off command's FF.spef              503.6             -7.8
==========================================  ================  ===========

So the parasitics alone make the difference. The sign-off command sets the
kit's via resistances on the database's cut layers (17.2 ohm a cut on V1 to
V3, 11.8 on V4 and V5, 8.2 on V6 and V7) before extracting in OpenROAD. The
router's extraction takes every resistance from the extraction rules, which
give the vias none: with the same via resistances set on the cut layers its
SPEF came out the same byte for byte. The clock trees, which climb to M4 to
M7 and come down to every leaf, gain the most from the vias, so the core
tree reached its registers 16.5 ps later at FF, while the AXI clock, whose
delay lies in a chain of 35 delay buffers, moved by 3 ps.

Changes
=======

* Routed stages of both levels are extracted in OpenROAD from the DEF that
  each stage saves, with the kit's via resistances set first
  (``flow/common/extract.tcl``, commit 6ab3baa), and the router reads the
  SPEF back. On the layout above this extraction gave the hold path -7.8 ps,
  against -7.7 ps in the sign-off run.
* Each lockup latch stands beside the chain flop after it rather than the one
  before (commit 2b0a8bd). Chain 71's latch had driven the AXI register's
  scan input through 14 inverters, with only the half cycle from its opening
  to axi_clk's edge for that wire; the setup miss at SS was that path. It
  now has +265 ps in the slack run below, and the long wire lies before the
  latch, where the time borrowed through it ends at 0.0 ps in the flow.
* The top's routed repair runs two rounds, the second on the extraction of
  the first one's routes (commit fdebe09). In the first round the
  detailed routes of repaired nets took a path from the response router
  into tile 7 (``u_resp_router.fields_q[2][6]`` to
  ``g_tile[7].u_tile/presp_data[102]``) from met to -51.6 ps; the second
  round mended it.

Flow figures
============

The flow's own timing, on OpenROAD's extraction from the routed stages on
(SS for setup, the worse of SS and FF for hold):

======  =========  =======  =========  ========  ==========================================
Level   Stage      WNS ps   TNS ps     Hold ps   Notes
======  =========  =======  =========  ========  ==========================================
tile    5_route    -5.6     -18.2      +9.0
tile    6_final    -5.6     -18.1      +12.1     the quadrant valid outputs, listed for CI
top     3_place    +20.6    0          +28.2     estimated wires
top     4_cts      -101.1   -7,508.7   +5.2      home_ret_ready[7] into slice 7's return gates
top     5_grt      -131.0   -12,631.4  +2.5      1,199 gcell edges over by 1,203 tracks
top     5_route    -33.5    -384.8     -20.4     0 router violations
top     5_eco_1    -51.6    -207.3     +8.1      first repair round, 1,094 tile input pads
top     5_eco      -0.0     0          +9.6      second round, 451 more pads
top     6_final    -0.0     0          +6.3      68,177 cells, 9,287.9 um2 of cells
======  =========  =======  =========  ========  ==========================================

The top's -0.0 ps is time borrowed through lockup latch 71; the worst path
between flops has +1.4 ps. The tree stage reads worse than on the layouts
of 17e9d7e (-101.1 ps against -43.2 ps) because the gate that joins
``home_ret_ready[7]`` with the return registers again stood far from both;
the routed repair did not move it this time (no failing path met its
conditions) and sized the path instead.

Tile sign-off
=============

.. code-block:: text

   PASS  slack        45 of 45 items passed
           setup/func/SS  0.024094 ns, slot_ret_ready to u_return_queue.valid_q
           output_setup/func/SS  0.033352 ns, reset_n to qprobe_valid[3]
           hold at FF 0.012074 ns
   PASS  ir           drop/VDD 0.26 % (at most 0.4), drop/VSS 0.23929 %
   PASS  power        7.232 mW on the run test=basic, mode func, corner TT
   PASS  mutants      all 100 % (30 of 30), control 100 % (20 of 20)
   PASS  coverage     lines 269 of 269
   PASS  goals        die_area_um2 8399.7 (at most 8400)
   SIGNOFF PASS smc_tile: 27 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, faults, record

Top slack run
=============

A run of the slack check alone, before the whole run, on the same layout:

.. code-block:: text

   fail setup/func/SS: -0.005127 ns (at least 0), quad_data_valid[2] to
        u_data_path.g_link[2].u_buffer.g_entry[3].u_gate.u_icg/ENA;
        10 of 26117 endpoints miss, by 0.01905 ns in all
   fail setup/capture/SS, setup/bist/SS: the same
   hold: +0.0214 ns at SS, +0.0120 ns at FF in every mode
   FAIL  slack        93 of 97 items passed

All ten misses are on input port paths: ``quad_data_valid[2]`` into three
clock gates of link 2's buffer (-5.1 ps at worst), ``home_probe_data`` into
tiles 1, 2 and 7 (-3.9 ps at worst) and ``home_ret_ready[7]`` into three
copies of slice 7's return clock gate (-0.3 ps at worst). The flow's final
timing, on the same extraction, read +4.6 ps and +5.9 ps on the two worst.
Its port budgets count from the register nearest the mean clock arrival,
which the flow finds on estimated wires before it reads the extracted ones,
while the sign-off command finds it on the extracted wires. The hold row of
``signoff/pending`` was dropped and the setup row now gives these figures.

Top sign-off
============

The whole run started at 15:24 with 12 jobs, after the tile's had passed.
The exception audits of func, capture and bist ran side by side from 16:15
to 17:49, and that of shift from 17:49.

.. code-block:: text

   OPEN  slack        93 of 96 items passed
           fail setup/func/SS: -0.005127 ns (at least 0), quad_data_valid[2] to
                u_data_path.g_link[2].u_buffer.g_entry[3].u_gate.u_icg/ENA;
                10 of 26117 endpoints miss, by 0.01905 ns in all
           fail setup/capture/SS, setup/bist/SS: the same
   PASS  ir           2 of 2 items passed (VDD 1.40 %, VSS 1.48 % in the
                      solver's logs, at the 111 points of power.sources)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs, power, gatesim (20 of 20), mutants, bench (15 of 15), coverage,
         equiv, crossings, structure, placement, macros, grid, corners,
         parasitics, electrical, size, rtl, design, lock
   PASS  exceptions, clocks, constrained, sdc
   PASS  levels       1 of 1 items passed
   PASS  goals        link_rate_vs_entries 0.9947 (at least 0.98),
                      bench_probe_latency_cycles 5, bench_combine_latency_cycles 5
                      (at most 6), die_area_um2 3.6e+05 (at most 3.6e+05)
   SIGNOFF OPEN smc_top (not signed off): 28 passed; open: slack; not
                applicable: frozen, antenna, rebuilt, faults, record

The shift audit ended at 19:10 and the verdict came at 19:17. Power at the
workload was 138.6 mW. ``make ir-sum`` then gave the drop of both levels
summed at 1.25 times the peak workload as (0.260 + 1.397) x 1.25 = 2.07% on
VDD and (0.239 + 1.482) x 1.25 = 2.15% on VSS, against 3%.

The slack run that the whole run made read the pending row as it stood at
the run's start; the row's text was made exact afterwards (the count of
endpoints and the ports), with the same key.

Project checks
==============

Run on the final layouts with ``make route-check``, the tile's final check,
the floorplan checks, ``make top-cell-mix``, ``make flat-timing``,
``make netsim`` and ``make equiv``.

.. code-block:: text

   smc_tile setup_wns_ps -5.6 LISTED          (route-check, flow:smc_tile:slack)
   smc_top  setup_wns_ps -0.0 PASS, hold_wns_ps 6.3 PASS, 0 router violations
   tile  clock_skew_ps 32.50 (SS), 19.84 (FF), limit 60: PASS
   tile  hold_buffer_area_pct 6.85 (limit 7.0): PASS
   top   hold_buffer_area_pct 7.28 < 7.0 FAIL  8413 hold cells, 676.1 of 9287.9 um2
   top   slvt_cells_pct 0.00 <= 35.0 PASS
   ok   8 smc_tile in one row, channels up to 4.12 um
   ok   8 chains of 1377 to 1378 cells traced, 11023 scan flops (tile)
   ok   8 chains of 1369 to 1371 cells traced, 10953 scan flops (top)
   func  SS  setup_wns_ps  -35.4  >= 0 FAIL  home_probe_data[277] to
             g_tile[2].u_tile/u_probe_input.g_record[17].expected_q[1]$_DFF_P_/D
   func  FF  hold_wns_ps    -0.5  >= 0 FAIL  u_data_path.g_slice[1].u_return.
             return_data_q[66]$_DFF_P_/QN to home_ret_data[322]
   func  SS  skew_core_clk_ps  81.9 <= 120 PASS  10906 top registers at 725.0 to
             771.1 ps, 88192 tile registers at 745.5 to 806.9 ps
   func  FF  skew_core_clk_ps  44.4 <= 120 PASS
   FAIL flat timing on the top's 6_final: 7 of 72 rows failed (the setup row
        in func, capture and bist at SS, the hold row in every mode at FF)
   smc_tile 6_final scan shift: 8 passed, 0 failed: pass
   smc_top 6_final scan shift: 72 passed, 0 failed: pass
   smc_top 6_final reset: 0 control outputs unknown after reset: pass
   smc_tile rtl 3_place, layout 6_final: Verdict: EQUIVALENT (exit 0)
   smc_top rtl 3_place, layout 6_final: Verdict: EQUIVALENT (exit 0)
   mutated netlist: Verdict: NOT-EQUIVALENT (exit 1)

CI (``.ci/run``) from a fresh clone of commit a446b16 passed with three
threads a step beside the top's whole run (``ci: 14 passed, 0 failed``).
Its first attempt, on commit 85f4dd1, stopped at the chain check: the
top's chain definition was out of date, since the tile's new views had
moved the top's first placement; commit a446b16 committed the stitched
file.

The top's hold buffers now take 7.28% of its cell area, over the 7% limit
(4.81% on the layouts of 17e9d7e). With the vias counted, the routed stage
reads hold down to -20.4 ps, and the repair pads 1,545 tile inputs over its
two rounds to the routed margin of 30 ps that was set when the flow read
hold 26 ps too well; that margin is now larger than the extraction calls
for.

Flat timing reads worse than on the layouts of 17e9d7e (setup -15.1 ps and
hold -2.1 ps then). It counts port budgets from the mean arrival of all
registers, which the tiles' 88,192 set, and at SS the tiles' registers now
span 745.5 to 806.9 ps against the top's 725.0 to 771.1 ps. An input into
a tile then has about 30 ps less than in the top's own run, which counts
from the top's registers (-35.4 ps against -3.9 ps at home_probe_data[277]).

Trials not taken
================

Two changes were tried on a copy of the routed stage, outside the
repository's commits, while the top's whole run went on:

* Reading the routed stage's SPEF before the constraints, and again after
  them, as the sign-off command does. On the final layout this order gave
  the two worst port paths -5.7 ps and -4.4 ps in the flow's timing, against
  -5.1 ps and -3.9 ps at sign-off, where the flow's own order gives +4.6 ps
  and +5.9 ps. In the repair, with the routed tile-input hold margin at
  20 ps, the first round's gate move on ``home_ret_ready[7]`` left that port
  path at -278.6 ps, which later rounds could not mend; without the gate
  move the top ended at -49.7 ps, again on ``u_resp_router.fields_q[2][6]``
  into ``g_tile[7].u_tile``, with hold buffers at 6.19% of cell area. At the
  tile the same order took the flow's final timing of the quadrant valid
  outputs from -5.6 ps to +4.8 ps, still far from sign-off's +33.4 ps.
* The response router's paths into tile 7, at the far end of the row, run
  through some 20 inverters, 640 ps from the register's output to the
  tile's pin, and moved by tens of picoseconds with each detailed route of
  their repaired nets. They need a placement or a
  routing-layer answer before the repair can hold them.

Open after this run
===================

* The top's setup at SS: -5.1 ps on ten input port paths, in
  ``signoff/pending``. The flow reads them about 10 ps too well because it
  finds the register that port budgets count from on estimated wires; the
  trial above shows the sign-off order reproduces the figures, but its
  repair then needs the response router's paths into tile 7 and the
  ``home_ret_ready[7]`` gate move mended first.
* The top's hold buffers: 7.28% of cell area against the limit of 7%. The
  routed tile-input margin of 30 ps dates from the extraction that read hold
  26 ps too well; 20 ps gave 6.19% in the trial.
* Flat timing of both levels together: setup -35.4 ps at SS and hold
  -0.5 ps at FF. The tiles' registers at SS stand up to 36 ps later than
  the top's; a tile clock-pin delay that follows the tree at each corner is
  still to be tried.
* The flow's own timing of the tile's quadrant valid outputs (-5.6 ps
  against sign-off's +33.4 ps), listed as ``flow:smc_tile:slack``.
* From the earlier records and still open: one slice streaming to one
  quadrant gets about two probes in three cycles; the throughput figure
  moves by about a point with the seed; the protocol models describe the
  in-order input of the first design; the tile's and the bank's power in
  the top's drop are their own runs' and views' figures, so the top's drop
  is an estimate.
