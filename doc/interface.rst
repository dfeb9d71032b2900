Onawa-PIC interface
===================

Onawa-PIC takes two ray segments a cycle from the sampler on one AXI4-Stream
port, classifies each through a pre-integrated transfer-function table,
corrects its opacity for the step length and composites it front to back into
the state of its ray. Finished rays leave on the pixel stream. Rays that reach
the opacity threshold are also reported on a notice channel of their lane.
Everything that you see at the ports is described here, fully enough to verify
the block from this page and the arithmetic in :doc:`specification`.

There is one clock, ``clk``, and every port is sampled or driven at its rising
edge. A transfer on a stream happens at an edge where both valid and ready are
high.

Ports
-----

========================== ===== ===== ====================================================
Port                       Dir   Width Function
========================== ===== ===== ====================================================
``clk``                    in    1     Clock, 1.0 GHz in functional mode
``rst_n``                  in    1     Reset, asynchronous, active low
``s_seg_tdata``            in    96    Segment or configuration beat
``s_seg_tuser``            in    7     Beat kind and per-lane flags
``s_seg_tvalid``           in    1     Beat valid
``s_seg_tready``           out   1     Beat ready, driven by a register
``m_pix_tdata``            out   80    Pixel beat: tag and RGBA accumulators
``m_pix_tvalid``           out   1     Pixel valid
``m_pix_tready``           in    1     Pixel ready
``m_term_valid``           out   2     Termination notice, one bit per lane
``m_term_tag``             out   32    Notice tag, 16 bits per lane
``stat_crc_drops``         out   16    Configuration beats that failed the CRC
``stat_protocol_errors``   out   16    Protocol errors
``scan_en``                in    1     Scan shift enable, low in functional mode
``scan_in``                in    8     Scan chain inputs
``scan_out``               out   8     Scan chain outputs
========================== ===== ===== ====================================================

Every output is driven straight from a register. Every input except
``m_pix_tready``, ``rst_n`` and the scan ports is captured in a register at the
pin. ``m_pix_tready`` drives only the load enables of the two registers of the
pixel output stage, because the handshake needs it in the same cycle.

Segment stream
--------------

A beat with ``s_seg_tuser[0]`` low is a segment beat. It carries one segment
for each lane whose valid flag is set.

===================== ===========================================
Bits                  Field
===================== ===========================================
``s_seg_tdata[47:0]`` lane 0 segment
``s_seg_tdata[95:48]``lane 1 segment
``s_seg_tuser[0]``    configuration beat
``s_seg_tuser[1]``    lane 0 valid
``s_seg_tuser[2]``    lane 0 first
``s_seg_tuser[3]``    lane 0 last
``s_seg_tuser[4]``    lane 1 valid
``s_seg_tuser[5]``    lane 1 first
``s_seg_tuser[6]``    lane 1 last
===================== ===========================================

Each 48-bit half holds one segment.

========= ================================================
Bits      Field
========= ================================================
``11:0``  front scalar
``23:12`` back scalar
``31:24`` step ratio, unsigned 3.5 (0x20 is 1.0)
``47:32`` ray tag
========= ================================================

The tag's bits [4:0] name the ray slot of the lane, and bit 15 must equal the
lane number, so that tags are unique across the two lanes and the pixel stream
identifies the lane. Bits [14:5] are free for the sampler's use and are
returned unchanged. The pixel beat and the notice carry the tag of the segment
that retires the ray. A segment whose slot is ``RAYS`` or above, or whose tag bit
15 differs from its lane, is dropped and counted in ``stat_protocol_errors``. ``RAYS`` is 12 in this release, so each retire queue holds 8 entries.

The sampler must keep these rules:

* Two segments on the same slot of one lane are at least five accepted beats
  apart, unless the later one has its first flag set. Release 1.1 checks this
  rule as described under Segment spacing. Release 1.0 does not check it, and a
  segment that breaks it blends into stale accumulators.
* A lane has at most ``RAYS`` rays in flight, one on each slot. The block does
  not check this rule.

A beat with ``s_seg_tvalid`` high and both lane valid flags low is accepted and
has no effect.

Segment spacing
---------------

A slot's accumulators are read four cycles before the segment ahead of it on
the same slot writes them back, so release 1.1 drops a segment that follows
too closely. The rule is stated here at the ports.

Take a segment S without its first flag, on slot s of lane n. Let E be the
latest earlier segment on slot s of lane n that blended. A segment that was
dropped for any cause (bad slot or lane bit, idle or terminated slot, or a
spacing error of its own) never serves as E. Let d be the number of rising
edges of ``clk`` that end a cycle with ``s_seg_tready`` high, counted after the
edge that accepted E's beat, up to and including the edge that accepts S's
beat. S is a spacing error when d is 1 to 4. It is dropped, blends nothing,
retires no ray, sends no notice and adds exactly one to
``stat_protocol_errors``. With d of 5 or more, or with no E since reset, S is
handled by its slot state as in the table under Ray slots.

For example, if E is accepted at edge 100 and no stall follows, S is legal when
it is accepted at edge 105 (d = 5) and a spacing error at edge 104 (d = 4).

* Every edge with ``s_seg_tready`` high counts, whatever the beat carries or
  whether ``s_seg_tvalid`` is high, so idle cycles, configuration packets,
  beats of the other lane and beats with no lane flag widen the spacing. Edges
  with ``s_seg_tready`` low do not count, so a stall never changes d. A
  sampler that keeps five accepted beats between a slot's segments always
  gives d of at least 5.
* A segment with its first flag is never a spacing error and starts from zero
  as before. Once it blends it serves as E for the segments after it.
* E may carry its last flag, or terminate its ray. A segment without its first
  flag within d of 1 to 4 after it is a spacing error, not an idle-slot
  error, and is counted once.
* The check comes before the slot state, so a spacing error on an idle or a
  terminated slot is counted once, as a spacing error.
* A segment with a bad slot or lane bit is dropped and counted at the input
  for that cause only. It is neither checked for spacing nor serves as E.
* The two lanes are checked apart. A segment of lane 0 never serves as E for
  lane 1, even with the same tag bits [14:0].
* Reset ends every E. A segment without its first flag after reset finds its
  slot idle and is counted as an idle-slot error.

Given segments S1 (first), S2, S3 and S4 on one slot, each three edges after
the one before, S2 is a spacing error (d = 3 from S1), S3 is measured from S1
(d = 6) and blends, and S4 is a spacing error (d = 3 from S3).

Configuration packets
---------------------

A beat with ``s_seg_tuser[0]`` high is a configuration packet. Its lane flags
are ignored and it carries no segment.

========== ===================================
Bits       Field
========== ===================================
``63:0``   payload
``75:64``  address
``79:76``  opcode
``95:80``  CRC-16
========== ===================================

The CRC covers bits 79 down to 0, most significant bit first, with the
polynomial x^16+x^13+x^11+x^10+x^9+x^8+x^4+x^2+1 (0x2F15), an initial value of
zero, no reflection and no final inversion. A packet whose CRC differs from
bits [95:80] changes nothing except that it clears the staging register's
valid bit, and increments ``stat_crc_drops``.

====== ====================== =====================================================
Opcode Name                   Action
====== ====================== =====================================================
0x1    table lower half       loads the staging register with the payload (word
                              bits 63:0) and the address, and sets its valid bit
0x2    table upper half       writes the word {payload, staging payload} at the
                              address into both lanes' tables, if the staging
                              register is valid and holds the same address;
                              otherwise dropped and counted as a protocol error.
                              Always clears the staging valid bit
0x3    opacity threshold      payload[15:0] becomes the threshold (1.15)
0x4    step scale             payload[15:0] becomes the step scale (unsigned 4.12)
other  none                   dropped, counted as a protocol error
====== ====================== =====================================================

For opcodes 0x1 and 0x2 the address bits [9:8] select the bank and bits [7:0]
the word in the bank. An address with bits [11:10] not zero is dropped and
counted as a protocol error, and clears the staging valid bit. The address of
opcodes 0x3 and 0x4, and payload bits [63:16] of those opcodes, are ignored.
Threshold, step-scale and unknown-opcode packets and segment beats leave the
staging register as it is.

After reset the threshold is 0x8000 (1.0) and the step scale 0x1000 (1.0).
Table contents survive reset. After power-up the table is undefined and must
be loaded.

Table layout
------------

The table has 64 x 64 entries E(i, j), where i is the front index and j the
back index. An entry is premultiplied RGBA8: R in bits [7:0], G in [15:8], B
in [23:16] and A in [31:24], each 8-bit value v standing for v/255, so 255 is
1.0. Entry E(i, j) is held in bank 2 x i[0] + j[0], word {i[5:1], j[5:3]}, at
bits [32e+31:32e] of the 128-bit word, with e = j[2:1]. The lower-half packet
carries word bits [63:0] (entries 0 and 1), the upper-half packet bits
[127:64] (entries 2 and 3).

Pixel stream
------------

============= ==============================
Bits          Field
============= ==============================
``15:0``      ray tag, bit 15 is the lane
``31:16``     R, 1.15
``47:32``     G, 1.15
``63:48``     B, 1.15
``79:64``     A, 1.15
============= ==============================

A pixel beat is sent for each ray that retires, by its last flag or by
reaching the threshold. The beats of one lane leave in the order in which its
rays retired. The order between the two lanes follows the drain rule under
Order of events. ``m_pix_tdata`` holds
the last beat's value while ``m_pix_tvalid`` is low, and follows the AXI4-Stream
rule that valid and data stay unchanged until the transfer.

Notice channels
---------------

``m_term_valid[n]`` is high for exactly one cycle for each ray of lane n whose
opacity reaches the threshold, with the ray's tag on ``m_term_tag[16n+15:16n]``.
The tag bits hold the last notice's value between notices, and are zero after
reset. A notice has no ready and is never repeated or held by back-pressure.
The notice register loads at the 22nd edge after the edge that accepted the
segment's beat, counting only edges that end a cycle in which
``s_seg_tready`` is high, and the sampler sees the notice at the next edge. The
latency is thus 23 cycles when no stall intervenes, and the limit is 24.

Status counters
---------------

``stat_crc_drops`` counts configuration packets that failed the CRC.
``stat_protocol_errors`` counts, in one sum, unknown opcodes, table packets
with a bad address, upper halves without a matching lower half, segments with a
bad slot or lane bit, non-first segments on an idle slot and, from release
1.1, spacing errors. Both counters are
zero after reset, saturate at 0xFFFF, and count each event once. A packet or
segment that breaks two rules counts once. A counter can take up to 24 cycles
after the beat to show its event, counting only edges with ``s_seg_tready``
high, as for notices.

Ray slots
---------

Each lane has ``RAYS`` slots, each idle, active or terminated, with four
accumulators R, G, B and A in 1.15. Every slot is idle after reset.

=========== ======= ========== =================================================
Slot state  First   Last       Outcome
=========== ======= ========== =================================================
any         1       0          starts from zero and blends; active, or
                               terminated with a notice and a pixel beat if A
                               reaches the threshold
any         1       1          starts from zero, blends, retires with a pixel
                               beat (and a notice if A reaches the threshold);
                               idle
active      0       0          blends; stays active, or terminated with a
                               notice and a pixel beat if A reaches the
                               threshold
active      0       1          blends and retires with a pixel beat (and a
                               notice if A reaches the threshold); idle
terminated  0       any        dropped, not counted, since the sampler sends
                               such segments before it sees the notice; stays
                               terminated
idle        0       any        dropped and counted as a protocol error
=========== ======= ========== =================================================

From release 1.1 the rows with first flag 0 apply only to a segment that is not
a spacing error.

The threshold is reached when the blended A is greater than or equal to it. A
threshold above 0x8000 is never reached.

Order of events
---------------

Where requests meet on one resource, the outcome is as follows.

* A setting (threshold or step scale) applies to every segment after its
  packet in stream order and to none before it, whatever the spacing.
* A table write applies to every segment after its packet in stream order and
  to none before it. A lookup never meets a write on a bank port, since the
  packet takes a beat of its own.
* When both lanes retire in the same cycle, both beats are queued. The queue
  that holds more entries is drained first, lane 0 on a tie. Each lane's queue
  holds ``RAYS``/2 + 2 entries. A beat can wait for as long as the other
  lane's queue holds at least as many entries, so no bound on a pixel's
  latency is given.
* When both lanes send a notice in the same cycle, both channels are driven in
  that cycle.
* Segments of a terminated ray that arrive after the notice are dropped, as in
  the table above.
* Back-pressure holds every beat and every pipeline stage, so no segment is
  lost or duplicated. A notice is sent when its segment leaves the blend
  stage, and a stall never repeats it.

Throughput and back-pressure
----------------------------

``s_seg_tready`` is high in every cycle unless a retire queue is full, so the
block takes two segments a cycle while ``m_pix_tready`` is high and the two
lanes together retire less than one ray a cycle on average. A burst in which
every slot of both lanes retires on consecutive beats fits in the queues
without a stall.

When ``m_pix_tready`` is low, the output stage and the queues fill, and
``s_seg_tready`` falls once a queue cannot take another ray. Every stage then
holds until the queues drain.

Reset
-----

``rst_n`` passes a two-flop synchronizer. Its output clears ``s_seg_tready``,
``m_pix_tvalid`` and ``m_term_valid`` at once, and a copy one cycle later
resets the rest of the logic, so no port takes or presents a transfer while
the logic behind it is in reset. The clock must run during reset.

Hold ``rst_n`` low for at least 4 rising edges of ``clk``. That length covers
the two synchronizer edges, the delay stage and the edge that clears every
valid bit, slot, queue, counter and setting from any start state. A reset may
start in any cycle, also in mid-traffic. Everything in flight is then lost,
and the sampler must start every ray again with its first flag. The table
keeps its contents. A table write in flight is either made in both lanes'
tables or lost, and a word never mixes old and new entries.

``s_seg_tready`` rises at the third rising edge after ``rst_n`` rises (a fourth
if ``rst_n`` rises close to an edge). A beat offered in that first cycle is
accepted.

Scan
----

With ``scan_en`` high, the eight chains shift from ``scan_in[n]`` to
``scan_out[n]`` at up to 100 MHz. Chain cells have only an inverting output,
so a chain's data arrive inverted at every second cell. Each ``scan_out`` is
gated by ``scan_en``, so it is low in functional mode. Integration notes give the chain
lengths.
