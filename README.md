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

The design is **not signed off**. `smc_tile` gives SIGNOFF PASS on its
routed layout (recorded in `runs/signoff.csv`). The top reaches GDS, but its
first whole sign-off run failed on slack (setup -3.0 ps, hold -21.6 ps at FF)
and static IR drop (11.3% on VDD against the top's 2.0%), and that run read a
layout that was rebuilt while it ran. The throughput goal is missed at every
accepted entry count. The RTL is not frozen yet. Every open item stands in
`signoff/pending` and in the run records under `runs/`.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| clock, core | 952 ps at SS | tile: setup +36.0 ps, hold +11.6 ps (FF) | tile sign-off, commit fc319b0 |
| | | top: setup -3.0 ps, hold -21.6 ps (FF); flow +3.2 / +5.0 ps | top sign-off reading, commit 92455c0 |
| uncertainty setup / hold | 30 / 8 ps | in every mode's constraints | `constraints/` |
| port budgets (home, quadrant, AXI, scan, TAP) | 380 / 475 / 860 ps, 4.5 / 16 ns | in the constraints, from the mean clock arrival | early sign-off, both levels |
| tile utilization | 68% | 68% at floorplan, 76.5% routed | tile flow |
| channels between tiles | at most 10 um | 4.12 um | top floorplan |
| skew within a tile | 60 ps | 17.3 ps (sign-off), 20.0 ps between register pins | tile sign-off, `make tile-final-check` |
| skew across levels | 120 ps | 84.0 ps SS, 91.9 ps FF at core_clk (top at global route) | `make targets`, top 5_grt |
| SLVT share | at most 35% of cells | tile 0%, top 0% | `make tile-final-check`, `make targets` |
| hold buffers | under 7% of cell area | tile 4.72%, top 3.46% (global route) | `make tile-final-check`, `make targets` |
| chains | within 2%, none over 1,400 flops | tile 1,053 to 1,054; top 1,369 to 1,370 | `make tile-check`, `make netsim` |
| static IR at 1.25 x peak | 3% per rail, 0.4% tile + 2.0% top at peak | tile 0.25% at its bench's activity; **top 11.3% VDD, 4.86% VSS (open)** | tile sign-off, top sign-off reading |
| probe latency | at most 6 cycles | 5 | bench `latency` run |
| combine latency | at most 6 cycles | 5 | bench `latency` run |
| throughput, random quadrants | 98% of min(1, N/48) | **94.76% at N = 56 (open)** | bench `throughput` run |
| peak workload carried | probes and beats | 100% and 100% | bench `workload` run |
| scan shift through all 72 chains | pass | 72 passed (placed top, routed tile) | `make netsim` |
| no control output unknown after reset | pass | tile and top pass | `make netsim` |
| equivalence of the last netlists to the RTL | proved | tile routed, top placed: equivalent | `make equiv` |

## Building and checking

The test command, which `.ci/run` calls, is

    make ci

It runs the benches, mutants and the lock through the sign-off command at both
levels, the flow at full size (the tile to GDS, the top to placement), the
floorplan checks and their self-test, the early sign-off of both placed
layouts, the netlist scan and reset simulations with their failing cases, and
the proof of each level's last netlist against the RTL.
Other targets: `make tile` and `make top` (the flow; `make top-gds` routes
the top), `make tile-signoff` and `make top-signoff`, `make targets` (flat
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
- [runs/](runs/index.rst): the table of runs and a record of each run that decided something
