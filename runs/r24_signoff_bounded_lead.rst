Run 24: sign-off of the three releases on the layout that bounds the SRAM lead
===============================================================================

Run 23b built the three releases with the tree stage of 7bce5ba, which keeps
every SRAM clock pin within the flops' balancing window, and judged them with
``--only`` selections (``runs/r23_sram_clock.rst``). This run committed that
layout's views, signed the three releases off on it, ran the own checks and
read-back on each, and ran ``--release`` on releases 1.0 and 1.2. No stage
was built again: run 23b's build in ``/var/cache/onawa/rB`` was brought
forward to each commit below, and the stage stamps, which hash the content of
every stage input, found every input unchanged. Only release 1.2's tree log
ran again, since ``eco/spare_tree.tcl`` had changed in wording (5843744).
It ran on the machine of run 23, with signoff 1.6d.

The views
---------

``make -j3 views eco1-views eco2-views NUM_CORES=12`` wrote the views of the
three releases from their final databases in 16.6 min. The LEF of each
equals the committed ``views/onawa_pic.lef`` byte for byte. The ten timing
models (functional and shift at SS and FF for releases 1.1 and 1.2,
functional for release 1.0) and release 1.2's spare report were committed at
9c60c34. Their headers give a mean clock arrival at the registers of 604.9 ps
at SS and 367.6 ps at FF in every release, and the clock tree paths span
564.2 to 634.3 ps at SS and 343.9 to 384.6 ps at FF (479.0 to 634.1 ps and
291.9 to 384.8 ps in the views of runs 15 to 22). The spare report changed
where the new layout's free sites moved a tie cell or a spare within its
group.

``make read-views`` passed in all five sessions on each release's committed
views, release 1.2's with ``READ_VIEWS_SCAN_EN=1``
(``runs/excerpts/read_views_r24_release_1_0.txt``, ``_1_1.txt`` and
``_1_2.txt``). Release 1.0's figures equal run 23's read-back of the same
views. Release 1.2's shift models differ from release 1.1's by the spares'
area and by at most 0.9 ps in any table value. ``doc/integration.rst`` now
gives these figures.

The command
-----------

On the build, brought forward to 9c60c34:

.. code-block:: text

   /usr/bin/time -f "%e s elapsed, %M kB peak" \
     make signoff NUM_CORES=12 SIGNOFF_JOBS=3 SIGNOFF_CORES=4 SIGNOFF_ARGS=--record

It started at 17:13. The stage targets found nothing to build but release
1.2's tree log, which passed again with the same figures, and the views were
written again byte for byte. The three signoff runs then started side by
side, four jobs each, against the default of two runs at six jobs. At 17:41
the machine's used memory reached 39.2 GB of 47 with the three runs in their
timing sessions, and release 1.2's run (started 17:35) was stopped by hand,
with its recipe, to keep the other two from the kernel's out-of-memory
killer. The Makefile's default of two runs at a time stands for that reason.
Release 1.2 was started again at 18:41, once release 1.0's run had ended, by
``make signoff-eco2 NUM_CORES=12 SIGNOFF_CORES=4 SIGNOFF_ARGS=--record``.

That second make also ran ``eco1-source``, a prerequisite of release 1.1's
synthesis netlist, which copies release 1.1's sources again into
``build/onawa_pic_eco1/src``. Release 1.1's own checks were running in that
folder, and five of them (sustained run, SLVT share, utilization, stall slack
and tree) failed at once for want of their working folder. They were run
again by hand on the same layout (below). Release 1.1's signoff run was then in
its last minute, in its DRC and goals checks, when the copy was replaced by
one made from the same files; whether it read the copy in that minute was
not checked, and its sign-off figures equal those of run 23's selection
(below). Within ``make signoff`` itself, every copy is made before the signoff
runs start, so one command does not meet this. ``make signoff`` ended at
19:58 with exit status 2, for the stopped release 1.2 part and release 1.1's
failed own checks; ``make signoff-eco2`` ended at 21:01 with exit status 0.

Release 1.0's and 1.1's sign-off figures equal those of run 23's ``--only``
selections on the same layout (setup +5.5 ps, hold +4.5 and +9.2 ps), and
release 1.2's equal them as well (hold +8.7 ps, 212 nets rerouted).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS onawa_pic: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF OPEN onawa_pic_eco1 (not signed off): 29 passed; open: equiv; not applicable: antenna, levels, faults, record
   SIGNOFF PASS onawa_pic_eco2: 30 passed; not applicable: antenna, levels, faults, record

Release 1.1 is open on its equiv tool row and on nothing else. The tool row
was tried again: equiv left the same six ``u_ingress.centre_syndrome``
registers undecided (bits 2, 6, 9, 12, 13 and 14) as in runs 18, 19, 21, 22
and 23. Release 1.2's frozen check passed with its one ``except`` entry (96
changes on clock tree and logic), and its goals gave 960 cells added, 0 moved
and 212 nets rerouted (at most 1000, 0 and 300). Each check's status, item
count and notes are in ``runs/excerpts/signoff_r24.txt``
(``scripts/signoff_excerpt.py`` on each run's ``report.json``).

``signoff run signoff/onawa_pic.toml --release -j 2 --out
build/signoff/release_1_0_r24`` ran on release 1.0 from a clean clone of
fb0ecff, the commit that holds release 1.0's record, with its ``build``
linked to the same build, from 18:43 to 20:49 beside the other runs. It gave
``SIGNOFF PASS onawa_pic: 30 passed``, the record check among them (20 of 20
items). ``signoff run signoff/onawa_pic_eco2.toml --release -j 4 --out
build/signoff/release_1_2_r24`` then ran on release 1.2 on the same build at
411ff4d, the commit that holds release 1.2's record, from 20:10 to 21:19. It
gave ``SIGNOFF PASS onawa_pic_eco2: 31 passed``, the record check among
them (20 of 20 items).

Figures
-------

Sign-off's figures, as recorded in ``runs/signoff.csv``:

=========================== ============= ============= ============= ============= ============= =============
Figure                      1.0, run 15   1.0, run 24   1.1, run 18   1.1, run 24   1.2, run 21   1.2, run 24
=========================== ============= ============= ============= ============= ============= =============
setup slack at SS           +14.6 ps      +5.5 ps       +14.8 ps      +5.5 ps       +14.8 ps      +5.5 ps
hold slack at FF            +2.6 ps       +4.5 ps       +9.0 ps       +9.2 ps       +9.0 ps       +8.7 ps
cell area                   13,706.6 um2  13,855.1 um2  13,726.5 um2  13,870.4 um2  13,828.7 um2  13,972.6 um2
wire length                 484,224 um    489,098 um    485,104 um    489,907 um    485,777 um    490,583 um
power                       114.2 mW      114.2 mW      114.2 mW      114.3 mW      114.2 mW      114.3 mW
=========================== ============= ============= ============= ============= ============= =============

Release 1.0's run 24 gives hold +13.8 ps at TT and +21.3 ps at SS, shift
setup +151.0 ps at SS, a static drop of 2.14% (15.0 mV), DRC 0 on its 97
windows and 0 router violations. Sign-off's ``clocks`` check takes the tree
over all 9,746 clock pins and reports 48.6 ps of clock skew and 36.2 ps of
clock slew at TT, which it does not judge, and 18.0 ps at most between a
port register and the mean.

The own checks
--------------

=========================== ================================= ================================= =================================
Check                       release 1.0                       release 1.1                       release 1.2
=========================== ================================= ================================= =================================
scan chains and shift       PASS                              PASS                              PASS, the 96 spare flops off the
                                                                                                chains
four-state reset            PASS on the RTL, the synthesis    the same                          the same
                            and the final netlist
sustained run, final        243,784 cycles, 1,723 of 8,761    246,989 cycles, 1,723 corrupted   the same figures
netlist                     packets corrupted and counted     packets, 1,453 spacing and 420
                                                              other protocol errors counted
SLVT share                  14.83%                            14.82%                            14.69%
starting utilization        54.07%                            54.07%                            54.07%
stall and broadcast nets    setup +31.6 ps at SS, hold        setup +31.6 ps, hold +9.2 ps      setup +31.6 ps, hold +9.2 ps
                            +4.5 ps at FF
skew over all 9,746 sinks   56.1 / 41.2 / 33.1 ps             56.1 / 41.2 / 33.1 ps             56.2 / 41.2 / 33.1 ps, the 96
(SS / TT / FF), both modes                                                                      spare flops without a clock
tree slew at SS             54.0 ps                           54.0 ps                           54.0 ps
spare distance              -                                 -                                 every one of 109,518 logic cells
                                                                                                within 21.0 um of each kind
=========================== ================================= ================================= =================================

Release 1.0's own checks do not belong to ``make signoff``; they ran by hand
with ``make own-checks worst-paths NUM_CORES=4
CHECK_LOGS=build/own_checks_r24_release_1_0`` in 55 min, beside the signoff
runs (``runs/excerpts/own_checks_r24_release_1_0.txt``). Release 1.1's ran
again by hand as ``make signoff-eco1`` runs them, with ``NUM_CORES=4``.
Release 1.2's ran within ``make signoff-eco2``, which ended with exit
status 0 after 140 min, views and read-back included
(``runs/excerpts/own_checks_r24_release_1_0.txt``, ``_1_1.txt`` and
``_1_2.txt``).

Release 1.1's register proof (``make eco1-register-equiv``, part of ``make
signoff``) proved all 16 ``u_ingress.centre_syndrome`` registers of the new
final netlist equal to the resynthesized patched RTL's, the six that equiv
leaves undecided among them.

Further DRC draws
-----------------

Sign-off's deck judges a draw of 97 of the 481 windows. Seeds 2, 3 and 4 ran on
release 1.2's layout (``signoff run signoff/onawa_pic_eco2.toml --only drc
--seed N -j 3``), beside the signoff runs, 44 to 47 min each, and passed with
0 violations. Further seeds were not started, to keep memory and time for
the signoff runs. ``scripts/drc_windows.py`` places every marker of the four
draws in a window of its draw and counts 228 of the 481 windows checked
together; of the 253 unchecked, 32 lie wholly over SRAMs and 105 partly, and
39 of the 96 spare groups have cells in them
(``runs/excerpts/drc_windows_r24_release_1_2.txt``). Releases 1.0 and 1.1
of this layout were judged by the default draw alone.

Memory
------

A script logged the machine's used memory every 30 s. The peak was 39.2 GB at
17:41 with three signoff runs in their timing sessions, and 42.2 GB at 19:23
with release 1.0's ``--release`` run and release 1.2's signoff run each in a
routing session of 7.7 to 7.9 GB, release 1.1's register proof and two DRC
draws. Nothing was killed by the kernel.

Not done in this run
--------------------

- ``--release`` did not run on release 1.1, which is open on its tool row.
- ``make signoff`` did not run as one command from a clean checkout with
  this tree stage; run 23b built the stages and this run signed off on that
  build, with release 1.2's part run on its own.
- 253 of the 481 DRC windows of release 1.2's layout were checked by no
  draw, 39 spare groups among them; releases 1.0 and 1.1 were judged by the
  default draw alone.
- CI was not run by hand on these commits; they change views, the sign-off
  record, documents, run records and ``scripts/signoff_excerpt.py``.
