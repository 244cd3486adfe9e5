==============================================================
Hold pads behind the input buffer: a third flat-timing attempt
==============================================================

The layouts of commit b867757 (`record <2026-12-21-port-paths-and-tile-clock.rst>`_)
pass the whole sign-off at both levels, but the project's flat timing of
both levels misses setup by 16.6 ps at SS in ``func``, ``capture`` and
``bist`` on ``home_probe_data[277]`` into waiting place 17 of tile 2. This
is the third attempt at that miss, after the routed extraction of commit
fdebe09 (-35.4 ps) and the tiles' clock drivers of commit b867757
(-16.6 ps). It was built on a branch from commit 212f1ea, beside the fresh
clone's ``make signoff`` of that commit, and it is **not merged**: the
reasons are at the end. The change stands below so that a later attempt can
take it up.

Cause
=====

The failing path in flat timing (``make flat-timing`` on the layouts of
b867757, ``func`` at SS):

.. code-block:: text

   380.0 1150.8 v input external delay
    20.9 1175.1 v input19697/Y (BUFx6f_ASAP7_75t_L)             top input buffer
    27.8 1202.9 v hold45159/Y (BUFx2_ASAP7_75t_R)               top hold pads
    20.7 1223.6 v hold41856/Y (BUFx3_ASAP7_75t_L)
    38.5 1262.1 v g_tile[2].u_tile/hold4786/Y (BUFx4_ASAP7_75t_R)   tile hold pads
    41.3 1303.4 v g_tile[2].u_tile/hold4787/Y (BUFx4_ASAP7_75t_R)
    56.7 1360.1 v g_tile[2].u_tile/input2663/Y (BUFx3_ASAP7_75t_R)  tile input buffer
   ...   three OR gates and a buffer ...
         1576.7   data arrival time, required 1560.1, slack -16.6

Read on the tile's own final database, the tile's two pads sit on the
port's own net, ahead of the input buffer, which then drives 25 loads: the
``fields_q[21]`` register of each of the 24 waiting places, which captures
the pin directly and needs the pads for hold (+26.1 ps at FF with them),
and one OR gate into the ``expected_q`` count registers, which needs none.
The repair pads the first driver along the failing hold path, which is the
port, so the long paths through the OR gates carry 80 ps of hold delay
that only the short ones need. 24 of the tile's input ports had such a
chain after the tree stage; the top pads its own side of the same pins
(the two pads above), each against its own clock, and those stay needed
for tile 2's pin.

Change
======

After each hold repair of the tile (tree stage, global routing, routed
repair), each chain of hold pads that stands between an input port and its
input buffer is taken out and put back, buffer for buffer, behind the input
buffer, driving only the loads that miss the hold margin without it. The
chain keeps its cells and its hold delay; the paths that need none lose it.
The change as built (``git diff`` on the branch; flow scripts only):

.. code-block:: tcl

   # flow/smc_tile/setup.tcl
   proc tile_hold_pads_after_split {margin} {
     set moved 0
     set kept 0
     foreach port [get_ports * -filter "direction == input"] {
       set net [get_nets -quiet -of_objects $port]
       if {$net eq ""} {
         continue
       }
       set chain {}
       set masters {}
       while 1 {
         set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
         if {[llength $loads] != 1} {
           break
         }
         set cell [get_cells -of_objects [lindex $loads 0]]
         if {![string match hold* [get_name $cell]]} {
           break
         }
         lappend chain $cell
         lappend masters [get_name [get_lib_cells -of_objects $cell]]
         set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
       }
       if {$chain eq ""} {
         continue
       }
       # only a chain that ends on the port's own input buffer is moved
       set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
       set buffer [expr {[llength $loads] == 1 ? [get_cells -of_objects [lindex $loads 0]] : ""}]
       if {$buffer eq "" || ![string match input* [get_name $buffer]]} {
         incr kept
         continue
       }
       set branch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
       remove_buffers $chain
       set all [get_pins -quiet -of_objects $branch -filter "direction == input"]
       set needy {}
       foreach pin $all {
         if {[get_property $pin slack_min] < $margin} {
           lappend needy $pin
         }
       }
       if {$needy eq ""} {
         set needy $all
       }
       set drive $needy
       foreach master [lreverse $masters] {
         set inst [insert_buffer -buffer_cell $master -load_pins $drive -buffer_name hold_split -net_name hold_split_net]
         set drive [get_pins -of_objects $inst -filter "direction == input"]
       }
       incr moved
     }
     puts "hold pads moved behind input buffers: $moved ports; $kept chains that end elsewhere left where they stood"
   }

   # flow/smc_tile/cts.tcl, route.tcl and eco.tcl, after each repair_timing -hold
   tile_hold_pads_after_split $hold_margin

A first try that set the port nets ``dont_touch`` during the hold repair
left 7 of the 24 chains where they stood, so the chains are moved after the
repair instead. The repair moved 21 chains at the tree stage, none at
global routing and 16 at the routed repair. The tile was rebuilt from its
placed database of commit 212f1ea (placement unchanged), its views written,
and the top rebuilt from synthesis on those views, four threads a step.

Results
=======

The path above, on the tile alone at the tree stage: +60.1 ps before,
+163.5 ps after.

==================================  =====================  =====================
Figure                              b867757 (released)     hold pads moved
==================================  =====================  =====================
tile flow setup, tree / global      -13.5 / -14.0 ps       -13.6 / -22.1 ps
tile flow setup, routed / final     -5.6 / +4.8 ps         -14.1 / -9.5 ps
tile sign-off slack (setup / hold)  +20.3 / +12.1 ps       +12.1 / +12.0 ps
tile hold buffers                   6.85%                  6.89%
tile skew SS / FF                   32.5 / 19.8 ps         31.6 / 19.2 ps
top flow setup, tree / global       -5.2 / -17.5 ps        -115.6 / -95.2 ps
top flow setup, routed / final      -31.2 / 0.0 ps         -40.8 / +3.7 ps
top flow hold, final                +8.3 ps                +10.8 ps
top hold buffers                    5.19%                  **7.69%** (limit 7%)
flat ``func`` SS setup              **-16.6 ps**           **-17.1 ps**
flat ``func`` FF hold               +5.4 ps                +9.6 ps
flat skew across levels SS / FF     59.2 / 53.1 ps         78.0 / 61.9 ps
==================================  =====================  =====================

The tile sign-off figures of the new tile come from ``signoff run
signoff/smc_tile.toml --only slack`` (12 minutes); the released tile's from
its whole run. The tile flow's final -9.5 ps is ``reset_n`` into
``qprobe_valid[1]``, the output path that the flow reads about 20 ps
harsher than sign-off (+12.1 ps in the same layout). The top's tree stage
missed by 115.6 ps on ``home_ret_ready[6]`` into a copy of slice 6's return
clock gate that the repair had made and placed far from both ends; the
routed repair closed it. The top's extra hold pads are in the data path
(5,017 hold cells on chains that end there, against 2,035), not at the
tiles' pins (1,067 against 1,223).

Flat timing by class of path (worst setup at SS in ``func``, each class
from a query of the same flat session):

==============================================  ==========  ==============
Class                                           b867757     pads moved
==============================================  ==========  ==============
``home_probe_data`` into the tiles               -16.6      +2.9
``quad_data_valid`` into link buffer gates       -13.4      -11.4
``quad_probe_data`` from the link arbiters       -4.7       -17.1
``home_ret_ready`` into the return queues        -4.0       -5.8
==============================================  ==========  ==============

The change closes the class it was made for, by 19.5 ps, and the flat miss
moves to paths that lie wholly in the top.

What limits flat timing
=======================

Port budgets count from one register's clock, the one nearest the mean
arrival, which the sign-off helper ``at_mean_arrival`` picks when the
constraints are read. In the top's own timing that is a top register; in
flat timing the tiles' 88,192 registers outnumber the top's 10,906, and the
helper picks a tile register. The two differ by more than the offset of
the means, because the ±5% derates act on some 750 ps of tree at SS and
reconvergence pessimism is taken back only along the tree that the
reference shares with the path's own register. On the attempt's layout,
``g_link[3].u_link_arbiter.out_q[66]`` to ``quad_probe_data[306]`` reads
+17.4 ps in the top's own extracted timing, where the reference shares the
launch's branch (70.4 ps taken back), and -17.1 ps in flat timing, where the
reference is a register of tile 4 (32.5 ps taken back).

A query outside the project's checks re-read flat timing (``func`` at SS
only, not FF, not the other modes) with the reference chosen among the
top's registers alone, as the top's own sign-off chooses it and as
*Mayon-SMC constraints* words the budgets ("the mean clock arrival at the
registers of the level"): the released layouts read -1.0 ps
(``home_probe_data[277]`` into tile 2) and the attempt's +4.1 ps
(``quad_data_valid[1]``). The project's check was not changed: it keeps
the reference that the helper picks on the whole engine, and so the miss
stands under it. Which reference flat timing should take is a question for
the specification; both readings are given here.

Why it is not merged
====================

- The flat miss under the project's check is no smaller (-17.1 ps against
  -16.6 ps); it only moved class.
- The top rebuilt around the new tile views spends 7.69% of its cell area
  on hold buffers, over the 7% limit, and the tile's flow reads -9.5 ps at
  its final stage, which the continuous integration's flow-slack check
  would refuse without a pending row.
- Neither layout had a whole sign-off run; the session's one whole run was
  the fresh clone's ``make signoff`` of commit 212f1ea.

Next step: take up the change together with a rule for the reference
(the specification's), and with the top's data-path hold repair looked at
on its own; three attempts have now missed flat timing under the present
check, so its row stays in ``signoff/pending`` with the released figure.
