Run 21: release 1.2, spare cells and scan-enable timing
=======================================================

Release 1.2 adds 96 tied spare groups to release 1.1's routed layout and
writes functional timing models that carry the ``scan_en`` arcs
(``doc/eco.rst``, Release 1.2 spare cells). Run 21 built all three releases
from a clean checkout with an empty build folder and an empty ``HOME``, and
signed them off. Two trials of the spare stage came first.

Trials of the spare stage
-------------------------

Both trials ran ``eco/release_1_2.tcl`` by hand with 4 threads on run 18's
release 1.1 database.

=== ======================================================== ===================================================
#   Stage                                                    Result
=== ======================================================== ===================================================
1   incremental global route started after the spares were  126 markers in every pass (98 shorts, 24 end-of-line
    created and legalized; spares abutting their neighbours  keep-outs, 4 others, all on M2), then DRT-1231 on the
                                                             SI pin of ``u_lane1.u_lookup.channel1_wd[87]``; the
                                                             stage's retry loop routed that net again, and the
                                                             trial was stopped in the second attempt
2   incremental route started before the spares are created, 292, 160, 145, 9, then 0 markers; 25 min, 18.9 GB
    one free site on each side of every spare
=== ======================================================== ===================================================

The count did not move between passes in trial 1. Two causes were judged
likely: the incremental global route, started only after the tie nets
existed, may not have taken them as new, and the spares' pins were packed
against their neighbours' pins in the gaps that the legalizer found. Trial 2
removed both, starting the incremental route before any spare exists, as
release 1.1's stage does, and padding each spare by one site. Which of the two
mattered was not separated. The DRT-1231 retry loop,
which had not fired since run 11, fired in trial 1 and handled the pin as
designed before the trial was stopped.

A third run of the stage with 12 threads, from the same database, gave the
views that are committed in ``views/release_1_2``, read back with
``READ_VIEWS_SCAN_EN=1`` (PASS in all five sessions).

The build
---------

``make final views eco1-views eco1-synth NUM_CORES=12`` ran in a clean clone
of a637566 with an empty build folder from 19:36 to 21:40. Every stage
database is byte for byte the one of runs 16 and 18 (``1_synth.v``,
``4_cts.odb``, ``5_route.odb``, ``5_eco.odb`` and ``6_final.odb`` of release
1.0, and ``1_synth.v``, ``5_eco.odb``, ``6_final.odb`` and ``6_final.v`` of
release 1.1). The SPEF files differ only in their ``*DATE`` line.

The clone was then brought forward to 31ec210, which adds release 1.2 and
changes no input of release 1.0's or 1.1's stages, and ``make signoff
NUM_CORES=12 SIGNOFF_CORES=5 SIGNOFF_ARGS=--record`` started at 21:40. No stage
of release 1.0 or 1.1 ran again, since every stamp was unchanged. That commit
ran the three releases side by side. Release 1.0 gave SIGNOFF PASS and release
1.1 SIGNOFF OPEN, as in run 18, but the kernel killed release 1.2's spare
stage at 532 s:

.. code-block:: text

   Out of memory: Killed process 3603 (openroad.bin) total-vm:21116980kB, anon-rss:20011480kB

Its detailed route held 20 GB while the two signoff runs held about 28 GB
between them (their own processes 9.6 and 7.8 GB, and five timing sessions of about
2.2 GB each). Commit 9fd6f08 makes ``make signoff`` build every stage of the
three releases one at a time before it signs off two releases at a time. On
the same build, at 9fd6f08 and then b8c514a, release 1.2 was finished by hand
with the steps of that target:

* ``make eco2-views NUM_CORES=12``, while release 1.1's sign-off and own
  checks ran. Its
  first attempt stopped at the picture, because ``eco/spare_picture.tcl`` ran
  without the GUI and ``save_image`` aborted; b8c514a runs it in GUI mode
  offscreen, and the final stage ran again.
* ``make -o build/onawa_pic_eco1/1_synth.v -o eco2-views signoff-eco2
  NUM_CORES=12 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record`` from 22:37, with
  ``-o`` keeping make from copying release 1.1's sources again while release
  1.1's register proof read them.

So ``make signoff`` of the release commit has not run as one command. Its
parts ran on this build as described, and every stage and view of release 1.2
equals the third trial's byte for byte (``5_eco.odb``, ``6_final.odb``, the
four models, the spare report and the LEF).

=============================== ========== ========== =========================================
Part                            Wall time  Peak       Result
=============================== ========== ========== =========================================
release 1.0 and 1.1 stages      123 min    20.4 GB    every database as in runs 16 and 18
release 1.0 and 1.1 views       6 min                 side by side, as committed
release 1.0 sign-off            24 min                SIGNOFF PASS, 29 passed
release 1.1 sign-off            26 min                SIGNOFF OPEN, equiv on its tool row
release 1.1 read-back, own      51 min                PASS, with the register proof (30 min)
checks, worst paths, proof
release 1.2 spare stage         11.2 min   20.0 GB    96 groups, 960 cells, 96 nets, 0 markers
release 1.2 final stage         2.7 min    5.1 GB     fill, GDS, pictures
release 1.2 views               10 min                six sessions, as committed
release 1.2 sign-off            21 min                SIGNOFF PASS, 30 passed
release 1.2 read-back, own      23 min                PASS
checks, worst paths
=============================== ========== ========== =========================================

The spare stage
---------------

.. code-block:: text

   eco2: release 1.1 at slow: setup 14.8 ps, hold 23.8 ps
   eco2: release 1.1 at fast: setup 176.9 ps, hold 9.0 ps
   eco2: 107526 logic cells, 8 SRAMs
   eco2: 18 x 6 grid, 84 places off the SRAMs
   eco2: 96 spare groups
   eco2: 960 spare cells in 96 groups, each within 7.54 um of its group's place
   [INFO DRT-0199]   Number of violations = 292.
   eco2: 0 violations after detailed route
   eco2: after the ECO at slow: setup 14.8 ps, hold 23.8 ps
   eco2: after the ECO at fast: setup 176.9 ps, hold 9.0 ps
   spare_cells: 96 spare flops listed, 96 without a clock
   clock_skew: slow: 9738 flops, mean 608.1 ps, skew 58.5 ps (limit 80) ok
   clock_skew: slow: 15557 tree pins, worst slew 50.2 ps (limit 60) at clkbuf_leaf_16_u_lane0.u_opacity.gated_clk_11/A, 0 over
   clock_shift: slow: 9746 registers, largest shift +0.43 ps at u_lane1.u_opacity.g_colour[0].s15_z_low[4]$_DFF_P_/CLK (limit 2) ok
   wire_changes: 96 new nets, 92 nets with changed wires, 3 of them clock nets

The detailed router's passes left 292, 160, 145, 9 and 0 markers. The
stage's tree check leaves the 96 listed spare flops out and finds none of
them clocked. The final stage is release 1.0's script, whose own tree report
counts every flop and prints ``clock_skew: MISS 96 flops see no clock``. That
report does not stop the final stage, and the spare-aware checks judge the
tree.

Sign-off
--------

``signoff/onawa_pic_eco2.toml`` gave SIGNOFF PASS with 30 checks passed and
antenna, levels, faults and record not applicable (``--record`` writes the
record instead of comparing it). Release 1.2's synthesis netlist for equiv is
release 1.1's final netlist, and equiv passed in 97 s. ``rtl`` against release
1.1's patched RTL passed, with 1,161 of 30,594 compare points, syndrome
registers among them, resting on random runs as sign-off's note says. The
frozen check passed with its one ``except`` entry used:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 199 s
           note: clock_tree: frozen.except allows 96 changes
           note: logic: frozen.except allows 96 changes
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS onawa_pic_eco2: 30 passed; not applicable: antenna, levels, faults, record

The rebuilt check held the LEF to release 1.0's committed one and the four
models and the spare report to ``views/release_1_2``. Releases 1.0 and 1.1
gave the verdicts of run 18, with release 1.1's equiv leaving the same six
syndrome registers undecided. The verdicts are in
``runs/excerpts/signoff_r21.txt`` and ``runs/excerpts/signoff_eco2_r21.txt``.

``signoff run signoff/onawa_pic_eco2.toml --release`` then ran on the same
build at 0a31690, the commit that holds this run's ``runs/signoff.csv``, from
23:03 to 23:25 with 6 jobs (15.2 GB at its peak). It gave SIGNOFF PASS with 31
checks passed, the record check among them (20 of 20 figures as recorded), and
antenna, levels and faults not applicable
(``runs/excerpts/signoff_release_1_2_r21.txt``). Release 1.2 is signed off.

Figures
-------

=============================== ========================= =========================
Figure                          Release 1.1 (run 18)      Release 1.2 (run 21)
=============================== ========================= =========================
cells added                     180 (88 gates, 92         960: 192 NAND2x1, 192 NOR2x1,
                                buffers)                  192 INVx1, 96 BUFx2, 96 AOI22x1,
                                                          96 SDFHx1, 96 TIELOx1
cells moved, removed, resized   0, 0, 0                   0, 0, 0
nets rerouted                   347                       194 (96 tie nets, 92 start nets
                                                          whose wires the router moved)
setup at SS (func)              +14.8 ps                  +14.8 ps
hold at FF                      +9.0 ps (9.036)           +9.0 ps (9.031)
clock skew                      58.5 ps                   58.5 ps
tree slew at SS                 50.1 ps                   50.2 ps
largest clock arrival shift     0.72 ps (from 1.0)        0.43 ps (from 1.1)
power (segment phase)           114.2 mW                  114.2 mW
IR drop                         2.17%                     2.17%
logic cells, cell area          80,953, 13,727 um2        82,024, 13,829 um2
wire length                     485,104 um                485,777 um
ECO stage time and peak         11.1 min, 20.2 GB         11.2 min, 20.0 GB
=============================== ========================= =========================

Sign-off counts 1,071 more logic cells than in release 1.1 for 960 added
cells; how its count treats tie cells and buffers was not examined here.
Run 22 found that the count is of each configuration's ``synth`` netlist, so
it holds none of the spares (``r22_one_command.rst``, Sign-off's logic-cell
count). The
worst setup path at SS and the worst hold paths at FF are release 1.1's
(``runs/excerpts/worst_paths_r21.txt``).

Own checks on release 1.2's layout
----------------------------------

Every own check passed, in release 1.2's copy of release 1.1's sources with
``CHECK_SPARES`` naming the spare report:

* scan shift through all 8 chains, with 9,737 scan flops on them and the 96
  listed spare flops off them, each with CLK, D, SI and SE tied
* four-state reset check on the patched RTL, release 1.1's resynthesized
  netlist and release 1.2's final netlist
* sustained run on the final netlist: 246,989 cycles, 1,723 corrupted
  packets, 1,453 spacing and 420 other protocol errors counted
* SLVT share 15.00% (108,494 cells), starting utilization 54.07%
* stall and broadcast slack, worst setup +33.4 ps at SS and worst hold
  +9.9 ps at FF (``runs/excerpts/stall_slack_r21.txt``)
* clock tree on the extraction in both modes: 9,738 flops, skew 58.5 ps at
  SS, worst slew 50.2 ps, 96 spare flops listed and none clocked
* spare distance: every one of the 107,526 logic cells within 30 um of a spare
  of each kind, worst 19.9 um (NAND2) to 21.1 um (flop), 90% within 15.0 um
  (``runs/excerpts/spare_distance_r21.txt``)

Scan-enable arcs
----------------

``make read-views READ_VIEWS_SCAN_EN=1`` passed in all five sessions
(``runs/excerpts/read_views_r21.txt``). The functional models carry the
``scan_en`` arcs, and the figures equal those of release 1.1's layout written
the same way to 0.1 ps:

============================ ================= ========= ========= ===============
Ports                        Figure            SS        FF        Limit
============================ ================= ========= ========= ===============
``scan_en``                  setup             600.1 ps  398.0 ps  at most 770 ps
``scan_en``                  hold              -214.8 ps -155.9 ps at most -10 ps
``scan_out``, from ``clk``   clock-to-output   244.3 ps  133.5 ps  at most 770 ps
``scan_en`` to ``scan_out``  arc               86.6 to   47.0 to   10 to 570 ps
                                               118.2 ps  69.0 ps
============================ ================= ========= ========= ===============

The shift models are written as for release 1.1. They differ from release
1.1's committed ones by the spares' area and by at most 1.1 ps in any table
value, since the tie nets change the extraction around them.

DRC windows and spare groups
----------------------------

Sign-off's DRC check judges a draw of 97 of the die's 481 windows. On release
1.2's layout the default draw and seeds 2 to 5 ran (``signoff run
signoff/onawa_pic_eco2.toml --only drc -j 3`` into
``build/signoff/onawa_pic_eco2``, then ``make eco2-drc-draws DRC_SEEDS="2 3 4
5" DRC_JOBS=3``), on the layout of the third trial, whose ``6_final.odb`` is
this build's byte for byte. Each draw passed all three items with 0
violations, in 1,098 to 1,151 s. Together they checked 244 of the 481
windows:

.. code-block:: text

   drc_windows: 244 of 481 windows checked by 5 draws
   drc_windows: 8 macros; of the 237 unchecked windows, 32 lie wholly over macros, 101 partly, 104 not at all
   drc_windows: 35 of 96 spare groups have cells in windows that no draw checked

``scripts/drc_windows.py --spares`` lists the 35 groups with their windows
(``runs/excerpts/drc_windows_r21_release_1_2.txt``). Of these, 18 lie in the
band above the SRAMs (window rows 9 to 12), 13 in the channels and beside the
banks (window columns 1 to 9 and 27 to 35 below row 9), and 4 among the logic
between the lanes. With a spare report line of six fields, the script
failed. The spares are kit cells placed
legally like the logic already in those windows, and the router's own check
(0 markers) covers the whole die.

Not run or open
---------------

* ``make signoff`` of the release commit has not run as one command from a
  clean checkout. Its parts ran on this build, as described above.
* Release 1.1's equiv tool row stands, with the same six registers; release
  1.1's register proof passed again in this run.
* The detailed router moved the wires of three clock nets beside the tie nets
  (``reports/wire_changes.txt``); the arrivals moved by at most 0.43 ps.
* Sign-off's logic-cell count rose by 1,071 for 960 added cells; the count
  was not examined further.
* The spare picture's labels mark each group's centre; the close view shows
  group 0 only.
* The duplicates tool lists the detailed-route retry, the extraction and the
  slack report of ``eco/release_1_2.tcl`` as repeats of ``eco/release_1_1.tcl``,
  ``flow/eco.tcl`` and ``flow/route.tcl``, and the stage and final rules of
  ``eco/release_1_2.mk`` as repeats of ``eco/release_1_1.mk``. The three
  scripts are stamp inputs of the earlier releases and were left as they are,
  and the two make files keep one pattern for each ECO's stages.
