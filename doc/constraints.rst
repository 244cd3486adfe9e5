=======================
Mayon-SMC constraints
=======================

Both levels are timed in the slow and fast corners of ASAP7 from SDC files in
``constraints/smc_tile`` and ``constraints/smc_top``. Times are in ps and loads
in fF. Each level has one file per mode that sets the periods and the case
analysis of that mode and then reads the shared parts: ``clocks.sdc`` (clocks,
uncertainty, derates), ``ports.sdc`` (loads and port budgets by interface) and,
at the top, ``crossings.sdc`` (bounds between unrelated clocks and on the reset
ports). Each mode file sets the input drivers itself, ahead of ``ports.sdc``.
``flow.sdc`` is the file that synthesis and layout read. It times the
functional clocks with ``scan_en`` left free, so that placement and hold repair
see the shift paths as well.

The tile's timing views, which the top reads in place of the tile, are written
from ``constraints/smc_tile/views.sdc``. It holds the functional clock and port
budgets with ``scan_en`` free and no exception on the chain ports, so that each
view has the functional arcs and the setup and hold arcs of the chains. It sets
no driving cell, because the top's own cells drive the tile's inputs and a
driver in the view would be counted a second time.

Port budgets count from the mean clock arrival at the registers of the level,
as the sign-off helper ``at_mean_arrival`` gives it once the clock tree is built.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF,
clocks and resets included. Uncertainty is 30 ps for setup and 8 ps for hold.
Cell and net delays are derated by 5% early and late, and the SRAM macro, whose
Liberty view is typical only, by 10%.

Clocks
======

============  ============  ========  =======================================================
Clock         Port          Period    Relation
============  ============  ========  =======================================================
``core_clk``  ``core_clk``  952 ps    reference
``axi_clk``   ``axi_clk``   1,904 ps  same source, rises with every other ``core_clk`` rise
``tck``       ``tap_tck``   40 ns     asynchronous to both
============  ============  ========  =======================================================

The tile has ``core_clk`` only. In the shift mode ``core_clk`` and ``axi_clk``
run at 10 ns.

Modes
=====

=========== ============ ============= =============================================
Mode        ``scan_en``  ``scan_mode`` Other case analysis
=========== ============ ============= =============================================
func        0            0             BIST idle (``u_bist_ctrl.testing`` low)
shift       1            1             tile: ``rst_n`` high
capture     0            1             tile: ``rst_n`` high
bist        0            0             BIST owns the banks (``u_bist_ctrl.testing`` high)
=========== ============ ============= =============================================

The bist mode exists at the top only, and the tile has no ``scan_mode`` port.
The top holds each synchronized reset high while ``scan_mode`` is high, so the
tile's ``rst_n`` is a constant in both scan modes. The register
``u_bist_ctrl.testing`` drives ``bist_owns_banks``, which selects between the
data path and the test collar at every bank. Holding it low in func and high in
bist times each of the two sources of the bank inputs in its own mode. The
select itself is timed in capture and shift. The SDC reads the polarity of the
register's output pin, since the register may be mapped to a flop with an
inverted output.

Top port budgets
================

The top's budgets are the specification's limits, applied against the clock of
each interface.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input, max
     - Output, max
   * - ``home_*``
     - ``core_clk``
     - 380
     - 380
   * - ``quad_*``
     - ``core_clk``
     - 475
     - 475
   * - ``s_axi_*``
     - ``axi_clk``
     - 860
     - 860
   * - ``tap_tms``, ``tap_tdi``, ``tap_trst_n``, ``tap_tdo``
     - ``tck``
     - 16,000
     - 16,000
   * - ``scan_in``, ``scan_out`` (shift mode)
     - ``core_clk``
     - 4,500
     - 4,500

Every minimum is 0. ``tap_trst_n`` is timed as recovery and removal at the
TAP's flops, which it resets directly. ``core_rst_n`` and ``axi_rst_n`` have no
budget. They are asynchronous, carry a zero delay on their own clock so that
every timer sees them constrained, and are bounded instead (see Exceptions).

Tile port budgets
=================

The tile's budgets follow from the top's floorplan. The tiles stand in one row
along the horizontal notch edge, home side up, with the home pins of slice *s*
directly above tile *s* and only port buffers between. A strip under the row
carries the quadrant probes to the two pre-arbiters (one under the middle of
each half row) and the partial responses back from the corner. The corner at
the left end of the row holds the response router and the data path. The BIST
controller, counters and reset synchronizers sit in the left arm.

The figures below are for the slow corner. They use the floorplan's sizes (tile
80 by 83 um, channels of 4 um, a row of about 670 um that starts beside the left
arm), with distances rounded up, and these planning values:

====================================================  =========
Item                                                  Value
====================================================  =========
repeated wire on M6 (mid-size buffers every 150 um)   0.6 ps/um
register clock to output in the top                   50 ps
home port buffer and the strip above the row          40 ps
offset between the tile's and the top's mean clock    20 ps
setup of a capturing register in the top              25 ps
====================================================  =========

An input budget is the arrival at the tile pin after the tile's mean clock
edge. An output budget is the time that the top needs from the tile pin to its
capturing register, before the next edge.

.. list-table::
   :header-rows: 1

   * - Tile ports
     - Far end in the top
     - Top side
     - Budget
   * - ``probe_valid``, ``probe_data``
     - home pins above the tile
     - 380 outside + 40 + 20
     - 440
   * - ``probe_ready``, ``cresp_valid``, ``cresp_data``
     - home pins above the tile
     - 380 outside + 40 + 20
     - 440
   * - ``qprobe_valid``
     - pre-arbiter, up to 200 um
     - set by the ready loop below
     - 750
   * - ``qprobe_ready``
     - pre-arbiter, up to 200 um
     - 172 + 120 + 100 + 120
     - 515
   * - ``qprobe_data``
     - grant multiplexer of the pre-arbiter
     - at the multiplexer with its select (392 - 120)
     - 650
   * - ``presp_valid``
     - response router, up to 720 um
     - 50 + 20 tile decode + 432 + 20
     - 530
   * - ``presp_data``
     - response router, up to 720 um
     - 50 + 432 + 20
     - 510
   * - ``slot_rsv_*``, ``slot_rel_*``, ``slot_ret_valid``, ``slot_ret_index``
     - slot table and return registers, up to 720 um
     - 432 + 25 + 20, and 123 of margin
     - 600
   * - ``slot_ret_ready``, ``slot_free_*``
     - data path registers, up to 720 um
     - 50 + 432 + 20, and 28 of margin
     - 530
   * - ``rst_n``, ``probe_hold``
     - left arm, up to 950 um
     - 50 + 570 + 20
     - 650
   * - ``tile_idle``, ``evt_*``
     - left arm, up to 950 um
     - 570 + 15 gate + 25 + 20
     - 630
   * - ``scan_in``, ``scan_out`` (shift mode)
     - scan ports on the left edge
     - 4,500 outside + 40 + 570 + 20
     - 5,200

All minimums are 0. The quadrant probe handshake closes within one cycle: the
tile drives ``qprobe_valid`` from a register, the pre-arbiter grants
combinationally, and ``qprobe_ready`` pops the tile's fan-out queue. The loop
is shared as 172 ps in the tile to its pin, 343 ps in the top (120 ps of wire
each way and 100 ps for the round-robin grant and the room check), and 407 ps
in the tile after the ready pin, which with the 30 ps uncertainty fills the
952 ps period. The ``qprobe_valid`` budget of 750 ps is 952 - 30 - 172. The
grant reaches the pre-arbiter's multiplexer 392 ps after the edge, and the
probe data, 120 ps of wire away, is given the same arrival. The tile keeps what
the budgets leave of the period: 482 ps at the home side, 272 ps before the
probe data, 392 ps after ``presp_valid``, 322 ps before the slot commands and
272 ps after ``rst_n`` and ``probe_hold``. The reset and the hold each reach
only a register inside the tile (the tile's own reset stage and the ready
register), so no input of the tile passes to an output within the cycle.

The response router registers each link's response at the port and decodes the
tile behind that register, so ``presp_valid`` carries one gate more than the
response fields. The slot commands enter registers in the top with no logic in
front, and ``slot_ret_ready`` and ``slot_free_*`` leave registers directly. The
budgets of these slot ports were set when a decode and a gate stood in those
paths, and are kept, since the placed top needs more than the planned wire
delay to reach the far tiles (up to 431 ps of wire from tile 7 to its slot
register, with ideal clocks and estimated parasitics).

Exceptions
==========

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_max_delay -ignore_clock_latency 952`` and ``set_false_path -hold`` from ``core_rst_n``
     - all
     - the port reaches only the first stage of its synchronizer, which must see a change within one cycle
   * - ``set_max_delay -ignore_clock_latency 1904`` and ``set_false_path -hold`` from ``axi_rst_n``
     - all
     - the same for ``axi_rst_n`` and its synchronizer on ``axi_clk``
   * - ``set_max_delay -ignore_clock_latency 952`` and ``set_false_path -hold``, ``tck`` to ``core_clk``
     - all
     - BIST start, a level from the TAP held for a whole ``tck`` period, into a two-flop synchronizer
   * - ``set_max_delay -ignore_clock_latency 952`` and ``set_false_path -hold``, ``core_clk`` to ``tck``
     - all
     - BIST done into a two-flop synchronizer on ``tck``, with the fail and per-bank done bits held stable for as long as the TAP reads them under the synchronized done
   * - ``set_false_path`` from ``scan_in`` and to ``scan_out``
     - func, capture, bist
     - the chain ports carry data only while shifting, which the shift mode times against its 10 ns clock
   * - ``set_case_analysis 0`` on the tiles' ``cresp_data[95:90]`` pins (top)
     - all
     - the tile ties these reserved bits low, and its timing view has no arc to them

The bounds on the crossings are one period of the faster clock, so a crossing
arrives within one cycle wherever its synchronizer is placed.

In ``flow.sdc`` the scan ports, which change at the 100 MHz shift rate, get
multicycle paths counted in cycles of the capturing clock (``-end``). Setup
gets eleven ``core_clk`` cycles (10,472 ps) or, at the top's ``axi_clk`` flops,
six ``axi_clk`` cycles (11,424 ps). Hold is moved back by one cycle less than
setup, so it is checked at the launch edge and the shift paths still get hold
repair. A hold count in launch cycles, which is the default, would place the
hold check into ``axi_clk`` flops 9,520 ps after the launch edge.

Three of the settings rest on behaviour that assertions in the RTL check in every bench run:

- ``banks_idle_while_owned``: in the bist mode only the collar's test inputs
  are timed into the banks, so the data path must issue no bank access while
  ``bist_owns_banks`` is high.
- ``reset_released_in_scan``: in the tile's scan modes ``rst_n`` is held high,
  so the top's synchronized core reset must be high whenever ``scan_mode`` is
  high.
- ``bist_results_settled``: the TAP reads the fail and per-bank done bits under
  its synchronized done, so they must change only while ``result_done`` is low
  and never within 128 core cycles (three ``tck`` periods) after it falls.
