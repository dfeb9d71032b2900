Run 13: the ECO stage on run 11's routed database, without the tree's non-default rule
=====================================================================================

The ECO stage of run 11 (commit 8cc3832) ended with 837 router markers and
stopped once with DRT-1231 on a pin that no repair had touched. Before a full
rebuild, the new ``flow/eco.tcl`` of commit 0f1dd16 was run by hand on run 11's
routed database, on 3 threads, with the tree's non-default rule taken off the
187 clock nets that carried it (``$net setNonDefaultRule NULL`` on a copy of
``5_route.odb``). That copy stands for a tree built with ``-apply_ndr none``,
whose wires are at least as far apart as the rule kept them.

What the markers of run 11 were
-------------------------------

The 837 markers of run 11's ``reports/5_eco_drc.rpt``, sorted by the nets
they name and by the smaller side of their box:

===== ===== =============================================== ============
Count Layer Between                                         Box
===== ===== =============================================== ============
383   M2    a clock net and ``VDD`` or ``VSS``               18 nm or more
198   M1    a clock net and ``VDD`` or ``VSS``               18 nm or more
199   M1    two shapes of one clock net                     18 nm or more
23    M2    a clock net and a signal net                    18 nm or more
5     M2    two clock nets                                  18 nm or more
3     M2    a clock net and a cell                          18 nm or more
23    M1    a clock gate and the gated clock net it drives  18 x 7 to 8 nm
1     M2    a clock net and a signal net                    18 x 1 nm
2     M2/M3 ``Recheck`` on ``scan_enable_0_472``            18 nm or more
===== ===== =============================================== ============

Every ``Metal Spacing`` marker names a clock net that carried the tree's rule
(36 nm of spacing on every layer). Each box is 18 nm across in one direction,
the LEF's own minimum spacing, so each one is a gap of 18 nm or more that the
rule counts as too small. The 23 small boxes on M1 lie where a gated clock net
leaves its clock gate's output pin, with a run of 7 to 8 nm beside the gate's
own M1 shape. The two ``Recheck`` markers are the router's own mark for a
region it had not checked again when it stopped. The routing stage had ended
with 0 markers on the same wires, so the rule was met there. The ECO stage's
router, reading the routed database back, held the pin-access wires of those
nets to the rule against the rails, which the routing stage had not done.

The flop whose pin stopped the router with DRT-1231
(``u_lane1.u_blend.product_acc[10]$_DFF_P_/SE``) had the same neighbours in
the routed and the repaired database (all cells within 0.6 um were compared),
so no cell had moved beside it. It lay 2 um from markers on
``u_lane1.u_blend.product_clk``; a router worker that rips up the nets around
a marker routed its scan-enable net again, from a pin that lacked an access
point in the read-back design.

``drt::check_drc`` on the routed database was tried as a check of its own. On
the whole die it needed more than 46 GB and was stopped. On a window of 100 x
50 um it gave 230 markers of other kinds (160 ``Lef58EolKeepOut``, 41
``Metal Spacing`` of signal nets, 15 ``Corner Spacing``), the same with and
without the rule, so it does not apply the rule and does not report what the
router reports. It was not used further.

The trial
---------

.. code-block:: text

   eco: before repair at slow: setup 2.3 ps, hold 10.7 ps
   eco: before repair at fast: setup 177.2 ps, hold 0.1 ps
   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove SwapPinsMove
   [INFO RSZ-0094] Found 5 endpoints with setup violations.
   [INFO RSZ-0051] Resized 19 instances: 0 up, 0 up match, 0 down, 19 VT
   [INFO RSZ-0043] Swapped pins on 6 instances.
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco: 19 nets to route again
   [INFO DRT-0199]   Number of violations = 164.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 violations after detailed route
   eco: after repair at slow: setup 12.5 ps, hold 22.1 ps
   eco: after repair at fast: setup 177.2 ps, hold 5.2 ps

The router converged in three iterations with no DRT-1231, so the retry loop
did not run. The stage took 57 min on 3 threads (pin access 11 min, two
router iterations of 20 min each) and 35 GB. An earlier attempt of the same
stage, with setup repair free to rebuffer, crashed in the repair after
``[WARNING RSZ-0075] makeBufferedNet failed for driver _120084_/Y``; the
repair now only sizes cells, swaps pins and changes threshold voltage.

============================= =============== ===============
Figure                        Run 11, ECO     Run 13
============================= =============== ===============
router markers at the end     837             0
DRT-1231 and retries          1               0
setup at SS after the stage   +1.6 ps         +12.5 ps
hold at FF after the stage    +5.2 ps         +5.2 ps
cells changed                 5 buffers       19 VT swaps, 6 pin swaps, 5 buffers
nets routed again             12              19
wall time                     65 min, 12 thr  57 min, 3 thr
============================= =============== ===============

The figures are the flow's own timing on its own extraction. The result was
not taken further; the full rebuild (run 14) builds the tree without the rule
from the start.
