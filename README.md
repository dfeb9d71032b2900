# Onawa-PIC

Onawa-PIC is the transfer-function classifier and compositor of one rendering
slice of a volume-rendering accelerator. It takes two ray segments a cycle
from the sampler, looks each up in a pre-integrated transfer-function table
held in eight 256x128 SRAMs, corrects its opacity for the step length, and
composites it front to back into the state of its ray. Finished rays leave on
an 80-bit pixel stream, and rays that reach the opacity threshold are reported
back to the sampler. The block is an ASAP7 hard macro at 1.0 GHz, a 3:1 strip
of 366 x 122 um between the sampler array and the frame writer, implemented
flat as one level, `onawa_pic`.

![Routed layout of release 1.2 with its 96 spare groups marked, run 23b](runs/excerpts/routed_release_1_2_spares_r23.png)

## Releases

| Release | What it is | Commit | Run | Verdict |
|---|---|---|---|---|
| 1.0 | the first hand-off | fb0ecff | 24 (layout of run 23b) | **signed off**: SIGNOFF PASS (29 passed), and `--release` passed (30) |
| 1.1 | 1.0's layout with the segment spacing check, a functional ECO (`doc/eco.rst`) | fb0ecff | 24 (layout of run 23b) | **not signed off**: SIGNOFF OPEN on one tool row, `--release` fails |
| 1.2 | 1.1's layout with spare cells and `scan_en` arcs in its models, no change of function (`doc/eco.rst`, Release 1.2 spare cells) | 411ff4d | 24 (layout of run 23b) | **signed off**: SIGNOFF PASS (30 passed), and `--release` passed (31) |

Release 1.2's equivalence is proved by sign-off against release 1.1's final
netlist, the netlist that it starts from, and its `rtl` check compares it with
release 1.1's patched RTL. Release 1.1's own equivalence with its
resynthesized RTL is not signed off: sign-off's equiv leaves six CRC syndrome
registers undecided (a tool row in `signoff/pending`), and it rests on the
project's two proofs, `eco/register_equiv.py` and `eco/syndrome_trees.py`
(`doc/eco.rst`, Sign-off).

The committed views and `runs/signoff.csv` are those of run 24
(`runs/r24_signoff_bounded_lead.rst`). Its layout is run 23b's
(`runs/r23_sram_clock.rst`), built from a clean checkout of 7bce5ba, whose
stage inputs equal this commit's: its tree stage keeps every SRAM clock pin
within the flops' balancing window and leaves the rest of the SRAM input hold
to hold buffers, so the skew over every sink of the tree is 56.1 ps at SS
(56.2 ps on release 1.2). Sign-off ran on that build with
`make signoff NUM_CORES=12 SIGNOFF_JOBS=3 SIGNOFF_CORES=4 SIGNOFF_ARGS=--record`;
release 1.2's part was stopped for memory and run again alone with
`make signoff-eco2`, and release 1.1's own checks were run again by hand
after that second make had copied their sources anew under them (the run
record gives the details). `--release` ran on release 1.0 at fb0ecff and on
release 1.2 at 411ff4d, the commits that hold their records.

## Targets

Each figure names the run that made it (`runs/`; sign-off's recorded figures
are in `runs/signoff.csv`). Run 24's figures are of run 23b's layout.

| Target | Specification | Release 1.0 (run 24) | Release 1.2 (run 24) |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.0 GHz | setup +5.5 ps at SS (func), +151.0 ps (shift) | setup +5.5 ps at SS (func), +151.0 ps (shift) |
| Hold | met at every corner | +4.5 ps at FF, +13.8 at TT, +21.3 at SS | +8.7 ps at FF, +15.3 at TT, +24.7 at SS |
| Throughput | 2 segments a cycle | 2.000 (`+test=workload`) | 2.000 |
| Notice latency | at most 24 cycles | 23 | 23 |
| Sustained back-pressure run | 25% ready, bit-exact, configuration errors counted | 243,784 cycles, every pixel bit-exact, 1,723 of 8,761 packets corrupted and counted (final netlist) | 246,989 cycles, every pixel bit-exact, 1,723 corrupted packets and 1,453 spacing and 420 other protocol errors counted (final netlist) |
| Cells | about 50,000, `RAYS` from 12 to 24 | 88,045 synthesized, 81,044 logic cells at `RAYS` = 12, the lowest setting | 82,026 logic cells in sign-off's count, which is of release 1.1's final netlist and holds no spare (80,953 for release 1.1, of its synthesis netlist) |
| Outline | 3:1 at 54% starting utilization, die 44,680 to 44,682 um2 | 366.12 x 122.04 um (44,681 um2), 54.07% | the same outline and floorplan |
| SLVT share | at most 32% of cells | 14.83% | 14.69% |
| Skew | within 80 ps, over every sink | 56.1 ps at SS, 41.2 at TT, 33.1 at FF over all 9,746 sinks (9,738 flops and 8 SRAM clock pins); SRAM clock pins 34.4 ps before to 10.0 ps after the flop mean at SS; tree slew 54.0 ps at SS against 60 | 56.2 ps at SS, 41.2 at TT, 33.1 at FF over the same 9,746 sinks, with the 96 spare flops held off the clock; tree slew 54.0 ps at SS |
| Stall and broadcast nets | no exception, slack at both corners | setup +31.6 ps at SS, hold +4.5 ps at FF | setup +31.6 ps at SS, hold +9.2 ps at FF |
| IR drop | 3% per rail, SRAMs at 4 mW | 2.14% (15.0 mV) at 114.2 mW (estimate: SRAM power from its Liberty view and 4 mW) | 2.14% (15.0 mV) at 114.3 mW (estimate) |
| Router markers | none in any routing stage | 0 after detailed route and after the ECO stage (run 23b) | 0 after the spare stage (run 23b) |
| Spares | a spare of each kind within about 30 um of any logic cell, about 1% of the logic cells | - | 96 groups: 864 spares, 1.07% of release 1.1's 80,953 logic cells, and 96 tie cells; every one of the 109,518 logic cells within 21.0 um of a spare of each kind (`make spare-distance`) |
| `scan_en` timing | arcs in the functional models, read back against 200 ps | - | setup 610.4 ps at SS against 770, `scan_en` to `scan_out` arc 46.8 to 114.0 ps against 10 to 570 (`doc/integration.rst`) |
| ECO changes | cells moved 0 (own goal) | - | 960 added, 0 moved, 212 nets rerouted; every register's clock within 0.44 ps of release 1.1 (run 23b) |
| Abstract | unchanged for the chip | the LEF | release 1.0's LEF byte for byte |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| Release | `signoff run --release`, nothing open | SIGNOFF PASS, 30 passed (at fb0ecff) | SIGNOFF PASS, 31 passed (at 411ff4d) |

## Closed and open

Closed:

- Skew over every sink: the clock check takes the skew over the flops and the
  SRAM clock pins at each corner (`scripts/clock_skew.tcl`), and the tree
  stage bounds each SRAM's lead by the flops' balancing window
  (`doc/floorplan.rst`, Clock tree plan). All three releases were signed off
  again on that layout (run 24), and the clock check passed on each in both
  modes.
- Release 1.2's final tree is judged with the spare report read
  (`eco/spare_tree.tcl`, `logs/6_final_tree.log`), since release 1.0's final
  script counts the tied spare flops as flops without a clock.
- Spare cells: 96 groups placed by query on release 1.1's routed database,
  legalized into free sites with every other cell locked, tie nets routed with
  0 router markers, fill again; spare report in
  `views/release_1_2/onawa_pic_spares.txt` (`doc/floorplan.rst`, Spare cells;
  `doc/eco.rst`, Release 1.2 spare cells and Making a metal-only change).
- `scan_en` arcs in the functional models at SS and FF, read back against
  their budgets (`doc/integration.rst`, Scan enable in release 1.2).
- Sign-off's frozen check keeps ports, pins, pin order, outline, placement,
  clock tree and logic, with the 96 spare flops as its one `except` entry.
- The scan, tree and spare distance checks read the spare report, each seen
  to fail on a bad input (`doc/eco.rst`).
- The review's findings G1 to G5 with their tests (`doc/design_review.rst`).

Still open:

- Release 1.1's equiv tool row: six syndrome registers undecided by sign-off's
  SAT limit (`signoff/pending`; runs 18, 19, 21, 22 and 24).
- Sign-off's DRC deck judges a draw of 97 of the 481 windows. On release 1.2's
  layout of run 24 the default draw and seeds 2 to 4 passed with 0 violations
  and checked 228 windows together; 39 of the 96 spare groups
  have cells in windows that no draw checked
  (`runs/excerpts/drc_windows_r24_release_1_2.txt`). Releases 1.0 and 1.1 of
  that layout were judged by the default draw alone.
- `make signoff` has not run as one command from a clean checkout with this
  tree stage: run 23b built the stages and run 24 signed off on that build,
  with release 1.2's part run on its own (run 22 did so for the tree stage
  before it, in 4 h 40 min on a faster machine).
- The detailed router moved the wires of two clock nets beside the tie nets in
  the spare stage (arrivals within 0.44 ps).
- The design has 88,045 synthesized cells against the estimate of about
  50,000, at the lowest `RAYS` setting (`doc/floorplan.rst`, Cells by unit).
- The duplicates tool lists repeats of release 1.0's and 1.1's stage scripts
  in release 1.2's, and `eco/spare_tree.tcl` repeats seven lines of the
  final script's timing set-up; those scripts are stamp inputs of the earlier
  releases and were left in place.

## Using the repository

The project needs the installed tools of its machine: the `signoff` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout's Python
module (`$PYTHON_EXE`), Python 3, GNU `patch` and GNU `time`. CI installs
`make`, Python 3, Tcl, `patch` and `time` where they are missing.

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, `signoff run --only lock,design,bench,coverage,mutants` for release 1.0 and for release 1.1's patched copy (with a second mutant draw), the sustained run on both RTLs, synthesis through placement, `signoff run --early` and the floorplan check |
| `make signoff` | every stage of the three releases and their views, each release's `signoff run`, the read-back of release 1.1's and 1.2's views, the own checks on their layouts and the proof of release 1.1's syndrome registers, every stage built one at a time and then two releases judged at a time (`SIGNOFF_JOBS`, 2; `SIGNOFF_CORES`, 6, sets each signoff run's jobs), peaking at 38.9 GB in run 22 (three runs at four jobs each reached 39.2 GB in run 24 and one was stopped); `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `NUM_CORES` sets the threads (12 for the committed views) |
| `make final`, `make eco1-final`, `make eco2-final` | release 1.0's flow, release 1.1's ECO and release 1.2's spare stage, each to its final database (release 1.2's with its tree log), into `build/onawa_pic`, `build/onawa_pic_eco1` and `build/onawa_pic_eco2` |
| `make views`, `make eco1-views`, `make eco2-views`, `make read-views` | the hand-off views of each release, and their read-back against the port budgets (`READ_VIEWS_SCAN_EN=1` for release 1.2's models) |
| `make own-checks` | scan shift, four-state reset check, sustained run on the final netlist, SLVT share, utilization, stall and broadcast slack, clock skew over every sink of the tree (flops and SRAM clock pins) and tree slew; with `CHECK_SPARES` naming a spare report, the scan and tree checks hold its spare flops off the chains and the clock, and `make spare-distance` runs too |
| `make spare-distance` | the distance from every logic cell to the nearest spare of each kind (limit 30 um), and each listed spare's master, place, dont_touch, tied inputs and open output |
| `make drc-draws`, `make eco2-drc-draws` | further DRC draws of sign-off's deck on a judged build, and the windows that the draws check together, with the spare groups in windows never drawn |
| `make eco1-register-equiv`, `make eco1-syndrome-trees` | the two own proofs of release 1.1's syndrome registers (SAT, 30 minutes; parities, seconds) |
| `make unit-size` | cells and area of the synthesized netlist by unit |
| `scripts/compare_builds.py A B` | every stage database, netlist, extraction, GDS and view of two builds, file by file (dates aside) |
| `scripts/netlist_cells.py` | netlist cells by family and master, counted as sign-off's size check counts logic cells |
| `scripts/signoff_excerpt.py` | a short excerpt of signoff runs for the run records: each check's status, its items that did not pass and its notes, from `report.json` |
| `make sustained`, `make eco1-sustained` | the sustained back-pressure run on release 1.0's and 1.1's RTL |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

Make `build/` a link to a folder outside the checkout if you want builds to
survive a clean clone. CI (`.ci/run`, which calls `make ci` from a clean
checkout with an empty `HOME`) passed on cafcf98 in 1,982 s, and from a
clean clone of e7a97aa with an empty `HOME` on the machine of run 24 in
2,073 s. `make ci` runs the flow through placement, so the tree stage and
sign-off are judged by the runs above and not by CI.

## Documents

- `doc/specification.rst`: arithmetic, pipeline, units, reset.
- `doc/interface.rst`: ports, formats, opcodes, slot states, segment spacing, ordering, reset.
- `doc/floorplan.rst`: outline, cells by unit, SRAMs, pins, power grid, scan, clock plan, spare cells.
- `doc/constraints.rst`: clocks and port budgets by mode, exceptions.
- `doc/eco.rst`: release 1.1's functional ECO and release 1.2's spare cells, with a metal-only change.
- `doc/integration.rst`: what each release changes for the chip, hand-off views, placement, power, clock and port timing.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `tb/README.rst`: bench runs, the sustained run, mutants.
- `runs/README.rst`: run table and records; the release runs are 15 (1.0), 18 (1.1) and 21 (1.2).
