# cliffrose-acm

cliffrose-acm is the receive-side carrier-aggregation and adaptive-modulation
controller of an E-band plus microwave backhaul modem. Two E-band MIMO
streams (on `clk_core`, 120 MHz) and two microwave carriers (on `clk_mw`,
100 MHz) write segments into deskew buffers of their own, and a merger
releases them in sequence-number order onto one 64-bit AXI4-Stream egress,
choosing the next segment in one cycle. A quality tracker and a mode
controller move traffic to the microwave link as rain closes the E-band link.
It is one flat block in IHP SG13G2 with twelve two-port SRAMs.

![routed layout](doc/layout_6_final.png)

Routed layout of revision A (run work-2f70ff5, drawn by
`scripts/layout_boxes.tcl` and `scripts/layout_picture.py` from the closure
variant's final database): SRAM macros grey, standard cells blue, wire
density orange. Bands from north to south: eb0 and eb1 macros around the
E-band channel, the spine with heads, merger and control, mw0 and mw1 macros
around the microwave channel. The port registers stand at their pins: the
E-band ones on the west edge, the egress and configuration registers in the
east column, the microwave ones in the south-east corner.

**Status.** Both revisions are signed off. **Release 1.1**: `make signoff`
from a clean checkout of 81050ed, beside the lock, rebuilt both revisions in
72 minutes and gave `SIGNOFF PASS cliffrose_acm: 30 passed` and `SIGNOFF PASS
cliffrose_acm_revb: 31 passed` (lock and record included), with the working
runs' figures (work-2f70ff5 and work-01fcb65); `make views` and `signoff run
--release` on that build then passed for each (runs/release-1.1.rst). The
power goal of release 1.1 is met: 38.05 mW in revision A and 38.35 mW in
revision B against 39.4. The RTL is frozen at commit 81fe173 (plan section
RTL freeze); release 1.1 changes no RTL.

## Releases

| release | commit | release run on | what changed |
|---|---|---|---|
| 1.0 | 8ded208 | f883f0f | both revisions signed off, hand-off views |
| 1.1 | 75bc142 | 81050ed | clock trees of our own, port registers at their pins, power 46.42 to 38.05 mW |

Each release is rebuilt from its commit with `make signoff`.

## Targets and results, revision A

Figures from run work-2f70ff5 (the flow of 2f70ff5 from a clean build,
sign-off with `--record`); the release run on 81050ed gave the same.

| target | specification | measured | run, commit |
|---|---|---|---|
| power, sustained workload, typical corner | at most 39.4 mW (goal of release 1.1) | 38.05 mW, of which the clock network 9.09 mW (46.42 and 18.20 mW in release 1.0) | work-2f70ff5 |
| setup, slow corner with OCV, both modes | WNS >= 0 | +0.229 ns (sign-off), TNS 0 | work-2f70ff5 |
| hold, every corner and mode | >= 0 | +0.050 ns | work-2f70ff5 |
| slew, load and fanout | Liberty's and the SDC's limits, fanout 8 | no miss at any corner | work-2f70ff5 |
| clock-pin slew | <= 150 ps at the typical corner | 124.9 ps (sign-off; 54.8 ps with release 1.0's buf_16 leaves) | work-2f70ff5 |
| port registers against the mean clock arrival | 2% of the period or 300 ps (500 with macros) | passes, 0.239 ns worst (sign-off's port skew) | work-2f70ff5 |
| port registers at their pins | within 150 um | 434 of 434; medians 48, 55, 27 and 84 um and farthest 94, 99, 133 and 147 um for E-band, microwave, egress and configuration (release 1.0: 228, 279, 157, 275 um and up to 2,165 um) | work-2f70ff5 |
| DRC, main and extra rules | no item | no item in any deck; the check took 1,078 s (980 s in the release run) | work-2f70ff5, release-1.1 |
| LVS, antenna, routing, static IR drop | pass, 3% per rail | pass; IR drop 0.187% (2.24 mV) | work-2f70ff5 |
| final utilization | reported | 57.45% (51.88% at the start) | work-2f70ff5 |
| merger loop in one cycle | slack >= 0 | met, inside the setup figure above | work-2f70ff5 |
| sustained throughput at the capped load | >= 99.9% | 100% | bench `workload`, work-2f70ff5 |
| E-band latency without contention | <= 8 cycles | 6 cycles | bench `latency`, work-2f70ff5 |
| outline | 3:2, 3,995,000 to 4,000,000 um2 | 2449.44 x 1632.96 um (3,999,837 um2), 51.88% starting utilization | work-2f70ff5 |
| clock insertion and skew, slow corner (project clock report) | aims: clk_core 1.6 ns and 0.30 ns, clk_mw 1.0 ns and 0.25 ns | clk_core 1.733 ns mean, 0.597 ns skew; clk_mw 1.520 ns, 0.272 ns (release 1.0: 2.388 and 0.469; 1.357 and 0.464). Aims missed, see open items | work-2f70ff5 |
| SRAM clock lead, slow corner | 0.5 to 0.8 ns | clk_core 0.605 to 0.676 ns, clk_mw 0.605 to 0.701 ns | work-2f70ff5 |
| clock buffers | no buf_16 where a smaller one holds the slew | 1,825 buffers (857 buf_1, 736 buf_2, 82 buf_4, 98 buf_8, 52 buf_16) and 498 gate copies; no load or delay cell in the tree (release 1.0: 1,840 buf_16) | work-2f70ff5 |
| cells | about 31,000 (estimate) | 25,369 after synthesis at `HEAD_DEPTH` 12 | work-2f70ff5 |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5, nothing on TopMetal2 | work-2f70ff5 |
| coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | sign-off `coverage`, work-2f70ff5 |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 20 of 20; survivor 26 (bit 24 of a counter) is killed by `make counter-wrap`, which is outside the bench | sign-off `mutants`, work-2f70ff5 |

## Targets and results, revision B

Revision B is an ECO on revision A's closure database: the egress pins on
the north edge, microwave budgets of 5.5 ns and egress budgets of 4.2 ns,
the clock tree frozen. Figures from run work-01fcb65 (the ECO of 01fcb65 on
run work-2f70ff5's revision A, sign-off with `--record`); the release run
gave the same.

| target | specification | measured | run, commit |
|---|---|---|---|
| power, sustained workload, typical corner | at most 39.4 mW (goal of release 1.1) | 38.35 mW, of which the clock network 9.21 mW (46.75 mW in release 1.0) | work-01fcb65 |
| disturbance (added, resized and moved cells over the start's) | at most 4% | 0.42% (1 added, 14 resized, 144 moved, 0 removed; sign-off's count) | work-01fcb65 |
| frozen clock tree, logic, ports, outline, pins, pin order | unchanged except the egress pins | pass | work-01fcb65 |
| moved egress registers on their clock leaves and scan positions | all | 68 of 68; scan shift passes through every chain (`make revb-checks`) | work-01fcb65 |
| equivalence with the frozen RTL and its netlist | pass | pass | work-01fcb65 |
| setup, slow corner with OCV, both modes | WNS >= 0 | +0.160 ns (sign-off, the `m_axis_tready` port path), TNS 0; +0.239 ns inside the block | work-01fcb65 |
| egress and microwave port paths at the 4.2 and 5.5 ns budgets | slack >= 0 | egress +0.160 ns (`m_axis_tready`, -0.358 ns on revision A's layout), outputs +2.468 ns or more; microwave +2.475 ns or more, every port at revision A's figure (`make port-slack`) | work-01fcb65 |
| hold, every corner and mode | >= 0 | +0.050 ns at the fast corner; the ECO's hold repair left every unchanged net alone | work-01fcb65 |
| slew, load and fanout | as revision A | no miss at any corner | work-01fcb65 |
| clock-pin slew, port registers against the mean arrival | as revision A | 124.9 ps at typical; port registers within 0.237 ns of the mean | work-01fcb65 |
| DRC, main and extra rules | no item | no item in any deck; the check took 1,064 s | work-01fcb65 |
| LVS, antenna, routing, static IR drop | as revision A | pass; IR drop 0.200% (2.40 mV) | work-01fcb65 |
| sustained throughput, E-band latency | >= 99.9%, <= 8 cycles | 100%, 6 cycles | bench `workload` and `latency`, work-01fcb65 |

The hand-off views of both revisions were built by `make views` on the release run's build (one openroad session a corner for the timing models); `scripts/check_views.py` passed on each and `make views-cases` rejected every broken view. *Integration notes* give their figures. `make revb-cases`, `make port-slack-case` and `make clock-report-case` rejected their broken inputs on the working runs' databases.

The planned size of about 31,000 cells was an estimate. With every unit of
the plan at full size, synthesis gives 22,087 cells at `HEAD_DEPTH` 8, and
25,159 at 12, the largest value allowed and the one we build. Nothing was
added to reach the estimate.

## Using the repository

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
the IHP SG13G2 PDK, and rumur for `make model`. `FLOW_HOME` and `PDK_ROOT`
point at the flow and the PDK.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/cliffrose_acm.toml --only lock,design,bench,coverage,mutants`,
the project's four-state simulation in Icarus (`make xstate`, no control
output unknown after reset, with a case that skips the reset and must fail),
the flow through placement with its post-placement checks (unconstrained
endpoints, constraints that match nothing, macro legality, supply
connections), `signoff run --early` on the placed database, and the
floorplan check (outline, starting utilization, macro bands and orientation,
halos, pin sides, routing layers, and the scan chains: count, clock of each
chain, lengths, no chain ending on a synchronizer's first stage) with the
broken cases under `tests/cases` that each check must reject.

`make signoff` rebuilds both revisions from a clean checkout: revision A's
flow to GDS (variant `base`, with the port registers held at their pins in
placement by `flow/port_registers.tcl` and both clock trees built by
`flow/clock_tree.tcl`), its closure round, which repairs on sign-off's
extraction and routes incrementally (`make eco`, variant `closure`), and
`signoff run` on the closure variant, which runs in the background while
make goes on with the project's own checks of the closure database (`make
project-checks`: scan shift through every chain, the four-state run, the
floorplan and scan check, starting and final utilization, insertion delay,
skew, SRAM lead and clock fanout of each clock, port-register distances,
eb0's DROPPED counter carried past 2^24) and with revision B: sign-off's
extraction of the closure database, the ECO (`eco/revb.tcl`), its GDS, its
checks (`make revb-checks`) and `signoff run
signoff/cliffrose_acm_revb.toml`. `make revb` alone does revision B after
revision A. From a clean checkout of 81050ed with an empty build folder, `make signoff` took 72 minutes on 15 cores at 8 threads a run and gave `SIGNOFF PASS` for both revisions (runs/release-1.1.rst).

Other targets: `make views` (the hand-off views of both revisions into
build/views, checked against each revision's pin order by
`scripts/check_views.py`; `make views-cases` shows the check fail on broken
views), `make revb` (revision B), `make revb-cases` (each revision B check fails on
its broken copy of the result), `make port-slack` (the slack of every egress
and microwave port path before and after the ECO, with the worst path inside
the block; `make port-slack-case`), `make drc-decks` (each DRC deck's time
and markers from a sign-off run's folder; `make drc-decks-case`), `make model` (the Murphi models
of the release rule, outside CI, about five minutes), `make model-faults`,
`make coverage`, `make picture`, `make clock-report-case` (the clock
report fails on a leaf with nine registers and passes over an antenna diode),
`make named-paths` (the worst path of each group and release 1.0's three
worst paths on a routed variant with sign-off's extraction), `make counter-wrap` (the bench's drops run
alone in Verilator, about three minutes; `make counter-wrap-case` shows it
fail with bit 24 of eb0's DROPPED counter stuck at 0).

The block has one level, so flat timing across a hierarchy does not apply.

## Documents

The folder doc holds *cliffrose-acm plan* (the specification's structure,
timing, floorplan and clocking, with the main sizes derived), *Interface of
cliffrose-acm* (ports, packets, registers, release order and what happens
when requests meet), *Design review* (findings, fixes and the tests that
cover them) and *Integration notes*. The folder runs holds the table of runs
and a record of each run that decided something.

## Open items

Nothing stands in `signoff/pending`. Weaknesses and what was not done:

- The clock aims of release 1.1 are missed: `clk_core` has a mean
  insertion delay of 1.733 ns and a skew of 0.597 ns against 1.6 and 0.30,
  and `clk_mw` 1.520 and 0.272 ns against 1.0 and 0.25 (the project's clock
  report at the slow corner, run work-2f70ff5). The fanout limit of 8 and the
  gate level set six levels on `clk_core` and five on `clk_mw`, each of
  0.17 to 0.30 ns at the sizes that the slew rule gives, and the skew comes
  from the spread of loads on the leaves and gate copies and from two long
  level-4 and level-5 nets. A span limit on the upper levels took the skew to
  0.41 to 0.44 ns but added a seventh level (runs/clock-tree.rst).
- The clock-pin slew at the typical corner rose from 54.8 to 124.9 ps, inside
  the limit of 150 ps, because the leaves are now the smallest buffers that
  hold it.
- In revision B the egress registers move up to 650 um from their revision A
  pins, and the credit registers that `m_axis_tready` feeds stay behind
  (665 um from the new pin). The egress keeps +0.160 ns on `m_axis_tready`.
- Mutant survivors in sign-off's list: 15, the SRAM write clock inverted (no
  port-visible effect found: the design never reads a slot at the edge after
  it writes it), and 26, bit 24 of a statistics counter, which `make
  counter-wrap` kills outside the bench's twelve runs.
- The flow's own estimates read long nets across the SRAM bands short of
  sign-off's extraction, which is why the closure round and the revision B
  ECO read sign-off's SPEF; the gap was not traced further.
