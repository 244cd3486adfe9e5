=====================================================================
The return registers' clock-gate enables, and the top's routed rounds
=====================================================================

.. image:: images/smc_top_return_gates.png
   :width: 700

The top's layout of the AXI4-Lite hold mend (*Runs*, The AXI4-Lite slave's
core-reset hold in capture mode, and flat timing) missed setup by 64.0 ps
in its flow, from ``home_ret_ready`` into the return registers' clock-gate
enables. This record gives the runs of 2026-12-23 that followed, in the
working checkout on a machine with 15 cores, with 4 threads a layout run.
Only the top's RTL and flow changed, so only the top was laid out again; the
tile's layout is that of release 1.0.

The cause
=========

``report_failing_paths`` on run E's final layout (the flow's timing, SS):

.. code-block:: text

   register                           slack  skew    logic  buffer  wire   distance  length
   slice 3 return_gate u_icg          -64.0  -198.4   68.5   151.8  139.3    13.36   543.80
   u_data_path.idle_q                 -43.3   -80.5  114.7   171.7   83.9   283.46   287.83
   clone_11 of slice 4's return gate  -39.3  -167.2   37.1   173.2  126.3    10.36   554.19
   slice 0 waiting_q                  -34.4   -95.6  276.1   133.4   39.3   115.71   144.44
   link 0 g_entry[2] u_gate u_icg     -29.7  -193.2   64.5   146.2   23.8   120.46   141.73

The gate's enable was the move of a word into the return register, which
takes ``home_ret_ready``. The port and the gate of slice 3 stand 13 um
apart, but the path ran 544 um: the cone that makes the move sat beside the
bank, some 200 um away, and the enable came back from there. The gate's clock
stands 198 ps ahead of the port budget's reference (the gated branch and the
derates on some 780 ps of tree), so the enable had about 300 ps. Other input
paths carried two or three hold pads (70 to 95 ps at SS) on the net that
leaves the port, ahead of loads that missed setup and had hold to spare.

Commit fd79eee gives each return gate the read port's valid register as its
enable and selects the held word at the register's inputs, so no input port
reaches a return gate; commit 3d2cfc0 moves loads that miss setup and keep
hold ahead of such pads (``top_bypass_hold_pads``). Seven runs of the top's
bench passed on seed 3, and a mutant that loads the word at every open edge
failed ``late_beats``.

Layout runs of the top
======================

The flow's own final timing of each run (``6_final`` reports; runs G to J
reran the routed rounds on run F's routed database, since nothing before
the routed rounds changed; run J is the build of the committed flow from
synthesis):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Routed WNS ps
     - Final WNS / TNS ps
     - Hold ps
   * - F
     - fd79eee and 3d2cfc0 (placed +1.8 ps, tree -80.8 ps, global route -113.7 ps)
     - -51.0
     - -7.6 / -31.7
     - -6.0
   * - G
     - F, with delay buffers before ends that miss hold, and later rounds repairing a few cells at a time
     - -51.0
     - -7.5 / not read
     - -6.0
   * - H
     - G, the rounds kept on extracted wires, delay buffers before missed ends first in the round, capture clocks delayed, tile inputs balanced
     - -51.0
     - -4.5 / -11.6
     - -0.3
   * - I
     - H, tile inputs widened in the slower flavour rather than the faster first, capture clocks delayed at 12 ps of hold
     - -51.0
     - -4.6 / -12.9
     - +1.6
   * - J
     - I, with each failing end's 40 worst paths for faster registers (commit 8aa9379)
     - -51.0
     - -4.0 / -6.1
     - +0.2

Run F's second and third routed rounds were taken back: the second's full
setup repair put in 1,422 buffers and resized 2,996 cells for the last 8 ps,
and after routing setup stood at -10.8 ps and hold at -20.9 ps. Its hold miss
was the crossing from the AXI4-Lite slave's ``select_bist`` into the BIST
controller's ``draining`` flag, -6.0 ps at FF with 230 ps of setup. Hold
repair met it on the estimates of each round and routing left it at -6.0 ps;
the delay buffers of run G went in after the steps that estimate every net
anew and did not reach it. From run H the routed rounds keep the extracted
wires and time only the changed nets on estimates, and the first round
ended at +1.7 ps of hold.

Run J's routed rounds:

.. code-block:: text

   eco: 200 ends short of 4 ps of hold, 206 delay buffers before them
   eco: 116 registers on paths that miss setup in the faster flavour
   eco: 8 registers that miss setup, 5 clock delay buffers before them
   eco: 7 tile inputs short of 12 ps of hold, 0 delay buffers, 2 buffers in the slower flavour
   eco: 3 tile inputs short of 2 ps of setup, 1 buffers in the faster flavour, 0 hold pads taken out
   eco: round 1, setup -51.6 to -7.1 ps, hold -13.6 to 1.8 ps
   eco: round 2, setup -4.7 to -4.0 ps, hold 1.6 to 0.2 ps
   eco: round 2, max -4.0 ps, home_probe_data[661] to g_tile[5].u_tile/probe_data[21]
   eco: round 2, max -2.2 ps, quad_data_valid[2] to u_data_path.g_link[2].u_buffer.g_entry[4].u_gate.u_icg/ENA
   eco: round 3, setup -4.0 to -2.2 ps, hold 0.2 to -1.1 ps
   eco: round 3 taken back

Run J: 73,574 cells, 9,956.9 um2 of cells, hold cells 6.37% of the cell
area, 1,699 tracks of overflow in 1,554 places at global route
(``5_grt.congestion``), no router violation in any routed round, 8 chains
of 1,384 to 1,386 cells.

The tile inputs' window
=======================

Each tile's ``probe_data[21]`` has a long path inside the tile (to
``expected_q``) and a short one (to the waiting places' ``fields_q[21]``),
so its setup at SS and its hold at FF trade against each other, at about
2.2 ps of setup for each picosecond of hold with the kit's buffers. Flat
timing of both levels reads these pins' setup 13.4 to 14.0 ps and their hold
1.9 to 2.0 ps under the top's own timing (a scratch flat session on runs F
and I, which printed each tile's pin). On run I:

.. code-block:: text

   tile          0      1      2      3      4      5      6      7
   flat setup  -7.8   -5.1   -5.5   +6.7   -4.9  -14.3   -7.6  -18.6   (SS)
   flat hold   +4.7   +5.5   +4.6  +16.9   +0.3   +0.8   +0.9   +2.4   (FF)

On tile 7 of run I the top's sign-off needs 4.6 ps more setup, which costs
about 2.1 ps of hold, and flat hold then stands near 0.3 ps: the window has
no room for the estimates' error. The pins' windows differ from tile to tile
by over 20 ps; the tiles' clock arrivals also spread differently from SS to
FF (tile 7's by 237.8 ps, the others' by 242 to 245 ps, on run F), which was
not traced further.

Sign-off
========

``make signoff`` in the working checkout on the layouts of commit fab015a
(run J), 18:25 to 21:10:

.. code-block:: text

   tile-signoff   SIGNOFF PASS smc_tile: 27 passed                      15 min
   top-signoff    SIGNOFF OPEN smc_top (not signed off): 28 passed; open: slack   141 min
   flat-timing    FAIL        (7 of 72 rows)
   all the other steps pass   (cell mix, floorplans, chains, summed drop,
                               tile and top checks, netsim, equivalence)
   2 of 14 steps did not pass

The top's slack group:

.. code-block:: text

   OPEN  slack  93 of 96 items passed
         fail setup/func/SS: -0.003833 ns, home_probe_data[661] to g_tile[5].u_tile/probe_data[21];
              2 of 26363 endpoints miss, by 0.005957 ns in all (capture and bist the same)
   figures: power_mw=137.99 setup_slack_ns=-0.003833 hold_slack_ns=0.000311

DRC, LVS, routing, IR, clocks (44 of 44), sdc, constrained and the
exception audits pass. Summed drop at 1.25 times the peak workload: VDD
2.238% and VSS 2.400% against 3%.

Flat timing of both levels:

.. code-block:: text

   func  SS  setup_wns_ps  -13.1  FAIL  home_probe_data[661] to g_tile[5].u_tile/u_probe_input.g_record[17].expected_q[1]
   func  FF  hold_wns_ps    -0.8  FAIL  home_probe_data[917] to g_tile[7].u_tile/u_probe_input.g_record[2].fields_q[21]
   func  SS  skew_core_clk_ps 63.5 <= 120.0 PASS
   (capture and bist as func; shift FF hold -0.8 FAIL)

Flat setup is within the release's -16.6 ps; flat hold misses by 0.8 ps,
on the tile inputs' window. A scratch flat session on run J put tile 7's
pin at -2.2 ps of flat setup and -0.75 ps of flat hold: one of its port
buffers in the slower flavour (about 3.5 ps at FF and 8.4 ps at SS more)
would meet flat hold and keep the top's setup, but it left the top's setup
under the widening step's 4 ps floor, and no run tried it.

What was not done
=================

* The top's sign-off does not pass (setup -3.8 ps), and flat hold misses
  by 0.8 ps; both are listed in ``signoff/pending``. No ECO on the routed
  database was tried for them.
* The tile was not laid out again. A hold margin inside the tile on the
  short path from ``probe_data[21]`` would widen the tile inputs' window at
  the top; it needs the tile's layout and sign-off again.
* The scratch flat sessions that read each tile's pin are not part of the
  flow or of ``make flat-timing``.
