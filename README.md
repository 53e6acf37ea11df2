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

![Routed top of release 1.2: four partitions around the spine](doc/images/spitfire_final_small.png)

## Status

**Release 1.2 (commit `ec4efa1`) is the current release. It is not signed
off by the specification's definition, although the sign-off command gives
SIGNOFF PASS at both levels.** Two targets that the project's own checks
judge are missed and stay open in `signoff/pending`: the die area
(`die_area`, 8.62 mm2 against the 7.0 mm2 allocation) and the long-net RC
correlation (`rc_correlation_nets`, 53.3% in the partition and 59.6% at the
top against 90%).

| release | commit | content | rebuilt by | record |
|---|---|---|---|---|
| 1.0.1 | `3a6a4e9` | the partition and the top as frozen, with the port-register change | `git checkout 3a6a4e9`, then `make signoff` | [Release 1.0.1](runs/release_1_0_1.rst) |
| 1.1 | `2a97da0` | an ECO of release 1.0.1's routed top that sets the track word's chi-square field to min(chi2 >> 4, 255) | `git checkout 2a97da0`, then `make signoff` | [Release 1.1](runs/release_1_1.rst) |
| 1.2 | `ec4efa1` | release 1.1's function in the sources, both levels laid out again with the partition at 1.351:1 | `git checkout ec4efa1`, then `make signoff` | [Release 1.2](runs/release_1_2.rst) |

Each release was rebuilt this way in a fresh clone with an empty build
folder. `make signoff` builds every level to GDS, runs the sign-off command
on each level and the project's own checks, and ends with the status by the
specification's definition. The ECO stage's scripts (`make LEVEL=spitfire
eco` and its steps) stay in the flow for the next change, but no run
exercises them at the newest commit. They stop with "no change in eco/"
while `eco/` holds no patch.

[Spitfire-SVT status](doc/status.rst) gives the release 1.2 run in full,
the earlier releases, what is closed and open, the known weaknesses and
every make target.

## Targets and results

Figures come from the release 1.2 run (`make signoff` from a fresh clone of
`ec4efa1`). Slack is the sign-off command's, with extracted parasitics, 5%
derates and the specification's uncertainty, setup at slow_1p08V_125C and
hold at fast_1p32V_m40C. The top's own figures rest on the partition's
timing views. The flat column times the whole die from every level's
netlist and SPEF (`make flat-timing`, in the same run). The last column
names the check that judges each target, either the sign-off command or one
of the project's own.

| target | requirement | partition | top | flat die | judged by | state |
|---|---|---|---|---|---|---|
| core clock, setup | 128 MHz at slow, 1.08 V, 125 C | +0.528 ns | +0.556 ns | +0.200 ns | sign-off | met |
| hold | met at the fast corner | +0.022 ns | +0.052 ns | +0.037 ns | sign-off | met |
| shift, setup / hold | 25 MHz | +11.150 / +0.022 ns | +2.482 / +0.052 ns | +2.450 / +0.037 ns | sign-off | met |
| link ports | 5.0 ns in, 5.6 ns out at 80 MHz | | inside the setup figure | | sign-off | met |
| port registers | within 100 um of their pins | | 0 of 257 beyond, farthest 84.4 um | | floorplan check | met |
| static IR drop | 1.5% per level, 3% in all per rail | 0.05% | 0.23% | VDD 0.26%, VSS 0.27% | sign-off per level, targets check in all | met |
| power | | 30.2 mW (full fit rate) | 137.9 mW (workload run) | | sign-off | recorded |
| utilization | 62% | 62.6% | 61.3% | | floorplan check (58 to 66%) | met |
| aspect | partition about 1.3:1, top about 1.6:1, within 5% | 1.351:1 | 1.534:1 | | floorplan check | met |
| plain channels | at most 25 um | | 10.00 um | | floorplan check | met |
| die area | inside 7.0 mm2 | 1583 x 1172 um | 3636 x 2370 um, 8.62 mm2 | | targets check | open |
| cells | partition about 28,000 | 34,996 | 16,292 own | | sign-off (at most 1.5 times) | over the estimate |
| fit rate | at most 3,000 cycles per 1,000 fits | 3,000 | 764 for the chip | | sign-off | met |
| strip rate | at most 1,000 cycles per 1,000 strips | 1,000 | | | sign-off | met |
| latency | at most 48 core cycles, seed to track FIFO | share at most 34, bench 24 | 46 pin to pin, bound 67 | | targets check | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 | | sign-off | met |
| coverage | 90% of lines and branches | 99.9% / 98.0% | 99.8% / 98.3% | | sign-off | met |
| global-route overflow | none before detailed routing | 0 | 1 track over the adjusted capacity at each global route, on an edge with free tracks | | the flow's congestion report | missed by one track |
| RC correlation | 90% of long nets within 10% | 53.3% | 59.6% | | targets check | open |
| RC correlation | 200 worst endpoints within 0.25 ns | 0.085 ns, 200 of 200 | 0.168 ns, 200 of 200 | | targets check | met |
| stage margins | no endpoint positive with margin at global routing fails | 0 of 13,684 | 0 of 10,507 | | stage-margin check | met |

The top's worst setup path of any kind is a partition's scan output timed
in the functional mode. Its worst register-to-register path has +0.817 ns.

## Closed and open

Closed:

- the specification, interface and integration notes, and the design review,
  with the review of release 1.2's floorplan
- RTL of both levels at full size with `FIT_LANES` = 2 and release 1.1's
  chi-square scale, the reference model and both benches, with coverage,
  mutants and the planted bench faults in CI
- the whole flow at both levels, from the generated technology set-up to GDS
  with fill and abstract views, and `make handoff`
- both outlines inside their aspect bands, by the floorplan check on the
  release run
- SIGNOFF PASS at both levels in `make signoff` from a fresh clone, and in
  `signoff run --release`
- every target that the sign-off command does not judge, checked by
  `make signoff` itself, and met but for the two open ones

Open, each in `signoff/pending` with its figure:

- die area, 8.62 mm2 against the 7.0 mm2 allocation
- RC correlation of long nets, 53.3% in the partition and 59.6% at the top
  against 90%

The top's global route ends with one track over the capacity that the
layer adjustments leave, on an edge that still has free tracks. No check
fails on it, and the detailed router finishes without a violation. The status note gives the full lists, their
causes and the known weaknesses.

## Building

The flow needs the IHP SG13G2 kit under `$PDK_ROOT`, OpenROAD-flow-scripts'
platform views under `$FLOW_HOME`, KLayout, Verilator and the team's tools
([Tools](tools/README.rst) lists them, their versions and which step each
runs). The sign-off command `signoff` is required, because it is the
project's sign-off.

| command | result |
|---|---|
| `make LEVEL=wedge all` | partition GDS with fill, netlist, SPEF and abstract views in `build/wedge/` |
| `make LEVEL=spitfire fill` | top GDS with fill, netlist and SPEF in `build/spitfire/` |
| `make signoff` | every level from a clean build to GDS, the sign-off command at both levels, and the project's own checks, ending with the status by the specification's definition |
| `make handoff` | each level's GDS, LEF, Liberty, netlists, SPEF and SDC with the set-up, margins and reports in `build/handoff/` |
| `signoff run signoff/<level>.toml` | the sign-off of a level |
| `bash .ci/run` | everything that CI runs |

The status note lists every other target.
