==========================================
Tile placement: reset gating at the ports
==========================================

The first placement of ``smc_tile`` (commit 381b564, 56 merge entries) missed
setup at SS by 315 ps. Every one of the worst paths ran from the ``rst_n``
input to a valid output:

.. code-block:: text

   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: qprobe_valid[0] (output port clocked by core_clk)
      380.0  380.0 v input external delay
       25.0  410.7 v input1812/Y (BUFx12f_ASAP7_75t_L)
       25.7  436.4 v _09790_/Y (AND2x4_ASAP7_75t_L)
       24.7  461.9 v qprobe_valid[0] (out)
     -775.0  147.0   output external delay
                    -314.9   slack (VIOLATED)

Cause
=====

The valid and ready outputs were gated by the synchronized core reset so
that no handshake completes while the domain is in reset. That reset comes
from the synchronizer in the top's left arm, across the die, and the path then
leaves the tile again through an output budget. The two budgets together are
longer than the period, so no layout can meet it.

Fix
===

The synchronized reset is registered once more inside each tile and in the
top's core logic (commit ec169b6), and the outputs are gated by that local
flop. The core reset therefore acts at the third edge after the port falls,
one edge later than before, and the interface says so. The local stage stays
off the scan chains like the synchronizer (commit 98e5d49).

Result
======

=========================  ==========  ==========
Figure (SS, placed)        Before      After
=========================  ==========  ==========
WNS                        -314.9 ps   +35.5 ps
TNS                        -1,966.9    0
Hold WNS (estimate)        +15.4 ps    +18.2 ps
Cells placed               21,849      21,740
Utilization                71.2%       70.9%
=========================  ==========  ==========

The figures are the flow's own timing with estimated wires, 5% derates and
30 ps setup uncertainty. The bank model plays no part in the tile.
