Integration notes
=================

Onawa-PIC is delivered as one hard macro, ``onawa_pic``, for the strip between
the sampler array and the frame writer of a rendering slice. This page tells
you what you need to place it, connect it, power it and time it at the chip
level. The ports and their behaviour are in :doc:`interface`, the outline and
pins in :doc:`floorplan`.

Releases
--------

Release 1.0 is the first hand-off. Release 1.1 is a functional ECO on its
layout and adds the segment spacing check (:doc:`interface`, Segment spacing).
For the chip, release 1.1 changes the following.

* Function: a segment that follows an earlier blended segment of its slot by
  d of 1 to 4 advancing edges is dropped and counted in
  ``stat_protocol_errors``. A sampler that keeps the rule of five accepted
  beats sees no difference.
* Abstract: unchanged. The release 1.1 LEF equals release 1.0's byte for byte
  (ports, pins, outline, obstructions and straps), so a chip placed and routed
  against release 1.0 needs no change there.
* Timing models: new functional models at SS and FF, since the ECO changed
  paths inside the block, and shift models at SS and FF, which release 1.0
  did not have. Read the release 1.1 models before timing the chip again.

Release 1.1's views are built into ``build/onawa_pic_eco1/views`` and
committed in ``views/release_1_1``, beside release 1.0's LEF, which they share.
The figures below are release 1.0's unless a table names release 1.1.

``make read-views`` on release 1.1's committed views (run 24) passed in all
five sessions. The models' headers give the same mean clock arrival as release
1.0's (604.9 ps at SS, 367.6 ps at FF), and the tightest groups are these:

============================ ================= ========= ========= ===============
Release 1.1 ports            Figure            SS        FF        Limit
============================ ================= ========= ========= ===============
segment inputs               hold              -116.0 ps -58.9 ps  at most -10 ps
pixel stream                 clock-to-output   344.4 ps  174.5 ps  at most 520 ps
``scan_in`` (shift model)    hold              -139.5 ps -62.4 ps  at most -10 ps
``scan_out`` (shift model)   clock-to-output   238.6 ps  129.9 ps  at most 7970 ps
============================ ================= ========= ========= ===============

Release 1.2 adds spare cells and ``scan_en`` arcs to release 1.1's layout
and changes no function. For the chip, it changes the following.

* Spare cells: 96 groups of two NAND2, two NOR2, two inverters, a buffer, an
  AOI22 and a scan flop, each with a tie cell on its inputs, in free sites of
  the standard-cell rows (:doc:`floorplan`, Spare cells). A fix after
  tape-out can use them with a change in the metal layers only
  (:doc:`eco`, Making a metal-only change). ``views/release_1_2/onawa_pic_spares.txt``
  lists each spare by name, kind, master and place. The spares and their tie
  nets add no path to any port.
* Timing models: the functional models at SS and FF carry ``scan_en`` arcs
  (Scan enable in release 1.2, below), so the chip can time its scan-enable
  network into the block. The shift models are written as for release 1.1,
  and differ from release 1.1's by the spares' area and by at most 0.9 ps in
  any table value.
* Abstract: unchanged. The release 1.2 LEF equals release 1.0's byte for byte.

Release 1.2's views are built into ``build/onawa_pic_eco2/views`` and
committed in ``views/release_1_2``.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/onawa_pic/views`` in four OpenROAD sessions, one for each corner and
mode, so that the fast models never carry slow delays. The functional sessions
come first, since the shift session of each corner reads the SPEF that its
functional session wrote. With two threads the four take about six minutes.

============================ ===================================================
View                         File in ``build/onawa_pic/views``
============================ ===================================================
layout                       ``onawa_pic.gds``
abstract                     ``onawa_pic.lef``
timing model, SS             ``onawa_pic_SS.lib``
timing model, FF             ``onawa_pic_FF.lib``
shift timing model, SS       ``onawa_pic_shift_SS.lib``
shift timing model, FF       ``onawa_pic_shift_FF.lib``
netlist                      ``onawa_pic.v``
parasitics, SS and FF        ``onawa_pic_SS.spef``, ``onawa_pic_FF.spef``
constraints, func and shift  ``onawa_pic_func.sdc``, ``onawa_pic_shift.sdc``
============================ ===================================================

Each timing model is written from the constraints of its mode without a
driving cell on the ports, so that the clock port's driver is not counted into
every arc. Their arcs, and the mean clock arrival that each header states,
carry no derate, so your own derates apply on top. ASAP7 has one set of
extraction rules, so the two SPEF files hold the same parasitics. The
constraints are the sign-off SDC of each mode as the timer resolved it, for
flat timing with the netlist and the SPEF. Their port budgets name the
register nearest the mean clock arrival at SS, and they have no driving cells
either, since your own cells drive the ports. The SRAM has only a typical
timing view, so every figure that depends on it is an estimate, and the
block's constraints derate it by 10%.

``make read-views`` reads the views back: the abstract in OpenROAD, then each
of the four timing models in an OpenSTA session of its own around one instance
of the block. It fails when a view is missing or cannot be read, when a pin is
missing or lies on the wrong edge or layer, when a layer up to M7 is left
open, or when a port group breaks its budget. Its logs are in
``build/onawa_pic/logs``. The functional figures under Port timing come from
the committed views of release 1.0, which ``make views`` wrote from the final
database of run 23b (``build/onawa_pic/6_final.odb``, built from a clean
checkout of commit 7bce5ba) and committed at 9c60c34, as ``make read-views``
printed them in run 24 (``runs/excerpts/read_views_r24_release_1_0.txt``).

The abstract and the two functional timing models are also committed in
``views/``, as ``make views`` writes them with their header lines. Sign-off's
rebuilt check compares them with the views of every ``make signoff``, and in
run 24 the three were identical to the files just built.

The shift timing models
~~~~~~~~~~~~~~~~~~~~~~~

The shift models (``onawa_pic_shift_SS.lib`` and ``onawa_pic_shift_FF.lib``)
let you time the scan ports at the chip level while the block shifts. They are
written from the shift-mode constraints, with ``clk`` at 100 MHz (10,000 ps)
and ``scan_en`` held at 1, and every clock gate is timed as open, as it is
while ``scan_en`` is high. Each header gives the mean clock arrival at the
registers, which is the same as in the functional model of its corner. The
scan ports have a budget of 2,000 ps at each end, and every functional port
keeps its functional budget. Setup and clock-to-output must therefore leave
the budget and the 30 ps setup uncertainty within the 10,000 ps period, and
the hold limits are those of the functional mode.

``scan_in`` has setup and hold arcs and ``scan_out`` has clock-to-output arcs
on all eight bits. ``scan_en`` has no arc in the shift models, where it is
held at 1, nor in the functional models of releases 1.0 and 1.1, where it is
held at 0. Release 1.2's functional models carry its arcs (Scan enable in
release 1.2, below). ``rst_n`` has the same setup arc as in the functional
model.

The read-back of the shift models gives the figures below, from the same
views of release 1.0 (run 24). Figures are moved to the mean clock arrival as in the port
timing table.

============================ ================= ========= ========= ===============
Ports                        Figure            SS        FF        Limit
============================ ================= ========= ========= ===============
``scan_in``                  setup             237.9 ps  110.0 ps  at most 7970 ps
``scan_in``                  hold              -139.5 ps -62.4 ps  at most -10 ps
``scan_out``                 clock-to-output   238.6 ps  129.9 ps  at most 7970 ps
``scan_out``                 earliest change   155.3 ps  84.5 ps   at least 10 ps
``m_pix_tready``             setup             201.2 ps  116.2 ps  at most 9520 ps
============================ ================= ========= ========= ===============

Every other group gives the figure of the functional model, against a setup
limit 9,000 ps wider. The setup of ``m_pix_tready`` is shorter than in the
functional model because fewer of its paths are checked while ``scan_en`` is
high. The least room is again on the hold side at FF, where the segment inputs
are 47.6 ps clear of their limit. Of the scan ports, ``scan_in`` hold at FF is
the closest, 52.4 ps clear.

Placement and pins
------------------

The macro is a 3:1 strip of 366.12 x 122.04 um, of class BLOCK. Place it with
its long edges north and south. Lane 0's segment bits lie over the west half
and lane 1's over the east half, so route each lane's sampler outputs straight
down to its half. Each pin is a stub 0.024 um wide and 0.192 um deep at the
die edge. The span gives the lower corner of the first and the last pin of a
port, from the west edge for the north and south pins and from the south edge
for the west pins.

========================== ===== ===== ===== ====================
Port                       Pins  Edge  Layer Span (um)
========================== ===== ===== ===== ====================
``s_seg_tdata``            96    north M5    8.688 to 357.408
``s_seg_tuser``            7     north M5    3.072 to 363.024
``s_seg_tvalid``           1     north M5    98.352
``s_seg_tready``           1     north M5    100.848
``m_term_valid``           2     north M5    105.840 to 108.336
``m_term_tag``             32    north M5    110.832 to 188.016
``stat_crc_drops``         16    north M5    190.512 to 227.904
``stat_protocol_errors``   16    north M5    230.400 to 267.744
``m_pix_tdata``            80    south M5    98.160 to 263.760
``m_pix_tvalid``           1     south M5    265.824
``m_pix_tready``           1     south M5    267.936
``clk``                    1     west  M4    103.536
``rst_n``                  1     west  M4    105.264
``scan_en``                1     west  M4    101.808
``scan_in``                8     west  M4    88.080 to 117.312
``scan_out``               8     west  M4    89.808 to 118.992
========================== ===== ===== ===== ====================

Signals use M1 to M7 inside the block. The abstract obstructs every metal
layer from M1 to M9, and the threshold-voltage layers, with one rectangle from
x = 0 to 363.96 um over the full height. The last 2.16 um along the east edge
hold no shape of the block and are left open, so your router may pass there at
the usual spacing from the obstruction. M8 and M9 carry the block's supply
pins, where the chip grid lands.

Power
-----

The supply pins are the M8 and M9 straps of ``VDD`` and ``VSS``, and each
``VDD`` strap has a ``VSS`` strap 2.6 um beside it. The M9 straps run from
y = 2.151 to 119.889 um and the M8 straps from x = 2.16 to 363.96 um.

===== ===== ======= ========== ======== ===================
Net   Layer Straps  Width      Pitch    First strap
===== ===== ======= ========== ======== ===================
VDD   M9    9       1.60 um    43.2 um  x = 13.96 um
VSS   M9    9       1.60 um    43.2 um  x = 11.36 um
VDD   M8    6       1.60 um    21.6 um  y = 9.96 um
VSS   M8    6       1.60 um    21.6 um  y = 7.36 um
===== ===== ======= ========== ======== ===================

The timing models list ``VDD`` and ``VSS`` as plain input pins without arcs,
so leave them unconnected in the chip's netlist unless your flow connects
supplies there.

The specification's IR-drop limit of 3% per rail is shared between the chip
grid and the block, since their drops add, so the block's own share must be
agreed with the chip's power plan. Each SRAM is taken at 4 mW.

The block's IR drop is judged with the chip's supply landing on every M9
strap of each rail through bump pads 43.2 um apart across the block and
40 um along it, each pad 16 um long over its strap. The chip's power plan
must feed the block at least that densely, because a feed at a single narrow
point crowds the current into the strap beside it (5.8% of drop on the same
layout in run 9, against 2.2% with the pads).

Release 1.0's sign-off in run 24 gives 114.2 mW for the workload's segment
phase at the typical corner, 54.7 mW of it in the SRAMs and 12.7 mW in the
clock, and a static drop of 2.14% (15.0 mV) with the pads above.
Take these figures as estimates, since the SRAM's power comes from its
Liberty view and the stated 4 mW and not from a model of the array.

Clock and reset
---------------

``clk`` enters on the west edge. The block contains its own tree, balanced
over every sink, the flops and the eight SRAM clock pins alike. In the layout
of the committed views (runs 23b and 24) the skew over all 9,746 sinks is
56.1 ps at SS, 41.2 ps at TT and 33.1 ps at FF (56.2 ps at SS in release
1.2), within the 80 ps target. The SRAM clock pins lie from 34.4 ps before to
10.0 ps after the flops' mean arrival at SS, inside the flops' own spread;
the rest of each SRAM's input hold is met by hold buffers on its input nets
(:doc:`floorplan`, Clock tree plan).

The port budgets of :doc:`constraints` count from the mean clock arrival at
the registers, so when you time the block at the chip level, use the timing
models, which carry the insertion delay, and balance your tree so that the
registers that face the block's ports see the clock at that mean arrival
after the block's ``clk`` pin.

=============================================== ========== ==========
Clock insertion after the ``clk`` pin           SS         FF
=============================================== ========== ==========
mean arrival at the registers (model's header)  604.9 ps   367.6 ps
model's early clock tree path                   564.2 ps   343.9 ps
model's late clock tree path                    634.3 ps   384.6 ps
=============================================== ========== ==========

A tree builder that balances the block by the midpoint of its clock tree paths
would clock the block's registers 5.6 ps late at SS and 3.4 ps late at FF
against that mean, so take the mean from the header of each model.

``rst_n`` is asynchronous and is synchronized inside. Hold it low for at
least 4 rising edges of a running ``clk``. ``s_seg_tready`` rises at the
third rising edge after ``rst_n`` rises. The table memory keeps its contents
over a reset, and the settings return to a threshold of 1.0 and a step scale
of 1.0.

Port timing
-----------

Each figure below is the worst over the ports of its group, read from the
timing model and moved from the ``clk`` pin to the mean clock arrival at the
registers. A setup figure is how long before the capturing edge an input must
arrive, and a hold figure how long after the edge it must stay (negative where
the requirement ends before the edge). A clock-to-output figure is how long
after the edge an output changes, at a load of 5 fF, latest for setup and
earliest for hold. Setup and clock-to-output must leave the port's budget and
the 30 ps setup uncertainty within the 1,000 ps period. Since an input may
change right at the mean arrival and an output may be captured there, hold
must end 10 ps before it, and no output may change within 10 ps after it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Figure
     - SS
     - FF
     - Limit
   * - segment inputs
     - 400 ps
     - setup
     - 324.1 ps
     - 170.2 ps
     - at most 570 ps
   * -
     -
     - hold
     - -116.0 ps
     - -57.6 ps
     - at most -10 ps
   * - ``s_seg_tready``
     - 400 ps
     - clock-to-output
     - 197.9 ps
     - 97.6 ps
     - at most 570 ps
   * -
     -
     - earliest change
     - 194.9 ps
     - 96.6 ps
     - at least 10 ps
   * - notices
     - 400 ps
     - clock-to-output
     - 175.7 ps
     - 87.3 ps
     - at most 570 ps
   * -
     -
     - earliest change
     - 109.9 ps
     - 55.2 ps
     - at least 10 ps
   * - status counters
     - 400 ps
     - clock-to-output
     - 156.0 ps
     - 76.7 ps
     - at most 570 ps
   * -
     -
     - earliest change
     - 119.0 ps
     - 58.1 ps
     - at least 10 ps
   * - ``m_pix_tready``
     - 450 ps
     - setup
     - 321.0 ps
     - 188.9 ps
     - at most 520 ps
   * -
     -
     - hold
     - -128.8 ps
     - -77.8 ps
     - at most -10 ps
   * - pixel stream
     - 450 ps
     - clock-to-output
     - 344.4 ps
     - 174.4 ps
     - at most 520 ps
   * -
     -
     - earliest change
     - 109.3 ps
     - 60.8 ps
     - at least 10 ps
   * - ``scan_in``
     - 200 ps
     - setup
     - 237.9 ps
     - 110.0 ps
     - at most 770 ps
   * -
     -
     - hold
     - -139.5 ps
     - -62.4 ps
     - at most -10 ps

The segment inputs are ``s_seg_tdata``, ``s_seg_tuser`` and ``s_seg_tvalid``,
the notices ``m_term_valid`` and ``m_term_tag``, the status counters
``stat_crc_drops`` and ``stat_protocol_errors``, and the pixel stream
``m_pix_tdata`` and ``m_pix_tvalid``. Every group meets its limit at both
corners. The least room is on the hold side at FF, where the segment inputs
must hold until 57.6 ps before the mean arrival, 47.6 ps clear of their
limit. On the setup side the pixel stream's clock-to-output at SS is the
tightest, 175.6 ps inside its limit. No port path passes through an SRAM, since every input is captured
by a flop or a clock gate and every output comes from a flop, and the mean
arrival is taken over the flops alone, so none of these figures rests on the
SRAM's typical-only view.

The functional models of releases 1.0 and 1.1 have no arc for ``scan_en`` or
``scan_out``, because ``scan_en`` is held at 0 in that mode and each
``scan_out`` is gated by it. Time the scan ports from the shift models (The
shift timing models, above). ``rst_n`` has a setup arc of -554.1 ps at SS and
-346.2 ps at FF from the ``clk`` pin, and no budget, since it is asynchronous.

Scan enable in release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's functional models at SS and FF are written from the
implementation constraints, in which ``scan_en`` is free at the 1.0 ns period
with 200 ps outside the block, as ``scan_in`` and ``scan_out`` are. They
therefore carry setup and hold arcs from ``scan_en`` to the scan flops and
clock gates, clock-to-output arcs on ``scan_out``, and a combinational arc
from ``scan_en`` to each ``scan_out`` through the AND gate at the end of its
chain. Every other arc and the mean clock arrival in the header are those of
the model written from the functional constraints. The shift models, the
other views and ``onawa_pic_func.sdc``, which still holds ``scan_en`` at 0,
are written as for release 1.1. The make macro ``write_views_scan_en`` adds
one session for each corner after the four of ``make views``. Each reads the
SPEF of its corner and writes the functional model again, and nothing else.

Use these models to time your scan-enable network into the block. ``scan_en``
must arrive within its 200 ps budget of the mean clock arrival and be held
like the other inputs. In your functional mode, hold ``scan_en`` at 0 as the
block's functional constraints do. The model cannot see that each
``scan_out`` is then low, so its clock-to-output arcs stay in that mode, and
they meet the 200 ps budget without an exception.

The arc from ``scan_en`` to ``scan_out`` lies on a path from the chip
register that drives ``scan_en`` to the one that captures ``scan_out``. No
clock of the block enters it, so the arc is judged as it stands and not moved
to the mean arrival. With 200 ps outside the block at each end and the 30 ps
setup uncertainty, it may take at most 1,000 - 200 - 200 - 30 = 570 ps. The
minimum delays outside are 0 ps, so it must take at least the 10 ps hold
uncertainty.

``make read-views READ_VIEWS_SCAN_EN=1`` judges ``scan_en`` against its
budget, ``scan_out`` on the paths that ``clk`` launches, and each arc against
these limits. It fails when a functional model has no ``scan_en`` arc. Judged
as an ordinary output with the arc included, ``scan_out`` would change
320.8 ps before the mean arrival at FF, because ``scan_en`` may change right
at the ``clk`` pin's edge and its shortest arc is 46.8 ps. The figures below
are the read-back of release 1.2's committed models (run 24,
``runs/excerpts/read_views_r24_release_1_2.txt``).

============================ ================= ========= ========= ===============
Ports                        Figure            SS        FF        Limit
============================ ================= ========= ========= ===============
``scan_en``                  setup             610.4 ps  389.8 ps  at most 770 ps
``scan_en``                  hold              -212.4 ps -150.4 ps at most -10 ps
``scan_out``, from ``clk``   clock-to-output   238.8 ps  129.9 ps  at most 770 ps
``scan_out``, from ``clk``   earliest change   155.3 ps  84.5 ps   at least 10 ps
``scan_en`` to ``scan_out``  longest arc       114.0 ps  65.1 ps   at most 570 ps
``scan_en`` to ``scan_out``  shortest arc      86.1 ps   46.8 ps   at least 10 ps
============================ ================= ========= ========= ===============

The setup of ``scan_en`` at SS is the tightest, 159.6 ps inside its limit,
because ``scan_en`` reaches the SE pins of the scan flops and clock gates
through a buffer tree of three levels (:doc:`floorplan`, Scan). Every other
group gives the figures of release 1.1's functional model within 0.3 ps.

Scan
----

The block has eight scan chains from ``scan_in[n]`` to ``scan_out[n]``, of
about 1,217 cells each, shifted at up to 100 MHz with ``scan_en`` high. Every
clock gate opens while ``scan_en`` is high. Chains invert at every cell, so
the tester must know each chain's parity, which ``scripts/scan_chains.py``
prints for a netlist. Each ``scan_out`` is low while ``scan_en`` is low.
