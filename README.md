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

The design is **not signed off**. Both levels were rebuilt on the layouts
of commit fdebe09 and given a whole sign-off run, the tile first
([record](runs/2026-12-21-routed-extraction.rst)). `smc_tile` gives SIGNOFF
PASS (setup +24.1 ps, hold +12.1 ps at FF). `smc_top` gives SIGNOFF OPEN:
28 checks pass (DRC, LVS, routing, drop, the exception audits, levels and
the goals among them) and slack alone is open.
Hold passes at the top (+12.0 ps at FF) and setup misses by 5.1 ps at SS
on ten input port paths, listed in `signoff/pending`. From that commit the
flow extracts routed layouts as the sign-off command does, counting the
kit's via resistances, which the router's own extraction left out (on the
earlier layout the new extraction gave the hold path that had missed
-7.8 ps, against sign-off's -7.7 ps); the flow's final timing still reads
input port paths about 10 ps too well, since it finds the register that
their budgets count from on estimated wires. The tile keeps taken probes in 24 waiting places, which meets
the throughput goal (99.47% against 98% at 56 merge entries). The project's
own checks miss flat timing of both levels together (setup -35.4 ps at SS,
hold -0.5 ps at FF, on port paths) and the top's hold buffer share (7.28%
of cell area against 7%); the flow's own timing of the tile reads -5.6 ps
on its quadrant valid outputs, where sign-off reads +33.4 ps (listed as
`flow:smc_tile:slack` for CI). Every miss is in the run records under
`runs/`.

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

Figures come from the runs of 2026-12-21 on the layouts of commit fdebe09
unless a row says otherwise; the record is
[runs/2026-12-21-routed-extraction.rst](runs/2026-12-21-routed-extraction.rst).

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| clock, core | 952 ps at SS | tile: setup +24.1 ps, hold +12.1 ps (FF) | tile whole sign-off |
| | | top: **setup -5.1 ps (SS; func, capture, bist; 10 input port paths), open**; hold +12.0 ps (FF) | top whole sign-off |
| | | flat, both levels: **setup -35.4 ps at SS, hold -0.5 ps at FF (misses)** | `make targets` (flat timing) |
| uncertainty setup / hold | 30 / 8 ps | in every mode's constraints | `constraints/` |
| port budgets (home, quadrant, AXI, scan, TAP) | 380 / 475 / 860 ps, 4.5 / 16 ns | in the constraints, from the mean clock arrival | both whole sign-off runs |
| tile utilization | 68% | 68% at floorplan, 78.7% routed | tile flow, tile whole sign-off |
| channels between tiles | at most 10 um | 4.12 um | `make targets` (top floorplan) |
| skew within a tile | 60 ps | 32.5 ps SS, 19.8 ps FF between register pins | `make targets` (tile final check) |
| skew across levels | 120 ps | 81.9 ps SS, 44.4 ps FF at core_clk | `make targets` (flat timing) |
| SLVT share | at most 35% of cells | tile 0%, top 0% | `make targets` |
| hold buffers | under 7% of cell area | tile 6.85%, **top 7.28% (miss)** | `make targets` |
| chains | within 2%, none over 1,400 flops | tile 1,377 to 1,378; top 1,369 to 1,371 | `make chains-check`, `make targets` |
| static IR at 1.25 x peak | 3% per rail, 0.4% tile + 2.0% top at peak | tile 0.26% / 0.24%, top 1.40% / 1.48% (VDD / VSS); summed at 1.25 x peak 2.07% / 2.15% | both whole sign-off runs, `make ir-sum` |
| probe latency | at most 6 cycles | 5 | bench `latency` run |
| combine latency | at most 6 cycles | 5 | bench `latency` run |
| throughput, random quadrants | 98% of min(1, N/48) | 99.47% at N = 56 | bench `throughput` run |
| peak workload carried | probes and beats | 100% and 100% | bench `workload` run |
| scan shift through all 72 chains | pass | 72 passed on the top's final netlist with the tiles' final netlists | `make netsim-top-scan` |
| BIST from the TAP on every bank | pass | 8 of 8 banks pass, started by `BIST_CTRL` and read through `BIST_STATUS` on the top's final netlist with the tiles' final netlists | `make netsim-top-bist` |
| IDCODE and BYPASS through the TAP | 0x1534_3001, 1-bit BYPASS | both as specified on the top's final netlist with the tiles' final netlists | `make netsim-top-idcode` |
| no control output unknown after reset | pass | pass on the tile's final netlist, and on the top's with the tiles' final netlists | `make netsim-tile-reset`, `make netsim-top-reset` |
| equivalence of the last netlists to the RTL | proved | both levels' final netlists equivalent | `make equiv` |

## Building and checking

The test command, which `.ci/run` calls, is

    make ci

It runs the benches, mutants, coverage and the lock through the sign-off
command at both levels, the flow at full size through detailed routing and the
final stage at both levels (the tile to its GDS and views), the floorplan
checks and the committed chain definitions with their self-tests, the router's
violations and the final slack of both levels against `signoff/pending`, the
early sign-off of both placed layouts, the scan, reset, TAP and BIST simulations of the
final netlists with their failing cases, and the proof of each level's final
netlist against the RTL. From a fresh clone it took 66 minutes at commit
1d2821a. A fresh clone of commit a446b16 passed it (`ci: 14 passed, 0
failed`) with three threads a step, beside a whole sign-off run of the top.
Other targets: `make tile` and `make top` (the flow; `make top-gds` routes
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
