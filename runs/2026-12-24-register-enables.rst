=====================================================================================
The places' register enables, the slave's hold chain, clock routing and flat windows
=====================================================================================

.. image:: images/smc_top_flat_window.png
   :width: 700

Commit 5c73eff gives each link buffer place's clock gate the link's lowest
free place register as its enable, in place of ``quad_data_valid``, and
holds the AXI4-Lite slave from a second chain of the core reset
synchronizer. Both change only the top's RTL, so the tile's layout stays
that of release 1.0. Commit 63407cd changes the top's global routing,
routed rounds and placement, and commit 562c04a the window stage. This
record gives the top's layout runs of 2026-12-24 on that RTL, on a machine
with 15 cores, 4 threads a layout run, and the ``make signoff`` on the
layouts of commit 562c04a.

The runs of the first four sections were made in the working checkout
before commits 5c73eff to f44822f were made, with the RTL and scripts that
those commits hold: the RTL of 5c73eff with the flow of 47cc10c, then the
flow of 63407cd without its region for the output registers of links 2 and
3 (written *63407cd-* below), then the flow of 63407cd. ``make layouts`` in
an empty build folder at commit f44822f then gave the same figures at every
stage of both levels as those runs.

The first layout
================

``make layouts`` with the flow of commit 47cc10c synthesized the new RTL
(41,044 cells, 11,148 flops, 28 clock gates) and laid the top out again.
The placement came out at -19.9 ps (the old netlist's at +1.8 ps), the tree
at -82.7 ps, and the routed design far behind the old netlist's:

.. code-block:: text

   stage            this RTL (flow of 47cc10c)      layouts of c5e099a
   5_grt            -188.1 ps, TNS -60,795.8        -113.7 ps, TNS -13,703.8
   5_route          -206.3 ps, TNS -101,861.1       -51.0 ps, TNS -2,566.1
   routed round 1   -175.9 ps, TNS -72,764.5        -4.9 ps, TNS -9.9

The worst paths ran from registers whose clock came 995 ps after the edge
into banks clocked at 575 ps. Two nets of the tree had been routed far
beyond their span:

.. code-block:: text

   net                     span um   routed um   route
   clknet_7_0_0_core_clk   218       556         up over tile 0 on M7, along the strip above
                                                 the tiles on M6, and down again
   clknet_3_0_0_core_clk   159       389

Both cross the strip under the tiles' row, where the long nets between the
tiles and the left arm and their repair buffers fill the horizontal layers
(a third more horizontal guides under tiles 0 and 1 than on the layouts of
c5e099a). The global
router kept the overflow low (14 gcell edges) by sending the clock nets
round. After global routing the tree's registers lay from 693 to 943 ps,
against 582 to 695 ps when the tree was built, and the CTS report warned of
354 ps of slew at the end of ``clknet_7_0_0``. The run was stopped in its
second routed round.

What moved the clock nets
=========================

Each trial routed the tree of that layout globally and timed it on the
global routes. Only the last two are in the flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - the tree evened out after global routing (``repair_clock_tree``,
       judged by slack and then by skew)
     - its round left skew at 386 ps against 348 ps and was undone
   * - clock nets given a longest length of 1.2 times their span plus 20 um
     - routes unchanged
   * - clock nets kept to M6 and M7
     - guides of 604 and 462 um for the two nets, worst slack -344.9 ps
   * - clock nets given a weight of 20
     - guides of 690 and 445 um, worst slack -360.4 ps
   * - the non-default rule taken off the two nets
     - ``clknet_3_0_0`` within its span (231 um), ``clknet_7_0_0`` 746 um
   * - the non-default rule taken off all 57 ruled nets
     - guides of 682 and 548 um
   * - routing without timing weights (``-critical_nets_percentage 0``)
     - routes unchanged
   * - routing with unlimited capacity
     - both nets within their span, registers at 580 to 708 ps, worst slack
       -156.2 ps, so the detour came from capacity alone
   * - clock nets routed first, alone, and the other nets after them
       (commit 63407cd)
     - both nets within their span (252 and 194 um of guides), registers
       at 589 to 713 ps; 97 gcell edges over capacity before repair
   * - the routed rounds before the last judged by the worse of setup and
       hold (commit 63407cd)
     - round 2 kept at -31.9 ps of setup and -5.9 ps of hold, which round 3
       took to -23.0 and +1.2 ps

The layout of 63407cd-
======================

With the flow of 63407cd- the top's stages gave:

.. code-block:: text

   stage                       setup ps    TNS ps       hold ps
   5_grt                       -148.7      -32,121.1    +2.2
   5_route                     -113.1      -9,089.4     -13.6
   routed round 1              -58.0       -3,693.4     -4.0
   routed round 2              -31.9                    -5.9
   routed round 3              -23.0                    +1.2
   window stage, 6_final       -22.9       -1,279.3     +1.2

After detailed routing the tree's registers lay from 606 to 741 ps at SS.
The window stage changed no buffer. Rounds 2 and 3 ran in a scratch folder
with the same scripts and were copied into the build, since
rounds 1 to 3 are the same steps from the same database. A fourth round,
run there as well, changed nothing (-22.9 ps).

Of the 137 ends that missed setup, 88 were quadrant outputs from the links'
output registers, 17 paths from ``quad_resp_data`` into the response
router, 10 from ``home_ret_ready`` into the return queues, 4 paths into the
tiles, the scan path into the lockup latch, and the rest the pick stage.
The worst:

.. code-block:: text

   g_link[3].u_link_arbiter.out_q[48] to quad_probe_data[288]   -22.9 ps
     clock at the register 702.4 ps, the port budget's reference 626.7 ps
     register at (382, 58) um under the tiles' row, port at (0, 74) um
   u_bist_ctrl.testing to g_link[0].u_buffer.pickable_q[3]       -22.4 ps
   g_link[3].u_link_arbiter.out_q[18] to quad_probe_data[258]   -21.8 ps

The failing output registers were clocked 697 to 736 ps after the edge,
some 70 to 110 ps behind the port budget's reference, and kept 120 to 400
ps of setup at their own inputs. A trial moved 20 of the 22 leaf buffers
of those registers one level up the tree (``flow/smc_top/trials/``,
``advance_output_leaves``, on the last routed round of 63407cd-). It
overloaded the nets above them, and the layout stood at -34.0 ps of setup
and -1.9 ps of hold once routed and extracted, so it is not in the flow. A
``make signoff`` started on this layout was stopped after the tile's whole
run (SIGNOFF PASS, 27 checks), once the next layout met timing in the flow.

The output registers of links 2 and 3
=====================================

Commit 63407cd holds the 150 output registers of links 2 and 3 in an
inclusive region at (176, 60) to (214, 90) um, at the right edge of the
left arm between banks 0 and 2, about 170 um from their ports and 50 um
from the tiles' row. On the same netlist:

.. code-block:: text

   stage                       63407cd-                    commit 63407cd
   3_place                     -19.9 ps, TNS -214.4        +51.0 ps, TNS 0
   4_cts                       -82.7 ps, TNS -11,926.7     +0.4 ps, TNS 0
   5_grt                       -148.7 ps, TNS -32,121.1    -94.6 ps, TNS -4,282.1
   5_route                     -113.1 ps, TNS -9,089.4     -30.7 ps, TNS -239.9
   routed round 1              -58.0 ps, hold -4.0         -0.0 ps, hold +6.1
   routed round 3              -23.0 ps, hold +1.2         -0.0 ps, hold +8.6
   window stage, 6_final       -22.9 ps, hold +1.2         -0.0 ps, hold +6.6

The routed rounds ran in a scratch folder with the scripts of commit
63407cd and were copied into the build, and ``make layouts`` then ran the
window stage and the final stage. The -0.0 ps (-0.000 ps at three decimals)
is the scan path from ``g_link[0]``'s ``out_q[23]`` into the lockup latch,
which borrows, and which the functional mode's case analysis does not time.
The next ends keep +8.7 ps (``home_probe_data[917]`` into tile 7's
``probe_data[21]``), +10.9 ps (``quad_resp_data[151]`` into the response
router) and +11.0 ps (slice 7's ``ret_ready_q`` into tile 7). After
detailed routing the tree's registers lay from 603 to 731 ps at SS. The
window stage changed six buffers before the tiles' ``probe_data[21]`` to
the other flavour:

.. code-block:: text

   window: g_tile[3].u_tile/probe_data[21], 3 buffers, margins 4.8 15.2 -5.3 21.6 before,
           12.4 13.2 2.3 19.6 after (own setup, own hold, flat setup, flat hold)
   window: g_tile[7].u_tile/probe_data[21], 3 buffers, margins 7.7 9.5 -2.4 15.8 before,
           7.7 9.5 -2.4 15.8 after (own setup, own hold, flat setup, flat hold)
   window: 1952 tile inputs judged, 6 changed, 6 buffers in the other flavour

The routed top holds 71,961 cells of its own (10,058.8 um\ :sup:`2`, 34.2%
in the faster flavour), ``5_grt.congestion`` sums to 1,473 tracks of
overflow, and the router reports no violation.

The first sign-off
==================

The tile's whole sign-off (SIGNOFF PASS, 27 checks, release 1.0's layout)
and the steps of ``make signoff`` after the tile's ran on this layout in the
working checkout, from 07:26 to 09:37:

.. code-block:: text

   top-signoff     SIGNOFF PASS smc_top: 29 passed; not applicable: frozen, antenna, rebuilt,
                   faults, record  109 min
   flat-timing     FAIL  3 of 72 rows failed
   every other step pass

The top's setup was 0.000 ns at SS (the lockup latch; next end +8.4 ps),
hold +8.5 ps at FF, 136.4 mW at the peak workload, static drop 1.54% VDD
and 1.72% VSS (summed with the tile at 1.25 x peak 2.27% and 2.46%), and
hold buffers 6.00% of the top's cell area. Flat timing of both levels:

.. code-block:: text

   func SS  setup_wns_ps  -14.4  FAIL  home_probe_data[917] to g_tile[7].u_tile/
                                       u_probe_input.g_record[17].expected_q[1]/D
   func FF  hold_wns_ps   +12.1  PASS
   func SS  skew_core_clk_ps  74.8 <= 120.0 PASS

Capture and bist read the same; shift passes. ``make flat-timing`` on the
layout of commit f44822f, rebuilt in the empty build folder, read the same
-14.4 ps (TNS -511.6 ps).

Flat windows
============

The window stage's own flat reading of tile 7's ``probe_data[21]`` on the
last routed round was -14.38 ps (``window/flat_SS.tsv``), the same as the
final check's. The stage had printed a margin of -2.4 ps because it judged
flat setup against a floor of -12 ps, and with its three buffers all in the
faster flavour no change of flavour raised it. The two readings at that
pin, on the layout of commit f44822f:

.. code-block:: text

   reading               setup SS   hold FF   port budget counted from
   the top's own         +8.7 ps    +10.5 ps  u_data_path.g_link[0]...data_q[40], 718.5 ps
   flat, both levels     -14.4 ps   +16.3 ps  g_tile[2]...u_merge_array.g_entry[34].expected_q[2],
                                              739.6 ps

The port budgets count from the mean clock arrival at the registers. Flat
timing takes the tiles' 88,192 registers (719 to 763 ps) into that mean and
the top's own timing does not, so every input port's budget starts about
21 ps later flat. The path into tile 7 passes the hold pads ``hold50731``
(drive 4, 31.1 ps at SS, 13.9 ps at FF) and ``hold45369`` and the port
buffer ``input25036``. Once the tiles' inputs met setup flat, the next ends
were the top's own registers behind the quadrant ports: flat setup
-10.2 ps on ``quad_resp_data[151]`` into the response router's
``fields_q[3][7]`` (the top's own +10.9 ps), the path's eight inverters
already in the faster flavour and the register in the slower.

Commit 562c04a changes the window stage. The top's own setup (1 ps), the
top's own hold (3 ps, from 1) and flat hold (1 ps) are bounds, and flat
setup is raised within them to 0 ps, from a floor of -12 ps. On chains of
up to four buffers each buffer may take drive 2, 3, 4 or 4f in either
flavour; the 11 cells that changed width were legalized with every other
cell held, and their 20 nets routed again with no violation. The stage then
reads flat timing at the data pins of the top's registers too, and puts the
register and the cells of its worst path in the faster flavour, one at a
time, while every path through the changed cell keeps the hold target.

.. code-block:: text

   window: g_tile[7].u_tile/probe_data[21], 3 buffers, margins 7.7 7.5 -14.4 15.3 before,
           22.7 0.9 0.6 8.7 after (own setup, own hold, flat setup, flat hold)
   window:   input25036 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L
   window:   hold45369 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L
   window:   hold50731 BUFx4_ASAP7_75t_L to BUFx3_ASAP7_75t_L
   window: g_tile[3].u_tile/probe_data[21], 3 buffers, margins 4.8 13.2 -17.3 21.1 before,
           14.6 10.4 -7.5 18.3 after (own setup, own hold, flat setup, flat hold)
   window: 1952 tile inputs judged, 8 changed, 11 buffers in another master, 11 of them in
           another drive
   window: u_resp_router.fields_q[3][7]$_DFF_P_/D, 9 cells, margins 9.9 77.9 -10.2 84.6 before,
           19.6 75.5 -0.6 82.2 after (own setup, own hold, flat setup, flat hold)
   window: 23 top register inputs short of flat setup, 27 cells in the faster flavour

The flow's last figures and ``make flat-timing`` on the layouts of
commit 562c04a:

.. code-block:: text

   stage or check        setup SS              hold FF
   top flow, 6_final     -0.0 ps (the latch)   +3.3 ps (tile 1's probe_data[21])
   flat, func            -7.6 ps, TNS -53.5    +5.0 ps
                         (tile 3's probe_data[21])

Of the 25 flat ends that still miss, 21 are behind the tiles'
``probe_data[21]`` (tiles 2 to 5, worst -7.6 ps on tile 3) and two are the
response router's ``fields_q[3][23]`` (-2.9 ps, every cell of its path
already in the faster flavour) and ``fields_q[3][7]`` (-0.9 ps). Tile 3's
pin keeps 13.4 ps of the top's own hold at FF, and no drive of its three
buffers is faster; taking out its hold pad ``hold45860`` (8.7 ps at FF)
would leave about 4.7 ps, but the stage takes out no pad. Tiles 2 and 4
keep 5.9 and 10.9 ps of the top's own hold, less than a pad.

Sign-off
========

One ``make signoff`` in the working checkout on the layouts of commit
562c04a, with an empty build folder rebuilt by ``make layouts`` at that
commit, from 12:00 to 14:23:

.. code-block:: text

   layouts                pass
   tile-signoff           SIGNOFF PASS smc_tile: 27 passed; not applicable: frozen, macros,
                          antenna, rebuilt, levels, faults, record   11 min
   top-signoff            SIGNOFF PASS smc_top: 29 passed; not applicable: frozen, antenna,
                          rebuilt, faults, record  106 min
   flat-timing            FAIL (3 of 72 rows: setup at SS in func, capture and bist)
   every other step       pass: tile and top final checks and floorplans, top cell mix,
                          summed drop, tile and top checks, chains, scan, reset, TAP and
                          BIST simulations of the final netlists, equivalence
   1 of 14 steps did not pass

From the top's run (``runs/signoff.csv`` and the run's timing reports):

.. code-block:: text

   setup slack, SS        0.000 ns in func, capture and bist (the scan path into the lockup
                          latch, which borrows); the next end +11.2 ps
                          (g_link[1]'s bank_q[7] into g_link[0]'s out_entry_q[0])
   hold slack, FF         +5.0 ps (g_link[2] place 1's data_q[124] into place 4's
                          data_q[182]);
                          the tiles' probe_data[21] from +5.2 ps
   power, peak workload   136.41 mW
   static drop            top 1.54% VDD, 1.72% VSS; summed with the tile at 1.25 x peak
                          2.27% VDD, 2.46% VSS against 3%
   hold buffers           7,377 cells, 6.00% of the top's cell area; no SLVT cell

Flat timing of both levels:

.. code-block:: text

   func SS  setup_wns_ps      -7.6   FAIL  home_probe_data[405] to g_tile[3].u_tile/
                                           u_probe_input.g_record[17].expected_q[1]/D
   func SS  setup_tns_ps     -53.5
   func FF  hold_wns_ps       +5.0   PASS
   func SS  skew_core_clk_ps  74.8 <= 120.0 PASS  (FF 36.0)

Capture and bist read the same; shift passes.

The reset case of the AXI4-Lite slave
=====================================

The bench's ``reset_core`` run, with the RTL of commit 47cc10c and the
bench of commit 5c73eff, failed with seed 1, as with seeds 1 to 4 before
the commit:

.. code-block:: text

   ERROR AXI: transfer (aw, w, ar 110) at E4 of a core reset still low, edge 9870
   ERROR AXI: write to 010 raised just after E2 of a core reset of 33 low edges: address taken
         at E4 and data at E4, expected the first or second axi_clk edge after R3
   ERROR BIST start held over a core reset (E2 and E4 on axi_clk): BIST_STATUS 00000000 after
         the write, expected a run under way
   BENCH FAIL: 10 errors in run reset_core

With the RTL of commit 5c73eff the same run passes (``BENCH PASS``), and the
sign-off command's bench check passed in the top's run above.

CI
==

A fresh clone of commit 87b4b8e passed CI with an empty ``HOME``
(``ci: 17 passed, 0 failed``) in 47 minutes, from 12:28 to 13:15, beside
the top's sign-off run.

Not done
========

- Flat setup misses by 7.6 ps at SS (``signoff/pending``): 23 ends behind
  the tiles' ``probe_data[21]`` on tiles 2 to 5 and two response router
  registers. The window stage takes out no hold pad and moves no clock;
  tile 3's pin would keep about 4.7 ps of the top's own hold without its
  pad ``hold45860``.
- The top's margins are thin: hold +5.0 ps at FF, and setup +11.2 ps on the
  next end after the lockup latch.
- The routed rounds 2 and 3 of the first layouts ran in a scratch folder
  and were copied into the build; the empty-build ``make layouts`` at
  commits f44822f and 562c04a reproduced them from the committed scripts.
- The tile was not laid out again (release 1.0's layout, rebuilt from
  synthesis with the same figures), and ``signoff run --release`` was not
  run.
- The slave's hold chain and the core domain's chain have first stages of
  their own. A fall of ``core_rst_n`` inside the few picoseconds between
  their sampling windows can leave the hold one core edge behind the core's
  reset, so that a transfer at the core edge after *Ed* is possible then;
  the interface states its rule for a port that meets the setup time of
  both first stages. No simulation covers that window.
