======================================================================
The AXI4-Lite slave's core-reset hold in capture mode, and flat timing
======================================================================

.. image:: images/smc_top_hold_mend.png
   :width: 500

After the repairs of 2026-12-23 (*Runs*, Repairs after release 1.0) two
faults remained. In capture mode a low ``core_rst_n`` stopped the AXI4-Lite
slave for the whole pulse, since the slave's hold was a second synchronizer
of the raw port (``core_seen`` on ``core_clk``, ``core_running`` on
``axi_clk``) that ``scan_mode`` did not release. And flat timing of both
levels was worse than release 1.0's: setup -18.0 ps at SS and a new hold miss
of -1.4 ps at FF on ``home_probe_data[917]`` into tile 7.

Commit fc8534c mends the first; commits 06d2d58 and 708822e change the
top's flow. Only the top's RTL changed, so only the top was laid out
again. This record gives the top's layout runs of 2026-12-23 in the working
checkout, on a machine with 15 cores. **No layout of the new RTL has closed
setup, and neither level's whole sign-off was run on it.**

The slave's hold
================

``core_running`` now takes ``core_rst_sync_n``, the output of the core's one
synchronizer, which ``scan_mode`` holds high, through one ``axi_clk`` flop.
``core_clk`` and ``axi_clk`` are related, so the path is timed, and the raw
port reaches only ``u_core_reset``.

The hold cannot keep the interface's old bound of "no transfer from the
first ``axi_clk`` edge after *Ed*" in every phase. When *E2* is an
``axi_clk`` edge, *E3* (*Ed*) is not, and the first ``axi_clk`` edge after
*Ed* is *E4*. A register on ``axi_clk`` that decides the readies at *E4*
samples at *E2*, where only the synchronizer's first stage knows of the
reset; a second register on that stage breaks the synchronizer scheme, and a
second synchronizer of the port is the fault being mended. A gate from a
``core_clk`` register (the core's reset stage) straight to the ready ports
would have to settle one core period after its edge: 952 - 860 - 30 = 62 ps
against the AXI4-Lite output budget, less than a scan flop's clock to output
(84 to 109 ps at SS on the sign-off reports of commit e3debb8). The interface
now states the bound that the design keeps: no transfer after the first
``axi_clk`` edge after *E2*, which is *Ed* or the core edge after it, and
transfers again at the first or second ``axi_clk`` edge after *Rd*.

Tests, in the project's simulator (``+test=reset_core``):

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of b302e66
     - RTL of fc8534c
   * - capture mode: a read raised at the first ``axi_clk`` edge after the fall is taken at the next one
     - not taken, FAIL (seeds 1 and 2)
     - taken, with the count from before
   * - capture mode: two more reads answered while the port is low
     - answered only after the rise, FAIL
     - answered
   * - AXI4-Lite traffic across 16 core resets: no transfer at *E5* and later while the port is low, or at *R1* to *R3*
     - not run
     - none (seeds 1 to 4)

A mutant whose hold took the core's reset stage (one core edge later) failed
both the bench's window check and the assertion ``no_transfer_in_core_reset``
on seeds 1, 2 and 4, and passed on seed 3. The sign-off command's bench
group (``signoff run signoff/smc_top.toml --only bench``, Verilator) passed
16 of 16 items on commit fc8534c's RTL.

Layout runs of the top
======================

The flow's own final timing of each run (the reports of the flow's
``6_final`` stage; runs B and D stopped in the first routed round):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS ps
     - Tree WNS ps
     - Routed WNS ps
     - Final WNS / TNS ps
     - Hold ps
   * - ref
     - commit e3debb8 again, from its own checkout, stopped in the routed rounds
     - +26.6
     - -8.6
     - not read
     - not reached
     - not read
   * - A
     - RTL of fc8534c; routed rounds aimed at flat timing
     - -37.9
     - -87.9
     - -94.0
     - -90.1 / -4,457.4
     - +0.8
   * - B
     - A, with repairs priced at area_per_period 20
     - -15.4
     - -83.2
     - -82.1
     - stopped in the first routed round
     - not reached
   * - C
     - B, with each link's output registers in a region by its ports
     - -16.9
     - -88.7
     - -140.2
     - -72.1 / -22,414.4
     - +1.2
   * - D
     - B, with the routed round's net lookup mended
     - -15.4
     - -83.2
     - -82.1
     - stopped in the first routed round
     - not reached
   * - E
     - D, with the delay buffer's name taken from the repair
     - -15.4
     - -83.2
     - -82.1
     - -64.0 / -1,026.8
     - +2.8

The reference run rebuilt commit e3debb8's top from that commit in a
separate checkout and gave its placed and tree figures again, so the flow
repeats exactly; the difference of run A is the netlist's. Removing one
flop and moving one net moved the global placement, and the setup repair
after the tree then stopped early: at the router's default price it took
back its buffering steps at -104 ps as gaining less than their area. The
top's core has about ten times its cell area free, so runs B to E price one
percent of the period at 20% of area. That left the tree at -83 ps and the
routed design at -82 ps with a third of run A's TNS.

Run C put each link's 76 output registers in a region beside its ports
(links 2 and 3 had stood some 480 um from their ports on the left edge), so
that the long wire falls in the path from the pre-arbiters. The output paths
then met, but after the tree the paths into tile 7 missed by up to 89 ps and
those from the pre-arbiters to the output registers by 72 ps; the run ended
at -72.1 ps with five times run A's TNS, so the regions were left out of the
flow.

Runs B and D stopped in the first routed round, where the new widening of
tile inputs looked up a net and then a delay buffer by a name that the
database did not hold; commit 708822e takes both from the
objects themselves.

Run E's routed rounds:

.. code-block:: text

   eco: 5 hold pads taken out of paths that miss setup
   eco: 63 registers on paths that miss setup in the faster flavour
   eco: 585 delay buffers before tile inputs
   eco: 246 registers before output ports in the faster flavour
   eco: 6 tile inputs short of 12 ps of hold, 0 port buffers in the faster flavour, 5 delay buffers
   eco: round 1, setup -68.7 to -64.5 ps, hold -14.3 to 1.6 ps
   eco: round 2, setup -64.0 to -64.0 ps, hold 1.6 to 6.9 ps
   eco: round 3, setup -64.0 to -64.0 ps, hold 6.9 to 2.8 ps

Its worst routed paths run from an input port into a clock gate's enable,
whose clock stands about 160 ps ahead of the registers that the input budget
counts from:

.. code-block:: text

   -64.5 home_ret_ready[3] -> u_data_path.g_slice[3].u_return.u_return_gate.u_icg
   -43.8 quad_data_valid[3] -> u_data_path.idle_q$_DFF_P_
   -39.8 home_ret_ready[4] -> clone_11_u_data_path_g_slice_4__u_return_u_return_gate_u_icg

The router left no violation in any routed round. The chains hold 1,384 to
1,386 cells (``flow/smc_top/scan_chains.tsv``).

The sign-off command's slack and electrical groups on run E's layout
(``signoff run signoff/smc_top.toml --only slack,electrical``, 862 s):

.. code-block:: text

   PASS  electrical   25 of 25 items passed
   FAIL  slack        93 of 96 items passed
         fail setup/func/SS: -0.061554 ns, home_ret_ready[3] to u_data_path.g_slice[3].u_return.u_return_gate.u_icg/ENA; 45 of 26361 endpoints miss, by 0.8377 ns in all
         fail setup/capture/SS: -0.061554 ns (the same)
         fail setup/bist/SS: -0.061554 ns; 38 of 26290 endpoints miss, by 0.7593 ns in all
   figures: period_ns=0.952 setup_slack_ns=-0.061554 hold_slack_ns=0.002856

Flat timing
===========

``make flat-timing`` on run E's layout (with the tile's layout of release
1.0):

.. code-block:: text

   func     SS     setup_wns_ps   -73.2  >= 0 FAIL  home_ret_ready[3] to u_data_path.g_slice[3].u_return.u_return_gate.u_icg/ENA
   func     FF     hold_wns_ps      2.1  >= 0 PASS  home_probe_data[21] to g_tile[0].u_tile/u_probe_input.g_record[2].fields_q[21]$_DFF_P_/D
   func     SS     skew_core_clk_ps 68.3 <= 120.0 PASS
   capture  SS     setup_wns_ps   -73.2  >= 0 FAIL  (the same path)
   bist     SS     setup_wns_ps   -73.2  >= 0 FAIL  (the same path)
   FAIL flat timing on the top's 6_final: 3 of 72 rows failed

Flat hold is met at FF in every mode. Flat setup misses by the top's own
miss, about 9 ps worse than the flow reads it.

What the flat reading costs was measured on the layout of commit e3debb8,
before any change. Flat timing counts the port budgets from the register
nearest the mean clock arrival of the whole engine, which is a tile
register; the top's own timing counts them from a top register. The tiles'
trees are RVT inside and the top's LVT, and the tiles' delay before their
pins is set to balance the two on the average of SS and FF, so the tiles'
registers stood about 9 ps later than the top's at SS and 9 ps earlier at
FF. Input paths thus read worse at both corners in flat timing: the 114
flat setup misses at SS were 74 input paths (-8.2 ps at worst), 28 output
paths from link 3's ``out_q`` and a few others. Output paths also keep less
of their common clock path with a tile register: out_q[59] to
``quad_probe_data[299]`` kept +43.4 ps in the top's sign-off and missed by
18.0 ps in flat timing. The pin ``probe_data[21]`` of each tile has both a
long path (to ``expected_q``) and a short one (to the waiting places'
``fields_q[21]``), so on tile 7 the top read +3.0 ps of setup and +6.3 ps of
hold where flat timing read -7.6 and -1.4.

Run E's routed rounds therefore put the registers before output ports with
less than 70 ps of setup in the faster flavour (246 in the first round), and
widen tile inputs short of 12 ps of hold: their port buffers take the faster
flavour, whose delay grows less from FF to SS (1.9 against 2.5 times for
BUFx2), and then delay buffers while setup keeps 4 ps.

A trial on a separate checkout of the flow of run E, taken to the tree only,
placed the clock gates with a lead of 160 ps (the measured lead) in place of
100 ps. Placement then met (+19.8 ps), but the tree stood at -103.7 ps on
``home_ret_ready[6]`` into slice 6's copies of its return gate, so the lead
was not changed.

What was not done
=================

* No layout of the new RTL meets setup in the flow, so neither level's whole
  sign-off and no ``make signoff`` was run on it. The tile's layout and its
  release sign-off are unchanged.
* What keeps the top from closing is the input paths into the return
  registers' clock-gate enables, and after the tree also the paths between
  the response router and tile 7, which the placement of the new netlist
  made long; run C's regions are the only placement change tried.
* Flat setup is 73.2 ps short, worse than release 1.0's 16.6 ps, because of
  the top's own miss.
