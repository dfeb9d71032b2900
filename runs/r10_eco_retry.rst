Run 10: hold ECO with the DRT-1231 retry (stopped)
==================================================

``flow/eco.tcl`` of commit d1fb78a was run by hand on the routed database of
run 7, in a build folder of its own, with 12 threads and with sign-off's
extraction of run 9 (``ECO_PARASITICS``). The repair was the same as in
run 8:

.. code-block:: text

   eco: before repair at fast: setup 187.5 ps, hold -8.8 ps
   [INFO RSZ-0046] Found 357 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 185 hold buffers.
   eco: 657 nets to route again

The detailed router repeated run 8 exactly (2,343 and 909 violations after
iterations 0 and 1), three times as fast with the thread count now taken
from ``NUM_CORES``: 10.7 min an iteration against 32 and 30. Iteration 2
stopped again with DRT-1231 on the same two scan inputs, and the retry then
took its intended path:

.. code-block:: text

   eco: routing net28260 again, for u_lane0.u_blend.read_acc\[52\]$_SDFF_PP0_/SI
   eco: routing net28125 again, for u_egress.gen_queue\[0\].gen_entry\[6\].beat\[2\]$_DFF_P_/SI

The second attempt was stopped after 10 minutes, at the end of the working
time, so whether it routes clean and what hold comes to after it is not
known. No ECO database was written.

The patch costs as much router time as a new route because the buffers land
under wires of untouched nets. The routing stage's new 20 ps hold margin is
meant to leave the ECO nearly nothing to add. It is judged at the next
global route.
