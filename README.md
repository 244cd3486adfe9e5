# Mayon-SMC

Mayon-SMC is the snoop multicast and response-combine engine of a 64-core
server processor's home cluster. Each of the eight home slices hands it
snoop probes with a 64-bit sharer vector; the engine reserves a merge entry
(and a data slot for opcodes that can return dirty data), sends one probe to
each core quadrant that holds sharers, merges the quadrants' partial responses
without ever stalling them, and returns one combined response and, where a
quadrant had dirty data, the line. It is built in the ASAP7 PDK for 1.05 GHz
at SS (0.63 V, 100 C) as eight identical hardened tiles (`smc_tile`) and a
top level (`smc_top`) with the quadrant links, a 256-bit data path into eight
64 x 256 SRAM banks, March C- memory BIST, an IEEE 1149.1 TAP and AXI4-Lite
control.

![Routed top: the L outline with the tile row along the notch edge and the banks in the left arm](runs/images/smc_top_routed.png)

## Release 1.0

Release 1.0 is commit 39c8db3 (tag `v1.0`). One `make signoff` in a fresh
clone of that commit on 2026-12-22
([record](runs/2026-12-22-release-1.0.rst)) rebuilt both levels to their
GDS, ECOs included, ran the sign-off command's whole run at each level, the
tile first, and then every project check:

| Step | Result |
| --- | --- |
| `smc_tile` whole sign-off | SIGNOFF PASS, 27 checks: setup +20.3 ps at SS, hold +12.1 ps at FF, 7.042 mW at one tile's share of the peak workload |
| `smc_top` whole sign-off | SIGNOFF PASS, 29 checks, DRC, LVS, routing, the drop and the exception audits included: setup 0.0 ps at SS on the time borrowed through lockup latch 71 and +1.0 ps on the worst other path, the input `home_probe_data[277]` into tile 2, hold +8.3 ps at FF, 132.5 mW at the peak workload |
| project checks | all pass but flat timing: tile and top cell mix, skew, floorplans, chains, summed drop, scan, reset, TAP and BIST simulations of the final netlists, equivalence |
| flat timing of both levels | **FAIL: setup -16.6 ps at SS** on `home_probe_data[277]` into tile 2, in func, capture and bist; hold +5.4 ps at FF, skew across levels 59.2 ps |

`make handoff` in the same clone built every view of both levels, and each
mode's stand-alone SDC gave the committed constraints' slack.

**Closed:** both levels at SIGNOFF PASS, every target of the specification
in the table below but one, the hold buffers under 7% at both levels (tile
6.85%, top 5.19%), the flow's final timing in step with sign-off, the
review of the waiting places, the protocol models and the exit simulations
on the final netlists.

**Open:** flat timing of both levels misses setup by 16.6 ps at SS, where
the top's own sign-off reads the same port path at +1.0 ps. Three attempts
at its cause missed it; the row in `signoff/pending` gives the figure and
what limits it, and the records under `runs/` give each attempt. The
design is therefore **not signed off as a whole**.

The routed stages of both levels read their extraction before the
constraints, as the sign-off command does; the top places its clock-gate
enables with the gates' clock lead and the response router halfway along
the tile row, and drives each tile's clock pin with a clock buffer. The tile
keeps taken probes in 24 waiting places, which meets the throughput goal
(99.47% against 98% at 56 merge entries; the goal holds from 55 entries,
*Mayon-SMC design review*, review of the waiting places).

## RTL freeze

The RTL is frozen at commit d60364b, the last commit that changed `rtl/`.
It was first frozen at commit 8f3ba20. The first full pass
([record](runs/2026-12-21-first-full-pass.rst)) then left the throughput
goal open at every accepted entry count, and commit d60364b answered that
report: a probe waits in one of 24 places of its tile without a merge entry
and takes one only as it moves through an input register into the fan-out
queues, the register keeping the read-out and the allocation in separate
cycles for timing (*Mayon-SMC design review*, second review, case c;
*Mayon-SMC specification*, section Merge entries). A change to the
RTL needs its reason from a report, a review finding or a failing test, and
CI measures code coverage at both levels. The outline at the freeze, which
both sign-off configurations hold as a goal on `die_area_um2`:

| Level | Die | Die area | Core area | Utilization |
| --- | --- | --- | --- | --- |
| `smc_tile` | 79.974 x 105.03 um | 8,400 um2 | 8,116 um2 | 68% at the floorplan, 78.6% routed |
| `smc_top` | L in a 900 x 400 um box, notch from (216, 174.15) to (900, 400) um | 360,000 um2 as the box (205,519 um2 inside the L) | 111,097 um2 of rows | no target; 8 tiles and 8 banks |

## Targets and results

Figures come from the release run of 2026-12-22 (`make signoff` in a fresh
clone of commit 39c8db3, whose layouts are those of commit b867757) unless a
row says otherwise; the record is
[runs/2026-12-22-release-1.0.rst](runs/2026-12-22-release-1.0.rst).

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| clock, core | 952 ps at SS | tile: setup +20.3 ps, hold +12.1 ps (FF) | tile whole sign-off |
| | | top: setup 0.0 ps at SS (lockup latch 71's borrow; +1.0 ps on the worst other path, an input into tile 2), hold +8.3 ps (FF) | top whole sign-off |
| | | flat, both levels: **setup -16.6 ps at SS (miss, listed)**, hold +5.4 ps at FF | `make signoff` (flat timing) |
| uncertainty setup / hold | 30 / 8 ps | in every mode's constraints | `constraints/` |
| port budgets (home, quadrant, AXI, scan, TAP) | 380 / 475 / 860 ps, 4.5 / 16 ns | in the constraints, from the mean clock arrival | both whole sign-off runs |
| tile utilization | 68% | 68% at floorplan, 78.7% routed | tile flow, tile whole sign-off |
| channels between tiles | at most 10 um | 4.12 um | `make targets` (top floorplan) |
| skew within a tile | 60 ps | 32.5 ps SS, 19.8 ps FF between register pins | `make targets` (tile final check) |
| skew across levels | 120 ps | 59.2 ps SS, 53.1 ps FF at core_clk | `make targets` (flat timing) |
| SLVT share | at most 35% of cells | tile 0%, top 0% | `make targets` |
| hold buffers | under 7% of cell area | tile 6.85%, top 5.19% | `make targets` |
| chains | within 2%, none over 1,400 flops | tile 1,377 to 1,378; top 1,369 to 1,371 | `make chains-check`, `make targets` |
| static IR at 1.25 x peak | 3% per rail, 0.4% tile + 2.0% top at peak | tile 0.27% / 0.25%, top 1.40% / 1.39% (VDD / VSS); summed at 1.25 x peak 2.09% / 2.04% | both whole sign-off runs, `make ir-sum` |
| probe latency | at most 6 cycles | 5 | bench `latency` run |
| combine latency | at most 6 cycles | 5 | bench `latency` run |
| throughput, random quadrants | 98% of min(1, N/48) | 99.47% at N = 56 | bench `throughput` run |
| peak workload carried | probes and beats | top 100% and 100%; one tile's share 100% of every per-tile rate | bench `workload` runs |
| scan shift through all 72 chains | pass | 72 passed on the top's final netlist with the tiles' final netlists | `make netsim-top-scan` |
| BIST from the TAP on every bank | pass | 8 of 8 banks pass, started by `BIST_CTRL` and read through `BIST_STATUS` on the top's final netlist with the tiles' final netlists | `make netsim-top-bist` |
| IDCODE and BYPASS through the TAP | 0x1534_3001, 1-bit BYPASS | both as specified on the top's final netlist with the tiles' final netlists | `make netsim-top-idcode` |
| no control output unknown after reset | pass | pass on the tile's final netlist, and on the top's with the tiles' final netlists | `make netsim-tile-reset`, `make netsim-top-reset` |
| equivalence of the last netlists to the RTL | proved | both levels' final netlists equivalent | `make equiv` |

## Building and checking

The test command, which `.ci/run` calls, is

    make ci

It runs the self-test of `make signoff`'s closing tally, the benches, mutants, coverage and the lock through the sign-off
command at both levels, the flow at full size through detailed routing and the
final stage at both levels (the tile to its GDS and views), the floorplan
checks and the committed chain definitions with their self-tests, the router's
violations and the final slack of both levels against `signoff/pending`, the
early sign-off of both placed layouts, the scan, reset, TAP and BIST simulations of the
final netlists with their failing cases, and the proof of each level's final
netlist against the RTL. On 2026-12-22 a fresh clone of commit 39c8db3
passed it (`ci: 15 passed, 0 failed`) with an empty `HOME` in 44 minutes,
beside the release run's top sign-off at 12 jobs on a 15-core machine; the
top's bench and mutant runs in the sign-off command took 12 minutes of that
([record](runs/2026-12-22-release-1.0.rst)).
Other targets: `make signoff` (both levels to their GDS, the whole sign-off
of the tile and then of the top with `--record`, and every project check,
ending with one line for each), `make tile` and `make top` (the flow; `make top-gds` routes
the top), `make tile-signoff` and `make top-signoff` (whole runs; add
`SIGNOFF_ARGS=--record` to record the figures), `make chains` (copies the
chain definitions that the stitching wrote, to be committed), `make targets` (flat
timing, skew across levels, summed IR drop and cell mix, with
`make targets-selftest`), `make model` (the three Murphi protocol models, outside
CI), `make throughput-entries` (the top bench's throughput run at other
merge entry counts, outside CI, with `make throughput-entries-selftest`),
`make pictures`, and `make handoff` (the views of both routed levels
for integration, in `build/handoff`, with each mode's SDC checked against
the committed constraints; `make handoff-selftest` shows the check failing
on a broken SDC). After a fresh checkout, `make restore-dates` gives
committed files their commit times, so that a kept build is redone only where
an input changed.

The project needs the installed sign-off command `signoff` (configured in
`signoff/`; only SIGNOFF PASS is signed off), the ASAP7 kit and the
OpenROAD flow scripts' platform files in `$FLOW_HOME`, OpenROAD, KLayout,
Verilator and Debian's `rumur` for the models. The synthesis, layout,
simulation and equivalence tools and the steps each runs are listed in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with its sizing, clocks, floorplan and protocol models
- [doc/interface.rst](doc/interface.rst): ports, formats, registers, TAP, resets and every collision's outcome
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/constraints.rst](doc/constraints.rst): the port budgets and the exceptions' reasons
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and where each case is covered
- [doc/verification.rst](doc/verification.rst): the benches, the sign-off checks that judge them, and the mutants that survive
- [runs/](runs/index.rst): the table of runs and a record of each run that decided something
