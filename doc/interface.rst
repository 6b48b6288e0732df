=====================
Kanjira-DOA interface
=====================

1 Design
========

Kanjira-DOA (module kanjira_doa, parameter LANES = 8) takes detections on a 128-bit
AXI4-Stream, returns one result packet for each detection on a 64-bit AXI4-Stream in the same order, and
is configured over a daisy-chained register ring. The two streams are in the compute clock domain (clk)
and the ring in the ring clock domain (ring_clk). Every functional input is registered at the edge that
carries it, and every output leaves a register. The arithmetic of a result is defined in the
specification, and the reference model gives the exact words of every result packet.

The clock gating of the SRAMs in release 1.4 is not visible at the ports. Every port, register, result
word and cycle of this document holds for it unchanged, as the locked bench of release 1.3 shows by
passing with equal intervals (run r35).

Release 1.5 adds a 1.1 GHz speed grade of the same layout. The two grades differ only in the period of
clk, 1.0 ns or 0.909 ns, and nothing at the ports differs between them: the ports, pins, registers,
result words, cycle counts and port budgets of this document hold for both. Only the number of
detections per second grows with the clock, to 39,818 at 1.1 GHz at the 27,626 cycles of a back-to-back
detection of order 8. The locked bench of release 1.4 passes unchanged on the RTL of release 1.5, with
every interval equal (run r39).

Release 1.6 changes nothing at the ports. Its fix makes a lane round a negative word at a shift of 49 to
63 to 0, as the rounding rule of the specification gives. The sequencers' shifts stay far below 49, so
every port, register, result word and cycle count of this document holds unchanged, and the locked
bench of release 1.5 is to pass on release 1.6 with every interval equal (run r45). The fix is made in
the metal layers alone on the layout of release 1.5, which keeps the outline, pins and pin order of
release 1.2. The LEF of release 1.6 is to be byte-identical to that of release 1.5.

2 Ports
=======

The ports are listed below in the order of the module header. The edge is the side of the block on which
the pin is placed.

===============  ===  =====  ========  =====  ==========================================================
port             dir  width  clock     edge   function
===============  ===  =====  ========  =====  ==========================================================
clk              in   1                south  compute clock, 1.0 or 1.1 GHz, pin at the southwest corner
rst_n            in   1      clk       south  compute reset, synchronous, active low
s_axis_tvalid    in   1      clk       west   snapshot beat valid
s_axis_tready    out  1      clk       west   snapshot beat accepted when high with tvalid
s_axis_tdata     in   128    clk       west   four complex INT16 samples (section 3)
s_axis_tlast     in   1      clk       west   last beat of a detection (beat 768)
s_axis_tuser     in   28     clk       west   15:0 detection ID, 23:16 coarse beam, 27:24 model order
m_axis_tvalid    out  1      clk       east   result beat valid
m_axis_tready    in   1      clk       east   result beat accepted when high with tvalid
m_axis_tdata     out  64     clk       east   header beat, then Psi (section 4)
m_axis_tlast     out  1      clk       east   last beat of a result
ring_clk         in   1                north  ring clock, 250 MHz, asynchronous to clk; it may stop while
                                              no ring packet is in flight and neither reset is asserted
ring_rst_n       in   1      ring_clk  north  ring reset, synchronous, active low
ring_in_data     in   8      ring_clk  north  ring bytes from the previous node
ring_in_frame    in   1      ring_clk  north  high on the first byte of a packet
ring_out_data    out  8      ring_clk  north  ring bytes to the next node
ring_out_frame   out  1      ring_clk  north  high on the first byte of a packet
scan_en          in   1                south  scan shift enable, test enable of every clock gate
scan_in          in   17               south  chains 0 to 15 in clk, chain 16 in ring_clk
scan_out         out  17               south  tied low in the RTL, driven once the chains are stitched
===============  ===  =====  ========  =====  ==========================================================

The clocks and scan_en are not registered. scan_en must be low in operation.

3 Snapshot stream
=================

3.1 Beats
---------

A beat is transferred in a cycle in which s_axis_tvalid and s_axis_tready are both high. A detection is
768 beats in snapshot-major order. Beat b (counted from 0) carries channels 4(b mod 48) to 4(b mod 48) +
3 of snapshot b div 48, laid out as shown below. Each sample is a pair of INT16 values.

=======  ===================================
bits     content
=======  ===================================
15:0     I of channel 4(b mod 48)
31:16    Q of channel 4(b mod 48)
63:32    channel 4(b mod 48) + 1, {Q, I}
95:64    channel 4(b mod 48) + 2, {Q, I}
127:96   channel 4(b mod 48) + 3, {Q, I}
=======  ===================================

s_axis_tuser carries the detection ID (15:0), the coarse beam index c (23:16, 0 to 191) and the model
order d (27:24, 1 to 8), and must be equal on every beat of a detection. s_axis_tlast is high on beat
768 (b = 767) alone.

3.2 Acceptance
--------------

Detections fill two banks in the order A, B, A, B. Within a packet s_axis_tready stays high. Before the
first beat of a packet it is low while the bank next in order still holds a detection that the core has
not released, and high otherwise, so a detection that arrives while both banks are full waits and is
never dropped. s_axis_tready is low while the compute domain is in reset, whatever the banks hold. The
core releases a bank as soon as its projection has read it, so the next detection can arrive while the
current one is solved.

A failed packet (section 3.3) needs none of its beats, only its TUSER fields and flags. Each bank has a
fault record for one failed packet. When edge a transfers a failed packet's last beat and its bank's
record is free, the fields move to the record at edge a + 4 and the bank is free from that edge, so
s_axis_tready can rise at edge a + 5 for a packet that waits for that bank. Otherwise the packet keeps
its bank and moves to the record two edges after the core releases the record, which it does at the edge
that commits the record's header-only result. The record holds its packet until the core commits the
header-only result. With the core idle, HOLD clear and the output free, the header of a failed packet
whose last beat is transferred at edge a is valid from edge a + 7. With back-to-back input, a good
packet that follows up to three failed packets in a row behind a detection in progress is therefore
complete in its bank when the core comes to it. After four or more in a row it can enter its bank only
once the first of them is committed, and its interval (specification, section 4) then includes most of
its input beats. Results always leave in the order of the packets.

3.3 Checks
----------

Every packet is checked. A packet whose tlast comes before beat 768 ends at that beat. A packet without
tlast on beat 768 is accepted and discarded up to its tlast. Either is a framing error. A model order of
0 or above 8 on the first beat, a coarse beam above 191 on the first beat, or a TUSER on a later beat
that differs from the first beat's is a TUSER error. A packet with either error yields a result of one
header beat (section 4) and is counted in register ERRORS. The snapshot input also records the largest
magnitude of any I or Q value of the packet, from which the Y exponent is derived.

4 Result stream
===============

4.1 Packets
-----------

Every detection yields one result packet, in the order of the detections. A good detection gives a
header beat followed by ceil(d^2 / 3) beats of Psi in row-major order. A failed packet gives the header
beat alone. m_axis_tlast is high on the last beat of each packet. The lengths are listed below.

===============  ==  ==  ==  ==  ==  ==  ==  ==
model order d    1   2   3   4   5   6   7   8
beats            2   3   4   7   10  13  18  23
===============  ==  ==  ==  ==  ==  ==  ==  ==

The stream follows the AXI4-Stream rules. m_axis_tvalid, once high, stays high until the beat is
accepted, and tdata and tlast are stable while it waits. tvalid never waits for tready. With tready
held high the beats of a packet follow each other in consecutive cycles. The result words are read
from the basis macro (specification, section 8), so a BASIS_DATA read during a packet, or a wait on
tready long enough to meet the next detection's basis record, can hold tvalid low for one cycle
between two beats of the packet.

4.2 Header beat
---------------

The header fields are listed below. A failed packet has the ID, beam and order fields of its first beat
as received, the flags, zero in bit 34, in both exponent fields and in the basis field, and -13 in the Psi
exponent field.

=======  ==============  ==============================================================================
bits     field           content
=======  ==============  ==============================================================================
15:0     ID              detection ID
23:16    beam            coarse beam index c
27:24    order           model order d
33:28    Psi exponent    -13 in six-bit two's complement (0x33), so Psi = entry x 2^-13
34       form            1 when 48 <= c < 144 (G1 and G2 exchanged, Psi carries cot(mu/2))
35       framing         packet length or tlast position wrong
36       tuser           order or beam out of range, or TUSER changed within the packet
37       restart         a basis vector was rejected, the basis restarting from another column of R while
                         the restart budget lasted
38       rank            fewer than d basis vectors, the missing ones zero
39       singular        a zero pivot in the solve
40       saturated       a rounding in the solve saturated
46:41    Y exponent      e_Y, unsigned (0 to 24)
52:47    R exponent      e_R, unsigned (0 to 22)
56:53    basis           r, the number of accepted basis vectors (0 to d). Rows and columns r to d - 1 of
                         Psi are zero.
63:57    zero
=======  ==============  ==============================================================================

For example, an all-zero detection with ID 1, coarse beam 20 and model order 8 gives the header
0x0000_00E3_3814_0001 (restart, rank and singular set) and 22 beats of zero.

4.3 Psi beats
-------------

Psi beat j (j = 1 to ceil(d^2 / 3)) carries entries 3(j - 1), 3(j - 1) + 1 and 3(j - 1) + 2, where entry
e is Psi[e div d][e mod d]. The entries are 18-bit two's complement in bits 17:0, 35:18 and 53:36.
Entries beyond d^2 and bits 63:54 are zero.

5 Register ring
===============

5.1 Packets
-----------

The ring carries six-byte packets on ring_in_data, with ring_in_frame high on the first byte. Between
packets frame is low and data is 0. The bytes are listed below.

====  ====================================================================
byte  content
====  ====================================================================
0     bit 7 response, bit 6 write, bits 5:0 hop count
1     register address
2     data 23:16
3     data 15:8
4     data 7:0
5     status, 0 in a request
====  ====================================================================

5.2 Protocol
------------

A request (response bit 0) with a hop count other than zero is forwarded with the hop count less one. A
request with hop count zero is consumed by this node, which then sends a response on ring_out. The
response has byte 0 = {1, write, 000000}, the address echoed, a data field and a status from the list
below. The data field is the read data of a read (0 when refused) and the write data of a write, also
when the write is refused. A response that arrives from an earlier node is forwarded unchanged. Byte 5
of a request is not checked.

======  ==========================================================================
status  meaning
======  ==========================================================================
0       done (a write to a read-only register is done and changes nothing)
1       refused, the compute domain is in reset (compute-domain registers only)
2       refused, a weight write while CONTROL.HOLD and STATUS.IDLE are not both set
3       no such register, read data 0
======  ==========================================================================

The ring master keeps at most one request outstanding. The node is busy from the edge after the one that
samples the last byte of a consumed request until the edge that drives the last byte of its response. A
packet whose first byte is sampled while the node is busy is dropped whole, whatever its hop count or
response bit, and is counted in REFUSED 23:16. A frame pulse inside a packet drops the partial packet
and starts a new one. A request to this node that is cut short in this way is counted as dropped, and a
packet that was being forwarded has already left ring_out in part and is not counted. Bytes outside a
packet are ignored. A refused access changes no register except its counter.

5.3 Timing
----------

The ring pins are sampled and driven at the rising edge of ring_clk. The delays below are counted from
the edge n that samples a byte on ring_in to the edge that drives the resulting byte on ring_out.

========================================================  ============================================
event                                                     ring_out driven from edge
========================================================  ============================================
forwarded byte                                            n + 1 (two cycles from pin to pin)
response byte 0 after the last byte of a request to a     n + 2
ring-domain register or an unknown address, or to a
compute-domain register while the compute domain is
seen in reset
response byte 0 after the last byte of a request to a     n + 6, or n + 7 when the acknowledge meets a
compute-domain register                                   ring_clk edge in its synchronizer
========================================================  ============================================

The response bytes follow in consecutive cycles, and ring_out_frame is high with byte 0 alone. After an
access to a ring-domain register the next packet can therefore start at edge n + 7.

6 Register map
==============

Registers hold 24-bit data. The map is listed below. A ring-domain register answers in any state of the
compute domain. A compute-domain register is reached through the handshake into the compute domain and
is refused with status 1 while that domain is in reset.

=============  ================  =======  ======  ================  =====================================
address        name              domain   access  reset             content
=============  ================  =======  ======  ================  =====================================
0x00           ID                ring     RO      0x4B4400 + LANES  identification (0x4B4408)
0x01           CONTROL           compute  RW      0x000000          bit 0 HOLD, no new detection or
                                                                    header-only result starts while set
0x02           STATUS            compute  RO      0x000001          bit 0 IDLE, bit 1 HOLD, bit 2 bank A
                                                                    full, bit 3 bank B full, bit 4
                                                                    result pending
0x03           DETECTIONS        compute  RO      0x000000          results sent, wraps at 2^24
0x04           ERRORS            compute  RO      0x000000          11:0 framing errors, 23:12 TUSER
                                                                    errors, each saturating
0x05           COEF_LATENCY      compute  RO      0x000000          3:0 largest coefficient latency since
                                                                    reset, 7:4 the last one
0x06           DETECTION_CYCLES  compute  RO      0x000000          cycles from the start of the last
                                                                    good detection to the hand-over of
                                                                    its result to the output
0x07           REFUSED           ring     RW      0x000000          7:0 refused in compute reset, 15:8
                                                                    refused while busy, 23:16 dropped
                                                                    packets, each saturating, a write
                                                                    clears all three
0x08           SCRATCH           ring     RW      0x000000          free for ring tests
0x09           BASIS_INDEX       compute  RW      0x000000          6:0 word of the basis record that
                                                                    the next BASIS_DATA read returns
0x0A           BASIS_DATA        compute  RO      none              the basis record word BASIS_INDEX,
                                                                    sign-extended from 18 bits
0x80 to 0xE0   WEIGHT[k]         compute  RW      T[k]              k = address - 0x80, 18-bit, read
                                                                    sign-extended to 24 bits
=============  ================  =======  ======  ================  =====================================

Any other address answers status 3 and reads 0. The register fields behave as follows.

- CONTROL keeps bit 0 of a write, and its other bits read 0.
- STATUS.IDLE is high while the core has no detection in progress, and low from the cycle in which the
  core takes a failed packet until its header-only result is committed. Bank A full and bank B full are
  set at edge a + 3 when edge a transfers the packet's last beat, good or failed, and clear when the
  core releases the bank. While a failed packet is in a bank's fault record the bit stands for the
  record and clears when the core commits its result, unless the bank has received a complete packet
  meanwhile. Result pending is high while a committed result is not yet fully transferred on m_axis.
- DETECTIONS counts every result packet, header-only ones included, one edge after the transfer of its
  last beat.
- ERRORS counts a packet at edge a + 3, in both fields when both checks fail.
- REFUSED 7:0 counts status 1 responses and 15:8 status 2 responses. A write to REFUSED clears all three
  counters whatever its data. The clear acts at edge n + 2, where n samples the write's last byte, so
  every drop from edge n + 1 on is counted.
- A weight write is done only while CONTROL.HOLD and STATUS.IDLE are both set in the cycle in which the
  compute half performs it, and a detection uses the table as it is when the detection starts. A write
  keeps bits 17:0 of the data.
- The basis record holds the last basis: record word 16 t + k holds element k of basis vector t
  (t = 0 to d - 1) of the last detection that reached the Lanczos phase, as an 18-bit two's complement
  value, and the zero vectors t >= r of a short basis read 0. Words of vectors t >= d read 0. A packet
  with a framing or TUSER error does not reach the Lanczos phase and leaves the record as it was. After
  a compute reset every word reads 0 until a detection reaches the Lanczos phase. A BASIS_DATA read
  is answered only while STATUS.IDLE is set, with the word at BASIS_INDEX, and then increments
  BASIS_INDEX (modulo 128), so that consecutive reads stream the record. While the core is busy the read
  is refused with status 2, returns 0 and leaves BASIS_INDEX unchanged. A write to BASIS_DATA is
  ignored, and answers status 0 while idle and status 2 while busy. BASIS_INDEX keeps bits 6:0 of a write. To read a consistent record, set CONTROL.HOLD and wait
  for STATUS.IDLE.

The weight reset values T[k] = round(65536 cos(2 pi k / 384)) are listed below, eight to a row, starting
at the address given.

=======  ======  ======  ======  ======  ======  ======  ======  ======
address  +0      +1      +2      +3      +4      +5      +6      +7
=======  ======  ======  ======  ======  ======  ======  ======  ======
0x80     65536   65527   65501   65457   65396   65317   65220   65107
0x88     64975   64827   64661   64477   64277   64059   63824   63572
0x90     63303   63017   62714   62394   62058   61705   61336   60950
0x98     60547   60129   59694   59244   58777   58295   57798   57284
0xA0     56756   56212   55653   55080   54491   53888   53271   52639
0xA8     51993   51333   50660   49973   49273   48559   47832   47093
0xB0     46341   45577   44800   44011   43211   42399   41576   40741
0xB8     39896   39040   38173   37297   36410   35513   34607   33692
0xC0     32768   31835   30893   29944   28986   28020   27047   26067
0xC8     25080   24086   23085   22078   21066   20048   19024   17995
0xD0     16962   15924   14882   13835   12785   11732   10676   9616
0xD8     8554    7490    6424    5356    4286    3216    2144    1072
0xE0     0
=======  ======  ======  ======  ======  ======  ======  ======  ======

7 Resets at the ports
=====================

Both resets are synchronous and active low, and each is sampled at the rising edge of its own clock. The
behaviour at the ports is listed below, with edges counted in the reset's own clock.

==========================================  ==============================================================
event                                       behaviour at the ports
==========================================  ==============================================================
rst_n first sampled low at edge j           the compute domain is in reset from edge j + 1. s_axis_tready
                                            and m_axis_tvalid are driven low at edge j + 1 and stay low
                                            for the whole reset. A beat transferred at edge j + 1 is taken
                                            before the reset and is dropped with the packet that the reset
                                            cuts.
rst_n sampled high at edges k to k + 23     the compute domain leaves reset at edge k + 24, so a reset of
                                            any length lasts at least 24 cycles. s_axis_tready can be
                                            driven high at edge k + 24, and the first beat can be
                                            transferred at edge k + 25. m_axis_tvalid stays low until the
                                            first new result.
ring_rst_n first sampled low at edge r      the ring domain is in reset from edge r + 1. ring_out_frame
                                            and ring_out_data are driven low at edge r + 1 and stay low
                                            for the whole reset. Input bytes are ignored.
ring_rst_n first sampled high at edge k     the ring reset ends, and the byte sampled at edge k is the
                                            first one taken, so a packet can start there.
==========================================  ==============================================================

The rest of a packet that a compute reset cuts short is taken as a new packet and ends as a framing
error. The ring node sees the compute reset through a two-flop synchronizer. It answers status 1 to a
compute-domain request whose last byte is sampled from the second ring_clk edge after the compute reset
starts up to the first ring_clk edge after the reset ends, give or take one edge at the synchronizer.
While the ring domain is in reset the compute domain runs on, both streams work, and HOLD and the weight
table keep their values. The effect of each reset on the other domain is given in the specification,
section 6.

8 Concurrent requests
=====================

The cases in which two requests meet on one address or resource are listed below with their outcome.
Where either request may come first and both outcomes are correct, the order is free.

=============================================  ==============================================================
case                                           outcome
=============================================  ==============================================================
weight write while a detection runs or         refused with status 2, counted in REFUSED 15:8, the table is
HOLD is clear                                  unchanged
weight write with HOLD and IDLE set            done, the next detection to start uses the new value
write that sets HOLD in the cycle in which a   the detection runs to its end, STATUS.IDLE shows when it has
detection starts                               finished, and the next one waits until HOLD is cleared
ring read and write to one register            served one at a time in arrival order, and a request that
                                               arrives while another is served is dropped
ring read of a counter or of STATUS in the     the read returns the value before or after the change, the
cycle in which it changes                      order is free
write to REFUSED in the cycle in which a       the clear wins and the count is lost
refusal or a drop is counted
detection arriving while both banks are full   s_axis_tready stays low and the detection waits, it is not
                                               dropped
result backpressure while the next result      the core writes no entry until the last beat of the previous
completes                                      result is in the output register, so no result is lost or
                                               reordered, and the interval between results grows by the wait
compute-domain access while the compute        refused with status 1, counted in REFUSED 7:0
domain is in reset
ring-domain access while the compute domain    served normally
is in reset
stream beat while the compute domain is in     not transferred, s_axis_tready and m_axis_tvalid are low
reset
ring packet while the ring domain is in reset  ignored, ring_out_frame and ring_out_data are low
compute reset during a compute-domain access   status 1 if the ring node sees the reset before the
                                               acknowledge, else status 0 with the response, the order is
                                               free. The register holds its reset value after the reset in
                                               both cases, so a HOLD write in flight never leaves HOLD set.
ring reset during a compute-domain access      no response is sent. A write whose last byte was sampled at
                                               edge n is not done if ring_rst_n is first sampled low at edge
                                               n + 1 or earlier, and may or may not be done (order free) if
                                               it is first sampled low later, so the master reads the
                                               register back. A BASIS_DATA read, which steps BASIS_INDEX,
                                               is treated as the write is: not done up to n + 1, done or
                                               not later, so the master reads BASIS_INDEX back.
ring access in the first cycle after a reset   served as in operation, with status 1 for a compute-domain
                                               register until the ring node sees the compute reset end
stream beat in the first cycle after the       transferred at edge k + 25 as beat 1 of a new packet
compute reset
=============================================  ==============================================================
