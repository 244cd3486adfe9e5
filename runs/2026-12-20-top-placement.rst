=====================================
Top placement: paths across the die
=====================================

The top (``smc_top`` on the L-shaped outline, tiles as hardened blocks with
the placed tile's views) missed setup at SS by up to 176 ps after its first
placements. The worst paths crossed the die (run of 17:20, before commit
8d7fc0f):

.. code-block:: text

   quad_probe_credit[3]  -> g_link[3].u_link_arbiter.credits_q[3]               -175.6
   g_tile[7].u_tile      -> u_data_path.g_slice[7].u_return.waiting_q           -160.8
   g_link[3].u_buffer... -> u_data_path.g_slice[7].u_bank.u_ram (ce, addr, wd)  -160.0

Cause
=====

Each path had a long wire and logic in one cycle. The probe credit entered on
the left edge with 475 ps of external delay and went through about 200 ps of
wire into a full-adder counter. The slot commands of tile 7 travelled about
700 um to the return logic of slice 7 in the left arm and then through its
decision logic. The link buffers' pick drove the bank pins of the upper
banks through the write multiplexer in the same cycle.

Fix
===

The RTL was changed so that every such crossing starts and ends at a flop
(commits aaed8f6, 8d7fc0f, b7cab9b, f9f3ead, 15792b7 and 8578f61): the credit
pulse is registered at the port, quadrant responses are registered at the
port, the slot commands are registered on arrival and the return handshake
is registered both ways with a two-place queue, the bank write is decided a
cycle ahead so that the bank's enable, write and address pins come from flops,
and each pre-arbiter holds two probes with a registered room signal. Probe and
combine latency stay at 5 cycles each (bench ``latency`` run).

Result
======

===========================  ============  ==========
Figure (SS, placed)          Before        After
===========================  ============  ==========
WNS                          -175.6 ps     +0.2 ps
TNS                          -3,021.3 ps   0
Bank pins, slack (func)      -160 ps (ce)  +80.7 ps (wd)
Registers in the top         10,014        11,006
Synthesized cells            34,876        37,442
Throughput run               95.30%        94.76%
===========================  ============  ==========

The flop count stays under the 11,200 that eight chains of 1,400 allow, with
194 to spare. The throughput figure fell by 0.5 points with the pre-arbiters'
second place (bench ``throughput`` run, seed 1). The bank timing rests on the
typical-only model of the macro, so the bank figures are estimates. The hold
figure of the 17:20 run (-9,358 ps) came from a scan multicycle counted in the
wrong clock and was corrected in the constraints (commit 8004040).
