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

The routed lane (1,598.88 x 1,213.38 um): previous-frame banks on the
west, next-frame banks on the east, and the logic band between them.

## Status

The design is **not signed off**. The lane partition `mci_lane` is
routed to GDS and its whole sign-off run (lane-r9) gave **SIGNOFF PASS**
(28 checks passed; DRC without the density deck, which the tool notes it
did not check). The top `mci_top` is placed; its clock tree, routing, GDS
and sign-off are still to do, so the block as a whole is not signed off.
Figures come from the runs recorded in `runs/`: the lane runs on the RTL
of commit `ccfe13e` (behaviour unchanged since), the lane sign-off at
commit `ed0ee2e`, and the top placement at commit `04543a1`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Line throughput (`bench_line_cycles`) | exactly 1,500 cycles | 1,500 | bench run `workload` |
| BIST time (`bench_bist_cycles`) | at most 20,000 cycles | 10,298 | bench run `bist` |
| Bench runs | all pass | 11 of 11 | `signoff --only bench` |
| Coverage, lines and branches | 90% | passes | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 | passes, 2 survivors shown unable to change an output | `signoff --only mutants` |
| Lane cells | 17,000 planned, 34,000 ceiling | 21,172 at synthesis, 30,056 routed | lane flow |
| Top's own cells | 12,000 planned, 24,000 ceiling | 6,669 at synthesis | top flow |
| Gather depth | 2 to 4, nearest 17,000 cells | 2 | lane synthesis |
| Lane utilization at floorplan | 52% | 51.9% | `scripts/check_floorplan.py` |
| Lane setup, func and bist, slow / typ / fast | no negative slack | +0.173 / +2.78 / +3.42 ns | lane sign-off, run lane-r9 |
| Lane hold, all modes, slow / typ / fast | no negative slack | +0.359 / +0.186 / +0.090 ns | lane sign-off, run lane-r9 |
| SRAM clock lead over its registers | at least 0.85 ns slow | 1.147 ns slow, 0.512 ns fast | `flow/lane/clock_report.tcl`, run lane-r8 |
| Macro margin, functional paths | 0.5 ns setup | 0.237 ns (lane, `lane_id` to `A_MEN`) | `scripts/macro_margin.sh lane`, open |
| Lane static IR drop | 1.5% per rail | 0.04% (0.5 mV) at 46.2 mW | lane sign-off, run lane-r9 |
| Lane DRC, LVS, antennas | clean | clean (density not checked), LVS clean, 0 antennas | lane sign-off, run lane-r9 |
| Lane sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | `signoff run signoff/mci_lane.toml`, run lane-r9 |
| Top setup, placed, slow corner | WNS no worse than -0.5 ns | +2.07 ns, TNS 0 | run top-p1 |
| Scan chains | 16, within 10% | 16 chains of 1,098 to 1,100 flops | `scripts/scan_shift_sim.py top`, placed top with routed lane |
| Flat timing across both levels | no negative slack | not run (top not routed) | `scripts/flat_timing.sh`, open |

Open items are listed at the end of `runs/README.rst`. `signoff/pending`
holds no row, because the lane has no failing item and the top has not
been run.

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
four-state reset simulation, `signoff run --only lock,design,bench,coverage,mutants`
on `mci_top` and `--only lock,design,bench` on `mci_lane`, the lane flow
through placement, the floorplan and scan target check, the scan shift
simulation of the placed lane, and `signoff run --early` on the placed
lane and on the synthesized top. It takes about 11 minutes.

`make signoff` rebuilds both levels from a clean checkout and runs the
sign-off command and the project's own scripts. It takes hours and runs
outside CI. The top's stages after placement (`top-cts`, `top-route`,
`top-final`) still use the flow's stock settings and have not been run.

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
