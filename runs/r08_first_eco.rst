Run 8: first ECO on the routed database (stopped)
=================================================

``make eco`` ran ``flow/eco.tcl`` (commit 3e0e8ee) on the routed database of
run 7, with the router's own extraction at both corners, since no sign-off
extraction existed yet:

.. code-block:: text

   eco: before repair at slow: setup 17.0 ps, hold 7.3 ps
   eco: before repair at fast: setup 187.5 ps, hold -8.8 ps
   tns min -45.11
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 357 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 185 hold buffers.
   eco: 657 nets to route again

Only the new and resized cells were legalized (the others were locked), and
the largest move was 16.7 um. The detailed router nevertheless treated the
patch like a new route. The new buffers sit in gaps that wires of untouched
nets already crossed, so whole neighbourhoods were ripped up:

========= ========== =========
Iteration Violations Time
========= ========== =========
0         2,343      32 min
1         909        30 min
2         stopped    9 min
========= ========== =========

Iteration 2 stopped the stage with

.. code-block:: text

   [ERROR DRT-1231] Pin u_lane0.u_blend.read_acc\[52\]$_SDFF_PP0_/SI does not have access point
   [ERROR DRT-1231] Pin u_egress.gen_queue\[0\].gen_entry\[6\].beat\[2\]$_DFF_P_/SI does not have access point
   Error: eco.tcl, 116 DRT-1231

on two scan inputs whose nets the repair had not touched, so no ECO database
was written.

Diagnosis and fixes (commit d1fb78a):

- The routing stage repaired hold with 5 ps of margin, and hold at FF fell by
  13.6 ps between global and detailed route. It now keeps 20 ps, so that the
  hold buffers go in before the detailed router runs and the ECO has little
  left to add.
- ``flow/eco.tcl`` now holds the router's output, reads the pins that
  DRT-1231 names, clears the wires of their nets and routes again, up to three
  times.
- The four-thread setting in ``flow/common.tcl`` (see run 7) made each pass
  about three times longer than the machine allows. It now follows
  ``NUM_CORES``.

Run 10 used the retry and the thread setting. The hold margin has not run yet. A sign-off run that was started on the routed
database beside this ECO, to find the misses early, lost its routing check to
the kernel's out-of-memory killer (the router's check took 10 GB beside the
ECO's 35 GB) and is not counted.
