=============================================================
The tile inputs' window on flat timing, and link 2's enables
=============================================================

.. image:: images/smc_top_window.png
   :width: 700

The layouts of commit fab015a (*Runs*, The return registers' clock-gate
enables, and the top's routed rounds) missed flat hold by 0.8 ps at FF on
tile 7's ``probe_data[21]``, and the top's own sign-off missed setup by
3.8 ps at SS on tile 5's. This record gives the runs of 2026-12-23 and 24
that followed, in a new working checkout with an empty build on a machine
with 15 cores, with 4 threads a layout run. Only the top's flow changed
after the routed rounds; the tile's layout is that of release 1.0 and the
RTL that of commit fd79eee.

The rebuild
===========

``make layouts`` rebuilt both levels from synthesis in the new checkout.
The top's routed rounds gave what the record of fab015a gives: round 2
ended at -4.0 ps of setup and +0.2 ps of hold, and round 3 (-2.2 ps, hold
-1.1 ps) was taken back.

The window stage
================

Flat timing of both levels read at every tile input, on the last routed
round (``window_flat.tcl``, one corner a session, with the functional
constraints), against the top's own timing of the same pins:

.. code-block:: text

   tile                 0      1      2      3      4      5      6      7
   probe_data[21] flat setup at SS, ps
     before           +1.7   -0.3   -1.0  +11.3   -0.3  -13.1   -2.9   -2.2
     after            +1.7   -0.3   -1.0  +11.3   -0.3   -5.5   -2.9   -8.3
   probe_data[21] flat hold at FF, ps
     before           +3.9   +5.6   +4.9  +17.1   +0.6   +2.7   +1.1   -0.8
     after            +3.9   +5.6   +4.9  +17.1   +0.6   +0.7   +1.1   +0.8

Of the 1,952 tile data inputs that the stage judged, only
``probe_data[21]`` has flat hold under 11 ps at FF. Flat timing read tile
5's pin 9.1 ps under the top's own setup and 1.1 ps under its hold, tile
7's 9.2 ps and 1.0 ps. The
stage (commit 44fe287) tried the buffers that drive each short pin alone in
both flavours and kept the best worst margin of the four (own setup and hold
against 1 ps, flat hold against 0.5 ps, flat setup against -12 ps):

.. code-block:: text

   window: g_tile[5].u_tile/probe_data[21], 3 buffers, margins -5.0 2.8 -1.1 2.2 before,
           2.7 0.8 6.5 0.2 after (own setup, own hold, flat setup, flat hold)
   window:   hold478665583455895 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_L
   window: g_tile[7].u_tile/probe_data[21], 3 buffers, margins 6.0 -0.8 9.8 -1.2 before,
           -0.1 0.8 3.7 0.3 after (own setup, own hold, flat setup, flat hold)
   window:   hold4793355836 BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_R
   window: 1952 tile inputs judged, 2 changed, 2 buffers in the other flavour

The flat readings of the new layout equal the offsets' forecast to 0.1 ps on
both pins, and no other tile input's reading changed. The top's own worst
setup is then -2.2 ps at SS, on link 2's place 4 clock-gate enable.

Link 2's clock-gate enables
===========================

The enables of link 2's places 4 and 2 stand at -2.2 and -0.0 ps at SS in
the top's own timing, from ``quad_data_valid[2]``:

.. code-block:: text

   quad_data_valid[2] (in)         475.0 ps input delay from the reference
   input26034  BUFx12f_L   28.5    port buffer
   rebuffer1042 INVx11_L   13.8    at x = 52 um
   rebuffer1043 INVx13_L   15.1    at x = 97 um, 6 loads at x = 172 um
   remap44009  AND3x4_L    52.2    input slew 63.5 ps after 18.4 ps of wire
   remap44010  INVx6_L     12.9
   _0235_      INVx8_L     10.5
   g_entry[4] u_icg/ENA            clock 604.1 ps against the reference's 811.8

Every cell is in the faster flavour at its largest allowed drive. The
gate's clock runs 208 ps ahead of the port budget's reference, and its 270
registers keep 2.6 ps at their outputs (``bank_q[7]``, in the first
flavour). ``repair_timing -setup`` on the routed database changed no cell.
Four trials, each a script under ``flow/smc_top/trials/`` that runs on the
last routed round of commit c5e099a (``make top-trial TRIAL=name``),
outside the build and CI:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result once routed and extracted
   * - ``merge_and_inverter``
     - the AND gate and its inverter as one NAND gate
     - place 4: +4.0 ps on the estimates, -3.4 ps routed (its 75 um input net
       routed anew)
   * - ``move_repeater``
     - ``rebuffer1043`` moved to x = 130 or 150 um
     - place 4: -8.2 / -8.8 ps, place 2: -10.4 / -10.8 ps
   * - ``bypass_inverter_pair``
     - place 4's enable taken from ahead of its two inverters
     - place 4 met (+7.0 ps on the estimates); place 2 went from -0.0 to
       -2.0 ps on the new routes beside it
   * - ``slower_clock_buffer``
     - the gates' clock buffer in the slower flavour, 7 of its 1,350
       registers in the faster one
     - both enables met (+10.6 and +9.2 ps) and, with the window stage
       after it, the top's own timing met setup (+0.5 ps) and hold; flat
       timing then counted the port budgets from another register, and the
       quadrant outputs from link 3 went from +16.5 to -20.6 ps there, past
       the release's -16.6 ps

None of them is in the flow. The enable's path is one of the port paths
into a clock gate whose clock runs ahead of its registers, as the return
registers' gates were before commit fd79eee; an enable from a register
would take the port out of it, which is a change to the RTL that this work
did not make.

Sign-off
========

``make signoff`` in the working checkout on the layouts of commit c5e099a
(the window stage as committed), 2026-12-23 23:19 to 2026-12-24 02:20.
CI ran beside it in a fresh clone of c5e099a with an empty ``HOME`` and
passed (``ci: 17 passed, 0 failed``, 72 minutes with the sign-off's 12 jobs
on the same 15 cores).

.. code-block:: text

   layouts                pass                          0 min
   tile-signoff           SIGNOFF PASS smc_tile: 27 passed                    14 min
   top-signoff            SIGNOFF OPEN smc_top (not signed off): 28 passed; open: slack   145 min
   tile-final-check, tile-final-floorplan, top-final-floorplan, top-cell-mix   pass
   flat-timing            FAIL   (3 of 72 rows: setup in func, capture, bist)
   ir-sum, tile-check, top-check, chains-check, netsim, equiv                pass
   2 of 14 steps did not pass

The top's slack group:

.. code-block:: text

   OPEN  slack  93 of 96 items passed
         fail setup/func/SS: -0.002124 ns, quad_data_valid[2] to
              u_data_path.g_link[2].u_buffer.g_entry[4].u_gate.u_icg/ENA;
              1 of 26363 endpoints miss (capture and bist the same)
   figures: power_mw=137.99 setup_slack_ns=-0.002124 hold_slack_ns=0.001689

DRC, LVS, routing, IR, clocks (44 of 44), sdc, constrained, the exception
audits and the bench (16 of 16) pass. Summed drop at 1.25 times the peak
workload: VDD 2.238% and VSS 2.400% against 3%.

Flat timing of both levels:

.. code-block:: text

   func  SS  setup_wns_ps   -9.4  FAIL  quad_data_valid[2] to u_data_path.g_link[2].u_buffer.g_entry[4].u_gate.u_icg/ENA
   func  FF  hold_wns_ps    +0.6  PASS  home_probe_data[533] to g_tile[4].u_tile/u_probe_input.g_record[2].fields_q[21]
   func  SS  skew_core_clk_ps 63.5 <= 120.0 PASS
   (capture and bist as func; shift SS +709.2 and FF hold +0.6 PASS)

Flat hold is met in every mode, and flat setup (-9.4 ps) is better than
the release's -16.6 ps. The top's own sign-off misses setup by 2.1 ps on
one end, link 2's place 4 enable; the flow's own timing read -2.2 ps
there. The flow's final stage: 73,574 cells, 9,956.9 um2 of cells, hold
cells 6.37% of the cell area, setup -2.2 ps (TNS -2.2 ps), hold +1.6 ps.

What was not done
=================

* The top's own sign-off misses setup on link 2's place 4 enable (above).
  No change to the RTL or the link buffers' gates was made for it.
* The window stage judges the tile inputs on flat timing of the functional
  constraints only; the flat check's worst figures were the same in func,
  capture and bist, and its hold figure the same in every mode.
* The flat check counts the port budgets from the register nearest the mean
  arrival, and a change of some picoseconds to 1,350 registers' clock moved
  the quadrant outputs' flat slack by 37 ps. The flat setup figure of this
  layout holds for this layout's clock tree alone.
* The tile was not laid out again; hold margin inside the tile on
  ``probe_data[21]``'s short path would widen every tile's window.
