Integration notes
=================

Onawa-PIC is delivered as one hard macro, ``onawa_pic``, for the strip between
the sampler array and the frame writer of a rendering slice. This page tells
you what you need to place it, connect it, power it and time it at the chip
level. The ports and their behaviour are in :doc:`interface`, the outline and
pins in :doc:`floorplan`.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/onawa_pic/views``, each corner in an OpenROAD session of its own so
that the fast view never carries slow delays.

======================== ===============================================
View                     File
======================== ===============================================
layout                   ``build/onawa_pic/6_final.gds``
abstract                 ``views/onawa_pic.lef``
timing model, SS         ``views/onawa_pic_SS.lib``
timing model, FF         ``views/onawa_pic_FF.lib``
netlist                  ``views/onawa_pic.v``
parasitics               ``views/onawa_pic_SS.spef``, ``views/onawa_pic_FF.spef``
constraints              ``views/func_SS.sdc``, ``views/func_FF.sdc``,
                         ``constraints/func.sdc``, ``constraints/shift.sdc``
======================== ===============================================

The timing models are written from constraints without a driving cell on the
ports, so that the clock port's driver is not counted into every arc. The SRAM
has only a typical timing view, so every figure that depends on it is an
estimate, and the block's constraints derate it by 10%.

Placement and pins
------------------

The macro is a 3:1 strip of 366.12 x 122.04 um. Place it with its long edges
north and south: the segment ports, notices and status counters are on the
north edge (M5), the pixel stream on the south edge (M5), and the clock,
reset and scan ports on the west edge (M4). Lane 0's segment bits lie over
the west half and lane 1's over the east half, so route each lane's sampler
outputs straight down to its half.

Signals use M1 to M7 inside the block. M8 and M9 carry the block's supply
pins, where the chip grid lands.

Power
-----

The supply pins are the M8 and M9 straps of ``VDD`` and ``VSS``. The
specification's IR-drop limit of 3% per rail is shared between the chip grid
and the block, since their drops add, so the block's own share must be agreed
with the chip's power plan. Each SRAM is taken at 4 mW.

The block's IR drop is judged with the chip's supply landing on every M9
strap of each rail through bump pads 43.2 um apart across the block and
40 um along it, each pad 16 um long over its strap. The chip's power plan
must feed the block at least that densely, because a feed at a single narrow
point crowds the current into the strap beside it (5.8% of drop on the same
layout in run 9, against 2.2% with the pads).

The sign-off of run 12 gives 114.7 mW for the workload's segment phase at
the typical corner, 54.7 mW of it in the SRAMs and 12.7 mW in the clock, and
a static drop of 2.15% on ``VDD`` and 2.15% on ``VSS`` with the pads above.
Take these figures as estimates, since the SRAM's power comes from its
Liberty view and the stated 4 mW and not from a model of the array.

Clock and reset
---------------

``clk`` enters on the west edge. The block contains its own tree, balanced to
within 80 ps over every flop, and clocks its SRAMs early by a few tens of ps so
that their inputs meet hold. The port budgets of :doc:`constraints` count from
the mean clock arrival at the registers, so when you time the block at the
chip level, use the timing models, which carry the insertion delay.

``rst_n`` is asynchronous and is synchronized inside. Hold it low for at
least 4 rising edges of a running ``clk``. ``s_seg_tready`` rises at the
third rising edge after ``rst_n`` rises. The table memory keeps its contents
over a reset, and the settings return to a threshold of 1.0 and a step scale
of 1.0.

Scan
----

The block has eight scan chains from ``scan_in[n]`` to ``scan_out[n]``, of
about 1,217 cells each, shifted at up to 100 MHz with ``scan_en`` high. Every
clock gate opens while ``scan_en`` is high. Chains invert at every cell, so
the tester must know each chain's parity, which ``scripts/scan_chains.py``
prints for a netlist. Each ``scan_out`` is low while ``scan_en`` is low.
