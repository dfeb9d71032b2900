Run 12: sign-off passes
=======================

Commit 8e92abc removed the five pending rows that run 11 no longer failed and
committed run 11's recorded figures (``runs/signoff.csv``). It changes no
input of any stage. ``make signoff NUM_CORES=10`` was then run in the
repository with ``build/`` linked to run 11's build folder: each stage's
input hash matched its stamp, so no stage ran again; the hand-off views were
written again, then ``signoff run`` and the own checks ran.

The layout judged here is therefore the one that run 11 built from a clean
checkout of 8cc3832, whose flow inputs are identical to those of 8e92abc.
A full rebuild from a clean checkout of 8e92abc or later has not been run.

Verdict (the whole output is in ``excerpts/signoff_r12.txt``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 442 s
   PASS  slack        36 of 36 items passed, 450 s
   PASS  ir           2 of 2 items passed, 623 s
   PASS  drc          3 of 3 items passed, 753 s
   PASS  rtl          7 of 7 items passed, 950 s
   PASS  routing      6 of 6 items passed, 981 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS onawa_pic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal run 11's: setup +1.6 ps at SS, hold +5.2 ps at FF and
+11.2 ps at TT in both modes; IR drop 2.15% on ``VDD`` and 2.15% on ``VSS``
(15.0 and 15.1 mV, both beside ``u_lane1.u_lookup``'s gated clock buffers at
x = 298 um); clock-pin slew 36.7 ps at TT; port registers within 17.0 ps of
the mean clock arrival at SS.

The own checks (``make own-checks`` on the same database) all passed:

========================= ================================================
Check                     Result
========================= ================================================
scan shift                8 chains of 1,217 and 1,218 cells on the final
                          netlist, 257 or 258 bits checked on each
four-state reset          RTL, synthesized and final netlists
SLVT share                14.63% (limit 32%)
starting utilization      54.07% (floorplan)
stall and broadcast       worst setup +30.6 ps at SS, worst hold +6.9 ps at FF
clock skew                40.1 ps SS, 31.7 TT, 27.6 FF over 9,738 flops
                          (limit 80), clock-pin slew at most 52.0 ps
========================= ================================================

``own-checks: PASS``.

Other draws of the deck
-----------------------

Sign-off's drc runs the kit's deck on 97 of the die's 481 windows. To look at
other windows, ``signoff run --only drc`` was run twice more on the same GDS,
each in a folder of its own:

.. code-block:: text

   --seed 2 -j 4:   PASS  drc  3 of 3 items passed, 927 s  (44,072 markers in 15 stock rules, not judged)
   --seed 3 -j 12:  PASS  drc  3 of 3 items passed, 384 s  (41,318 markers in 17 stock rules, not judged)

Three draws of 97 windows have passed. The draws can overlap, and the
windows' bounds could not be read back from the clipped GDS files with any
confidence, so how much of the die they cover together, and whether they
include the ECO router's markers below, was not established.

What stays open
---------------

- The ECO stage's router left 837 markers (run 11). The clock tree's
  non-default rule asks for twice the LEF's spacing on M1 to M3 (36 nm
  against 18 nm). 811 of the markers measure at least 18 nm both ways, so
  their spacing lies between the LEF's 18 nm and the rule's 36 nm; they are
  on clock nets beside cell pins and rails. Sign-off's routing check holds
  those nets to the LEF's spacing, as its note says, and passed, and its deck
  found no breach in the windows it ran (three draws). The other 26 markers (23 on M1 of
  7 or 8 nm by 18 nm, 1 on M2 of 1 by 18 nm, and 2 rechecks) were not looked
  at one by one; that their spacing is the 18 nm side is an inference. The
  stage wrote its database without failing on the markers.
- Setup has 1.6 ps of slack at SS.
- The hold repair at global route makes one visit to each endpoint (run 11).
