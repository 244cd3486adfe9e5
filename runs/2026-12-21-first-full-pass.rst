======================================================
First full pass: both levels to GDS and whole sign-off
======================================================

.. image:: images/smc_top_routed.png
   :width: 500

Both levels were built from synthesis to GDS on commit 1d2821a and each was
given a whole sign-off run in every mode, the tile first. The RTL is that of
commit 8f3ba20, which the README declares frozen.

Rebuild
=======

The tile's synthesis predated the last change to its port constraints (the
presp_valid budget of commit 53d39f3), so both levels were rebuilt from
synthesis. The tile's netlist came out byte for byte the same, and so did the
top's final layout (``6_final.def`` sha256 f89a6b30...), which is the layout
of the grid of commit 4f45ecd and the repair margins of commit fcfba6f. A
fresh clone ran ``.ci/run`` to the same figures, with the top routed, in 66
minutes.

Flow figures of the top (the flow's own timing, SS for setup, the worse of SS
and FF for hold):

=========  =======  ======  ========  =============================================
Stage      WNS ps   TNS ps  Hold ps   Notes
=========  =======  ======  ========  =============================================
3_place    +23.0    0       +46.5     estimated wires
4_cts      -33.6    -106.7  +5.1
5_grt      -30.2    -231.3  +5.0      1,278 gcell edges over by 1,292 tracks
5_route    -14.3    -17.0   -9.7      extracted wires, 0 router violations
5_eco      +3.8     0       +11.7     repair on extracted wires
6_final    +5.6     0       +11.7     62,392 cells, 8,884 um2 of cells
=========  =======  ======  ========  =============================================

Detailed routing was started with the global route still over capacity on
1,278 gcell edges, most of them in the strip under the tiles between x = 250
and 450 um and the rest in the data path between the bank columns, and
finished with no violation. The flow's own drop estimate on the final
layout read 1.60% on VDD and 1.46% on VSS.

Tile sign-off
=============

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  ir           drop/VDD 0.25257 % (at most 0.4), drop/VSS 0.25086 %
   PASS  mutants      30 of 30 and 20 of 20 caught
   PASS  coverage     lines 256 of 256, branches 91 of 91
   PASS  goals        die_area_um2 6607.5 (at most 6608)
   PASS  record       14 of 14 items passed
   SIGNOFF PASS smc_tile: 28 passed; not applicable: frozen, macros, antenna,
                rebuilt, levels, faults

Setup +36.0 ps at SS, hold +11.6 ps at FF, 19,943 synthesized cells, 7.92 mW
on the bench's basic run.

Top sign-off
============

The run took 3 hours 57 minutes with 8 jobs, most of it in the exception
audits of the four modes, and read every mode at SS, TT and FF.

.. code-block:: text

   PASS  slack        96 of 96 items passed
   PASS  drc          3 of 3 items passed (720 of 3600 windows)
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       44 of 44 items passed
   PASS  levels       1 of 1 items passed
   OPEN  goals        3 of 4 items passed
           fail link_rate_vs_entries: 0.9476 (at least 0.98) [open]
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN smc_top (not signed off): 28 passed; open: goals; not applicable:
                frozen, antenna, rebuilt, faults, record

==========================  ==========================  =============================================
Figure                      Value                       Notes
==========================  ==========================  =============================================
setup slack, SS             +3.9 ps                     link buffer write entry into bank 7
hold slack, FF              +1.0 ps                     AXI write bits into the core error clear
drop, VDD / VSS             1.39% / 1.37%               against 2.0%, 111 points under the bumps
power                       137.1 mW                    workload run, TT, tiles at 7.92 mW each
cell area                   8,884 um2                   top only, 62,392 cells
die area                    360,000 um2                 goal at most 360,000
==========================  ==========================  =============================================

Against the first reading of 2026-12-20, the drop fell from 11.3% and 4.86%
to 1.39% and 1.37% with the denser M5 to M8 straps of commit 4f45ecd, and the
repair margins of commit fcfba6f took setup from -3.0 to +3.9 ps and hold
from -21.6 to +1.0 ps. The only open item is the throughput goal.

Project checks
==============

Run on the final layouts with ``make targets``, ``make netsim``, ``make
netsim-cases``, ``make equiv``, ``make route-check`` and ``make
chains-check``.

.. code-block:: text

   func     SS     setup_wns_ps      0.1  >= 0 PASS  g_link[3].u_link_arbiter.out_q[71] to quad_probe_data[311]
   func     FF     hold_wns_ps      -7.4  >= 0 FAIL  quad_data_data[206] to
                   u_data_path.g_link[0].u_buffer.g_entry[2].data_q[206]
   func     SS     skew_core_clk_ps 48.9 <= 120 PASS  10906 top registers at 663.1 to 697.3 ps,
                   67416 tile registers at 648.4 to 684.9 ps
   FAIL flat timing on the top's 6_final: 4 of 72 rows failed
   hold_buffer_area_pct  5.36 < 7.0 PASS  5808 hold cells, 476.2 of 8884.1 um2
   slvt_cells_pct        0.00 <= 35.0 PASS
   ok   8 smc_tile in one row, channels up to 4.12 um
   ok   8 chains of 1369 to 1371 cells traced, 10953 scan flops
   smc_top 6_final scan shift: 72 passed, 0 failed: pass
   smc_top 6_final reset: 0 control outputs unknown after reset: pass
   build/equiv/smc_top/layout 6_final: Verdict: EQUIVALENT (exit 0)

Every row passed but the flat hold at FF, which misses by 7.4 ps in all four
modes on the quadrant data inputs into the link buffers (TNS -4.7 ns). Flat
timing counts the input budget from a tile register, because the tiles hold
most of the engine's registers, and the tiles' registers are clocked about
17 ps earlier at FF than the top's (403 to 436 ps against 421 to 455 ps). The
top's own sign-off counts the same budget from the top's registers and reads
+1.0 ps there. Closing it needs the top's tree nearer the tiles' insertion
delay or more hold margin on those inputs in the top's repair; it is listed
as a miss and not fixed in this pass.

The drop of both levels summed at 1.25 times the peak workload, scaled by
the share of the peak that the workload run reached (100%), passes:

.. code-block:: text

   VDD drop_pct   2.051 <= 3.0 PASS  (tile 0.253 + top 1.388) x 1.25 / 1.000
   VSS drop_pct   2.021 <= 3.0 PASS  (tile 0.251 + top 1.366) x 1.25 / 1.000
   note smc_tile: its power comes from test=basic, not from the workload run

Open after this pass
====================

* Throughput with random quadrants: 94.76% against 98% at 56 merge entries
  (``smc_top:goals:link_rate_vs_entries`` in ``signoff/pending``).
* Flat hold at FF, -7.4 ps, above.
* The top's slack is thin (setup +3.9 ps at SS, hold +1.0 ps at FF), and its
  global route overflowed before detailed routing.
* The tile's power in the top's drop is that of its own bench, and the bank's
  is what its Liberty view states, so the top's drop is an estimate.
