===========================================
Tile to GDS and its first whole sign-off
===========================================

.. image:: images/smc_tile_routed.png
   :width: 300

The tile was taken from placement through the clock tree, global and detailed
routing, a repair round on extracted wires, fill and the GDS merge, and its
views for the top were written from the routed database, one corner a
session (commits 98e5d49, 52e21d8, d9e2bd3). The whole sign-off run then gave
SIGNOFF PASS (``make tile-signoff``, recorded in ``runs/signoff.csv``).

What changed and why
====================

* The tile's local reset stage had been swapped for a scan flop and stood
  first in chain 3. The floorplan stage now leaves it a plain flop, so the 8
  chains hold 8,426 flops, 1,053 or 1,054 each.
* From the clock tree on, the slow and fast corners are loaded together, so
  setup is repaired at SS while hold is repaired at FF, shift paths included
  (the scan enable is left free in the flow's constraints). Hold margin 12 ps.
* After the tree and global route the flow read -8.6 ps. Repair on extracted
  wires after detailed routing brought it to +2.0 ps. Sign-off, with its own
  extraction, reads +36.0 ps on the same worst path.

Figures by stage
================

The flow's own timing, with SS and FF loaded, setup at SS and hold the worse
of both corners.

=========  =======  ========  ========  ========  =========  ======  ===============================
Stage      WNS ps   TNS ps    Hold ps   Cells     Area um2   Util    Notes
=========  =======  ========  ========  ========  =========  ======  ===============================
3_place    +36.0    0         +16.1     21,740    4,468.8    70.9%   estimated wires, SS only
4_cts      -5.8     -19.5     +12.0     24,389    4,754.6    75.4%   2,115 hold buffers
5_grt      -8.6     -31.9     +12.0     24,893    4,795.6    76.0%   overflow 0
5_route    +1.8     0         +10.6     24,893    4,795.6    76.0%   0 router violations
5_eco      +2.0     0         +12.1     25,282    4,825.5    76.5%   389 hold buffers on extracted wires
=========  =======  ========  ========  ========  =========  ======  ===============================

Sign-off
========

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 184 s
   PASS  equiv        5 of 5 items passed, 220 s
   PASS  electrical   19 of 19 items passed, 1026 s
   PASS  slack        45 of 45 items passed, 1028 s
   PASS  routing      6 of 6 items passed, 1135 s
   PASS  ir           2 of 2 items passed, 1173 s
   PASS  drc          3 of 3 items passed, 1222 s
           note: 20408 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  clocks       15 of 15 items passed, 1467 s
   figures: synth_cells=19943 die_area_um2=6607.5 core_area_um2=6347.8 cell_area_um2=4825.5
            power_mw=7.9204 period_ns=0.952 setup_slack_ns=0.035962 hold_slack_ns=0.011636
   SIGNOFF PASS smc_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

=================================  ===============  ==========
Figure                             Value            Limit
=================================  ===============  ==========
setup slack, func, SS              +36.0 ps         0
hold slack, all modes, FF          +11.6 ps         0
clock skew (sign-off)              17.3 ps          60 ps
skew between register clock pins   20.0 ps SS       60 ps
hold buffers, share of cell area   4.72%            7%
SLVT cells                         0%               35%
IR drop at the tile's workload     0.25%            0.4%
power                              7.92 mW
router and DRC violations          0 and 0
=================================  ===============  ==========

The skew, hold-buffer and SLVT figures come from ``make tile-final-check``,
the rest from the sign-off run. The drop is at the activity of the tile
bench's runs, not of the top's peak workload; the sum over both levels at
1.25 times the peak is still to be made.

Not checked here
================

Flat timing of the tile inside the top, and the skew across levels. The
budget derivation in *Mayon-SMC constraints* gives the tile's input budgets,
and a placed top delivered some inputs up to 126 ps later than they allow
(``presp_valid`` of tile 6), which only flat timing will judge. The scan
shift and reset simulations of the final netlist pass (``make netsim``).
