===========================================================================
Repairs after release 1.0: the pick stage, the TAP's BIST status, AXI4-Lite
===========================================================================

.. image:: images/smc_top_routed.png
   :width: 500

Three faults of the RTL of release 1.0 were found with directed tests at the
ports of ``smc_top``, at 56 and at 24 merge entries:

* The link buffers drained in order under bank conflicts. Each link chose
  one beat by its own round robin and each bank granted one of the links
  that chose it, so a link whose choice lost took nothing in that cycle.
  The bank schedule also kept every other cycle for a line that was ready,
  while the home held ready low and no read could be issued.
* A TAP capture of ``BIST_STATUS`` just after a core reset read done with
  every result bit cleared (0x00001), since the TAP captured the bits
  without synchronization under a synchronized done that was still 1.
* The AXI4-Lite slave took and acknowledged writes to core registers while
  the core domain was in reset, and lost them.

Commits 2b85951, 0d4df48 and c395c28 mend them, commit aa1216f adds the
tests (*Mayon-SMC verification*, section Data path and resets of the
registers), and commit 8e3856e keeps each link buffer's lowest free place in
a register. Only the top's RTL changed, so the tile's layout is that of
release 1.0 and only the top was laid out again. This record gives the top's
layout runs of 2026-12-23 in the working checkout, on a machine with 15
cores, and the ``make signoff`` that followed.

Tests on the release's RTL and on the repaired RTL
==================================================

Each new check failed on the RTL of release 1.0 and passes on the repaired
RTL, at 56 and at 24 merge entries, in the project's simulator:

====================================================  ========================  ====================
Check                                                 Release 1.0               Repaired
====================================================  ========================  ====================
``bank_order`` credits of the link behind bank 7      +5 to +8 edges, FAIL      +3 to +6 edges
``drain_beats_per_link_cycle`` (seeds 1 to 4)         0.77 to 0.83, FAIL        0.94 to 0.96
``held_line_first_cycles`` / ``last``                 122 / 63, FAIL            63 / 63
``reset_tap`` captures across a core reset            0x00001 on 8 of 8         0x1FE01 on 8 of 8
``reset_core`` requests in a core reset               all taken early           taken after *Rd*
workload at 90% with late beats, probes / beats       95.4-96.3 / 92.8-93.9     100 / 100
workload at the peak, probes / beats                  100 / 100                 100 / 100
====================================================  ========================  ====================

The drain figure of the repaired RTL is over seeds 1 to 24. The sign-off
bench, in Verilator with seed 1, read 0.941. The peak workload was carried
in full on both RTLs, so only the 90% load with beats up to 20 cycles late
shows the in-order drain.

Layout of the top
=================

Before any change, ``make -j3 layouts`` rebuilt the layouts of release 1.0
from the release's commit and gave its figures again (setup -0.0 ps, the
time borrowed through lockup latch 71, and hold +8.3 ps). The first layout
of the new pick stage then missed setup by 87 ps with 300 failing ends,
far beyond what the routed repair rounds could take back. The table gives
the flow's own final timing of each run; every run but the last was read
and diagnosed before the next.

====  =========================================================  ========  ========  ========  ==========  =======  =====
Run   Change                                                     Tree      Global    Routed    Final WNS   Hold     Ends
                                                                 WNS ps    WNS ps    WNS ps    / TNS ps    ps
====  =========================================================  ========  ========  ========  ==========  =======  =====
1     first pick stage, TAP and AXI mends                        -199.7    -137.2    -86.6     -87.2 /     -17.3    300
                                                                                               -6,068
2     design repair after the tree                               -108.8    -147.4    -72.4     -34.5 /     +4.3     130
                                                                                               -1,556
3     decoded bank flops, pointers after the pick (2b85951)      -80.2     -212.3    -238.2    -110.0 /    +4.5     452
                                                                                               -22,418
4     hold pads trimmed in the first routed round                                              -44.1 /     +4.4     192
                                                                                               -3,247
5     LVT registers on failing paths                                                           -20.6 /     +6.5     23
                                                                                               -97
6     registers again after routing, a third round                                             -11.2 /     +6.5     9
                                                                                               -33
7     lowest free place in a register (8e3856e)                  -8.6      -89.2     -25.5     +0.3 / 0    +6.3     0
====  =========================================================  ========  ========  ========  ==========  =======  =====

Runs 4 to 6 changed only the routed rounds, on run 3's routed database (run
6 rebuilt the earlier stages, which came out the same). In run 1
the setup repair after the tree stalled on one end:

.. code-block:: text

   Iter | Resized | Inserted |    WNS   |    TNS    | Viol | Worst
      0 |       0 |        0 | -250.519 |  -45335.6 | 1004 | clone_13_u_data_path_g_slice_6__u_return_u_return_gate_u_icg/ENA
     1s |   10447 |        0 | -265.794 | -101258.5 | 1836 | clone_13_..._u_return_gate_u_icg/ENA
    30f |   18995 |        0 | -262.743 |  -57649.4 |  775 | clone_13_..._u_return_gate_u_icg/ENA

The tree builder had copied the return register's clock gate 14 times, and
their shared enable net, which no repair had buffered yet, reached 643 ps of
slew. A design repair now runs after the tree. In run 3 the worst routed
path came from ``home_probe_data[277]`` into tile 2 through nine hold pads
inserted before routing: it missed setup by 110.0 ps at SS and kept 66.3 ps
of hold at FF. The first routed round now takes out a pad on a failing path
wherever the hold slack through it, less its delay, keeps the routed margin
of 18 ps (668 pads in runs 4 to 6, -235.5 to -130.7 ps before any other
repair). Failing pick-stage paths started at RVT registers, 111 ps from
clock to output at SS against 67 ps for LVT, so each round puts the
registers at both ends of a failing path in LVT where all their pins keep
12 ps of hold, and again after its routing, since a flavour changes no wire.
The last misses of run 6 were the places' clock-gate enables from
``quad_data_valid`` (-11.2 ps): the gates take their clock about 240 ps
ahead of the register that the input budget counts from, and the valid
passed an AND of the reset and a prefix over the occupied flags. Commit
8e3856e keeps the lowest free place in a register, so the valid passes one
gate, and that placement was healthier from the start (+26.6 ps placed,
-8.6 ps after the tree).

Run 7's routed rounds:

.. code-block:: text

   eco: 0 hold pads taken out of paths that miss setup
   eco: 9 registers on paths that miss setup in the faster flavour
   eco: 353 delay buffers before tile inputs
   eco: round 1, setup -27.9 to 0.4 ps, hold -10.8 to 7.0 ps
   eco: round 2, setup 0.4 to -0.3 ps, hold 7.0 to 6.3 ps
   eco: 1 registers on paths that miss setup in the faster flavour
   eco: round 3, setup 0.3 to -2.3 ps, hold 6.3 to 6.4 ps
   eco: round 3 taken back

Run 7's top has 68,019 cells and 9,329.1 um2 of cell area, with hold cells
at 6.28% of it, and 11,148 flops in 8 chains of 1,384 to 1,386. The router
left no violation. Global routing left 964 gcell edges over their adjusted
capacity by 793 tracks, counted from the congestion report (464 edges and
442 tracks on the release's layout, counted the same way).

make signoff
============

``make signoff`` ran in the working checkout at commit dde7ce8, whose
layouts are those of commit e3debb8 (later commits change documents only),
from 04:51 to 07:11, 8,366 s. The layouts were already built, so its first
step took no time. Its closing lines:

.. code-block:: text

   layouts                pass                          0 min
   tile-signoff           SIGNOFF PASS smc_tile: 27 passed; not applicable:
                          frozen, macros, antenna, rebuilt, levels, faults,
                          record                       12 min
   top-signoff            SIGNOFF PASS smc_top: 29 passed; not applicable:
                          frozen, antenna, rebuilt, faults, record  119 min
   tile-final-check       pass                          1 min
   tile-final-floorplan   pass                          0 min
   top-final-floorplan    pass                          2 min
   top-cell-mix           pass                          0 min
   flat-timing            FAIL                          3 min
   ir-sum                 pass                          0 min
   tile-check             pass                          0 min
   top-check              pass                          0 min
   chains-check           pass                          0 min
   netsim                 pass                          0 min
   equiv                  pass                          2 min
   1 of 14 steps did not pass

The tile's whole run gave the figures of release 1.0 again (setup +20.3 ps
at SS, hold +12.1 ps at FF, 7.042 mW, drop 0.27% and 0.25%), and with
``--record`` left its rows of ``runs/signoff.csv`` unchanged.

Top sign-off
------------

The whole run took 119 minutes with 12 jobs, beside the CI run below; the
exception audit of the shift mode at SS alone ran for 50 minutes.

.. code-block:: text

   PASS  lock, size, structure, design, bench (16 of 16), crossings (12 of
         12), coverage, equiv, rtl, gatesim, placement, lvs, mutants, power,
         parasitics, electrical, grid, corners, drc, macros, routing,
         exceptions, clocks, constrained, sdc, levels
   PASS  slack        96 of 96 items passed
           setup/func/SS 0.000909 ns, quad_data_data[931] to
           u_data_path.g_link[3].u_buffer.g_entry[0].data_q[163]/D
           output_setup/func/SS 0.043402 ns, link 3's out_q[57] to
           quad_probe_data[297]
           hold/func/FF 0.005499 ns, home_probe_data[917] to
           g_tile[7].u_tile/probe_data[21]
   PASS  ir           drop/VDD 1.5333 % (at most 2), drop/VSS 1.3329 %
   PASS  power        134.8 mW on the run test=workload, mode func, corner TT
   PASS  goals        link_rate_vs_entries 0.9947 (at least 0.98), probe and
                      combine latency 5 cycles (at most 6), die_area_um2
                      3.6e+05 (at most 3.6e+05)
   SIGNOFF PASS smc_top: 29 passed; not applicable: frozen, antenna,
                rebuilt, faults, record

The crossing check passed with the second synchronizer of ``core_rst_n``,
whose first stage is on ``core_clk`` and whose second is on ``axi_clk``. The mutant check again catches 28 of 30 with the same two
survivors as on the release's RTL. ``runs/signoff.csv`` now holds the top's
figures of this run: setup 0.000909 ns, hold 0.005499 ns, 134.783 mW,
38,730 synthesized cells and the new bench figures.

Project checks
--------------

.. code-block:: text

   tile  hold_buffer_area_pct 6.85, slvt_cells_pct 0.00, clock_skew_ps
         32.49 (SS), 19.85 (FF): PASS
   top   hold_buffer_area_pct 6.28 < 7.0 PASS  7257 hold cells, 585.5 of 9329.1 um2
   top   slvt_cells_pct 0.00 <= 35.0 PASS  0 of 68019 cells
   ok    8 smc_tile in one row, channels up to 4.12 um
   ok    8 chains of 1384 to 1386 cells traced, 11078 scan flops (top)
   VDD drop_pct 2.260 <= 3.0 PASS  (tile 0.275 + top 1.533) x 1.25
   VSS drop_pct 1.977 <= 3.0 PASS  (tile 0.249 + top 1.333) x 1.25
   func  SS  setup_wns_ps  -18.0  >= 0 FAIL  link 3's out_q[59] to
             quad_probe_data[299] (the same in capture and bist)
   func  FF  hold_wns_ps    -1.4  >= 0 FAIL  home_probe_data[917] to
             g_tile[7].u_tile/u_probe_input.g_record[2].fields_q[21]/D
             (the same in every mode)
   func  SS  skew_core_clk_ps  61.3 <= 120 PASS
   FAIL flat timing on the top's 6_final: 7 of 72 rows failed
   netsim: tile scan 8 passed, top scan 72 passed, reset 0 control outputs
           unknown at both levels, IDCODE and BYPASS 7 checks, BIST from the
           TAP 12 checks: pass
   equiv: tile and top, RTL to placed and placed to final: EQUIVALENT

Flat timing now misses on two paths where the top's own sign-off passes.
The setup miss is a top-only output path, which the top's sign-off reads at
+43.4 ps for the worst output, and the hold miss is the path into tile 7
that the top's sign-off reads at +5.5 ps. Both come from the reference
register of the port budgets, which in flat timing is a tile register, as
the row in ``signoff/pending`` says. The flat check was not changed.

Hand-off and CI
---------------

``make handoff`` on the same layouts ended with exit 0 and built every view
of both levels; each mode's SDC, read alone, gave the committed constraints'
slack within 0.05 ps (top func +0.30 ps setup at SS and +6.34 ps hold at FF,
tile as in release 1.0). ``make handoff-selftest`` failed as it must (setup
at SS -714.91 ps against +0.30 ps).

``.ci/run`` with an empty ``HOME`` passed in a fresh clone of commit dde7ce8
(``ci: 17 passed, 0 failed``) in 3,101 s (52 minutes), beside the top's whole
sign-off, against the 30 minutes it aims at. Its two new groups are ``make
workload-seeds`` and its self-test.

The lock check passed at both levels (``PASS  lock 2 of 2 items passed``).

Weaknesses and what was not run
===============================

* The peak workload is carried in full by the release's RTL too, so the
  peak alone does not show the in-order drain. The report that found it
  had the peak at 74% on two seeds of four with its own traffic generator;
  the testbench's peak pattern did not reproduce that.
* No ``reset_tap`` capture across a core reset has read 0, since across 46
  to 80 core edges the synchronized done still shows the last run. The
  counter clear and the read of ``reset_core`` fail on the release's RTL
  only through the bound on the handshake.
* When *Ed* falls on an ``axi_clk`` edge, the AXI4-Lite slave can still
  take a transfer at that edge, since the reset reaches its ready signals
  only there. Such a write reaches the core in the reset and is lost, as
  *Mayon-SMC interface*, section Resets, says.
* The top's flops come to 11,148 of the 11,200 that the chains allow.
* Flat timing of both levels misses setup by 18.0 ps and hold by 1.4 ps, so
  the design is not signed off as a whole. No attempt at it was made on
  these layouts.
* CI takes 52 minutes against the 30 it aims at.
* ``make signoff`` ran in the working checkout, not in a fresh clone, on
  layouts built there from the same commits; ``signoff run --release`` was
  not run.
