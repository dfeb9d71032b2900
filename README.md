# Onawa-PIC

Onawa-PIC is the transfer-function classifier and compositor of one rendering
slice of a volume-rendering accelerator. It takes two ray segments a cycle
from the sampler, looks each up in a pre-integrated transfer-function table
held in eight 256x128 SRAMs, corrects its opacity for the step length, and
composites it front to back into the state of its ray. Finished rays leave on
an 80-bit pixel stream, and rays that reach the opacity threshold are reported
back to the sampler. The block is an ASAP7 hard macro at 1.0 GHz, a 3:1 strip
of 366 x 122 um between the sampler array and the frame writer.

![Routed layout](runs/excerpts/routed.png)

The design is one level, `onawa_pic`, implemented flat, so flat timing across
a hierarchy does not arise. It is **signed off**: `make signoff` at commit
8e92abc gave SIGNOFF PASS (29 checks passed, 5 not applicable) and the
project's own checks passed (run 12). The layout it judged was built by
`make signoff` from a clean checkout of 8cc3832 (run 11, 3 h 45 min on 12
threads); 8e92abc changes no input of any stage, so no stage ran again. A
full rebuild from a clean checkout of a later commit has not been run. The
picture shows that routed layout, with the supply nets left out.

## Targets

Each figure names the run and commit that made it. Runs are recorded in
`runs/`; sign-off's recorded figures are in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.0 GHz | setup +1.6 ps at SS (func), +151.0 ps (shift); met in both modes at every corner | r12 sign-off, layout of r11 (8cc3832) |
| Hold | met at every corner | +5.2 ps at FF, +11.2 ps at TT, +22.1 ps at SS, both modes | r12 sign-off |
| Throughput | 2 segments a cycle | 2.000 | r12 sign-off bench, `+test=workload` |
| Notice latency | at most 24 cycles | 23 | r12 sign-off bench |
| Cells | about 50,000, `RAYS` from 12 to 24 | 75,517 at `RAYS` = 16 (first synthesis); 88,045 synthesized and 81,044 logic cells routed at `RAYS` = 12, the lowest setting and so the nearest to the estimate | r01, r02; r12 size check |
| Outline | 3:1 at 54% starting utilization | 366.12 x 122.04 um, 54.07% | r12 own checks |
| SLVT share | at most 32% of cells | 14.63% routed | r12 own checks |
| Skew | within 80 ps | 50.8 ps (sign-off); 40.1 ps at SS, 31.7 at TT, 27.6 at FF over the flops (own check) | r12 sign-off and own checks |
| Stall and broadcast nets | no exception, slack at both corners | setup +30.6 ps at SS, hold +6.9 ps at FF | r12 own checks |
| IR drop | 3% per rail, SRAMs at 4 mW | 2.15% VDD, 2.15% VSS at 114.7 mW (estimate: SRAM power from its Liberty view and 4 mW), fed through 16 um bump pads | r12 sign-off |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, own checks pass | r12, commit 8e92abc |

## Status

Closed:

- Specification (`doc/specification.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`), reference model and generated cases.
- Full RTL at `RAYS` = 12, bench of eleven runs, mutants and coverage in CI.
- Constraints by mode, synthesis, floorplan, power grid, scan swap and
  stitching, port buffers, placement within 5% of the period at SS.
- CI (`.ci/run`, which calls `make ci`) green from a clean clone with an empty
  `HOME` in 14 minutes (commit eb8b093).
- RTL freeze at commit 33d1043, with the outline of 366.12 x 122.04 um
  (`doc/specification.rst`, RTL freeze).
- Clock tree with the SRAMs clocked early for their input hold, routing with
  no overflow and 0 router violations, ECO (its router's markers are listed
  under Open), fill and GDS, all from a clean checkout in one `make signoff`
  (run 11).
- Sign-off: SIGNOFF PASS in both modes at every corner, and the own checks
  (scan shift through the 8 chains, four-state reset, SLVT share,
  utilization, stall and broadcast slack, clock skew) pass (run 12).
- Hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, SDC) are built by
  `make views` into `build/onawa_pic/views` (`doc/integration.rst`).

Open (none of these fails a check; each is a weakness to know):

- Setup has only 1.6 ps of slack at SS.
- The ECO stage's router ended with 837 markers, 835 of them spacings on
  M1 and M2 between clock nets and the rails. 811 lie between the LEF's
  18 nm and the clock tree's non-default 36 nm; sign-off holds those nets to
  the LEF's spacing and passed, and its deck passed on three draws of 97 of
  481 windows, which may not include the markers. The stage writes its database without failing on markers
  (runs 11 and 12).
- The detailed router on the routed database stops with DRT-1231 on a pin
  that the repair did not touch; the ECO stage clears that net and routes
  again, which costs a second router pass (65 min in run 11).
- At global route the hold repair makes one visit to each endpoint, since
  its pass limit counts endpoints; 20 ps of margin was asked and 5.1 ps
  reached (run 11).
- Sign-off's deck ran on three draws of 97 of the die's 481 windows, not on
  all of it; how much of the die the draws cover together was not
  established.

## Using the repository

The project needs the installed tools of its machine: the `signoff` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog and Python 3. Nothing
else is installed.

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, `signoff run --only lock,design,bench,coverage,mutants`, synthesis through placement, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make place`, `make final` | the flow stage by stage, into `build/onawa_pic/` |
| `make signoff` | every stage and the full `signoff run`, then the project's own checks (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `NUM_CORES` sets the threads; about 4 h on 12 threads and 40 GB at the detailed router) |
| `make own-checks` | scan shift, four-state reset check, SLVT share, utilization, stall and broadcast slack, clock skew |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

Make `build/` a link to a folder outside the checkout if you want builds to
survive a clean clone.

## Documents

- `doc/specification.rst`: arithmetic, pipeline, units, reset.
- `doc/interface.rst`: ports, formats, opcodes, slot states, ordering, reset.
- `doc/floorplan.rst`: outline, SRAMs, pins, power grid, scan, clock plan.
- `doc/constraints.rst`: clocks and port budgets by mode, exceptions.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `tb/README.rst`: bench runs.
- `runs/README.rst`: run table and records.
