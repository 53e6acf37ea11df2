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

![Routed top of release 1.3: four partitions around the spine](doc/images/spitfire_final_small.png)

## Status

**Release 1.3 (commit `3e6b9f4`) is the current release. It is not signed
off by the specification's definition, although the sign-off command gives
SIGNOFF PASS at both levels, and `signoff run --release` passes at both levels.** Three targets that the project's
own checks judge are missed and stay open in `signoff/pending`: the die area
(`die_area`, 8.62 mm2 against the 7.0 mm2 allocation), the long-net RC
correlation (`rc_correlation_nets`, 53.1% in the partition and 59.9% at the
top against 90%) and the endpoint RC correlation
(`rc_correlation_endpoints`, one partition endpoint 0.285 ns against 0.25 ns).
Release 1.2 missed the first two.

Release 1.3 takes power out of release 1.2 at the same function, clock,
outline and workload: the partition draws 25.63 mW (30.16 mW in release 1.2)
and the top's own share 9.90 mW (17.24 mW). Registers that held while their
clocks ran are now behind clock gates, and three shared buses stop toggling
the inputs of gated-off registers (plan, section Release 1.3).

| release | commit | content | rebuilt by | record |
|---|---|---|---|---|
| 1.0.1 | `3a6a4e9` | the partition and the top as frozen, with the port-register change | `git checkout 3a6a4e9`, then `make signoff` | [Release 1.0.1](runs/release_1_0_1.rst) |
| 1.1 | `2a97da0` | an ECO of release 1.0.1's routed top that sets the track word's chi-square field to min(chi2 >> 4, 255) | `git checkout 2a97da0`, then `make signoff` | [Release 1.1](runs/release_1_1.rst) |
| 1.2 | `ec4efa1` | release 1.1's function in the sources, both levels laid out again with the partition at 1.351:1 | `git checkout ec4efa1`, then `make signoff` | [Release 1.2](runs/release_1_2.rst) |
| 1.3 | `3e6b9f4` | release 1.2's function with clock gating and bus isolation for power | `git checkout 3e6b9f4`, then `make signoff` | [Release 1.3](runs/release_1_3.rst) |

Each release was rebuilt this way in a fresh clone with an empty build
folder. `make signoff` builds every level to GDS, runs the sign-off command
on each level and the project's own checks, and ends with the status by the
specification's definition. The ECO stage's scripts (`make LEVEL=spitfire
eco` and its steps) stay in the flow for the next change, but no run
exercises them at the newest commit. They stop with "no change in eco/"
while `eco/` holds no patch.

[Spitfire-SVT status](doc/status.rst) gives the release 1.3 run in full,
the earlier releases, what is closed and open, the known weaknesses and
every make target.

## Targets and results

Figures come from the release 1.3 run (`make signoff` from a fresh clone of
`3e6b9f4`). Slack is the sign-off command's, with extracted parasitics, 5%
derates and the specification's uncertainty, setup at slow_1p08V_125C and
hold at fast_1p32V_m40C. The top's own figures rest on the partition's
timing views. The flat column times the whole die from every level's
netlist and SPEF (`make flat-timing`, in the same run). The last column
names the check that judges each target, either the sign-off command or one
of the project's own.

| target | requirement | partition | top | flat die | judged by | state |
|---|---|---|---|---|---|---|
| core clock, setup | 128 MHz at slow, 1.08 V, 125 C | +0.525 ns | +0.778 ns | +0.450 ns | sign-off | met |
| hold | met at the fast corner | +0.063 ns | +0.083 ns | +0.060 ns | sign-off | met |
| shift, setup / hold | 25 MHz | +11.147 / +0.063 ns | +2.805 / +0.083 ns | +2.711 / +0.042 ns | sign-off | met |
| link ports | 5.0 ns in, 5.6 ns out at 80 MHz | | inside the setup figure | | sign-off | met |
| port registers | within 100 um of their pins | | 0 of 257 beyond, farthest 84.7 um | | floorplan check | met |
| static IR drop | 1.5% per level, 3% in all per rail | 0.05% | 0.13% | VDD 0.18%, VSS 0.17% | sign-off per level, targets check in all | met |
| power | at least 10% under release 1.2, and the plan's estimate | 25.63 mW, goal 26.03 (30.16 in 1.2) | own share 9.90 mW, goal 12.00 (17.24); 112.40 mW in all | | sign-off goals | met |
| utilization | 62% | 62.4% | 60.6% | | floorplan check (58 to 66%) | met |
| aspect | partition about 1.3:1, top about 1.6:1, within 5% | 1.351:1 | 1.534:1 | | floorplan check | met |
| plain channels | at most 25 um | | 10.00 um | | floorplan check | met |
| die area | inside 7.0 mm2 | 1583 x 1172 um | 3636 x 2370 um, 8.62 mm2 | | targets check | open |
| cells | partition about 28,000 | 34,963 | 14,589 own | | sign-off (at most 1.5 times) | over the estimate |
| fit rate | at most 3,000 cycles per 1,000 fits | 3,000 | 764 for the chip | | sign-off | met |
| strip rate | at most 1,000 cycles per 1,000 strips | 1,000 | | | sign-off | met |
| latency | at most 48 core cycles, seed pins to track FIFO write | share at most 34, bench 24 | 39 to the FIFO write, 45 to the track pins against 58 (top bench run `test=latency,seed=11` on release 1.3's RTL) | | targets check | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 27 of 30, 20 of 20 | | sign-off | met |
| coverage | 90% of lines and branches | 99.9% / 98.1% | 99.8% / 98.3% | | sign-off | met |
| global-route overflow | none before detailed routing | 0 | 0 | | flow check | met |
| RC correlation | 90% of long nets within 10% | 53.1% | 59.9% | | targets check | open |
| RC correlation | 200 worst endpoints within 0.25 ns | 0.285 ns, 200 of 200 | 0.120 ns, 200 of 200 | | targets check | open (partition) |
| stage margins | no endpoint positive with margin at global routing fails | 0 of 13,717 | 0 of 10,535 | | stage-margin check | met |

## Closed and open

Closed:

- the specification, interface and integration notes, and the design review,
  with the reviews of release 1.2's floorplan and release 1.3's power plan
- RTL of both levels at full size with `FIT_LANES` = 2 and release 1.1's
  chi-square scale, clock-gated and isolated for power in release 1.3, the
  reference model and both benches, with coverage, mutants and the planted
  bench faults in CI
- release 1.2's power taken apart by class, unit, gate, register and SRAM
  (`make power-breakdown`), and release 1.3's power targets met at both
  levels as sign-off goals
- the top's release-to-release proof against release 1.2's RTL
  (`make LEVEL=spitfire equiv-release`)
- the whole flow at both levels, from the generated technology set-up to GDS
  with fill and abstract views, and `make handoff`
- both outlines inside their aspect bands, and global routes without
  overflow at both levels, by the floorplan and flow checks on the release run
- SIGNOFF PASS at both levels in `make signoff` from a fresh clone, and in `signoff run --release`
- every target that the sign-off command does not judge, checked by
  `make signoff` itself, and met but for the three open ones

Open, each in `signoff/pending` with its figure:

- die area, 8.62 mm2 against the 7.0 mm2 allocation
- RC correlation of long nets, 53.1% in the partition and 59.9% at the top
  against 90%
- RC correlation of the 200 worst endpoints: one partition endpoint, a fit
  lane's row sum, changed by 0.285 ns from global routing to extraction,
  against 0.25 ns (release 1.2: 0.085 ns)

The partition's release-to-release proof cannot pass, because five of its
registers hold other values than release 1.2's on purpose while unread, two
of them at the hit SRAMs' write pins. The locked benches stand for them.
The kit's extra DRC rules and the stricter antenna deck passed on release 1.3's partition, and the stricter deck on its top, with no marker at or over a limit. The top's extra rules were not run on release 1.3. The status note gives the full lists, their causes and the known
weaknesses.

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
| `make LEVEL=<level> power-breakdown` | the level's sign-off power by class, unit, clock gate, register and SRAM, with the workload's held cycles |
| `make LEVEL=spitfire equiv-release` | the top's synthesis netlist proved against release 1.2's RTL |
| `make LEVEL=<level> decks-extra` | the kit's extra DRC rules and a stricter antenna deck on the level's final GDS (an hour or more) |
| `make handoff` | each level's GDS, LEF, Liberty, netlists, SPEF and SDC with the set-up, margins and reports in `build/handoff/` |
| `signoff run signoff/<level>.toml` | the sign-off of a level |
| `bash .ci/run` | everything that CI runs |

The status note lists every other target.
