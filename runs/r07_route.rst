Run 7: first complete route at full size
========================================

``make route`` rebuilt floorplan, placement, clock tree and
route from commit 44088d3. The stages before routing ran again because
``flow/scan.tcl`` changed: the 546 scan-enable buffers had been named like the
nets they drive, and a Verilog netlist keeps instances and nets in one
namespace. Sign-off's ``equiv``, ``rtl``, ``structure`` and ``crossings``
checks stopped on it when run on the clock-tree database of run 5:

.. code-block:: text

   ERROR: Cannot add cell `\scan_enable_0_0' because a signal with the same
   name was already created

With the buffers renamed in a scratch copy of that database, the same four
checks and ``gatesim`` passed (``rtl`` by proof for 29,329 of 30,594 compare
points and over 20,000 random cycles for the CRC syndrome registers of the
ingress). The rebuilt clock tree has exactly the figures of run 5 (skew
39.9 ps at SS, hold -34.0 ps at FF before the routing stage).

Global routing used the adjustments of 0.7 on M2, 0.5 on M3, 0.4 on M4 and
0.2 on M5 to M7 that run 6 proposed. It had no overflow and put half as much
M2 under guides as the run-6 route:

.. code-block:: text

   M2              300341        150137           49.99%             0 /  0 /  0
   M3              763463        245328           32.13%             0 /  0 /  0
   M4              690917        228482           33.07%             0 /  0 /  0
   M5              961908         66448            6.91%             0 /  0 /  0
   M6              828729        146716           17.70%             0 /  0 /  0
   M7              893462           354            0.04%             0 /  0 /  0
   route: after repair at slow: setup -2.9 ps, hold 11.3 ps
   route: after repair at fast: setup 184.9 ps, hold 4.7 ps

The detailed router then converged in five iterations and 1 h 48 min at
34 GB peak. The run was started with ``NUM_CORES=12``, but ``flow/common.tcl``
set four threads whatever the command line said (the router's CPU time is
four times its elapsed time), so every stage of this run and the earlier
ones used four threads. The setting now follows ``NUM_CORES``.

========= ========== ================ =========
Iteration Violations M2 end-of-line    Time
========= ========== ================ =========
0         19,921     6,753            33 min
1         1,943      903              45 min
2         1,141      462              20 min
3         30         21               10 min
4         0          0                1 min
========= ========== ================ =========

Run 6, with the lower adjustments, had left 23,744 violations after
iteration 0, 8,439 of them end-of-line keep-outs on M2.

Timing on the router's own extraction (OpenRCX, the platform's rules):

.. code-block:: text

   route: 0 violations after detailed route
   route: detailed route at slow: setup 17.0 ps, hold 7.3 ps
   route: detailed route at fast: setup 187.5 ps, hold -8.9 ps
   tns min -46.02
   clock_skew: slow: 9738 flops, mean 598.9 ps, skew 49.3 ps (limit 80) ok
   clock_skew: slow: 268 port registers, worst -21.8 ps from the mean (window 30)
   clock_skew: fast: 9738 flops, mean 363.9 ps, skew 32.2 ps (limit 80) ok
   clock_skew: slow: 15437 tree pins, worst slew 44.2 ps (limit 60) at clkbuf_leaf_3_u_lane0.u_opacity.gated_clk_11/A, 0 over

Setup came out 20 ps better than at global route, and hold at FF 14 ps
worse. The routed wire is 479 mm, of which M2 carries 86 mm and M7 0.2 mm.

=================== ============== ==============
Figure              global route   detailed route
=================== ============== ==============
setup at SS         -2.9 ps        +17.0 ps
hold at SS          +11.3 ps       +7.3 ps
hold at FF          +4.7 ps        -8.9 ps
skew at SS          42.2 ps        49.3 ps
router violations   -              0
=================== ============== ==============

The hold misses at FF go to the ECO stage (run 8).
