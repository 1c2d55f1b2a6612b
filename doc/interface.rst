.. ==========================================================================
.. interface.rst   Ports, registers and their rules
.. ==========================================================================

==================================
Lindi-ICAL interface specification
==================================

1. Ports
========

Lindi-ICAL lies in the sample path of one converter channel. The eight
sub-ADC samples enter at the south edge and leave corrected at the north
edge, after a fixed number of cycles that is the same in every lane. The
six-bit trim codes for the sampling-clock delay lines leave at the south edge,
and the host reaches the registers through an AXI4-Stream pair at the west
edge. The arithmetic, the update schedule and the tile interface are given in
the Lindi-ICAL specification, called the specification below.

1.1 Port list
-------------

The ports of ``ical_top`` are listed below. Lane p of a bus takes the bits
given in the table. A budget is the share of the period outside the block in
mode func, and counts from the mean arrival of its clock at the block's own
registers. Drive, load, the budgets of mode shift and the timing exceptions
are given in the specification, section 9.7.

=================  =====  ===  =====  ========  ============  ======================================
Port               Width  Dir  Edge   Clock     Budget        Function
=================  =====  ===  =====  ========  ============  ======================================
``clk``            1      in   south                          Compute clock from the sample-clock
                                                              divider, 941 ps (1.0625 GHz) at
                                                              8.5 GS/s, 888 ps (1.125 GHz) at
                                                              9.0 GS/s
``rst_n``          1      in   south  clk       asynchronous  Compute reset, active low
``fab_clk``        1      in   west                           Fabric clock, 4.0 ns (250 MHz),
                                                              asynchronous to ``clk``
``fab_rst_n``      1      in   west   fab_clk   asynchronous  Fabric reset, active low
``adc_data``       96     in   south  clk       376 ps        Samples, lane p in bits 12 p + 11 to
                                                              12 p, two's complement
``adc_valid``      1      in   south  clk       376 ps        Sample valid, common to all lanes
``cor_data``       128    out  north  clk       424 ps        Corrected samples, lane p in bits
                                                              16 p + 15 to 16 p, four fraction bits
``cor_valid``      1      out  north  clk       424 ps        Corrected sample valid
``trim_code``      48     out  south  clk       518 ps        Trim codes, lane p in bits 6 p + 5 to
                                                              6 p, unsigned
``trim_stb``       1      out  south  clk       518 ps        Commit strobe
``s_axis_tdata``   32     in   west   fab_clk   2.0 ns        Request beat
``s_axis_tvalid``  1      in   west   fab_clk   2.0 ns        Request beat valid
``s_axis_tlast``   1      in   west   fab_clk   2.0 ns        Last beat of a request packet
``s_axis_tready``  1      out  west   fab_clk   2.0 ns        Request beat accepted
``m_axis_tdata``   32     out  west   fab_clk   2.0 ns        Response beat
``m_axis_tvalid``  1      out  west   fab_clk   2.0 ns        Response beat valid
``m_axis_tlast``   1      out  west   fab_clk   2.0 ns        Last beat of a response packet
``m_axis_tready``  1      in   west   fab_clk   2.0 ns        Response beat accepted
``scan_en``        1      in   west   clk       94 ps         Scan shift enable, 0 in functional
                                                              operation
``test_mode``      1      in   west   clk       94 ps         Test mode, 1 in scan shift. No logic
                                                              of the block reads it.
``scan_in``        32     in   west   clk       94 ps         Scan chain inputs
``scan_out``       32     out  west   clk       94 ps         Scan chain outputs
=================  =====  ===  =====  ========  ============  ======================================

The block is built in two speed grades, 8.5 GS/s and 9.0 GS/s, with the
same ports, function and budgets. The scan ports' budgets are a tenth of the
``clk`` period, 94 ps at 8.5 GS/s and 88.8 ps at 9.0 GS/s, and the table
gives those of 8.5 GS/s.

``rst_n`` and ``fab_rst_n`` may fall and rise at any time, and each is
synchronized by two flip-flops of its own clock. The resets act
synchronously inside, so each clock must run while its reset is low. Either
clock may stop while its reset is high, and the other side waits for it. The
minimum length of each reset is given in section 5.1.

2. Sample path
==============

2.1 Latency
-----------

A sample on ``adc_data`` in cycle t appears on ``cor_data`` in cycle t + 12
in every lane. The path holds the south port register, the 10 corrector
stages of the tile and the north port register. ``cor_valid`` is
``adc_valid`` delayed by the same 12 cycles.

While ``cor_valid`` is low, ``cor_data`` holds the corrected value of the last
valid sample, or 0 when no valid sample has arrived since the compute reset.

2.2 Commits
-----------

At a commit the coefficients of every lane and the trim codes change
together. A commit is seen at the ports as ``trim_stb``, high for one cycle
at every commit, loop and host commits alike, with the new ``trim_code`` in
the same cycle. The first sample corrected with the committed coefficients
is, in every lane, the one on ``adc_data`` three cycles before ``trim_stb``
is high. A sample reaches the tile pins one cycle after ``adc_data``, so the
commit cycle K of the specification, section 3.1, is two cycles before
``trim_stb``. At 8.5 GS/s two commits are at least two cycles apart, so two
strobes are separated by at least one low cycle.

From ECO 2, at 9.0 GS/s, ``trim_stb`` is high for two cycles at every
commit, because the converter's delay lines sample it at half the clock. The
new ``trim_code`` is driven in the first cycle and held in the second, and
the first corrected sample stays the one on ``adc_data`` three cycles before
the strobe's first cycle. Two strobes are always separated by at least two
low cycles.

``trim_code`` changes only in a cycle in which ``trim_stb`` is high, and at a
compute reset (section 5.3).

3. Packets
==========

The host reaches the registers through in-band packets on the 32-bit
AXI4-Stream pair, in the fabric clock domain. A packet is a header beat and
its data beats, and ends with ``tlast``. The fields of the header are listed
below.

==========  ==================================================================
Header bit  Meaning
==========  ==================================================================
31:30       Opcode, 01 for a write and 10 for a read. A packet with any other
            code is dropped up to ``tlast``.
29:24       Reserved. Ignored in a request, and 0 in a response header.
23:16       Word count less one (N = 1 to 256).
15:0        First word address. The address increments by one each word and
            wraps from 0xFFFF to 0x0000.
==========  ==================================================================

A write packet carries N data beats after its header, with ``tlast`` on the
last. A write is posted and has no response. If ``tlast`` comes early, the
words received are written and the rest are not, so a header with ``tlast``
writes nothing. Beats after the N-th are dropped up to ``tlast``.

A read packet is its header alone, with ``tlast``. The response is a header
beat (opcode 10, the request's count and address) and N data beats, with
``tlast`` on the last. A read header without ``tlast`` is executed like one
with it, and the beats that follow it are dropped up to ``tlast``. Its
response can begin before that ``tlast`` arrives. A response cut by a compute
reset is completed to its count and closed by an extra error beat (opcode 11,
``tlast`` high), as section 5.4 describes.

4. Registers
============

4.1 Register map
----------------

Registers are 32 bits wide. The map is listed below. Unmapped addresses read
as 0 and ignore writes, every bit that the map does not define reads as 0,
and writes to read-only registers are ignored. A read of a read-write
register returns the value last written to its defined bits, except at the
coefficient and trim addresses, where a write stages a value and a read
returns the active one. After a compute reset every register except ``ID``
reads 0.

========================  ===========  ====  ===============================================
Address                   Register     Mode  Content
========================  ===========  ====  ===============================================
0x0000                    ID           RO    0x1CA1 in 31:16, revision in 7:4,
                                             ``ENGINES`` in 3:0
0x0001                    CONTROL      RW    Bits listed in section 4.2
0x0002                    STATUS       RO    Bits listed in section 4.2
0x0003                    STEP_SHIFT   RW    sh_0 in 5:0, sh_1 in 13:8, sh_2 in 21:16,
                                             sh_3 in 29:24
0x0004                    TRIM_SHIFT   RW    sh_t in 5:0
0x0005                    TRACK_SHIFT  RW    sh_k in 4:0
0x0006                    MAG_THRESH   RW    Magnitude threshold in 17:0, unsigned
0x0007                    SATURATION   W1C   Range holds by kind and lane, from
                                             release 1.2 (section 4.5)
0x0008                    CARRIER      RW    F_prog. Writing it also sets the estimate F.
0x0009                    WINDOW       RW    W
0x000A                    ESTIMATE     RO    F
0x000B                    PHASE        RO    The last phi kept in 15:0 (0 after a compute
                                             reset), and 1 in bit 16 while it is kept
0x0010 + 4 p + j          Coefficient  RW    A write stages the host value of c_j of
                                             lane p from bits 17:0. A read returns the
                                             active c_j, sign-extended.
0x0030 + p                Trim         RW    A write stages the trim accumulator of
                                             lane p from bits 11:0. A read returns the
                                             active A_p, sign-extended.
0x1000 + 512 p + 2 i + h  Snapshot     RO    Word i of lane p, the low half at h = 0 and
                                             the high half at h = 1
========================  ===========  ====  ===============================================

The revision in ``ID`` bits 7:4 is 0 in release 1.1, 1 from release 1.2 and
in the 9.0 GS/s grade's base, and 2 from ECO 2, so that software can tell
the designs apart. A write of 1 to a bit of a
W1C register clears that bit, and a write of 0 leaves it.

The symbols are those of the specification. The coefficients c_j are defined
in its section 2.1, sh_j in section 2.6, sh_t and A_p in section 2.7, F_prog,
W, F, sh_k and phi in section 4.1, and the fields of a snapshot word in
section 2.2.

4.2 Control and status
----------------------

The bits of ``CONTROL`` are listed below.

=====  ==================  ==================================================
Bit    Name                Function
=====  ==================  ==================================================
0      enable              Starts the loop when set and stops it when
                           cleared (specification, section 3.3)
1      trim polarity       Negates the trim error, for a carrier programmed
                           by its mirror (specification, section 2.7)
2      host commit         Write 1 to request a host commit (section 4.3).
                           Reads 0.
3      coefficient hold    Holds the coefficient steps (specification,
                           section 2.8)
4      trim hold           Holds the trim steps
5      track hold          Holds the tracker (specification, section 4.1)
=====  ==================  ==================================================

The bits of ``STATUS`` are listed below.

=====  ==================  ==================================================
Bit    Name                Function
=====  ==================  ==================================================
0      ready               Set when the bin set that the latest start of
                           the loop computes has been broadcast to the
                           tiles, by the last word of that broadcast. A
                           broadcast under way at the start does not set it.
                           Ready is set one cycle before the state changes
                           from init (1) to armed (2). Cleared by a compute
                           reset and when the loop is started again, that is
                           when ``CONTROL.enable`` is set while the
                           sequencer is stopped. Stopping the loop does not
                           clear it.
1      lock                Lock status (specification, section 2.8)
2      host commit         1 from a host commit request until the commit
       pending             that serves it. It reads 0 from the commit cycle
                           K, one cycle before the commit count rises.
3      saturation seen     Set at a loop commit at which a coefficient or
                           trim step was held because a lane would leave its
                           range (specification, sections 2.6 and 2.7). Not
                           set when a host commit takes that commit's
                           place. Cleared by a read of ``STATUS``.
15:8   sequencer state     Code listed below
31:16  commit count        Commits since the compute reset, loop and host
                           commits alike, modulo 2^16
=====  ==================  ==================================================

The sequencer state is encoded as listed below.

=====  ==========  =====  ==========
Code   State       Code   State
=====  ==========  =====  ==========
0      stopped     5      replay
1      init        6      finish
2      armed       7      combine
3      capture     8      correlate
4      write       9      update
=====  ==========  =====  ==========

In the commit cycle K the state reads what follows: capture (3), or stopped
(0) when the loop stops. While a capture waits for a valid sample, after a
commit or in a restart, the state reads capture (3). Armed (2) is the wait
before the first capture of a start.

4.3 Host commit
---------------

A write of 1 to ``CONTROL`` bit 2 sets the pending flag. At the next commit
point the staged coefficients of all eight lanes and the staged trim
accumulators are committed together, on one ``cmt_stb`` with ``cmt_host``,
and the loop's own steps of that update are discarded. The commit point is
the next loop commit while the loop runs, and within 4 cycles while it is
stopped, which includes the init and armed states. The hold bits of
``CONTROL`` do not affect a host commit.

At 8.5 GS/s a request that reaches the stopped sequencer in the cycle in
which ``cmt_stb`` of the previous commit is high is held, with ``STATUS``
bit 2 (host commit pending) set, and served one cycle later, so it can take
one cycle more than the bound above. From ECO 2, at 9.0 GS/s, a commit never
follows the one before by less than four cycles. A request that reaches a
stopped sequencer within three cycles of the previous commit is held, with
``STATUS`` bit 2 set, until the fourth cycle after that commit, so it can
take up to three cycles more than the bound above.

Host writes reach the active coefficients in no other way, so a host update
of several lanes can never be split between two commits.

4.4 Snapshot reads
------------------

A snapshot read is served in the first cycle in which the SRAM is not being
written. During a replay it takes that cycle from the replay (specification,
section 3.1). The words of a capture are written 10 to 265 cycles after its
start, so a read in the first 10 cycles of a capture or in a restart gap
returns what the memory holds then. A compute reset does not clear the
memory.

4.5 Range holds
---------------

From release 1.2, ``SATURATION`` tells which coefficient or trim step a loop
commit held for range, and which lanes caused the hold. ``STATUS`` bit 3
says only that such a hold occurred. The bits are listed below.

=====  ==================  ==================================================
Bit    Name                Function
=====  ==================  ==================================================
3:0    coefficient held    Bit j is set at a loop commit at which the step
                           of c_j was held because a lane's candidate left
                           the 18-bit range (specification, section 2.6)
4      trim held           Set at a loop commit at which the trim step was
                           held because a lane's candidate left the 12-bit
                           range (specification, section 2.7)
15:8   lane                Bit 8 + p is set when lane p caused a hold that
                           sets bits 3:0 or bit 4 at the same commit
=====  ==================  ==================================================

Lane p causes a hold when its candidate c_jp - t_jp (specification, section
2.6) leaves the range of a coefficient j that this commit holds for range, or
when its trim candidate A_p - t_p (section 2.7) leaves the range at a commit
that holds the trim step for range. The other bits read 0 and ignore writes.

A bit is set only at a commit that sets ``STATUS`` bit 3: at a loop commit,
never at a host commit that takes a loop commit's place, and never for a
step that ``CONTROL`` or a magnitude below ``MAG_THRESH`` holds
(specification, section 2.8). The bits follow the decision that the step
itself took. A lane whose candidate is out of range for a step that is held
in this way sets nothing for that step. With the coefficient steps held, the
candidate of c_2 in lane 3 out of range and the trim step held for range by
lane 5, ``SATURATION`` reads 0x2010.

A loop commit in cycle K (specification, section 3.1) sets ``STATUS`` bit 3
and ``SATURATION`` at the end of cycle K + 1. A read or write that executes
from cycle K + 2, the cycle in which ``trim_stb`` is high at the port, sees
the hold, and a write of 1 that executes in cycle K + 1 leaves the bit set.

The bits accumulate over commits until the host writes 1 to them. A
``STATUS`` read does not clear them, and a write to ``SATURATION`` does not
clear ``STATUS`` bit 3. Lanes and kinds are not paired across commits, so a
write of 1 to the bits that an earlier read returned can leave lane bits of
a later hold without their kind bit. A compute reset clears the register,
and a fabric reset alone leaves it. The register is not cleared by a read,
so a response that a fabric reset discards loses no hold.

5. Resets and the crossing
==========================

5.1 Crossing and reset lengths
------------------------------

The packet parser, the response former and the ``m_axis`` output register
run on ``fab_clk``. The command executor and the registers run on ``clk``.
Commands cross to the compute side through an asynchronous FIFO of two
entries, which takes one entry for each data beat of a write and one for each
read. Every response beat, the header included, is formed on the compute side
and comes back through a second FIFO of two entries. Both FIFOs have
Gray-coded pointers and two-stage synchronizers.

``fab_rst_n`` is synchronized by two ``fab_clk`` flip-flops and must be held
low for at least three ``fab_clk`` cycles, so that the synchronizers of the
handshake hold a known level when it ends. ``rst_n`` must be held low for at
least five ``clk`` cycles, which cover the following:

- two cycles for its synchronizer,
- two cycles for the reset tree,
- one cycle for an edge of every gated clock.

The compute side counts as in reset from the fall of the synchronized reset
(``cmp_rst_n``) until the reset tree has released the tiles
(``tree_released``).

5.2 Reset handshake
-------------------

Either reset clears both FIFOs as one unit through the handshake listed
below.

====  ========  ==============================================================
Step  Side      Action
====  ========  ==============================================================
1     Compute   A compute reset raises the request. The request stays high
                until the reset has ended and the hold of step 2 has been
                seen for two ``clk`` cycles.
2     Fabric    The fabric reset or the synchronized request raises the hold.
                The fabric side accepts no beat and forwards no response.
3     Compute   The synchronized hold stops the executor, clears the command
                read pointer and the response write pointer, and is echoed.
4     Fabric    The synchronized echo clears the command write pointer and
                the response read pointer. The hold falls one cycle later,
                once the fabric reset and the request have ended.
5     Compute   The fall of the hold drops the echo, and the executor runs.
6     Fabric    The fall of the echo ends the handshake.
====  ========  ==============================================================

Each step waits for a level from the other side, so the handshake completes
at any clock ratio and for a reset of any length, a compute reset of six
``clk`` cycles included. No pointer is cleared while the other side can still
read it, and neither side runs before its synchronizers show the other side's
cleared pointers. Both FIFOs are empty after the handshake, so no command is
replayed and no stale entry is read.

The compute reset reaches the fabric side only through the request and its
synchronizer. ``s_axis_tready`` therefore falls at the latest 2 ``clk``
cycles plus 3 ``fab_clk`` cycles after ``cmp_rst_n`` falls, and at most four
beats can be accepted in between. The third ``fab_clk`` cycle covers a
metastable first stage. A beat accepted after ``cmp_rst_n`` falls is never
executed. It is dropped with the rest of its packet, and a read among such
beats is answered by an error beat.

5.3 Compute reset alone
-----------------------

The table below gives what a compute reset alone does at each port.

=================  ==========================================================
Port               Compute reset alone
=================  ==========================================================
``cor_data``,      The active and staged coefficients and the trim
``trim_code``      accumulators are 0, so every lane carries y = 16 x and
                   every trim code is 32 until the first commit. The codes
                   take the value 32 without ``trim_stb``. ``trim_stb`` is
                   low after the fifth rising ``clk`` edge at which
                   ``rst_n`` is low, and stays low while the reset is
                   held.
``s_axis``         ``s_axis_tready`` is low from the window of section 5.2
                   until the handshake has ended and ``tree_released`` is
                   high. The fabric side keeps its place in the stream, so
                   the rest of a packet that the reset cut is accepted
                   afterwards and dropped up to ``tlast``. A packet whose
                   header comes later is executed, also in the first cycle
                   in which ``s_axis_tready`` is high.
``m_axis``         The beat in the output register stays offered until it is
                   accepted, so ``m_axis_tvalid`` never falls without a
                   handshake. Every read not yet answered in full is then
                   answered in order, as section 5.4 describes, ahead of any
                   later response.
Commands           Commands not executed before the compute side sees the
                   reset are lost.
Registers          Every register reads as section 4.1 gives, and
                   ``host_commit_req`` and ``carrier_we`` are low.
``cfg_*``          ``cfg_we`` is low, and a ``STEP_SHIFT`` broadcast stops.
``trim_stage_*``   ``trim_stage_we`` is low.
``snap_*``         ``snap_req`` falls.
=================  ==========================================================

5.4 Cut responses
-----------------

A response is cut when a compute reset comes before its last beat has been
loaded into the output register. The words already loaded are sent, the
missing words are sent as 0 up to the count N, and a closing error beat
follows. A cut response is therefore N + 2 beats long and cannot be mistaken
for a complete one, whatever the data. A read whose header had not been
loaded is answered by a lone error beat. The two error beats are listed
below.

=================  ==========================================================
Beat               Content
=================  ==========================================================
Closing error      Bits 31:30 = 11, 23:16 = number of words sent before the
                   cut, other bits 0, ``tlast`` high.
Lone error         0xC0000000, ``tlast`` high.
=================  ==========================================================

5.5 Fabric reset alone
----------------------

The table below gives what a fabric reset alone does at each port.

=================  ==========================================================
Port               Fabric reset alone
=================  ==========================================================
``s_axis``         ``s_axis_tready`` is low from the ``fab_clk`` edge at which
                   the synchronized reset falls until the handshake has ended.
                   The parser restarts at a packet boundary, so the first beat
                   accepted after the reset is taken as a header, and the host
                   must start a new packet.
``m_axis``         ``m_axis_tvalid`` falls with the synchronized reset.
                   Responses not yet sent are discarded without an error beat.
Commands           Commands not executed before the compute side sees the hold
                   are lost. The compute side then finds both FIFOs empty.
Registers          All registers keep their values, and no write pulse is
                   given. A ``STATUS`` read that has executed clears the
                   saturation flag even if its response is discarded.
                   ``SATURATION`` keeps its bits, also through a read of it
                   whose response is discarded.
``cfg_*``          A ``STEP_SHIFT`` broadcast that has begun completes, so the
                   tiles keep the step shifts that ``STEP_SHIFT`` reads.
``trim_stage_*``   No write.
``snap_*``         A pending request stays high until it is granted, and its
                   data is discarded.
=================  ==========================================================

6. Ordering and collisions
==========================

Requests are executed one at a time in stream order, and each word of a
request is written or sampled in one ``clk`` cycle. A register write takes
effect at the end of the cycle in which it executes. A staging write of a
coefficient or trim accumulator reaches the staged copy one cycle later, and
the cycle in which a staging write is written, in the table below, is that
later cycle. A read therefore returns what the earlier writes of the stream
left, with the exceptions of section 4.1. A read holds back the requests
behind it until all its beats are in the response FIFO. The last response
beat of a read of N register words or of N snapshot words, N from 1 to 256,
is taken at most 13 N / 8 + 6 ``fab_clk`` cycles after its header is
accepted at both grades, with ``m_axis_tready`` high, nothing else queued
and no snapshot read waiting for a capture (below). The bound was measured
in simulation with the loop stopped, for every N and every phase of
``fab_clk`` to ``clk`` (run record latency_01). A ``STEP_SHIFT`` write
reaches every tile as sh_0 to sh_3 (``cfg_addr`` 4 to 7, all of ``cfg_we``
high) in the four cycles after it, before the next request is taken.

The outcome of requests that meet on one register or resource is listed
below. The commit cycle is K (specification, section 3.1).

============================  ===============================================
Case                          Outcome
============================  ===============================================
Staging write in cycle K      The commit takes the coefficients and trim
                              accumulators staged before cycle K. A value
                              written in cycle K stays staged for the next
                              host commit.
``CARRIER`` write in cycle K  ``carrier_we`` takes precedence over the
                              tracker's own update of F in that cycle.
``CARRIER`` write during an   F takes the value at once. The pending set
update                        takes F as it stands when its bin words are
                              begun, 410 cycles after the commit, so a later
                              write first reaches the set computed after the
                              next commit.
``CARRIER`` write during the  A write between the start of the loop and
first set's computation       ``STATUS.ready`` takes F at once. The first
                              update runs with the set of the carrier
                              programmed at the start, and the new carrier
                              first reaches the pending set computed after
                              the first commit, which is active from the
                              second commit.
Other write during an update  Each setting is read once in an update: the
                              trim shift and the trim polarity at the start
                              of the combine slot, the step shifts as the
                              tiles form d_0 to d_3 in the correlate slot,
                              and the tracking shift when the update's phase
                              measurement reaches the tracker, for the whole
                              frequency step. A hold bit or threshold takes
                              effect in the cycle after the write. A write
                              therefore applies from that update or from the
                              next, to all eight lanes alike. The order is
                              free, and a host that needs a defined first
                              update writes them with ``CONTROL.enable``
                              clear.
``CONTROL.enable`` cleared    The update runs to its commit. The value of
during an update              ``enable`` in the commit cycle decides whether
                              the next capture starts, so clearing and
                              setting it again before the commit has no
                              effect. Cleared in init or armed, it stops the
                              sequencer at once. The bin set under
                              computation is still broadcast and sets
                              ``STATUS.ready``.
``CONTROL.enable`` set while  The broadcast of a set after a loop commit at
a set is broadcast            which the loop stopped, or from an earlier
                              start, completes without setting
                              ``STATUS.ready``. Ready and the first capture
                              follow the broadcast of the set that this start
                              computes, about 1,100 cycles after the enable.
Host commit in the combine    A ``host_commit_req`` pulse before cycle K
                              makes the commit in cycle K a host commit. A
                              pulse in cycle K or later is served at the next
                              commit. A request while one is pending is
                              merged with it.
Host commit at the start      A request pending while the sequencer is armed
                              is committed before the first capture starts.
                              A request in the cycle in which the first
                              capture starts waits for the first loop commit,
                              so a capture never mixes old and new
                              coefficients. A ``CONTROL`` write that sets
                              ``enable`` and requests a host commit together
                              commits within 4 cycles, before the first
                              capture.
Snapshot read in a capture    The request waits until the capture stops
                              writing the SRAM and returns the word stored
                              then (section 4.4).
Snapshot read in a replay     The read takes one cycle from the replay
                              (specification, section 3.1) and returns the
                              word of the capture being replayed.
Lane read at a commit         A coefficient or trim word sampled in cycle K
                              returns the value before the commit, a word
                              sampled later the value after. A read of
                              several words can straddle a commit, and a host
                              that needs a consistent set compares the commit
                              count in ``STATUS`` before and after it.
Stalled ``m_axis``            Beats wait in the output register and the
                              response FIFO. When both are full the executor
                              waits, also with writes queued behind the read,
                              the command FIFO fills and ``s_axis_tready``
                              falls. A read header also waits while 15 reads
                              are unanswered. Nothing is lost or reordered.
Saturation at a read          An event in the cycle of a ``STATUS`` read is
                              not returned by that read and is kept for the
                              next one.
``STATUS`` read held back     The saturation flag is cleared when the read
                              executes, not when its response leaves.
Hold at a ``SATURATION``      A hold taken in the cycle in which a write of
write                         1 to its bit executes (cycle K + 1 of section
                              4.5) leaves the bit set, so a hold in that
                              cycle is not lost. The write clears the other
                              bits that it names. From release 1.2.
Hold at a ``SATURATION``      A hold taken in the cycle of the read is not
read                          returned by that read and is returned by the
                              next. From release 1.2.
Hold at a ``STATUS`` read     A hold is taken into ``STATUS`` bit 3 and
                              ``SATURATION`` in the same cycle. The read
                              leaves ``SATURATION`` as it is, and the case
                              "Saturation at a read" applies to bit 3.
============================  ===============================================
