.. ==========================================================================
.. verification.rst   Top-level testbench and its runs
.. ==========================================================================

=========================
Top-level verification
=========================

1. Testbench
============

The testbench ``ical_tb`` drives ``ical_top`` (instance ``dut``) at its
ports only and checks it against the specification and against the cases
that the reference model writes. It was written from the specification,
without reference to the RTL. It reads the model's files with ``$readmemh``
and writes no file, uses no DPI and overrides no parameter. A run is chosen
with ``+test=NAME``, and the compute clock period is taken from
``+period_ns``. The last line of a run is ``BENCH PASS`` when every check
passed, and ``BENCH FAIL`` with the first failure otherwise. A watchdog ends
a run that hangs with ``BENCH FAIL``. Section numbers refer to the
Lindi-ICAL block specification, and those called interface sections to the
Lindi-ICAL interface specification.

The testbench consists of the files below.

=========================  ===================================================
File                       Content
=========================  ===================================================
``tb/ical_tb.sv``          Clocks, resets, drivers, monitors, checks and runs
``tb/ical_tb_pkg.sv``      Corrector formula, snapshot fields, trim code,
                           packet headers and the random generator
``tests/cases/NAME/``      Stimulus and expected values of each model case
=========================  ===================================================

It runs in Verilator (``--binary --timing``), which is the sign-off
simulator, and in the four-state simulator, with the same results. In the
four-state simulator the checks for unknown values on the outputs after
reset take effect.

1.1 Clocks and resets
---------------------

The clocks and resets are driven as listed below. Inputs change at the
falling edge of their clock, and outputs are sampled at the rising edge, so
that no input moves near an edge that takes it.

=================  ===========================================================
Signal             Drive
=================  ===========================================================
clk                Period from ``+period_ns`` (0.941 ns). The high phase is
                   rounded to 1 ps and the low phase takes the rest, so the
                   period is exact.
fab_clk            4.000 ns, first edge at 1.317 ns, asynchronous to clk
rst_n              Low for 64 clk cycles at the start, and as each run asks
fab_rst_n          Low for 24 fab_clk cycles at the start, and as each run
                   asks
adc_data           From the case, a latency marker, random samples, or a
                   sweep of every code in every lane
scan_en            0
test_mode          0
scan_in            0
=================  ===========================================================

A cycle of a case is numbered from the first stimulus cycle, as in the
model's files. The line t of ``stim.hex`` is applied in cycle t, and
``expect_cor.hex`` line t is compared with the outputs in cycle t + 12.

1.2 Drivers and monitors
------------------------

The ``s_axis`` driver sends beats from a queue and inserts an idle cycle
before 20% of the beats. It holds ``tvalid``, ``tdata`` and ``tlast`` until
the handshake. A fabric reset resets the driver with the port, so a packet
that it cuts is abandoned. A compute reset does not, so the rest of a cut
packet is sent after it. The ``m_axis`` sink raises ``tready`` in 70% of the
cycles, or as a run sets it, and can hold it low to keep a response waiting
across a reset.

Every read that the testbench sends is entered in a queue of expected
responses, and every beat on ``m_axis`` is matched against the head of that
queue. A read whose header was accepted before a compute reset, or before
``s_axis_tready`` had closed and reopened after it, may be cut by the reset
(interface section 5). It must then be answered in full, by a cut response, or by a
lone error beat (0xC0000000 with ``tlast``), and never not at all. A cut
response is N + 2 beats long: the header, the words sent before the cut, the
rest as 0, and a closing error beat whose bits 23:16 give the number of
words sent. Reads still waiting at a fabric reset are discarded without an
error beat, and any beat for them afterwards is a failure.

2. Checks
=========

The checks below apply in every run in which their ports are active.

=============================  ===============================================
Check                          Rule
=============================  ===============================================
Corrected samples              ``cor_valid`` and ``cor_data`` equal
                               ``expect_cor.hex`` bit for bit in every
                               stimulus cycle. In random runs every valid
                               sample equals the corrector formula of section
                               2.1 with the coefficients in force.
Valid                          A sample driven with ``adc_valid`` low, or while
                               ``rst_n`` is low, never gives ``cor_valid``.
Trim strobe                    ``trim_stb`` is high exactly in the listed
                               cycles with the listed ``trim_code``, and
                               ``trim_code`` changes only in those cycles or
                               within 64 cycles of a compute reset.
Commit rule                    See section 2.1.
Coefficient sums               Across every loop commit the sum of each
                               coefficient over the eight lanes is unchanged
                               in ``coefs.hex``, and so on the ports.
Unknown values                 After reset, no unknown value on ``cor_valid``,
                               ``trim_stb``, ``trim_code``,
                               ``m_axis_tvalid``, or on an offered beat.
``m_axis`` rules               ``tvalid`` stays high, and ``tdata`` and
                               ``tlast`` stay unchanged, until the
                               handshake, also across a compute reset.
                               ``tvalid`` is low from the third fab_clk edge
                               at which ``fab_rst_n`` is low, that is from
                               the fall of its two-stage synchronizer.
``s_axis`` in reset            ``tready`` is low from the third fab_clk edge
                               at which ``fab_rst_n`` is low. After ``rst_n``
                               falls it is low within one clk phase, 3 clk
                               cycles and 3 fab_clk cycles (the synchronizer
                               and the window of interface section 5), stays low
                               while ``rst_n`` is low, and reopens within
                               400 fab_clk cycles.
Responses                      Header with opcode 10, the request's count and
                               address, then N data beats with ``tlast`` on
                               the last only. Error beats appear only as
                               described in section 1.2.
Reset values                   After a compute reset every read-write
                               register reads 0, and the active and staged
                               coefficients and trim accumulators are 0.
Post reads                     Every response beat to ``post.hex`` equals
                               ``expect_post.hex``, and no beat follows.
                               ``STATUS`` then reads the same again with the
                               saturation bit (bit 3) clear.
=============================  ===============================================

2.1 Commit rule
---------------

The testbench computes the corrector of section 2.1 itself. For each commit
it takes the coefficients before and after from ``coefs.hex`` and walks the
samples between the neighbouring commits. In each lane a sample for which
the two sets give different outputs is classed as old or new by the output
on ``cor_data``, and a sample that matches neither fails the run. The commit
must separate the old and new samples at the sample driven three cycles
before ``trim_stb`` (interface section 2) in every lane. A line is printed for each
commit, for example::

    COMMIT 3 sample 10084 lanes 0-7 equal

Where both sets give the same output on that sample in some lane, the line
names the last old and first new sample of that lane. A lane whose
coefficients do not change is named as unchanged. The same walk compares
every valid sample with the formula and the listed coefficients.

3. Runs
=======

The twelve runs are listed below. The first ten read the model's case of the
same name; ``axi`` and ``axi_reset`` derive every expected value from the
specification. All runs also apply the checks of section 2.

===============  ==============================================  ======================
Run              Content and checks                              Covers
===============  ==============================================  ======================
workload         Six updates of the multi-tone case. Before the  Throughput and
                 configuration, one marker sample per lane       latency targets,
                 measures the latency of each lane and of        DR-1, commit on one
                 ``cor_valid``. Prints the figures of section    sample in all lanes
                 4 and a commit line per commit.
corners          Host coefficients committed with the loop       Section 2.1,
                 stopped: rounding ties, both saturation         interface section 3
                 limits, every code and x = -2048 and 2047 in
                 every lane. One ``trim_stb`` for the host
                 commit before the stimulus. The post packets
                 hold an extra beat, an early ``tlast``, an
                 unknown opcode and a read header without
                 ``tlast``.
saturate         Coefficient and trim steps at their limits;     DR-7
                 lane sums kept. ``STATUS`` shows the
                 saturation flag once and clears it on reading.
valid_drop       ``adc_valid`` falls in captures, replays, a     Section 3.1
                 commit cycle and a combine; captures restart.
stall            Four snapshot reads during replays. Each read   Section 3.1,
                 returns x2 and x16 of the captured sample,      interface section 4, DR-12
                 which the testbench finds from the capture
                 rule and the stimulus.
nocarrier        No carrier, then a carrier outside the pull-in  DR-3
                 range: every step holds, the estimate clamps.
nyquist          Carrier above fs/2 with the trim polarity bit;  DR-2
                 no trim code reaches 0 or 63.
host_commit      A host update of all eight lanes while the      Interface section 4,
                 loop runs lands on one commit in every lane.    DR-7
reset_compute    A 16-cycle compute reset during an update. A    DR-5, DR-6,
                 long read is held under back-pressure across    interface section 5
                 it and must end in an error beat. A read is
                 presented from the moment ``s_axis_tready``
                 closes and must be answered; a write and read
                 back of ``WINDOW`` follow. Coefficients are 0
                 and y = 16 x afterwards.
reset_fabric     An 8-cycle fabric reset during a replay. The    DR-5,
                 held response is dropped, a read presented at   interface section 5
                 the end of the reset is answered, and the
                 registers written by the configuration read
                 back unchanged. The loop's outputs are not
                 affected.
axi              Register map: read-write registers in one       Interface section 3,
                 packet, read-only and unmapped addresses,       interface section 4,
                 a 256-word read, reads interleaved with         interface section 2,
                 writes, early ``tlast``, a header-only write,   section 3.3,
                 beats after the N-th, a read without            section 2.1,
                 ``tlast``, unknown opcodes with read headers    section 4.1
                 inside, and 12 reads queued while ``m_axis``
                 is held for 600 fab_clk cycles. Two host
                 commits with the loop stopped during random
                 samples: staging alone changes nothing, one
                 ``trim_stb`` each, ``trim_code`` from the
                 staged accumulators, and the new coefficients
                 from the sample three cycles before
                 ``trim_stb`` in every lane. Two host commits
                 of c0 = 32 with c2 = 1 and c2 = 2 in every
                 lane are each followed by a sweep of every
                 code, so that each bit of the accumulator's
                 low 16 bits alone decides a rounding tie. The
                 loop is then started with the coefficient
                 steps held and stopped in init, while armed
                 and during an update, which runs to exactly
                 one more commit. Its last two updates measure
                 with a threshold of 0, a trim shift of 63 and
                 a track shift of 0. The trim accumulators and
                 codes must not move, and ``ESTIMATE`` must
                 stay within ``WINDOW`` of ``CARRIER``.
axi_reset        Random samples run throughout. A six-cycle      DR-5,
                 compute reset comes under a held response,      interface section 5,
                 with a read presented during it. A second       section 3.2
                 read, taken behind the held response, must
                 end in a lone error beat. A 40-cycle compute
                 reset cuts a write packet, whose rest is
                 dropped. A six-cycle compute reset follows
                 queued writes, none of which may take effect
                 afterwards. Coefficients and trim
                 accumulators staged before a six-cycle
                 compute reset are cleared by it, so a host
                 commit after it commits zeros and codes of
                 32. Fabric resets come under a held
                 response, inside a write packet and among
                 queued writes, each followed by a read in the
                 first open cycle, and both resets come back
                 to back. Compute registers read 0 after a
                 compute reset and keep their values across a
                 fabric reset. A cut response must carry the
                 words sent before the cut. Two loop updates on
                 the same capture of 256 samples, each with a
                 snapshot read in its replay and the trim steps
                 held, are separated by a six-cycle compute
                 reset that reaches the tiles eight cycles into
                 the correlate slot. Both must commit the same
                 coefficients, measure the same ``PHASE`` and
                 take the same number of cycles.
===============  ==============================================  ======================

4. Figures
==========

The workload run prints the figures below. Each is measured in the run.

===========================  ================================================
Figure                       Measurement
===========================  ================================================
``update_cycles``            Largest number of cycles between two successive
                             ``trim_stb``
``engines``                  ``ENGINES`` field of the ``ID`` register, read
                             over the configuration port
``latency_cycles``           Largest lane latency from ``adc_data`` to
                             ``cor_data``, from one marker sample per lane on
                             a zero input, three cycles apart
``latency_spread_cycles``    Largest less smallest lane latency
===========================  ================================================

The run also fails when the latency of ``cor_valid`` differs from that of the
data, and when the case was generated for another ``ENGINES`` value than the
design reports.

5. Mutants and coverage
=======================

The twelve runs are graded by mutants and by line and branch coverage at both
levels, the tile's draw taken over the tile's modules with this testbench.
The results of the last runs are listed below.

==========  ===========  ==============  ===============  ================
Level       Lines        Branches        Mutants, all     Mutants, control
==========  ===========  ==============  ===============  ================
ical_top    1,642/1,652  716/722         27 of 30         19 of 20
ical_tile   426/430      152/154         26 of 30         17 of 20
==========  ===========  ==============  ===============  ================

5.1 Tests added for survivors
-----------------------------

Three mutants of the first draw at the top and one of the tile survived the
runs of section 3 and are now caught by the tests below.

=================================  ============================================
Mutant                             Test
=================================  ============================================
Bit 7 of the error count constant  A read queued behind a cut response must
in the packet former               end in a lone error beat of 0xC0000000
                                   (axi_reset).
Bit 12 of the corrector's sticky   The rounding sweep of the axi run sets
OR stuck at 0                      each of the accumulator's low 16 bits
                                   alone at a tie in every lane.
Reset of the staged trim           A host commit after a compute reset must
accumulators lost                  commit zeros (axi_reset).
``correlating`` not cleared by     A compute reset in the correlate slot then
reset or ``seq_clear`` (tile)      leaves the engine pipelines running until
                                   the next ``seq_finish``, so the cycle that a
                                   snapshot read steals from the next replay
                                   moves three recursion results. The update
                                   after the reset must commit the same
                                   coefficients as the update on the same
                                   capture before it (axi_reset).
=================================  ============================================

5.2 Survivors
-------------

Every mutant that survives changes no output of ``ical_top`` that any input
can reach, for the reasons below. Each was also run through all twelve runs
with a hash of the functional outputs in every clk cycle, which matched that
of the design without mutants. The tile's survivors do change the tile's own
outputs under sequences that the top never issues, such as a bin write in
the finish slot or a second ``seq_finish`` without a replay, so only a bench
of the tile alone could catch them.

=================================  ============================================
Mutant                             Reason
=================================  ============================================
Combiner ``address_valid`` stuck   Between combines the slot decoder offers
at 1 (top)                         twiddle entries of bin 0, so the mutant
                                   only shifts bank 0, adds to the sum and
                                   reloads the mean of bank 0 while nothing
                                   reads them. Slots 0 to 7 of every combine
                                   refill all eight entries and the mean
                                   before the back rotation of bin 0 reads
                                   them.
Engine ``ISSUE_CORR`` match of     The group-end flag then also follows the
``last_next`` stuck at 1 (top)     recursion index in replays and finishes,
                                   while the gradient unit's clock is off.
                                   In the correlate slot every issue is a
                                   correlation product or has index 0, whose
                                   flag is clear.
Gradient unit's clock gate         A power-saving gate. The registers that
enabled always (top and tile)      load on the extra edges are read only
                                   under ``partial_valid`` or the stage valid,
                                   which stay low outside the correlate slot.
Sequencer ``slot_last_q`` hold     The last replay slot can never be stolen
term stuck at 0 (top)              with R = 8. The last step (2,055) has
                                   phase 7 and follows a step of phase R - 2,
                                   after which no snapshot read is granted
                                   (section 3.1). The term serves E = 2 and
                                   E = 4 only.
Clock of bin word 25's gate        The word loads at the falling edge of its
inverted (tile)                    write cycle instead of the next rising
                                   edge, with the same registered data. Bin
                                   words are read only in the replay and
                                   finish, hundreds of cycles later.
Engine ``rotate`` stuck at 0 in    The values rotated into the state ring
the state input (tile)             during the finish are never read. The
                                   finish reads states R and 2R after at most
                                   R - 1 rotations, and the next replay
                                   overwrites every entry before it is read,
                                   the older ones masked by ``zero_s1`` and
                                   ``zero_s2``.
Engine 0's imaginary y write of    Every imaginary result of engine 0 also
bin 0 on any index (tile)          lands in Yi of bin 0. With q = 0 and
                                   kc = kd = 0 for bin 0 (section 2.4), the
                                   twiddle and back rotation of bin 0 keep
                                   real and imaginary parts apart, and Ei of
                                   bin 0 only meets regressor terms that are
                                   0 in G_j.
Reset of ``issue_index`` at        A replay has 256 R + 8 = 2,056 steps, a
``seq_finish`` lost (tile)         multiple of R = 8, so the recursion index
                                   has already wrapped to 0 at ``seq_finish``.
Gradient ``fresh`` inverted        The inverted flag also feeds its own hold
(tile)                             path and toggles every cycle. The group
                                   partials arrive 6, 10 and 14 cycles after
                                   ``corr_start``, where the toggling flag
                                   reads 1 as the true one does.
Bit 3 of ``issue_index`` stuck at  Only correlation issues 8 to 11 use bit 3.
0 (tile)                           With E = 3 the regressor recursions of
                                   each engine alternate between the same two
                                   bins, so issues 0 to 3 present the error
                                   terms and group flags of 8 to 11, and the
                                   queue supplies the regressors in order.
                                   The correlation kind then lasts until the
                                   next ``seq_clear``. Its further issues
                                   only pop the queue, which the next finish
                                   refills, and their group end would reach
                                   the gradient unit 18 cycles after
                                   ``corr_start``, when its clock has stopped.
=================================  ============================================

5.3 Coverage not reached
------------------------

The points that no run reaches are listed below. None needs an exclusion,
since both levels stay above 90%.

=================================  ============================================
Point                              Reason
=================================  ============================================
Default arms of the state          Unused state codes, which no input can
machines of the executor, the      reach.
sequencer and the tracker
Saturation of an engine result     The value before saturation stays far
                                   inside 32 bits. A state never overflows
                                   (section 2.3), a result or kernel term is
                                   at most a few times 256 x 2^15 = 2^23, and
                                   an engine's correlation sum of four
                                   products stays below 2^29.
Estimate waiting for the phase     The tracker finishes each bin set within
after its prediction               2,000 cycles of a commit, so it is idle
                                   when the measurement arrives, and in every
                                   run the phase is ready before the 29-cycle
                                   prediction ends.
Coefficient step of a quotient     No case gives a gradient whose quotient,
that fits and rounds up past       rounded toward minus infinity, is 16383 and
16383 (gradient unit)              rounds up, so the branch that saturates it
                                   at +16383 (section 10.2) is not taken by
                                   any run, and no check shows it. Before the
                                   mend the same test shared its branch with
                                   the flag above range, which ``saturate``
                                   reaches. A case for it is still to be
                                   written.
=================================  ============================================

6. Not covered
==============

The items below are not checked by these runs.

- Scan shift and test mode, which have their own simulation.
- The value of ``cor_data`` while ``cor_valid`` is low is compared with the
  model's files, which hold the last valid value. The specification does not
  define it.
- The reserved header bits 29:24, the address wrap past 0xFFFF, and the
  read value of register bits that interface section 4 does not define.
- The effect of the hold bits of ``CONTROL`` on a host commit, the ``PHASE``
  register and the high halves of snapshot words, apart from what the
  model's post reads cover.
- The cycle in which ``s_axis_tready`` reopens after a reset, which depends
  on the handshake and the reset tree, is only bounded.
- The orders that interface section 6 leaves free, a read that straddles a commit,
  and a staging write in the commit cycle.
- Unknown values, in Verilator, which simulates two states.

7. ECO 1
========

Release 1.2 keeps the released testbench as it is and tests ECO 1 with a
patched copy of it, run on the patched copy of the RTL in the ECO's own
configuration. The patch changes the testbench as listed below.

===============================  ==============================================
Change                           Checks
===============================  ==============================================
``ID``                           Read exactly in every run: 0x1CA1 in 31:16,
                                 0 in 15:8, the revision 1 in 7:4 and
                                 ``ENGINES`` in 3:0, also in the first reads
                                 after each reset.
Unmapped address                 ``axi`` writes and reads 0x000C, where it used
                                 0x0007, which is now mapped.
After every case's post reads    ``SATURATION`` is read again and must equal the
                                 last value that the model's post responses
                                 gave; a write of 0 leaves it, a write of 1 to
                                 some bits clears those alone, a write of all
                                 ones clears it, and ``STATUS`` bit 3 is
                                 unchanged.
Cases in sequence                A run may name several cases joined by ``+``,
                                 with a 16-cycle compute reset between them,
                                 and each case is checked against its own
                                 files. The model's four new cases and the
                                 cases ``trim_polarity`` and ``step_floor``
                                 (sections 10.1 and 10.2) run so, and there
                                 are still twelve runs.
``axi_reset``, range holds       Own stimulus forces loop holds of c_0 on
                                 chosen lanes over 13 commits, each checked
                                 against an exact value, and places reads and
                                 writes of ``SATURATION`` at exact distances
                                 from ``trim_stb`` (interface section 4.5).
===============================  ==============================================

The cases of the change are tested in the runs listed below.

===========================================  ==========================================
Case                                         Run
===========================================  ==========================================
Each coefficient bit alone and together,     ``saturate+range_coef+range_mixed``
each lane bit, accumulation, a write of      (``range_coef``), ``axi_reset``
0, write 1 to clear
The trim bit, and the mixed case 0x2010      ``saturate+range_coef+range_mixed``
                                             (``saturate``, ``range_mixed``)
A host commit in a loop commit's place       ``host_commit+range_host+range_trim_hold``
sets nothing                                 (``range_host``), ``axi_reset``
Coefficient steps held by ``CONTROL`` or     ``axi_reset``, ``range_mixed``
by the magnitude threshold set nothing
Trim step held by ``CONTROL`` with a trim    ``host_commit+range_host+range_trim_hold``
candidate out of range sets nothing,         (``range_trim_hold``)
beside a coefficient hold for range
``STATUS`` read leaves ``SATURATION``, and   Every run, ``axi_reset``
a ``SATURATION`` write leaves bit 3
Read in K + 1 misses a hold, read in         ``axi_reset``
K + 2 sees it
Clearing write in the cycle of the hold      ``axi_reset``
Compute reset in mid-traffic, read in the    ``axi_reset``
first cycle after it
Fabric reset alone during a read of          ``axi_reset``
0x0007, read in the first cycle after it
``ID`` revision                              Every run
===========================================  ==========================================

The case ``range_trim_hold`` starts as ``range_mixed`` does: c_2 of lane 3
is staged at its upper limit against a second-order error that drives it
higher, and lane 5 samples 30 ps early with its trim accumulator at 2047.
``CONTROL`` is 0x11 instead (enable and trim hold). The case has 5,258
cycles and two commits. At both commits lane 5's trim candidate leaves the
12-bit range (2,482 and 2,477), and lane 3's c_2 candidate leaves the 18-bit
range, so c_2 is held for range while c_0, c_1 and c_3 take their steps and
the trim codes stay. The post reads must find ``STATUS`` bit 3 set and
``SATURATION`` at 0x0804, with bit 4 and lane bit 13 clear, because the
trim step was held by ``CONTROL`` and not for range. The generator asserts
these values on the model before it writes the files.

The released case folders stay as released, so the case reaches the patched
copy's ``tests/cases/range_trim_hold/`` through a patch of its own,
``eco/tests_trim_hold.patch``. Its files are written by ``python3
model/gen_cases.py range_trim_hold`` in the patched copy, and the patch must
be written again from them whenever the model or the generator changes. The
model tests of the patched copy regenerate the case and fail when it differs
from the patched files.

The case was run on two copies of the patched RTL with one fault each, with
the results below. Every other run passed on both copies.

=======================================  ==============  ==========================================
Fault                                    ``SATURATION``  Failed runs
=======================================  ==============  ==========================================
The trim unit reports a hold for range   0x2814          ``host_commit+range_host+range_trim_hold``,
whatever ``CONTROL`` bit 4                               ``axi_reset`` (``STATUS`` bit 3)
The combiner takes the trim unit's lane  0x2804          ``host_commit+range_host+range_trim_hold``
bits without its hold for range
=======================================  ==============  ==========================================

The trim unit's ``range_lanes`` is still loaded while ``CONTROL`` holds the
trim step, although specification section 10.1 says that held steps leave
it at 0. The combiner takes it only with the unit's hold for range, so
neither ``SATURATION`` nor any port shows it.

A write's executing cycle is placed by a staging write of a trim
accumulator, whose outcome at a host commit the collision table of the
interface specification defines. A read's cycle has no such reference, so
the read boundary rests on the behaviour under test alone.

On the patched copy the sign-off command's bench, coverage and mutants gave
the results below (run record top_18).

==========  ===========  ==============  ===============  ================
Level       Lines        Branches        Mutants, all     Mutants, control
==========  ===========  ==============  ===============  ================
ECO 1 top   99.40%       99.19%          27 of 30         19 of 20
==========  ===========  ==============  ===============  ================

No mutant survives in the new logic. The four survivors are the top's
survivors of section 5.2, drawn again.

With ``range_trim_hold`` added, the same checks gave the same figures. The
twelve runs took 20.1 s of simulation, against 18.7 s without the case.

8. ECO 2
========

ECO 2's testbench is a patched copy of ECO 1's (``eco2/tb.patch``), run on
ECO 2's copy of the RTL in the ECO's own configuration at 888 ps. The patch
changes the testbench as listed below.

===============================  ==============================================
Change                           Checks
===============================  ==============================================
Strobe shape, every run          Each ``trim_stb`` is two cycles long with one
                                 ``trim_code``, and rises after at least two
                                 low cycles. After the fifth rising edge with
                                 ``rst_n`` low it stays low, and a one-cycle
                                 strobe passes only where that edge cut it.
Commit matching                  Each expected commit is matched on the
                                 strobe's first cycle.
``ID``                           Revision 2.
Compute reset in a strobe        ``axi_reset``: the delay from a host commit's
                                 data beat to ``trim_stb`` is measured, then
                                 four host commits get a compute reset whose
                                 fifth low edge falls 0, 1, 2 and 3 edges
                                 after the strobe's expected rise. Strobes of
                                 0, 1, 2 and 2 cycles are demanded, and at
                                 least one cut strobe.
Fabric reset across a strobe     ``saturate+range_coef+range_mixed``: exactly
                                 two strobe cycles inside the fabric reset.
Adjacent commits                 ``axi``: ``CONTROL.enable`` cleared during an
                                 update and a host request swept from one
                                 cycle before to four after the loop's last
                                 commit. Two two-cycle strobes, the loop's
                                 with the old code and the host's at the
                                 later of its own cycle and S + 4 with the
                                 staged code, and the staged values at the
                                 end.
===============================  ==============================================

The twelve runs take 14.3 s together. Coverage reaches 99.41% of the lines
and 99.19% of the branches, and the mutants 27 of 30 and 19 of 20, with the
four survivors of section 5.2. The draw put no mutant into ECO 2's new
logic, so eight faulty copies of the RTL stand in for it (a one-cycle
strobe, ``strobe_second`` without reset, the pin register without reset, no
commit spacing, the held request dropped, a fabric reset that cuts the
strobe, a code that changes in the second cycle, revision 1). Each fails at
least one of the checks above.

ECO 2's copy of the four-state reset check (``eco2/reset_tb.patch``) counts
strobes by their rising edge and demands two cycles each. The locked check
fails on ECO 2 with "host commit gave 2 trim_stb pulses", and the copy fails
on a one-cycle and a three-cycle strobe.

The adjacent-commit bench (``bench/ical_adjacent_tb.sv``) runs the sweep on
release 1.1, ECO 1, the base and ECO 2, reading the revision to know the
strobe length, one run an offset (``make adjacent-check``). A host commit
that meets the loop's commit is expected one strobe and its low cycles
later. Offset 0 fails on release 1.1 and the base, whose sequencers serve
the request in the cycle after the loop's commit, and stands as a listed
miss there. ECO 1 and ECO 2 pass every offset. The same bench is an extra bench of ECO 2's sign-off
configuration. It was seen to fail on ECO 2 with the spacing removed
(offsets 0 to 2) and with a one-cycle strobe (every offset). Mutants were
not run on it.

9. Mended rules
===============

Five rules of the top's control are tested at the ports by an own bench,
``bench/ical_mend_tb.sv``: commits that never come back to back, a first
update formed with the start's carrier alone, one trim setting and one
tracking shift for a whole update, and ready only after the start's own bin
set. The RTL keeps them through the mends, ``mend/rtl.patch`` in both grades
and ``mend/rtl_standard.patch`` in the 8.5 GS/s grade alone, and each case
fails on the copies without them. It drives
``ical_top`` as the adjacent-commit bench does, with the same clock plan,
packets and strobe monitor from the include that the own benches share
(``bench/ical_bench_host.svh``), and takes one case a run (``+test=NAME``, with
``+variant=a`` or ``b`` where a case has two). ``make mend-check`` runs every
case on four copies of the RTL: ECO 1 and ECO 2 as mended, and the same two
with their mends taken back, called delivered below. The table of runs
fails when a run is missing or when a result differs from the expected
failures listed in ``bench/mend_misses.txt``.

9.1 Stimulus and timing
-----------------------

Every run of a case starts with a compute reset and a host commit while the
loop is stopped. The host commit measures the crossing latency from a data
beat to ``trim_stb``, which must equal that of the first run. A later write
therefore lands in a known cycle, the first in which the units see the new
value, which is also the cycle in which a host commit request reaches the
sequencer. Where a write must land at an offset from a loop commit K
(interface specification, section 2.2), the samples stay invalid until a
capture start chosen to place it there.

The input is one carrier of amplitude 1,400 sampled by eight sub-converters,
each with an offset of up to 5.5 LSB, a gain error of up to 0.9%, a timing
skew of up to 5.5 ps, second- and third-order distortion and a dither below
1 LSB. Each sample is a function of its index from the capture start alone,
so two runs with the same capture start see the same input. The loop runs
with the reference model's settings (step shifts 5, 21, 17 and 16, trim shift
22, tracking shift 15, threshold 2,048, window 20,000) except where a case
names others. Frequencies are scaled to the grade's sample rate.

9.2 Cases
---------

The cases are listed below. Each case compares runs that differ only in the
write under test, and passes only when every run of it passes.

=====================  ==========================================  ==========================================
Case                   Drives                                      Passes when
=====================  ==========================================  ==========================================
``host_commit``        A loop at 655 MHz with staged values,       Every commit has a strobe of its own,
                       ``CONTROL`` written 0 during the first      of the grade's length and spacing, the
                       update, and a host commit request that      code does not change within a strobe,
                       reaches the sequencer in cycle K            the host commit's strobe carries the
                                                                   staged code, and the commit count rises
                                                                   by one a strobe (2 in all)
``carrier_first_set``  ``CARRIER`` at 655 MHz, the enable, and     The coefficients, trim accumulators and
                       in a second run ``CARRIER`` at 1.0 GHz      trim code of the first update equal
                       landing 102 to 104 cycles after the         those of the run without the write, with
                       enable. Input at 1.0 GHz, then at 655 MHz   either input
``trim_setting``       ``TRIM_SHIFT`` 24, then 26 (variant a),     The trim accumulators after commit K
                       or the trim polarity set, then cleared      equal those of a write at K - 1,000 (new
                       with enable kept (variant b). The write     setting) or those of a write at K + 60
                       lands at each cycle from K - 175 to         (old setting), and the sweep gives both
                       K - 105
``track_shift``        Tracking shift 15, then 8, input at         ``ESTIMATE`` and the lock bit after the
                       ``CARRIER`` + 150. The write lands at each  second loop commit K equal those of a
                       cycle from K - 150 to K - 80 of the second  write at K - 1,000 (new shift) or at
                       update, the first that moves the estimate   K + 60 (old shift), and the sweep gives
                                                                   both
``ready_broadcast``    A clean start, then restarts. Variant a     The first capture after each restart is
                       writes ``CONTROL`` 0 and ``CARRIER``        at least as late after its enable as
                       during the first update and the enable at   after the clean start's, and no
                       K + 1 to K + 31 in steps of 6. Variant b    ``STATUS`` read shows ready more than 40
                       clears the enable in init and sets it       cycles before that
                       again 40 to 4 cycles before a clean start
                       would capture, in steps of about 4
=====================  ==========================================  ==========================================

The first capture of a start is read from the first loop commit's
``trim_stb``, which comes a fixed 2,524 cycles after it, since no port shows
the capture itself. ``ESTIMATE`` shows the estimate directly, so the
tracking case needs no effect further down.

9.3 Results
-----------

The results of ``make mend-check`` are listed below. Every listed miss
failed with a verdict of the bench, and every other run passed.

=====================  ============  ============  ==============  ==============
Case                   ECO 1         ECO 2         ECO 1           ECO 2
                       mended        mended        delivered       delivered
=====================  ============  ============  ==============  ==============
``host_commit``        PASS          PASS          FAIL            PASS
``carrier_first_set``  PASS          PASS          FAIL            FAIL
``trim_setting`` a     PASS          PASS          FAIL            FAIL
``trim_setting`` b     PASS          PASS          FAIL            FAIL
``track_shift``        PASS          PASS          FAIL            FAIL
``ready_broadcast`` a  PASS          PASS          FAIL            FAIL
``ready_broadcast`` b  PASS          PASS          FAIL            FAIL
=====================  ============  ============  ==============  ==============

The figures that decided each case are listed below. The two grades gave
the same cycles, and the figures are those of 8.5 GS/s where they differ.

=====================  ============================================  ============================================
Case                   Delivered                                     Mended
=====================  ============================================  ============================================
``host_commit``        ECO 1: one strobe at K + 2 and K + 3, the     ECO 1: strobes at K + 2 and K + 4. ECO 2,
                       loop's code then the staged code, commit      both copies: two-cycle strobes at K + 2 and
                       count + 2                                     K + 6
``carrier_first_set``  Input at 1.0 GHz: all 32 coefficients         Equal with and without the write. At
                       differ, \|c_1\| up to 2,647 (2,409 at         655 MHz input \|c_1\| up to 142, trim
                       9.0 GS/s) where the run without the write     accumulators -126 to 161
                       holds every step. Input at 655 MHz: every
                       step held where the run without the write
                       steps
``trim_setting``       Neither setting for writes from K - 126 to    New setting up to K - 165, old setting from
                       K - 113 (a) and from K - 125 to K - 112 (b)   K - 164, the start of the combine
``track_shift``        Step 0 (``ESTIMATE`` = ``CARRIER``) for       New shift up to K - 140 (+12,288), old
                       writes from K - 101 to K - 95, against +96    shift from K - 139 (+96)
                       with the old shift and +12,288 with the new
``ready_broadcast``    First capture 8 to 32 cycles (a) and 5 to     First capture 1,097 cycles after every
                       34 cycles (b) after the enable, against       enable
                       1,097 after a clean start
=====================  ============================================  ============================================

The 28 runs took 2 min 54 s one after the other at two simulator threads
each. The longest, ``track_shift``, simulates 481,000 cycles in 16 to 18 s,
and the two ``trim_setting`` runs 298,000 cycles in 8 to 12 s each. The
delivered ECO 1 also trips the sequencer's assertion ``a_commit_single`` in
``host_commit``.

9.4 Delivered copies
--------------------

The delivered copies are made by ``make mend-check`` from the mended copies
under ``build/``, which make writes from the patches. Each mend is taken
back with ``patch -R``, the last applied first. In the 9.0 GS/s copy the
grade's own patches change a line next to a mend of the register block after
the mends were applied, so the mends are taken back with a fuzz of 3. The
mends are then applied again to a second copy, which must equal the mended
copy file for file, so no fuzz can leave a wrong line.

10. One-line faults at the ports
================================

Each fault of ``bench/faults.txt`` is a one-line change of the RTL, with the
patch that makes it (``bench/faults/``) and the case of the top-level
testbench that shows it at the top's ports. ``make fault-check`` puts each
fault into a copy of the RTL and runs its case there (section 10.3).

10.1 Trim step saturated by the wrong sign
------------------------------------------

In the trim unit (``ical_combiner_trim``), a rounded difference that does
not fit 13 bits saturates the step by its sign, turned when
``CONTROL.trim_pol`` is set (section 2.7). The fault
``trim_saturation_sign`` takes the OR of the sign and the polarity bit in
place of their XOR, so that with the polarity set a negative difference
saturates at -2048 instead of +2047.
``nyquist`` sets the polarity with a trim shift of 21, so its differences
stay inside 13 bits, and ``saturate`` saturates its steps with the polarity
clear; neither shows this fault.

The model's case ``trim_polarity`` has the carrier of ``nyquist`` above
fs/2 with the polarity set and a trim shift of 16. Lane 3 samples 3.5 ps
early against a trim accumulator staged at 1,024 by a host commit before the
loop starts (code 48, 4 ps late), and the other lanes are on time. At the
first loop commit lane 3's rounded difference is -7,315, outside 13 bits,
and its step saturates at +2047, while the other lanes' steps stay between
-311 and -1,655. The trims take the step, and ``trim_code`` moves from 48
to 5 in lane 3; with the step at -2048 it would move to 61, and every other
lane's code would differ too. The second commit saturates every lane's
step and holds the trims. The case has 5,258 cycles and two commits. The
generator asserts the first commit's steps and that it applied the trims,
and ``tests/model/test_trim_polarity.py`` asserts, with the model's trim
step recorded, that lane 3 alone lies outside 13 bits at the first commit
and that a step saturated the other way changes that commit's codes.

The released testbench is locked to its twelve runs, so release 1.1 meets
the case only in ``make fault-check``. ECO 1's and ECO 2's benches run it in
their sign-off bench after ``nyquist`` (run ``nyquist+trim_polarity``).
ECO 1 and ECO 2 read other values back in the post reads (the revision in
``ID`` and ``SATURATION``), so the case reaches each patched copy through a
patch of its own, ``eco/tests_trim_polarity.patch`` and
``eco2/tests_trim_polarity.patch``, which ``make case-patches`` writes from
the generator of each copy. The model tests of each copy regenerate the case
and fail when the patched files differ.

10.2 Coefficient step at the foot of its range
----------------------------------------------

The gradient unit of the tile (``ical_tile_gradient``) forms
d_j = sat(rne(G_j, sh_j), 15) (specification, section 2.6) from the quotient
rounded toward minus infinity, its low 15 bits, its rounding bit, and a flag
each for a quotient above 16383 and below -16384. A quotient of -16385 that
rounds up gives -16384, which fits 15 bits, so the flag below range decides
the step before the rounded value is compared with 16383, and that
comparison only meets a quotient that fits. The fault
``gradient_floor_order`` compares the rounded value first, so that for
G_j / 2^sh_j in [-16384.5, -16384) the low bits of -16385 read +16383, the
rounded value +16384, and the step +16383 instead of -16384.

The model's case ``step_floor`` holds every lane's samples constant (-1041,
-170, 759, -806, 1664, -753, -609 and -1167 in lanes 0 to 7) with a carrier
word of 0x13B92E1F, step shifts of 5, 21, 17 and 8, a magnitude threshold
of 0, and coefficients staged by a host commit before the loop starts. At
the first loop commit lane 1's G_3 is -4,194,378, or -16384.29 after the
shift, so its d_3 is -16384, while every other lane's G_3 saturates its d_3
at +16383. The zero-sum step then moves c3 by -4,096 in lanes 0 and 2 to 7
and by +28,672 in lane 1 (lane 0 from 9,007 to 4,911). With the fault all
eight steps are +16383, their removal leaves every change at 0, and c3 does
not move, so the corrected samples differ from the commit on. The case has
2,737 cycles and one loop commit. The generator asserts the steps and the
new c3 of lanes 0 to 2, and ``tests/model/test_step_floor.py`` asserts,
with the model's steps recorded, that lane 1's G_3 alone lies in the window
after the shift and that a step of +16383 there leaves c3 unchanged in every
lane.

The released testbench is locked to its twelve runs, so release 1.1's top
meets the case only in ``make fault-check``. ECO 1's and ECO 2's benches run
it in their sign-off bench after ``corners`` (run ``corners+step_floor``),
and reach it through ``eco/tests_step_floor.patch`` and
``eco2/tests_step_floor.patch`` as in section 10.1.

Of the other units that round and then saturate, only the trim unit takes
its range flag before rounding (section 10.1). Its window is 13 bits, one
more than the step's 12, so a quotient outside the window lies beyond the
step's range after rounding too and saturates the same way. The corrector,
the Goertzel engines, the complex multiplier, the combiner's means and cuts
and the tracker's kernel product saturate the rounded value itself, in a
width that the rounding cannot overflow.

10.3 Fault runs
---------------

``make fault-check`` runs each fault's case on release 1.1, ECO 1 and ECO 2
as they stand and on a copy of each with the fault applied, at each grade's
clock, in the four-state simulator. A clean run must pass, and a faulted run
must fail with the testbench's verdict; a faulted run that crashes or ends
without a verdict, or a missing log, fails the table, as does a patch that
does not apply exactly. ``make check-bad-faults`` gives the table a faulted
run's log replaced by its clean run's and a missing log, and both must fail.

10.4 Results
------------

``make fault-check`` gave the table below on commit 9a351ba (run record
mend_02). The twelve runs took 24 s together.

===========  ========================  =====  =======  ====================================
Top          Fault                     Clean  Faulted  Faulted run's first failure
===========  ========================  =====  =======  ====================================
Release 1.1  ``trim_saturation_sign``  PASS   FAIL     ``trim_code`` at the first commit
ECO 1        ``trim_saturation_sign``  PASS   FAIL     ``trim_code`` at the first commit
ECO 2        ``trim_saturation_sign``  PASS   FAIL     ``trim_code`` at the first commit
Release 1.1  ``gradient_floor_order``  PASS   FAIL     ``cor_data`` at the commit's sample
ECO 1        ``gradient_floor_order``  PASS   FAIL     ``cor_data`` at the commit's sample
ECO 2        ``gradient_floor_order``  PASS   FAIL     ``cor_data`` at the commit's sample
===========  ========================  =====  =======  ====================================

Release 1.1 in this table is release 1.1's top with the tile as it stands,
whose gradient unit is mended; the faulted copies of ``gradient_floor_order``
hold the gradient unit of the delivered tops before the mend, whose logic
the patch gives back line for line.

On every faulted top the first commit's codes were 18, 32, 31, 61, 39, 30,
19 and 37 in lanes 0 to 7, against the expected 26, 40, 39, 5, 47, 38, 27
and 45, and the post reads differed in ``STATUS`` (saturation flag clear)
and in two words of lane 3's trim accumulator. Release 1.1's run failed 11
checks and ECO 1's and ECO 2's 14.

With ``gradient_floor_order`` every faulted top's corrected samples differed
in all eight lanes from sample 2521, the first after the commit, to the end
of the case (216 mismatches; lane 0 read 0xC7D6 where 0xC819 was expected),
and the post reads of c3 differed in all eight lanes, since c3 kept its
staged values. Each faulted run failed 20 checks.

With the case in ``nyquist+trim_polarity``, the sign-off command's bench,
coverage and mutants passed on ECO 1's and ECO 2's copies: lines 99.41% and
branches 99.19% in both, mutants 27 of 30 and 19 of 20 with the four
survivors of section 5.2, and 20.7 s (ECO 1) and 20.5 s (ECO 2) of
simulation for the twelve runs, with the two configurations run side by
side. The draw did not put a mutant on the line of this fault. The sign-off
command's gate-level simulation passed every run, the case among them, on
the synthesized and final netlists of both ECO tops (run record faults_01);
the whole sign-off was not run again.
