Release 1.1 functional ECO
==========================

Release 1.1 adds the segment spacing check described in :doc:`interface`
(Segment spacing) to release 1.0's routed layout. Ports, pins, outline, flops
and clock tree stay as they are, so the release 1.0 abstract stays valid for
the chip. Release 1.0's RTL, scripts and ``make signoff`` are unchanged and
still rebuild release 1.0.

Logic
-----

In cycle 17 each lane's blend unit compares the slot of its incoming segment
(``in_tag[4:0]``) with the slots of the segments in cycles 18 to 21 of the same
lane, held in ``read_tag``, ``product_tag``, ``delta_tag`` and ``sum_tag``.
A stage matches when its kind is a segment (both kind bits compared, kind 1)
and its slot is equal. Segments that were dropped travel on as bubbles (kind
0), and configuration beats and setting slots have kinds 2 and 3, so none of
them match. A match on a segment without its first flag is a spacing error.

============================ =================================================
Register input               Release 1.1
============================ =================================================
``read_kind[0]``             release 1.0's value, and 0 on a spacing error, so
                             the segment leaves cycle 17 as a bubble
``err_pulse``                release 1.0's value (idle-slot error), or a
                             spacing error in a cycle without stall or reset
============================ =================================================

``read_kind[1]`` is already 0 for a segment, and nothing else changes. The
error pulse feeds the same ``stat_protocol_errors`` input as before, so a
segment gives one event whether its slot is idle or not.

The gates for each lane, named ``eco1_lane<n>_*``:

=============================== ===== ==========================================
Function                        Cells Cell and inputs
=============================== ===== ==========================================
incoming slot                   5     BUFx2 on the QN net of ``in_tag[b]``
slot bit equal                  20    XNOR2 of the slot buffer and the QN net of
                                      the stage's ``tag[b]``
stage match                     12    for each stage, NAND3 of bits 0 to 2,
                                      NAND3 of bits 3 and 4 with the QN of
                                      ``kind[1]``, NOR3 of both with the QN of
                                      ``kind[0]``
any stage matches               3     NOR2 of read and product, NOR2 of delta
                                      and sum, NAND2 of both (``any``)
no spacing error (``allowed``)  1     NAND3 of ``any`` with the QNs of
                                      ``in_kind[1]`` and ``in_first``
spacing error                   1     NOR2 of ``allowed`` and the QN of
                                      ``in_kind[0]``
``read_kind[0]`` input          1     OA21, A1 ``allowed``, A2 the QN of
                                      ``in_kind[0]``, B release 1.0's D net
``err_pulse`` input             1     AO31, A1 the spacing error, A2 no stall,
                                      A3 no reset, B release 1.0's D net
=============================== ===== ==========================================

That is 44 cells a lane and 88 in all. The incoming slot's registers also
drive the slot read, whose path into ``read_transmit`` is among the longest of
cycle 17, so the comparators hang on a buffer for each bit rather than on the
registers themselves. The new paths into the two D pins are
one gate deep, so the hold repair adds delay cells there. Release 1.0's D net
keeps its own hold buffers on input B. The flops hold their QN outputs only,
so each input is taken from a QN net: the XNOR of two inverted bits is their
equality, and the kind and first flags are decoded with inverted sense. The
stall input is the QN net of the lane's blend stall replica
(``u_egress.gen_stall[6]`` for lane 0, ``[11]`` for lane 1). The reset input
is the QN net of ``u_reset_sync.delay``, taken at the leaf of its buffer tree
whose driver is nearest to the new gate, with the polarity counted through the
tree.

ECO stage
---------

``eco/release_1_1.tcl`` runs in ``build/onawa_pic_eco1``:

1. Read release 1.0's ``5_eco.odb`` (routed and repaired, before fill; the
   final database has a filler on every free site) and its ``5_eco.spef``.
2. Note every cell, its master, place and nets.
3. Find each flop by its name, and each input net by the flop's QN pin.
   Create the gates and their nets by name, each gate at the mean location of
   the pins that it connects, and connect them. Move the D pins of
   ``read_kind[0]`` and ``err_pulse`` to the new OA21 and AO31 outputs.
4. Lock every unchanged start cell, legalize the new gates, and unlock again.
5. Repair hold at the fast corner over the whole block with a margin of 9 ps,
   which keeps at least 6 ps at FF in sign-off, and setup at the slow corner
   where it fails, by threshold voltage, pin swaps and sizes. The repair's
   buffers are named ``eco1_repair*``. Legalize again as in step 4. A start
   cell that moves fails the stage.
6. Clear the wires of every net whose pins changed, and route them globally
   and in detail. Router markers stop the stage, as in the other routing
   stages.
7. Write ``5_eco.odb`` and its extraction into the ECO's folder, with the list
   of added and resized cells and of routed nets, time both corners on that
   extraction and measure the tree. Negative slack or a tree miss fails the
   stage.
8. Compare the clock arrival at every register with the start
   (``eco/clock_shift.py``). A shift of more than 2 ps at either corner fails
   the stage. The detailed router may move the wires of nets next to the
   ones it routes, clock nets among them, so the arrivals are what is held.
   ``eco/wire_changes.py`` lists every net whose wires changed.

The stage's ``6_final.odb``, GDS, netlist, SPEF and views then come from the
same final and view scripts as release 1.0, pointed at the ECO's folder.

Sign-off
--------

``signoff/onawa_pic_eco1.toml`` includes the same locked limits. Its synthesis
netlist is the resynthesized patched RTL, so that ``equiv`` proves the ECO's
netlist against the new function and ``rtl`` against the patched RTL. The bench
runs on the patched RTL and both netlists. Its ``[frozen]`` table starts from
release 1.0's ``5_eco.odb`` and keeps ports, pins, pin order, outline,
placement and clock tree. Added cells change none of these, and sign-off fails
an ``except`` entry that matches no change, so the table has none. The stage
lists every added and resized cell in ``reports/eco1_changes.txt`` instead,
and goals bound the cells added (at most 200), the cells moved (0) and the nets
rerouted (at most 400). The LEF must equal release 1.0's committed one byte for
byte.

Sign-off's equiv check cannot decide six CRC syndrome registers of the ingress
unit, whose RTL the patch leaves alone: the resynthesis maps the whole design
at once and built their XOR trees apart from release 1.0's, and the check's
SAT step stops at 50,000 conflicts. The item is a tool row in
``signoff/pending``, and ``eco/register_equiv.py`` (``make
eco1-register-equiv``) proves the registers equal by SAT without a limit.
Run 19 tried the check again with no change, and found that release 1.0's
sources give release 1.0's netlist byte for byte through the same synthesis
recipe, so the trees change with the patched design that synthesis maps as a
whole. ``eco/syndrome_trees.py`` (``make eco1-syndrome-trees``) shows 4 to 12
of each tree's 35 to 48 XOR cells alike in the two netlists, and proves the 16
next states equal as parities of the same flip-flops.

Verification
------------

The patched copy's bench has twelve runs: release 1.0's eleven, which pass
unchanged, and ``+test=spacing +seed=10 +ready_pct=40 +gap_pct=20``. The
spacing case holds spacing errors at d = 1 to 4 and legal segments at d = 5 in
both lanes, the trains of E1 after a first segment, a later segment, a
terminating segment and a bad lane bit, first and last flags on the close
segment, spacing errors on idle and terminated slots, and idle cycles that move
d from 4 to 5 (``tb/README.rst`` of the patched copy, Segment spacing). It
expects ``stat_protocol_errors`` of 152, 136 of them spacing errors. On release
1.0's RTL the run fails at lane 0 pixel 48, where a segment at d = 1 blends
into stale accumulators.

The sustained run of the patched copy (``make eco1-sustained``) adds a spacing
error before about 1% of the beats and checks that ``stat_protocol_errors``
equals the spacing and other protocol errors that the model counts (1,453 and
420 in 246,989 cycles) and ``stat_crc_drops`` the 1,723 corrupted packets.

``make eco1-function`` runs sign-off's function checks on the patched copy,
and CI runs it on every landing. With the patch of commit 67398fb:

========================= ==========================================
Check                     Result
========================= ==========================================
lock, design              pass
bench                     12 runs pass (15 items)
coverage                  100% of lines, 98.5% of branches
mutants, default draw     30 of 30, and 20 of 20 in control logic
mutants, ``--seed 2``     30 of 30, and 20 of 20 (one set aside by
                          sign-off's rule for unused RAM reads)
mutants, seeds 4 to 8     29, 29, 29, 30 and 27 of 30, and 20, 20, 20,
                          19 and 20 of 20
========================= ==========================================

The draws of seeds 4 to 8 were run after run 18 on the same patch, with ``-j
3``. They leave seven survivors, 4/26, 5/9, 6/25, 7/102, 8/0, 8/4 and 8/11,
which are the mutants of release 1.0's survivors 4/24, 5/9, 6/24, 7/102, 8/0,
8/4 and 8/11, renumbered where the draw moved. Their arguments in the patched
copy's ``tb/README.rst`` hold. Mutant 7/102, a slot written back in a stalled
cycle, is now unobservable by rule, since a segment that could read the early
write is either a first segment or a spacing error. The mutant table in that
file gives release 1.0's draws on release 1.0's bench.

Release 1.2 spare cells
-----------------------

Release 1.2 adds spare groups to release 1.1's layout and changes no function.
The groups and their spacing are derived in :doc:`floorplan`, Spare cells, and
the ``scan_en`` arcs of the release's timing models in :doc:`integration`.

``eco/release_1_2.tcl`` (``make eco2``) runs in ``build/onawa_pic_eco2``:

1. Read release 1.1's ``5_eco.odb`` and its ``5_eco.spef``, time both corners
   and write the clock arrival at every register.
2. Set the group places by query over the core, as the floorplan document
   derives them, and create each group's cells and tie net by name
   (``spare_g000_nand2_0`` to ``spare_g095_tie``).
3. Lock every start cell, legalize the spares into free sites, and unlock
   again. A start cell that moved or changed fails the stage.
4. Mark the spares and tie nets dont_touch, route the tie nets globally and in
   detail, and stop on any router marker.
5. Write ``reports/spares.txt`` (name, kind, master, place, orientation,
   group), the list of added cells and routed nets, ``5_eco.odb`` and its
   extraction, and time both corners. Negative slack fails the stage, as does
   a tree miss or a spare flop that sees a clock. The tree is measured without
   the spare flops (``scripts/spare_cells.tcl``).
6. Compare the clock arrivals with the start, as release 1.1's stage does.

``make eco2-final`` fills, streams and extracts with release 1.0's final
script and draws ``6_final_spares.png``, the routed layout with a mark at each
group, and a close view of one group (``eco/spare_picture.tcl``). Release
1.0's final script ends with release 1.0's tree report, which counts every flop
without a clock, so on release 1.2 its log prints ``clock_skew: MISS 96 flops
see no clock`` for the spare flops and the stage goes on, since that report
judges nothing there. ``make eco2-final`` therefore also runs
``eco/spare_tree.tcl``, which times the final database on its extraction as the
final script does, reads the spare report, and judges the tree with the
listed spare flops left out (``logs/6_final_tree.log``): every listed flop in
the design and without a clock, no other flop without one, and the skew,
port-register and slew limits of the final script. It writes no database, and
it fails on any miss. It failed on a spare report without the line of
``spare_g017_flop`` (``flop spare_g017_flop sees no clock and is not listed``,
``MISS 1 flops see no clock``) and on one with a flop that the layout does not
hold (``spare flop spare_g999_flop is not in the design``). ``make
eco2-views`` writes the views, replaces the functional models with ones that
carry the ``scan_en`` arcs, and copies the spare report to
``views/onawa_pic_spares.txt`` in the build folder. The committed copy is
``views/release_1_2/onawa_pic_spares.txt``.

``signoff/onawa_pic_eco2.toml`` includes the same locked limits. Release 1.2
changes no function, so its synthesis netlist for ``equiv`` is release 1.1's
final netlist, and ``rtl`` and the bench run on release 1.1's patched RTL and
bench. Release 1.1's own equivalence with its resynthesized RTL rests on its
two proofs (Sign-off, above). The ``[frozen]`` table starts from release 1.1's
``5_eco.odb`` and keeps ports, pins, pin order, outline, placement, clock tree
and logic. Each spare flop is a new register and clock pin, so
``spare_g*_flop`` is its one ``except`` entry. Goals bound the cells added,
the cells moved (0) and the nets rerouted.

The project's own checks read the spare report when ``CHECK_SPARES`` names it,
as ``make signoff-eco2`` does. ``scripts/spare_report.py`` fails on a line
that does not parse, a kind that does not match its master, a repeated name or
a group without its nine spares and tie cell. The scan-chain trace and scan
shift require each listed flop to be on no chain with CLK, D, SI and SE on a
tie cell or a constant, and every other scan flop to be on a chain. The tree
check (``scripts/spare_cells.tcl``) leaves the listed flops out of skew and
fails if one sees a clock, while an unlisted flop without a clock still fails.
``make spare-distance`` measures the distance from every logic cell to the
nearest spare of each kind and fails above 30 um. It also fails when a listed
spare is missing from the layout, has another master or place, is not
dont_touch, has an input off its group's tie net or drives a net.

Each changed check was seen to fail on a copy of release 1.1's layout with
spare groups added in a scratch OpenROAD session:

=============================== ===============================================
Bad input                       Result
=============================== ===============================================
a spare flop's line left off    tree check: ``MISS 1 flops see no clock``; scan
the report                      check: the group holds 0 flops
a whole group left off          scan check: ``1 scan flops on no chain, first
                                spare_g007_flop``; distance check: ``10 spare_g*
                                cells of the layout are not in the report``
a listed flop's CLK on a leaf   tree check: ``spare flop spare_g000_flop sees
clock net                       clk at 585.3 ps``; scan check: ``pin CLK is not
                                tied``
a listed flop spliced into a    scan check: ``spare flop spare_g001_flop is on
chain                           a chain``
the north-west corner group     distance check: worst 37.0 um, 29 cells over
removed                         30 um
=============================== ===============================================

Making a metal-only change
--------------------------

A fix after tape-out uses the spares in place and changes no base layer:

1. Pick the spares from ``views/release_1_2/onawa_pic_spares.txt``, nearest
   to the logic that the fix touches. Each group has one of each kind within
   30 um of any logic cell.
2. Write the change as a script on the final database, ``6_final.odb``, which
   holds the fillers, so nothing is placed or legalized. Start an incremental
   global route, disconnect each used spare input from its tie net and connect
   it to the fix's nets, connect the outputs, and clear the wires
   (``odb::dbWire_destroy``) of every net whose pins changed, the tie nets
   included. End the incremental route, route in detail, and stop on any
   router marker.
3. A spare flop needs a clock. Connect its CLK pin to the leaf clock net of the
   nearest register of the same clock gate, and give its SE and SI the
   ``scan_en`` net and a chain's serial data, or leave them tied and list the
   flop as off the chains.
4. Sign off the result with a ``[frozen]`` table that starts from release
   1.2's final database and keeps the base layers, so that every cell must
   stand where it stood, fillers included. Keep the spares' names, and take
   the used ones out of the spare report that the own checks read, since they
   are no longer spare.
