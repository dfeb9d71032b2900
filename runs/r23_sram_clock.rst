Run 23: the clock check over every sink, and a tree stage that bounds the SRAM lead
===================================================================================

The statement of work's target is a skew within 80 ps, and it exempts no
sink. ``check_clock_tree`` (``scripts/clock_skew.tcl``) took the skew over
the flops alone and printed each SRAM clock arrival beside them with no
limit, while the tree stage clocked each SRAM early by its whole hold
shortfall at FF. On release 1.2's layout (run 22) the SRAM clock pins stood
55.6 to 117.2 ps before the flop mean at SS, so the skew over all sinks was
at least 117.2 ps.

This run changed the check (44197bb), showed it failing on the layout of the
old tree stage, changed the tree stage (7bce5ba), and built the three
releases again with it. It ran on a machine of 15 cores at 2.0 GHz that had
replaced the one of runs 21 and 22, with no build folder left; every stage
took about twice its time in run 22.

The check
---------

At 44197bb the skew is the spread over every flop and every SRAM clock pin at
each corner, and an SRAM clock pin without a clock is a miss. The flop mean
stays the reference of the port-register window and of each SRAM's printed
offset. The clock-skew target (``make clock-skew``), the stage reports, the
tree checks of the release 1.1 and 1.2 ECO stages and ``eco/spare_tree.tcl``
all call this one procedure.

The old tree stage, failing
---------------------------

Run 23a: a clean clone of 605b2cc (the tree stage of runs 21 and 22) built
with ``make eco2-final NUM_CORES=12``, at the lowest priority beside run 23b.
It was stopped in release 1.0's ECO stage to keep memory for run 23b, so its
last database is release 1.0's routed one, ``5_route.odb``. The changed
check, ``scripts/clock_tree_check.tcl`` at 44197bb in func mode on that
database and its ``5_route.spef``, failed
(``runs/excerpts/clock_skew_old_tree_r23.txt``):

.. code-block:: text

   clock_skew: SS: 9746 sinks (9738 flops, 8 SRAM clock pins), skew 142.8 ps (limit 80) MISS,
     earliest u_lane1.u_bank2.u_macro/clk at 490.9 ps, latest u_lane0.u_lookup.hold_entry[33]$_DFFE_PP_/CLK at 633.6 ps
   clock_skew: TT: ... skew 105.7 ps (limit 80) MISS
   clock_skew: FF: ... skew 85.8 ps (limit 80) MISS
   clock_tree: FAIL, 5 misses

The other two misses are the slew of 75.8 ps behind lane 0's read-hold clock
gate at SS, which the ECO stage repairs (``flow/eco.tcl``). The eight SRAM
clock arrivals at SS and FF equal those of release 1.2's final layout in run
22 (``runs/excerpts/spare_tree_r22.txt``) within 0.7 ps, since the ECO
stages keep every register's clock within 2 ps. Release 1.2's own layout was
not rebuilt in this run, so the changed check did not run on it.

The new tree stage
------------------

At 7bce5ba the tree stage clocks each SRAM early by its hold shortfall at FF
plus 5 ps, but no earlier than the balancing window below the latest flop
(40 ps at SS, 28 ps at FF), the SS room taken in FF ps in the ratio of the
macro's own arrivals. Hold repair buffers what the lead leaves, in the
channel rows that the floorplan keeps for them.

Run 23b: a clean clone of 7bce5ba, ``make final eco1-final eco2-final
build/onawa_pic_eco1/1_synth.v NUM_CORES=12`` from 10:48. The tree stage
printed, for each SRAM, the lead that its hold needed at FF, the room left,
and the lead taken:

.. code-block:: text

   cts: u_lane0.u_bank0.u_macro needs a lead of 72.2 ps at FF, has room for 21.7 (FF) and 15.1 (SS, in FF ps), takes 15.1 ps
   cts: u_lane0.u_bank1.u_macro needs a lead of 76.9 ps at FF, has room for 21.1 (FF) and 14.7 (SS, in FF ps), takes 14.7 ps
   cts: u_lane0.u_bank2.u_macro needs a lead of 60.8 ps at FF, has room for 6.8 (FF) and 3.2 (SS, in FF ps), takes 3.2 ps
   cts: u_lane0.u_bank3.u_macro needs a lead of 55.9 ps at FF, has room for 6.1 (FF) and 2.8 (SS, in FF ps), takes 2.8 ps
   cts: u_lane1.u_bank0.u_macro needs a lead of 25.8 ps at FF, has room for -2.9 (FF) and -8.2 (SS, in FF ps), takes 0.0 ps
   cts: u_lane1.u_bank1.u_macro needs a lead of 26.6 ps at FF, has room for -3.2 (FF) and -8.3 (SS, in FF ps), takes 0.0 ps
   cts: u_lane1.u_bank2.u_macro needs a lead of 61.7 ps at FF, has room for 8.3 (FF) and 3.7 (SS, in FF ps), takes 3.7 ps
   cts: u_lane1.u_bank3.u_macro needs a lead of 57.4 ps at FF, has room for 8.1 (FF) and 3.6 (SS, in FF ps), takes 3.6 ps
   cts: SRAMs clocked early: SRAM inputs hold worst -66.9 ps with 1081 failing, setup worst 464.2 ps

Each feed comes from a net of the tree within 40 um, so an SRAM lands up to
13 ps from its target; lane 0's four banks, fed from the nets nearest their
buffers, ended after the flop mean. The two runs beside each other, from the
same placed database:

================================= ================= =================
Tree stage                        23a (605b2cc)     23b (7bce5ba)
================================= ================= =================
hold buffers of its repair        2,933             2,910
cells added by the stage          9,292             11,428
SRAM inputs after repair          hold +6.3 ps      hold +3.0 ps
setup, hold after repair          -0.5 / +2.9 ps    -0.6 / +3.0 ps
skew over all sinks, SS and FF    not measured      59.5 / 36.8 ps
================================= ================= =================

Run 23b's stages, each with its own figures (the flow's, on its own
extraction from the routing stage on):

======================== ========= ======== ============================================================
Stage                    Wall time Peak     Result
======================== ========= ======== ============================================================
synthesis                7.3 min   0.7 GB   ``1_synth.v`` equal to run 23a's
floorplan, place         15.9 min  3.1 GB
clock tree               32.7 min  2.7 GB   as above
route                    118.9 min 19.1 GB  global route -40.6 ps, repaired to -2.5 ps; 0 violations after
                                            detailed route; setup +9.9 ps, hold +1.4 ps
release 1.0 ECO stage    26.8 min  20.9 GB  setup +5.5 ps at SS, hold +4.5 ps at FF, tree slew 54.0 ps
release 1.0 final stage  6.1 min   5.1 GB   the same figures
release 1.1 synthesis    8.3 min   0.7 GB
release 1.1 ECO stage    28.1 min  20.8 GB  88 gates, 219 nets routed, 0 violations; setup +5.5 ps, hold +9.2 ps
release 1.1 final stage  6.0 min   5.1 GB   the same figures
release 1.2 spare stage  33.6 min  20.8 GB  960 spares in 96 groups, 0 violations; setup +5.5 ps, hold +9.2 ps
release 1.2 final stage  5.6 min   5.1 GB   the same figures; the tree log passed
======================== ========= ======== ============================================================

Skew over all 9,746 sinks in each stage's report:

========================== ========= ========= =========================================
Database                   SS        FF        Earliest and latest sink at SS
========================== ========= ========= =========================================
4_cts.odb                  59.5 ps   36.8 ps   lane 1 bank 1's SRAM, lane 0 bank 0's SRAM
5_route.odb (global route) 61.1 ps   38.8 ps   lane 1 bank 1's SRAM, lane 0 bank 0's SRAM
5_route.odb                56.3 ps   32.9 ps   lane 1 bank 1's SRAM, ``hold_entry[33]``
release 1.0 6_final.odb    56.1 ps   33.1 ps   lane 1 bank 1's SRAM, ``read_segment[63]``
release 1.1 6_final.odb    56.1 ps   33.1 ps   the same
release 1.2 6_final.odb    56.2 ps   33.1 ps   the same (``eco/spare_tree.tcl``)
========================== ========= ========= =========================================

The SRAM clock pins of release 1.0's final layout stand 34.4 ps before to
10.0 ps after the flop mean at SS (20.1 ps before to 7.9 ps after at FF),
against 55.6 to 117.2 ps before it in run 22.

The final stage, started twice
------------------------------

A helper loop, written to start release 1.0's views once its final stage had
ended, took the appearance of ``logs/6_final.time`` as that end. GNU time
creates the file when the command starts, so the views target started a
second final stage on the same build eleven seconds after the first. The
first read the SPEF while the second was writing it and stopped with
``STA-1670 ... 6_final.spef line 1662397, syntax error``; make then deleted
the database that the second had written, and the views failed for want of
it. ``make final`` was run again alone, with no other stage on that build,
and ended cleanly; every figure above is from that run. No tool fault was
seen.

Release 1.0's views and sign-off on run 23b's layout
----------------------------------------------------

``make views`` wrote release 1.0's views. Their LEF equals the committed
``views/onawa_pic.lef`` byte for byte. The models' headers give a mean clock
arrival at the registers of 604.9 ps at SS and 367.6 ps at FF (601.2 and
365.1 ps in the committed views), and the clock tree paths span 564.2 to
634.3 ps at SS and 343.9 to 384.6 ps at FF (479.0 to 634.1 ps and 291.9 to
384.8 ps). ``make read-views`` passed in all five sessions
(``runs/excerpts/read_views_r23_release_1_0.txt``). The views are not
committed: the committed views stay those of the signed-off layouts until the
three releases are signed off on the new one.

``signoff run signoff/onawa_pic.toml --only lock,gatesim,logic,layout,decks,timing,goals
-j 6 --out build/signoff/r23_release_1_0`` judged release 1.0's layout
without ``rebuilt`` (the views are not committed) and without the function
checks, whose RTL and bench are unchanged. It took 51.7 min and ended
``SIGNOFF FAIL onawa_pic (not signed off): 22 passed; failed: goals``
(``runs/excerpts/signoff_release_1_0_r23.txt``). Goals failed on its two
bench figures, which only the bench check measures and which this selection
left out; its die-area items passed. ``lock`` was not applicable there, since
the clone's parent folder had no lock (later runs in this session had it).
Every layout, logic, deck and timing check that applies passed:

======================== =================== =========================
Sign-off figure          release 1.0, run 15 release 1.0, run 23b
======================== =================== =========================
setup slack at SS        +14.6 ps            +5.5 ps
hold slack at FF         +2.6 ps             +4.5 ps
cell area                13,706.6 um2        13,855.1 um2
power                    114.2 mW            114.2 mW
static drop              2.17%               2.14%
DRC on its 97 windows    0                   0
clock pins in ``clocks`` -                   9,746, slew 36.2 ps at TT
port registers' offset   -                   17.2 ps at most (SS)
======================== =================== =========================

Sign-off's own ``clocks`` check takes its tree over the 9,746 clock pins,
SRAMs included, and reports a clock skew of 48.6 ps, which it does not judge.

``make clock-skew`` on release 1.0's final layout passed in both modes
(``runs/excerpts/clock_skew_release_1_0_r23.txt``): over all 9,746 sinks
56.1 ps at SS, 41.2 ps at TT and 33.1 ps at FF, tree slew within 60 ps.

``make clock-skew`` on release 1.2's final layout, with its spare report,
passed in both modes (``runs/excerpts/clock_skew_release_1_2_r23.txt``): the
96 listed spare flops without a clock, and over all 9,746 other sinks 56.2 ps
at SS, 41.2 ps at TT and 33.1 ps at FF, tree slew within 60 ps.

Releases 1.1 and 1.2 were judged the same way, each with its own ``--out``
(``runs/excerpts/signoff_release_1_1_r23.txt`` and
``signoff_release_1_2_r23.txt``), without ``gatesim``, and release 1.2
without ``rtl``, ``size``, ``structure`` and ``crossings`` as well, so that both
ended within the session:

- Release 1.1: ``SIGNOFF FAIL onawa_pic_eco1 (not signed off): 22 passed;
  failed: goals; open: equiv``. Equiv left the same six syndrome registers
  undecided as in runs 18, 19, 21 and 22, so its tool row was tried again on
  the new layout. Frozen passed, and goals gave 115 cells added, 0 moved and
  228 nets rerouted (at most 200, 0 and 400). Setup +5.5 ps, hold +9.2 ps.
- Release 1.2: ``SIGNOFF FAIL onawa_pic_eco2 (not signed off): 19 passed;
  failed: goals``. Equiv proved all 9,738 registers against release 1.1's
  final netlist. Frozen passed on ports, pins, pin order, outline, placement,
  clock tree and logic, and goals gave 960 cells added, 0 moved and 212 nets
  rerouted (at most 1000, 0 and 300). Setup +5.5 ps at SS, hold +8.7 ps at
  FF, cell area 13,973 um2, 114.3 mW, drop 2.14%, DRC 0 on its 97 windows.

In both, goals failed only on the two bench figures, as for release 1.0.

Not done in this run
--------------------

- Release 1.2's layout of the old tree stage was not rebuilt, so the changed
  check ran on release 1.0's routed database of that stage instead.
- The views of run 23b's three releases are built but not committed, so the
  ``rebuilt`` checks, and with them any whole sign-off, wait for a commit of
  them. ``runs/signoff.csv`` is still runs 21 and 22's.
- Sign-off judged release 1.0 and release 1.1 with the selection above
  (each failing only on goals' bench figures, release 1.1 open on equiv's
  tool row). Neither ``--release`` nor the own checks other than ``make
  clock-skew`` ran on run 23b's layout, nor the read-back of release 1.1's
  and 1.2's views.
- The picture of release 1.2's layout with its spare groups is
  ``runs/excerpts/routed_release_1_2_spares_r23.png``; the spare report
  differs from the committed one in the places of the tie cells and groups
  that the new layout's free sites moved.
