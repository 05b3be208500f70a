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

Routed layout of revision A (run closure-3, drawn by `scripts/layout_boxes.tcl`
and `scripts/layout_picture.py` from the closure variant's final database):
SRAM macros grey, standard cells blue, wire density orange. Bands from north
to south: eb0 and eb1 macros around the E-band channel, the spine with
heads, merger and control, mw0 and mw1 macros around the microwave channel;
the egress and configuration registers sit in the east column.

**Status.** Both revisions are signed off. Revision A: `signoff run
signoff/cliffrose_acm.toml --record` gave `SIGNOFF PASS cliffrose_acm: 29
passed` on run closure-3 (flow of 59c87fc, one closure round; runs/signoff.csv
at fdc3802). Revision B, the ECO on that database: `signoff run
signoff/cliffrose_acm_revb.toml --record` gave `SIGNOFF PASS
cliffrose_acm_revb: 29 passed` on run revb-keep (ECO of 2249d25; recorded at
f883f0f). The RTL is frozen at commit 81fe173 (the mw1 freed count kept in
binary beside its Gray register, plan section RTL freeze). **Release 1.0** is
tagged `v1.0`: `make signoff` from a clean checkout of f883f0f rebuilt both
revisions in 110 minutes and gave SIGNOFF PASS for each with the same
figures, and `signoff run --release` then gave SIGNOFF PASS for each
(runs/release-1.0.rst).

## Targets and results, revision A

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, slow corner with OCV, both modes | WNS >= 0 | +0.104 ns (sign-off), TNS 0 | closure-3, 59c87fc |
| hold, every corner and mode | >= 0 | +0.041 ns | closure-3, 59c87fc |
| slew, load and fanout | Liberty's and the SDC's limits, fanout 8 | no miss at any corner | closure-3, 59c87fc |
| clock-pin slew | <= 150 ps at the typical corner | 134.1 ps worst at the slow corner (project clock report) | closure-3, 59c87fc |
| port registers against the mean clock arrival | 2% of the period or 300 ps (500 with macros) | passes (clk_core -0.261 to +0.161 ns) | closure-3, 59c87fc |
| DRC, main and extra rules | no item | no item in any deck; the check took 1,420 s in the release run | closure-3, 59c87fc; release-1.0, f883f0f |
| LVS, antenna, routing, static IR drop | pass, 3% per rail | pass; IR drop 0.14% (1.66 mV worst on VDD) | closure-3, 59c87fc |
| final utilization | reported | 58.81% (51.88% at the start) | closure-3, 59c87fc |
| merger loop in one cycle | slack >= 0 | met, inside the setup figure above | closure-3, 59c87fc |
| sustained throughput at the capped load | >= 99.9% | 100% | bench `workload`, closure-3, 59c87fc |
| E-band latency without contention | <= 8 cycles | 6 cycles | bench `latency`, closure-3, 59c87fc |
| outline | 3:2, 3,995,000 to 4,000,000 um2 | 2449.44 x 1632.96 um (3,999,837 um2), 51.88% starting utilization | closure-3, 59c87fc |
| clock insertion and skew, slow corner | reported | clk_core 2.388 ns mean, 0.469 ns skew; clk_mw 1.357 ns, 0.464 ns (stock tree; the trunk tried in closure-3 was not kept) | closure-3, 59c87fc |
| SRAM clock lead, slow corner | 0.5 to 0.8 ns | clk_core 0.565 to 0.713 ns, clk_mw 0.598 to 0.715 ns | closure-3, 59c87fc |
| cells | about 31,000 (estimate) | 25,369 after synthesis at `HEAD_DEPTH` 12 | closure-3, 59c87fc |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5, nothing on TopMetal2 | closure-3, 59c87fc |
| power, sustained workload, typical corner | reported | 46.4 mW | closure-3, 59c87fc |
| coverage | 90% of lines and branches | 100% of lines, 99.4% of branches | sign-off `coverage`, fcfe0df |
| mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, 20 of 20; survivor 26 (bit 24 of a counter) is killed by `make counter-wrap`, which is outside the bench | sign-off `mutants`, closure-3, 59c87fc |

## Targets and results, revision B

Revision B is an ECO on revision A's closure-3 database (run revb-keep, ECO
of commit 2249d25, sign-off with `--record` recorded at f883f0f): the egress pins
on the north edge, microwave budgets of 5.5 ns and egress budgets of 4.2 ns,
the clock tree frozen. Figures from run revb-keep unless marked.

| target | specification | measured | run, commit |
|---|---|---|---|
| disturbance (added, resized and moved cells over the start's) | at most 4% | 0.43% (3 added, 16 resized, 142 moved, 0 removed) | revb-keep, 2249d25 |
| frozen clock tree, logic, ports, outline, pins, pin order | unchanged except the egress pins | pass, 69 allowed pin changes | revb-keep, 2249d25 |
| moved egress registers on their clock leaves and scan positions | all | 68 of 68; scan shift passes through every chain (`make revb-checks`) | revb-keep, 2249d25 |
| equivalence with the frozen RTL and its netlist | pass | pass | revb-keep, 2249d25 |
| setup, slow corner with OCV, both modes | WNS >= 0 | +0.104 ns, TNS 0 (revision A's path inside the block, unchanged) | revb-keep, 2249d25 |
| egress and microwave port paths at the 4.2 and 5.5 ns budgets | slack >= 0 | egress +0.213 ns (`m_axis_tready`, -0.417 ns in run revb-closure3), outputs +2.316 ns or more; microwave +2.746 ns or more, each port at revision A's figure but `mw0_data[4]` (2 ps less) (`make port-slack`) | revb-keep, 2249d25 |
| hold, every corner and mode | >= 0 | +0.041 ns at the fast corner, revision A's figure; the ECO's hold repair left every unchanged net alone | revb-keep, 2249d25 |
| slew, load and fanout | as revision A | no miss at any corner | revb-keep, 2249d25 |
| clock-pin slew, port registers against the mean arrival | as revision A | 73.0 ps at typical; clk_core 0.265 ns, clk_mw 0.168 ns | revb-keep, 2249d25 |
| DRC, main and extra rules | no item | no item in any deck; the check took 1,179 s | revb-keep, 2249d25 |
| LVS, antenna, routing, static IR drop | as revision A | pass; IR drop 0.155% (1.86 mV) | revb-keep, 2249d25 |
| power, sustained workload, typical corner | reported | 46.75 mW | revb-keep, 2249d25 |
| sustained throughput, E-band latency | >= 99.9%, <= 8 cycles | 100%, 6 cycles | bench `workload` and `latency`, revb-keep, 2249d25 |

The hand-off views of both revisions were rebuilt from revision A's closure
database of run revb-keep-1 (flow of closure-3, same figures) and from
revb-keep's database (`make views`, one openroad session a corner for the
timing models; `scripts/check_views.py` passed on each and `make
views-cases` rejected every broken view), and *Integration notes* give
their figures. `make revb-cases` on revb-keep's database rejected every
broken case.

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
flow to GDS (variant `base`), its closure round, which repairs on sign-off's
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
revision A. From a clean checkout of f883f0f with an empty build folder, `make signoff`
took 110 minutes on 15 cores at 8 threads a run and gave `SIGNOFF PASS` for
both revisions with the working builds' figures (runs/release-1.0.rst).

Other targets: `make views` (the hand-off views of both revisions into
build/views, checked against each revision's pin order by
`scripts/check_views.py`; `make views-cases` shows the check fail on broken
views), `make revb` (revision B), `make revb-cases` (each revision B check fails on
its broken copy of the result), `make port-slack` (the slack of every egress
and microwave port path before and after the ECO, with the worst path inside
the block; `make port-slack-case`), `make drc-decks` (each DRC deck's time
and markers from a sign-off run's folder; `make drc-decks-case`), `make model` (the Murphi models
of the release rule, outside CI, about five minutes), `make model-faults`,
`make coverage`, `make picture`, `make counter-wrap` (the bench's drops run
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

- Mutant survivors in sign-off's list: 15, the SRAM write clock inverted (no
  port-visible effect found: the design never reads a slot at the edge after
  it writes it), and 26, bit 24 of a statistics counter, which `make
  counter-wrap` kills outside the bench's twelve runs.
- Revision B changes one microwave port path by 2 ps (`mw0_data[4]`,
  +2.748 to +2.746 ns) though the ECO added no cell on it; the router
  reroutes nets beside those it routes again, and that net was not traced
  (runs/revb.rst).
- The clock tree is the stock builder's. A trunk to the spine lowered the mean
  insertion delay but doubled the skew and was not kept (runs/closure-3.rst).
- The flow's own estimates read long nets across the SRAM bands short of
  sign-off's extraction, which is why the closure round and the revision B
  ECO read sign-off's SPEF; the 0.4 to 0.6 ns gap on revision A's egress
  registers was not traced further.
