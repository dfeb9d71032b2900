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
a hierarchy does not arise. It is **not signed off**. The RTL, bench,
constraints and the flow through placement run in CI. The design has been
routed at full size with no router violation, and the first sign-off of the
routed layout (run 9) failed on hold at FF, port buffers and IR drop (see
Status and `signoff/pending`). The picture shows that routed layout, with the
supply nets left out.

## Targets

Each figure names the run and commit that made it. Runs are recorded in
`runs/`. Run 9 is sign-off on the routed database of run 7 without the ECO
stage, which stopped in run 8.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.0 GHz | setup +17.0 ps at SS, both modes met at every corner | r09 sign-off, route of 44088d3 |
| Hold at FF | met | -8.8 ps on 12 ingress input paths (missed) | r09 sign-off, route of 44088d3 |
| Throughput | 2 segments a cycle | 2.000 | r09 sign-off bench, `+test=workload` |
| Notice latency | at most 24 cycles | 23 | r09 sign-off bench |
| Cells | about 50,000, `RAYS` from 12 to 24 | 75,517 at `RAYS` = 16 (first synthesis); 88,045 at `RAYS` = 12 | r01, r02; r09 size check |
| Outline | 3:1 at 54% starting utilization | 366.12 x 122.04 um, 54.07% | r09 own checks, floorplan of 44088d3 |
| SLVT share | at most 32% of cells | 15.71% routed | r09 own checks |
| Skew | within 80 ps | 49.3 ps at SS, 32.2 ps at FF, routed | r09 own checks |
| Stall and broadcast nets | no exception, slack at both corners | setup +37.0 ps at SS, hold -1.7 ps at FF (missed) | r09 own checks |
| IR drop | 3% per rail, SRAMs at 4 mW | 2.13% VDD, 2.17% VSS at 113 mW, fed through 16 um bump pads (5.76% and 5.03% fed at one point a bump) | r09 grid experiment, `--only power,ir` |
| Sign-off | SIGNOFF PASS | FAIL: ir (one point a bump), slack (hold), electrical (port buffers), record; 25 checks pass | r09 sign-off |

## Status

Closed:

- Specification (`doc/specification.rst`, `doc/interface.rst`), review table
  (`doc/design_review.rst`), reference model and generated cases.
- Full RTL at `RAYS` = 12, bench of eleven runs, mutants and coverage in CI.
- Constraints by mode, synthesis, floorplan, power grid, scan swap and
  stitching, placement within 5% of the period at SS.
- CI (`make ci`) green from a clean clone in 15 minutes (commit 6a9a029,
  with port buffers placed: setup WNS -9.9 ps at SS after placement).
- RTL freeze at commit 33d1043, with the outline of 366.12 x 122.04 um
  (`doc/specification.rst`, RTL freeze).
- Clock tree: 49.3 ps of skew at SS after routing, SRAMs clocked early for
  their input hold (runs 5, 7).
- Detailed routing at full size: 0 violations in five router iterations,
  setup met (run 7).
- In run 9, sign-off's function, logic, layout, deck and timing-constraint
  checks pass on the routed layout, among them gatesim, equiv, rtl, routing,
  drc and lvs.

Open:

- Hold at FF on ingress inputs (-8.8 ps) and one broadcast path (-1.7 ps):
  the hold ECO of run 8 stopped in the router with DRT-1231. The ECO stage
  now clears the nets that DRT-1231 names and routes again, which took its
  path in run 10 but was stopped before the second attempt ended. The routing
  stage now keeps 20 ps of hold margin, which has not run yet.
- Port buffers on `s_seg_tvalid` and `scan_out[*]`: `flow/place.tcl` now runs
  `buffer_ports`, not yet rebuilt.
- IR drop: 5.8% against 3% in the whole sign-off run, where each bump fed
  its strap at one point. Fed over the 16 um of each bump pad, the same layout
  gives 2.2% (run 9), and `signoff/onawa_pic.toml` now does so, but no whole
  run has confirmed it yet.
- `make signoff` from a clean checkout has not run to a verdict, so
  `runs/signoff.csv` does not exist yet. Each known miss is listed in
  `signoff/pending`.

## Using the repository

The project needs the installed tools of its machine: the `signoff` command
(the project's sign-off), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog and Python 3. Nothing
else is installed.

| Command | What it does |
|---|---|
| `make ci` | the test command: model unit tests, `signoff run --only lock,design,bench,coverage,mutants`, synthesis through placement, `signoff run --early` on the placed database and the floorplan check |
| `make synth`, `make place`, `make final` | the flow stage by stage, into `build/onawa_pic/` |
| `make signoff` | every stage and the full `signoff run`, then the project's own checks (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `NUM_CORES` sets the threads) |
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
