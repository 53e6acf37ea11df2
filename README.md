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

**Status: release 1.1 is commit `2a97da0` and release 1.0.1 is commit
`3a6a4e9`. Neither is signed off by the specification's definition, although
the sign-off command gives SIGNOFF PASS on every configuration of both.** The
specification counts the design as signed off when one run gives SIGNOFF PASS
at every level and the project's own checks, which judge each target that
the command does not measure, pass as well. Three of those targets are missed
in both releases and stay open in `signoff/pending`: the die area
(`die_area`, 8.60 mm2 against the 7.0 mm2 allocation), the long-net RC
correlation (`rc_correlation_nets`, 55.6% and 56.7% against 90%) and the
partition's aspect (`floorplan_wedge_aspect`, 1.405:1 against about 1.3:1).

| release | commit | content | record |
|---|---|---|---|
| 1.0.1 | `3a6a4e9` | the partition and the top as frozen, with the port-register change | `runs/release_1_0_1.rst` |
| 1.1 | `2a97da0` | release 1.0.1's partition unchanged, and an ECO of its routed top: the track word's chi-square field at min(chi2 >> 4, 255) in place of min(chi2 >> 8, 255) (specification, section Release 1.1) | `runs/release_1_1.rst` |

Release 1.1: `make signoff` from a fresh clone of `2a97da0`, with an empty
build folder at eight threads, rebuilt release 1.0.1 at both levels, ran the
ECO on its routed top (`make LEVEL=spitfire eco`, with every release cell
held), ran the sign-off command on the partition, the top and the ECO's
configuration (`signoff/spitfire_eco.toml`, which includes the top's locked
limits unchanged and adds a `[frozen]` table and the ECO's own targets), ran
the project's own checks of both releases, and ended with

    SIGNOFF PASS wedge: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS spitfire: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS spitfire_eco: 32 passed; not applicable: rebuilt, faults
    make signoff: SIGNOFF PASS at every level; not signed off: open die_area, rc_correlation_nets, floorplan_wedge_aspect

`signoff run --release` then gave SIGNOFF PASS on the ECO's configuration
(32 passed) and on the partition (30 passed) on that build, and `make
handoff` collected the views of both releases' tops and of the partition
(77 files, `build/handoff/spitfire_eco/` for release 1.1's top). The
partition's files and release 1.0.1's top are byte for byte those of release
1.0.1's own release build (`runs/release_1_1.rst`,
section The same layouts). Apart from the three open targets, every own check
passed; of the ECO's own checks, the stage-margin, flow and placement-stage
checks do not apply, since the ECO has no such stages, and neither does the
long-net correlation, since it has no global route of its own. The ECO itself
is described in `runs/eco_1_1.rst`, the report excerpts of release 1.1 are in
`runs/signoff_excerpts_1_1.rst` (those of release 1.0.1 in
`runs/signoff_excerpts.rst`), and the figures below come from the release
1.1 run. The RTL was frozen at commit `5f27339`; the port-register change and
the ECO's patches in `eco/` since then are named in their commits.

## Targets and results

Figures come from the release 1.1 run (`make signoff` from a fresh clone of
`2a97da0`) unless a row names another. The top is release 1.1's, the ECO's
database; the partition is the same in both releases. Slack is the sign-off
command's, with extracted parasitics, 5% derates and the specification's
uncertainty, setup at slow_1p08V_125C and hold at fast_1p32V_m40C. The top's
own figures rest on the partition's timing views; the flat column times the
whole die from every level's netlist and SPEF (`make LEVEL=spitfire
eco-flat-timing`, in the same run). The last column names the check that
judges each target: the sign-off command, or one of the project's own (the
plan's section Targets and their checks lists them).

| target | requirement | partition | top, release 1.1 | flat die, release 1.1 | judged by | state |
|---|---|---|---|---|---|---|
| core clock, setup | 128 MHz at slow, 1.08 V, 125 C | +0.524 ns | +0.229 ns | +0.052 ns | sign-off | met |
| hold | met at the fast corner | +0.058 ns | +0.083 ns | +0.055 ns | sign-off | met |
| shift, setup / hold | 25 MHz | +11.243 / +0.058 ns | +2.839 / +0.083 ns | +2.823 / +0.055 ns | sign-off | met |
| link ports | 5.0 ns in, 5.6 ns out at 80 MHz | | inside the setup figure | | sign-off | met |
| port registers | within 100 um of their pins | | 0 of 257 beyond, farthest 83.6 um | | floorplan check | met |
| static IR drop | 1.5% per level, 3% in all per rail | 0.05% | 0.24% | VDD 0.28%, VSS 0.21% | sign-off per level, targets check in all | met |
| power | | 30.6 mW (full fit rate) | 139.0 mW (workload run) | | sign-off | recorded |
| utilization | 62% by the plan's definition | 62.7% | 61.9% | | floorplan check | met |
| aspect | partition about 1.3:1, top about 1.6:1, within 5% | 1.405:1 | 1.591:1 | | floorplan check | partition open |
| plain channels | at most 25 um | | 10.00 um | | floorplan check | met |
| die area | inside 7.0 mm2 | 1614 x 1149 um | 3699 x 2325 um, 8.60 mm2 | | targets check | open |
| cells | partition about 28,000 | 34,996 | 16,161 own | | sign-off (at most 1.5 times) | over the estimate |
| fit rate | at most 3,000 cycles per 1,000 fits | 3,000 | 764 for the chip | | sign-off | met |
| strip rate | at most 1,000 cycles per 1,000 strips | 1,000 | | | sign-off | met |
| latency | at most 48 core cycles, seed to track FIFO | share at most 34, bench 24 | 46 pin to pin, bound 67 | | targets check | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 | | sign-off | met |
| coverage | 90% of lines and branches | 99.9% / 98.0% | 99.8% / 98.3% | | sign-off | met |
| global-route overflow | none before detailed routing | 0 | 0 (release 1.0.1's route; the ECO routes incrementally) | | the flow (global routing stops on overflow) | met |
| RC correlation | 90% of long nets within 10% | 55.6% | 56.7% (release 1.0.1's top; not applicable to the ECO) | | targets check | open |
| RC correlation | 200 worst endpoints within 0.25 ns | 0.076 ns, 200 of 200 | 0.155 ns, 200 of 200 (release 1.0.1's top) | | targets check | met |
| stage margins | no endpoint positive with margin at global routing fails | 0 of 13,684 | 0 of 10,507 (release 1.0.1's top) | | stage-margin check | met |

### Release 1.1 ECO

Figures of both tops from the same release 1.1 run. Sign-off figures of the
ECO are those of `signoff run signoff/spitfire_eco.toml`, which includes the
top's locked limits unchanged.

| target | requirement | release 1.0.1 top | release 1.1 top | judged by | state |
|---|---|---|---|---|---|
| core clock, setup | 128 MHz at slow, 1.08 V, 125 C | +0.476 ns | +0.229 ns | sign-off | met |
| hold | met at the fast corner | +0.081 ns | +0.083 ns | sign-off | met |
| shift, setup / hold | 25 MHz | +2.872 / +0.081 ns | +2.839 / +0.083 ns | sign-off | met |
| flat die, setup / hold | as above | +0.048 / +0.055 ns | +0.052 / +0.055 ns | flat timing | met |
| DRC, LVS, IR drop, equivalence | clean, 1.5% per level | passed | passed | sign-off | met |
| ports, pins, pin order, outline, clock tree | unchanged from release 1.0.1 | | 0 changes | sign-off, `[frozen]` | met |
| placement of the release's cells | unchanged but the removed logic | | 0 moved, 0 resized, 174 removed as listed | sign-off, `[frozen]` | met |
| cells added | at most 240 (plan, Release 1.1) | | 219 | sign-off goal | met |
| cells removed | at most 200 | | 174 | sign-off goal | met |
| nets rerouted | at most 950 | | 867 (486 changed, 174 removed, 207 moved by the router) | sign-off goal | met |
| port registers | within 100 um of their pins | 0 of 257 beyond | 0 of 257 beyond, farthest 83.6 um | floorplan check | met |
| scan shift | every chain through the routed netlists | passed | passed | scan bench | met |
| partitions | release 1.0.1's layouts and views | | linked, final GDS `81dc20f5...` | the ECO's build | met |

![Spine around the changed units: added cells red, removed blue, changed wires green, wires that the router moved orange](doc/images/eco_spine.png)

The correlation figures come from the flow's reports of the same build
(`build/<level>/reports/correlation.txt`). The best long-net figure reached
was 82.0% in the partition, with a spacing rule for long nets and lower
global-route adjustments, but that rule overflowed the partition's global
route by 176 tracks, so it is not in the released flow (`runs/rc_correlation.rst`).
Clock insertion delay at the slow corner, in flat timing of release 1.1's
die: the partitions' registers at 2.24 to 2.45 ns (skew 0.187 ns), their SRAM
clock pins about 0.47 ns earlier by the planned tap, and the top's registers
at 2.58 to 2.65 ns (skew 0.077 ns). The layout pictures are of the main
build, whose routed DEF of every level and of the ECO the release build gives
again byte for byte.

![Routed partition](doc/images/wedge_final.png)

## Closed and open

Closed:

- Specification with floorplan, power grid, clocking, stage margins and RTL
  freeze, interface notes, integration notes with the hand-off views, and the
  design review table (`doc/`).
- RTL of both levels at full size, with `FIT_LANES` = 2, frozen apart from the
  port-register change.
- Reference model, partition bench and top bench, with the same stimulus in
  every simulator, coverage and mutants in CI.
- Constraints by mode at both levels, the generated technology set-up,
  floorplan, grid, scan, placement, clock tree, routing, GDS with fill, and
  abstract views with every port's arcs.
- Release 1.0.1: `make signoff` from a fresh clone of `3a6a4e9` with SIGNOFF
  PASS at both levels, DRC with fill and density, LVS, power, IR drop,
  crossings, gate-level simulation and equivalence, every own check passing
  but the three open targets, and `signoff run --release` at both levels
  (`runs/release_1_0_1.rst`).
- `make signoff` judges every target of the specification that the sign-off
  command does not, through the floorplan check, the targets check
  (`scripts/check_targets.py`), the stage-margin check, flat timing and the
  scan bench, and its last line gives the status by the specification's
  definition with each open item.
- The scan bench loads, captures and unloads every chain through the routed
  netlists of both levels with `scan_en` driven by the tester's protocol, and
  an assertion guards the top's `scan_en` multicycle (`runs/bench_work.rst`).
- The top's grid has no Metal5 layer, and the plan says how the top's cells
  are fed, with the current per stack (`runs/top_grid.rst`).
- Every GDS is written without timestamps, and two builds of one level give
  the same file (`runs/release_1_0_1.rst`).
- The top's port registers within 100 um of their pins, the top's global
  route without overflow (`runs/top_global_route.rst`), and the endpoint
  correlation and the stage-margin rule at both levels.
- The partition's DRC with the kit's extra rules: 862 rules, no marker
  (`runs/drc_extra_rules.rst`, on the layout of commit `d36b9e5`).
- `make handoff`, which collects each level's views, set-up and reports
  (built from the release builds of `3a6a4e9` and `2a97da0`).
- Release 1.1 (`runs/release_1_1.rst`): the chi-square field at
  min(chi2 >> 4, 255) in the specification and interface notes, the RTL,
  model and bench changes as patches in `eco/`, the patched benches with a
  directed run on the field and two planted faults that they catch, the ECO
  script on release 1.0.1's routed top (`make LEVEL=spitfire eco`,
  repeatable at eight threads), its own sign-off configuration with a
  `[frozen]` table and targets, `make signoff` from a fresh clone of
  `2a97da0` with SIGNOFF PASS on all three configurations and every
  applicable own check passing on the ECO's database, `signoff run
  --release` on the ECO's configuration and on the partition, and the ECO's
  hand-off views (`build/handoff/spitfire_eco/`). CI runs the ECO through
  extraction on its own build.

Open, each in `signoff/pending` with its figure:

- Die area is 8.60 mm2 against the 7.0 mm2 allocation. The partition
  synthesizes to about 35,000 cells against the 28,000 planned, and its scan
  flops alone take 81% of what 7.0 mm2 leaves a partition. Three area
  attempts recovered 2% (`runs/area_breakdown.rst`). The locked goal on
  `die_area_um2` (at most 8,771,490 um2) is met.
- RC correlation of long nets is 55.6% in the partition and 56.7% at the top
  against 90%. A spacing rule for long nets reached 82.0% in the partition
  but overflowed its global route by 176 tracks, and was left out
  (`runs/rc_correlation.rst`).
- The partition's aspect is 1.405:1 against about 1.3:1. With the spine's
  width fixed the two aspects trade against each other, and the plan derives
  a tolerance of 5% that a partition of 1.337:1 to 1.365:1 would meet at both
  levels; the top is 1.591:1 against about 1.6:1. The floorplan was not
  changed for this.

The same three targets are open for release 1.1: the ECO changes neither
the die, nor the partition, nor the top's global route.

Known weaknesses, not yet addressed:

- The ECO finds changed registers and reusable nets by simulation on biased
  random patterns, which can miss a rare difference; the equivalence checks
  then fail, as they did once in the trial (`runs/eco_1_1.rst`). A release
  net that gains a pin is rerouted whole, so 267 release nets were rerouted
  for the change, with 30.0 mm of wire, where a branch would have done.
- At chip level the planted fault that restores the old scale is caught by
  the limits run's scoreboard before the run reaches its chi-square section;
  the unit bench catches it at the directed values. Chi-square values of the
  form 4^a(8b+7), such as 15, 2,047, 4,079 and 4,080, cannot come out of a
  fit, so only the unit bench drives them.

- Two partition mutants survive: the road reader's reading flag without reset
  (a synchronous reset always holds a clock edge, so no port shows it) and the
  road-buffer grant order (it changes only timing that the specification does
  not bound). One top mutant survives: the aborted bit of wedges 0 to 2,
  which no pin stimulus makes differ.
- The scan bench runs without delays and from one bench clock, so both clocks
  are in phase and every capture pulses both. It reads "both clocks stopped"
  as both clocks low with no edge in the last core cycle. Flops whose clock
  gate stays off after random loads are never clocked in a capture (1,882 in
  the partition, 7,176 at the top, in 32 captures), and the X bits of the
  first captures were not traced to their flops.
- The top bench checks the port window after a core reset at three link
  edges, where the specification allows four for a slowly resolving
  synchronizer stage, which simulation does not show. The track port's rate is
  checked while a full FIFO drains, not while it refills.
- CI does not run the stage-margin check, the view check or the targets
  check, which need the whole sign-off runs; `make signoff` runs them. CI runs
  the benches in RTL simulation only (`runs/bench_work.rst`).
- The targets check counts clock gates under each unit's instance name and
  does not prove what each gate drives, and it takes any don't-use reason of
  three words or more. No own check holds the technology set-up to tightening
  only.
- The scan stitch leaves the buffer that the RTL's tie drove onto each scan
  output port; its net is renamed, and repair removes or reuses the buffer.
- No own check runs a stricter antenna deck. The sign-off command's antenna
  check and the kit's deck can pass a net across a partition's edge whose
  diode only a higher metal joins. A stricter deck ran once, as a probe, on
  release 1.1's GDS and wrote no marker (`runs/release_1_1.rst`, section
  Antenna probe).
- The project runs no check of its own on the current density of the grid;
  the per-stack currents in the plan are read from the IR run.
- `make stage-margins` reruns a timing-only sign-off into a level's sign-off
  folder when that folder's report is of another final DEF, which replaces
  the whole run's report. `make signoff` runs the targets check first, so it
  reads the whole runs.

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
| `make LEVEL=<level> scan-shift` | flush, then load, capture and unload of every scan chain in the routed netlist under the tester's `scan_en` protocol |
| `make flat-timing` | flat timing of the whole die, with clock insertion and skew |
| `make xprop` | four-state reset check |
| `make signoff` | every level from a clean build to GDS and then the ECO, the sign-off command at both levels and on the ECO, and the project's own checks, ending with the status by the specification's definition |
| `make handoff` | each level's GDS, LEF, Liberty, netlists, SPEF and SDC with the set-up, margins and reports in `build/handoff/`, the ECO's top in `build/handoff/spitfire_eco/` |
| `make check-targets` | the specification's targets that the sign-off command does not judge (reads the sign-off runs of the build) |
| `make stage-margins` | the stage-margin rule at both levels (reads a sign-off timing run) |
| `make LEVEL=<level> view-arcs` | every port of the level's LEF against the arcs of its timing views |
| `make LEVEL=spitfire eco` | the release 1.1 ECO on the top's routed database, to GDS with fill and views, in `build/eco/spitfire/` |
| `make LEVEL=spitfire eco-changes` | the ECO's size and its `[frozen]` table, which must equal `signoff/spitfire_eco.frozen.toml` |
| `make eco-bench`, `make eco-bench-faults` | the patched unit and chip benches in the simulator, and the planted faults that they must catch |
| `make LEVEL=spitfire eco-equiv` | proof that the ECO's routed netlist equals the patched RTL |
| `signoff run signoff/spitfire_eco.toml` | the sign-off of the ECO, with its `[frozen]` table and own targets |
| `bash .ci/run` | everything that CI runs |
| `signoff run signoff/<level>.toml` | the sign-off of a level |
