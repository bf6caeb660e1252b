# Kolyma-EFC

Kolyma-EFC is an event-vision filter and compressor chip in IHP SG13G2. It sits beside a 240 x 180 event sensor, collects each 10 us window of events into a bitmap held in eight two-port SRAMs, drops isolated events with a 3 x 3 same-polarity coincidence filter, counts the survivors in 4 x 4 cells, max-pools the counts 2 x 2 and sends each window to the host as one Huffman-coded packet on a 16-bit bus with a forwarded clock. It runs at 100 MHz, takes 100 Mevent/s, and is built flat as one level, `kolyma_efc`, with its 74-pad ring.

![placed layout](doc/images/placement.png)

The design is **not signed off**. The layout has been taken through placement; the clock tree, routing, GDS and the whole sign-off run are the next work, and every open item is listed below and in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| core clock | 100 MHz at 1.08 V, 125 C, 0.3 ns setup uncertainty, 5% OCV | placed worst setup slack +1.153 ns in `func` and `mbist`, +3.794 ns in `scan_shift`, ideal clocks | `make report-place`, placement of commit `9ae5b27` |
| size | about 31,000 cells, `SCAN_WORDS` 2 to 4 | 20,083 logic cells at 4 words (0.44 mm2); Yosys gave 19,077 at 4 and 15,708 at 2, so 4 is nearest | flow synthesis; `runs/placement_timing.rst` |
| swap to set clear | under 760 cycles | 726 cycles (`FIGURE scan_cycles`) | bench `+test=workload` |
| lost events at 100 Mevent/s | 0 | 0 (`FIGURE lost_events`) | bench `+test=workload` |
| outline | 1.7:1, 52% utilization | die 2365 x 4021 um, core 1625 x 3277 um, 53.2% placed | `checks/floorplan.tcl` on the placement |
| keep-out | 350 um, no cell, nothing below TopMetal1 | empty | `checks/floorplan.tcl` |
| static drop | 1.6% per rail at peak | 0.90% (flow estimate at 0.1 W, not the sign-off figure) | `make ir-estimate`, `runs/strap_pitch.rst` |
| coverage | 90% of lines and branches | 99.5% lines, 99.0% branches | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | `signoff run --only mutants`, `runs/function.rst` |

## Use

The project needs the installed `signoff` command (the sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout. `build/` is not committed; make it a link to a scratch folder if the checkout is small.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: installs what is missing and runs `make ci` |
| `make ci` | lock, design, bench, coverage and mutants; the flow through global placement with its checks; the early constraint run on that placement |
| `make place` | synthesis, scan replacement, floorplan, grid and placement |
| `make model` | the two Murphi models (needs Debian's `rumur`; outside CI) |
| `make checks`, `make checks-bad` | the project's own sign-off scripts on the final layout, and their bad inputs |

## Documents

- `doc/interface.rst`: pins, resets, windows, packets, SPI and registers
- `doc/plan.rst`: units, pipeline, memories, clocks, floorplan and grid, with the derivations
- `doc/constraints.rst`: clocks, port budgets and every timing exception
- `doc/models.rst`: the protocol models and what they found
- `doc/design_review.rst`: the review findings and the runs that cover them
- `runs/`: the run table and the records of the runs that decided something

## Open

- Clock tree, routing, fill, seal ring and GDS are not done, so sign-off has judged only function and constraints so far.
- The locked limits set `cells = 62000` as the planned size, which with the tool's ratio of 1.5 allows 93,000 cells. The requirements plan 31,000, so `signoff/kolyma_efc.toml` tightens `size_ratio` to 0.75, which holds synthesis to 46,500.
- Six mutants survive (`runs/function.rst`). Two of them show a gap in the bench: a `FILTER_MIN` write in the first five cycles of a scan.
