=========================================
Top to GDS and its first whole sign-off
=========================================

.. image:: images/smc_top_routed.png
   :width: 500

The top was taken through its clock trees (core_clk and axi_clk balanced, the
banks' clock pins early), global and detailed routing on M1 to M7, a repair
round on extracted wires, fill and the GDS merged with the routed tile
(commits bb9ce17, 768b866, 92455c0). Its first whole sign-off run did not
pass.

Flow figures
============

The flow's own timing, at SS for setup and the worse of SS and FF for hold.

=========  =======  ======  ========  ============================================
Stage      WNS ps   TNS     Hold ps   Notes
=========  =======  ======  ========  ============================================
3_place    +24.3    0       +46.2     estimated wires
4_cts      -4.8             +5.2      banks' clocks early
5_grt      -19.7            +5.3      no overflow
5_route    +3.3     0       -6.2      extracted wires
5_eco      +3.3     0       +5.0      repair on extracted wires
6_final    +3.2     0       +5.0      60,150 cells, 8,601 um2 of cells
=========  =======  ======  ========  ============================================

The flow's own drop estimate on the final layout read 2.20% on VDD and 1.94%
on VSS against the top's share of 2.0%.

Sign-off
========

The run was started at 20:26 on the layout of commit 768b866. The flow
rebuilt the top's layout for the grid change of commit 92455c0 between 20:31
and 20:42 while the run went on, so the checks that read the layout after
that (placement, grid, lvs, macros and every later one) saw the newer layout,
and the earlier ones the older. The run is therefore a reading of the design,
not a sign-off, and has to be repeated on one layout.

.. code-block:: text

   FAIL  structure    6 of 7 items passed
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_71
   PASS  crossings    12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   25 of 25 items passed
   FAIL  slack        89 of 96 items passed
           fail setup/func/SS: -0.00298 ns, quad_data_valid[1] to
                u_data_path.g_link[1].u_buffer.g_entry[2].u_gate.u_icg/ENA; 4 of 26102 endpoints miss
           fail hold/func/FF: -0.02161 ns, u_axi_regs.select_count[4]$_DFFE_PP_/QN to
                u_counters.clear_count_delayed[4]$_DFF_P_/D; 19 of 26098 endpoints miss
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 11.306 % (at most 2), 79.1 mV at load_slew25827 (161.649, 2.43)
           fail drop/VSS: 4.8613 % (at most 2), 34 mV at u_data_path_g_slice_3_u_bank_u_ram_clock_buffer_2 (95.661, 98.82)
   PASS  mutants      2 of 2 items passed

Causes and next steps
=====================

* The lockup latch was not listed for the structure check. It is now listed
  under ``[[allow]]`` in the top's configuration.
* Setup misses by 3 ps at the clock gate of a link buffer entry, whose enable
  comes from the ``quad_data_valid`` input through the 475 ps budget. Hold
  misses by 22 ps at FF on the AXI slave's clear count into the core-domain
  counters, a related-clock path between the two trees. The flow's own hold
  figure was +5.0 ps, and why it left this path is not yet known.
* The drop is far above the flow's own estimate. The worst VDD point lies in
  the bottom row below the inner corner, 23 um below the nearest VDD bump, and
  the worst VSS point at a bank's clock buffer. The tile and bank power is
  what their views state, so the figure is an estimate. The difference from
  the flow's estimate and its cause are not yet found.
* The summed drop of both levels at 1.25 times the peak, flat timing and skew
  across levels were not run on this layout.
