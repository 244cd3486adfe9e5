====
Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Timing is at SS with 5% derates and 30 ps setup uncertainty; hold
is the worse of SS and FF once both corners are loaded. Figures of placed
layouts use estimated wires. Area is standard-cell area.

==========  ========  =======  ===============  =========  =========  =========  ========  =====  =========  ==========================================
Date        Commit    Level    Stage reached    WNS ps     TNS ps     Hold ps    Overflow  DRC    Area um2   Record
==========  ========  =======  ===============  =========  =========  =========  ========  =====  =========  ==========================================
2026-12-20  381b564   tile     placement        -314.9     -1,966.9   +15.4      n/a       n/a    4,488      `Tile placement <2026-12-20-tile-placement.rst>`_
2026-12-20  ec169b6   tile     placement        +35.5      0          +18.2      n/a       n/a    4,469      `Tile placement <2026-12-20-tile-placement.rst>`_
2026-12-20  0df9041   top      placement        -112.7     -14,148.8  +48.6      n/a       n/a    7,764      first top placement
2026-12-20  aa2e850   top      placement        -175.6     -3,021.3   -9,358.2   n/a       n/a    n/a        `Top placement <2026-12-20-top-placement.rst>`_
2026-12-20  8578f61   top      placement        +0.2       0          +40.2      n/a       n/a    n/a        `Top placement <2026-12-20-top-placement.rst>`_
2026-12-20  d9e2bd3   tile     GDS, sign-off    +36.0      0          +11.6      0         0      4,825.5    `Tile sign-off <2026-12-20-tile-signoff.rst>`_
2026-12-20  92455c0   top      GDS, sign-off    -3.0       -6.2       -21.6      0         n/a    8,601.2    `Top sign-off <2026-12-20-top-signoff.rst>`_
2026-12-21  1d2821a   tile     GDS, sign-off    +36.0      0          +11.6      0         0      4,825.5    `First full pass <2026-12-21-first-full-pass.rst>`_
2026-12-21  1d2821a   top      GDS, sign-off    +3.9       0          +1.0       1,292     0      8,884.1    `First full pass <2026-12-21-first-full-pass.rst>`_
2026-12-21  17e9d7e   tile     GDS, sign-off    +20.1      0          +11.2      29        0      6,341.2    `Throughput closure <2026-12-21-throughput-closure.rst>`_
2026-12-21  17e9d7e   top      GDS, sign-off    -6.6       0          -7.7       381       0      8,795.8    `Throughput closure <2026-12-21-throughput-closure.rst>`_
2026-12-21  fdebe09   tile     GDS, sign-off    +24.1      0          +12.1      29        0      6,346.2    `Routed extraction <2026-12-21-routed-extraction.rst>`_
2026-12-21  fdebe09   top      GDS, sign-off    -5.1       -19.1      +12.0      1,203     0      9,287.9    `Routed extraction <2026-12-21-routed-extraction.rst>`_
2026-12-21  6e3e3e6   tile     GDS, sign-off    +20.3      0          +12.1      29        0      6,346.0    `Port paths and tile clock <2026-12-21-port-paths-and-tile-clock.rst>`_
2026-12-21  b867757   top      GDS, sign-off    0.0        0          +8.3       483       0      8,730.6    `Port paths and tile clock <2026-12-21-port-paths-and-tile-clock.rst>`_
2026-12-22  212f1ea+  tile     GDS, slack       +12.1      0          +12.0      n/a       0      6,356.6    `Hold pads after split <2026-12-22-hold-pads-after-split.rst>`_
2026-12-22  212f1ea+  top      GDS (flow)       +3.7       0          +10.8      n/a       0      9,471.6    `Hold pads after split <2026-12-22-hold-pads-after-split.rst>`_
2026-12-22  39c8db3   tile     GDS, sign-off    +20.3      0          +12.1      29        0      6,346.0    `Release 1.0 <2026-12-22-release-1.0.rst>`_
2026-12-22  39c8db3   top      GDS, sign-off    0.0        0          +8.3       483       0      8,730.6    `Release 1.0 <2026-12-22-release-1.0.rst>`_
2026-12-23  8dde981+  top      GDS (flow)       -87.2      -6,068.3   -17.3      119       0      9,021.5    `Repairs after release 1.0 <2026-12-23-repairs.rst>`_
2026-12-23  8dde981+  top      GDS (flow)       -34.5      -1,556.0   +4.3       418       0      9,290.9    `Repairs after release 1.0 <2026-12-23-repairs.rst>`_
2026-12-23  8dde981+  top      GDS (flow)       -110.0     -22,417.9  +4.5       2,351     0      9,450.7    `Repairs after release 1.0 <2026-12-23-repairs.rst>`_
2026-12-23  8dde981+  top      GDS (flow)       -44.1      -3,246.9   +4.4       2,351     0      9,399.5    `Repairs after release 1.0 <2026-12-23-repairs.rst>`_
2026-12-23  8dde981+  top      GDS (flow)       -20.6      -96.6      +6.5       2,351     0      9,529.1    `Repairs after release 1.0 <2026-12-23-repairs.rst>`_
2026-12-23  8dde981+  top      GDS (flow)       -11.2      -32.5      +6.5       2,351     0      9,526.8    `Repairs after release 1.0 <2026-12-23-repairs.rst>`_
2026-12-23  e3debb8   top      GDS (flow)       +0.3       0          +6.3       793       0      9,329.1    `Repairs after release 1.0 <2026-12-23-repairs.rst>`_
2026-12-23  e3debb8   tile     GDS, sign-off    +20.3      0          +12.1      29        0      6,346.0    `Repairs after release 1.0 <2026-12-23-repairs.rst>`_
2026-12-23  e3debb8   top      GDS, sign-off    +0.9       0          +5.5       793       0      9,329.1    `Repairs after release 1.0 <2026-12-23-repairs.rst>`_
2026-12-23  fc8534c   top      GDS (flow)       -90.1      -4,457.4   +0.8       n/a       0      n/a        `The AXI4-Lite slave's hold <2026-12-23-axi-hold-mend.rst>`_
2026-12-23  708822e+  top      GDS (flow)       -72.1      -22,414.4  +1.2       n/a       0      n/a        `The AXI4-Lite slave's hold <2026-12-23-axi-hold-mend.rst>`_
2026-12-23  708822e   top      GDS (flow)       -64.0      -1,026.8   +2.8       2,254     0      9,939.4    `The AXI4-Lite slave's hold <2026-12-23-axi-hold-mend.rst>`_
2026-12-23  3d2cfc0   top      GDS (flow)       -7.6       -31.7      -6.0       n/a       0      n/a        `Return gate enables <2026-12-23-return-gate-enables.rst>`_
2026-12-23  fab015a   top      GDS (flow)       -4.0       -6.1       +0.2       1,699     0      9,956.9    `Return gate enables <2026-12-23-return-gate-enables.rst>`_
2026-12-23  fab015a   top      GDS, sign-off    -3.8       -6.0       +0.3       1,699     0      9,956.9    `Return gate enables <2026-12-23-return-gate-enables.rst>`_
2026-12-23  c5e099a   top      GDS (flow)       -2.2       -2.2       +1.6       1,699     0      9,956.9    `Tile input window <2026-12-23-tile-input-window.rst>`_
2026-12-23  c5e099a   tile     GDS, sign-off    +20.3      0          +12.1      29        0      6,346.0    `Tile input window <2026-12-23-tile-input-window.rst>`_
2026-12-23  c5e099a   top      GDS, sign-off    -2.1       -2.1       +1.7       1,699     0      9,956.9    `Tile input window <2026-12-23-tile-input-window.rst>`_
2026-12-24  47cc10c+  top      routed round 1   -175.9     -72,764.5  -1.0       8,323     n/a    n/a        `Register enables <2026-12-24-register-enables.rst>`_
2026-12-24  63407cd-  top      GDS (flow)       -22.9      -1,279.3   +1.2       3,570     0      9,853.2    `Register enables <2026-12-24-register-enables.rst>`_
2026-12-24  f44822f   top      GDS (flow)       -0.0       0          +6.6       1,473     0      10,058.8   `Register enables <2026-12-24-register-enables.rst>`_
2026-12-24  f44822f   top      GDS, sign-off    0.0        0          +8.5       1,473     0      10,058.8   `Register enables <2026-12-24-register-enables.rst>`_
2026-12-24  562c04a   top      GDS (flow)       -0.0       0          +3.3       1,473     0      10,058.8   `Register enables <2026-12-24-register-enables.rst>`_
2026-12-24  562c04a   tile     GDS, sign-off    +20.3      0          +12.1      29        0      6,346.0    `Register enables <2026-12-24-register-enables.rst>`_
2026-12-24  562c04a   top      GDS, sign-off    0.0        0          +5.0       1,473     0      10,058.8   `Register enables <2026-12-24-register-enables.rst>`_
==========  ========  =======  ===============  =========  =========  =========  ========  =====  =========  ==========================================

The tile's sign-off row gives the sign-off command's figures (the flow's own
extraction read +2.0 ps); its figures are recorded in ``signoff.csv``. The
hold figure of the aa2e850 top run came from a scan multicycle counted in the
wrong clock (corrected in commit 8004040).

The top's sign-off row gives the sign-off command's slack (the flow's own
extraction read +3.2 ps setup and +5.0 ps hold). That run read a layout that
was rebuilt while it ran, as its record says, and its DRC figure was not
reached when this table was written; it later passed, and the run was
repeated on one layout on 2026-12-21. The overflow of the 2026-12-21 top row
is the global route's excess in tracks before detailed routing, which ended
with no violation.

The 17e9d7e rows give the sign-off command's slack (the flow's own final
timing read -3.6 ps setup at the tile's quadrant valid outputs and +3.0 ps
setup and +5.5 ps hold at the top). The top's run was stopped before its
routing check, exception audits and verdict ended. Their overflow is the global route's
excess in tracks before detailed routing, which ended with no violation.

The fdebe09 rows give the sign-off command's slack too; from that commit
the flow extracts routed layouts as the sign-off command does, and its own
final timing read -5.6 ps at the tile's quadrant valid outputs and 0.0 ps
setup (time borrowed at a lockup latch) and +6.3 ps hold at the top. The
top's TNS is the sum over the ten endpoints that miss.

The 6e3e3e6 and b867757 rows give the sign-off command's slack; the flow's
own final timing read +4.8 ps at the tile and 0.0 ps setup (time borrowed at
a lockup latch) and +8.3 ps hold at the top. The top's worst setup between
flops is +1.0 ps. Both levels gave SIGNOFF PASS.

The 212f1ea+ rows are a branch from commit 212f1ea with the record's change,
not merged. The tile's figures come from the sign-off command's slack check
alone (the flow's own final timing read -9.5 ps), the top's from the flow's
own final timing; neither level had a whole sign-off run. That top's hold
buffers take 7.69% of its cell area, over the 7% limit.

The 39c8db3 rows are release 1.0: one ``make signoff`` in a fresh clone of
that commit, whose sign-off figures and layout pictures equal those of the
6e3e3e6 and b867757 rows, with the sign-off command's slack. Both levels gave SIGNOFF PASS; the project's
flat timing of both levels missed setup by 16.6 ps at SS.

The 2026-12-23 rows lay out the top again after the repairs of the pick
stage, the TAP's BIST status and the AXI4-Lite slave; the tile's layout is
that of release 1.0. The 8dde981+ rows are runs 1 to 6 of the record, on
the working tree between commits 8dde981 and e3debb8, with the flow's own
final timing, and each was read before the next. Their overflow, and that of
the e3debb8 row, is the tracks over the adjusted capacity summed over the
global router's congestion report (442 on the release's layout counted this
way, against the 483 given above). The e3debb8 sign-off rows come from one
``make signoff`` on those layouts, with the sign-off command's slack. Both
levels gave SIGNOFF PASS; the project's flat timing of both levels missed
setup by 18.0 ps at SS and hold by 1.4 ps at FF.

The later 2026-12-23 rows lay out the top with the AXI4-Lite slave's hold
taken from the synchronized core reset: runs A, C and E of that record, with
the flow's own final timing (run C, with the link output regions, on the
working tree of commit 708822e). The layouts of runs A and C were
overwritten before their overflow and area were read. No sign-off was run on
these layouts.

The 3d2cfc0 and fab015a rows lay out the top with the return registers'
new gate enables: runs F and J of that record. The fab015a sign-off row
gives the sign-off command's slack from one ``make signoff``; its TNS is the
sum over the two ends that miss. The tile's layout and sign-off stayed those
of release 1.0 (SIGNOFF PASS again in that run).

The c5e099a rows rebuild both levels from synthesis in a new checkout; the
top's routed rounds gave fab015a's layout again, and the window stage after
them changed two buffers' flavour. The sign-off row gives the sign-off
command's slack from one ``make signoff``; the tile's row is release 1.0's
layout, signed off again in that run. Overflow is summed over
``5_grt.congestion`` as in the fab015a rows.

The 2026-12-24 rows lay out the top with the link buffer places' register
enables and the slave's hold chain. The 47cc10c+ row is the flow of commit
47cc10c on that RTL before it was committed, stopped in its second routed
round. The 63407cd- row is the flow of commit 63407cd without its region for
the output registers of links 2 and 3, and the first f44822f row adds the
region; its -0.0 ps is the scan path into the lockup latch, which borrows,
and the next end keeps +8.7 ps. These three ran in the working checkout
before the commits were made, with the same RTL and scripts, and ``make
layouts`` in an empty build at commit f44822f gave the same figures. The
f44822f sign-off row is the top's whole run among the steps of a ``make
signoff`` on that layout in the working checkout (its 0.0 ps is the same
latch path). The 562c04a rows come from the window stage that reads the
top's register inputs and changes drives, and from one ``make signoff`` in
the working checkout, the tile's row being release 1.0's layout.
