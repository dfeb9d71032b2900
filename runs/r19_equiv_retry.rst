Run 19: release 1.1's equiv item tried again
============================================

Run 19 ran on run 18's build (the clone of run 16 at commit 886aab3, the
release 1.1 candidate), with signoff 1.6d, the version of run 18. No stage of
either release ran again.

equiv again
-----------

``signoff run signoff/onawa_pic_eco1.toml --only equiv -j 4`` with an
``--out`` folder of its own took 72 s and left the same six registers
undecided, on the tool row in ``signoff/pending``:

.. code-block:: text

   OPEN  equiv        5 of 6 items passed, 72 s
           error registers: 6 of 9738 registers' next states are undecided: u_ingress.centre_syndrome[12],
           u_ingress.centre_syndrome[13], u_ingress.centre_syndrome[14], u_ingress.centre_syndrome[2],
           u_ingress.centre_syndrome[6] and 1 more [open: tool: ...]

The check's ABC call was the same as in run 18 (``&fraig -x -C 50000; &sat -a
-z -C 50000``). Release 1.1 therefore stays SIGNOFF OPEN.

Where the two netlists part
---------------------------

Release 1.0's sources, taken from the patched copy with the patch reversed,
were synthesized through the recipe of ``make eco1-synth`` (its own
``WORK_HOME``, 12 threads, 3 min 15 s in Yosys). The netlist is release 1.0's
``build/onawa_pic/1_synth.v`` byte for byte, so the patched copy's folder,
configuration and settings change nothing. The syndrome trees differ because
the patch changes the flat design that the one ABC call of synthesis maps
(the flow's ``abc_speed.script``: ``&dch``, ``&syn2``, ``&if -g``,
``&synch2`` and ``&nf`` over the whole design), and that call shapes the
unchanged XOR trees anew.

``make eco1-syndrome-trees`` (``eco/syndrome_trees.py``) takes each net of a
syndrome register's cone as the parity of a set of flip-flops, inverted or
not, and counts the XOR and XNOR cells whose sets both netlists share. Every
cone is a tree of XOR2 and XNOR2 cells with inverters and buffers, and every
root is the same in both netlists, so the script proves the 16 next states
equal in seconds. It failed on two bad netlists: one with the D pins of
``centre_syndrome[2]`` and ``[3]`` swapped, and one with the XNOR2 at the root
of ``syndrome[2]`` made an XOR2. Release 1.1's final netlist (``6_final.v``) gives
the same table as release 1.0's synthesis netlist.

=================== ====== ============== ============== ========= ===============
Register            Inputs XOR cells 1.0  XOR cells 1.1  Shared    equiv
=================== ====== ============== ============== ========= ===============
centre_syndrome[0]  46     45             45             8         proved
centre_syndrome[1]  46     45             45             11        proved
centre_syndrome[2]  46     45             45             6         undecided
centre_syndrome[3]  46     45             45             5         proved
centre_syndrome[4]  40     39             39             10        proved
centre_syndrome[5]  40     39             39             9         proved
centre_syndrome[6]  40     39             39             5         undecided
centre_syndrome[7]  39     38             38             6         proved
centre_syndrome[8]  39     38             38             6         proved
centre_syndrome[9]  49     48             48             12        undecided
centre_syndrome[10] 36     35             35             4         proved
centre_syndrome[11] 46     45             45             5         proved
centre_syndrome[12] 46     45             45             9         undecided
centre_syndrome[13] 47     46             46             6         undecided
centre_syndrome[14] 46     45             45             6         undecided
centre_syndrome[15] 45     44             44             7         proved
=================== ====== ============== ============== ========= ===============

Every tree was rebuilt: 4 to 12 of 35 to 48 XOR cells form the same sets in
both netlists. The shared count does not tell the undecided registers from the
proved ones (the undecided share 5 to 12, the proved 4 to 11), so the check's
conflict limit, not a larger change in these six trees, decides which ones
stay open.

What this leaves
----------------

No setting of the configuration reaches the check's conflict limit, and the
ECO could give the layout the new synthesis's trees only by replacing about
45 unchanged cells of release 1.0 for each tree, on the CRC path that the
configuration decision follows. The item stays a tool row,
with ``eco/register_equiv.py`` (SAT without a limit, in ``make signoff``) and
``eco/syndrome_trees.py`` (parities, seconds) standing in.
