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

The routed top of release 1.0 (7,335.84 x 1,294.02 um, run top-r11): the
west column with the four vector SRAMs, then the four lanes with a 40 um
channel before each.

## Release 1.0

Release 1.0 is commit `044ff14`. Its figures come from the closing run
lane-r13 and top-r11, in which `make signoff` rebuilt both levels from a
new clone of that commit with an empty build folder and an empty `HOME`
(`runs/top-r11.rst`). Both levels give SIGNOFF PASS, plain and with
`signoff run --release`. One own check fails, flat timing across the
hierarchy, so the release goes out with that miss listed in
`signoff/pending` (see Status). The flow of later commits builds the same
layout: they change records, documents and the bad-input checks.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line throughput (`bench_line_cycles`) | exactly 1,500 cycles | 1,500 | bench run `workload` |
| BIST time (`bench_bist_cycles`) | at most 20,000 cycles | 10,298 | bench run `bist` |
| Bench runs | all pass | 11 of 11, on RTL and both netlists of each level | sign-off `bench`, `gatesim` |
| Coverage, lines and branches | 90% | top 99.2% and 98.9%, lane 99.6% and 99.1% | sign-off `coverage`, in CI |
| Mutants, lane | 85% all, 70% control | 96.7% and 100%, one survivor that the top cannot reach | lane sign-off, lane-r13 |
| Mutants, top | 85% all, 70% control | 96.7% and 90.0%, survivors listed in the design review | top sign-off, top-r11 |
| Outline, lane | at most 1,950,000 um2 | 1,598.88 x 1,213.38 um, 1,940,049 um2 | lane sign-off, lane-r13 |
| Outline, top | at most 9,540,000 um2 | 7,335.84 x 1,294.02 um, 9,492,724 um2 | top sign-off, top-r11 |
| Lane cells | 17,000 planned, 34,000 ceiling | 21,176 logic cells at synthesis, 30,469 placed, 512,189 um2 | lane-r13 |
| Top's own cells | 12,000 planned, 24,000 ceiling | 7,418 cells at synthesis, 13,865 placed, 283,783 um2 of cells | top-r11 |
| Lane setup, func and bist, slow / typ / fast | no negative slack | +0.530 / +2.835 / +3.487 ns | lane sign-off, lane-r13 |
| Lane hold, all modes, slow / typ / fast | no negative slack | +0.344 / +0.171 / +0.078 ns | lane sign-off, lane-r13 |
| Top setup, func and bist, slow / typ / fast | no negative slack | +0.060 / +2.224 / +3.159 ns | top sign-off, top-r11 |
| Top hold, all modes, slow / typ / fast | no negative slack | +0.195 / +0.102 / +0.001 ns | top sign-off, top-r11 |
| Flat timing, both levels, every mode (own check) | no negative slack | setup +0.060 slow / +3.235 fast, hold +0.155 slow / **-0.068 fast (open)** | `scripts/flat_timing.sh`, top-r11 |
| Lane clock arrival against the top's mean (own check) | 0.3 ns | **-0.425 ns (`u_lane3`, slow, open)**, +0.204 to -0.199 ns elsewhere | `scripts/flat_timing.sh`, top-r11 |
| Port skew at the top (slow) | 0.5 ns | 0.459 ns | top sign-off, top-r11 |
| Clock slew (typ) | 150 ps | lane 38.7 ps, top 98.1 ps | sign-off, lane-r13 and top-r11 |
| Macro margin, functional paths | 0.5 ns setup | lane 0.530 ns, top 1.449 ns, equal to sign-off's slack on the same paths | `scripts/macro_margin.sh`, lane-r13 and top-r11 |
| Static IR drop | 1.5% per level | lane 0.04% (0.5 mV) at 46.1 mW; top 0.113% (1.36 mV, VDD) at 215.2 mW | sign-off, lane-r13 and top-r11 |
| DRC, LVS, antennas | clean | lane 0 (density not checked), LVS clean, 0; top 0 (590 rules of the main set), LVS clean (222,028 instances compared), antennas 0 | sign-off, lane-r13 and top-r11 |
| Strict antenna count (own check) | ratio 200 | 0 markers on both GDS | `scripts/strict_antenna.sh`, lane-r13 and top-r11 |
| Lane input diodes joined below Metal4 (own check) | every input | 408 of 408 | `flow/lane/diode_joins.py`, lane-r13 |
| Vector SRAM inputs on the routed base (own figure) | 0.45 ns, 75% of the SRAM's limit | 0 of 864 over, worst 0.199 ns; the ECO's guard buffered none | top ECO log, top-r11 |
| Station clock trees (own check) | 50 um from their loads | gate 13.6 um from its registers' centre, farthest buffer 16.2 um | `scripts/station_trees.py`, top-r11 |
| Minimum metal area at the lanes' edges (own check) | M1.d to M5.d | 0 shapes below | `scripts/edge_min_area.py`, top-r11 |
| Scan chains | 16, within 10% | 1,099 to 1,102 flops (142 to 144 top, 957 to 958 lane), all shift | `scripts/check_floorplan.py --level top`, `scripts/scan_shift_sim.py top`, top-r11 |
| Sign-off verdict | SIGNOFF PASS | lane PASS and top PASS, both also with `--release` | lane-r13 and top-r11 |

## Status

Both levels are signed off by the sign-off command, plain and with
`--release`, in one clean `make signoff` (run top-r11 at commit
`044ff14`). The project's own flat-timing check still fails, so release
1.0 is not closed on every own check.

Closed in this release:

* The top builds with the lane of the current flow. The top's own diodes
  beside the lanes' pins, 2,144 cells in the channels, sent channel c1's
  clock spine on a long detour in global routing and left -2.5 ns of hold
  at `u_swb1_exit`. The lane protects its inputs itself and its LEF
  carries every pin's antenna figures, so the top's hook was taken out
  (`runs/top-r11.rst`).
* Strict antenna count: 0 markers on the lane's and the top's GDS.
* Vector SRAM input slew is fixed in the floorplan: every SRAM input is
  driven from a buffer in its own SRAM channel. On the routed base, 0 of
  864 inputs read over 0.45 ns (worst 0.199 ns, top-r9: 15 over, worst
  0.752 ns), and the ECO's rule buffers none.
* Each bus station's gated clock tree stands at its registers: the gate is
  13.6 um from their centre and no tree buffer is more than 16.2 um from
  its loads (top-r9: 123.6 and 708.1 um). The clock slew at typ is 98.1
  ps (top-r9: 138.2 ps). `make top-stations` checks it.
* The ECO balances the bus stages' clock against the column, with delay
  cells set on sign-off's parasitics, buffers heavy SRAM outputs and weak
  drivers of long wires, and sizes up setup misses.
* Lane antennas, the macro-margin script on sign-off's parasitics, the
  exception reasons, the shared clock-lead, timing and view scripts, the
  hand-off views and the BIST and scan description, as in earlier runs
  (`runs/lane-r12.rst`, `runs/macro-margin.rst`, `doc/test.rst`).

Open (also in `signoff/pending` and `runs/README.rst`):

* Flat timing: -0.068 ns of hold at fast on `ref_next_data[14]` to
  `u_ref_dist.u_next.data_q[14]`, where sign-off, which times the lanes by
  their views, gives +0.001 ns. `u_lane3`'s registers run 0.425 ns ahead
  of the top's mean at slow, over the 0.3 ns of the clock plan: the
  channel links are set on the placement's wire estimate, which reads the
  far channels late. Delay cells at the lanes' clock pins overshot
  (`runs/top-r12.rst`). A trunk with the same cells and wire to each
  channel was not built.
* The bad-input checks show 9 of 10 planted faults: the flat-timing case
  cannot show its fault while the good design misses hold there.
* The top's margins are thin: setup +0.060 ns at slow, on a chain of
  single-strength cells in `u_vec_buffer`; hold +0.001 ns at fast.
* Heavy SRAM outputs are buffered by the ECO (20), not in the floorplan.
* The antenna ECO's mapping of markers to lane inputs is kept, though it
  found nothing in top-r11.
* Each bus register gets a tie cell of its own for its unused reset pin.
* Mutant survivors that the top cannot reach are listed with their
  reasons in the design review.
* The top's sign-off runs DRC with the main rule set only (590 rules). The
  extra sets passed on top-r6 (all 862 rules) and were not run since.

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
through the routed base, the ECO (`make top-eco`), the antenna ECO
(`make top-antenna-eco`) and its sign-off. Last, the top's release run,
the project's own checks with the hand-off views (`make own-checks`) and
the antenna checks (`make antenna-checks`: the strict count on both
levels' GDS and the lane's diode joins) run side by side, each to its end
even if another fails. It runs outside CI. The closing run top-r11 took 1 h 45 min. Thread counts are pinned, so a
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
of release 1.0 were written by the closing run's `make signoff` (lane-r13
and top-r11, commit `044ff14`). doc/integration.rst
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
