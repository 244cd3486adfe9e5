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

The design is **not signed off**. On commit 1d2821a both levels were built
from synthesis to GDS and given a whole sign-off run in every mode
([record](runs/2026-12-21-first-full-pass.rst)). `smc_tile` gives SIGNOFF
PASS. `smc_top` gives SIGNOFF OPEN: 28 checks pass, among them slack in every
mode (setup +3.9 ps, hold +1.0 ps), drop, DRC, routing and levels, and only
the throughput goal stays open. The throughput goal with random quadrants is
missed at every accepted entry count (94.76% against 98% at 56 merge entries),
and the project's flat timing of both levels together misses hold by 7.4 ps at
FF on the quadrant data inputs, which the top's own run, counting from the
top's registers, passes by 1.0 ps. Open sign-off items stand in
`signoff/pending`, and every miss in the run records under `runs/`.

## RTL freeze

The RTL is frozen at commit 8f3ba20, the last commit that changed `rtl/`.
The whole sign-off runs and the project's own checks recorded in
[runs/2026-12-21-first-full-pass.rst](runs/2026-12-21-first-full-pass.rst)
called for no further RTL change. From the freeze on, a change to the RTL
needs its reason from a report, a review finding or a failing test, and CI
measures code coverage at both levels. The outline at the freeze, which both
sign-off configurations hold as a goal on `die_area_um2`:

| Level | Die | Die area | Core area | Utilization |
| --- | --- | --- | --- | --- |
| `smc_tile` | 79.974 x 82.62 um | 6,607 um2 | 6,348 um2 | 68% at the floorplan, 76.5% routed |
| `smc_top` | L in a 900 x 400 um box, notch from (216, 151.74) to (900, 400) um | 360,000 um2 as the box (190,190 um2 inside the L) | 354,272 um2 | no target; 8 tiles and 8 banks, 8.4% of the rows in cells |

## Targets and results

Figures come from the runs of 2026-12-21 on commit 1d2821a unless a row says
otherwise.

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| clock, core | 952 ps at SS | tile: setup +36.0 ps, hold +11.6 ps (FF) | tile whole sign-off |
| | | top: setup +3.9 ps, hold +1.0 ps (FF), every mode | top whole sign-off |
| | | flat, both levels: setup +0.1 ps, **hold -7.4 ps at FF (miss)** | `make targets` (flat timing) |
| uncertainty setup / hold | 30 / 8 ps | in every mode's constraints | `constraints/` |
| port budgets (home, quadrant, AXI, scan, TAP) | 380 / 475 / 860 ps, 4.5 / 16 ns | in the constraints, from the mean clock arrival | both whole sign-off runs |
| tile utilization | 68% | 68% at floorplan, 76.5% routed | tile flow, `make targets` |
| channels between tiles | at most 10 um | 4.12 um | `make targets` (top floorplan) |
| skew within a tile | 60 ps | 20.0 ps SS, 15.7 ps FF between register pins | `make targets` (tile final check) |
| skew across levels | 120 ps | 48.9 ps SS, 51.3 ps FF at core_clk | `make targets` (flat timing) |
| SLVT share | at most 35% of cells | tile 0%, top 0% | `make targets` |
| hold buffers | under 7% of cell area | tile 4.72%, top 5.36% | `make targets` |
| chains | within 2%, none over 1,400 flops | tile 1,053 to 1,054; top 1,369 to 1,371 | `make chains-check`, `make targets` |
| static IR at 1.25 x peak | 3% per rail, 0.4% tile + 2.0% top at peak | tile 0.25% / 0.25%, top 1.39% / 1.37% (VDD / VSS); summed at 1.25 x peak 2.05% / 2.02% | both whole sign-off runs, `make ir-sum` |
| probe latency | at most 6 cycles | 5 | bench `latency` run |
| combine latency | at most 6 cycles | 5 | bench `latency` run |
| throughput, random quadrants | 98% of min(1, N/48) | **94.76% at N = 56 (open)** | bench `throughput` run |
| peak workload carried | probes and beats | 100% and 100% | bench `workload` run |
| scan shift through all 72 chains | pass | 72 passed on the final netlists | `make netsim` |
| no control output unknown after reset | pass | tile and top pass on the final netlists | `make netsim` |
| equivalence of the last netlists to the RTL | proved | both levels' final netlists equivalent | `make equiv` |

## Building and checking

The test command, which `.ci/run` calls, is

    make ci

It runs the benches, mutants, coverage and the lock through the sign-off
command at both levels, the flow at full size through detailed routing and the
final stage at both levels (the tile to its GDS and views), the floorplan
checks and the committed chain definitions with their self-tests, the router's
violations and the final slack of both levels against `signoff/pending`, the
early sign-off of both placed layouts, the scan and reset simulations of both
final netlists with their failing cases, and the proof of each level's final
netlist against the RTL. From a fresh clone it took 66 minutes at commit
1d2821a.
Other targets: `make tile` and `make top` (the flow; `make top-gds` routes
the top), `make tile-signoff` and `make top-signoff` (whole runs; add
`SIGNOFF_ARGS=--record` to record the figures), `make chains` (copies the
chain definitions that the stitching wrote, to be committed), `make targets` (flat
timing, skew across levels, summed IR drop and cell mix, with
`make targets-selftest`), `make model` (the two Murphi protocol models, outside
CI) and `make pictures`. After a fresh checkout, `make restore-dates` gives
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
