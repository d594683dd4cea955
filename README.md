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

The routed top of release 1.3 (7,335.84 x 1,294.02 um, run top-r17): the
west column with the four vector SRAMs, then the four lanes with a 40 um
channel before each.

## Release 1.1

Release 1.1 is commit `afc2228`. In its closing run, lane-r16
and top-r14, `make signoff` rebuilt both levels from a new clone of that
commit with an empty build folder and an empty `HOME`. Both levels give
SIGNOFF PASS, plain and with `signoff run --release`, and every own check
passes (`runs/top-r13.rst`). The layout is the same as that of the run
before, lane-r15 and top-r13 at commit `fb1e69a`, whose figures the
documents quote; that run differed only in one bad-input case, which it
misjudged. Later commits change records and documents only. Release 1.0
(commit `044ff14`, runs lane-r13 and top-r11) failed flat timing across
the hierarchy.

## Release 1.2

Release 1.2 mends seven functional failures of release 1.1 at the input
streams, the vector buffer, the BIST restart and a format change while the
streams run (rows ECO1-1 to ECO1-8 and ST-1 to ST-4 of the design review).
Each has a bench run that fails on release 1.1 and passes now
(`runs/streams.rst`). The interface specification states the new rules:

* `ACTIVE_LINES` and `FRAME_LINES` apply whole from the first frame that
  the timer starts after the write.
* The vector port takes at most one word in eight cycles, of a frame that
  the timer has not started only block row 0, and no word of a late block
  row while it is read out. The carry-ins are then ready when a block row
  completes.
* A reference stream takes nothing after its frame's last row until the
  first blanking line.
* Frame counts are four bits.

The lane is unchanged, and its flow (lane-r17) gives release 1.1's DEF,
LEF and Liberty byte for byte. The top is laid out again from synthesis
(top-r15, RTL of commit `8c2aa02`, `runs/top-r15.rst`). Both levels give
SIGNOFF PASS, plain and with `signoff run --release`, and every own check
passes on both (below). A rebuild from a new clone of commit `b866035`
with an empty build folder and an empty `HOME` gave the lane's DEF, LEF
and Liberty views and the top's DEF after routing, after each ECO round and
after the antenna ECO byte for byte, and the lane's sign-off passed there
too, plain and with `--release` (`runs/top-r15.rst`). `make signoff` on a
new clone of commit `476230f` (documents changed since), with an empty
build folder and an empty `HOME`, rebuilt the same DEF, LEF and Liberty
at both levels and passed the sign-off of both, plain and `--release`, and
every own check, in 4 h 20 min (lane-r18 and top-r16,
`runs/rel12-make.rst`). The figures in the
tables below are those of lane-r17 and top-r15 where the row names them,
and release 1.1's (lane-r15, top-r13) where the level did not change.

The ECO 1 patch of release 1.1 (`eco/rtl.patch`), its sign-off
configuration (`signoff/mci_top_eco1.toml`) and `flow/eco1/design_json.py`
stay in the tree for the record, outside the build and CI. They run at
commit `4548506` (`make eco1-signoff-rtl`), since release 1.2 carries the
change in its RTL.

## Release 1.3

Release 1.3 sets the two 8 um straps of each TopMetal2 supply pair of the
top 5 um apart (they were 2 um), as the kit's recommended rule TM2.bR asks
beside a line wider than 5 um over a parallel run of more than 50 um. The
sign-off command runs the kit's DRC without the recommended rules, so the
own check `scripts/recommended_drc.sh` runs the kit's TopMetal2 table with
them on the final GDS: 0 markers on top-r17. The bench now reports two
one-line RTL faults that passed every bench run of release 1.2 (design
review rows R12-2 and R12-3, `tests/faults`). The RTL is unchanged.

`make signoff` rebuilt both levels on a new machine with an empty build
folder and an empty `HOME` (lane-r19 and top-r17, `runs/top-r17.rst`).
The lane is lane-r17's layout (same SHA-256 of DEF, LEF and Liberty). The
top's figures are those of top-r15 within 0.001 ns and 0.01 mV.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line throughput (`bench_line_cycles`) | exactly 1,500 cycles | 1,500 | bench run `workload` |
| BIST time (`bench_bist_cycles`) | at most 20,000 cycles | 10,298 | bench run `bist` |
| Bench runs | all pass, at most 12 (sign-off command) | 12 of 12, on RTL and both netlists of each level | sign-off `bench`, `gatesim`, lane-r19 and top-r17 |
| Coverage, lines and branches | 90% | top 99.6% and 99.1%, lane 99.6% and 99.1% | sign-off `coverage` (also in CI), lane-r17 and top-r17 |
| Planted RTL faults (own check) | each reported by its named bench check | 2 of 2 | `tests/faults/run_faults.sh` (also in CI), commit `604c31a` |
| Mutants, lane | 85% all, 70% control | 93.3% and 100%, survivors 8 and 14 listed in the design review | lane sign-off, lane-r17 |
| Mutants, top | 85% all, 70% control | 96.7% and 85.0%, survivors 17, 96, 97 and 100 listed in the design review | top sign-off, top-r17 |
| Outline, lane | at most 1,950,000 um2 | 1,598.88 x 1,213.38 um, 1,940,049 um2 | lane sign-off, lane-r15 |
| Outline, top | at most 9,540,000 um2 | 7,335.84 x 1,294.02 um, 9,492,724 um2 | top sign-off, top-r17 |
| Lane cells | 17,000 planned, 34,000 ceiling | 21,176 logic cells at synthesis, 30,469 placed, 512,189 um2 | lane-r17 (same as lane-r15) |
| Top's own cells | 12,000 planned, 24,000 ceiling | 7,453 cells at synthesis (2,301 flops) | top-r15 |
| Lane setup, func and bist, slow / typ / fast | no negative slack | +0.530 / +2.835 / +3.487 ns | lane sign-off, lane-r17 |
| Lane hold, all modes, slow / typ / fast | no negative slack | +0.344 / +0.171 / +0.078 ns | lane sign-off, lane-r17 |
| Top setup, func and bist, slow / typ / fast | no negative slack | +0.075 / +2.665 / +3.246 ns | top sign-off, top-r17 |
| Top hold, all modes, slow / typ / fast | no negative slack | +0.397 / +0.215 / +0.101 ns | top sign-off, top-r17 |
| Flat timing, both levels, every mode (own check) | no negative slack | setup +0.075 slow / +3.237 fast, hold +0.347 slow / +0.096 fast | `scripts/flat_timing.sh`, top-r17 |
| Lane clock arrival against the top's mean (own check) | 0.3 ns | +0.060 to +0.101 ns at slow, -0.000 to +0.019 ns at fast | `scripts/flat_timing.sh`, top-r17 |
| Port skew at the top (slow) | 0.5 ns | 0.284 ns | top sign-off, top-r17 |
| Clock slew (typ) | 150 ps | lane 38.7 ps, top 118.9 ps | sign-off, lane-r17 and top-r17 |
| Macro margin, functional paths | 0.5 ns setup | lane 0.530 ns, top 2.753 ns, timed on sign-off's layout, parasitics and constraints | `scripts/macro_margin.sh`, lane-r19 and top-r17 |
| Static IR drop | 1.5% per level | lane 0.04% (0.5 mV) at 46.1 mW; top 0.110% (1.32 mV) at 215.8 mW, each lane counted at its own 46.1 mW | sign-off, lane-r17 and top-r17 |
| DRC, LVS, antennas | clean | lane 0 (862 rules, density not checked), LVS clean (117,229 instances compared), antennas 0; top 0 (590 rules of the main set), LVS clean (220,235 instances compared), antennas 0 | sign-off, lane-r17 and top-r17 |
| Recommended TopMetal2 spacing TM2.bR (own check) | 5 um beside a line over 5 um wide, run over 50 um | 0 markers on the full GDS, lanes included | `scripts/recommended_drc.sh`, top-r17 |
| Strict antenna count (own check) | ratio 200 | 0 markers on both GDS | `scripts/strict_antenna.sh`, lane-r19 and top-r17 |
| Lane input diodes joined below Metal4 (own check) | every input | 408 of 408 | `flow/lane/diode_joins.py`, lane-r19 |
| Vector SRAM inputs on the routed base (own figure) | 0.45 ns, 75% of the SRAM's limit | 0 of 864 over, worst 0.177 ns | top ECO log, top-r17 |
| Station clock trees (own check) | 50 um from their loads | gate 13.6 um from its registers' centre, farthest buffer 22.9 um | `scripts/station_trees.py`, top-r17 |
| Minimum metal area at the lanes' edges (own check) | M1.d to M5.d | 0 shapes below | `scripts/edge_min_area.py`, top-r17 |
| Scan chains | 16, within 10% | 1,101 to 1,104 flops (144 to 146 top, 957 to 958 lane), all shift | `scripts/check_floorplan.py --level top`, `scripts/scan_shift_sim.py top`, top-r17 |
| Sign-off verdict | SIGNOFF PASS | lane and top PASS, each also with `--release` | lane-r19 and top-r17 |

## Status

Release 1.3 (runs lane-r19 and top-r17, commit `e57579d` for the layout
and `604c31a` for the bench) is signed off at both levels: SIGNOFF PASS
for `mci_lane` and `mci_top`, plain and with `--release`. The lane's two
runs were repeated with the bench of `604c31a` and passed again. Every
own check passes on it, the reset simulation, scan shift, macro margins,
flat timing, hand-off (`HANDOFF PASS`) and bad-input checks (11 of 11)
among them, and the new recommended-rule check gives 0 TM2.bR markers.
The figures in this file that name lane-r19 or top-r17 come from that
run (`runs/top-r17.rst`), recorded at commit `2830be8`. The lane's other
figures are lane-r17's, whose layout lane-r19 repeats.

Release 1.2 (runs lane-r17 and top-r15, RTL of commit `8c2aa02`) was
signed off at both levels: SIGNOFF PASS for `mci_lane` and `mci_top`,
plain and with `--release`, the top's runs after the lane's and one after
the other. Every own check passes on it: four-state reset simulation, both
floorplan and scan checks, scan shift on both levels, both macro margins,
edge area, station trees, flat timing, the strict antenna count and diode
joins, the hand-off (`HANDOFF PASS`) and the bad-input checks (11 of 11
checks fail on their bad inputs). Its figures were recorded at commit
`d5313c2`, and `make signoff` at commit `476230f` (lane-r18, top-r16)
gave the same layout and figures. The rows of the table above that name
lane-r17 or top-r15 come from those runs. Release 1.1 (runs lane-r16 and
top-r14, commit `afc2228`) was signed off in the same way.

Closed in release 1.3:

* `mci_top:drc:rule/TM2.bR` (13 markers reported on release 1.2): the
  top's TopMetal2 pairs now meet the kit's TM2.bR (5 um beside a line
  wider than 5 um), checked by `make top-recommended-drc` with 0 markers
  on top-r17.
* The bench reports the two RTL faults of design review rows R12-2 and
  R12-3, and `make fault-runs` (in CI) shows it on each patched copy.

Closed in release 1.2:

* The seven stream failures of release 1.1 (design review ECO1-1 to ECO1-8
  and ST-1 to ST-4), each with a bench scenario that fails on release 1.1
  and passes now (`runs/streams.rst`).
* The interface states the rules that the RTL now meets, and fourteen
  statements of the interface, the specification and the test
  description that were open or wrong are settled.
* The top's power counts each lane with its own sign-off's 46.12 mW
  (215.77 mW in all). A top run started before the lane's report exists
  counts the lanes at nothing (31.30 mW), so `make signoff` runs the top's
  sign-off after the lane's.
* Lane mutant survivor 8 has its reason in the design review.

Closed in release 1.1:

* The lanes' clock is balanced at both corners. The channel trunk is a
  tree with the same cells and wire to each channel, along the south
  strip, and its arrivals are estimated with Metal4's wire values. Flat
  timing fails any lane over 0.3 ns (`runs/top-p5.rst`,
  `runs/clock-arrival.rst`).
* The ECO resizes weak drivers of long wires instead of buffering them,
  and runs a second round on the extracted layout of the first, since the
  nets that it reroutes keep the base's parasitics while it repairs.
* Earlier in release 1.0: no top diodes beside the lanes' pins, 0 strict
  antenna markers on both GDS, the vector SRAM inputs driven from their
  own SRAM channels, the station clock trees at their registers, lane
  antennas, the macro-margin script on sign-off's parasitics, the
  exception reasons, the shared scripts, the hand-off views and the BIST
  and scan description (`runs/top-r11.rst`, `runs/lane-r12.rst`).

Open (also in `runs/README.rst`):

* Heavy SRAM outputs are buffered by the ECO (15), not in the floorplan.
* 57 input buffers on the north pins drive 227 to 415 fF into the column
  on the routed base, and the ECO resizes them. The placement does not
  foresee the detours of their wires through the column's crowded north
  end.
* The antenna ECO's mapping of markers to lane inputs is kept, though it
  found nothing in top-r13.
* Each bus register gets a tie cell of its own for its unused reset pin.
* Mutant survivors that the top cannot reach are listed with their
  reasons in the design review.
* The top's sign-off runs DRC with the main rule set only (590 rules).
  The extra sets run outside it: clean on top-r15 (all 862 rules, 4 h,
  `runs/rel12-make.rst`), not yet run on top-r17.
* The kit's recommended rules are checked for TopMetal2 only (the others
  concern MIM capacitors and bipolar devices, which the design does not
  use). The check runs the kit's TM2.bR with its shielding off, since the
  rule as written misses two wide lines side by side.
* `scripts/strict_antenna.sh` prints too high a rule total when markers
  are present (its verdict is not affected).
* `tests/checks/bad_inputs.sh` repeats six lines of its first flat-timing
  case in the second (a shape that `duplicates` lists).
* The top's clock slew at typ is 118.9 ps and its port skew 0.284 ns
  (top-r13: 117.8 ps and 0.201 ns).
* The top's setup margin at slow fell from +0.199 to +0.075 ns, on
  `u_ref_dist.next_active` from the frame copy of `FRAME_LINES` (the line
  decision).
* Format writes acknowledged in line cycles 1,494 to 1,499 of a frame's
  last line, and stream gaps of four to seven frames, are covered only by
  a probe outside the signed-off bench (`runs/streams-probe.rst`), which
  passes. The probe also lists what the interface leaves unsaid there.
* The bench's vector-ready rule for a late block row's read-out fails a
  `vec_ready` of 1 while the stream is still in an earlier block row,
  which the interface allows (those words are discarded). No bench run
  has the stream that far behind, so the rule has not fired.

**RTL freeze** is declared at commit `992237d`. Later RTL changes need a
reason from a report, a review or a failing test. The changes of release
1.2 each have a design-review row and a bench run that failed before.

## Tools

The project needs the tools of the machine it was built on, used where
they are installed:

* `signoff`, the sign-off command. Only its `SIGNOFF PASS` counts as
  signed off.
* OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
  KLayout, and the IHP SG13G2 PDK (`$PDK_ROOT`).
* Verilator (bench), Icarus Verilog 13 (four-state reset simulation),
  Python 3 with pytest (installed by `.ci/run`), and `patch` (installed
  by `.ci/run` if missing).

## Test command

```
make ci
```

`.ci/run` installs pytest and calls it. It runs the model tests, the
tests of the project's own checks (`tests/checks`), the four-state reset
simulation, `signoff run --only lock,design,bench,coverage,mutants` on
`mci_top` and `--only lock,design,bench` on `mci_lane`, the bench on
each planted RTL fault of `tests/faults` (`make fault-runs`), the lane flow
through placement, the floorplan and scan target check, the scan shift
simulation of the placed lane, and `signoff run --early` on the placed
lane and on the synthesized top.

`make signoff` rebuilds both levels from a clean checkout. It builds the
lane to GDS and views, then runs the lane's sign-off and release runs
beside the top's flow, which needs only the lane's views. The top goes
through the routed base, the ECO (`make top-eco`) and the antenna ECO
(`make top-antenna-eco`). Its sign-off then runs, and after it the top's
release run beside the project's own checks with the hand-off views
(`make own-checks`). The antenna checks (`make antenna-checks`: the strict
count on both levels' GDS and the lane's diode joins) run last. The top's
two sign-off runs wait for the lane's, whose report they read, and for
each other, since a top DRC run takes up to 16 GB. The release run, the
own checks and the antenna checks each run to their end even if another
fails. It runs outside CI. Thread counts are pinned, so a rebuild
repeats: the lane's databases come out byte for byte, and the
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
of release 1.3 were written by `make handoff`, within `make signoff`, on
lane-r19 and top-r17. doc/integration.rst
describes the views and derives the lane's budgets.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`common/`, `lane/`, `top/`) |
| `model/` | Python reference model |
| `tb/` | self-checking testbench and SRAM simulation models |
| `tests/` | case generator and generated cases, model tests, lane harness, reset and scan benches, and a bench probe kept as a patch (`tests/probe/`) |
| `constraints/` | SDC by level and mode (`func`, `bist`, `shift`) and the flows' SDC |
| `flow/` | ORFS configurations and hooks by level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and locked limits (a pending list when a check is open) |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records and layout pictures |

Build results go to `build/`, which may be a link to a cache folder.
