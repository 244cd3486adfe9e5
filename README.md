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

![Routed top of the current RTL: the L outline with the tile row along the notch edge and the banks in the left arm](runs/images/smc_top_flat_window.png)

## State of the design

Commit 5c73eff gives each link buffer place's clock gate the link's lowest
free place register as its enable, so that no input port of the top reaches
a clock-gate enable, and holds the AXI4-Lite slave from a second chain of
the core reset synchronizer, so that the slave takes no read or write at
any `axi_clk` edge after *Ed*. Commit 63407cd routes the top's clock nets
before its other nets, judges the routed rounds before the last by the
worse of setup and hold, and places the output registers of links 2 and 3
in a region. Commit 562c04a lets the window stage after the routed rounds
change the drive of the buffers before a tile input and put the top's
registers short of flat setup, with their worst paths, in the faster
flavour. The top was laid out again; the tile's layout is that of release
1.0. One `make signoff` in the working checkout on 2026-12-24
([record](runs/2026-12-24-register-enables.rst)), with an empty build
folder rebuilt at commit 562c04a, ran the sign-off command's whole run at
each level, the tile first, and then every project check:

| Step | Result |
| --- | --- |
| `smc_tile` whole sign-off | SIGNOFF PASS, 27 checks: setup +20.3 ps at SS, hold +12.1 ps at FF, 7.042 mW (the release's layout) |
| `smc_top` whole sign-off | **SIGNOFF PASS**, 29 checks: setup 0.0 ps at SS on the scan path into the lockup latch, which borrows, and +11.2 ps on the next end; hold +5.0 ps at FF; DRC, LVS, routing, the drop and the exception audits included; 136.4 mW at the peak workload |
| flat timing of both levels | **FAIL: setup -7.6 ps at SS** in func, capture and bist on `home_probe_data[405]` into tile 3's `probe_data[21]` (TNS -53.5 ps), within the -9.4 ps of the layouts of c5e099a; hold met, +5.0 ps at FF in every mode; skew across levels 74.8 ps |
| other project checks | pass: tile and top cell mix, skew, floorplans, chains, summed drop (VDD 2.27%, VSS 2.46% against 3%), scan, reset, TAP and BIST simulations of the final netlists, equivalence |

**The design is not signed off.** Both levels give SIGNOFF PASS, but the
project's flat timing of both levels misses setup by 7.6 ps at SS
(`signoff/pending`). Flat timing counts the port budgets from the mean
clock arrival of the top's and the tiles' registers, about 21 ps later than
the top's own timing does. The 25 ends that miss are 23 behind the tiles'
`probe_data[21]` on tiles 2 to 5, whose short path inside the tile makes the
top pad them for hold at FF, and two response router registers at -2.9 and
-0.9 ps, whose paths are all in the faster flavour.

`make workload-seeds` carries 100% of the offered probes and beats at the
peak and at 90% of it with late beats, on four seeds, with the probes that
ask for data placed regularly: those to links 0 and 2 on the edges of
slices 0 to 3 and those to links 1 and 3 on the edges of slices 4 to 7. When
such probes bunch, the slots run out and the load is not carried in full,
since a line waits behind the earlier lines of its slice. The top bench
drains beats that meet on the banks at 0.94 to 0.96 beats per link per cycle
(*Mayon-SMC specification*, sections Link buffers and beat credits and
IR-drop share).

**Closed:** the slave's transfer at the core edge after *Ed*, with a test
that fails on the RTL of commit 47cc10c; the clock-gate enables from input
ports (link 2's place 4 enable, -2.1 ps on the layouts of c5e099a, is no
longer a path), with the top's own sign-off at SIGNOFF PASS; the clock
tree's detours round the strip under the tiles' row; flat hold at FF; flat
setup from -9.4 ps (c5e099a) and -14.4 ps (f44822f) to -7.6 ps.

**Open:** flat setup above. The top's margins are thin (hold +5.0 ps, setup
+11.2 ps after the latch). The slave's hold chain and the core's chain have
first stages of their own, so a fall of `core_rst_n` between their sampling
windows can leave the hold one core edge late (*Mayon-SMC interface*,
section Resets, states the rule for a port that meets both first stages'
setup time). CI takes about 47 to 72 minutes against the 30 it aims at.

Scripts of trials that the flow does not use stand under
`flow/smc_top/trials/`, outside the build and CI, each run with
`make top-trial TRIAL=name` on a last routed round: `merge_and_inverter`,
`move_repeater`, `bypass_inverter_pair` and `slower_clock_buffer` on that of
commit 47cc10c (the layouts of c5e099a, whose link 2 enables they were
written for), and `advance_output_leaves` on that of commit 63407cd with
`flow/smc_top/place.tcl` of commit 5c73eff.

## Release 1.0

Release 1.0 is commit 39c8db3 (tag `v1.0`). One `make signoff` in a fresh
clone of that commit on 2026-12-22
([record](runs/2026-12-22-release-1.0.rst)) gave SIGNOFF PASS at both
levels and every project check but flat timing (-16.6 ps at SS). Its RTL
had the three faults that the commits after it mend.

## RTL freeze

The RTL is frozen at commit 5c73eff, the last commit that changed `rtl/`.
It was first frozen at commit 8f3ba20, and again at commit d60364b, which
answered the first full pass's report on the throughput goal
([record](runs/2026-12-21-first-full-pass.rst)): a probe waits in one of 24
places of its tile without a merge entry and takes one only as it moves
through an input register into the fan-out queues (*Mayon-SMC design
review*, second review, case c; *Mayon-SMC specification*, section Merge
entries). Commits 2b85951, 0d4df48 and c395c28 mend three faults of the
release's RTL that directed tests at the top's ports found, and commit
8e3856e keeps each link buffer's lowest free place in a register for timing
([record](runs/2026-12-23-repairs.rst)):

- The link buffers drained in order under bank conflicts, and a line waiting
  for its home kept every other bank cycle. Each link now takes any held
  beat whose bank is free, and writes go before reads.
- A TAP capture of `BIST_STATUS` just after a core reset read done with
  every result cleared. The TAP now holds a copy of the results under its
  synchronized done.
- The AXI4-Lite slave took and lost writes to core registers while the core
  domain was in reset. It now takes no read or write until the core domain
  has left the reset.

Commit fc8534c then takes the slave's hold from the synchronized core reset
rather than a second synchronizer of the port, which the scan modes did not
release ([record](runs/2026-12-23-axi-hold-mend.rst)), and commit fd79eee
gives the return registers' clock gates an enable from a register, for
timing; the registers take the same words at the same edges
([record](runs/2026-12-23-return-gate-enables.rst)). Commit 5c73eff gives
the link buffer places' clock gates an enable from a register in the same
way, and holds the slave from a chain of the core reset synchronizer whose
last stage is on `axi_clk`, since the hold of fc8534c let the slave take a
transfer one core edge after *Ed*
([record](runs/2026-12-24-register-enables.rst)).

Only the top's RTL changed. A change to the RTL needs its reason from a
report, a review finding or a failing test, and CI measures code coverage
at both levels. The outline at the freeze, which
both sign-off configurations hold as a goal on `die_area_um2`:

| Level | Die | Die area | Core area | Utilization |
| --- | --- | --- | --- | --- |
| `smc_tile` | 79.974 x 105.03 um | 8,400 um2 | 8,116 um2 | 68% at the floorplan, 78.6% routed |
| `smc_top` | L in a 900 x 400 um box, notch from (216, 174.15) to (900, 400) um | 360,000 um2 as the box (205,519 um2 inside the L) | 111,097 um2 of rows | no target; 8 tiles and 8 banks |

## Targets and results

Figures come from the `make signoff` of 2026-12-24 on the layouts of
commit 562c04a unless a row says otherwise; the record is
[runs/2026-12-24-register-enables.rst](runs/2026-12-24-register-enables.rst).

| Target (the specification's) | Limit | Measured | Run |
| --- | --- | --- | --- |
| clock, core | 952 ps at SS | tile: setup +20.3 ps, hold +12.1 ps (FF) | tile whole sign-off |
| | | top: setup 0.0 ps at SS at the scan lockup latch, which borrows, +11.2 ps on the next end; hold +5.0 ps (FF) | top whole sign-off |
| | | flat, both levels: **setup -7.6 ps at SS** (tile 3's `probe_data[21]`; miss, listed), hold +5.0 ps at FF | `make signoff` (flat timing) |
| uncertainty setup / hold | 30 / 8 ps | in every mode's constraints | `constraints/` |
| port budgets (home, quadrant, AXI, scan, TAP) | 380 / 475 / 860 ps, 4.5 / 16 ns | in the constraints, from the mean clock arrival | both whole sign-off runs |
| tile utilization | 68% | 68% at floorplan, 78.7% routed | tile flow, tile whole sign-off |
| channels between tiles | at most 10 um | 4.12 um | `make targets` (top floorplan) |
| skew within a tile | 60 ps | 32.5 ps SS, 19.8 ps FF between register pins | `make targets` (tile final check) |
| skew across levels | 120 ps | 74.8 ps SS, 36.0 ps FF at core_clk | `make targets` (flat timing) |
| SLVT share | at most 35% of cells | tile 0%, top 0% | `make targets` |
| hold buffers | under 7% of cell area | tile 6.85%, top 6.00% | `make targets` |
| chains | within 2%, none over 1,400 flops | tile 1,377 to 1,378; top 1,384 to 1,386 | `make chains-check`, `make targets` |
| static IR at 1.25 x peak | 3% per rail, 0.4% tile + 2.0% top at peak | tile 0.28% / 0.25%, top 1.54% / 1.72% (VDD / VSS); summed at 1.25 x peak 2.27% / 2.46% | both whole sign-off runs, `make ir-sum` |
| probe latency | at most 6 cycles | 5 | bench `latency` run |
| combine latency | at most 6 cycles | 5 | bench `latency` run |
| throughput, random quadrants | 98% of min(1, N/48) | 99.47% at N = 56 | bench `throughput` run |
| peak workload carried | probes and beats | top 100% and 100% at the peak and at 90% of it with beats up to 20 cycles late, on seeds 1 to 4, with the probes that ask for data on links 0 and 2 at the edges of slices 0 to 3 and on links 1 and 3 at those of slices 4 to 7; where they bunch, the slots run out and the load is not carried in full; one tile's share 100% of every per-tile rate | `make workload-seeds`, tile bench `workload` run |
| beats that meet on the banks | any held beat whose bank is free is taken (the bench's bound 0.90 beats per link per cycle) | 0.94 to 0.96 beats per link per cycle over seeds 1 to 24; 0.941 in the sign-off bench | bench `bank_order` run |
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
netlist against the RTL, and `make workload-seeds` with its self-test. On
2026-12-23 a fresh clone of commit c5e099a passed it (`ci: 17 passed, 0
failed`) with an empty `HOME` in 72 minutes, beside the whole `make
signoff` at 12 jobs on a 15-core machine, and on 2026-12-24 a fresh clone of
commit 87b4b8e passed it in 47 minutes beside the top's sign-off run,
against the 30 minutes it aims at
([record](runs/2026-12-24-register-enables.rst)).
Other targets: `make signoff` (both levels to their GDS, the whole sign-off
of the tile and then of the top with `--record`, and every project check,
ending with one line for each), `make tile` and `make top` (the flow; `make top-gds` routes
the top), `make tile-signoff` and `make top-signoff` (whole runs; add
`SIGNOFF_ARGS=--record` to record the figures), `make chains` (copies the
chain definitions that the stitching wrote, to be committed), `make targets` (flat
timing, skew across levels, summed IR drop and cell mix, with
`make targets-selftest`), `make model` (the three Murphi protocol models, outside
CI), `make workload-seeds` (the top bench's workload at the peak and at 90% of it with late beats over four seeds, with `make workload-seeds-selftest`), `make throughput-entries` (the top bench's throughput run at other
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
