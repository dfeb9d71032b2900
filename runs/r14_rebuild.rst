Run 14: rebuild with the routing and ECO fixes
==============================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` was started at 02:24 in a
clean clone of commit 0f1dd16 with an empty build folder. It was the first
build with the tree built without its non-default rule, both routing stages
failing on router markers, the global-route hold repair at 15 ps with room for
a second visit, and the ECO stage reading only the routing stage's extraction
and repairing setup to 12 ps. The flow reached the final database and the
hand-off views at 04:00. The clone's bench model of that commit did not build
without the bench, which sign-off's coverage check needs (fixed in d98ffdb), so
the run was stopped as sign-off began, the clone was brought forward to
f67e36e, whose flow inputs are the same, and ``signoff run`` (3 threads) and the
own checks ran on the build as it stood.

Stages
------

============ ========== ========== ==========================================
Stage        Wall time  Peak       Result
============ ========== ========== ==========================================
synthesis    3.6 min    0.7 GB     88,045 cells
floorplan    0.3 min    1.0 GB
placement    7.9 min    3.1 GB     114 input and 156 output port buffers
clock tree   15.0 min   2.7 GB     skew 40.0 ps at SS after three balance passes
route        54.4 min   18.9 GB    no overflow, 0 router markers
ECO          9.0 min    20.1 GB    0 router markers
final        2.7 min    5.1 GB     fill, GDS, picture
============ ========== ========== ==========================================

Global route and its repair:

.. code-block:: text

   route: global route at slow: setup -41.5 ps, hold 14.7 ps
   route: global route at fast: setup 174.6 ps, hold 0.3 ps
   [INFO RSZ-0046] Found 6362 endpoints with hold violations.
       final |       0 |    1457 |            0 |    +1.8% |  15.001 |   0.000 | u_ingress.staging_payload[53]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 1457 hold buffers.
   route: after repair at slow: setup -6.9 ps, hold 31.2 ps
   route: after repair at fast: setup 174.6 ps, hold 11.7 ps

The hold repair reached its 15 ps margin within the repair, and 11.7 ps after
legalization and the incremental global route. Global route with its repairs
took 40 minutes (the clock tree's database at 02:50, the global route's at
03:30), against 65 in run 11. M2 took 49.7% of its resources, no layer overflowed.

Detailed route, 12 threads, 10.5 min, 18.5 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19432.
   [INFO DRT-0199]   Number of violations = 2032.
   [INFO DRT-0199]   Number of violations = 1041.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations after detailed route
   route: detailed route at slow: setup 14.6 ps, hold 20.1 ps
   route: detailed route at fast: setup 176.9 ps, hold -0.7 ps

Without the clock nets' double spacing the router took a quarter of run 11's
time (41 min) and half its memory (38.3 GB). Hold at FF fell by 12.4 ps from
global to detailed route, close to run 7's 13.6 ps.

ECO stage:

.. code-block:: text

   eco: before repair at slow: setup 14.6 ps, hold 20.1 ps
   eco: before repair at fast: setup 176.9 ps, hold 1.4 ps
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   eco: 1 nets to route again
   eco: 0 violations after detailed route
   eco: after repair at slow: setup 14.6 ps, hold 20.1 ps
   eco: after repair at fast: setup 176.9 ps, hold 2.9 ps

The router read the routed database back without a marker and without
DRT-1231, and routed the one net again in a single pass.

Sign-off and own checks
-----------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 553 s
   PASS  routing      6 of 6 items passed, 1147 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS onawa_pic: 29 passed; not applicable: frozen, antenna, levels, faults, record

Sign-off's figures: setup +14.6 ps at SS (func) and +150.2 ps (shift), hold
+2.9 ps at FF, +13.1 ps at TT, +20.1 ps at SS, skew 46.0 ps, clock pin slew
35.8 ps, port registers within 22.9 ps of the mean, IR drop 2.17% at
114.2 mW, 107,354 placed cells, 13,707 um2 of cells (58.9%), 484 mm of wire,
mutants 30 of 30 and 20 of 20. ``own-checks: PASS``: scan shift through the 8
chains, four-state reset, the sustained run on the final netlist (243,784
cycles in 21.1 s after a 130 s build), SLVT 15.16%, starting utilization
54.07%, stall and broadcast slack at SS and FF, clock skew and tree slew
(worst 52.0 ps at SS). The lock was compared and passed.

The flow's slew reading
-----------------------

The tree check inside the ECO and final stages found two pins over the tree's
slew limit of 60 ps at SS, where the own check above, on the same final
database, read 52.0 ps as the worst:

.. code-block:: text

   clock_skew: slow: MISS slew 74.5 ps at u_lane0.u_lookup.u_gate_hold.u_icg/GCLK
   clock_skew: slow: MISS slew 75.8 ps at clkbuf_0_u_lane0.u_lookup.hold_clk/A

The clock gate of lane 0's SRAM hold register, an ICGx2 at x = 67.6 um, drives
one BUFx12 at x = 30.8 um in the same row, the root of its branch, over 37 um
of wire. At global route the tree's worst pin was 58.7 ps; with the extracted
wire the flow's sessions read 75.8 ps on that net. The own check reads the
clock gates from a copy of their Liberty without the arc condition on the
gated output, which shift mode needs, while the flow's sessions read the
kit's own files. That may explain the difference, but it was not verified,
and the two readings were not reconciled. Taking the higher one, the ECO
stage now gives every cell that drives a tree pin over 55 ps at SS the next
stronger cell of its family (commit 68c426a).
On this run's routed database it made that gate an ICGx3, routed 5 nets again
with 0 markers, and the tree's worst slew became 50.1 ps at SS (42.0 ps at FF),
with setup +14.6 ps at SS and hold +2.6 ps at FF by the flow's own timing. The
models written from that database differ from this run's in the hold arc of
``scan_in[1]`` (28 ps) and two scan pins' capacitance, so they were committed
again (255984c). Run 15 builds the repaired layout from a clean checkout.
