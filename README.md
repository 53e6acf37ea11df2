# Spitfire-SVT

Spitfire-SVT is a silicon-vertex track processor for a hadron-collider trigger.
It clusters strip hits of four azimuthal wedges into per-layer hit memories,
reads roads around drift-chamber seeds, enumerates hit combinations and fits
each one with precomputed linear constants, then returns the best track of
every road, corrected for the beam position, on a 64-bit track stream. Each
wedge is a hardened partition (`wedge`, instances `u_wedge0` to `u_wedge3`)
with five hit SRAMs and one constant SRAM. The top (`spitfire`) holds the link
crossings at 80 MHz, the configuration decoder, stream routing, beam correction
and the track FIFO. The core runs at 128 MHz on IHP SG13G2.

![Routed top: four partitions around the spine](doc/images/spitfire_final.png)

**Status: release 1.0, commit `2074a68`, is signed off by the sign-off
command at both levels; two targets of the specification that the command
does not judge are missed and stay open.** `make signoff` from a clean
checkout of `2074a68`, with an empty build folder at eight threads, gave
SIGNOFF PASS at the partition (30 checks) and the top (31 checks), and every
own check of the project passed (floorplan and scan at placement and after
routing, flow check, four-state reset check, scan shift through all 24
chains, flat timing, equivalence of both routed netlists, stage margins, and
the port arcs of the timing views). `signoff run --release` then gave
SIGNOFF PASS at both levels on that build. The top's global route has no overflow.
The die area (8.60 mm2 against the 7.0 mm2 allocation) and the long-net RC
correlation (55.6% and 58.8% against 90%) are listed in `signoff/pending`
(below). The RTL was frozen at commit `5f27339`; the port-register change
since then is named in its commits. The release record is
`runs/release_1_0.rst`, the report excerpts are in `runs/signoff_excerpts.rst`,
and the closure work is in `runs/closure_pass.rst`.

## Targets and results

Figures come from the release run (`make signoff` from a clean checkout of
`2074a68`) unless a row names another. Slack is the sign-off command's, with extracted
parasitics, 5% derates and the specification's uncertainty, setup at
slow_1p08V_125C and hold at fast_1p32V_m40C. The top's own figures rest on the
partition's timing views; the flat column times the whole die from every
level's netlist and SPEF (`make flat-timing`, in the same run).

| target | requirement | partition | top | flat die | state |
|---|---|---|---|---|---|
| core clock, setup | 128 MHz at slow, 1.08 V, 125 C | +0.524 ns | +0.425 ns | +0.187 ns | met |
| hold | met at the fast corner | +0.058 ns | +0.080 ns | +0.055 ns | met |
| shift, setup / hold | 25 MHz | met | met | +2.931 / +0.055 ns | met |
| link ports | 5.0 ns in, 5.6 ns out at 80 MHz | | inside the setup figure | | met |
| port registers | within 100 um of their pins | | 0 of 257 beyond, farthest 84.0 um | | met |
| static IR drop | 1.5% per level, 3% in all | 0.05% | 0.30% | | met |
| power | | 30.6 mW (full fit rate) | 139.0 mW (workload run) | | recorded |
| utilization | 62% by the plan's definition | 62.7% | 61.9% | | met |
| aspect | partition about 1.3:1, top about 1.6:1 | 1.40:1 | 1.59:1 | | as the plan derives |
| plain channels | at most 25 um | | 10.00 um | | met |
| die area | inside 7.0 mm2 | 1614 x 1149 um | 3699 x 2325 um, 8.60 mm2 | | open |
| cells | partition about 28,000 | 34,996 | 16,159 own | | over the estimate |
| fit rate | at most 3,000 cycles per 1,000 fits | 3,000 | 764 for the chip | | met |
| strip rate | at most 1,000 cycles per 1,000 strips | 1,000 | | | met |
| latency | at most 48 core cycles, seed to track FIFO | share at most 34, bench 24 | 46 pin to pin, bound 67 | | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 | | met |
| coverage | 90% of lines and branches | 99.9% / 98.0% | 99.8% / 98.3% | | met |
| global-route overflow | none before detailed routing | 0 | 0 | | met |
| RC correlation | 90% of long nets within 10% | 55.6% | 58.8% | | open |
| RC correlation | 200 worst endpoints within 0.25 ns | 0.076 ns | 0.096 ns | | met |
| stage margins | no endpoint positive with margin at global routing fails | 0 of 13,684 | 0 of 10,497 | | met |

The correlation figures come from the flow's reports of the same build
(`build/<level>/reports/correlation.txt`; the top's endpoint figure compares
the 184 of its 200 worst endpoints at global routing that extraction also
reports), and the global-route overflow from the route log, which reports no
overflowing cell edge at either global route. Clock insertion delay at the
slow corner, in flat timing: the partitions' registers at 2.10 to 2.30 ns
(skew 0.187 ns), their SRAM clock pins about 0.47 ns earlier by the planned
tap, and the top's registers at 2.37 to 2.50 ns (skew 0.135 ns). The layout
pictures are of the main build of `580a017`, whose routed DEF the release
build gives again byte for byte.

![Routed partition](doc/images/wedge_final.png)

## Closed and open

Closed:

- Specification with floorplan, clocking, stage margins and RTL freeze,
  interface notes, integration notes with the hand-off views, and the design
  review table (`doc/`).
- RTL of both levels at full size, with `FIT_LANES` = 2, frozen apart from the
  port-register change.
- Reference model, partition bench and top bench, with the same stimulus in
  every simulator, coverage and mutants in CI.
- Constraints by mode at both levels, the generated technology set-up,
  floorplan, grid, scan, placement, clock tree, routing, GDS with fill, and
  abstract views with every port's arcs.
- Release 1.0: `make signoff` from a clean checkout of `2074a68` with SIGNOFF
  PASS at both levels and every own check passing, with DRC with fill and
  density, LVS, power, IR drop, crossings, gate-level simulation and
  equivalence, and `signoff run --release` at both levels
  (`runs/release_1_0.rst`).
- The top's port registers within 100 um of their pins, the top's global
  route without overflow (`runs/top_global_route.rst`), and the endpoint
  correlation and the stage-margin rule at both levels.
- The partition's DRC with the kit's extra rules: 862 rules, no marker
  (`runs/drc_extra_rules.rst`, on the layout of commit `d36b9e5`).
- `make handoff`, which collects each level's views, set-up and reports
  (built from the release build of `2074a68`).

Open, each in `signoff/pending` with its figure:

- Die area is 8.60 mm2 against the 7.0 mm2 allocation. The partition
  synthesizes to about 35,000 cells against the 28,000 planned, and its scan
  flops alone take 81% of what 7.0 mm2 leaves a partition. Three area
  attempts recovered 2% (`runs/area_breakdown.rst`). The locked goal on
  `die_area_um2` (at most 8,771,490 um2) is met.
- RC correlation of long nets is 55.6% in the partition and 58.8% at the top
  against 90%. A spacing rule for long nets reached 82% in the partition but
  overflowed its global route by 176 tracks, and was left out
  (`runs/rc_correlation.rst`).

Known weaknesses, not yet addressed:

- Two partition mutants survive: the road reader's reading flag without reset
  (a synchronous reset always holds a clock edge, so no port shows it) and the
  road-buffer grant order (it changes only timing that the specification does
  not bound). One top mutant survives: the aborted bit of wedges 0 to 2,
  which no pin stimulus makes differ.
- The top's flow constraints give `scan_en` into the partitions a multicycle
  of five core cycles. It rests on the tester's protocol that the
  specification states, which no bench exercises.
- The scan shift simulation runs without delays and both clocks in phase; it
  checks chain order and length, not shift timing, which shift-mode timing
  covers.
- The top bench checks the port window after a core reset at three link
  edges, where the specification allows four for a slowly resolving
  synchronizer stage, which simulation does not show. The track port's rate is
  checked while a full FIFO drains, not while it refills.
- CI does not run the stage-margin check or the view check, which need the
  whole sign-off runs; `make signoff` runs both. CI runs the benches in RTL
  simulation only: the top bench's ready checks, added after the sign-off run
  of `23bd1a7`, failed gate-level simulation from arbitrary starts until the
  next whole run found it (`runs/bench_work.rst`).
- The scan stitch leaves the buffer that the RTL's tie drove onto each scan
  output port; its net is renamed, and repair removes or reuses the buffer.
- The top's grid has one TopMetal1 strap of each net every 80 um, and its
  Metal5 straps find no via to TopMetal1 and are dropped as floating; the
  drop is 0.30% of the supply against 1.5%. The project runs no check of its
  own on the current density of the grid's vias.

## Building

The flow needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts'
platform views under `$FLOW_HOME`, KLayout, Verilator and the team's tools
(`tools/README.rst` lists them, their versions and which step each runs). The
sign-off command `signoff` is required: it is the project's sign-off.

| command | result |
|---|---|
| `make LEVEL=wedge all` | partition GDS with fill, netlist, SPEF and abstract views in `build/wedge/` |
| `make LEVEL=spitfire fill` | top GDS with fill, netlist and SPEF in `build/spitfire/` |
| `make LEVEL=<level> finish` | the level through routing and the merged GDS before fill |
| `make LEVEL=<level> equiv` | proof that the routed netlist equals the RTL |
| `make LEVEL=<level> check-floorplan STAGE=place` | floorplan and scan check |
| `make LEVEL=<level> scan-shift` | flush of every scan chain in the routed netlist |
| `make flat-timing` | flat timing of the whole die, with clock insertion and skew |
| `make xprop` | four-state reset check |
| `make signoff` | every level from a clean build to GDS, the sign-off command at both levels and the project's own checks |
| `make handoff` | each level's GDS, LEF, Liberty, netlists, SPEF and SDC with the set-up, margins and reports in `build/handoff/` |
| `make stage-margins` | the stage-margin rule at both levels (reads a sign-off timing run) |
| `make LEVEL=<level> view-arcs` | every port of the level's LEF against the arcs of its timing views |
| `bash .ci/run` | everything that CI runs |
| `signoff run signoff/<level>.toml` | the sign-off of a level |
