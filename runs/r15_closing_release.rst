Run 15: closing rebuild and release 1.0
=======================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` was started at 04:29:47 in
a clean clone of commit 255984c with an empty build folder and an empty
``HOME``. It ran every stage, the hand-off views, ``signoff run`` with every
check, the own checks and the worst-path lists. The final database was
written at 06:05, the views at 06:12, and sign-off's verdict came at 06:33.
``signoff run signoff/onawa_pic.toml --release -j 12 --out
build/signoff/release`` then judged the same build from 06:33 to 06:50, while
the own checks ran. Commit 255984c is release 1.0.

Before and after
----------------

Run 11 is the first clean-checkout run (commit 8cc3832). Run 15 holds every
fix since. Times are wall times on 12 threads. Run 11 logged no stage's peak
memory but the router's.

================================ ============================== ==============================
Figure                           Run 11                         Run 15
================================ ============================== ==============================
router markers, routing stage    0                              0
router markers, ECO stage        837                            0
DRT-1231 and retries             1                              0
setup at SS (sign-off)           +1.6 ps                        +14.6 ps
hold at FF (sign-off)            +5.2 ps                        +2.6 ps
hold at global route, repaired   +5.1 ps, 20 ps asked           +15.0 ps in the repair, +11.7 ps after legalization, 15 ps asked
hold buffers at global route     26 since the last take-back    1,457
ECO changes                      5 hold buffers                 1 clock gate upsized
ECO nets routed again            12                             5
synthesis                        4 min                          3.7 min, 0.7 GB
floorplan and placement          7 min                          7.8 min, 3.1 GB
clock tree                       12 min                         12.8 min, 2.7 GB
route                            110 min, router 38.3 GB        59.4 min, 18.9 GB
ECO                              65 min                         11.6 min, 20.3 GB
final                            3 min                          2.8 min, 5.1 GB
from start to sign-off's verdict 3 h 45 min                     2 h 3 min
================================ ============================== ==============================

Stages
------

The flow repeated run 14 exactly up to the ECO stage, with the same figures at
global route, after its repair and after the detailed route, since the flow
inputs are the same and the thread count is pinned:

.. code-block:: text

   route: global route at slow: setup -41.5 ps, hold 14.7 ps
   route: global route at fast: setup 174.6 ps, hold 0.3 ps
   [INFO RSZ-0046] Found 6362 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1457 hold buffers.
   route: after repair at slow: setup -6.9 ps, hold 31.2 ps
   route: after repair at fast: setup 174.6 ps, hold 11.7 ps
   [INFO DRT-0199]   Number of violations = 19432.
   [INFO DRT-0199]   Number of violations = 2032.
   [INFO DRT-0199]   Number of violations = 1041.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations after detailed route
   route: detailed route at slow: setup 14.6 ps, hold 20.1 ps
   route: detailed route at fast: setup 176.9 ps, hold -0.7 ps

ECO stage:

.. code-block:: text

   eco: before repair at slow: setup 14.6 ps, hold 20.1 ps
   eco: before repair at fast: setup 176.9 ps, hold 1.4 ps
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   eco: clock slew 75.8 ps behind u_lane0.u_lookup.u_gate_hold.u_icg, ICGx2_ASAP7_75t_L to ICGx3_ASAP7_75t_L
   eco: 5 nets to route again
   eco: 0 violations after detailed route
   eco: after repair at slow: setup 14.6 ps, hold 20.1 ps
   eco: after repair at fast: setup 176.9 ps, hold 2.6 ps

The stage's hold repair reported 5.9 ps at its worst endpoint with no buffer
inserted, and after routing the 5 nets again the flow read 2.6 ps. The tree's
worst slew at SS after the stage was 50.1 ps.

Sign-off
--------

The verdict, in full in ``runs/excerpts/signoff_r15.txt``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 87 s
   PASS  gatesim      22 of 22 items passed, 285 s
   PASS  slack        36 of 36 items passed, 449 s
   PASS  drc          3 of 3 items passed, 635 s
   PASS  routing      6 of 6 items passed, 947 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS onawa_pic: 29 passed; not applicable: frozen, antenna, levels, faults, record

The lock was compared with the locked limits and passed, the committed
abstract and timing models were identical to the ones just built, and the
die-area goal (44,680 to 44,682 um2) passed at 44,681.3 um2. The record check
writes ``runs/signoff.csv`` under ``--record`` instead of comparing.

Sign-off's figures (``report.json``):

==================== ==========================================================
Setup                +14.6 ps at SS (func), +150.2 ps at SS (shift)
Hold                 +2.6 ps at FF, +11.6 ps at TT, +20.1 ps at SS
Clock                skew 58.6 ps, latency 608 ps at SS, pin slew 35.8 ps
Port registers       within 23.3 ps of the mean clock arrival
Power (TT, workload) 114.2 mW, 54.7 mW of it in the SRAMs, clock 12.7 mW
IR drop              2.17% (15.2 mV)
Cells                81,044 logic cells, 107,354 placed, 9,738 registers
Area                 13,707 um2 of cells, 11,236 um2 of SRAMs, 58.9%
Wire                 484 mm, 957,916 vias, M7 342 um
Bench                2.000 segments a cycle, notice latency 23 cycles
Mutants, coverage    30 of 30 and 20 of 20, 100% of lines and 98.5% of branches
==================== ==========================================================

Against run 14, the upsized clock gate moved the skew from 46.0 to 58.6 ps and
hold at FF from +2.9 to +2.6 ps; setup stayed at +14.6 ps.

Own checks: ``own-checks: PASS``. Scan shift through the 8 chains
(1,217 and 1,218 cells) on the final netlist, the four-state reset check on
the RTL, the synthesized and the final netlists, the sustained back-pressure
run on the final netlist (243,784 cycles in 22.3 s, 301,640 segments, 26,073
pixels, 16,065 notices, 1,723 of 8,761 packets corrupted and as many counted),
SLVT 15.16%, starting utilization 54.07%, stall and broadcast slack at SS and
FF, and the tree in both modes (skew 44.7 ps at SS, 33.2 at TT, 27.6 at FF
over the flops, port registers within 18.1 ps of the mean, worst tree slew
52.0 ps at SS). ``make signoff`` took 2 h 16 min in all, with a peak of
20.3 GB.

Release bars, ``signoff run --release`` on the same build (in full in
``runs/excerpts/signoff_release_r15.txt``):

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS onawa_pic: 30 passed; not applicable: frozen, antenna, levels, faults

``report.json`` of that run gives verdict PASS with ``release`` true. Here the
record check compared the run's figures with the ``runs/signoff.csv`` that
``--record`` had just written, within its 2%.

``signoff run signoff/onawa_pic.toml --only drc --seed 2 -j 4`` on the same
build drew another 97 of the 481 windows and passed (``PASS  drc  3 of 3 items
passed, 977 s``).

Worst paths
-----------

The 20 worst setup paths at SS and hold paths at FF of the final database,
from ``make worst-paths`` (``scripts/worst_paths.tcl``) on the final stage's
extraction. Depth counts the logic cells between the registers, buffers and
inverters aside. A path marked with an SRAM rests on its typical-only view,
so its figure is an estimate.

.. code-block:: text

   # SS setup worst 20 paths of build/onawa_pic/6_final.odb with build/onawa_pic/6_final.spef
     #    slack start unit             end unit               depth sram  start -> end
     1     14.6 u_lane0.u_blend        u_lane0.u_blend           25   no  u_lane0.u_blend.read_transmit[2]$_DFF_P_/QN -> u_lane0.u_blend.product_high[94]$_DFF_P_/D
     2     19.1 u_lane0.u_blend        u_lane0.u_blend           23   no  u_lane0.u_blend.read_segment[35]$_DFF_P_/QN -> u_lane0.u_blend.product_low[71]$_DFF_P_/D
     3     19.6 u_lane0.u_opacity      u_lane0.u_opacity         19   no  u_lane0.u_opacity.s10_rq[1]$_DFF_P_/QN -> u_lane0.u_opacity.g_colour[2].s11_crq_low[23]$_DFF_P_/D
     4     19.8 u_lane0.u_blend        u_lane0.u_blend           23   no  u_lane0.u_blend.read_transmit[6]$_DFF_P_/QN -> u_lane0.u_blend.product_high[46]$_DFF_P_/D
     5     20.1 u_lane0.u_blend        u_lane0.u_blend           24   no  u_lane0.u_blend.read_transmit[3]$_DFF_P_/QN -> u_lane0.u_blend.product_low[23]$_DFF_P_/D
     6     21.1 u_lane1.u_opacity      u_lane1.u_opacity         18   no  u_lane1.u_opacity.s10_rq[15]$_DFF_P_/QN -> u_lane1.u_opacity.g_colour[1].s11_crq_high[23]$_DFF_P_/D
     7     21.5 u_lane0.u_opacity      u_lane0.u_opacity         25   no  u_lane0.u_opacity.s10_rq[11]$_DFF_P_/QN -> u_lane0.u_opacity.g_colour[2].s11_crq_high[23]$_DFF_P_/D
     8     22.1 u_lane0.u_lookup       u_lane0.u_bilinear        17   no  u_lane0.u_lookup.out_fj[2]$_DFF_P_/QN -> u_lane0.u_bilinear.g_channel[1].s6_u1[10]$_DFF_P_/D
     9     22.7 u_lane0.u_lookup       u_lane0.u_bilinear        20   no  u_lane0.u_lookup.out_fj[1]$_DFF_P_/QN -> u_lane0.u_bilinear.g_channel[2].s6_u1[11]$_DFF_P_/D
    10     22.9 u_lane0.u_lookup       u_lane0.u_bilinear        21   no  u_lane0.u_lookup.out_fj[1]$_DFF_P_/QN -> u_lane0.u_bilinear.g_channel[2].s6_u1[12]$_DFF_P_/D
    11     23.0 u_lane0.u_blend        u_lane0.u_blend           24   no  u_lane0.u_blend.read_segment[19]$_DFF_P_/QN -> u_lane0.u_blend.product_low[47]$_DFF_P_/D
    12     23.1 u_lane0.u_blend        u_lane0.u_blend           23   no  u_lane0.u_blend.read_segment[35]$_DFF_P_/QN -> u_lane0.u_blend.product_low[70]$_DFF_P_/D
    13     23.1 u_lane0.u_lookup       u_lane0.u_bilinear        19   no  u_lane0.u_lookup.out_fj[5]$_DFF_P_/QN -> u_lane0.u_bilinear.g_channel[1].s6_u0[13]$_DFF_P_/D
    14     23.4 u_lane1.u_opacity      u_lane1.u_opacity         20   no  u_lane1.u_opacity.s10_rq[15]$_DFF_P_/QN -> u_lane1.u_opacity.g_colour[2].s11_crq_high[20]$_DFF_P_/D
    15     23.6 u_lane1.u_opacity      u_lane1.u_opacity         23   no  u_lane1.u_opacity.s14_alpha[8]$_SDFF_PP0_/QN -> u_lane1.u_opacity.g_colour[0].s15_z_high[22]$_DFF_P_/D
    16     23.9 u_lane1.u_opacity      u_lane1.u_opacity         24   no  u_lane1.u_opacity.s12_yq[6]$_DFF_P_/QN -> u_lane1.u_opacity.s13_h[14]$_DFF_P_/D
    17     24.0 u_lane0.u_lookup       u_lane0.u_bilinear        21   no  u_lane0.u_lookup.out_fj[3]$_DFF_P_/QN -> u_lane0.u_bilinear.g_channel[3].s6_u1[11]$_DFF_P_/D
    18     24.5 u_lane0.u_blend        u_lane0.u_blend           22   no  u_lane0.u_blend.read_transmit[8]$_DFF_P_/QN -> u_lane0.u_blend.product_high[70]$_DFF_P_/D
    19     24.8 u_lane1.u_opacity      u_lane1.u_opacity         19   no  u_lane1.u_opacity.s10_rq[15]$_DFF_P_/QN -> u_lane1.u_opacity.g_colour[1].s11_crq_high[22]$_DFF_P_/D
    20     25.7 u_lane0.u_lookup       u_lane0.u_bilinear        18   no  u_lane0.u_lookup.out_fj[5]$_DFF_P_/QN -> u_lane0.u_bilinear.g_channel[1].s6_u0[11]$_DFF_P_/D

.. code-block:: text

   # FF hold worst 20 paths of build/onawa_pic/6_final.odb with build/onawa_pic/6_final.spef
     #    slack start unit             end unit               depth sram  start -> end
     1      2.6 u_lane0.u_lookup       u_lane0.u_lookup           0   no  u_lane0.u_lookup.hold_entry[84]$_DFFE_PP_/QN -> u_lane0.u_lookup.out_taps[111]$_DFF_P_/SI
     2      2.7 u_reset_sync           u_lane0.u_lookup           0   no  u_reset_sync.sync2$_DFF_P_/QN -> u_lane0.u_lookup.stage4_last$_DFF_P_/SI
     3      3.3 u_lane0.u_lookup       u_lane0.u_lookup           2   no  u_lane0.u_lookup.hold_entry[118]$_DFFE_PP_/QN -> u_lane0.u_lookup.stage4_entry[118]$_DFF_P_/D
     4      3.3 u_lane0.u_lookup       u_lane0.u_lookup           2   no  u_lane0.u_lookup.hold_entry[1]$_DFFE_PP_/QN -> u_lane0.u_lookup.stage4_entry[1]$_DFF_P_/D
     5      4.4 u_lane0.u_lookup       u_lane0.u_lookup           2   no  u_lane0.u_lookup.hold_entry[37]$_DFFE_PP_/QN -> u_lane0.u_lookup.stage4_entry[37]$_DFF_P_/D
     6      4.6 u_lane0.u_lookup       u_lane0.u_lookup           2   no  u_lane0.u_lookup.hold_entry[126]$_DFFE_PP_/QN -> u_lane0.u_lookup.stage4_entry[126]$_DFF_P_/D
     7      4.7 u_lane1.u_lookup       u_lane1.u_lookup           1   no  u_lane1.u_lookup.stage3_read[3]$_SDFF_PP0_/QN -> u_lane1.u_lookup.hold_valid[3]$_SDFF_PP0_/D
     8      4.8 u_lane0.u_lookup       u_lane0.u_lookup           2   no  u_lane0.u_lookup.hold_entry[39]$_DFFE_PP_/QN -> u_lane0.u_lookup.stage4_entry[39]$_DFF_P_/D
     9      5.1 u_lane0.u_lookup       u_lane0.u_lookup           2   no  u_lane0.u_lookup.hold_entry[35]$_DFFE_PP_/QN -> u_lane0.u_lookup.stage4_entry[35]$_DFF_P_/D
    10      5.1 u_lane0.u_lookup       u_lane0.u_lookup           2   no  u_lane0.u_lookup.hold_entry[36]$_DFFE_PP_/QN -> u_lane0.u_lookup.stage4_entry[36]$_DFF_P_/D
    11      5.2 u_lane0.u_lookup       u_lane0.u_lookup           0   no  u_lane0.u_lookup.hold_entry[115]$_DFFE_PP_/QN -> u_lane0.u_lookup.stage4_entry[75]$_DFF_P_/SI
    12      5.2 u_lane0.u_lookup       u_lane0.u_lookup           0   no  u_lane0.u_lookup.hold_entry[80]$_DFFE_PP_/QN -> u_lane0.u_lookup.stage4_entry[14]$_DFF_P_/SI
    13      5.3 u_lane0.u_lookup       u_lane0.u_lookup           2   no  u_lane0.u_lookup.hold_entry[98]$_DFFE_PP_/QN -> u_lane0.u_lookup.stage4_entry[98]$_DFF_P_/D
    14      5.3 u_lane0.u_lookup       u_lane0.u_lookup           2   no  u_lane0.u_lookup.hold_entry[17]$_DFFE_PP_/QN -> u_lane0.u_lookup.stage4_entry[17]$_DFF_P_/D
    15      5.7 u_lane0.u_lookup       u_lane0.u_lookup           2   no  u_lane0.u_lookup.hold_entry[84]$_DFFE_PP_/QN -> u_lane0.u_lookup.stage4_entry[84]$_DFF_P_/D
    16      5.8 u_lane0.u_lookup       u_lane0.u_lookup           2   no  u_lane0.u_lookup.hold_entry[87]$_DFFE_PP_/QN -> u_lane0.u_lookup.stage4_entry[87]$_DFF_P_/D
    17      5.8 u_lane0.u_lookup       u_lane0.u_lookup           2   no  u_lane0.u_lookup.hold_entry[3]$_DFFE_PP_/QN -> u_lane0.u_lookup.stage4_entry[3]$_DFF_P_/D
    18      6.0 u_lane1.u_lookup       u_lane1.u_lookup           1   no  u_lane1.u_lookup.stage3_read[0]$_SDFF_PP0_/QN -> u_lane1.u_lookup.hold_valid[0]$_SDFF_PP0_/D
    19      6.2 u_lane0.u_lookup       u_lane0.u_lookup           2   no  u_lane0.u_lookup.hold_entry[104]$_DFFE_PP_/QN -> u_lane0.u_lookup.stage4_entry[104]$_DFF_P_/D
    20      6.2 u_lane0.u_lookup       u_lane0.u_lookup           2   no  u_lane0.u_lookup.hold_entry[86]$_DFFE_PP_/QN -> u_lane0.u_lookup.stage4_entry[86]$_DFF_P_/D

Setup is set by the multiplier trees of lane 0's blend (``read_transmit``
times ``read_segment`` into ``product_high`` and ``product_low``), the opacity
products (``s10_rq`` into ``s11_crq_*``) and the lookup's fractions into the
bilinear products, with 17 to 25 logic cells a path. The wall of paths starts
near 19 ps, and the ECO's setup repair had nothing to do at its 12 ps margin.
None of the 20 setup paths passes through an SRAM. At FF, 17 of the 20
hold paths start at lane 0's SRAM hold register (``hold_entry``), whose clock
gate the ECO stage made an ICGx3, and end at ``stage4_entry`` or at scan
inputs next to it; the worst is +2.6 ps, against +2.9 ps on run 14's layout
with the weaker gate. The stronger gate clocks that register earlier, which
is the likely cause of the loss; this was not examined path by path. None of
the 20 hold paths passes through an SRAM.

Stall and broadcast nets
------------------------

``runs/excerpts/stall_slack_r15.txt`` holds the own check's table for this
layout: setup +33.3 ps at SS (the step scale in lane 0) and
hold +8.1 ps at FF (a stall replica into an SRAM write enable, an estimate),
with no exception on any of these nets.
