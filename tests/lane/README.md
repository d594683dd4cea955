# Lane harness

This harness checks `mci_lane` on its own, without the top. The testbench
`lane_tb.sv` chains four lanes through their forward and return links as
`mci_top` does, drives lane 0's `fwd_in` from a stimulus file and logs the
four pixel streams and the return-link status.

`run_lane.py` builds the testbench with Verilator (the IHP SG13G2 SRAM and
cell models with `FUNCTIONAL` defined), writes the stimulus, renders the same
frame with `model/mci_model.py` and compares every pixel, the line timing and
`STANDIN_COUNT`. Each case renders 16 lines, normally the whole of a 16-line
frame. The rows of the first line's window are primed first, and each line
then gets its line start, its 240 block words at line cycles 4k and row y + 9
in the write window from line cycle 1,010.

```
python3 tests/lane/run_lane.py                 # every case at depths 2, 3 and 4
python3 tests/lane/run_lane.py --depth 2 --case jumps
tests/lane/synth_lane.sh 3                     # Yosys cell, flop and area count
LANE_NETLIST=build/lane_rtl/synth_depth2/mci_lane.v \
  openroad -no_init -exit tests/lane/sta_lane.tcl
```

Everything generated goes to `build/lane_rtl`. The last line of
`run_lane.py` reads `N passed, N failed`, and the exit code is 1 on any
failure.

| Case | What it covers |
| --- | --- |
| `still` | zero vectors |
| `random` | moderate vectors and all occlusion codes |
| `wide` | full-range vectors, so most displacements clamp |
| `jumps` | block-boundary jumps that make depth 2 miss, and a `STANDIN_COUNT` clear of lane 1 |
| `outside` | vectors that point out of the picture at all four edges |
| `phase0` | phase 0 and matte shift 7 |
| `matte` | seed steps at and near the lane seams |
| `halt` | a 40-cycle halt in line 5, which must end that line's stream at once |
| `bist` | a few BIST writes and reads over the link, with one failing compare in every bank |
| `bottom` | lines 1,064 to 1,079 of a 1,080-line frame, with vectors out of the bottom edge |

On the halted line only a prefix of the stream is checked, and
`STANDIN_COUNT` is not compared in that case because the model has no halt.
