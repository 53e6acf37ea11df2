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

**Status: both levels give SIGNOFF PASS, but the design is not signed off.**
`make signoff` at commit `2958f4e` gave SIGNOFF PASS at the partition (30
checks) and the top (31), and every own check passed except the floorplan check
at the top, whose port registers stand beyond 100 um (listed). It ran on this
machine's build folder, whose stages matched the committed files, and not yet
from a clean checkout. Five open items remain (below). The RTL is frozen
at commit `5f27339` (Spitfire-SVT specification, section RTL freeze). Run
records are in `runs/`, and the sign-off excerpts in
`runs/signoff_excerpts.rst`.

## Targets and results

Figures come from the whole sign-off runs of the first full pass, round 2
(`runs/first_full_pass.rst`), on the layouts that the committed flow builds
from a clean build folder at 8 threads; the sign-off configuration is that of
commit `f9b541d`. Slack is the sign-off command's, with extracted parasitics, 5%
derates and the specification's uncertainty, setup at slow_1p08V_125C and hold
at fast_1p32V_m40C. The top's own figures rest on the partition's timing views;
the flat column times the whole die from every level's netlist and SPEF
(`make flat-timing`).

| target | requirement | partition | top | flat die | state |
|---|---|---|---|---|---|
| core clock, setup | 128 MHz at slow, 1.08 V, 125 C | +0.471 ns | +0.490 ns | +0.247 ns | met |
| hold | met at the fast corner | +0.058 ns | +0.082 ns | +0.057 ns | met |
| shift, setup / hold | 25 MHz | met | met | +2.402 / +0.046 ns | met |
| link ports | 5.0 ns in, 5.6 ns out at 80 MHz | | inside the setup figure | | met |
| static IR drop | 1.5% per level, 3% in all | 0.05% | 0.04% | | met |
| power | | 31.5 mW (full fit rate) | 142.8 mW (workload run) | | recorded |
| utilization | 62% by the plan's definition | 62.7% | 61.2% | | met |
| aspect | partition about 1.3:1, top about 1.6:1 | 1.40:1 | 1.57:1 | | as the plan derives |
| plain channels | at most 25 um | | 25.00 um | | met |
| die area | inside 7.0 mm2 | 1618 x 1157 um | 3713 x 2363 um, 8.77 mm2 | | open |
| cells | partition about 28,000 | 35,319 | 16,134 own | | over the estimate |
| fit rate | at most 3,000 cycles per 1,000 fits | 3,000 | 764 for the chip | | met |
| strip rate | at most 1,000 cycles per 1,000 strips | 1,000 | | | met |
| latency | at most 48 core cycles, seed to track FIFO | share at most 34, bench 24 | 46 pin to pin, bound 67 | | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 | | met |
| coverage | 90% of lines and branches | 99.9% / 98.0% | 99.8% / 98.3% | | met |
| RC correlation | 90% of long nets within 10% | 54% | | | open |
| RC correlation | 200 worst endpoints within 0.25 ns | 0.13 to 0.36 ns between runs | 0.46 ns | | open |

Clock insertion delay at the slow corner, in flat timing: the partitions'
registers at 2.14 to 2.31 ns (skew 0.165 ns), their SRAM clock pins 0.4 ns
earlier by the planned tap, and the top's registers at 2.34 to 2.48 ns (skew
0.132 ns). `build/spitfire/flat/summary.txt` has the full table.

![Routed partition](doc/images/wedge_final.png)

## Closed and open

Closed:

- Specification with floorplan and RTL freeze, interface notes, integration
  notes and design review table (`doc/`).
- RTL of both levels at full size, with `FIT_LANES` = 2, frozen.
- Reference model, partition bench and top bench (12 runs each), with
  coverage and mutants in CI.
- Constraints by mode at both levels, the generated technology set-up,
  floorplan, grid, scan, placement, clock tree, routing, GDS with fill, and
  abstract views.
- Whole sign-off runs: SIGNOFF PASS at the partition (29 checks) and at the
  top (30 checks, the levels check included), with DRC with fill, LVS, power,
  IR drop, crossings, gate-level simulation and equivalence.
- The project's own checks, each with bad inputs that fail it: floorplan and
  scan check, flow check, four-state reset check, scan shift simulation
  through all 24 chains, flat timing with clock insertion and skew per level,
  and equivalence of both routed netlists to their RTL (in two steps, through
  the synthesis netlist).

Open, each in `signoff/pending` with its figure:

- Global routing overflows at the top by 7,129 tracks in 3,317 cells of the
  spine, which detailed routing clears with no violation.
- Die area is 8.77 mm2 against the 7.0 mm2 allocation, because the partition
  synthesizes to about 35,300 cells against the 28,000 planned. The outline of
  this pass stands as the goal on `die_area_um2`.
- Thirteen port-register pairs at the top lie beyond 100 um from their pins,
  the farthest 246.4 um.
- RC correlation of long nets is 54% against 90%, and the top's endpoint
  figure misses by 0.21 ns.

Known weaknesses, not yet addressed:

- The bench's stimulus differs between the two simulators in the random and
  backpressure runs (random seed 1 gives 2,832 words in Poppy and 1,541 in
  Verilator); both pass.
- Two partition mutants survive: the road reader's reading flag without reset
  (a synchronous reset always holds a clock edge, so no port shows it) and the
  road-buffer grant order (only the last road of a burst ends about 5 cycles
  later). One top mutant survives: the aborted bit of wedges 0 to 2, which no
  pin stimulus makes differ.
- The partition's timing views have no `scan_en` arc. Flat timing covers shift
  mode across the boundary instead.
- The scan shift simulation runs without delays and both clocks in phase; it
  checks chain order and length, not shift timing, which shift-mode timing
  covers.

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
| `bash .ci/run` | everything that CI runs |
| `signoff run signoff/<level>.toml` | the sign-off of a level |
