.. ==========================================================================
.. specification.rst   Lindi-ICAL block specification
.. ==========================================================================

======================================
Lindi-ICAL interleave-spur calibration
======================================

1. Overview
===========

Lindi-ICAL is the interleave-spur calibration engine of one channel of an
8.5 GS/s, eight-way time-interleaved ADC. Every sub-ADC sample is corrected in
real time by a cubic polynomial with its own coefficients per phase. Every
update, 256 samples per phase are captured, replayed through Goertzel engines,
and combined across the phases, and the coefficients and the six-bit
timing-skew trim codes are stepped from the result. The block is closed on
ASAP7 at 1.0625 GHz (941 ps) as eight identical phase tiles (``ical_tile``)
and a top level (``ical_top``) with eight 256x64 SRAMs.

The requirements are those of the Lindi-ICAL requirements. The floorplan,
clocking and budgets follow the Lindi-ICAL architecture plan, and the faults
found in review of that plan are kept in the Lindi-ICAL design review.

1.1 Conventions
---------------

All numbers are two's complement unless called unsigned. A value written
Qm.f has m integer bits including the sign and f fraction bits. The
operations below are used throughout.

==================  ==========================================================
Operation           Definition
==================  ==========================================================
``rne(v, s)``       v divided by 2^s and rounded to the nearest integer, ties
                    to the even integer. For s = 0 it is v.
``sat(v, n)``       v limited to the range of an n-bit signed number.
``wrap(v, n)``      v modulo 2^n, read as an n-bit signed number.
``asr(v, s)``       v divided by 2^s and rounded toward minus infinity.
==================  ==========================================================

``ENGINES`` (E) is the number of Goertzel engines in a tile, 2, 3 or 4. R =
24/E is the number of recursions that one engine interleaves. The design is
built with E = 3 (R = 8).

1.2 Size
--------

The cell counts below come from synthesis at the slow corner with the
flow's settings. Each unit was also synthesized alone (``make
cells-by-unit``), so the unit rows leave out what synthesis removes at the
unit's borders in context. The tile is built with E = 3.

==========================  ========  ========
Unit                        Cells     Plan
==========================  ========  ========
Corrector                   3,834     8,500
Goertzel engine, each of 3  4,365     3,500
Stepper                     1,552
Results and kernel store    1,225
Bin set store               1,318
Correlation (gradient)      1,578
Tile control                237
Tile, in context            21,236    26,000
Combiner                    11,173    7,000
Carrier tracker             6,556     3,500
Trim unit                   894
Configuration               2,265     2,500
Sequencer                   351
Feeder, each of 8           259       3,000 for all
South and north ports       827
Reset tree                  38
Top's own, in context       25,072    18,000
==========================  ========  ========

The tile holds 5,667 flip-flops and the top's own logic 6,132. Every ASAP7
flip-flop has only an inverted output, so each register that keeps its
polarity adds an inverter, and most of the difference to the plan comes from
there and from scan. The tile's estimate is for placed cells, and the routed
tile of E = 3 holds 25,449 cells with its clock tree and hold buffers, while
E = 4 synthesizes to 26,049 cells and would place at about 31,000. E = 3 is
therefore the engine count nearest the estimate. The corrector needs fewer
cells than planned, because x2 and x3 are cut to 16 bits before they are
multiplied, and the engines more, because each keeps its own result and
regressor stores. The top's own logic is 7,000 cells over the plan, which
the design review foresaw (finding DR-9): the complex multiplier alone is
5,800 cells, and the twiddle store with the pending bin set 2,200. The
planned sizes of this specification are therefore 21,000 cells per tile at
synthesis (25,500 routed) and 25,000 for the top's own logic. Neither was
padded nor cut to reach a figure.

2. Arithmetic
=============

2.1 Corrector
-------------

The sample x is a 12-bit signed code. The scaled sample and the two
regressors derived from it are listed below. Each is exact for every code,
x = -2048 included.

=========  ==============================  ==========  ======================
Name       Definition                      Format      Range
=========  ==============================  ==========  ======================
x16        x * 16                          Q16.0       -32768 to 32752
x2         rne(x * x, 8)                   Q16.0       0 to 16384
x3         rne(x2 * x, 11)                 Q16.0       -16384 to 16384
=========  ==============================  ==========  ======================

The four coefficients of a lane are 18-bit signed integers c0 to c3. The
corrected sample is formed exactly in units of 2^-21 code and then rounded::

    acc = x * 2^21 + c0 * 2^11 + c1 * x * 2^4 + c2 * x2 + c3 * x3

    y = sat(rne(acc, 17), 16)

The result y is a 16-bit code with four fraction bits. The coefficient
weights are therefore 2^-10 code for c0, 2^-17 for c1 (gain), 2^-21 x2 for c2
and 2^-21 x3 for c3.

2.2 Snapshot word
-----------------

The snapshot word of a sample holds four 16-bit fields of the same sample,
as listed below.

=========  ==========
Bits       Field
=========  ==========
15:0       x16
31:16      x2
47:32      x3
63:48      y
=========  ==========

2.3 Goertzel engines
--------------------

A tile runs 24 recursions, one for each pair of signal s and bin b. The
recursion index is k = 6 s + b, with s = 0 for y, 1 for x16, 2 for x2 and 3
for x3, and b = 0 to 5. Recursion k is run by engine k mod E, as its
recursion number k div E (0 to R-1). Each recursion has a 32-bit state pair
(s1, s2), cleared at the start of a replay. For each replayed word, in order
n = 0 to 255, with input v the field of signal s, the state is stepped as
follows::

    s0 = wrap(v + rne(g_b * s1, 15) - s2, 32)
    s2 = s1
    s1 = s0

Here g_b is the bin coefficient 2cos(w_b) in Q3.15 (18 bits). The state
never overflows, because \|v\| <= 2^15 and 2^15 * 32896 < 2^31.

After the last word, each recursion forms its complex result from the bin's
g_b and sine coefficient q_b = sin(w_b) in Q2.16::

    re = sat(s1 - rne(g_b * s2, 16), 32)
    im = sat(rne(q_b * s2, 16), 32)

For the six y recursions (s = 0) only, the carrier's leakage through the
256-sample window is then removed. The tile's own bin 1 y result
(re_1, im_1), taken before this step, predicts how much of the carrier and of
its conjugate each y bin picks up. Bin b subtracts that with its four kernel
coefficients in Q2.16 (section 2.4)::

    re' = sat(re - rne(ka_b * re_1 + kb_b * im_1, 16), 32)
    im' = sat(im - rne(kc_b * re_1 + kd_b * im_1, 16), 32)

For b = 1 this is Y' = Y - K conj(Y), the removal of the conjugate carrier.
In the other bins the term is the carrier's spread into DC and the harmonics.
Left in, it differs from phase to phase by up to about A / (256 sin(w_1 / 2))
for a carrier of amplitude A, and when the carrier's phase repeats from one
capture to the next it biases the offset and distortion terms by that much.
The x16, x2 and x3 results keep their plain form, since leakage in a
regressor only scales the gradient and does not move the point at which it
is zero.

2.4 Bin set
-----------

The carrier f_c is given as a frequency word, an unsigned 32-bit fraction of
the full sample rate f_s, F = (f_c / f_s mod 1) x 2^32, or its mirror
2^32 - F.
Bin b tracks harmonic b of the carrier (b = 0 is DC) as aliased into one
phase's substream. Its angle, in turns times 2^32, is the following::

    a_b = (8 * b * F) mod 2^32

The bin set holds, for each b, g_b = 2cos(a_b), q_b = sin(a_b) and the kernel
coefficients ka_b to kd_b, and for each phase p = 0 to 7 the twiddle
T_pb = exp(-j 2 pi b p F / 2^32), g_b in Q3.15 and the others in Q2.16. For
b = 0, g = 65536 (2.0),
q = 0 and T = 1. Section 4.3 defines how the tracker computes the set.

The tiles receive the set as the 32 words of 18 bits listed below. The kernel
coefficients kc and kd of bins 0 and 1 are not sent, because for b = 0,
kc = kd = 0, and for b = 1, kc = kb and kd = -ka.

==============  ==========================
Word            Value
==============  ==========================
4 b             g_b, b = 0 to 5
4 b + 1         q_b
4 b + 2         ka_b
4 b + 3         kb_b
24 + 2 (b - 2)  kc_b, b = 2 to 5
25 + 2 (b - 2)  kd_b
==============  ==========================

2.5 Combiner
------------

The combiner takes the six y results Y_pb of every phase p and works one bin b
at a time, in the steps below::

    U_pb  = twiddled result, re = sat(rne(Yr Tr - Yi Ti, 16), 32),
            im = sat(rne(Yr Ti + Yi Tr, 16), 32)
    S_b   = sum over p of U_pb (35 bits, exact)
    M_b   = rne(S_b, 3), the k = 0 term of the 8-point DFT over eight
    V_pb  = sat(U_pb - M_b, 32), component by component
    E_pb  = V_pb rotated back by conj(T_pb), re = sat(rne(Vr Tr + Vi Ti, 16), 32),
            im = sat(rne(Vi Tr - Vr Ti, 16), 32)

Masking the k = 0 term of the 8-point DFT across the phases and taking the
inverse transform is exactly the removal of M_b from every phase, and is
implemented that way. E_pb is returned to tile p as its error term for bin b.

2.6 Coefficient steps
---------------------

Tile p correlates its error terms with its own x16, x2 and x3 results
(regressors j = 1, 2, 3 with results X_jb). The regressor results are first
cut to 18 bits, r = sat(rne(X, 8), 18), component by component. The gradient
and the step of coefficient j are then formed as follows::

    G_0 = Er_p0
    G_j = sum over b of (Er_pb * rr_jb + Ei_pb * ri_jb),   j = 1, 2, 3

    d_j = sat(rne(G_j, sh_j), 15)

Here sh_j (0 to 63) is the programmed step shift of coefficient j. The step
moves the coefficient against the gradient, so the proposed change of lane p
is -d_jp.

The eight-phase sum of the proposed changes is removed exactly, so that the
sum of each coefficient over the eight lanes is held at the value that the
host last committed. D_j is the sum over p of d_jp, m_j = asr(D_j, 3) and
r_j = D_j - 8 m_j (0 to 7). The update count u is the number of commits since
the compute reset, loop and host commits alike, before this one, modulo 8.
The change of lane p is the following::

    t_jp = d_jp - m_j - (1 if ((p - u) mod 8) < r_j else 0)

The t_jp therefore sum to zero. The candidate is c'_jp = c_jp - t_jp, and
every lane takes its candidate at the commit. If the candidate of any lane
lies outside the 18-bit range, coefficient j is instead not changed in any
lane in this update, and the saturation flag of the status register is set.
A held step (section 2.8) changes nothing and sets no flag.

2.7 Trim codes
--------------

The quadrature part of the fundamental's (b = 1) twiddled error against the
mean gives the timing-skew step of each phase::

    m   = sat(rne(M_1, 8), 18), component by component
    e_p = sat(rne(Vi_p1 * mr - Vr_p1 * mi, sh_t), 12)

Here sh_t is the programmed trim shift. The trim polarity bit is set when F
is the mirror, as for a carrier in an even Nyquist zone programmed by its
alias below half the rate, and the difference is negated before it is
rounded, e_p = sat(rne(Vr_p1 * mi - Vi_p1 * mr, sh_t), 12). The eight-phase
sum is removed as in section 2.6, with the same rotation u. The trim
accumulator A_p, a 12-bit signed number, becomes A_p - t_p. If any lane would
leave the 12-bit range, no lane changes and the saturation flag is set. The
trim code is the following::

    trim_code_p = asr(A_p, 6) + 32           (0 to 63, unsigned)

A higher code delays the lane's sampling clock. With the polarity bit clear,
a lane that samples late gives e_p > 0 and its code falls.

2.8 Lock and hold
-----------------

The fundamental's magnitude is taken as \|mr\| + \|mi\| (section 2.7). While
it is below the programmed threshold, the coefficient steps, the trim steps
and the tracker all hold, and the lock status bit is 0.
``CONTROL.coefficient hold`` holds the coefficient steps alone and
``CONTROL.trim hold`` the trim steps alone. Lock is set at every loop
commit (a host commit while the loop runs included), to 1 when the magnitude
is at or above the threshold and the last update of the estimate (section
4.1) was not clamped, and to 0 otherwise. Reset and starting the loop
(``CONTROL.enable`` set while the sequencer is stopped) clear it.

3. Update sequence
==================

3.1 Phases
----------

One coefficient update runs the phases listed below. K is the commit cycle,
the cycle in which ``cmt_stb`` is high at the tile pins. The figures assume
that every sample is valid and that no snapshot read stalls the replay.

=========  =========================  =====================================
Phase      Cycles after K             Work
=========  =========================  =====================================
Capture    0 to 255                   The samples on the tile pins in these
                                      cycles are captured. Their words reach
                                      ``snap_wdata`` 10 cycles later and are
                                      written at addresses 0 to 255 in
                                      cycles 10 to 265.
Replay     266 to 275 + 256 R         Two prefetch cycles (266, 267), then
                                      256 R + 8 step cycles. A step with
                                      index 256 R or more carries no data
                                      and only drains the engine pipelines.
Combine    C0 to C0 + CL - 1          C0 = 276 + 256 R. Result formation,
                                      combiner, correlation, steps, commit.
=========  =========================  =====================================

The next commit is in cycle C0 + CL - 1, so an update takes
275 + 256 R + CL cycles from commit to commit. The captured sample that is on
the tile pins in the commit cycle is the first that is corrected with the
committed coefficients, so every captured y uses them.

If a sample on the tile pins is not valid during a capture, the capture
restarts with the next valid sample, at address 0. The capture start is then
the cycle of that sample, and the phases that follow move with it. A
snapshot read by the host during a replay takes one cycle in which
``seq_step_en`` is low, and delays the rest of the update by one cycle. The
stolen cycle is never the one directly after the first prefetch cycle or after
a step of recursion R - 2, because the SRAM output of that cycle is loaded by
the next step, so a read may wait one cycle for it.

3.2 Combine schedule
--------------------

The combine is a fixed schedule of the four slots listed below. Each unit
must finish its work within its slot, so the update length does not depend
on data.

=========  ===========================  =========  ==============================
Slot       Length                       E = 3      Work
=========  ===========================  =========  ==============================
Finish     2 R + 4 ceil(6/E) + 8        32         ``seq_finish`` in cycle C0.
                                                   Each engine forms its R
                                                   results (2 products each) and
                                                   the kernel terms of its y
                                                   results (4 products each).
Combine    120                          120        Results are read one bin
                                                   vector at a time, twiddled,
                                                   the mean is removed, and the
                                                   errors are rotated back and
                                                   written to the tiles. The
                                                   trim steps and the
                                                   fundamental's magnitude are
                                                   formed.
Correlate  ceil(36/E) + 10              22         ``seq_corr`` in the slot's
                                                   first cycle. Each tile forms
                                                   G_0 to G_3 and d_0 to d_3.
Update     24                           24         Steps are read, the sum is
                                                   removed, candidates are
                                                   checked, and ``cmt_stb`` is
                                                   high in the slot's last cycle.
=========  ===========================  =========  ==============================

With E = 3, CL = 198 and an update takes 2,521 cycles, 473 more than the
2,048 cycles of the replay's recursion steps (limit 502). With E = 2, CL is
216 and an update takes 3,563 cycles, and with E = 4, 191 and 2,002 cycles.

3.3 Start and stop
------------------

After ``CONTROL.enable`` is set, the tracker computes the bin set of the
programmed carrier (at most 2,000 cycles), the set is broadcast to the tiles,
``STATUS.ready`` is set, and the first capture starts with the first valid
sample after that. No loop commit precedes the first capture. When ``enable``
is cleared, the update in progress runs to its commit and the sequencer then
stops. The corrector runs in every state.

At every loop commit (a host commit while the loop runs included), the
pending bin set becomes the active one and is broadcast to the tiles in the
32 cycles after the commit. ``bin_we`` is high in cycles K + 1 to K + 32, and
word w of section 2.4 is sent in cycle K + 1 + w. The tracker then computes a
new pending set from its estimate after that commit's update, within 2,000
cycles. The measurement of update u therefore first affects the bins of
update u + 2.

4. Carrier tracker
==================

4.1 Frequency estimate
----------------------

At each loop commit (a host commit while the loop runs included), the phase
of the fundamental's mean (mr, mi of section 2.7) is measured as phi, a
16-bit fraction of a turn, unless the fundamental's magnitude is below its
threshold or ``CONTROL.track hold`` is set. If the phase of the previous
update was measured too, the estimate is updated as follows::

    pred = ((8 * Dc * F) mod 2^32) div 2^16
    err  = wrap(phi - phi_prev - pred, 16)
    F    = clamp(F + asr(err * 2^16, sh_k), F_prog - W, F_prog + W)

Here Dc is the number of cycles between the two capture starts, F the
estimate, F_prog the programmed carrier, W the programmed window and sh_k the
track shift. The sum is formed without wrap, and the estimate is clamped
when it lies outside the window, which the host keeps inside 0 to 2^32 - 1.
A clamped estimate clears lock. The phase is then kept as
phi_prev. While the magnitude is below its threshold or ``CONTROL.track
hold`` is set, F holds and no phase is kept, so two valid updates are needed
before F moves again. The advance is unambiguous only while
\|F - F_true\| < 2^32 / (16 Dc), about 0.05 of a substream bin (105 kHz at
8.5 GS/s for Dc = 2,521), which W must respect.
Starting the loop (``CONTROL.enable`` set while the sequencer is stopped)
and writing ``CARRIER`` load F with F_prog, discard the kept phase and clear
the clamp.

4.2 CORDIC
----------

Every cosine, sine and phase is computed by one shared iterative CORDIC with
16 iterations and the arctangent table ATAN_i = round(atan(2^-i) / (2 pi) *
2^20), i = 0 to 15, in units of 2^-20 turn.

A rotation takes an angle a in units of 2^-32 turn and starts from
z = a div 2^12. If z lies in [2^18, 3 * 2^18), the outputs are negated and
z = z - 2^19. Otherwise z is read as a 20-bit signed number. Then x = 39797,
y = 0, and for i = 0 to 15, with d = +1 if z >= 0 and -1 otherwise, the
iteration is the following::

    x, y, z = x - d asr(y, i),  y + d asr(x, i),  z - d ATAN_i

The results are cos = sat(+-x, 18) and sin = sat(+-y, 18), in Q2.16.

A vectoring takes a point (mr, mi). If mr < 0, then x = -mr, y = -mi and
z = 2^19, and otherwise x = mr, y = mi and z = 0. For i = 0 to 15, with
d = +1 if y >= 0 and -1 otherwise, the iteration is the following::

    x, y, z = x + d asr(y, i),  y - d asr(x, i),  z + d ATAN_i

The phase is phi = asr(z, 4) mod 2^16.

4.3 Bin set computation
-----------------------

For b = 1 to 5, (g_b, q_b) = rotation(a_b).

The kernel coefficients are built from six window terms kappa_n, n = 1 to 6.
Each is the leakage of a unit carrier through the window between two
frequencies n a_1 apart, at the half angle h = ((n * a_1) mod 2^33) div 2,
and is computed as follows::

    (c1, s1)     = rotation(h)
    (c255, s255) = rotation(255 h mod 2^32)
    (c256, s256) = rotation(256 h mod 2^32)
    D = 0 if |s1| < 2^10, else (s256 * 2^16) / (256 * s1), truncated toward 0
    kappa_n = (sat(rne(c255 * D, 16), 18), sat(rne(s255 * D, 16), 18))

D is the window's Dirichlet kernel sin(256 h) / (256 sin h), so \|D\| <= 1/4.
Where \|sin h\| < 1/64 the two frequencies cannot be told apart (the carrier
near the substream's DC or Nyquist frequency, or a harmonic aliased onto the
carrier), and the term is 0.

The leakage X_b of the carrier into bin b and the leakage Z_b of its
conjugate are listed below.

======  ===============  ===========
Bin     X_b              Z_b
======  ===============  ===========
0       conj(kappa_1)    kappa_1
1       0                kappa_2
2 to 5  kappa_(b-1)      kappa_(b+1)
======  ===============  ===========

The coefficients are the exact sums below::

    ka_b = Xr_b + Zr_b,  kb_b = Zi_b - Xi_b,  kc_b = Xi_b + Zi_b,  kd_b = Xr_b - Zr_b

For each p = 1 to 7 and b = 1 to 5, (T_pb re, T_pb im) =
rotation((-(b p F)) mod 2^32).

5. Tile interface
=================

The tile's ports are listed below. All are synchronous to ``clk``.

=================  =====  ===  =================================================
Port               Width  Dir  Function
=================  =====  ===  =================================================
clk                1      in   Compute clock.
rst_n              1      in   Synchronous reset, active low, from the top's tree.
scan_en            1      in   Scan shift enable, and test enable of clock gates.
test_mode          1      in   Test mode.
scan_in            4      in   Scan chain inputs.
scan_out           4      out  Scan chain outputs (tied low in the RTL).
smp_x              12     in   Sample of this phase.
smp_valid          1      in   Sample valid.
cor_y              16     out  Corrected sample, 10 cycles after smp_x.
cor_valid          1      out  smp_valid delayed 10 cycles.
snap_wdata         64     out  Snapshot word, aligned with cor_y.
snap_rdata         64     in   Replayed word.
seq_step_en        1      in   Engine step. Also the enable of the engines'
                               pipeline and state clock gates, except in the
                               finish and correlate slots, where the engines
                               run on the tile's own enable.
seq_clear          1      in   Clears the recursion states and the step counter.
seq_finish         1      in   Forms the results.
seq_corr           1      in   Forms G_j and d_j.
cmt_stb            1      in   Commit.
cmt_host           1      in   With cmt_stb, take the staged host coefficients.
bin_we             1      in   Bin set write.
bin_addr           5      in   Bin set word 0 to 31 (section 2.4).
bin_data           18     in   Bin set value.
res_idx            4      in   Result index.
res_data           64     out  Result for res_idx of the previous cycle. Not
                               reset, so undefined before the first seq_finish
                               after a reset, except that indices 11 to 15
                               read 0.
res_valid          1      out  Results of the last seq_finish or seq_corr are ready.
err_we             1      in   Error term write.
err_addr           4      in   Error term index.
err_data           64     in   Error term value.
cfg_we             1      in   Configuration write.
cfg_addr           3      in   Configuration register.
cfg_wdata          18     in   Configuration value.
cfg_rdata          18     out  Value of the register at cfg_addr (combinational).
=================  =====  ===  =================================================

While ``cor_valid`` is low, ``cor_y`` and ``snap_wdata`` hold the values of
the last valid sample, or 0 when no valid sample has arrived since the reset.

The sequencer signals follow the rules below.

- ``seq_step_en`` high is one engine step. During every step of word n,
  ``snap_rdata`` holds word n. A tile counts its own steps from
  ``seq_clear``, and step i uses word i div R and recursion i mod R of each
  engine. Steps from 256 R on carry no data. The engine pipelines advance
  only on steps during a replay, so a replay cycle with ``seq_step_en`` low
  changes nothing in them.
- ``seq_clear`` is high for one cycle, in the first prefetch cycle (266
  cycles after the capture start), before the first step of a replay.
- ``seq_finish`` is high in the first cycle of the finish slot. The results
  are ready before the slot ends, and ``res_valid`` is high from then until
  the next ``seq_clear`` or ``seq_corr``.
- ``seq_corr`` is high in the first cycle of the correlate slot, after every
  error term is written. d_j is ready before the slot ends.
- ``cmt_stb`` is high for one cycle. The sample on ``smp_x`` in that cycle is
  the first that uses the new coefficients, in all four terms.

The result indices are listed below. Each is read as ``res_data`` one cycle
after ``res_idx``.

=========  ==========================================================
Index      res_data
=========  ==========================================================
0 to 5     y result of bin b = index, im in 63:32, re in 31:0
6 to 9     d_j for j = index - 6, sign-extended
10         Candidate range flags, bit j set when c_j - t_j is out of range
others     0
=========  ==========================================================

The error term indices, written with ``err_we``, are listed below.

=========  ==========================================================
Index      err_data
=========  ==========================================================
0 to 5     E_pb for b = index, im in 63:32, re in 31:0
6          t_0 to t_3, 16 bits each, t_j in bits 16 j + 15 to 16 j
7          Apply mask in bits 3:0 (coefficient j changes at the commit)
=========  ==========================================================

The tile computes the candidates c_j - t_j and their range flags in the
cycles after index 6 is written. At ``cmt_stb`` with ``cmt_host`` low, c_j
takes its candidate where bit j of the apply mask is set. With ``cmt_host``
high, every c_j takes its staged host value.

The configuration registers of the tile are listed below by ``cfg_addr``.

=========  =============================  ===============================
Address    Write                          Read (cfg_rdata)
=========  =============================  ===============================
0 to 3     Staged host value of c_j       Active c_j
4 to 7     Step shift sh_j (bits 5:0)     sh_j
=========  =============================  ===============================

6. Ports and registers
======================

The ports of ``ical_top``, the latency and commit rule seen at them, the
configuration packets, the register map, the resets of both clock domains
with the crossing between them, and the outcome of colliding requests are
specified in the Lindi-ICAL interface specification.

7. Clocks and constraints
=========================

7.1 Clock and modes
-------------------

The tile has one clock, ``clk``, at 941 ps (1.0625 GHz). Setup is timed at
SS (0.63 V, 100 C) and hold at SS and FF. Every mode carries a clock
uncertainty of 28 ps for setup and 8 ps for hold, and derates of 5% early and
late on cell and net delays. The tile has no instance with a typical view
alone, so no larger derate applies. Times in the constraint files are in ps
and loads in fF, the units of the ASAP7 libraries.

The two modes are listed below.

=======  ============================  =========  =============================
Mode     Constraints                   Period     Held by case analysis
=======  ============================  =========  =============================
func     ``ical_tile.sdc``             941 ps     nothing
shift    ``ical_tile_shift.sdc``       10 ns      ``scan_en`` = 1,
                                                  ``test_mode`` = 1
=======  ============================  =========  =============================

In mode func ``scan_en`` and ``test_mode`` are timed inputs like any other,
so the scan paths are timed at the functional period and get hold repair in
layout. The two case analyses of mode shift are the only timing exceptions.
No false path, multicycle path or clock group is set at either level of the
tile.

7.2 Port budgets
----------------

Every tile input is launched by a register of the top and every tile output
is captured by one. A budget is the share of the period that the top keeps
outside the tile, written as the port's delay. It counts from the mean clock
arrival at the tile's own registers, before the tree from the clock alone and
after it from the register nearest the mean. The tile's insertion delay
(7.4) is therefore no part of any budget, and the top balances its tree to
the tile's clock pin with that delay taken from the tile's timing views. The
tile keeps the rest of the period, less the 28 ps of uncertainty, for its
input or output buffer, its wiring and its own register.

The step enable sets the pattern. ``seq_step_en`` travels from its register
at the centre of the spine to all eight tiles and every SRAM read, up to
about 155 um, and takes 45% of the period to the tile pin: 0.45 x 941 =
423 ps. The tile then has 941 - 423 - 28 = 490 ps to every engine clock gate
and register. The other groups are allocated as follows.

- The sequencer strobes, the bin and error broadcasts and the result index
  leave registers at the centre of the spine over the same distance, and
  take the same 45%.
- The sample enters from the south port register and the replayed word from
  the feeder's holding register. Both are registered at both ends with only
  the channel between, and take 45%.
- The corrected sample runs to the north port register. For a tile of the
  south row that is the longest route of all, across the spine and the north
  row, so outputs take 50% (470 ps), and the tile keeps 443 ps from its clock
  to the pin. The snapshot word and the results are registered in the tile
  and take the same.
- The configuration unit sits at the west end of the spine. ``cfg_rdata``
  follows ``cfg_addr`` through the tile's read multiplexer in the same cycle
  (section 5), so that path carries two budgets: 35% (329.4 ps) on
  ``cfg_addr`` and 40% (376.4 ps) on ``cfg_rdata``. That leaves the tile
  941 - 329.4 - 376.4 - 28 = 207 ps for the multiplexer. The write strobe and
  data take 40%.
- ``rst_n`` leaves the last stage of the top's reset tree, which stands
  beside the tile, and takes 30% (282 ps). The tile keeps 631 ps to buffer
  it to some 5,700 registers and clock gates.

The budgets of mode func are summarized below.

====================================================  =======  =======  =========
Ports                                                 Input    Output   Tile keeps
====================================================  =======  =======  =========
``seq_step_en``, ``seq_clear``, ``seq_finish``,       45%                490 ps
``seq_corr``, ``cmt_stb``, ``cmt_host``
``bin_we``, ``bin_addr``, ``bin_data``                45%                490 ps
``err_we``, ``err_addr``, ``err_data``                45%                490 ps
``res_idx``                                           45%                490 ps
``res_data``, ``res_valid``                                    50%       443 ps
``smp_x``, ``smp_valid``                              45%                490 ps
``cor_y``, ``cor_valid``                                       50%       443 ps
``snap_rdata``                                        45%                490 ps
``snap_wdata``                                                 50%       443 ps
``cfg_we``, ``cfg_wdata``                             40%                537 ps
``cfg_addr`` to ``cfg_rdata``                         35%      40%       207 ps
``rst_n``                                             30%                631 ps
``scan_en``, ``test_mode``, ``scan_in``               45%                490 ps
``scan_out``                                                   50%       443 ps
====================================================  =======  =======  =========

In mode shift the scan ports have 3.0 ns outside the tile each way, and the
other inputs and outputs 45% and 40% of the 10 ns period.

The minimum delay is 0 at every port, in both modes: no hold time is taken
from the top, and every hold check of a port path is met inside the tile.

7.3 Drive and load
------------------

Every input, the clock included, is driven by ``BUFx2_ASAP7_75t_R`` and
every output carries 5 fF. The timing views of the tile are written from a
copy of the constraints without the driving cells, since a driver on the
clock port would count into every arc of the model.

7.4 Clock tree
--------------

The clock enters at the middle of the tile's north edge. The tree is built
from ``BUFx12``, ``BUFx8`` and ``BUFx4`` cells of the LVT flavour, and its
wires are estimated with the resistance of M5 (19 ohm/um) rather than the
platform's 51 ohm/um, since the tree is routed on M4 to M6. The clock gates
of the RTL stay in place, with their test enables on ``scan_en``. After the
tree is built the constraints are read again, so that the port budgets take
the register nearest the mean arrival as their reference.

Repair after the tree keeps the margins of 7.5 at every register.

7.5 Margins for the top's context
---------------------------------

The tile is closed alone, but its registers are judged again with the whole
design timed flat, where the timer sees the top's clock tree and every tile
copy with its parasitics. The two sessions agree on almost every register
path. They differ at the adders of the engines' stages 1 and 2, where the
flat session adds the timer's term for gate inputs that switch together
(multiple-input switching). The stage 1 adder forms ``v - c`` as ``v`` plus
the complement of ``c`` plus one, so ``c_subtract_0`` reaches each full
adder of the carry chain both through the complemented operand and through
the carry, and the stage 2 adder joins the two half products and the
addend. Timed flat, the term lands where the inputs' timing windows meet,
and each such full adder takes 11 to 13 ps more than its table delay. Timed
alone, the tile does not apply it to these arcs, and why the two sessions
differ is not known (run record tile_04).

The loss was measured endpoint by endpoint (``make flat-margin``, run
records tile_04 and tile_05) over register paths within 150 ps of failing.
It lies almost entirely on the accumulator registers of stages 1 and 2
(``addend_1`` and ``sum``), so the tile keeps two pairs of repair margins.
The accumulator registers get theirs through a clock uncertainty on their
clock pins, in the flow's own copy of the constraints, and every other
register keeps the flow's margin. The largest losses on the release 1.0
layouts (flow extraction) are listed below by class, with the margins
derived from them.

==========  ======  ============  ===============  ==============================
Check       Corner  Registers     Largest loss     Margin kept
==========  ======  ============  ===============  ==============================
Setup       SS      accumulator   64.0 ps          75 ps, the loss and 10 ps
Setup       SS      others        0.0 ps           10 ps
Hold        FF      accumulator   35.9 ps          45 ps, the loss and 10 ps
Hold        FF      others        3.1 ps           15 ps
==========  ======  ============  ===============  ==============================

The 10 ps on each accumulator margin covers the change of the loss from
layout to layout and the difference between the flow's extraction and
sign-off's. The setup margin of the other registers covers their loss of up
to 3 ps and that difference. The hold margin of the other registers covers
their loss and the 9 ps that routing took between repair and sign-off at a
margin of 20 ps. Hold at SS loses up to 64 ps at the accumulators too, but
these endpoints keep over 110 ps of hold at SS alone, so that corner is
judged by its flat slack rather than by a margin.

The loss follows the layout, so ``make flat-margin`` judges every layout:
each class at SS setup and FF hold must lose no more than its margin, and no
endpoint may fail timed flat. On the layouts of release 1.1, on sign-off's
extraction (run record top_17), the accumulators lose up to 37.5 ps of setup
at SS and 34.6 ps of hold at FF, and the other registers 0.0 ps and 3.1 ps,
all within their margins. The whole design keeps +38.1 ps of setup at SS and
+13.0 ps of hold at FF timed flat. The margins replace the 55 ps of setup and
30 ps of hold that release 1.0 kept at every register, which took the routed
tile from 25,449 to 29,556 cells and still did not bound the loss (64.0 ps
at SS). The goals of release 1.1 follow from that.

==============================  ============================================
Goal                            Bound
==============================  ============================================
Routed tile                     at most 26,000 cells, the plan's estimate
Tile power, workload at TT      below release 1.0's 11.29 mW
Top power, workload at TT       below release 1.0's 145.8 mW
Flat timing                     setup at SS, hold at SS and FF, every tile
Losses timed flat               within the margins above
==============================  ============================================

8. Tile floorplan
=================

8.1 Outline
-----------

The tile is square and starts at 58% utilization of its core, measured on the
scan-inserted netlist: the synthesized netlist with every flip-flop counted
at the area of its scan twin, since the swap follows the floorplan. The core
side is the square root of that area over 0.58, rounded up to a whole number
of rows (0.27 um). A margin of 1.08 um (four rows) separates core and die on
every side. The outline is recomputed from each new netlist.

For the netlist of the last complete run the figures are these.

==============================  ==================
Item                            Value
==============================  ==================
Cells, synthesized              21,236
Flip-flops                      5,667
Cell area, synthesized          3,297.4 um2
Cell area, with scan twins      3,710.6 um2
Core                            80.19 x 80.19 um
Die                             82.35 x 82.35 um
==============================  ==================

The plan's estimate of about 75 um allowed 26,000 cells an average of
0.125 um2. The RTL needs fewer cells but 0.175 um2 each on average, more
than half of that area in scan flip-flops, so the tile comes out larger, and
the top is laid out from the tile's own abstract.

8.2 Pins
--------

Every signal pin lies on the north edge, which faces the spine in both rows.
The north row is mirrored about the x axis, which keeps the order of the pins
along the edge, so every tile meets the spine with the same order. The pins
are on M5 (vertical, 0.048 um pitch), above the dense local routing of M2 to
M4 and two vias below the top's M7. The 378 pins need 756 tracks at their
spacing of two tracks, and the edge offers about 1,630 between the corner
keep-outs of 2 um, so one layer is enough.

The pins are grouped as listed below, west to east. Each group has a stretch
of the edge in proportion to its pin count, and bus bits ascend from west to
east. The sample input, the clock and the corrected output sit at the middle
of the edge, between the stepper's configuration and error inputs and the
results to the west and the engines' inputs to the east.

====  ==============================================================  =====
No.   Group                                                           Pins
====  ==============================================================  =====
1     ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``          40
2     ``err_we``, ``err_addr``, ``err_data``                          69
3     ``res_idx``, ``res_valid``, ``res_data``                        69
4     ``smp_valid``, ``smp_x``                                        13
5     ``clk``                                                         1
6     ``cor_valid``, ``cor_y``                                        17
7     ``snap_wdata``                                                  64
8     ``snap_rdata``                                                  64
9     ``bin_we``, ``bin_addr``, ``bin_data``                          24
10    ``rst_n``, ``seq_clear``, ``seq_step_en``, ``seq_finish``,      7
      ``seq_corr``, ``cmt_stb``, ``cmt_host``
11    ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``           10
====  ==============================================================  =====

8.3 Power grid
--------------

The grid has rails on M1 and M2 along every row, and straps on M5 (vertical,
0.12 um wide) and M6 (horizontal, 0.288 um wide). On both strap layers VDD
and VSS alternate every 2.7 um, so each net repeats every 5.4 um. The M6
straps are the tile's supply pins, and the top reaches them with via stacks
from its own grid through M7.

The M6 straps are placed symmetric about the tile's horizontal centre line,
with an even number of half pitches between the first strap and the last.
A copy mirrored about the x axis then shows a strap of the same net at every
height where the unmirrored copy has one, so both rows of the top take the
same via stacks. For a core of height H, with 2n the even number of half
pitches that fits in H less one strap width, the first strap's centre line
lies (H - 2n x 2.7 um) / 2 above the core's lower edge.

The tile's share of the static IR drop is 0.5% per rail.

8.4 Routing layers
------------------

Signals route on M2 to M6, the clock on M4 to M6, and M1 serves the cell pins
and rails. Nothing of the tile lies above M6.

8.5 Scan
--------

Every flip-flop is replaced by its scan twin right after the floorplan
(``DFFHQNx1`` to ``DFFHQNx3`` by ``SDFHx1`` to ``SDFHx3``), keeping its name
and nets. Synthesis uses no flip-flop without a twin (``DFFHQx4``,
``DFFLQx4``, the asynchronous one) and no latch. The twin's SE pin goes to
``scan_en``, as do the test enables of the clock gates, and layout buffers
that net as a tree.

The tile has four chains, stitched by placement after the first global
placement. The scan flops are cut into four stripes of equal count, west to
east, and chain i runs through stripe i. Inside its stripe a chain runs down
the west half and back up the east half, so that it starts and ends near the
pin edge, and snakes across bands of five rows. The chain lengths differ by
at most one flip-flop (1,416 and 1,417 for the figures of 8.1).

==================  =========================================================
Item                Rule
==================  =========================================================
Chain i             ``scan_in[i]`` to ``scan_out[i]``, i = 0 to 3
Length              L = N div 4 or N div 4 + 1, for N scan flip-flops
Shift               ``scan_en`` = 1 and ``test_mode`` = 1, one bit a cycle
Polarity            The scan twins have only QN, so every link inverts. A bit
                    on ``scan_in[i]`` appears on ``scan_out[i]`` after L
                    cycles, inverted if L is odd, and a flip-flop at position
                    k (from 1) of the chain holds it inverted if k is even.
==================  =========================================================

9. Top floorplan, power and clock
=================================

9.1 Outline
-----------

The top is a rectangle that holds two rows of four tiles with the spine
between them and a strip of port registers along the north and south edges.
Lane p lies in column p div 2, the even lanes in the south row and the odd
lanes in the north row. The sizes follow from the tile's abstract and the
top's own netlist as listed below, so that a new tile or netlist gives a new
outline. T is the tile's side and W the core width.

==================  =============================================================
Item                Rule
==================  =============================================================
Channel             10 um between the tiles of a row, rounded up so that the
                    column pitch is a whole number of sites (0.054 um) and of
                    M5 tracks (0.048 um), a multiple of 0.432 um
Core width          W = 4 T + 3 channels
Macro halo          2.16 um (8 rows) kept free of rows round every tile and SRAM
Strip               10 rows of registers and the halo, 4.86 um
Spine               The larger of two heights: the cell area to place over 45%
                    of the spine's free area, with the SRAMs and their halos
                    and the rows lost along both tile edges added; and an SRAM
                    with its halos and a band of 32.4 um (120 rows) for the
                    wires that cross each column beside the SRAMs
Cell area to place  Netlist area with every flip-flop at its scan twin's area,
                    plus five hold buffers (``BUFx2``) on each SRAM input, plus
                    10% for the clock tree and repair
Core height         2 T + spine + 2 strips
Margin              1.08 um (four rows) between core and die at the south and
                    north edges, and 1.296 um (three times 0.432 um) at the
                    west and east edges, so that every tile stands on the grid
                    of its M5 pins
==================  =============================================================

The routing band sets the spine's height. Over the tiles the top has M7
alone, which runs north and south, so every horizontal wire of the top runs
in the spine, the strips or the channels. In each column the two SRAMs block
M2 to M4 over 42 um of the spine's height and leave M6 alone there, and
about 1,400 wires cross each column beside them. A spine sized for its cell
area (56.7 um) overflowed on M2, M4 and M6 by 22,540 tracks at global
route. A band of 28.1 um left 550, and 32.4 um none over the tracks that the
global router may use (section 9.10).

The figures of the routed run are these, on the tile's final abstract.

==============================  ====================
Item                            Value
==============================  ====================
Tile side T                     82.35 um
Channel                         10.098 um
Cells of the top's own          25,072 (6,132 flip-flops)
Cell area, with scan twins      4,278.1 um2
SRAM hold buffers               215.8 um2
Cell area to place              4,943.2 um2
Spine                           78.84 um, 26.0% of its free area
Core                            359.694 x 253.260 um
Die                             362.286 x 255.420 um
==============================  ====================

The plan's 330 x 215 um assumed tiles of about 75 um and a spine sized for
its cells. The die is wider by the larger tile and taller by the routing
band of the spine and the halos along the tile edges.

9.2 Tiles and SRAMs
-------------------

Every macro is found by its cell and placed by its lane, which the data flow
gives: a tile's lane is the sample bit that reaches its ``smp_x[0]`` through
the south port register, and an SRAM's lane is that of the tile that drives
its write data. The placement is listed below.

=============  ==========================================================
Macro          Place
=============  ==========================================================
Tile, lane p   Column p div 2. Even lanes in the south row in R0, odd
               lanes in the north row in MX, so the pin edge of every tile
               faces the spine with the same pin order.
SRAMs          Two per column in the spine, centred in its height. The
               SRAM of the even lane stands west in MY and that of the odd
               lane east in R0, so that both pin edges face a feeder gap of
               16.2 um between them. The gap is centred on the tiles'
               snapshot pins and moved west only where the pair would leave
               the core.
=============  ==========================================================

The SRAM's pins are M4 stubs on its edge, 0.048 um apart, which the router
reaches only on M4 tracks. Each SRAM therefore stands a whole number of
rows from the core's edge that also puts its first pin on a track, the one
nearest the centre of the spine. The feeder gap holds the feeders' registers
and the hold buffers of both SRAMs' inputs; at 10.8 um the wires from it
overflowed the SRAMs' edges at global route.

The channels between tiles carry soft placement blockages, so they take
buffers of the nets that cross them but no logic of the units.

9.3 Regions
-----------

The registers of the configuration unit are held at the west end of the
spine, beside the configuration and test pins, and those of the sequencer in
its middle, so that ``seq_step_en`` reaches every tile and SRAM over about
half the die. The gates that feed only members of a region, up to three
levels back, join it. Legalization keeps every other cell out of a region,
so each region spans the spine's full height and is only as wide as its
members need at 50% density, and at least 5.4 um. Its wires then leave
above and below the SRAMs. The configuration region starts at the core's
west edge and the sequencer's is centred on the die. The combiner, the
tracker and the trims are placed by their connections; a region over the
middle half of the spine for them cost about 160 ps of setup slack in
placement.

Each port register stands in the strip along its pin edge, over or under the
column of its lane, with the gate in front of it and the inverter behind it,
since the scan flip-flops have only QN. The registers of the shared
``adc_valid``, ``cor_valid`` and ``trim_stb`` stand at the middle of their
strip. These regions take no other cells. Every port gets a buffer
(``BUFx2_ASAP7_75t_R``) between it and its logic before the regions are
drawn, so that the buffer of a port register joins that register's strip.
The flow adds no port buffers of its own later, since they would stand
outside the regions, and the buffers are kept as placed, since
timing-driven placement drops buffers that it finds between cells.

9.4 Pins
--------

The pins are placed by edge and lane as listed below. Bus bits ascend from
west to east or from south to north. Signal pins are on M5 on the north and
south edges and on M4 on the west edge, at least two tracks apart and 2 um
clear of the corners. The supply pins are the M9 straps.

=====  =============================================================  =====  =========================================
Edge   Ports                                                          Pins   Place
=====  =============================================================  =====  =========================================
North  ``cor_data`` of lanes 2c and 2c + 1                            128    Middle half of column c
North  ``cor_valid``                                                  1      Channel between columns 1 and 2
South  ``adc_data`` of lanes 2c and 2c + 1                            96     0.25 T to 0.55 T into column c
South  ``trim_code`` of lanes 2c and 2c + 1                           48     0.60 T to 0.85 T into column c
South  ``adc_valid``, ``clk``, ``rst_n``, ``trim_stb``                4      Channel between columns 1 and 2
West   ``fab_clk``, ``fab_rst_n``, ``s_axis_*``, ``m_axis_*``,        138    Beside the spine
       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=====  =============================================================  =====  =========================================

9.5 Routing layers and the M7 reservation
-----------------------------------------

Signals route on M2 to M7 and the clock on M4 to M7. M8 and M9 carry only
the power grid, and nothing of the top's signals lies above M7.

The chip routes the sample bus of the neighbouring channel over the block on
every third M7 track, counted from the first track of the die (x = 0.016 +
0.192 k um). Those tracks are taken out of the track grid after the
floorplan, which leaves two patterns of 0.192 um pitch at x = 0.080 and
0.144 um. M7 has the rule that wires in its preferred direction lie on
tracks, so the router cannot use the reserved positions. The power grid puts
no strap on M7, and every via landing on M7 is a piece of minimum-width wire
on a kept track. The global router takes the capacity of M7 from the two
patterns that are left, 0.096 um a track on average.

9.6 Power grid and static IR drop
---------------------------------

The grid of the top is listed below. The pitch is that of each net. VDD
and VSS alternate at half the pitch on M5, M6 and M9. On M8 each strap lies
on an M6 strap of its own net, VSS on every fourth VSS strap and VDD 8.1 um
above it, so that an M8 strap stands 2.7 um from the M6 straps of the other
net and shades none of them from the via stacks.

=======  ==========  ==========  =========  =================================
Layer    Direction   Width       Pitch      Extent
=======  ==========  ==========  =========  =================================
M1, M2   horizontal  0.018 um    rows       Rows of the spine, strips and
                                            channels
M5       vertical    0.12 um     5.4 um     Core outside the tiles; 2.7 um
                                            over the SRAMs
M6       horizontal  0.288 um    5.4 um     Core outside the tiles
M8       horizontal  1.8 um      21.6 um    Whole core
M9       vertical    1.6 um      5.4 um     Whole die, the supply pins
=======  ==========  ==========  =========  =================================

M8 is kept under 1.805 um, above which the rules ask for two cuts in every
via to it, and M9 keeps the wide-metal spacing of 1 um at half its pitch.

M9 reaches M6 through stacks of single-cut vias (V6, V7 and V8) wherever an
M9 strap crosses an M6 strap of its net, the tiles' M6 supply pins included.
A stack stands on every kept M7 track of the x = 0.080 um pattern inside the
crossing, so the V6 cuts are 0.192 um apart, and one M8 bar joins the stacks
of a crossing. Where an M8 strap of the same net covers the crossing, the
stacks end on that strap, whose own vias reach M9. A crossing nearer than
1.05 um to any other M8 strap gets no stack, since that strap's spacing rule
or its via array would be broken. The SRAMs'
M4 supply bars are crossed by M5 straps and joined to the M6 straps above.
M8 and M9 are given the extraction rules' resistances (0.0084 and 0.0089
ohm/um) in the layout estimates, since the platform gives them none.

The top's share of the static drop is 2.5% per rail, and the tile's 0.5%.
The supply enters at the chip's bumps, on a square grid of 50 um for each
rail, the ground grid offset by 25 um in both directions and the pattern
centred on the die. Each bump is modelled as points on the M9 straps of its
net that lie under its 16 um pad, five along each strap. The list of points
is written from the placed layout for the drop analysis. Every SRAM is
taken at its Liberty power on the workload plus the macro power of the
limits (3 mW), about 6.0 mW each (6.03 mW at the SRAM of lane 7 in release
1.2).

The ground bumps' grid leaves the west and east ends of the die up to 45 um
from a ground bump, so the drop of VSS is the larger. With M8 at 1.6 um
every 21.6 um and placed without regard to the M6 straps, M9 every 10.8 um,
the strips under the M8 straps of the other net had no via stack and VDD
dropped 8.4% there. The grid above brings both rails under the 2.5% of the
top (section 9.10).

9.7 Clocks and constraints
--------------------------

The top has two clocks and two modes, listed below. Both clocks carry an
uncertainty of 28 ps for setup and 8 ps for hold, with derates of 5% early
and late on cells and nets. The SRAM has a typical view alone, so its cells
are derated by 10%.

=======  ============================  ======================  =================================
Mode     Constraints                   Clocks                  Held by case analysis
=======  ============================  ======================  =================================
func     ``ical_top.sdc``              ``clk`` 941 ps,         ``scan_en`` = 0,
                                       ``fab_clk`` 4.0 ns,     ``test_mode`` = 0
                                       asynchronous
shift    ``ical_top_shift.sdc``        both 10 ns, one         ``test_mode`` = 1
                                       waveform, related
=======  ============================  ======================  =================================

Port budgets count from the mean clock arrival at the registers of their
clock. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and every minimum delay is
0. The budgets of mode func are listed below.

==============================================  ========  ===========  ========  ======
Ports                                           Clock     Input        Output    Load
==============================================  ========  ===========  ========  ======
``adc_data``, ``adc_valid``                     clk       376 ps
``cor_data``, ``cor_valid``                     clk                    424 ps    10 fF
``trim_code``, ``trim_stb``                     clk                    518 ps    20 fF
``s_axis_*``, ``m_axis_*``                      fab_clk   2.0 ns       2.0 ns    5 fF
``scan_in``, ``scan_out``                       clk       94 ps        94 ps     5 fF
``scan_in[7:0]``                                fab_clk   94 ps
``rst_n``, ``fab_rst_n``                        own       941 ps max
==============================================  ========  ===========  ========  ======

Chains 0 to 7 begin with the fabric flip-flops, so their scan inputs are
timed against ``fab_clk``. In mode shift the scan ports have 3.0 ns outside
the top each way, ``scan_en`` among them as an input on ``clk``, and the
other ports keep the budgets of mode func.

The exceptions and their reasons are these.

- In mode func, every path between ``clk`` and ``fab_clk`` has a bound of
  941 ps without clock latency and no hold check. Every crossing passes a
  two-flop synchronizer or a Gray-coded FIFO pointer, and the bound keeps the
  bits of a pointer within one compute period of each other.
- ``rst_n`` and ``fab_rst_n`` are asynchronous and enter two-flop
  synchronizers of their own domains. They have an input delay of 0 on that
  domain's clock, a bound of 941 ps without clock latency, and no hold check.
- In mode func, ``scan_en`` and ``test_mode`` are held at 0, because scan is
  off in functional operation. The tester moves ``scan_en`` only with both
  clocks on the 10 ns waveform, so its network is timed in mode shift. The SI
  pins keep their setup and hold checks with ``scan_en`` at 0, because the
  library gives each check of a scan flip-flop a copy with no condition,
  which case analysis leaves in place. The layout, which is timed in mode
  func, therefore still repairs the hold of the shift paths.
- In mode shift, ``test_mode`` is held at 1 for the whole test. Inside the
  top it reaches only the tiles' ``test_mode`` pins, through buffers, and the
  tile reads it nowhere, so no timing check depends on it in either mode.
- In mode shift, hold between ``clk`` and ``fab_clk`` is checked at every SI
  pin and lockup latch. It is cut only from each clock to the D pins of the
  other clock's flip-flops. While the chains shift, the scan multiplexer
  deselects those pins, so they carry nothing, but the timer keeps their
  hold checks for the reason above. A capture across the clocks is therefore
  not timed for hold, and the tester keeps to the capture procedure of the
  integration notes, section 6. Setup between the clocks stays timed at
  10 ns.

The hold figures between the clocks in mode shift are listed below, all on
one layout of the ECO stage. The slacks of the timed endpoints are those of
the sign-off timing check (``signoff run signoff/ical_top.toml --only
timing``). Those of the cut D pins come from a session of the timer on the
same layout and parasitics, with the constraints of mode shift less the cut.

==============================================  =====  ============  ============
Hold endpoints in mode shift                    Count  SS            FF
==============================================  =====  ============  ============
SI pins on ``clk`` after a lockup latch         8      +4.764 ns     +4.841 ns
D pins on ``clk`` from ``fab_clk``, cut         38     -190.5 ps     -131.0 ps
D pins on ``fab_clk`` from ``clk``, cut         56     +317.8 ps     +177.3 ps
SE pins on ``fab_clk`` from ``scan_en``         168    +361.5 ps     +198.4 ps
SI pins on ``fab_clk`` from ``clk``             0
Lockup latch D pins, each from its own clock    40     +72.1 ps      +30.5 ps
==============================================  =====  ============  ============

The eight scan hops meet hold by almost half a period, since each lockup
latch launches half a period after the fabric edge. The 38 D pins are the
first stages of the synchronizers into ``clk`` and the command register of
the configuration unit (``u_cfg.u_exec.entry``).

On the same layout, mode func keeps all 6,124 SI hold checks with
``scan_en`` held at 0. The ``scan_en`` network ends at 6,170 pins (the
flip-flops' SE pins, the clock gates' test enables and the tiles'
``scan_en``) and in mode shift meets hold by 31.9 ps at FF and setup by
5.46 ns at SS. Part of that hold slack came from a hold buffer on its
trunk, placed while mode func still timed the network. Since the repairs of
mode func cannot see that network, the layout repairs hold in mode shift as
well, in a session of its own after the clock tree (20 ps of margin, on
placement estimates) and after the ECO (10 ps, on the extracted routes),
as run record top_13 describes.

9.8 Clock tree
--------------

``clk`` enters at the middle of the south edge and runs up the centre
channel to a root buffer (``BUFx12_ASAP7_75t_L``) in the middle of the spine.
The tree from there is balanced to the clock pins of the eight tiles, the
registers of the top and the lockup latches. Each tile's insertion delay is
taken from its timing view, so that the tile's registers and the top's are
clocked together. The SRAMs' clock pins are taken off the net before the
tree is built, since the tree builder would give them a macro tree of their
own that clocks them far earlier than the feeders. After the tree each SRAM
gets a copy of the leaf buffer of the nearest register that the ``clk`` port
reaches through buffers alone, driven from that leaf buffer's input. The
memory is then clocked with its feeder's registers, and their leaf keeps its
load; on the leaf net itself the SRAM pin slowed those registers' clock edge
to 78 ps at TT and put them 55 ps after the mean arrival. A leaf behind a
clock gate is never taken. ``fab_clk`` serves only the configuration unit at
the west end.

The tree uses the cells and wire values of the tile (section 7.4). After the
tree the constraints are read again, so that the port budgets count from the
register nearest the mean arrival, and hold is repaired to 20 ps of slack,
with room left for about five buffers at every SRAM input.

9.9 Scan
--------

The top has 32 chains. Chain i runs from ``scan_in[i]`` through a segment of
the top's own flip-flops into chain i mod 4 of the tile of lane i div 4, whose
output is ``scan_out[i]``. Every flip-flop of the top is swapped for its scan
twin after the floorplan, as in the tile (section 8.5).

The chains are stitched by placement after the first global placement. The
fabric flip-flops head the eight chains of column 0, which lies beside their
west corner. The compute flip-flops are cut by x into four stripes, one per
column, of equal count together with the fabric ones, and each stripe is cut
by y between its column's two tiles and by x among their four chains. Inside
its part a segment snakes across bands of five rows.

A lockup latch (``DLLx1_ASAP7_75t_R``, open while its clock is low) ends every
segment: after the fabric flip-flops on ``fab_clk``, and before the tile on
``clk``. The next flip-flop, on the other clock or behind another tree, then
takes the bit half a cycle after it was launched. No segment ends on the
first stage of a synchronizer, because the lockup latch would then be a
second load on that stage. Such a flip-flop moves ahead of its segment's
last flip-flop.

==================  =========================================================
Item                Rule
==================  =========================================================
Chains              32, ``scan_in[i]`` to ``scan_out[i]``
Segment of chain i  Fabric flip-flops (i < 8), lockup latch, compute
                    flip-flops, lockup latch
Tile part           Chain i mod 4 of the tile of lane i div 4
Segment length      Fabric and compute flip-flops together differ by at most
                    one between chains (191 and 192 in release 1.1,
                    193 and 194 after ECO 1, section 10.3)
Lockup latches      40: 32 before the tiles and 8 after the fabric heads
Shift               ``scan_en`` = 1 and ``test_mode`` = 1, both clocks on one
                    10 ns waveform
==================  =========================================================

9.10 Placement, routing and ECO
-------------------------------

Placement and global routing are judged before detailed routing starts.

- Setup is repaired before detailed placement, as in the tile. Global
  placement leaves cells over the tiles and inside the regions, which
  legalization then moves up to 100 um. The improvement pass after
  legalization may therefore move a cell any distance, which brings these
  cells back to their logic.
- At global route, setup and hold are repaired on the parasitics of the
  global routes, and the moved cells are routed again. The flow's own repair
  at this stage is off, since it buffers every net that runs over a tile or
  an SRAM for sharper edges, which no limit asks for. It added 17,576
  buffers and overflowed the spine.
- The global router keeps 20% of every layer's tracks for the detailed
  router. Detailed routing starts only if no gcell edge needs more than all
  of its tracks, the reserve included.
- An ECO stage repairs setup and hold on the extracted parasitics of the
  routed database, routes the changed nets again and places the fillers.
  It aims at 10 ps of setup and hold slack on the flow's own extraction, and
  its layout is the one that is signed off.

The platform has no rules for metal fill, so the fill of the layout is its
filler and decap cells.

The figures of the signed-off layout are these. Slacks are the sign-off
command's, on its own extraction with 5% derates. Paths through the SRAMs
rest on their typical view alone and are estimates, and the tiles are timed
by their timing views.

==================================  ==========================================
Item                                Value
==================================  ==========================================
Cells of the top's own              37,237 (6,202 flip-flops and latches)
Hold buffers                        2,667 after the tree, 1,478 at global
                                    route, 287 in the ECO
SLVT share                          18.0% of the top's cells, 9.1% of all
Global route                        no gcell edge over its tracks, 35 into
                                    the reserve
Detailed route                      no violation
Setup slack, func                   +56.9 ps at SS, +281.4 ps at FF
Hold slack, func                    +43.0 ps at SS, +16.1 ps at FF
Setup and hold slack, shift         +623.0 ps and +16.1 ps
Static drop, top alone              VDD 1.17%, VSS 2.18%
Static drop, top and tile           VDD 1.47%, VSS 2.10%
Power, workload, TT                 140.0 mW, an estimate on the SRAM's
                                    typical view and 3 mW each
==================================  ==========================================

Timed flat with both levels' netlists and parasitics, the step enable, the
bin broadcast and the commit strobe meet setup and hold at SS and FF with
at least 182 ps of setup and 32 ps of hold slack.

10. ECO 1: range holds by kind and lane
=======================================

Release 1.2 adds the ``SATURATION`` register and the revision field of
``ID`` (interface specification, sections 4.1 and 4.5) to the signed-off top
of release 1.1 as a functional ECO. The tiles, their views and the SRAMs do
not change, and neither do the top's pins, outline, placement or clock tree.

10.1 Logic
----------

The change adds 46 registers in the compute domain and changes the read data
of the configuration registers. The registers are listed below.

=======================================  ====  ==================================
Register                                 Bits  Content
=======================================  ====  ==================================
``u_combiner.u_update.range_flags``      4     Coefficients held for range, kept
                                               when the update slot loads the
                                               tiles' range flags
``u_combiner.u_update.range_lanes``      8     Lanes with a range flag set, kept
                                               at the same step
``u_combiner.u_trim.range_lanes``        8     Lanes whose trim candidate left
                                               its range in the removal pass
``u_combiner.sat_holds``                 13    The hold of a loop commit, beside
                                               ``sat_event``
``u_cfg.u_regs.range_holds``             13    ``SATURATION``, bits 15:8 and 4:0
=======================================  ====  ==================================

Both range units clear their new registers at the start of an update, as
they clear ``range_hold``, and the units' held steps (coefficient hold,
trim hold, magnitude below the threshold) leave them 0. ``sat_holds`` takes
the content only at a loop commit that is not a host commit, in the cycle in
which ``sat_event`` is set, so ``STATUS`` bit 3 and ``SATURATION`` take a
hold in the same cycle. The read data of index 7 and of ``ID`` bits 7:4
change, and with them the 13 bits of the executor's read data register that
hold them (bits 4:0 and 15:8).

10.2 ECO flow
-------------

Release 1.1's sources and scripts stay as they are, so the build still makes
release 1.1's databases, which are signed off as before. The patches of the
RTL, the testbench, the reference model and the cases are applied to a copy
of the sources, and the copy is synthesized with the top's settings. The ECO
stage then works on the database that the top's repair stage signed off, in
these steps:

1. The released and the patched netlists are simulated on the same random
   words at their registers, macro outputs and ports, whose names both
   keep. An endpoint whose value differs is changed: on the patched RTL,
   the 13 read data bits above, besides the 46 new registers.
2. The cone of each changed or new endpoint is copied from the patched
   netlist. A register's, macro's or port's output, and a buffer behind
   one, is taken from the routed database, from the copy whose driver lies
   nearest, and so is a gate that the released synthesis built the same
   way down to the same registers. Every other gate is copied (397 gates),
   since random words cannot tell apart two gates whose functions differ
   in rare cases, such as the wide address decode of a register write.
3. The old inputs of the changed registers are swept back while a gate
   drives no load.
4. The new cells are placed at the mean of the cells that they connect to
   and legalized with every start cell locked.
5. Each new register becomes its scan twin, takes the clock leaf and the
   scan enable of the nearest register that shares its clock source, and
   joins a top segment (section 10.3).
6. The changed nets alone are repaired, with every start cell and every
   other net held, to 10 ps of setup and hold slack, and routed again; a
   second round on the extracted wires follows where the first left less.
7. Hold in mode shift is repaired on the changed nets alone, and the
   database is filled, timed in both modes at both corners, and written.

Synthesis suffixes each register's name with the flop kind that it chose,
and 612 registers took another kind in the patched synthesis than in the
released one. The stage therefore also writes the patched netlist with the
routed names of its registers, and the ECO's sign-off configuration proves
the ECO layout against that netlist and against the patched RTL.

10.3 Scan
---------

The segments of release 1.1 hold 191 or 192 flip-flops (section 9.9). With
46 more in 32 segments each must end with 193 or 194, so each segment first
takes the registers that it lacks of 193 and the rest go to segments of
193. Within these bounds each register goes to the nearest scan input of a
segment's compute part, the closest pairs first, and is placed ahead of
that input. No segment then ends on a new register unless that input was
the lockup latch's.

10.4 Goals
----------

The ECO's patch holds this section's change and the mends of the top's
control: the first bin set of a start takes the start's carrier alone, ready
waits for the broadcast of the start's own set, the trim shift and polarity
are taken at the start of the combine and the tracking shift when the
measurement arrives, and a host commit that meets the loop's commit is served
a cycle later (sections 3.3 and 4.1, interface specification, sections 2.2
and 6). The 9.0 GS/s base takes all but the last, since ECO 2 spaces its
commits itself (section 12). The goals of the ECO are derived from the patch's own synthesis
and listed below. The copied cones hold 564 gates and 59 registers, 623
cells with 3,052 signal pins, and the released synthesis has 448 gates
behind the 60 changed endpoints. The mends add 13 of the registers.

==============================  ==============================================
Goal                            Bound
==============================  ==============================================
Start cells moved               0
Start cells resized             0
Cells added                     at most 1,246: the 623 cells of the patch,
                                and at most as many repair buffers
Cells removed                   at most 448, the released gates behind the
                                changed endpoints
Nets routed again               at most 4,298: a net for each signal pin of
                                the patch, and two for each repair buffer
Top power, workload at TT       below 145.7 mW, release 1.1's goal
==============================  ==============================================

The sign-off configuration of the ECO holds these bounds, and its frozen
table keeps the ports, pins, pin order, outline, placement and clock tree of
release 1.1's routed top, with the removed gates and the new registers
excepted by name.

11. The 9.0 GS/s grade
======================

The 9.0 GS/s grade (``ical_tile_fast``, ``ical_top_fast``) has the function,
outline, pins and pin order of release 1.2 and runs the compute clock at
1.125 GHz (888 ps). The RTL does not change. Both levels are built with
``make GRADE=fast``, in folders of their own, and the constraints take the
period from the setting ``CLK_PERIOD_PS``, which make sets for each grade
and the sign-off modes set in their variables.

The tile's own synthesis at 888 ps gave 3,738.8 um2 with scan, over the
limit of 3,729.6 um2 (58% of the 80.19 um core, section 11.6). The tile of
the grade therefore starts from the synthesized netlist of the standard
grade and is laid out on the floorplan of section 8. The top is synthesized
at 888 ps from ECO 1's patched copy of the sources and laid out by the whole
flow of section 9, with the same floorplan script, grid, pins, clock tree
structure, scan and repair stages. Its sign-off configuration holds a frozen
table that keeps the ports, pins, pin order and outline of release 1.2's
routed top. The 32 chains of the top are stitched by the top's scan stage
of section 9.9, as in release 1.1, and not by the ECO's rule of section
10.3. The tile keeps the repair margins of release 1.2 (section 7.5), and
adds the accumulators' hold margin on the gradient's accumulation registers
(11.3). No useful skew is used.

Every layout of the grade is new, with its own placement, clock tree and
chain order. The slacks, failing endpoints, swap counts and losses below
were measured on release 1.2's signed-off databases timed at 888 ps (run
record fast_01), and stand as estimates for the layouts of the grade.
Figures marked as estimates are scaled from release 1.2's sign-off reports.

11.1 Clock and budgets
----------------------

``clk`` runs at 888 ps (1.125 GHz). Everything else in the constraints
stays: 28 ps of setup and 8 ps of hold uncertainty, derates of 5% (10% on
the SRAM), setup at SS, hold at SS and FF, and ``fab_clk`` at 4.0 ns. The
crossings between the clocks and the asynchronous resets are bounded by one
compute period, 888 ps. The sign-off limits of the grade take each SRAM at
a macro power of 3.2 mW.

The tile's port budgets stay shares of the period (section 7.2), and the
tile keeps the rest of the period less the uncertainty. An input with 45%
outside therefore loses 55% of the 53 ps (29 ps), an output with 50% loses
26.5 ps, and the read path from ``cfg_addr`` to ``cfg_rdata``, with 75%
outside, loses 13 ps. The top's port budgets stay in ps, since the chip
around it keeps its timing, so the top loses the full 53 ps inside. Its
scan ports keep 10% of the period, 88.8 ps.

The budgets at 888 ps are listed below with the worst setup slack of each
group at SS, from sign-off's timing check of release 1.2's databases at
888 ps. A group's slack is that of its worst endpoint, with the worst path
of each endpoint.

====================================================  ========  ==========  ==========  ==========
Ports                                                 Budget    Inside,     Inside,     Slack at
                                                      outside   941 ps      888 ps      888 ps
====================================================  ========  ==========  ==========  ==========
Tile ``seq_*``, ``cmt_*``                             45%       490 ps      460 ps      +63.5 ps
Tile ``bin_*``                                        45%       490 ps      460 ps      +101.6 ps
Tile ``err_*``                                        45%       490 ps      460 ps      +78.7 ps
Tile ``res_idx``                                      45%       490 ps      460 ps      +63.0 ps
Tile ``smp_x``, ``smp_valid``                         45%       490 ps      460 ps      +274.8 ps
Tile ``snap_rdata``                                   45%       490 ps      460 ps      +162.2 ps
Tile ``scan_en``, ``test_mode``                       45%       490 ps      460 ps      +15.0 ps
Tile ``scan_in``                                      45%       490 ps      460 ps      +263.2 ps
Tile ``cfg_we``, ``cfg_wdata``                        40%       537 ps      505 ps      +180.5 ps
Tile ``cfg_addr`` to ``cfg_rdata``                    35%, 40%  207 ps      194 ps      +47.3 ps
Tile ``rst_n``                                        30%       631 ps      594 ps      +148.6 ps
Tile ``res_data``, ``res_valid``, ``snap_wdata``,     50%       443 ps      416 ps      +159.2 ps
``cor_y``, ``cor_valid``
Tile ``scan_out``                                     50%       443 ps      416 ps      +224.8 ps
Top ``adc_data``, ``adc_valid``                       376 ps    537 ps      484 ps      +229.4 ps
Top ``cor_data``, ``cor_valid``                       424 ps    489 ps      436 ps      +216.5 ps
Top ``trim_code``, ``trim_stb``                       518 ps    395 ps      342 ps      +119.7 ps
Top ``scan_in[31:8]`` on ``clk``                      10%       819 ps      771 ps      +47.9 ps
Top ``scan_out`` on ``clk``                           10%       819 ps      771 ps      +169.8 ps
Top ``scan_in[7:0]`` on ``fab_clk``                   10%       3,878 ps    3,883 ps    +3,731.9 ps
``s_axis_*``, ``m_axis_*`` on ``fab_clk``             2.0 ns    unchanged   unchanged   unchanged
====================================================  ========  ==========  ==========  ==========

Every port group meets its budget at 888 ps on release 1.2's layouts. The
tile's scan enable, into the clock gates' test enables, keeps the least
(+15.0 ps), and ``test_mode`` reaches no register of the tile. The read path
keeps +47.3 ps, and at the top the scan inputs on ``clk`` keep the least
(+47.9 ps).

11.2 Worst paths at 888 ps
--------------------------

Release 1.2's tile and ECO top were timed at 888 ps on sign-off's
extraction: the tile alone, and the top alone with the tile's timing views,
by sign-off's timing check, and both flat with every tile copy, in timer
sessions of the project (run record fast_01). Setup at SS is listed below by
class. A class is named by its endpoints, and TNS and the count take every
failing endpoint once.

======================================  =========================  =========================  ===========================
Class, setup at SS                      Tile alone                 Top alone                  Flat
                                        WNS / TNS / failing        WNS / TNS / failing        WNS / TNS / failing
======================================  =========================  =========================  ===========================
Accumulator recursions                  +58.0 ps / 0 / 0           -                          +36.9 ps / 0 / 0
(``addend_1``, ``sum``)
Engine coefficient products             -14.7 ps / -178.5 / 33     -                          -14.9 ps / -1,936.3 / 320
(``b_0`` to ``product_*``)
Engine coefficient reads (``b_0``)      +75.3 ps / 0 / 0           -                          +75.3 ps / 0 / 0
Engines, other                          +41.3 ps / 0 / 0           -                          +41.2 ps / 0 / 0
Corrector multiplies                    -13.9 ps / -182.4 / 31     -                          -14.2 ps / -1,965.2 / 272
Tile, other (stepper to results,        -12.4 ps / -27.7 / 4       -                          -12.6 ps / -235.1 / 40
gradient)
Tile ports, at their budgets            +15.0 ps / 0 / 0           -                          -
Step enable, flat                       -                          -                          +95.3 ps / 0 / 0
Bin broadcast, flat                     -                          -                          +130.2 ps / 0 / 0
Commit strobe, flat                     -                          -                          +182.6 ps / 0 / 0
Every top register to a tile            -                          +92.5 ps / 0 / 0           +92.9 ps / 0 / 0
Every tile output to the top            -                          +75.7 ps / 0 / 0           +77.4 ps / 0 / 0
Spine SRAM paths                        -                          +88.1 ps / 0 / 0           +88.0 ps / 0 / 0
Top ports                               -                          +47.9 ps / 0 / 0           +36.1 ps / 0 / 0
Top, other                              -                          -12.4 ps / -47.5 / 10      -12.6 ps / -51.8 / 13
Crossings and asynchronous inputs       -                          over +300 ps               over +300 ps
Whole design                            -14.7 ps / -388.5 / 68     -12.4 ps / -47.5 / 10      -14.9 ps / -4,188.7 / 645
======================================  =========================  =========================  ===========================

The failing endpoints lie in four places, each within one unit. In every
engine the coefficient ``b_0`` feeds the two half products (17 endpoints of
``product_low`` and 16 of ``product_high`` in the tile). In the corrector
the stage 4 and 5 products fail (``x3_s4`` to ``acc_high_s5`` and
``acc_sticky_s5``, 13 endpoints, and ``x2_s3`` to ``quadratic_s4``, 12), and
stage 3's ``linear_s3`` (6). The rest of the tile is one path from the
stepper's coefficient to the result data, two of the gradient's stages and
one into its total. In the top, the combiner's complex multiplier
(``u_cmul``, 5 endpoints, -12.4 ps), the trim unit's range lanes of ECO 1
(4, -8.3 ps) and one step of the update to ``err_data_n`` (-8.7 ps) fail.
The flat column comes from the sessions, which read every failing path of
the tile 0.2 to 0.4 ps worse than sign-off and some passing ones far worse
(run record fast_01), so its counts are upper bounds. Flat, every tile copy
fails in the same way. Every broadcast, port and SRAM path and every
accumulator meets setup at 888 ps. At the top, sign-off's check of the
tile's minimum period at its clock pin (902.9 ps in the tile's views of
release 1.2) fails by 14.9 ps in all eight copies, which is the tile's own
setup failure seen through its views.

Hold does not change with the period. Its worst slack by class is listed
below, alone from sign-off's check and flat from the sessions.

======================================  =========  =========  =========  =========
Class, hold                             Tile, SS   Tile, FF   Flat, SS   Flat, FF
======================================  =========  =========  =========  =========
Accumulator recursions                  +91.0 ps   +43.5 ps   +53.6 ps   +26.1 ps
Engine coefficient products             +34.6 ps   +15.1 ps   +34.6 ps   +15.1 ps
Engine coefficient reads (``b_0``)      +36.3 ps   +13.9 ps   -          -
Engines, other                          +34.3 ps   +13.0 ps   -          -
Corrector multiplies                    +36.1 ps   +14.7 ps   +36.1 ps   +14.7 ps
Tile, other                             +31.3 ps   +13.2 ps   +31.4 ps   +13.2 ps
Tile inputs, at their budgets           +36.8 ps   +11.2 ps   -          -
Step enable, flat                       -          -          +71.9 ps   +31.0 ps
Spine SRAM paths                        -          -          +101.2 ps  +21.1 ps
Top ports                               -          -          +56.0 ps   +18.7 ps
Whole design                            +31.3 ps   +11.2 ps   +31.4 ps   +13.0 ps
======================================  =========  =========  =========  =========

The tile's worst hold at FF is ``scan_in[1]`` to the SI pin of
``u_results.res_data[20]``, +11.2 ps, as in release 1.2's sign-off. The top
alone keeps +40.6 ps of hold at SS and +16.2 ps at FF. No hold check fails
at 888 ps.

11.3 Means of closure by class
------------------------------

The worst path of the tile fails by 14.7 ps at SS and must reach the 10 ps
setup margin of section 7.5, so the repair of the grade aims at about 25 ps
on the failing classes, 2.8% of the period. The paths lie within one unit,
so the plan changes the cells on those paths and keeps the floorplans,
regions and clock trees of release 1.2.

The threshold voltage is the first means. The cells that the repair must
reach were counted on release 1.2's databases as those on every setup path
below the repair margin at 888 ps, and the SLVT share and the TT leakage
were computed as if every such cell were swapped to its SLVT twin. The
counts are listed below against release 1.2's 9.56% SLVT of all cells.

===========================================  ======  ========  ==========  ==========  ============
Paths counted                                Cells   Not yet   SLVT,       SLVT,       Leakage
                                                     SLVT      level       all cells   added
===========================================  ======  ========  ==========  ==========  ============
Tile, failing at 0 ps                        840     625       10.36%      11.69%      +9.8 uW
Tile, below 10 ps, accumulators at 75 ps     1,369   1,003     11.88%      12.99%      +16.2 uW
Top's own, below 10 ps                       323     98        18.96%      -           +2.3 uW
===========================================  ======  ========  ==========  ==========  ============

The share of all cells takes each tile row eight times, with the top's own
cells of the same kind (38 not yet SLVT on its failing paths, 98 below
10 ps). The second row is the set of the grade, with the accumulators at
their margin of 75 ps, which in the sessions sends 17 of their endpoints to
repair and adds 258 cells to the count. Its share stays far below 32%, and its leakage,
0.13 mW for the whole design, is under 0.1% of the top's power goal. A
quarter of the cells on the failing paths are SLVT already, and whether the
swaps alone recover 25 ps was not timed.

Sizing is the second means, on the full adders of the engines' products and
the corrector's stages where the swaps fall short. The tile's rule on area
(11.6) binds the synthesized netlist alone, and the routed release 1.2 tile
fills 63.9% of its core. The repair of the grade may add at most 3,000
cells to the tile, hold buffers included, and the added cells are reported
with each layout. Release 1.0's margins added 4,107 cells and 0.54 mW to
the tile, about 0.14 mW per 1,000 cells at 888 ps, so the bound keeps the
switched power of repair near 0.42 mW, inside the 0.55 mW that the tile's
estimate leaves under its goal (11.4).

No new placement region is needed. The failing paths stay inside the
engines, the corrector and the combiner, the broadcasts keep at least 92.9 ps
flat, and the sequencer and configuration regions of section 9.3 stay as
they are.

The clock trees stay balanced, and no useful skew is used. A later clock on
the engines' product registers would take the same time from the
accumulators, which are judged by their repair margin, and would move the
arrival windows at the stage 2 adder, where the loss of section 7.5 arises.
The uncertainties of 28 and 8 ps stay.

The repair margins of release 1.2 are kept, with one addition, as listed
below. The accumulators'
margin of 75 ps is the release 1.0 loss and 10 ps (section 7.5). Release
1.2's databases lose 37.5 ps at 888 ps, as at 941 ps, since the loss does
not depend on the period, but that is the loss of one family of layouts,
and the loss moves by more than 10 ps between layouts.

==========  ======  ============  ============  ============  ============
Check       Corner  Registers     Largest loss  Margin,       Margin,
                                                941 ps        888 ps
==========  ======  ============  ============  ============  ============
Setup       SS      accumulator   37.5 ps       75 ps         75 ps
Setup       SS      others        0.5 ps        10 ps         10 ps
Hold        FF      accumulator   34.6 ps       45 ps         45 ps
Hold        FF      gradient      3.1 ps        15 ps         45 ps
Hold        FF      others        3.1 ps        15 ps         15 ps
==========  ======  ============  ============  ============  ============

The gradient's total and arrival count are accumulator recursions too. On
the grade's first layout their hold paths through the full adders lost
18.5 ps at FF timed flat, over the margin of the other registers, so the
grade keeps the accumulators' hold margin on them as well.

Hold at SS loses up to 61.2 ps at the accumulators, which still keep
+53.6 ps flat, so that corner stays judged by its flat slack. ``make
flat-margin`` judges every layout of the grade against these margins, with
setup at SS and hold at FF.

11.4 Power goals
----------------

Power is signed off at TT on the workload. Each goal of the grade is
release 1.2's figure scaled with the clock (1.125 / 1.0625) and given 5%,
except the SRAMs, which the limits take at 3.2 mW each. The estimate scales
release 1.2's dynamic power with the clock, keeps its leakage and adds the
leakage of the widest swap of 11.3. The sign-off run counts each tile at
the power of its own run, and each SRAM at its Liberty power (24.05 mW for
all eight) and at the limits' macro power. The top's own logic below
therefore holds its cells (7.30 mW) and the SRAMs' Liberty power.

==============================  ============  ============  ============
Part                            Release 1.2   Estimate,     Goal,
                                941 ps        888 ps        888 ps
==============================  ============  ============  ============
Tile                            10.75 mW      11.40 mW      11.95 mW
Eight tiles                     86.0 mW       91.2 mW       95.6 mW
Eight SRAMs, limits             24.0 mW       25.6 mW       25.6 mW
Top's own logic                 31.3 mW       33.1 mW       34.8 mW
Top                             141.3 mW      149.9 mW      156.0 mW
==============================  ============  ============  ============

The estimates leave 0.55 mW on the tile and 6.1 mW on the top. The
switched power of the cells that the repair adds is not in the estimate,
and the bound of 11.3 keeps it within the tile's 0.55 mW. Activity is that
of release 1.2's workload, whose toggles per cycle are taken to stay the
same at 888 ps. It comes from a run without cell delays, so glitch power is
in neither figure.

11.5 IR drop
------------

Static drop scales with the current. The estimate below scales release
1.2's drop by the goals of 11.4: the tile's by 11.95 / 10.75 (x1.112) and
the top's by 156.0 / 141.3 (x1.104). The drop analysis takes each SRAM at
its Liberty power plus the limits' macro power. In release 1.2 that was
6.03 mW at the SRAM of lane 7, the worst point of VSS (3.03 mW from
Liberty and 3 mW from the limits), and at the grade it is about 6.41 mW
(3.21 and 3.2 mW, x1.063), which the top's scaling covers. The estimate is
linear and not an analysis.

======================  ===============  ===============  ========
Rail, level             Release 1.2      Estimate         Share
======================  ===============  ===============  ========
VDD, tile alone         0.27% (1.87 mV)  0.30% (2.08 mV)  0.5%
VSS, tile alone         0.29% (2.01 mV)  0.32% (2.23 mV)  0.5%
VDD, top alone          1.19% (8.32 mV)  1.31% (9.19 mV)  2.5%
VSS, top alone          2.20% (15.4 mV)  2.43% (17.0 mV)  2.5%
VDD, both levels        1.46%            1.61%            3%
VSS, both levels        2.20%            2.43%            3%
======================  ===============  ===============  ========

The top's VSS at the SRAM of lane 7 keeps the least, 0.07% (0.5 mV) under
its share, which is within the error of a linear estimate. The grid of
section 9.6 stays, and the drop analysis of the first routed top of the
grade decides. If that top drops more than 2.4% on VSS, the VSS grid over
the SRAM ends of the spine is made denser and analysed again before
sign-off.

11.6 Area and outline
---------------------

The tile's outline stays at 82.350 um square with an 80.19 um core. The
synthesized netlist with every flip-flop at its scan twin's area may fill at
most 58% of that core, 3,729.6 um2. Release 1.2's synthesis needs 3,710.6 um2.
A synthesis of the tile at 888 ps gave 3,738.8 um2, over the rule, so the
grade takes release 1.2's netlist (``build/ical_tile_fast/own/area.txt``
keeps the figure of its own synthesis), and its floorplan, pins and grid are
those of section 8. The top's outline, regions and pins follow from the
tile's abstract and stay those of section 9.

11.7 Figures that change with the grade
---------------------------------------

Every figure in cycles stays, and the figures in time scale with the clock.
Those of the rest of the specification that change are listed below,
besides the tile's port budgets (11.1) and the power and drop (11.4 and
11.5).

==================================  ===============  ===============
Figure                              8.5 GS/s         9.0 GS/s
==================================  ===============  ===============
``clk`` period                      941 ps           888 ps
Pull-in range (section 4.1)         105 kHz          111 kHz
Latency, 12 cycles                  11.3 ns          10.7 ns
Update, 2,521 cycles (section 3.2)  2.37 us          2.24 us
Top scan port budgets (9.7)         94 ps            88.8 ps
Crossings and reset bounds (9.7)    941 ps           888 ps
==================================  ===============  ===============

11.8 Own checks at 888 ps
-------------------------

Sign-off runs every bench at the first clock's period of the design file,
and the grade's design files give ``clk`` 888 ps, so the workload, its
latency, update length and power, and the bench's reset cases
(``reset_compute``, ``reset_fabric``, ``axi_reset``) run at the grade's
period. The reset cases therefore cover the reset handshake at the new
ratio of 4.5 ``clk`` cycles to a ``fab_clk`` cycle. The project's flat
checks (``make GRADE=fast flat-timing flat-margin``) take the period from
the grade's setting. The four-state reset check and the scan shift
simulation keep the clocks of their own testbenches, 941 ps and 10 ns, since
those testbenches do not change. The four-state check thus runs the
handshake at a ratio of 4.25, and the scan shift does not depend on the
compute period.

11.9 Layout of the grade
------------------------

The layouts of the grade needed four changes to the flow beyond the period,
each made for the fast grade alone, so that the standard grade's stages stay
as released (run record fast_02). They are listed below.

==================================  ==================================================
Change                              Cause
==================================  ==================================================
Gradient hold margin of 45 ps       The gradient's total and arrival count lost
                                    18.5 ps of hold at FF timed flat (11.3).
Tile ports buffered ahead of        Timing-driven placement took the synthesis buffer
placement and held                  behind ``cmt_host`` out, which left the port's
                                    logic unbuffered. Every port that carries data
                                    gets a BUFx4 SLVT buffer that placement and
                                    repair keep, and the port's own net is held.
Top pins taken from release 1.2     The pin placer follows the cells, and moved 335
                                    pins by up to 1.7 um. The top places every pin
                                    as release 1.2's routed top has it, fixed.
Barred cells at the top's           The floorplan stage repairs setup on wire-load
floorplan                           estimates. At 888 ps it resized 7,597 cells and,
                                    without the barred list, took 2,391
                                    fractional-drive cells.
==================================  ==================================================

The top's repair stage also gained a second round on the extracted wires
where the routed layout misses its setup margin, which the standard grade's
layouts never do. No RTL, margin of release 1.2 or exception was changed or
given away. The results of the grade are listed in the README's table of
the 9.0 GS/s grade and in run record fast_03.

12. Mask base of the 9.0 GS/s grade and ECO 2
=============================================

The 9.0 GS/s grade's tile and top are laid out again as the grade's mask
base. Outline, pins and pin order stay those of release 1.3, and ``ID``
still reads revision 1. The function is release 1.3's with the mends of the
top's control that both grades take (section 10.4): the first bin set of a
start, ready, and the trim and tracking settings of an update. Both levels
carry spare cells, and the top drives each bit of the revision field from a
cell of its own, so that later changes can be made in metal alone. ECO 2 is
the first such change, on the base top. The 8.5 GS/s grade keeps its
revision.

12.1 Function of ECO 2
----------------------

The delay lines of the 9.0 GS/s converter sample ``trim_stb`` at half the
compute clock, so a strobe one cycle long can be missed. From ECO 2, at
9.0 GS/s, ``trim_stb`` is high for two cycles at every commit, loop and host
commits alike. The new ``trim_code`` is driven in the first cycle and held in
the second, and the first corrected sample of the commit stays the one on
``adc_data`` three cycles before the strobe's first cycle. A compute reset
ends the strobe in the cycle in which it reaches the trim unit, as it
clears every register of the core. ``rst_n`` passes the two stages of the
synchronizer and two stages of the reset tree first, so ``trim_stb`` is low
after the fifth rising edge at which ``rst_n`` is low, and a strobe that the
reset reaches in its second cycle is one cycle long. It stays low while
the reset is held. A fabric reset alone does not touch the strobe.

Two commits must never come closer than four cycles, so that two strobes
are always separated by at least two low cycles. The least distances
between two commit strobes (``cmt_stb``) are listed below by the state in
which the second commit is requested.

====================================  ===============  ===============
Second commit                         8.5 GS/s         From ECO 2
====================================  ===============  ===============
Loop commit after a loop commit       one update       one update
                                      (2,521 cycles)   (2,521 cycles)
Host commit in a running loop         served at the    served at the
                                      next loop        next loop
                                      commit           commit
Host commit while stopped, after a    2 cycles         4 cycles
loop commit (``CONTROL.enable``
cleared during the update)
Host commit while stopped, after a    4 cycles (two    4 cycles
host commit                           ``CONTROL``
                                      writes)
Loop commit after a host commit       one capture      one capture
(loop started again)                  and update       and update
====================================  ===============  ===============

Two ``CONTROL`` write packets are executed at least four cycles apart, so a
host commit already follows another by four cycles or more.

A host commit request that reaches the stopped sequencer in the cycle in
which ``cmt_stb`` of the update's loop commit is high, with the loop
stopping, is held (``STATUS`` bit 2 stays set). At 8.5 GS/s it is served one
cycle later, so ``cmt_stb`` is never high in two consecutive cycles (the
RTL's ``a_commit_single`` assertion) and two strobes are separated by at
least one low cycle. From ECO 2, at 9.0 GS/s, the sequencer holds such a
request, and one in the two cycles after it, until the fourth cycle after
the previous commit and then serves it, up to three cycles later than a
request served at once. The bench's adjacent-commit case sweeps the request
from one cycle before to four after the loop's last commit on every top
(section 12.7).

The logic changes are listed below. ``commit_recent`` is ``u_trim.trim_stb``,
high in the two cycles after a commit strobe. The port register
``u_south.trim_stb`` keeps its function and follows it by one cycle.

=========================================  ====================================
Register                                   Next value from ECO 2
=========================================  ====================================
``u_trim.strobe_second`` (new)             ``commit``, cleared by reset
``u_trim.trim_stb``                        ``commit`` or ``strobe_second``
``u_sequencer.cmt_stb``                    ``commit_d`` and spaced
``u_sequencer.cmt_host``                   ``commit_d`` and ``commit_host_d``
                                           and spaced
``u_sequencer.host_pending_q``             kept while a commit is not spaced
``u_cfg.u_regs.g_revision[*].u_bit``       2 (ties, no register)
=========================================  ====================================

Spaced means that neither ``cmt_stb`` nor ``commit_recent`` is high. Every
other register and port keeps its function.

12.2 Revision cells
-------------------

Each bit of ``ID`` bits 7:4 is driven by an ``ical_revision_bit`` wrapper,
which holds a tie-high and a tie-low cell and connects one of them. Both
cells are kept through synthesis and held from the floorplan on, and after
global placement both ties of a bit are placed beside the gate of the read
multiplexer that reads the bit. That gate stands beside the configuration
region, and so do the ties, beside it. Changing a bit then moves the
gate's input from one tie's output to the other's, a change in metal 1 to
metal 4 and their vias alone. Revision 1 is 0001, revision 2 is 0010, so
ECO 2 moves bits 4 and 5 of ``ID``. The unused tie of each bit drives no
pin, and the equivalence check proves the base's ``ID`` unchanged.

12.3 Spare cells
----------------

Small fixes need inversions, two- and three-input gates, a complex gate to
merge a term into an existing one, buffers to drive a moved load or to
delay a path for hold, and now and then a register. Each cluster therefore
holds the 18 cells below and a tie-low cell of its own (2.27 um2 of cells).
The platform's delay cells (``HB*xp67``) are barred in this design with the
other small cells, so the buffers serve for hold, as at the SRAMs' inputs
(section 9.1). The
register is the design's own scan flip-flop, so that a flop taken into use
keeps full scan.

=========================================  ======  =======================
Cell                                       Count   Use
=========================================  ======  =======================
``SDFHx1``                                 2       register
``INVx1``                                  2       inversion
``BUFx2``, ``BUFx4``                       2, 1    drive and hold delay
``NAND2x1``, ``NOR2x1``, ``AND2x2``,       1 each  two-input terms
``OR2x2``, ``XOR2x1``
``AND3x1``                                 1       three-input term
``AO21x1``, ``OA21x2``, ``AOI21x1``,       1 each  a term merged into an
``OAI21x1``, ``AO22x1``                            existing one
=========================================  ======  =======================

Clusters stand on a square grid over the core, starting half a pitch from
its lower left corner. A grid point over a macro moves to the nearest edge
of the macro's halo, and a point within half a pitch of a cluster already
placed is dropped. The top's port strips take only their own members
(section 9.3), so each strip gets a cluster every pitch along it as a member
of its region. The units most likely to change get one more cluster at the
centre of their cells: in the tile the stepper and the control logic, in the
top the configuration registers, the sequencer and the trim unit. The
clusters of the configuration registers and of the sequencer stand inside
those units' regions, as members, since the regions take no other cells.

The reach of the spares is the largest distance from a point of the core,
outside the macros, to the nearest cluster, whose place is the centre of its
cells. With the tile's core of 80.19 um and a pitch of 16 um, the grid alone
leaves 11.45 um at the core's corners, since the core is not a whole number
of pitches. In the top the last column of the grid stands 34.7 um short of
the core's east edge, and clusters moved off the tiles stand in the
channels. The check allows 12 um in the tile and 40 um in the top. The share
is the spares' area over the area of the level's other cells, fill, taps
and decaps left out, and must be at least 1%. The figures below are those
of the routed base (run record mend_01).

=====================  ==========  ==========
Figure                 Tile        Top
=====================  ==========  ==========
Grid pitch             16 um       50 um
Clusters (grid,        25, 0, 2    27, 18, 3
strip, unit)
Spare cells            513         912
Spare area             61.4 um2    109.2 um2
Share of cell area     1.49%       1.92%
Reach (limit)          11.4 um     37.7 um
                       (12 um)     (40 um)
=====================  ==========  ==========

The spares are added after global placement, so the tile's outline is
sized from the synthesized netlist and its start-area rule is judged
without them. Spare flops are clocked from the clock port's net, so the tree
builder gives each a leaf, and each cluster's scan enable joins the leaf of
the base's scan-enable tree nearest to it. The scan enable is held by case
analysis, so no repair buffers a net that the spares alone make long. D and
the scan input are tied low and the outputs stay open, so the flops stay off
the scan chains until an ECO takes one, and a later change touches no clock
or scan-enable net. Gate inputs are tied to the cluster's tie cell, which
drives the 38 inputs of its cluster. A tie cell has no timing arc, so that
net is not timed, and its wire stays within the cluster. Spares, ties and
tie nets are held against repair and resizing.

Spares are named ``spare_cNN_KIND_I`` (cluster, cell kind, index) and ties
``spare_cNN_tie``. The scan checks count idle spare flops apart from the
chains, the structure check sees constant outputs and unread inputs that
drive or read nothing else, and the equivalence check sees registers with
no counterpart in the RTL whose outputs reach no compare point. The spare
list (name, kind, place, idle or taken) goes into the hand-off for later
ECOs.

The spare flops are clocked every cycle. From the flop's clock-pin energy
of about 0.6 fJ a cycle, each adds about 0.7 uW at 1.125 GHz before its
share of the tree, some 0.04 mW in the tile and 0.07 mW in the top. The
power goals of section 11.4 hold with them (run record mend_01).

12.4 ECO 2 in metal
-------------------

The ECO is a scripted stage on the base top's routed database. It finds the
registers of the change by name, the nets by query, and the cluster nearest
the change that has an unused spare of every kind needed, so that one
cluster serves the whole change. It connects the spares, moves bits 4 and 5
of the revision field to their other ties, and routes the touched nets
alone. The cells that it takes are listed below.

======================  =================================================
Spare                   Connection
======================  =================================================
``SDFHx1``              ``strobe_second``: D on the old D net of
                        ``u_trim.trim_stb``, scan input on that register's
                        QN net, its QN to the scan input that
                        ``u_trim.trim_stb`` drove
``AOI21x1``             new D of ``u_trim.trim_stb``: A1 the QN of
                        ``cmt_stb`` (the inverted commit), A2 the new QN,
                        B the QN of ``u_reset.core_rst_n`` (the reset,
                        active high)
``NAND2x1``             not spaced: the QN nets of ``cmt_stb`` and
                        ``u_trim.trim_stb``
``AND3x1``              new D of ``cmt_stb``: its old D and both QN nets
``AND2x2``              new D of ``cmt_host``: its old D and the new D of
                        ``cmt_stb``, since the old D of ``cmt_host``
                        implies that of ``cmt_stb``
``AO21x1``              new D of ``host_pending_q``: its old D, or the old
                        D of ``cmt_host`` while not spaced
======================  =================================================

The nets that the change touches are listed below with the layers of their
base wiring, as the stage found them on the routed base (run record
mend_01). A tap on a buffer tree is the tree's net with a sink nearest the
change, so that a new load joins the tree where it is. The stage adds six
nets of its own: the new QN, the four new D nets and the not-spaced net.

=================================================  ==============
Net                                                Base layers
=================================================  ==============
Old D of ``u_trim.trim_stb``                       M1 to M4
Old D of ``cmt_stb``                               M1 to M3
Old D of ``cmt_host``                              M1 to M4
Old D of ``host_pending_q``                        M1 to M3
QN of ``u_trim.trim_stb``, also the scan input of  M1 to M4
the chain's next register
QN tap of ``cmt_stb``                              M1 to M4
QN tap of ``u_reset.core_rst_n``                   M1 to M4
Tie net of the cluster taken                       M1 to M3
Revision bit 4, tie-high and tie-low outputs       M1, M2; none
Revision bit 5, tie-low and tie-high outputs       M1, M2; none
=================================================  ==============

The plan changes metal 1 to metal 4 and vias 1 to 3 alone, and holds
metal 5 and above: the top routes its clock on M4 to M7, the north and
south pins lie on M5 and the west pins on M4, whose shapes the frozen check
holds. On the first routed base three of these nets had wiring on M5 to M7
(the old D of ``cmt_stb``, which crosses the sequencer region's height, and
the commit and reset taps). The base therefore keeps these nets in M2 to M4
from global routing on, by a layer range that the router and later repairs
keep to. The ECO stage refuses a touched net whose base wiring leaves M1 to
M4 and routes the touched nets in M2 to M4. The router rewires a touched net
whole and may move its neighbours, but only within the changed layers, since
the frozen check holds M5 to M9 and vias 4 to 8. The goal bounds the nets
rerouted at 40: the 18 nets of the change and up to 22 neighbours. The ECO
adds, removes, moves and resizes no cell.

12.5 Clock, scan, reset and hold of the new register
----------------------------------------------------

The new register's clock pin is on a leaf of the base's tree, and its scan
enable on a leaf of the base's scan enable, so neither net changes. It joins
the chain that runs through ``u_trim.trim_stb``, right after it and ahead of
``u_combiner.tag_bin[2][1]``, so the chain grows by one and the design
keeps full scan. The top's segments of the ECO top hold 193 to 195 flops,
and its 32 chains 1,609 to 1,612 flops with the tiles' segments. Its reset
is synchronous, through the same D net as ``u_trim.trim_stb``'s today.

The register stands in the cluster inside the sequencer region, 16.6 um
from ``cmt_stb`` and 20.9 um from ``u_trim.trim_stb``, which stands in the
spine beside the region, 93 um from the south port register. It is on
another leaf, so its hold is measured, not inherited. The changed endpoints
and the scan hops after the ECO, in the layout tool's timer on the ECO
layout's extraction, are listed below in ps (run record mend_01).

=============================================  ========  ========  ========
Endpoint                                       Setup SS  Hold SS   Hold FF
=============================================  ========  ========  ========
``strobe_second`` D                            +447.5    +194.2    +88.9
``strobe_second`` SI (hop from ``trim_stb``)   +655.2    +93.5     +36.6
``u_trim.trim_stb`` D                          +455.3    +158.0    +69.2
``cmt_stb`` D                                  +142.1    +164.7    +74.9
``cmt_host`` D                                 +94.2     +205.9    +93.4
``host_pending_q`` D                           +165.3    +137.6    +58.8
``u_combiner.tag_bin[2][1]`` SI (hop from the  +655.2    +106.5    +45.6
new register)
``u_south.trim_stb`` D                         +523.3    +182.8    +85.2
=============================================  ========  ========  ========

No hold buffer is needed, and the buffers of the cluster stay unused.

12.6 Timing at 888 ps
---------------------

The strobe's path to the south port keeps its register and output net, so
its output budget of 518 ps (section 11.1) is met as in the base: sign-off
gives the ``trim_code`` group, the least of the outputs, +139.1 ps at SS.
The new paths are register to register within the sequencer and trim
units, each with one gate added, and keep at least +94.2 ps at SS. Sign-off
of the ECO top gives +49.3 ps of setup at SS and +18.1 ps of hold at FF over
the whole top, neither on a changed path, and the flat commit strobe to the
eight tiles is timed on the ECO top by the target checks (run record
mend_01).

12.7 Verification of ECO 2
--------------------------

The bench of ECO 2 checks every strobe's shape in every run (two cycles,
one code, two low cycles apart), matches each commit on the strobe's first
cycle, holds a fabric reset across a strobe, sweeps a compute reset so that
it reaches the trim unit in the strobe's first, second and third cycle, and
reads revision 2. The adjacent-commit case sweeps a host commit request from
one cycle before to four after the loop's last commit on release 1.1,
ECO 1, the base and ECO 2. ECO 2's copy of the four-state reset check
counts strobes by their rising edge. The ECO top is judged by sign-off with
its own configuration, the frozen check against the base, the layer
comparison of the two GDS files and every own check of the fast top.
