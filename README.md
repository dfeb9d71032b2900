# Onawa-PIC

Onawa-PIC is the transfer-function classifier and compositor of one rendering
slice of a volume-rendering accelerator. It takes two ray segments a cycle
from the sampler, looks each up in a pre-integrated transfer-function table
held in eight 256x128 SRAMs, corrects its opacity for the step length, and
composites it front to back into the state of its ray. Finished rays leave on
an 80-bit pixel stream, and rays that reach the opacity threshold are reported
back to the sampler. The block is an ASAP7 hard macro at 1.0 GHz, a 3:1 strip
of 366 x 122 um between the sampler array and the frame writer.

![Routed layout of run 15](runs/excerpts/routed.png)

The design is one level, `onawa_pic`, implemented flat, so flat timing across
a hierarchy does not arise. It is **signed off**: `make signoff NUM_CORES=12
SIGNOFF_ARGS=--record` from a clean checkout of commit 255984c with an empty
build folder gave SIGNOFF PASS (29 checks passed; not applicable: frozen,
antenna, levels, faults, and record, which `--record` writes instead of
comparing) and the project's own checks passed, in 2 h 16 min on 12 threads
(run 15). That commit is **release 1.0**: `signoff run --release` on the same
build then gave SIGNOFF PASS with 30 checks passed and nothing open. The
picture shows run 15's routed layout, with the supply nets left out.

## Targets

Each figure names the run and commit that made it. Runs are recorded in
`runs/`; sign-off's recorded figures are in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.0 GHz | setup +14.6 ps at SS (func), +150.2 ps (shift); met in both modes at every corner | r15 sign-off (255984c) |
| Hold | met at every corner | +2.6 ps at FF, +11.6 ps at TT, +20.1 ps at SS, both modes | r15 sign-off |
| Throughput | 2 segments a cycle | 2.000 | r15 sign-off bench, `+test=workload` |
| Notice latency | at most 24 cycles | 23 | r15 sign-off bench |
| Sustained back-pressure run | 25% ready, bit-exact, configuration errors counted | 243,784 cycles, 301,640 segments, every pixel bit-exact, 1,723 of 8,761 packets corrupted and 1,723 counted | r15 own checks (final netlist) |
| Cells | about 50,000, `RAYS` from 12 to 24 | 75,517 at `RAYS` = 16 (first synthesis); 88,045 synthesized and 81,044 logic cells routed at `RAYS` = 12, the lowest setting and so the nearest to the estimate (cells by unit in `doc/floorplan.rst`) | r01, r02; r15 size check |
| Outline | 3:1 at 54% starting utilization, die 44,680 to 44,682 um2 | 366.12 x 122.04 um (44,681 um2), 54.07% | r15 sign-off goals and own checks |
| SLVT share | at most 32% of cells | 15.16% routed | r15 own checks |
| Skew | within 80 ps | 58.6 ps (sign-off); 44.7 ps at SS, 33.2 at TT, 27.6 at FF over the flops (own check); tree slew at most 52.0 ps at SS against 60 | r15 sign-off and own checks |
| Stall and broadcast nets | no exception, slack at both corners | setup +33.3 ps at SS, hold +8.1 ps (estimate, into an SRAM pin) at FF (table in `runs/excerpts/stall_slack_r15.txt`) | r15 own checks |
| IR drop | 3% per rail, SRAMs at 4 mW | 2.17% on the worse rail (15.2 mV) at 114.2 mW (estimate: SRAM power from its Liberty view and 4 mW), fed through 16 um bump pads | r15 sign-off |
| Router markers | none in any routing stage | 0 after detailed route, 0 after the ECO stage | r15 flow |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, own checks pass | r15, commit 255984c |
| Release | `signoff run --release`, nothing open | SIGNOFF PASS, 30 checks passed | r15, release 1.0 = commit 255984c |

## Status

Closed:

- Specification (`doc/specification.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`), reference model and generated cases.
- Full RTL at `RAYS` = 12, bench of eleven runs, the sustained back-pressure
  run (on the RTL in CI, on the final netlist in `make signoff`), mutants and
  coverage in CI. The bench checks that no SRAM is accessed in a stalled
  cycle, so the two mutants of the chip enable's stall term are caught.
- Constraints by mode, synthesis, floorplan, power grid, scan swap and
  stitching, port buffers, placement within 5% of the period at SS.
- CI (`.ci/run`, which calls `make ci`) green from a clean clone with an empty
  `HOME` in 15 min 7 s (commit b38dd64, which builds the flow and bench of
  release 1.0).
- RTL freeze at commit 33d1043, with the outline of 366.12 x 122.04 um
  (`doc/specification.rst`, RTL freeze), now a locked goal.
- Clock tree without a non-default rule, routing with no overflow and 0
  router markers, ECO with 0 markers (both stages fail on any marker), fill
  and GDS, all from a clean checkout in one `make signoff` (run 15). Each
  stage's stamp holds its inputs, the environment settings and the tool's
  version, and the ECO stage reads only the routing stage's extraction.
- Sign-off: SIGNOFF PASS in both modes at every corner, and the own checks
  (scan shift through the 8 chains, four-state reset, sustained run on the
  final netlist, SLVT share, utilization, stall and broadcast slack, clock
  skew and tree slew) pass (run 15).
- Hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF at SS and FF,
  SDC of both modes) built by `make views` and read back by `make
  read-views` (`doc/integration.rst`); the LEF and the two Liberty files are
  committed in `views/` and held to each rebuild by sign-off's rebuilt check.

Open (none of these fails a check; each is a weakness to know):

- Hold at FF has +2.6 ps of slack at sign-off. The ECO stage's hold repair
  asked for 5 ps and reported 5.9 ps at its worst endpoint before routing
  again, and the flow read 2.6 ps after. 17 of the 20 worst hold paths start
  at lane 0's SRAM hold register, whose clock gate the ECO stage upsized for
  slew; they were not examined path by path (`runs/r15_closing_release.rst`).
- The flow's own tree check read 75.8 ps of slew at one clock gate on run 14's
  layout where the own clock-skew check read 52.0 ps as the worst pin; the ECO
  stage now upsizes on the flow's reading, and the two readings were not
  reconciled (`runs/r14_rebuild.rst`).
- Mutant draws other than the default and seeds 2 and 3 leave seven survivors
  (seeds 4 to 8), each argued in `tb/README.rst`. Six change no output; the
  seventh (7/102) changes one only when a segment breaks the five-beat
  spacing of the interface, which the block does not check and whose outcome
  the specification leaves open.
- Sign-off's DRC deck runs on a draw of 97 of the die's 481 windows. On run
  15's layout the default draw and a draw with `--seed 2` passed (`signoff run
  --only drc --seed 2`, 16 min); how much of the die the draws cover together
  was not established. The router's own check (0 markers in both routing stages) is
  the full-die figure. `drt::check_drc` on the whole die needed more than
  46 GB and was not used.
- The ECO stage keeps its clear-and-retry loop for DRT-1231, which has not
  been triggered since run 11.
- The functional timing models have no arc for the scan ports; the shift mode
  is timed flat from the netlist, SPEF and `onawa_pic_shift.sdc`.
- The design has 88,045 synthesized cells against the statement of work's
  estimate of about 50,000, at the lowest `RAYS` setting; opacity correction
  takes 42,344 of them (`doc/floorplan.rst`, Cells by unit).

## Using the repository

The project needs the installed tools of its machine: the `signoff` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, Python 3 and GNU
`time`. CI installs `make`, Python 3, Tcl and `time` where they are missing.

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the sustained run on the RTL, synthesis through placement, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make place`, `make final` | the flow stage by stage, into `build/onawa_pic/` |
| `make signoff` | every stage, the hand-off views and the full `signoff run`, then the project's own checks and the worst-path lists (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `NUM_CORES` sets the threads; 2 h 16 min on 12 threads and 20 GB at the ECO stage) |
| `make own-checks` | scan shift, four-state reset check, sustained run on the final netlist, SLVT share, utilization, stall and broadcast slack, clock skew and tree slew |
| `make views`, `make read-views` | the hand-off views, and their read-back against the port budgets |
| `make unit-size` | cells and area of the synthesized netlist by unit |
| `make sustained` | the sustained back-pressure run on the RTL |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

Make `build/` a link to a folder outside the checkout if you want builds to
survive a clean clone.

## Documents

- `doc/specification.rst`: arithmetic, pipeline, units, reset.
- `doc/interface.rst`: ports, formats, opcodes, slot states, ordering, reset.
- `doc/floorplan.rst`: outline, cells by unit, SRAMs, pins, power grid, scan, clock plan.
- `doc/constraints.rst`: clocks and port budgets by mode, exceptions.
- `doc/integration.rst`: hand-off views, placement, power, clock and port timing at the chip level.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `tb/README.rst`: bench runs, the sustained run, mutants.
- `runs/README.rst`: run table and records.
