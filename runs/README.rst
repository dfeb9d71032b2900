Runs
====

Each row is a run that decided something. Slack is at SS for setup and at FF
for hold, in ps, from the run's own report. Area is the standard-cell area.
A dash means that the stage was not reached or the figure not measured.

=== ========= ================= ========= ========== ======== ======== ===== =========== ==========================
Run Commit    Stage reached     WNS       TNS        Hold     Overflow DRC   Area um2    Record
=== ========= ================= ========= ========== ======== ======== ===== =========== ==========================
1   727e63e   synthesis         -324 (1)  -119,452   -        -        -     10,000      ``r01_first_synthesis.rst``
2   179b034   synthesis         +66 (1)   0          -        -        -     10,864      ``r02_synthesis_operators.rst``
3a  (2)       placement         -276      -114,119   -13.8    0        -     -           ``r03_placement.rst``
3b  033a1f4   placement         -12.4     -161       -13.9    0        -     11,793 (3)  ``r03_placement.rst``
3c  fa46408   placement         -17.4     -245       -14.0    0        -     11,793 (3)  ``r03_placement.rst``
4   (2)       clock tree        -338      -143,000   +4.7     -        -     -           ``r04_first_clock_tree.rst``
5   4f5fd84   clock tree        0.0       0          -34.0    -        -     -           ``r05_clock_tree.rst``
6   4f5fd84   global route (4)  -1.6      -          +4.9     0        -     -           ``r06_first_route.rst``
7   44088d3   detailed route    +17.0     0          -8.9     0        0     13,401 (5)  ``r07_route.rst``
8   3e0e8ee   ECO (6)           +17.0     0          -8.8     -        -     -           ``r08_first_eco.rst``
9   3e0e8ee   sign-off (7)      +17.0     0          -8.8     0        0     13,249 (8)  ``r09_first_signoff.rst``
10  d1fb78a   ECO (9)           +17.0     0          -8.8     -        -     -           ``r10_eco_retry.rst``
11  8cc3832   sign-off (10)     +1.6      0          +5.2     0        0     13,981 (8)  ``r11_clean_signoff.rst``
12  8e92abc   sign-off (11)     +1.6      0          +5.2     0        0     13,981 (8)  ``r12_signoff.rst``
13  0f1dd16   ECO (12)          +12.5     0          +5.2     -        0     -           ``r13_eco_trial.rst``
14  0f1dd16   sign-off (13)     +14.6     0          +2.9     0        0     13,707 (8)  ``r14_rebuild.rst``
15  255984c   release (14)      +14.6     0          +2.6     0        0     13,707 (8)  ``r15_closing_release.rst``
16  3c1d4f3   final (15)        +14.6     0          +2.6     0        0     -           ``r16_rebuild_release_1_0.rst``
17a (16)      ECO 1.1 (17)      -         -          -        -        -     -           ``r17_eco_trials.rst``
17b (16)      ECO 1.1 (17)      -2.0      -3.4       +9.0     -        0     -           ``r17_eco_trials.rst``
17c (16)      ECO 1.1 (17)      +14.8     0          +9.0     -        0     -           ``r17_eco_trials.rst``
17d (16)      ECO 1.1 (17)      +14.8     0          +9.0     -        0     -           ``r17_eco_trials.rst``
18  886aab3   release 1.1 (18)  +14.8     0          +9.0     0        0     13,727 (8)  ``r18_release_1_1.rst``
21a (19)      ECO 1.2 (20)      -         -          -        -        126   -           ``r21_release_1_2.rst``
21b (19)      ECO 1.2 (20)      +14.8     0          +9.0     -        0     -           ``r21_release_1_2.rst``
21  0a31690   release 1.2 (21)  +14.8     0          +9.0     0        0     13,829 (8)  ``r21_release_1_2.rst``
22  4b8ba0f   all three (22)    +14.8     0          +9.0     0        0     13,829 (8)  ``r22_one_command.rst``
23a 605b2cc   route (23)        +14.6     -          -0.7     -        0     -           ``r23_sram_clock.rst``
23b 7bce5ba   all three (24)    +5.5      0          +8.7     0        0     13,973 (8)  ``r23_sram_clock.rst``
24  411ff4d   sign-off (25)     +5.5      0          +8.7     0        0     13,973 (8)  ``r24_signoff_bounded_lead.rst``
=== ========= ================= ========= ========== ======== ======== ===== =========== ==========================

(1) Synthesized netlist with an ideal clock and no wires. (2) Working tree
before the CRC split, not committed. (3) At the start of placement, with scan
flops. (4) Detailed routing started and did not finish; its first iteration
left 23,744 violations. (5) Design area less the eight SRAMs, from the
final stage's report on the routed database. (6) Stopped in the detailed
router with DRT-1231; the figures are from before the repair. (7) Final
stage and sign-off on the routed database of run 7, without the ECO stage;
sign-off's own figures. (8) Sign-off's cell area. (9) Stopped in the
second routing attempt; the figures are from before the repair. (10) ``make
signoff`` from a clean checkout, every stage with the ECO; sign-off's
figures; DRC is sign-off's deck, while the ECO stage's router ended with 837
markers of the clock nets' non-default spacing (see the record). Its verdict
failed only on five pending rows that nothing failed any more. (11) ``make
signoff`` after those rows were removed, on the layout of run 11: no stage's
inputs had changed, so no stage ran again. (12) ``flow/eco.tcl`` of 0f1dd16
by hand on run 11's routed database with the tree's non-default rule taken
off its nets; the flow's own figures, DRC is the router's marker count. (13)
``make signoff`` from a clean checkout of 0f1dd16 with an empty build folder
to the final database and views; sign-off and the own checks then ran on that
build at f67e36e, whose flow inputs are the same. Sign-off's figures; SIGNOFF
PASS. (14) ``make signoff`` from a clean checkout of 255984c, release 1.0,
then ``signoff run --release`` on the same build. Sign-off's figures; SIGNOFF
PASS. (15) ``make final`` from a clean checkout of 3c1d4f3, whose flow inputs
are release 1.0's; the flow's figures; every database byte for byte run 15's.
(16) Working tree of ``eco/release_1_1.tcl`` before commit 67398fb. (17) The
release 1.1 ECO stage by hand on run 15's repaired database, 3 threads; the
flow's figures after the stage's extraction, DRC is the router's marker count.
(18) ``make signoff`` on run 16's build, started at 67398fb and brought
forward to 554c45d before its release 1.1 part; release 1.0 SIGNOFF PASS;
release 1.1 signed off again at f6c936b, SIGNOFF OPEN on equiv's tool row;
``--release`` at 886aab3. Sign-off's figures of release 1.1. (19) Working
tree of ``eco/release_1_2.tcl`` before commit 77ea3b9. (20) The release 1.2
spare stage by hand on run 18's release 1.1 database, 4 threads; 21a was
stopped in its second routing attempt with 126 router markers left, 21b ended
with none. (21) A clean checkout of a637566 built to release 1.1's final
stage, then ``make signoff`` at 31ec210, whose release 1.2 stage ran out of
memory, and release 1.2's stages and sign-off by hand with the steps of ``make
signoff-eco2`` at b8c514a; ``--release`` at 0a31690. Sign-off's figures of
release 1.2. (22) ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` as one
command on a clean checkout of 4b8ba0f with an empty build folder, 4 h 40 min;
every database and view equal to run 21's, the same three verdicts and
``runs/signoff.csv`` written again byte for byte; ``--release`` on release
1.2 at 4b8ba0f. The figures are release 1.2's. (23) The tree stage of runs
21 and 22 built again from a clean checkout with ``NUM_CORES=12`` and stopped
in release 1.0's ECO stage; the route stage's figures after detailed route,
on which the clock check of 44197bb failed (142.8 ps over all sinks at SS).
(24) The tree stage that bounds the SRAM lead, from a clean checkout with
``NUM_CORES=12``, to release 1.2's final database, then sign-off of each
release with ``--only`` selections that leave out ``rebuilt`` and the function
checks; each failed only on its goals' bench figures. Sign-off's figures of
release 1.2; skew over all sinks 56.2 ps at SS. (25) Run 23b's build at
9c60c34, with its views committed: ``make signoff`` with the three signoff
runs side by side, release 1.2's part run again alone, and ``--release`` on
release 1.0 at fb0ecff and on release 1.2 at 411ff4d. Sign-off's figures of
release 1.2.

``signoff.csv`` holds sign-off's figures of the three releases from run 24, written by ``make signoff
SIGNOFF_ARGS=--record`` (release 1.2's by ``make signoff-eco2`` with the same argument); sign-off's record check holds later runs to it.
