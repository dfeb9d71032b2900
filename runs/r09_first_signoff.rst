Run 9: first sign-off on the routed layout
==========================================

The ECO stage of run 8 wrote no database, so ``flow/final.tcl`` (commit
3e0e8ee) was run by hand on the routed database of run 7, in a build folder
of its own, and ``signoff run`` judged the result with every check, with
``[files]`` pointed at that folder. This is not the ``make signoff`` run that
the flow defines, because the ECO stage is left out, but it gives the misses
of the routed design. Fill, GDS and extraction are the final stage's:

.. code-block:: text

   final: at slow: setup 17.0 ps, hold 7.3 ps
   final: at fast: setup 187.5 ps, hold -8.8 ps
   Design area 24637 um^2 58% utilization.

Sign-off's verdict was FAIL. The checks that failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 9 ports meet logic with no buffer or pad between: s_seg_tvalid, scan_out[0], ...
   FAIL  slack        32 of 36 items passed
           fail hold/func/FF: -0.008786 ns (at least 0), s_seg_tuser[4] to u_ingress.seg1_valid$_SDFF_PP0_/D; 12 of 20665 endpoints miss
           fail hold/func/TT: -1e-05 ns (at least 0), s_seg_tuser[4] to u_ingress.seg1_valid$_SDFF_PP0_/D; 1 of 20665 endpoints miss
           (shift mode alike)
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.7623 % (at most 3), 40.3 mV at clkbuf_leaf_21_clk (98.766, 42.93)
           fail drop/VSS: 5.0294 % (at most 3), 35.2 mV at clkbuf_2_1_0_u_lane1.u_lookup.stage5_clk (298.134, 41.04)

Everything else that ran passed: lock, design, bench, coverage, mutants,
gatesim (synthesized and final netlists), size, equiv, rtl, structure,
crossings, placement, macros, grid, routing (no marker, open or short), power,
drc (41,525 markers in 17 rules that stock blocks break too, not judged;
97 of 481 windows), lvs (traced, since the kit has no LVS deck), corners,
parasitics, clocks, sdc, constrained and exceptions. Antenna is N/A (no rules
in the kit).

Setup met in both modes at every corner. The worst functional setup path at
SS has +17.0 ps, the same as the flow's own extraction.

The project's own checks on the same database (``make own-checks`` with the
folder's database, netlist and SPEF):

========================= ======================================== ======
Check                     Result                                   Status
========================= ======================================== ======
scan shift                8 chains, 1,217/1,218 cells, 257 bits    pass
four-state reset          RTL, synthesized and final netlists      pass
SLVT share                15.71% (limit 32%)                        pass
starting utilization      54.07%                                   pass
stall and broadcast       setup +37.0 ps at SS, hold -1.7 ps at FF fail
clock skew                49.3 ps SS, 38.3 TT, 32.2 FF (limit 80)  pass
========================= ======================================== ======

The broadcast miss is a hold path from ``u_ingress.tw_data[54]`` to
``u_lane1.u_lookup.channel1_wd[54]``, which a hold ECO would have repaired.

Diagnosis of the three sign-off misses:

- Port buffers. The flow never inserted port buffers, so ports that meet more
  than one gate, or a gate at an output, have no buffer. ``flow/place.tcl``
  now runs ``buffer_ports`` after the scan stitch.
- Hold at FF. These are the same ingress inputs that the clock-tree stage
  left at -34 ps. They met hold at global route with 5 ps of margin and lost
  it in the detailed route. The routing stage now keeps 20 ps (run 8).
- IR drop. The workload's power is 113 mW at the typical corner (55 mW of
  it in the eight SRAMs, from their Liberty view and the stated 4 mW each),
  2.5 W/mm2 over the block. The configuration fed each rail at one point a
  bump (a 1.6 um square on each M9 strap at 43.2 um across and 40 um along),
  so each point carried about 6 mA into 1.6 um of strap.

Grid experiment: ``signoff run --only power,ir`` on the same database, with
each bump fed over the 16 um length of its pad (five points 4 um apart on
the strap, 135 points a rail) and no other change:

=========== =================== ===================
Rail        one point a bump    16 um pad a bump
=========== =================== ===================
VDD         5.76%, 40.3 mV      2.13%, 14.9 mV
VSS         5.03%, 35.2 mV      2.17%, 15.2 mV
=========== =================== ===================

So most of the drop was the crowding of each bump's current into the strap
next to one point, not the grid below M9. ``signoff/onawa_pic.toml`` now
feeds each bump over its pad's length, and ``doc/integration.rst`` states
that pad size and pitch as what the chip's power plan must provide. The grid
itself is unchanged.

Not checked in this run: the ECO stage, ``make signoff`` from a clean
checkout, and the hand-off views (``make views``), which read the ECO
stage's database.
