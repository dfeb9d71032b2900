Run 20: further DRC draws on both releases
==========================================

Sign-off's DRC check runs the flow's KLayout deck on a draw of 97 of the die's
481 windows, and ``--seed`` draws others. Run 20 ran sixteen more draws of
each release on run 18's build (the clone of run 16 at commit 886aab3), with
signoff 1.6d, to find how much of the die the draws check together. No stage
of either release ran again.

Each draw was one command with an ``--out`` folder of its own, two at a time
with 6 jobs each (release 1.0's seeds 2 and 3 with 3 jobs), about 640 s a
draw:

.. code-block:: text

   signoff run signoff/onawa_pic_eco1.toml --only drc --seed N -j 6 --out DRAW   # N = 2 to 17
   signoff run signoff/onawa_pic.toml --only drc --seed N -j 6 --out DRAW        # N = 2 to 17

``make drc-draws DRC_CONFIG=onawa_pic_eco1 DRC_SEEDS="2 3 ... 17"``
(``scripts/checks.mk``) runs the same commands into
``build/signoff/drc_CONFIG_seedN`` and then the count below. It was run once
on the same build with ``DRC_CONFIG=onawa_pic_eco1 DRC_SEEDS=2 DRC_JOBS=6``,
passed, and counted the 158 windows of the default draw and seed 2 that the
hand-run draws give.

Every draw passed
-----------------

Each of the 32 draws passed all three items (GDS wires, GDS cells, deck), with
0 violations. The stock markers that sign-off does not judge numbered 40,022
to 45,679 in release 1.1's draws and 40,016 to 45,677 in release 1.0's.

Windows checked
---------------

``scripts/drc_windows.py`` places each draw's window files
(``drc/windowN.gds``) on the die's grid of 37 by 13 windows, checks that every
marker of the draw's ``drc/violations.txt`` touches one of the windows so
placed, and counts the windows that the draws check together. It failed on a
folder with no window, on a draw with one window twice, on a window with no
shapes, on a marker away from the draw's windows and on a line that is no
marker. With the layout's GDS and the SRAM's LEF it also says how much of each
unchecked window the SRAMs cover.

Release 1.1, the default draw of run 18 and seeds 2 to 17:

.. code-block:: text

   drc_windows: die 366.12 x 122.04 um, 37 x 13 = 481 windows
   drc_windows: 324 of 481 windows checked by 17 draws
   drc_windows: 8 macros; of the 157 unchecked windows, 30 lie wholly over macros, 76 partly, 51 not at all
     row 12 .1.3.1.2543652....1..11.3552411...11.
     row 11 ..1...29979352........26846661..3....
     row 10 2.....367964754659548645467674..1....
     row  9 1..11.734297666257898765464333551..1.
     row  8 ...3--.7.147994638483645557..63--11..
     row  7 .114--271174875885883488996..51--11..
     row  6 ..61--28..55598564986975627..61-1.8..
     row  5 ..82--36..757996995264759881.9.--15..
     row  4 ..41--371.26787637781997979..62--13..
     row  3 ..4.--19..58799976941789695.19.--14..
     row  2 2.93--17..76388884536452886..92-1331.
     row  1 ..63--29.256998869139457587..71--1..1
     row  0 .....141..54864451112414166..3.......

The whole outputs are in ``runs/excerpts/drc_windows_r20_release_1_1.txt``
and ``runs/excerpts/drc_windows_r20_release_1_0.txt``. A digit counts the
draws that checked a window (9 for nine or more), '.' is a
window that none checked, and '-' one that none checked and that lies wholly
over an SRAM. Nine draws had checked 292 windows, seventeen 324.

Release 1.0, the default draw of run 18 and seeds 2 to 17, gave the same 324
windows and the same map, seed for seed. Each of its draws also placed every
marker in its windows.


What this leaves
----------------

The draws come back to the dense logic between the SRAM banks again and
again (many windows there were checked nine times or more), and reach the
SRAM banks at both ends, the channels beside them and the die's top and
bottom rows of windows seldom or never. Adding draws adds few windows: the
last eight draws of each release added 32. Of the 51 unchecked windows that
no SRAM covers, 45 lie in the three top rows above the SRAMs (y above 94 um):
30 above the banks at both ends and 15 in the top two rows between them. The
other 6 lie in the 14 um channel between the two outer banks at each end
(columns 2 and 34), in rows 0, 1, 8 and 9. The deck ran on none of the 157
windows in any draw, so they stay unchecked by it.
The detailed router's own check (0 markers after every routing stage) is the
figure for the whole die, and it knows the router's rules only.
