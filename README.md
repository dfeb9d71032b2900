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

![Routed layout of release 1.2 with its 96 spare groups marked, run 21](runs/excerpts/routed_release_1_2_spares.png)

## Releases

| Release | What it is | Commit | Run | Verdict |
|---|---|---|---|---|
| 1.0 | the first hand-off | 255984c | 15, again in 18, 21 and 22 | **signed off**: SIGNOFF PASS, `--release` passed; misses the skew target over all sinks |
| 1.1 | 1.0's layout with the segment spacing check, a functional ECO (`doc/eco.rst`) | 886aab3 | 18, again in 21 and 22 | **not signed off**: SIGNOFF OPEN on one tool row, `--release` fails |
| 1.2 | 1.1's layout with spare cells and `scan_en` arcs in its models, no change of function (`doc/eco.rst`, Release 1.2 spare cells) | 0a31690 | 21, again in 22 | **signed off**: SIGNOFF PASS (30 passed), and `--release` passed (31); misses the skew target over all sinks |

Release 1.2's equivalence is proved by sign-off against release 1.1's final
netlist, the netlist that it starts from, and its `rtl` check compares it with
release 1.1's patched RTL. Release 1.1's own equivalence with its
resynthesized RTL is not signed off: sign-off's equiv leaves six CRC syndrome
registers undecided (a tool row in `signoff/pending`), and it rests on the
project's two proofs, `eco/register_equiv.py` and `eco/syndrome_trees.py`
(`doc/eco.rst`, Sign-off).

Run 22 (`runs/r22_one_command.rst`) rebuilt and signed off the three
releases with one command, `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`,
on a clean checkout of 4b8ba0f with an empty build folder and an empty
`HOME`, in 4 h 40 min: release 1.0 SIGNOFF PASS, release 1.1 SIGNOFF OPEN on
its tool row alone, release 1.2 SIGNOFF PASS with every own check passing.
Every stage database and view equals run 21's byte for byte (the dates in
SPEF and GDS aside), and the run wrote `runs/signoff.csv` again unchanged.
`signoff run signoff/onawa_pic_eco2.toml --release` on the same build at
4b8ba0f, which holds that record, gave SIGNOFF PASS with 31 checks passed, as
in run 21 (`runs/r21_release_1_2.rst`) at 0a31690.

Those layouts miss the 80 ps skew target once it is judged over every sink
of the tree, since the target exempts none: their tree stage clocked each SRAM
early by its whole hold shortfall, up to 117.2 ps before the flop mean at SS.
Since 44197bb the clock check takes the skew over the flops and the SRAM clock
pins, and since 7bce5ba the tree stage bounds each SRAM's lead by the flops'
balancing window and leaves the rest of the SRAM input hold to hold buffers.
Run 23 (`runs/r23_sram_clock.rst`) built the three releases with that tree
stage: the skew over all sinks is 56.1 ps at SS and 33.1 ps at FF on release
1.0's and 1.1's final layouts, and 56.2 ps and 33.1 ps on release 1.2's,
with its spare flops held off the clock. That layout is not signed off yet:
sign-off judged it with `--only` selections
that leave out `rebuilt` and the function checks: every layout, deck, timing
and equivalence check that ran passed on all three releases (release 1.1's
equiv open on its tool row), and each run failed only on the two bench
figures of its goals, which those selections do not measure. Release 1.2 of
run 23 gave setup +5.5 ps at SS, hold +8.7 ps at FF, 960 cells added and 0
moved, DRC 0 on its 97 windows. The
committed views are run 23b's, of all three releases (the LEF unchanged);
`runs/signoff.csv` is still runs 21 and 22's until a whole sign-off of the
new layout records it.

## Targets

Each figure names the run that made it (`runs/`; sign-off's recorded figures
are in `runs/signoff.csv`). Run 22 at 4b8ba0f gave every release 1.2 figure
below again, from databases equal to run 21's.

| Target | Specification | Release 1.0 (run 15) | Release 1.2 (runs 21 and 22) |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.0 GHz | setup +14.6 ps at SS (func), +150.2 ps (shift) | setup +14.8 ps at SS (func), +150.2 ps (shift) |
| Hold | met at every corner | +2.6 ps at FF, +11.6 at TT, +20.1 at SS | +9.0 ps at FF, +14.8 at TT, +23.8 at SS |
| Throughput | 2 segments a cycle | 2.000 (`+test=workload`) | 2.000 |
| Notice latency | at most 24 cycles | 23 | 23 |
| Sustained back-pressure run | 25% ready, bit-exact, configuration errors counted | 243,784 cycles, every pixel bit-exact, 1,723 of 8,761 packets corrupted and counted (final netlist) | 246,989 cycles, every pixel bit-exact, 1,723 corrupted packets and 1,453 spacing and 420 other protocol errors counted (final netlist) |
| Cells | about 50,000, `RAYS` from 12 to 24 | 88,045 synthesized, 81,044 logic cells at `RAYS` = 12, the lowest setting | 82,024 logic cells in sign-off's count, which is of release 1.1's final netlist and holds no spare (80,953 for release 1.1, of its synthesis netlist); release 1.2's final netlist has 82,792 by the same rule (run 22) |
| Outline | 3:1 at 54% starting utilization, die 44,680 to 44,682 um2 | 366.12 x 122.04 um (44,681 um2), 54.07% | the same outline and floorplan |
| SLVT share | at most 32% of cells | 15.16% | 15.00% |
| Skew | within 80 ps, over every sink | **missed**: over all sinks 142.8 ps at SS, 105.7 at TT, 85.8 at FF on the routed database of this tree stage (run 23a), the SRAM clock pins up to 117.6 ps before the flop mean; 58.6 ps over the flops alone; tree slew 50.1 ps at SS against 60 | **missed**: over all sinks at least 117.2 ps at SS (SRAM clock pins 55.6 to 117.2 ps before the flop mean, run 22); 58.5 ps over the flops alone; tree slew 50.2 ps at SS |
| Stall and broadcast nets | no exception, slack at both corners | setup +33.3 ps at SS, hold +8.1 ps at FF | setup +33.4 ps at SS, hold +9.9 ps at FF (`runs/excerpts/stall_slack_r21.txt`) |
| IR drop | 3% per rail, SRAMs at 4 mW | 2.17% (15.2 mV) at 114.2 mW (estimate: SRAM power from its Liberty view and 4 mW) | 2.17% (15.2 mV) at 114.2 mW (estimate) |
| Router markers | none in any routing stage | 0 after detailed route and after the ECO stage | 0 after the spare stage |
| Spares | a spare of each kind within about 30 um of any logic cell, about 1% of the logic cells | - | 96 groups: 864 spares, 1.07% of release 1.1's 80,953 logic cells, and 96 tie cells; every logic cell within 21.1 um of a spare of each kind (`make spare-distance`) |
| `scan_en` timing | arcs in the functional models, read back against 200 ps | - | setup 600.1 ps at SS against 770, scan_en to scan_out arc 47.0 to 118.2 ps against 10 to 570 (`doc/integration.rst`) |
| ECO changes | cells moved 0 (own goal) | - | 960 added, 0 moved, 0 resized, 0 removed, 194 nets rerouted; every register's clock within 0.43 ps of release 1.1 |
| Abstract | unchanged for the chip | the LEF | release 1.0's LEF byte for byte |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (run 15; again in runs 18 and 21) | SIGNOFF PASS, 30 passed |
| Release | `signoff run --release`, nothing open | SIGNOFF PASS | SIGNOFF PASS, 31 passed (run 21 at 0a31690, run 22 at 4b8ba0f) |

## Closed and open

Closed in release 1.2:

- One `make signoff` from a clean checkout rebuilt and judged all three
  releases (run 22).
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

- Skew: the signed-off layouts of runs 15 to 22 miss the 80 ps target over
  all sinks (see Targets). Run 23's layout, from the tree stage of 7bce5ba,
  meets it in every stage report (56.2 ps at SS and 33.1 ps at FF over all
  9,746 sinks of release 1.2's final layout) but is not signed off:
  release 1.1 and 1.2 were judged only by `--only` selections, and neither `--release` nor the own checks on release 1.2 ran.
  The machine of run 23 took about twice run 22's time for each stage, so
  a whole `make signoff` there would take about nine hours.
- Release 1.1's equiv tool row: six syndrome registers undecided by sign-off's
  SAT limit (`signoff/pending`; runs 18, 19 and 21).
- Sign-off's DRC deck judges a draw of 97 of the 481 windows. On release
  1.2 the default draw and seeds 2 to 17 all passed and checked 326 windows
  together (releases 1.0 and 1.1: 324); 18 of the 96 spare groups have cells
  in the other 155, listed in run 22's record (`make eco2-drc-draws`).
- The detailed router moved the wires of three clock nets beside the tie nets
  (arrivals within 0.43 ps), as release 1.1's stage moved two.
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
| `make signoff` | every stage of the three releases and their views, each release's `signoff run`, the read-back of release 1.1's and 1.2's views, the own checks on their layouts and the proof of release 1.1's syndrome registers, every stage built one at a time and then two releases judged at a time (`SIGNOFF_JOBS`, 2; `SIGNOFF_CORES`, 6, sets each signoff run's jobs), peaking at 38.9 GB in run 22; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `NUM_CORES` sets the threads (12 for the committed views) |
| `make final`, `make eco1-final`, `make eco2-final` | release 1.0's flow, release 1.1's ECO and release 1.2's spare stage, each to its final database (release 1.2's with its tree log), into `build/onawa_pic`, `build/onawa_pic_eco1` and `build/onawa_pic_eco2` |
| `make views`, `make eco1-views`, `make eco2-views`, `make read-views` | the hand-off views of each release, and their read-back against the port budgets (`READ_VIEWS_SCAN_EN=1` for release 1.2's models) |
| `make own-checks` | scan shift, four-state reset check, sustained run on the final netlist, SLVT share, utilization, stall and broadcast slack, clock skew over every sink of the tree (flops and SRAM clock pins) and tree slew; with `CHECK_SPARES` naming a spare report, the scan and tree checks hold its spare flops off the chains and the clock, and `make spare-distance` runs too |
| `make spare-distance` | the distance from every logic cell to the nearest spare of each kind (limit 30 um), and each listed spare's master, place, dont_touch, tied inputs and open output |
| `make drc-draws`, `make eco2-drc-draws` | further DRC draws of sign-off's deck on a judged build, and the windows that the draws check together, with the spare groups in windows never drawn |
| `make eco1-register-equiv`, `make eco1-syndrome-trees` | the two own proofs of release 1.1's syndrome registers (SAT, 30 minutes; parities, seconds) |
| `make unit-size` | cells and area of the synthesized netlist by unit |
| `scripts/compare_builds.py A B` | every stage database, netlist, extraction, GDS and view of two builds, file by file (dates aside) |
| `scripts/netlist_cells.py` | netlist cells by family and master, counted as sign-off's size check counts logic cells |
| `make sustained`, `make eco1-sustained` | the sustained back-pressure run on release 1.0's and 1.1's RTL |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

Make `build/` a link to a folder outside the checkout if you want builds to
survive a clean clone. CI (`.ci/run`, which calls `make ci`) passed from a
clean clone of 6901d19 with an empty `HOME` in 18 min 5 s. The later commits
change the clock check and the tree stage, which `make ci` does not run (its
placement only hashes the clock check as a stage input), besides documents
and run records; CI has not run on them yet.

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
