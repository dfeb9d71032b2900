Run 22: the three releases rebuilt and signed off by one ``make signoff``
=========================================================================

Run 21 signed off release 1.2, but its ``make signoff`` did not run as one
command: its first attempt ran out of memory in the spare stage, and release
1.2 was finished by hand with the steps of ``make signoff-eco2``. Run 22 ran
the target as one command on a clean checkout, with signoff 1.6d, and
compared every result with run 21. No change of function, layout or views
was made.

The command
-----------

Commit 4b8ba0f, which sets the default of ``SIGNOFF_CORES`` to 6 jobs per
signoff run (at 9fd6f08 it took ``NUM_CORES``, so two signoff runs would have
held about 24 timing sessions between them), was cloned into
``/var/cache/onawa/r22`` with no build folder, and run there with an empty
``HOME``, under GNU time, with nothing changed in the clone while it ran:

.. code-block:: text

   env HOME=/var/cache/onawa/r22_home /usr/bin/time -f "%e s elapsed, %M kB peak" \
     make signoff NUM_CORES=12 SIGNOFF_ARGS=--record

It started at 00:26 and ended at 05:06 with exit status 0, 16,828 s (4 h
40 min) in all. GNU time gives 20,288,264 kB for the largest single process
(release 1.0's ECO stage). A
script logged the machine's used memory every 30 s: the peak was 23.7 GB while
the stages ran (an ECO stage's detailed route and the DRC draws described
below) and 38.9 GB at 03:28, with two signoff runs, a timing session of one of
them and a DRC draw running. Nothing was killed.

Parts, wall time and peak
-------------------------

The stage figures are each stage's ``logs/STAGE.time``; the sign-off parts
are read from their output folders' file times. ``make signoff`` builds every
stage one at a time (00:26 to 03:06), and then the views and the three
releases' sign-off two at a time (03:06 to 05:06).

=============================== ========== ========== =========================================
Part                            Wall time  Peak       Result
=============================== ========== ========== =========================================
release 1.0 synthesis           4.0 min    0.7 GB     ``1_synth.v`` as in run 21
release 1.0 floorplan, place    8.7 min    3.1 GB     as in run 21
release 1.0 clock tree          14.9 min   2.7 GB     as in run 21
release 1.0 route               82.6 min   18.8 GB    as in run 21 (52.1 min there)
release 1.0 ECO stage           13.2 min   20.3 GB    as in run 21
release 1.0 final stage         3.0 min    5.1 GB     as in run 21
release 1.1 ECO stage           12.2 min   20.2 GB    as in run 21
release 1.1 final stage         2.9 min    5.1 GB     as in run 21
release 1.2 spare stage         12.1 min   20.1 GB    as in run 21, 0 router markers
release 1.2 final stage and     3.0 min    5.1 GB     as in run 21
pictures
release 1.1 synthesis of the    3.9 min    0.7 GB     as in run 21
patched RTL
release 1.0 and 1.1 views       7 min                 side by side, as committed
release 1.2 views               8 min                 six sessions, as committed
release 1.0 sign-off            25 min                SIGNOFF PASS, 29 passed
release 1.1 sign-off            31 min                SIGNOFF OPEN, equiv on its tool row
release 1.2 sign-off            30 min                SIGNOFF PASS, 30 passed
release 1.1 read-back, own      73 min     1.9 GB     PASS, with the register proof (38.6 min)
checks, worst paths, proof
release 1.2 read-back, own      36 min                PASS
checks, worst paths
=============================== ========== ========== =========================================

The stages ran beside the DRC draws of this run (three KLayout processes),
and the route took 82.6 min against 52.1 min in run 21 with the same 12
threads; every database is still byte for byte run 21's, since the router's
result depends on its thread count and not on its speed.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS onawa_pic: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN onawa_pic_eco1 (not signed off): 29 passed; open: equiv; not applicable: antenna, levels, faults, record
   SIGNOFF PASS onawa_pic_eco2: 30 passed; not applicable: antenna, levels, faults, record

Release 1.1 is open on its equiv tool row and on nothing else: sign-off's
equiv left the same six ``u_ingress.centre_syndrome`` registers undecided as
in runs 18, 19 and 21 (bits 2, 6, 9, 12, 13 and 14), so the tool row was tried
again with the same result. Release 1.2's frozen check passed with its one
``except`` entry (96 changes on clock tree and logic), and its goals gave 960
cells added, 0 moved and 194 nets rerouted. The excerpts are in
``runs/excerpts/signoff_r22.txt``.

``signoff run signoff/onawa_pic_eco2.toml --release -j 6 --out
build/signoff/release_1_2`` then ran on the same build at 4b8ba0f from 04:28
to 04:57 (13.9 GB at its peak), while release 1.1's proof and release 1.2's
own checks were still running on their own files. 4b8ba0f holds the record:
``make signoff`` wrote ``runs/signoff.csv`` again at 04:08 and the clone's
``git status`` stayed clean, so run 22's figures are byte for byte the
committed ones. It gave SIGNOFF PASS with 31 checks passed, the record check
among them (20 of 20 items), and antenna, levels and faults not applicable
(``runs/excerpts/signoff_release_1_2_r22.txt``).

Against run 21
--------------

Equal is the expected result, and every part compared equal.

=============================== ========================= =========================
Compared                        Run 21                    Run 22
=============================== ========================= =========================
stage databases, netlists,      the build in              65 files equal, SPEF
                                ``/var/cache/onawa/r21``  ``*DATE`` lines and GDS
                                                          dates aside
                                                          (``compare_builds.py``)
release 1.0 verdict             SIGNOFF PASS, 29 passed   SIGNOFF PASS, 29 passed
release 1.1 verdict             SIGNOFF OPEN on equiv,    the same, with the same
                                six registers undecided   six registers
release 1.2 verdict             SIGNOFF PASS, 30 passed   SIGNOFF PASS, 30 passed
``runs/signoff.csv``            as committed (54 figures) written again byte for
                                                          byte
own checks, read-back, proof    PASS                      PASS; every log in
                                                          ``own_checks/`` equal but
                                                          for build paths and
                                                          elapsed times
``--release`` on release 1.2    SIGNOFF PASS, 31 passed   SIGNOFF PASS, 31 passed
                                (at 0a31690)              (at 4b8ba0f)
=============================== ========================= =========================

The first row covers the extractions, DEF, GDS and views of the three
releases as well.

``scripts/compare_builds.py`` compares every regular file at the top of each
release folder named ``*.odb``, ``*.v``, ``*.spef``, ``*.def`` or ``*.gds``,
every file in ``views/`` and the spare report, and leaves out the symbolic
links that point at another release's files. Two exceptions carry the time
of writing and nothing else: a SPEF's ``*DATE`` line, and the dates of a GDS
library and its structures (239 to 241 records). It failed on a LEF with one
byte changed, on a GDS with one byte changed, on a GDS cut short, on a file in
one build only and on a missing release folder. Its output is
``runs/excerpts/compare_builds_r21_r22.txt``.

The own-check logs were compared by ``diff`` after replacing run 21's build
path with run 22's and dropping the lines of elapsed seconds; none differed.
The own checks' lines in the make log (scan chains and shift, four-state
reset, sustained run, SLVT share, utilization, stall slack, tree, spare
distance, read-back and the register proof), 1,231 lines in each run, were
compared the same way, sorted: they differ only in the sustained run's
simulation seconds and in the byte counts of the four SPEF views, whose
``*DATE`` lines differ.

Release 1.2's tree log
----------------------

Release 1.2's final stage is release 1.0's script, whose tree report counts
every flop without a clock and printed ``clock_skew: MISS 96 flops see no
clock`` for the spare flops again in this run. ``eco/spare_tree.tcl``
(fe28273) judges the tree with the spare report read and writes
``logs/6_final_tree.log``; ``make eco2-final`` runs it. It came after the run
started, so it ran afterwards on run 22's build: the clone was brought to
6901d19 and ``make eco2-final NUM_CORES=12`` ran only that session (126 s,
4.4 GB). The checksums of every ``*.odb`` and stamp of the three releases
were the same before and after, 26 files. Its log:

.. code-block:: text

   spare_tree: 960 spare cells in build/onawa_pic_eco2/reports/spares.txt, 96 of them flops
   spare_cells: 96 spare flops listed, 96 without a clock
   clock_skew: slow: 9738 flops, mean 608.1 ps, skew 58.5 ps (limit 80) ok, ...
   clock_skew: fast: 9738 flops, mean 368.6 ps, skew 35.1 ps (limit 80) ok, ...
   clock_skew: slow: 15557 tree pins, worst slew 50.2 ps (limit 60) at clkbuf_leaf_16_u_lane0.u_opacity.gated_clk_11/A, 0 over
   spare_tree: PASS, the 96 listed spare flops see no clock and the tree on the other flops meets its limits

These are the final stage's own figures, without its MISS line. The session
failed on a spare report without the line of ``spare_g017_flop`` and on one
with a flop that the layout does not hold (``doc/eco.rst``, Release 1.2 spare
cells). The whole log is ``runs/excerpts/spare_tree_r22.txt``.

Sign-off's logic-cell count
---------------------------

Run 21 found that sign-off's logic-cell count rose by 1,071 from release 1.1
to release 1.2 for 960 added cells. The count is not of the final layout:
sign-off's size check counts the netlist that the configuration names as
``synth``, buffers (BUF*), tie cells (TIE*) and SRAMs aside. Release 1.1's
configuration names release 1.1's synthesis netlist (80,953 such cells), and
release 1.2's names release 1.1's final netlist, the one that equiv proves
release 1.2 against (82,024). So none of the 960 spare and tie cells is in
release 1.2's count, and there are no other 111: the 1,071 are the cells that
release 1.1's flow added between synthesis and the final netlist, beside
18,500 buffers that the count leaves out. ``scripts/netlist_cells.py`` gives
the counts by family on run 21's build (run 22's netlists are the same
files):

.. code-block:: text

   netlist_cells: onawa_pic_eco1/1_synth.v: 87964 instances, 80953 with buffers, ties and SRAMs aside
   netlist_cells: onawa_pic_eco1/6_final.v: 107542 instances, 82024 with buffers, ties and SRAMs aside
   netlist_cells: onawa_pic_eco2/6_final.v: 108502 instances, 82792 with buffers, ties and SRAMs aside

Between release 1.1's synthesis and final netlists: 888 more inverters (INV)
from repair, 79 clock inverters (CKINVDC) of the tree, one more clock gate
(ICG), 7 more tie cells (left out), 9,737 plain flops swapped for scan flops
(SDFH for DFFHQN, no change in the count) and resizing that moves cells
between families (AND +184, AO, OA, XNOR and others both ways); the whole list
is ``runs/excerpts/netlist_cells_r22.txt``. Release 1.2's final netlist holds
exactly the 960 added cells more than release 1.1's (192 NAND2x1, 192
NOR2x1, 192 INVx1, 96 AOI22x1, 96 SDFHx1, 96 BUFx2, 96 TIELOx1), 768 of them
counted by the same rule.

DRC windows
-----------

Sign-off's DRC check judges a draw of 97 of the die's 481 windows. Run 21
ran the default draw and seeds 2 to 5 on release 1.2 (244 windows together).
Run 22 ran seeds 6 to 17 on run 21's release 1.2 layout (``make
eco2-drc-draws DRC_SEEDS="6 7 ... 17" DRC_JOBS=3`` in the working checkout,
whose ``build/onawa_pic_eco2`` holds the same ``6_final.odb`` and
``5_eco.odb``), one draw at a time beside ``make signoff``, 20 to 25 minutes
a draw, 4.5 hours in all (4.0 GB at its peak). Every draw passed its three
items with 0 violations. ``scripts/drc_windows.py`` over the default draw and
seeds 2 to 17:

.. code-block:: text

   drc_windows: 326 of 481 windows checked by 17 draws
   drc_windows: 8 macros; of the 155 unchecked windows, 30 lie wholly over macros, 76 partly, 49 not at all
   drc_windows: 18 of 96 spare groups have cells in windows that no draw checked

That is two windows more than the 324 of releases 1.0 and 1.1 with the same
seeds; the map differs from theirs in row 11 only. The 18 groups still in
windows that no draw checked are groups 12, 48, 50, 64, 66, 67, 68, 74, 75,
76, 81, 83, 84, 85, 86, 87, 88 and 89: 11 in the band above the SRAMs
(window rows 9 and 11), 6 in window columns 9 and 27 of rows 0 to 6, and
group 12 in window (3,3), beside the west SRAM bank. The whole
output is ``runs/excerpts/drc_windows_r22_release_1_2.txt``. Those windows
hold logic cells placed and routed like those in the checked windows, and the
router's own check found 0 markers on the whole die, but the deck has not run
on them.

Not run or open
---------------

* Release 1.1's equiv tool row stands (``signoff/pending``).
* The deck has not checked 155 of the 481 windows of release 1.2, 18 spare
  groups among them.
* ``eco/spare_tree.tcl`` repeats seven lines of the final script's timing
  set-up (``duplicates``), since that script is a stamp input of all three
  releases.
* CI is not part of this run. ``.ci/run`` passed from a clean clone of
  6901d19 with an empty ``HOME`` in 18 min 5 s, beside the tree log.
