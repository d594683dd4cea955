# Baraboo-MCI

Baraboo-MCI is the foreground/background compositing interpolator of a
1080p60 frame-rate converter. For each output pixel it fetches a
foreground and a background layer from the previous and the next frame
at the interpolated phase, weights each layer toward the frame in which
it is visible, and mixes the two layers by a matte to remove halos. It is
built in IHP SG13G2 at 101.25 MHz as one top, `mci_top`, with four
instances of one hardened lane, `mci_lane`, 20 SRAM macros, memory BIST
and 16 scan chains.

![Routed lane](runs/mci_lane_routed.png)

The routed lane (1,598.88 x 1,213.38 um, run lane-r10): previous-frame
banks on the west, next-frame banks on the east, and the logic band
between them.

![Routed top](runs/mci_top_routed.png)

The routed top (7,335.84 x 1,294.02 um, run top-r9): the west column
with the four vector SRAMs, then the four lanes with a 40 um channel before
each.

## Status

Both levels give **SIGNOFF PASS** on layouts that `make signoff` builds
from the repository: the lane partition in run lane-r10 and the top in
run top-r9.

* The lane partition `mci_lane` gives **SIGNOFF PASS** (run lane-r10; DRC
  without the density deck, which the tool notes it did not check). A
  clean checkout rebuilds it exactly (same database, DEF, netlist, LEF and
  Liberty checksums).
* The top `mci_top` is routed by the flow, repaired by a scripted hold
  ECO against sign-off's parasitics of the routed base (`make top-eco`),
  and given antenna diodes by a second scripted ECO (`make
  top-antenna-eco`). The hold ECO puts a buffer beside each SRAM input
  with a slow transition, whose wire runs round the macro; the earlier
  clean rebuild top-r5 failed on two of them (`runs/top-r6.rst`). The
  top's sign-off gives **SIGNOFF PASS** (30 checks; DRC with the main rule
  set, as a release run checks a block of this size).
* Rebuilds: top-r7 ran `make signoff` in a new clone with an empty build
  folder and an empty `HOME` (2 h 19 min). It rebuilt the lane exactly as
  lane-r10 and the top exactly as top-r6 (the same DEF after global
  routing, the routed base and both ECOs, and the same final netlist), and
  both sign-off runs and every own check in `make signoff` passed. top-r9
  continued that clone from the antenna ECO on, after the ECO learned to
  map the strict count's markers inside a lane to the right lane input
  (`runs/top-r9.rst`); its sign-off and own checks passed again.
* The project's own checks pass on top-r9: flat timing across both
  levels, scan shift through all 16 chains, macro margins, minimum metal
  area along the lanes' edges, the floorplan and chain checks, the
  four-state reset simulation and the hand-off views. Each was also seen
  to fail on a planted fault (`make checks-bad`, `runs/checks.rst`).
* Open: the strict antenna count (`make top-antenna`, the kit's antenna
  deck with each diode counted only where the net reaches it) is not met:
  7 nets over the ratio of 200 on top-r9, at 206.6 to 417.5. Four are
  inside the lane and are marked on the lane's GDS alone as well (206.6 to
  230.7). Three are lane inputs (`fwd_in[172]` of `u_lane2` at 417.5,
  `ret_in[2]` of `u_lane1` and `u_lane2` at 211.5), where the router joins
  the top's diodes only above Metal3. Sign-off's own antenna check passes
  at both levels, but from the top it cannot see the lanes' input gates.
* The earlier signed-off top, top-antenna, was globally routed by a state
  of the flow that no commit holds (`runs/top-r4.rst`); the tops that
  `make` builds replace it.

**RTL freeze** is declared at commit `992237d`. Later RTL changes need a
reason from a report, a review or a failing test. The last two RTL changes
before it came from sign-off reports: `lane_id` registered in the lane
(macro margin) and a tail flop ending each top scan segment (equivalence).
Figures below come from the runs recorded in `runs/`: lane-r10 with the
lane flow and RTL of commit `107c7cd` (the lane's RTL and flow are
unchanged since), and top-r9: the flow and hold ECO of commit `9289f57`
(top-r7) and the antenna ECO of commit `4902b0a`, on the frozen RTL.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line throughput (`bench_line_cycles`) | exactly 1,500 cycles | 1,500 | bench run `workload` |
| BIST time (`bench_bist_cycles`) | at most 20,000 cycles | 10,298 | bench run `bist` |
| Bench runs | all pass | 11 of 11, on RTL and both netlists of each level | sign-off `bench`, `gatesim` |
| Coverage, lines and branches | 90% | top run 99.2% and 98.9%, lane run 99.6% and 99.1% | sign-off `coverage`, in CI |
| Mutants, lane | 85% all, 70% control | 96.7% and 100%, one survivor that the top cannot reach | lane sign-off, run lane-r10 |
| Mutants, top | 85% all, 70% control | 96.7% and 90.0%, survivors listed in the design review | top sign-off, run top-r9 |
| Lane cells | 17,000 planned, 34,000 ceiling | 21,176 logic cells at synthesis, 30,111 placed, 510,262 um2 | run lane-r10 |
| Top's own cells | 12,000 planned, 24,000 ceiling | 7,418 cells at synthesis, 16,151 placed, 298,055 um2 of cells | run top-r9 |
| Lane utilization at floorplan | 52% | 51.9% | `scripts/check_floorplan.py --level lane` |
| Lane setup, func and bist, slow / typ / fast | no negative slack | +0.552 / +2.70 / +3.41 ns | lane sign-off, run lane-r10 |
| Lane hold, all modes, slow / typ / fast | no negative slack | +0.322 / +0.157 / +0.068 ns | lane sign-off, run lane-r10 |
| Top setup, func and bist, slow / typ / fast | no negative slack | +0.641 / +2.374 / +3.260 ns | top sign-off, run top-r9 |
| Top hold, all modes, slow / typ / fast | no negative slack | +0.226 / +0.167 / +0.069 ns | top sign-off, run top-r9 |
| Flat timing, both levels, every mode | no negative slack | setup +0.565 slow / +3.262 fast, hold +0.283 slow / +0.070 fast | `scripts/flat_timing.sh`, run top-r9 |
| Port skew at the top (slow) | 0.5 ns | 0.426 ns | top sign-off, run top-r9 |
| Macro margin, functional paths | 0.5 ns setup | lane 1.015 ns by the script (sign-off's own slack on that path is 0.552 ns), top 3.471 ns | `scripts/macro_margin.sh`, run top-r9 (lane of lane-r10) |
| Static IR drop | 1.5% per level | lane 0.04% (0.5 mV) at 46.1 mW; top 0.148% (1.78 mV, VSS) and 0.135% (VDD) at 216.8 mW | sign-off, runs lane-r10 and top-r9 |
| DRC, LVS, antennas | clean | lane 0 (density not checked), LVS clean, 0; top 0 (590 rules of the main set; all 862 rules with the extra sets on top-r6, not run on top-r9), LVS clean (220,401 instances compared), antennas 0 | sign-off, runs lane-r10 and top-r9 |
| Strict antenna count (own check) | ratio 200 | 7 nets over, 206.6 to 417.5 (open) | `scripts/strict_antenna.sh`, run top-r9 |
| Minimum metal area at the lanes' edges (own check) | M1.d to M5.d | 0 shapes below | `scripts/edge_min_area.py`, run top-r9 |
| Scan chains | 16, within 10% | 1,099 to 1,102 flops (142 to 144 top, 957 to 958 lane), all shift | `scripts/check_floorplan.py --level top`, `scripts/scan_shift_sim.py top` |
| Top floorplan, pins, stations | as planned | 53 of 53 checks pass | `scripts/check_floorplan.py --level top` |
| Sign-off verdict | SIGNOFF PASS | lane PASS, top PASS | runs lane-r10 and top-r9 |

Open items are listed at the end of `runs/README.rst`.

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

`make signoff` rebuilds both levels from a clean checkout and runs the
sign-off command on each. The top goes through the routed base, the hold
ECO (`make top-eco`) and the antenna ECO (`make top-antenna-eco`). It then
runs the project's own scripts, writes the hand-off views (`make handoff`:
GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels, with a
manifest) and runs each own check on a planted fault (`make checks-bad`).
It runs outside CI. It took 2 h 19 min in run top-r7; the antenna ECO's
strict count on the lane's GDS, added since, took 10 minutes more in
top-r9. The strict antenna
count (`make top-antenna`) is not part of it, because it still fails.
Thread counts are pinned, so a rebuild repeats: the lane's databases come
out byte for byte, and the top's DEF at every stage that was compared
(global routing, the routed base and both ECOs); the top's `.odb` files
differ from global routing on in bytes that the DEF does not show.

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
