Floorplan and clocking
======================

Onawa-PIC is a 3:1 strip. The sampler array lies along its north long edge
and the frame writer along its south long edge, so segments enter at the top,
finished rays leave at the bottom, and each lane's data flows from its own
outer end towards the centre. The eight SRAMs sit at the two ends of the strip,
flush with the south edge, and the lane logic and the shared logic fill the
rest.

The floorplan is written by ``flow/floorplan.tcl``, which also sources
``flow/scan.tcl`` (flop swap) and ``flow/pdn.tcl`` (power grid) and writes
``build/onawa_pic/2_floorplan.odb``. ``flow/place.tcl`` places, stitches the
chains and repairs, and writes ``build/onawa_pic/3_place.odb``. Settings that
every stage shares are in ``flow/common.tcl``. You run them with::

    make floorplan
    make place

Outline
-------

The core is sized from the synthesized netlist, once the plain flops have
been swapped for scan flops. The scan flop is about a quarter larger than the
flop that synthesis maps, and sizing after the swap keeps the starting
utilization at its target instead of a few points above it. The core area is
the standard-cell area plus the eight SRAMs, over 0.54:

    core area = (A_cells + 8 x 1,404.5 um2) / 0.54

The margin between die and core is 2.16 um on every side. That is a whole
number of sites (0.054 um), rows (0.27 um) and M4 tracks (0.048 um), so the
core stays on the site grid and an SRAM placed flush with the south core edge
has its pins on the M4 tracks. With a die of height H and width 3H, the core is
(3H - 4.32) x (H - 4.32) um. The script solves that for the core area and
rounds the core height to whole rows, so the die stays exactly 3:1 and the
utilization lands within a few hundredths of a point of 54%.

=============================== =====================
Quantity                        Value
=============================== =====================
Cells as synthesized            11,082.8 um2 (88,045 cells)
Cells with scan flops           11,792.6 um2
SRAMs (8 x 16.72 x 84.0 um)     11,235.8 um2
Core                            361.80 x 117.72 um (42,591 um2)
Die                             366.12 x 122.04 um (3.000:1)
Starting utilization            54.07% without taps, 54.43% with them
=============================== =====================

The outline is fixed at RTL freeze, and the check below fails if it moves.
Starting utilization counts cells, taps and SRAMs over the core, as sign-off
does. ``scripts/check_floorplan.tcl`` holds it to 54% within one point.

Cells by unit
-------------

The outline rests on 88,045 synthesized cells, where about 50,000 were
planned. You can see where they go with::

    make unit-size

It reads ``build/onawa_pic/1_synth.v``, synthesizing it first if it is out of
date, or the netlist that you name in ``UNIT_SIZE_NETLIST``, and prints one
row for each unit. The count is that of the outline above. It holds every
standard cell of the synthesized netlist and leaves out the eight SRAM
macros, which are listed below the total. Areas are the cell sizes in the
kit's LEF files, the same that give the 11,082.8 um2 above.

The figures here are from ``make unit-size`` on the synthesized netlist of
run 11 (commit 8cc3832, ``RAYS`` = 12), the netlist that runs 11 and 12 signed
off. It took 3 s and 0.2 GB. The synthesized netlist of run 15 (release 1.0)
is byte for byte the same file, and the script prints the same table for it.

=============== ======== ======== ======== ======== =======
Unit            Lane 0   Lane 0   Lane 1   Lane 1   Flops
                cells    um2      cells    um2      a lane
=============== ======== ======== ======== ======== =======
lookup          3,382    467.0    3,399    467.7    914
SRAM wrappers   286      12.9     286      12.9     0
bilinear        6,244    745.2    6,183    740.9    346
opacity         21,289   2,490.0  21,055   2,459.3  1,133
blend           10,562   1,409.7  10,621   1,415.5  1,522
clock gates     32       8.9      32       8.9      0
lane total      41,795   5,133.6  41,576   5,105.2  3,915
=============== ======== ======== ======== ======== =======

============================== ======== ======= =========
Unit                           Cells    Flops   Area um2
============================== ======== ======= =========
both lanes                     83,371   7,830   10,238.8
ingress                        1,218    375     197.5
egress                         3,362    1,530   634.2
clock gates outside the lanes  22       0       6.1
reset synchronizer             35       3       3.1
top level                      37       0       3.1
total                          88,045   9,738   11,082.8
SRAM macros, not in the total  8        0       11,235.8
============================== ======== ======= =========

The two lanes are the same RTL and differ by 219 cells in the mapped netlist.
Set beside the cell plan, opacity correction takes about 28,000 of the 41,000
cells over it:

================================================= ======== ============
Plan line                                         Planned  Synthesized
================================================= ======== ============
ingress, CRC and configuration                    1,500    1,218
lookup with bank interfaces, two lanes            4,000    7,353
bilinear interpolation, two lanes                 7,000    12,427
opacity correction, two lanes                     14,000   42,344
blend and ray-state file, two lanes               16,000   21,183
egress, queues, clock gates and reset             4,300    3,520
total                                             46,800   88,045
================================================= ======== ============

The plan's blend figure is for ``RAYS`` = 16. Its last line is 1,700 cells
for egress, stall, clock gates and reset, with 1,300 a lane for the retire
queues, notices and SRAM read hold registers. The RTL keeps the hold
registers in ``onawa_lookup``, so they count with lookup, as do the SRAM
wrappers. The synthesized figure of the last line holds egress, every clock
gate, the reset synchronizer and the top level. The Booth multipliers and
carry-save trees that the 1 GHz clock needs add about 13,800 cells, 19% over
the netlist without them (Run 2 in the run records).

How cells are given a unit
~~~~~~~~~~~~~~~~~~~~~~~~~~

The synthesized netlist is flat. Flops, clock gates and SRAM macros keep their
hierarchical names (``u_lane0.u_opacity.s10_k[3]$_DFF_P_``), and
``scripts/unit_size.py`` gives each one the unit of its name's prefix. The
logic cells that ABC writes have bare names (``_083439_``), so each of them is
given a unit through the netlist's connectivity, by the first of these rules
that applies:

1. A cell belongs to the unit whose flops, clock gates or SRAM inputs its
   output reaches through logic alone. The units register their outputs, so
   the logic between two units' registers goes to the unit that receives it,
   where the RTL has it. This rule places 77,787 of the 78,221 logic cells.
2. A cell whose output reaches several units, or output ports alone, belongs
   to the unit whose registers drive it. The 397 cells placed this way are
   mostly inverters on registers that feed several units or a port, the
   reset tree's buffers and part of the stall's next-state logic.
3. The other 37 cells belong to the top level. They are the tie cell and
   eight buffers of ``scan_out``, 21 cells of the stall's next-state logic that
   take the lanes' retire signals, and 7 cells of the bank-channel chip and
   write enables, which synthesis shares between the two lanes' lookups.

The kit's flops have only a QN output, so the inverter that restores a
register's true output counts with the unit that reads it, unless several
units read it. The SRAM wrapper rows therefore hold, besides the eight gates a
lane on the chip and write enables, the 278 inverters a lane that give the
macros the true outputs of the bank-channel registers. A clock gate is
counted in the clock-gate row of its lane, or outside the lanes, while the
enable logic in front of it (``~stall | rst``) counts with the unit that holds
the gate.

The rules depend only on the netlist, so two runs print the same table. As a
check that does not depend on them, the script compares each logic cell with
the name of the net that it drives, where that name lies inside a unit. In
run 11's netlist 3,049 of those 3,059 cells got the unit of their net. Nine of
the others drive the true outputs of the stall replicas in egress, which rule 1
gives to the units that the replicas serve. The tenth drives a lookup net and
also feeds logic in ingress, so rule 2 gives it to ingress.

The script stops with ``unit_size: FAIL`` and exits with 1 when a flop, clock
gate or macro has no known unit prefix, when a logic cell reaches no register
or port, when logic forms a loop, when a master is missing from the LEF files,
or when the rows do not add up to the netlist's own count of standard cells.
To show the first of these, one flop in a copy of the netlist was renamed from
``u_lane0.u_blend.out_retire$_SDFF_PP0_`` to
``u_lane2.u_blend.out_retire$_SDFF_PP0_``. The script then printed no table,
and ``make unit-size`` exited with 2::

    unit_size: no unit for u_lane2.u_blend.out_retire$_SDFF_PP0_
    unit_size: FAIL 1 registers, clock gates or macros have no known unit prefix

SRAM arrangement
----------------

The ``fakeram_256x128`` pins are all M4 stubs on the macro's left edge:
address and control at the top, write data in the middle and read data at the
bottom. M4 runs horizontally, so the macros stand upright with their pin edge
vertical, and two macros face each other across a channel that holds their
registers. Each lane has its four banks at its outer end, flush with the south
core edge. From the west end of the strip:

====== ======== =========== =====================================
Lane   Bank     Orientation Pins face
====== ======== =========== =====================================
0      00       MY          east, into the first channel
0      01       R0          west, into the first channel
0      10       MY          east, into the second channel
0      11       R0          west, into the second channel
1      11       MY          east, into the second channel
1      10       R0          west, into the second channel
1      01       MY          east, into the first channel
1      00       R0          west, into the first channel
====== ======== =========== =====================================

Banks 01 and 10 of a lane stand back to back, with no gap. Bank 00 of lane 0
is flush with the west core edge and bank 00 of lane 1 with the east core
edge. The script finds the SRAMs by master, sorts them by instance name
(``u_lane0.u_bank0.u_macro`` to ``u_lane1.u_bank3.u_macro``) and places the
mirror image of lane 0 at the east end for lane 1.

Each channel is 14.04 um wide (260 sites) and holds the address, control,
write-data, entry-select, capture and read-hold registers of its two banks,
about 400 flops or 150 um2. Rows stop 1.08 um short of every SRAM edge (the
halo), so a channel row is 11.88 um long and a channel has about 1,000 um2 of
rows. That leaves room for repair buffers and for hold buffers on the 276 SRAM
inputs, should the clock-tree stage need them. Every row segment ends in a tap
cell, because the kit's endcap is the tap cell, so the channel rows meet the
30 um tap rule without taps of their own.

Bands and centre
----------------

Above the SRAMs is a band of 33.7 um across the whole strip. The
channel mouths, the 6 um of band right above each channel, carry the wires
into and out of both banks, so a soft placement blockage covers each mouth.
Global placement leaves them empty, while the legalizer may still put repair
buffers there.

Nothing else is fenced. The placer, driven by timing, puts each lane's
lookup logic in its channels and above its banks, and the interpolation,
opacity and blend logic inboard of them, so the data flow runs from the ends
to the centre. The shared ingress, configuration, retire queues and pixel
output sit between the lanes. The core runs from x = 2.2 um to 364.0 um, and
in the measured run the register centroids lie at these x positions:

=================== ============ ============
Unit                Lane 0 (um)  Lane 1 (um)
=================== ============ ============
``onawa_lookup``    56           305
``onawa_bilinear``  97           272
``onawa_opacity``   134          236
``onawa_blend``     140          211
``onawa_egress``    170 (shared)
=================== ============ ============

The outer channels are about 30% full and the inner ones about 53%, since the
inner ones also take lookup logic that sits next to the lane. The bands above
the outer banks stay nearly empty, which leaves room for the hold buffers of
the clock-tree stage.

Pins
----

Pins are spread evenly over the span of their group in bit order, on the M5
tracks of the north and south edges and the M4 tracks of the west edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Side
     - Span
     - Layer
   * - ``s_seg_tuser[3:1]``, ``s_seg_tdata[47:0]``
     - north
     - over lane 0 (west end)
     - M5
   * - ``s_seg_tdata[95:48]``, ``s_seg_tuser[6:4]``
     - north
     - over lane 1 (east end)
     - M5
   * - ``s_seg_tvalid``, ``s_seg_tready``, ``s_seg_tuser[0]``, ``m_term_*``,
       ``stat_*``
     - north
     - centre, between the lanes
     - M5
   * - ``m_pix_tdata``, ``m_pix_tvalid``, ``m_pix_tready``
     - south
     - centre, between the lanes
     - M5
   * - ``scan_in[n]`` and ``scan_out[n]`` in pairs, with ``scan_en``,
       ``clk`` and ``rst_n`` in the middle
     - west
     - lane 0's band, above the SRAMs
     - M4

Each lane's segment field enters over the lane that uses it, and the
configuration flag, the handshake and the notices sit over the shared logic. Note that the
CRC covers bits from both lanes' groups, so its inputs travel up to half the
strip to the centre.

Power grid
----------

The grid is a mesh from M1 to M9. The block's supply pins are its M8 and M9
straps, where the chip grid lands, and no signal uses M8 or M9.

===== ========== ========= ======== =========================================
Layer Direction  Width     Pitch    Role
===== ========== ========= ======== =========================================
M1    horizontal 0.018 um  0.54 um  rails on every row boundary
M2    horizontal 0.018 um  0.54 um  rails, over M1
M5    vertical   0.12 um   5.4 um   lifts the rails to M6
M5    vertical   0.12 um   2.16 um  over each SRAM, onto its M4 supply bars
M6    horizontal 0.288 um  5.4 um   mesh
M7    vertical   0.544 um  21.6 um  mesh
M8    horizontal 1.6 um    21.6 um  mesh and block pins
M9    vertical   1.6 um    43.2 um  mesh and block pins
===== ========== ========= ======== =========================================

Pitches are between straps of the same net, and each VDD strap has its VSS
partner beside it. The SRAM supplies are M4 bars across the whole macro, so
the SRAM grid replaces the core's M5 straps over each macro with denser ones
that land on every bar (about 770 vias for each net of each macro) and join the M6 mesh.
The via arrays between M6 and M7 and between M7 and M8 use a cut pitch of
0.078 um, and those between M8 and M9 a cut pitch of 0.114 um, because
pdngen's default arrays break the layout deck's via spacing there. The
platform gives M8 and M9 no resistance, so ``flow/common.tcl`` sets them to
8.4 and 8.9 mohm a square for the drop analysis.

Every instance is connected to VDD and VSS by ``global_connect``, and
``check_power_grid`` runs on both nets after the floorplan (fixed cells) and
after placement (every cell). Either stage stops if a shape or a cell is left
unconnected.

Scan
----

Synthesis maps every register to a plain flop with QN. Before the core is
sized, ``swap_scan_flops`` replaces each one with its scan twin (DFFHQNx1 by
SDFHx1, and so on) and keeps its name and nets. The SE pins of the scan flops
and of the clock gates stay open until the chains are stitched, so that the
repair inside global placement never sees the scan enable net. The first
stage of the reset synchronizer, the flop that ``rst_n`` reaches through
inverters and buffers only, stays a plain flop, so that no scan mux sits in
front of the asynchronous input. The RTL ties ``scan_out`` low, and
those tie cells are removed in the same step. After stitching, each chain
ends in an AND gate with ``scan_en`` beside its ``scan_out`` pin, because the
last cell of a chain is often a data flop without a reset, and the gate holds
``scan_out`` low in functional mode.

After global placement, ``stitch_scan_chains`` first builds the scan enable
tree. The resizer strings a net of ten thousand loads into one chain of
buffers, which took 2.3 ns at SS in an early run, so the open SE pins of the scan
flops and clock gates are grouped by recursive halving into clusters of at
most 24. Each cluster gets a BUFx4f at its centre, and the buffers are
clustered again, up to ``scan_en``. In the measured run that is 546 buffers on
three levels for 9,823 SE pins (9,737 flops and 86 clock gates), and repair
then sizes them.

The chains follow. The scan flops are cut into eight horizontal bands of
equal count, one for each chain. Chain n starts at ``scan_in[n]``, runs east
through the lower half of its band, returns west through the upper half and
ends at ``scan_out[n]``, so both ends are beside the west pins. Within a half,
the flops are taken in 5 um columns, up and down in turn, to keep the hops
short. The SDFH cell has only QN, so the data inverts from each cell to the
next. That is harmless, because a shift test loads and unloads through the
same inversions.

======== ======
Chain    Flops
======== ======
0 to 6   1,217
7        1,218
======== ======

Clock tree plan
---------------

There is one clock, ``clk``, entering at the middle of the west pins. The tree
is built after placement by ``flow/cts.tcl`` as one tree from ``clk`` that
balances gated and free branches, with BUFx12 buffers and clock wires
estimated on M5. The SRAM clock pins are taken off the tree before it is
built, because the tree builder would give the macros a tree of their own,
clocked well before the flops. Each SRAM gets its own buffer beside its
clock pin, fed from the register tree. The SRAM inputs need 50 ps of hold at
every corner, more than their bank registers give at FF. Each macro is clocked
early by its own shortfall at FF, but no earlier than the balancing window
below the latest flop (40 ps at SS, 28 ps at FF), and hold repair buffers the
inputs for the rest. Skew over every sink of the tree, flop and SRAM clock
pins alike, must stay within 80 ps at each corner, as measured by
``scripts/clock_skew.tcl``. After the tree stage of run 23 the macros stood
from 35.2 ps before to 24.3 ps after the flop mean at SS (20.1 ps before to
16.8 ps after at FF), the skew over all 9,746 sinks was 59.5 ps at SS and
36.8 ps at FF, and hold repair had added 2,910 buffers.

Checking the floorplan
----------------------

``scripts/check_floorplan.tcl`` holds the placed database and the flow's own
settings to the floorplan and scan targets. It prints one line for each check
and exits with 1 if any fails::

    openroad -no_init -exit scripts/check_floorplan.tcl

It reads ``build/onawa_pic/3_place.odb`` and ``2_floorplan.odb`` beside it, or
the placed database named by ``CHECK_DB``.

=================================== ============================================
Check                               Rule
=================================== ============================================
outline                             die 3:1 within 0.5%, and exactly the
                                    366.12 x 122.04 um fixed at RTL freeze
starting utilization                54% within one point, from 2_floorplan.odb
SRAMs                               eight, flush south, fixed, in the
                                    orientations above
facing pairs                        channels of 13 to 15 um, banks 01 and 10 back
                                    to back, outer banks flush with the core
keep-outs                           no row within 1.0 um of an SRAM, a soft
                                    blockage over each channel mouth
pins                                each group on its side and within its span,
                                    no signal pin above M7
supply                              VDD and VSS block pins on M8 and M9 only
routing layers                      the flow's signal layers end at M7, no
                                    signal wire above M7
scan                                every flop but the synchronizer's first stage
                                    is a scan flop on ``scan_en``; eight chains
                                    from ``scan_in[n]`` to ``scan_out[n]`` that
                                    differ by one flop at most and hold every
                                    scan flop
=================================== ============================================

Measured run
------------

The figures on this page come from ``flow/floorplan.tcl`` and
``flow/place.tcl`` on the synthesized netlist with ``RAYS`` = 12 (88,045
cells, 9,738 flops, 86 clock gates), with four threads. The floorplan takes
half a minute and placement about a quarter of an hour, most of it in global
placement and setup repair. Runs repeat exactly: two runs on the same netlist
gave the same chains, the same cell count and the same slack.

Placement runs timing-driven global placement at a target density of 0.60,
stitches the chains, repairs slew, capacitance and fanout, repairs setup at
both corners (the slow one binds) and repairs slew once more, because setup
repair can remove a repeater from a long net without checking the slew behind
it. Repair may size scan flops, although synthesis may not map to them. Timing
uses ``constraints/flow.sdc`` with ideal clocks, 30 ps of setup uncertainty
and 5% OCV (10% on the SRAM's typical view).

=========================================== =====================================
Result after placement                      Value
=========================================== =====================================
setup WNS at SS                             -12.4 ps
setup TNS at SS                             -161 ps, over 47 endpoints
worst endpoint                              ``u_lane0.u_opacity.g_colour[0].out_colour[6]``
slew, capacitance and fanout violations     none
utilization                                 55.36%
standard cells                              91,613 (LVT 23.9%, RVT 61.1%, SLVT 15.0%)
legality (``check_placement``)              clean
supplies (``check_power_grid``)             every cell and shape connected
global route, M2 to M7                      no overflow, 14.3% of the tracks used,
                                            31.6% on M2, 587 mm of wire
``scripts/check_floorplan.tcl``             59 checks, none failed
``signoff run --early``                     lock, placement (taps), sdc, constrained
                                            and exceptions pass
=========================================== =====================================

These figures are from run 3b of ``runs/`` (commit 033a1f4). Run 3c (commit
fa46408), which added the scan-out gates, reached -17.4 ps and -245 ps of TNS.
The static drop is left to sign-off's analysis of the final layout. The
picture of the placed layout is written to ``build/onawa_pic/3_place.png``.

With zero wire load the same netlist meets setup with 51 ps to spare, so the
remaining misses are wire delay in the lanes' arithmetic (colour scaling and
the bilinear products). Before scan flops could be sized, a weak SDFHx1
driving the interpolation fraction to all four channels gave -32.9 ps, and
allowing its stronger twins brought that to -12.4 ps. Hold is not repaired
here. With ideal clocks it misses by 14 ps at FF at the SRAM address inputs,
which the clock-tree stage covers with a bounded lead and hold buffers.

To show that the check catches a bad floorplan, one SRAM of a copy of the
placed database was flipped (``u_lane0.u_bank1.u_macro`` to MY). The check
then printed four failures and exited with 1::

    check: FAIL  u_lane0.u_bank1.u_macro orientation (MY, expected R0)
    check: FAIL  lane 0 channel between banks 0 and 1 (-2.680 um, range 13.0 to 15.0)
    check: FAIL  lane 0 banks 1 and 2 back to back (gap 16.720 um)
    check: FAIL  SRAM halos (315 rows within 1.0 um of an SRAM)
    check_floorplan: 59 checks, 4 failed

Spare cells
-----------

Release 1.2 places spare groups in the free sites of release 1.1's routed
layout, so that a fix after tape-out can be made in the metal layers only. A
group holds the cells that such fixes most often need, in sizes off the
dont-use list, with every input on the group's tie cell and every output open:

=========================== ===== ==============================================
Cell                        Count Use
=========================== ===== ==============================================
``NAND2x1_ASAP7_75t_R``     2     any function, with the NOR gates and inverters
``NOR2x1_ASAP7_75t_R``      2
``INVx1_ASAP7_75t_R``       2     polarity, and a small delay on a hold fix
``BUFx2_ASAP7_75t_R``       1     repeater on a long new net
``AOI22x1_ASAP7_75t_R``     1     a 2:1 multiplexer with one inverter
``SDFHx1_ASAP7_75t_L``      1     one state bit, of the type of most of the
                                  block's 9,738 registers
``TIELOx1_ASAP7_75t_R``     1     holds every input of the group low
=========================== ===== ==============================================

A group is 3.94 um of row, or 1.06 um2. The gates take the regular threshold
voltage, which leaks least of the three in the kit, and the flop takes the
block's own low threshold voltage, so that a state bit added by a fix times as
the block's registers do. ``SDF*`` is on the dont-use list only to keep
synthesis away from scan flops, which the scan stage puts in.

Every logic cell must have a spare of each kind within 30 um, so that the new
wires of a metal-only fix stay short beside the block's own nets. Distances are taken between cell centres and measured along the
axes, as the router draws the wire. A group's cells land up to about 7.5 um
from the place that the stage picks for it, because the legalizer fills the
free sites nearest that place, so each place must lie within 20 um of every
logic cell:

1. The stage lays a grid of 18 by 6 places over the core, 20.1 by 19.6 um
   apart. Inside the grid every point is within 20 um of a place. The 24
   places that fall on an SRAM are dropped, which leaves 84.
2. The channels beside the banks and the band above them are narrower than the
   pitch, so the stage then finds the logic cell farthest from any place and,
   while it is more than 20 um away, adds a place at that cell. This adds 12
   places, at the channel ends and beside the outer banks.

The legalizer puts each spare in the free sites nearest its place, with one
free site on each side, so that its pins stay clear of its neighbours' pins
for the router.

On release 1.1's layout this gives 96 groups: 864 spares, 1.07% of the 80,953
logic cells in sign-off's count of release 1.1, and 96 tie cells, in 102 um2.
The legalizer moved no cell more than 6.4 um, and every group's cells lie
within 7.6 um of their place. ``make spare-distance`` measures the distance from every logic cell to
the nearest spare of each kind on the final layout, and fails above 30 um.
