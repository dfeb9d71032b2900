Run 11: make signoff from a clean checkout
==========================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` was run in a clean clone
of commit 8cc3832, with an empty build folder: synthesis, floorplan,
placement, clock tree, routing, the ECO stage, the final stage, the hand-off
views, ``signoff run`` with every check, then ``make own-checks``. It started
at 20:24, wrote the final database at 23:44 and reached sign-off's verdict
at about 00:10 (3 h 45 min); the own checks ended at about 00:19.

Stages
------

Synthesis 4 min, floorplan and placement 7 min, clock tree 12 min. Placement
and clock tree gave the same figures as before (placed setup WNS -9.9 ps at
SS, 114 input and 156 output port buffers; skew 40.0 ps at SS after three
balance passes, 9,292 cells added by the tree and its repair).

Global route (the 20 ps hold margin runs here for the first time):

.. code-block:: text

   route: global route at slow: setup -40.5 ps, hold 14.4 ps
   route: global route at fast: setup 174.6 ps, hold 0.1 ps
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 10035 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 26 hold buffers.
   route: after repair at slow: setup -14.6 ps, hold 22.6 ps
   route: after repair at fast: setup 177.2 ps, hold 5.1 ps

No layer overflowed (M2 50.3%, M3 32.2%, M4 33.1%, M6 17.6% of their
resources). The hold repair took 50 minutes and left the worst endpoint at
5.1 ps instead of 20. Reading the repair's table and the resizer's source
(OpenROAD ``RepairHold.cc``) gives two causes:

- The repair counts each endpoint it visits against ``-max_passes``
  (10,000 by default). With 10,035 endpoints under the margin it made a
  single visit to each and stopped, so an endpoint that needed a second
  buffer on its path (``u_lane0.u_blend.read_segment[33]/SI``, 5.1 ps after
  one buffer) never got it.
- While setup WNS is below zero, any buffer that lowers the design's worst
  setup slack at all is taken back, and each take-back sets the inserted
  count to zero. "Inserted 26" is therefore only the count since the last
  take-back; the repair's own area column grew by 2.9%.

A direct report at global route confirmed that the two worst hold endpoints
are scan inputs with 830 and 880 ps of setup slack on the same path, so the
limit was the pass count and not setup. The stage was not changed for this
run; the margin had no effect on the worst endpoints.

Detailed route, 12 threads, 40 min 45 s, 38.3 GB peak:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 20060.
   [INFO DRT-0199]   Number of violations = 2201.
   [INFO DRT-0199]   Number of violations = 1207.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 0.
   route: detailed route at slow: setup 2.3 ps, hold 10.7 ps
   route: detailed route at fast: setup 177.2 ps, hold 0.1 ps

Setup improved by 16.9 ps and hold at FF fell by 5 ps from global to
detailed route; in run 7 hold had fallen by 13.6 ps.

ECO stage, on the flow's own extraction:

.. code-block:: text

   eco: before repair at fast: setup 177.2 ps, hold 0.1 ps
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 5 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco: 12 nets to route again
   [ERROR DRT-1231] Pin u_lane1.u_blend.product_acc\[10\]$_DFF_P_/SE does not have access point
   eco: routing scan_enable_0_314 again, for u_lane1.u_blend.product_acc\[10\]$_DFF_P_/SE
   [INFO DRT-0199]   Number of violations = 1742.
   [INFO DRT-0199]   Number of violations = 1674.
   [INFO DRT-0199]   Number of violations = 1672.
   [INFO DRT-0199]   Number of violations = 837.
   [INFO DRT-0199]   Number of violations = 837.        (iterations 4 to 63, 0 s each)
   eco: 837 violations after detailed route
   eco: after repair at slow: setup 1.6 ps, hold 22.1 ps
   eco: after repair at fast: setup 177.2 ps, hold 5.2 ps

The first attempt stopped with DRT-1231 on a scan-enable pin that the repair
had not touched (893 and 837 violations after iterations 0 and 1), and the
retry cleared that net and routed again. The stage took 65 minutes
(22:38 to 23:43), against 41 for the whole detailed route. The router ended with 837
markers that it no longer worked on: 835 ``Metal Spacing`` and 2
``Recheck``, on M1 and M2, each between a clock net that carries one of the
tree's non-default rules (187 such nets, ``CTS_NDR_*``) and ``VDD`` or
``VSS``, e.g. ``delaynet_28_clk`` against ``VDD`` at (49.63, 95.86) on M2.
The stage wrote its database without failing on them, which it should not
have. Sign-off's routing check (no marker, open or short) and its drc deck on
97 of 481 windows passed on the resulting layout (below), so the markers are
taken as the router's own spacing of the non-default rule, not a breach of
the kit's rules; this is an inference, not a full-chip check. See the
windows drawn with ``--seed 2`` and ``--seed 3`` in run 12.

Sign-off
--------

Final stage: ``final: at slow: setup 1.6 ps, hold 22.1 ps`` and ``at fast:
setup 177.2 ps, hold 5.2 ps``; design area 25,369 um2, 60% utilization. The
hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, SDC) were written
one corner a session.

``signoff run`` verdict: SIGNOFF FAIL, 25 checks passed. Everything that
failed was a pending row that nothing failed any more:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 415 s
           fail pending/port_buffers: nothing fails under the pending row onawa_pic:electrical:port_buffers: remove the row
   FAIL  slack        36 of 38 items passed, 419 s
           fail pending/hold/*/FF: nothing fails under the pending row onawa_pic:slack:hold/*/FF: remove the row
           fail pending/hold/*/TT: nothing fails under the pending row onawa_pic:slack:hold/*/TT: remove the row
   PASS  drc          3 of 3 items passed, 564 s
   PASS  ir           2 of 2 items passed, 650 s
   PASS  routing      6 of 6 items passed, 952 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row onawa_pic:record: remove the row
   SIGNOFF FAIL onawa_pic (not signed off): 25 passed; failed: slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable here, because the clone stood where no
locked limits are found; run 12 compares them.

Sign-off's figures (``report.json``, written to ``runs/signoff.csv`` by
``--record``):

==================== ============================================
Setup                +1.6 ps at SS (func), +151.0 ps at SS (shift)
Hold                 +5.2 ps at FF, +11.2 ps at TT, +22.1 ps at SS
Clock                skew 50.8 ps, latency 607 ps at SS, pin slew 36.7 ps
Port registers       within 18.3 ps of the mean clock arrival
Power (TT, workload) 114.7 mW, 54.7 mW of it in the SRAMs, clock 12.7 mW
IR drop              2.15% (15.1 mV)
Cells                81,044 logic cells, 111,119 placed, 9,738 registers
Area                 13,981 um2 of cells, 11,236 um2 of SRAMs, 59.6%
Wire                 494 mm, 986,058 vias, M7 670 um
==================== ============================================

The own checks: scan shift through all 8 chains on the final netlist (1,217
and 1,218 cells), four-state reset on RTL, synthesized and final netlists,
SLVT 14.63%, starting utilization 54.07%, stall and broadcast nets met at SS
and FF, clock skew within 80 ps in both modes: ``own-checks: PASS``.

What followed
-------------

The five pending rows were removed and the recorded figures committed
(8e92abc); run 12 judges the same layout again with them. The weak points
that stay: setup has 1.6 ps at SS; the ECO stage accepts a router result
with markers; the hold repair at global route makes one pass.
