# Baraboo-MCI

Baraboo-MCI is the foreground/background compositing interpolator of a
1080p60 frame-rate converter. For each output pixel it fetches a
foreground and a background layer from the previous and the next frame
at the interpolated phase, weights each layer toward the frame in which
it is visible, and mixes the two layers by a matte to remove halos. It is
built in IHP SG13G2 at 101.25 MHz as one top, `mci_top`, with four
instances of one hardened lane, `mci_lane`, 20 SRAM macros, memory BIST
and 16 scan chains.

![Routed top](runs/mci_top_routed.png)

The routed top (7,335.84 x 1,294.02 um, run top-r9): the west column with
the four vector SRAMs, then the four lanes with a 40 um channel before
each.

## Targets

The lane's figures come from lane-r12, which the current lane flow
builds (commit `38342dd`); it gives SIGNOFF PASS, with `--release` too,
and passes every own check of the lane. The top's figures come from
top-r9 (top flow and hold ECO of commit `9289f57`, antenna ECO of commit
`4902b0a`), the last signed-off top, which holds the earlier lane
lane-r10 (commit `107c7cd`). No top has yet been built with lane-r12 (see
Status).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line throughput (`bench_line_cycles`) | exactly 1,500 cycles | 1,500 | bench run `workload` |
| BIST time (`bench_bist_cycles`) | at most 20,000 cycles | 10,298 | bench run `bist` |
| Bench runs | all pass | 11 of 11, on RTL and both netlists of each level | sign-off `bench`, `gatesim` |
| Coverage, lines and branches | 90% | top 99.2% and 98.9%, lane 99.6% and 99.1% | sign-off `coverage`, in CI |
| Mutants, lane | 85% all, 70% control | 96.7% and 100%, one survivor that the top cannot reach | lane sign-off, lane-r12 |
| Mutants, top | 85% all, 70% control | 96.7% and 90.0%, survivors listed in the design review | top sign-off, top-r9 |
| Outline, lane | at most 1,950,000 um2 | 1,598.88 x 1,213.38 um, 1,940,049 um2 | lane sign-off, lane-r12 |
| Outline, top | at most 9,540,000 um2 | 7,335.84 x 1,294.02 um, 9,492,724 um2 | top floorplan of top-r9 (the goal was not yet judged by a top sign-off) |
| Lane cells | 17,000 planned, 34,000 ceiling | 21,176 logic cells at synthesis, 30,469 placed, 512,189 um2 | lane-r12 |
| Top's own cells | 12,000 planned, 24,000 ceiling | 7,418 cells at synthesis, 16,151 placed, 298,055 um2 of cells | top-r9 |
| Lane setup, func and bist, slow / typ / fast | no negative slack | +0.530 / +2.835 / +3.487 ns | lane sign-off, lane-r12 |
| Lane hold, all modes, slow / typ / fast | no negative slack | +0.344 / +0.171 / +0.078 ns | lane sign-off, lane-r12 |
| Top setup, func and bist, slow / typ / fast | no negative slack | +0.641 / +2.374 / +3.260 ns | top sign-off, top-r9 |
| Top hold, all modes, slow / typ / fast | no negative slack | +0.226 / +0.167 / +0.069 ns | top sign-off, top-r9 |
| Flat timing, both levels, every mode | no negative slack | setup +0.565 slow / +3.262 fast, hold +0.283 slow / +0.070 fast | `scripts/flat_timing.sh`, top-r9 |
| Lane clock arrival against the top's mean | 0.3 ns | at most +0.187 ns (slow, `u_lane1`), +0.059 ns (fast) | `scripts/clock_arrival.tcl`, top-r9 (`runs/clock-arrival.rst`) |
| Port skew at the top (slow) | 0.5 ns | 0.426 ns | top sign-off, top-r9 |
| Macro margin, functional paths | 0.5 ns setup | lane 0.530 ns (lane-r12), top 3.248 ns (top-r9), equal to sign-off's slack on the same paths | `scripts/macro_margin.sh` (`runs/macro-margin.rst`) |
| Static IR drop | 1.5% per level | lane 0.04% (0.5 mV) at 46.1 mW; top 0.148% (1.78 mV, VSS) and 0.135% (VDD) at 216.8 mW | sign-off, lane-r12 and top-r9 |
| DRC, LVS, antennas | clean | lane 0 (density not checked), LVS clean, 0; top 0 (590 rules of the main set), LVS clean (220,401 instances compared), antennas 0 | sign-off, lane-r12 and top-r9 |
| Strict antenna count (own check) | ratio 200 | lane-r12: 0; top-r9 (with lane-r10): 7 nets over, 206.6 to 417.5 (open) | `scripts/strict_antenna.sh` |
| Lane input diodes joined below Metal4 (own check) | every input | 408 of 408 | `flow/lane/diode_joins.py`, lane-r12 |
| Minimum metal area at the lanes' edges (own check) | M1.d to M5.d | 0 shapes below | `scripts/edge_min_area.py`, top-r9 |
| Scan chains | 16, within 10% | 1,099 to 1,102 flops (142 to 144 top, 957 to 958 lane), all shift | `scripts/check_floorplan.py --level top`, `scripts/scan_shift_sim.py top` |
| Sign-off verdict | SIGNOFF PASS | lane PASS, with `--release` too (lane-r12); top PASS (top-r9), `--release` not yet run on a top | lane-r12 and top-r9 |

## Status

The block is **not signed off** as a release. The lane that the current
flow builds, lane-r12, gives SIGNOFF PASS with `--release` and passes
every own check of the lane (`runs/lane-r12.rst`). The top has not been
rebuilt with it: the closing run of the flow stopped in the top after
global routing (`runs/top-r10.rst`). The last signed-off top, top-r9,
holds the earlier lane-r10, and the strict antenna count, an own check,
still fails on it.

Closed since top-r9:

* Lane antennas (`runs/lane-antenna.rst`, `runs/lane-antenna2.rst`,
  `runs/lane-r12.rst`). The four bank address gates that the strict count
  marked are repaired at their cause: a run-time copy of the SRAM LEF
  scales the pins' gate areas by the bank's own metal. Every lane input
  has a diode beside its first gate, held there through global routing's
  repair, and all 408 join their gate through Metal3 or below. Nets at
  95% of their antenna limit get a diode after detailed routing. The
  strict count on lane-r12's GDS finds 0 gates over 200. Each pin of the
  lane's LEF carries its antenna data. `make lane-antenna` and `make
  lane-diodes` run these checks.
* The macro-margin script reads sign-off's layout, slow SPEF, views and
  SDC, and gives sign-off's own slack on each level's worst SRAM path to
  within 1 ps (`runs/macro-margin.rst`). lane-r12 keeps 0.530 ns on its
  worst path, `lane_id_q[0]` to `u_bank_ne` `A_MEN`.
* The lanes' clock arrival was measured flat across both levels: no lane
  is more than 0.3 ns off the top's mean at either corner, so the trunk
  needs no balancing (`runs/clock-arrival.rst`).
* The exception reasons in `signoff/` name the views that the tools read.
* The lane's flow uses the clock-lead, timing-report and view scripts of
  `flow/common`. Built at commit `035c704`, before the antenna work, the
  lane's final database, DEF, netlist, LEF and Liberty views had the same
  checksums as lane-r10's.
* Hand-off views: resolved SDC for each mode and corner that reads in
  plain OpenSTA and gives the same worst slack as `constraints/`, the
  lane's budgets, a LEF check, chain orders and a manifest (see Hand-off
  views). The test team's description of BIST and scan is in
  `doc/test.rst`.
* `make signoff` runs the lane's sign-off and release runs beside the
  top's flow, and then the top's release run, the own checks and the
  antenna checks.

Open (also in `signoff/pending` and `runs/README.rst`):

* The top does not yet build with the new lane. With lane-r11, hold
  repair after global routing inserted 890 buffers round bus station 1,
  and detailed placement then failed (DPL-0036). The station's gated
  clock tree, which the tree builder puts 500 to 700 um from its
  registers, is the first suspect; the attempt to move it
  (`runs/top-floorplan.rst`) overflowed the channels. On the way, the
  top's global placement had to be stopped at an overflow of 0.3, and its
  global routing needed 48 rounds.
* The strict antenna count marks 7 nets at 206.6 to 417.5 in top-r9,
  whose lane has no input diodes.
* Vector SRAM input slew is repaired by the hold ECO's buffers at the
  pins, not in the floorplan; the floorplan attempt did not route.
* Each bus register gets a tie cell of its own for its unused reset pin.
* Mutant survivors that the top cannot reach are listed with their
  reasons in the design review.
* The top's sign-off runs DRC with the main rule set only. The extra sets
  passed on top-r6 (all 862 rules) and were not run on top-r9.
* No release run (`signoff run --release`) has given a verdict on a top.

**RTL freeze** is declared at commit `992237d`. Later RTL changes need a
reason from a report, a review or a failing test. None was made since.

## Tools

The project needs the tools of the machine it was built on, used where
they are installed:

* `signoff`, the sign-off command. Only its `SIGNOFF PASS` counts as
  signed off.
* OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
  KLayout, and the IHP SG13G2 PDK (`$PDK_ROOT`).
* Verilator (bench), Icarus Verilog 13 (four-state reset simulation),
  Python 3 with pytest (installed by `.ci/run`).

## Test command

```
make ci
```

`.ci/run` installs pytest and calls it. It runs the model tests, the
tests of the project's own checks (`tests/checks`), the four-state reset
simulation, `signoff run --only lock,design,bench,coverage,mutants` on
`mci_top` and `--only lock,design,bench` on `mci_lane`, the lane flow
through placement, the floorplan and scan target check, the scan shift
simulation of the placed lane, and `signoff run --early` on the placed
lane and on the synthesized top. It takes 11 to 15 minutes.

`make signoff` rebuilds both levels from a clean checkout. It builds the
lane to GDS and views, then runs the lane's sign-off and release runs
beside the top's flow, which needs only the lane's views. The top goes
through the routed base, the hold ECO (`make top-eco`), the antenna ECO
(`make top-antenna-eco`) and its sign-off. Last, the top's release run,
the project's own checks with the hand-off views (`make own-checks`) and
the antenna checks (`make antenna-checks`: the strict count on both
levels' GDS and the lane's diode joins) run side by side, each to its end
even if another fails. It runs outside CI. Before the lane got its input
diodes it took 2 h 19 min (top-r7); the closing run of the current flow
stopped in the top (`runs/top-r10.rst`). Thread counts are pinned, so a
rebuild repeats: the lane's databases come out byte for byte, and the
top's DEF at every stage that was compared.

## Hand-off views

`make handoff` writes each level's views to `build/handoff/mci_top/` and
`build/handoff/mci_lane/`, and fails if any is missing or empty, if a
level's sign-off did not pass on the GDS that it hands off, or if the
resolved SDC gives a worst slack more than 1 ps from that of
`constraints/`. CORNER is slow, typ or fast, and MODE is func, bist or
shift.

| View | `mci_top` | `mci_lane` |
|---|---|---|
| GDS, LEF | `mci_top.gds`, `mci_top.lef` | `mci_lane.gds`, `mci_lane.lef` |
| Liberty | `mci_top_CORNER.lib` | `mci_lane_CORNER.lib` |
| Netlist (with antenna diodes) | `mci_top.v` | `mci_lane.v` |
| SPEF | `mci_top_CORNER.spef` | `mci_lane_CORNER.spef` |
| SDC, resolved for plain OpenSTA | `mci_top_MODE_CORNER.sdc` | `mci_lane_MODE_CORNER.sdc` |
| Port budgets | | `mci_lane_budgets.sdc` |
| Scan chain order | `mci_top_chains.txt` | `mci_lane_chains.txt` |

`build/handoff/MANIFEST` gives the commit, the runs (`make handoff
HANDOFF_RUN="..."`), both sign-off verdicts and the SHA-256 of every file;
check it with `grep -v '^#' MANIFEST | sha256sum -c`. The hand-off views
were last written from lane-r10 and top-r9, by the hand-off script of
commit `c9ff34b`, and not from a clean `make signoff`. doc/integration.rst
describes the views and derives the lane's budgets.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`common/`, `lane/`, `top/`) |
| `model/` | Python reference model |
| `tb/` | self-checking testbench and SRAM simulation models |
| `tests/` | case generator and generated cases, model tests, lane harness, reset and scan benches |
| `constraints/` | SDC by level and mode (`func`, `bist`, `shift`) and the flows' SDC |
| `flow/` | ORFS configurations and hooks by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and layout pictures |

Build results go to `build/`, which may be a link to a cache folder.
