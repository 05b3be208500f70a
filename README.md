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

**Status.** Release 1.2 adds a 133.3 MHz grade of `clk_core` (7.5 ns) on
the same layout as the 120 MHz grade. **The 133.3 MHz grade is not signed
off**: one endpoint misses setup by 0.079 ns (`u_egress.captured_stream[0]`
to `u_egress.m_axis_tdata[60]`), and it stands in `signoff/pending` (see open
items). The 120 MHz grade of revision A and revision B are signed off on the
new layout. Figures below are from run work-cd33b3f (`make signoff` in a
fresh clone, then `signoff run --record`), and the release run of commit
cb86923 repeated them to the last digit: `SIGNOFF PASS cliffrose_acm`,
`SIGNOFF OPEN cliffrose_acm_133` (the pending row) and, with `--release`,
PASS for revision A at 120 MHz and revision B and FAIL for the 133.3 MHz
grade on that one endpoint (runs/release-1.2.rst). The RTL is frozen at commit
cd33b3f (plan section RTL freeze).

## Releases

| release | commit | release run on | what changed |
|---|---|---|---|
| 1.0 | 8ded208 | f883f0f | both revisions signed off, hand-off views |
| 1.1 | 75bc142 | 81050ed | clock trees of our own, port registers at their pins, power 46.42 to 38.05 mW |
| 1.2 | 6f43906 | cb86923 | 133.3 MHz grade (one endpoint open at -0.079 ns), merger loop restructured inside its cycle, configuration, egress and filter paths at 7.5 ns |

Each release is rebuilt from its commit with `make signoff`.

## Targets and results, revision A at 120 MHz

Figures from run work-cd33b3f (the flow of cd33b3f from a clean build,
sign-off with `--record`). Release 1.1's figures are in brackets.

| target | specification | measured | run, commit |
|---|---|---|---|
| power, sustained workload, typical corner | at most 39.4 mW | 38.68 mW, of which the clock network 8.95 mW (38.05 and 9.09 mW) | work-cd33b3f |
| setup, slow corner with OCV, both modes | WNS >= 0 | +0.754 ns, TNS 0 (+0.229 ns) | work-cd33b3f |
| hold, every corner and mode | >= 0 | +0.041 ns (+0.050 ns) | work-cd33b3f |
| slew, load and fanout | Liberty's and the SDC's limits, fanout 8 | no miss at any corner | work-cd33b3f |
| clock-pin slew | <= 150 ps at the typical corner | 115.9 ps (124.9 ps) | work-cd33b3f |
| port registers against the mean clock arrival | 2% of the period or 300 ps (500 with macros) | passes, 0.285 ns worst (0.239 ns) | work-cd33b3f |
| port registers at their pins | within 150 um | every one; medians 47, 54, 28 and 83 um and farthest 114, 99, 136 and 143 um for E-band, microwave, egress and configuration | work-cd33b3f |
| DRC, LVS, antenna, routing | no item | pass, no DRC item in any deck | work-cd33b3f |
| static IR drop | 3% per rail | 0.182% (2.18 mV) | work-cd33b3f |
| final utilization | reported | 58.10% (52.36% at the start; 57.45% and 51.88%) | work-cd33b3f |
| merger loop in one cycle | slack >= 0 | met, inside the setup figure above | work-cd33b3f |
| sustained throughput at the capped load | >= 99.9% | 100% | bench `workload` |
| E-band latency without contention | <= 8 cycles | 6 cycles | bench `latency` |
| outline | 3:2, 3,995,000 to 4,000,000 um2 | 2449.44 x 1632.96 um (3,999,837 um2), unchanged | work-cd33b3f |
| clock insertion and skew, slow corner (project clock report) | aims: `clk_core` 1.6 ns and 0.30 ns, `clk_mw` 1.0 ns and 0.25 ns | `clk_core` 1.882 ns mean, 0.671 ns skew; `clk_mw` 1.424 ns, 0.263 ns (1.733, 0.597; 1.520, 0.272). Aims missed, see open items | work-cd33b3f |
| SRAM clock lead, slow corner | 0.6 to 0.7 ns | `clk_core` 0.600 to 0.733 ns, `clk_mw` 0.566 to 0.677 ns | work-cd33b3f |
| cells | about 31,000 (estimate) | 27,608 after synthesis at `HEAD_DEPTH` 12 (25,369); 40,380 placed with scan, tree and repair | work-cd33b3f |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5, nothing on TopMetal2 | work-cd33b3f |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | sign-off `coverage` |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 20 of 20; survivors listed in open items | sign-off `mutants` |

## Targets and results, revision A at 133.3 MHz

The same closing database, signed off by `signoff/cliffrose_acm_133.toml`
with `clk_core` at 7.5 ns in its design file and its functional mode. Figures
from run work-cd33b3f.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup, slow corner with OCV, both modes | WNS >= 0 | **-0.079 ns, 1 of 12,258 endpoints** (`u_egress.captured_stream[0]` to `u_egress.m_axis_tdata[60]`), pending; release 1.1's layout read -0.604 ns on 555 endpoints | work-cd33b3f |
| hold, every corner and mode | >= 0 | +0.041 ns | work-cd33b3f |
| every other check (slew, clocks, ports, DRC, LVS, IR drop, bench, gate-level simulation) | as at 120 MHz | pass; IR drop 0.182% | work-cd33b3f |
| power at 7.5 ns, sustained workload | reported, no goal | 42.46 mW, of which the clock network 9.85 mW | work-cd33b3f |
| sustained throughput, E-band latency | >= 99.9%, <= 8 cycles | 100%, 6 cycles (bench at 7.5 ns) | bench `workload`, `latency` |
| port paths at their budgets (worst of each interface) | slack >= 0 | see runs/speed-grade.rst (`make port-slack-grades`) | work-cd33b3f |

## Targets and results, revision B

Revision B is an ECO on revision A's closure database: the egress pins on
the north edge, microwave budgets of 5.5 ns and egress budgets of 4.2 ns,
the clock tree frozen, at 120 MHz. Figures from run work-cd33b3f (the ECO on
that run's revision A).

| target | specification | measured | run, commit |
|---|---|---|---|
| power, sustained workload, typical corner | at most 39.4 mW | 39.01 mW, of which the clock network 9.06 mW (38.35 mW) | work-cd33b3f |
| disturbance (added, resized and moved cells over the start's) | at most 4% | 0.354% (3 added, 2 resized, 138 moved, 0 removed; sign-off's count) | work-cd33b3f |
| frozen clock tree, logic, ports, outline, pins, pin order | unchanged except the egress pins | pass | work-cd33b3f |
| moved egress registers on their clock leaves and scan positions | all | 68 of 68 (`make revb-checks`) | work-cd33b3f |
| equivalence with the frozen RTL and its netlist | pass | pass (freeze cd33b3f) | work-cd33b3f |
| setup, slow corner with OCV, both modes | WNS >= 0 | +0.232 ns, TNS 0 | work-cd33b3f |
| hold, every corner and mode | >= 0 | +0.041 ns | work-cd33b3f |
| DRC, LVS, antenna, routing, static IR drop | as revision A | pass; IR drop 0.182% | work-cd33b3f |
| sustained throughput, E-band latency | >= 99.9%, <= 8 cycles | 100%, 6 cycles | bench |

The hand-off views of both revisions are built by `make views` (one openroad
session a corner for the timing models), with revision A's functional
constraints for each grade. *Integration notes* give their figures.

The planned size of about 31,000 cells was an estimate. With every unit of
the plan at full size, synthesis gives 27,608 cells at `HEAD_DEPTH` 12, the
largest value allowed. Nothing was added to reach the estimate.

## Using the repository

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
the IHP SG13G2 PDK, and rumur for `make model`. `FLOW_HOME` and `PDK_ROOT`
point at the flow and the PDK.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/cliffrose_acm.toml --only lock,design,bench,coverage,mutants`
and the bench of the 133.3 MHz grade (`signoff/cliffrose_acm_133.toml --only
lock,design,bench`), the project's four-state simulation in Icarus (`make xstate`, no control
output unknown after reset, with a case that skips the reset and must fail),
the flow through placement with its post-placement checks (unconstrained
endpoints, constraints that match nothing, macro legality, supply
connections, and every `set_max_delay` bound no longer than the grade's core
period, read for each grade, with `tests/cases/long_crossing_bound.sdc`
rejected), `signoff run --early` of each grade on the placed database, and the
floorplan check (outline, starting utilization, macro bands and orientation,
halos, pin sides, routing layers, and the scan chains: count, clock of each
chain, lengths, no chain ending on a synchronizer's first stage) with the
broken cases under `tests/cases` that each check must reject.

`make signoff` rebuilds both revisions from a clean checkout and signs off
revision A at both grades: revision A's
flow to GDS (variant `base`, with the port registers held at their pins in
placement by `flow/port_registers.tcl` and both clock trees built by
`flow/clock_tree.tcl`), its closure round, which repairs on sign-off's
extraction and routes incrementally (`make eco`, variant `closure`), and
`signoff run` of both grades on the closure variant, which run in the background while
make goes on with the project's own checks of the closure database (`make
project-checks`: scan shift through every chain, the four-state run, the
floorplan and scan check, starting and final utilization, insertion delay,
skew, SRAM lead and clock fanout of each clock, port-register distances,
eb0's DROPPED counter carried past 2^24) and with revision B: sign-off's
extraction of the closure database, the ECO (`eco/revb.tcl`), its GDS, its
checks (`make revb-checks`) and `signoff run
signoff/cliffrose_acm_revb.toml`. `make revb` alone does revision B after
revision A. `make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv from a working run. The flow closes at 7.5 ns (`constraints/flow.sdc` sets `CORE_PERIOD`); our own scripts that read `constraints/func.sdc` take `CORE_PERIOD` from make (7.5 unless given).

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
worst paths on a routed variant with sign-off's extraction), `make
worst-paths` (failing `clk_core` endpoints by unit and the 20 worst distinct
paths with depth and clock arrivals, at either grade), `make
revb-worst-paths` (revision B at 7.5 ns, as a figure), `make
port-slack-grades` (every port path at 8.333 and 7.5 ns), `make counter-wrap` (the bench's drops run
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

`signoff/pending` holds one row: the 133.3 MHz grade's setup. Weaknesses and
what was not done:

- **The 133.3 MHz grade misses setup on one endpoint by 0.079 ns** (run
  work-cd33b3f): `u_egress.captured_stream[0]` to `u_egress.m_axis_tdata[60]`,
  through a `nand2_1` and an `a22oi_1` that drive 121 and 79 fF from the
  capture registers at the SRAM pins across the spine into the egress. The
  platform holds every resize to the cell's footprint, so repair could only
  buffer. The closure round reads this path at +0.066 ns in its own session
  (three corners loaded, sign-off's SPEF), where sign-off and a one-corner
  session read -0.079 ns, so it never repairs it; a second round from the
  closure database read the same +0.066 ns. Three attempts at the grade were
  made: the flow alone at 7.5 ns (run work-d47656b, -0.292 ns on 155
  endpoints), branch balancing of the clock trees (dropped, run record
  clock-balance), and the RTL restructures of release 1.2 (run
  work-cd33b3f, one endpoint). After release 1.2, main carries a second
  closure round (`make eco`: round 1 into variant `closure1`, round 2 from
  sign-off's extraction of it with resizes free to change footprint and one
  pass). Run on the working database of run work-cd33b3f it resized the
  `a22oi_1`, and sign-off's timing of the result read +0.118 ns setup and
  +0.050 ns hold at 7.5 ns with every electrical and clock check passing. No
  full `make signoff` has run with it, so runs/signoff.csv and the pending
  row are still those of release 1.2; the next run must renew both.
- The clock aims are missed: `clk_core` has a mean insertion delay of
  1.882 ns and a skew of 0.671 ns against 1.6 and 0.30, and `clk_mw` 1.424
  and 0.263 ns against 1.0 and 0.25 (project clock report, slow corner, run
  work-cd33b3f). A balancing step met neither aim after legalization and read
  worse at global routing (runs/clock-balance.rst). The `clk_mw` SRAM lead
  reaches down to 0.566 ns against the aim of 0.6.
- The Gray decode of the microwave freed count into the mw0 buffer's write
  enable is a long `clk_mw` path (+0.001 ns at 10 ns in run work-d47656b,
  -1.56 ns where global routing could not buffer, +0.430 ns in release 1.1).
  It met in run work-cd33b3f, and its margin follows placement.
- The clock tree's sizing stop (FLW 984 when ten passes leave a buffer short)
  was not seen to fire on a broken input.
- In revision B the egress registers move up to 650 um from their revision A
  pins, and the credit registers that `m_axis_tready` feeds stay behind.
- Mutant survivors in sign-off's list: 15 (the SRAM write clock inverted, no
  port-visible effect), 27 (bit 24 of a statistics counter, killed by `make
  counter-wrap` outside the bench) and 30 (`skip_pairs` of a late pop with
  `front_len + 1` bit 0 stuck at 1; the locked bench has no late pop of an
  odd length). No late pop with a queued successor occurs in the bench, so
  that case of the merger's stored order bits is covered only by their
  assertions in the other cases and by construction.
- The flow's own estimates read long nets across the SRAM bands short of
  sign-off's extraction, which is why the closure round reads sign-off's
  SPEF; the gap was not traced further.
