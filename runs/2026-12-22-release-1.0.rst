==============================================
Release 1.0: make signoff from a fresh clone
==============================================

.. image:: images/smc_top_routed.png
   :width: 500

Release 1.0 is commit 39c8db3. Its RTL is that of commit d60364b and its
layouts are those of commit b867757 (the tile's from its routed repair of
commit 6e3e3e6 on), recorded in *Port paths, the response router and the
tiles' clock pins*. This record gives one ``make -j3 signoff`` and one
``make handoff`` in a fresh clone of commit 39c8db3, made on 2026-12-22 on a
machine with 15 cores, and the CI run of the same day. The layout picture
above was drawn at commit 14140c4 from the layouts of commit b867757;
``make pictures`` on the first clone's final layouts drew both pictures
again byte for byte.

Two runs of make signoff
========================

The first ``make signoff`` ran in a fresh clone of commit b3a8bec, from
08:38 to 10:49. Every step gave the results below, but its closing tally
read ``3 of 14 steps did not pass`` where flat timing alone had failed: the
script compared each level's whole verdict line (``SIGNOFF PASS smc_tile:
27 passed; ...``) with the bare words ``SIGNOFF PASS`` and so counted both
passing levels as misses. Commit 39c8db3 fixes the comparison and adds a
self-test on stub steps to CI, which fails on the old script (``1 of 2
steps did not pass`` on two passing steps). The second run, in a fresh clone
of commit 39c8db3, is the release run. Commit 39c8db3 changes no input of
the layouts: the two clones' final DEF, GDS and netlist of both levels and
the tile's Liberty views are identical, and the tile's SPEF differs only in
its date line.

The release run's closing lines:

.. code-block:: text

   layouts                pass                         13 min
   tile-signoff           SIGNOFF PASS smc_tile: 27 passed; not applicable:
                          frozen, macros, antenna, rebuilt, levels, faults,
                          record                        9 min
   top-signoff            SIGNOFF PASS smc_top: 29 passed; not applicable:
                          frozen, antenna, rebuilt, faults, record  98 min
   tile-final-check       pass                          1 min
   tile-final-floorplan   pass                          0 min
   top-final-floorplan    pass                          1 min
   top-cell-mix           pass                          0 min
   flat-timing            FAIL                          2 min
   ir-sum                 pass                          0 min
   tile-check             pass                          0 min
   top-check              pass                          0 min
   chains-check           pass                          0 min
   netsim                 pass                          0 min
   equiv                  pass                          0 min
   1 of 14 steps did not pass

It started at 11:47 and took 7,551 s. Both levels' figures lines equal
those of the first run.

Tile sign-off
=============

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        45 of 45 items passed
           setup/func/SS 0.020291 ns, slot_ret_ready to u_return_queue.valid_q
           output_setup/func/SS 0.034927 ns, reset_n to qprobe_valid[3]
           hold/func/FF 0.012104 ns, u_merge_array.g_entry[34] ... to
           u_merge_array.g_entry[33].g_column[3].sub_vector_q[2]/SI
   PASS  ir           drop/VDD 0.27486 % (at most 0.4), drop/VSS 0.24871 %
   PASS  power        7.042 mW on the run test=workload, mode func, corner TT
   PASS  goals        die_area_um2 8399.7 (at most 8400)
   PASS  drc, lvs, routing, grid, parasitics, electrical, corners, equiv,
         crossings, rtl, bench (10 of 10), coverage, gatesim, mutants,
         constrained, exceptions, clocks, sdc, design, structure, size
   SIGNOFF PASS smc_tile: 27 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, faults, record

Top sign-off
============

The whole run took 98 minutes with 12 jobs; the exception audits are
most of it.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        96 of 96 items passed
           setup/func/SS 0 ns, tail_fields_q[59] of link 0's pre-arbiter to
           scan_lockup_71/D (time borrowed through the latch)
           next: 0.0010 ns, home_probe_data[277] to g_tile[2].u_tile
           output_setup/func/SS 0.052258 ns, link 2's out_q[46] to
           quad_probe_data[206]
           hold/func/FF 0.00828 ns, home_probe_data[917] to
           g_tile[7].u_tile/probe_data[21]
   PASS  ir           drop/VDD 1.4006 % (at most 2), drop/VSS 1.3864 %
   PASS  power        132.5 mW on the run test=workload, mode func, corner TT
   PASS  goals        link_rate_vs_entries 0.9947 (at least 0.98), probe and
                      combine latency 5 cycles (at most 6), die_area_um2
                      3.6e+05 (at most 3.6e+05)
   PASS  drc, lvs, routing, macros, grid, placement, parasitics, electrical,
         corners, equiv, crossings, rtl, bench (15 of 15), coverage, gatesim,
         mutants, power, constrained, exceptions, clocks, sdc, design,
         structure, size
   SIGNOFF PASS smc_top: 29 passed; not applicable: frozen, antenna,
                rebuilt, faults, record

With ``--record`` both runs wrote the same figures to ``runs/signoff.csv``
as the runs of 2026-12-21 on the same layouts, so the file did not change.

Project checks
==============

.. code-block:: text

   tile  hold_buffer_area_pct 6.85 (limit 7.0), slvt_cells_pct 0.00,
         clock_skew_ps 32.49 (SS), 19.85 (FF), limit 60: PASS
   top   hold_buffer_area_pct 5.19 < 7.0 PASS  5575 hold cells, 452.8 of 8730.6 um2
   top   slvt_cells_pct 0.00 <= 35.0 PASS  0 of 62506 cells
   ok    8 smc_tile in one row, channels up to 4.12 um
   ok    8 chains of 1377 to 1378 cells traced, 11023 scan flops (tile)
   ok    8 chains of 1369 to 1371 cells traced, 10953 scan flops (top)
   VDD drop_pct 2.094 <= 3.0 PASS  (tile 0.275 + top 1.401) x 1.25
   VSS drop_pct 2.044 <= 3.0 PASS  (tile 0.249 + top 1.386) x 1.25
   func  SS  setup_wns_ps  -16.6  >= 0 FAIL  home_probe_data[277] to
             g_tile[2].u_tile/u_probe_input.g_record[17].expected_q[1]/D
             (the same in capture and bist)
   func  FF  hold_wns_ps     5.4  >= 0 PASS  home_probe_data[917] to
             g_tile[7].u_tile/u_probe_input.g_record[2].fields_q[21]/D
   func  SS  skew_core_clk_ps  59.2 <= 120 PASS
   FAIL flat timing on the top's 6_final: 3 of 72 rows failed
   netsim: tile scan 8 passed, top scan 72 passed, reset 0 control outputs
           unknown at both levels, IDCODE and BYPASS 7 checks, BIST from the
           TAP 12 checks, all on the final netlists with the tiles' final
           netlists in the top: pass
   equiv: tile and top, RTL to placed and placed to final: EQUIVALENT;
          the self-test's swapped gate: NOT-EQUIVALENT

The flat-timing miss is the one of *Port paths, the response router and the
tiles' clock pins*, section Project checks, and stands in
``signoff/pending`` with the three attempts at it
(*Hold pads behind the input buffer: a third flat-timing attempt* gives the third).

Hand-off
========

``make handoff`` in the release clone ended with exit 0 after 94 s, beside
the top's whole sign-off, and built every view of both levels: GDS (the top's with the tiles merged),
LEF, Liberty at SS, TT and FF, the final netlist, SPEF at SS and FF, one SDC
per mode, the chain definitions, the register map and the clock arrival at
each tile. Each mode's SDC, read alone, gave the committed constraints'
worst setup and hold at SS and FF within 0.05 ps:

.. code-block:: text

   smc_tile  func setup_ps SS 4.77, hold_ps FF 12.15 (shift 4504.38, capture
             as func): 12 of 12 equal; PASS
   smc_top   func setup_ps SS -0.00, hold_ps FF 8.33 (shift 634.05, capture
             and bist as func): 16 of 16 equal; PASS
   tile_clock_latency.rpt: top registers 693.9 ps at SS, 456.2 ps at FF;
             tiles' registers 692.8 to 713.8 ps at SS, 437.8 to 460.2 at FF

These are the router's timing of both corners in one session, which the
check uses only to compare the files; the sign-off figures are those above.
``make handoff-selftest``, run in the first clone on the same layouts,
failed as it must on the stripped reference pins (setup at SS -703.03 ps
against -0.00 ps) and on the changed register address.

Continuous integration
======================

``.ci/run`` with an empty ``HOME`` passed in a fresh clone of commit
b3a8bec (``ci: 14 passed, 0 failed``) in 2,808 s (47 minutes), niced,
beside the first run's top sign-off at 12 jobs, and rebuilt both layouts.
A fresh clone of commit 39c8db3, whose CI adds the closing tally's
self-test, passed it (``ci: 15 passed, 0 failed``) in 2,653 s (44 minutes)
in the same way, beside the release run's layouts and top sign-off. The
largest parts are the sign-off command's bench and mutant runs of the top
(12 minutes in all), the flow of both levels to their final
stage, and the early sign-off of both placed layouts (about 9 minutes).

The lock
========

Both clones stood beside the working checkout, where the locked limits are
found, and the lock check passed at both levels in both runs (``PASS  lock
2 of 2 items passed``).

Weaknesses and what was not run
===============================

* Flat timing of both levels misses setup by 16.6 ps at SS, so the design
  is not signed off as a whole. Its port budgets count from the one
  register nearest the mean clock arrival of the whole engine, a tile
  register, where the top's own sign-off counts from a top register and
  *Mayon-SMC constraints* speaks of the registers of the level. Read with
  the level's reference, the same layouts give about -1.0 ps in func at SS
  (a timing session of the third attempt's record); the check was not
  changed, and which reference the specification means is left open.
* The top's worst port path apart from the latch keeps 1.0 ps of setup at
  SS.
* The third attempt at flat timing (hold pads behind the tiles' input
  buffers) is kept in its record, not merged.
* The sign-off command's release bars (``signoff run --release``) were not
  applied; each level's whole run was made with ``--record``.
* The data return relies on each bank holding ``rd_out`` through writes and
  idle cycles, which *Mayon-SMC integration notes* states as a requirement
  on the macro, since the kit's views do not state it.
* The top bench's throughput run at 56 entries gives 97.97% with seed 2 in
  the project's simulator, under the 98% goal; the sign-off command's run
  gives 99.47%.
* CI took 44 minutes on this machine (commit 39c8db3), over the 30 that it aims at; no step
  that the requirements put in CI was dropped.
