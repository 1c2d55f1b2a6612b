.. ==========================================================================
.. model.rst   Reference model datasheet
.. ==========================================================================

==========================
Lindi-ICAL reference model
==========================

1. Design
=========

The reference model in ``model/`` is a Python 3.11 package that computes,
bit for bit, what the block of the Lindi-ICAL specification does. All of the
block's arithmetic is done on Python integers with the operators of the
specification, section 1.1. numpy is used only to synthesize the converter's
analog input and to take spectra. The model is the source of the expected
values in ``tests/cases``, which the top-level testbench compares against the
RTL.

The package is split by unit as listed below.

==================  ===========================================================
Module              Content
==================  ===========================================================
fixed.py            rne, sat, wrap and asr
corrector.py        Regressors, corrected sample and snapshot word (2.1, 2.2)
goertzel.py         Recursions, result formation and leakage removal (2.3)
binset.py           Bin coefficients, window terms, kernels, twiddles (2.4, 4.3)
cordic.py           Rotation and vectoring CORDIC (4.2)
tile.py             Results of one lane, correlation and steps d_j (2.6)
combiner.py         Twiddle, mean, V, back rotation, trim steps, magnitude
stepper.py          Zero-sum distribution with rotation u and the range check
tracker.py          Frequency estimate, clamp and kept phase (4.1)
loop.py             Calibration state and the arithmetic of one update
ical_model.py       Cycle-level block: sequencer, snapshot memory, register
                    map, events
packets.py          AXI4-Stream packets (interface specification, section 3)
stimulus.py         Converter with per-lane mismatch and trimmable delay
analysis.py         Image levels from a full-rate spectrum
convergence.py      Closed-loop runs over hundreds of updates
gen_cases.py        Testbench case writer
==================  ===========================================================

2. Operation
============

The tests of the model, the case writer and a convergence run are started
from the repository root as follows::

    python3 -m pytest tests/model                 # about 35 s
    python3 model/gen_cases.py                    # all cases, about 30 s
    python3 -m model.convergence --scenario repeating --updates 300

The test suite checks every formula on hand-worked values (ties, saturation,
x = -2048 and 2047), the CORDIC against its accuracy bounds (12 LSB of Q2.16
for rotation, 10 LSB of a 2^-16 turn for vectoring at magnitudes from 2^12),
the zero-sum property for every rotation u, the schedule, the commit rule,
the packet rules, a 30-update convergence run, and that every committed case
is reproduced byte for byte.

3. Cycle model
==============

``IcalBlock`` steps one stimulus cycle at a time. A sample on ``adc_data`` in
cycle t is corrected with the coefficients active in that cycle and appears
12 cycles later. While ``adc_valid`` is low, ``cor_data`` keeps its last valid
value (0 after reset). A capture takes 256 consecutive valid samples and
restarts at word 0 on an invalid one. The next commit takes effect on the
sample 275 + 256 R + CL cycles after the capture start, where CL follows the
RTL package (198 for ``ENGINES`` = 3, so 2,521 cycles). ``trim_stb`` is high
3 cycles after that sample, and the next capture starts with it.

The update lengths that follow from the package are listed below.

=======  ==  ===  ==================
ENGINES  R   CL   Commit to commit
=======  ==  ===  ==================
2        12  216  3,563
3        8   198  2,521
4        6   191  2,002
=======  ==  ===  ==================

Each event of a case is applied in its cycle. A snapshot read inside a
replay delays the commit by one cycle, a host commit lands on the next loop
commit, and a compute reset returns the block to its reset state. The model
refuses an event that lies too close to a commit or a replay's end for the
result to be independent of the crossing latency.

4. Converter model
==================

The convergence runs and the running cases drive the model from
``stimulus.Converter``: a sum of tones sampled by eight sub-converters, lane
p at full-rate time 8 t + p, each with its own offset, gain error, second-
and third-order terms and timing skew, 0.3 codes of Gaussian noise, and
rounding and clipping to 12 bits. The mismatch of every run below is drawn
with seed 7 from the ranges in the table.

================  ==================  ==========================================
Item              Value               Note
================  ==================  ==========================================
Offset            +-6 codes
Gain              +-1 %
Second order      +-2e-6 per code     x += h2 s^2
Third order       +-3e-9 per code^2   x += h3 s^3
Skew              +-2.5 ps            0.021 of a full-rate sample
Trim step         0.25 ps per code    A higher code samples later
Trim latency      16 cycles           From ``trim_stb`` to the first sample
                                      taken with the new code
================  ==================  ==========================================

5. Default settings
===================

The settings below are those of every run in section 6 and of the
workload case. The loop gains per update are given for a carrier of
amplitude A = 1,400 codes at 655 MHz. The gain of c1 scales with A^2, and
the trim gain with A^2 and the analog carrier frequency, so that it reaches
0.9 for the 5.0 GHz carrier of the nyquist run, which still converges.

==================  =============  ===========================================
Register            Value          Loop gain
==================  =============  ===========================================
STEP_SHIFT sh_0     5              0.11 (c0, offset)
STEP_SHIFT sh_1     21             0.10 (c1, gain)
STEP_SHIFT sh_2     17             Second-order term, slower than c1
STEP_SHIFT sh_3     16             Third-order term, slower than c1
TRIM_SHIFT          22             0.12 at 655 MHz, 0.9 at 5.0 GHz
TRACK_SHIFT         15             0.62 (8 Dc / 2^15)
MAG_THRESH          2048           Carrier of 180 to 256 codes
WINDOW              20000          +-40 kHz, inside the +-105 kHz pull-in
==================  =============  ===========================================

6. Convergence
==============

Each run below starts from zero coefficients and trim codes 32, runs 300
updates of 2,521 cycles without stalls, and measures the images in a
16,384-sample full-rate record of the corrected output (Blackman window). The
table gives the largest interleave image of each order in dB below full
scale: offset images at k fs/8, images of the fundamental at k fs/8 +- f, and
those of its second and third harmonics. The carrier is 1,400 codes, with a
220-code tone at 0.2333 fs and, in the general run, a 160-code tone at
0.3417 fs.

The results are listed below with the command of each run.

==========================  ======  ======  ======  ======  ======  ======  ======  ======
Run                         Offset          Fundamental     Second          Third
--------------------------  --------------  --------------  --------------  --------------
\                           before  after   before  after   before  after   before  after
==========================  ======  ======  ======  ======  ======  ======  ======  ======
general, 0.0771 fs          -55.0   -73.3   -52.6   -75.8   -69.6   -83.7   -71.5   -84.2
repeating, 2600/20168 fs    -55.1   -74.2   -48.1   -70.9   -69.4   -83.7   -71.7   -82.8
nyquist, 0.59 fs            -55.0   -74.1   -35.7   -58.8   -69.0   -83.6   -71.1   -84.1
repeating, no removal       -55.1   -54.6   -48.1   -53.5   -69.4   -59.9   -71.7   -60.8
==========================  ======  ======  ======  ======  ======  ======  ======  ======

The runs were made with::

    python3 -m model.convergence --scenario general --updates 300 --every 50
    python3 -m model.convergence --scenario repeating --updates 300 --every 50
    python3 -m model.convergence --scenario nyquist --updates 300 --every 50
    python3 -m model.convergence --scenario repeating --updates 300 --every 50 --no-leakage-removal

The repeating carrier advances by a whole number of turns between two
captures (8 x 2,521 x 2,600 / 20,168 = 2,600), so its window leakage is the
same in every update. With the leakage removal of the specification, section
2.3, its images fall as far as those of the general carrier. Without it, the
offset images do not fall and the distortion images rise by about 10 dB,
because the carrier's spread into DC and the harmonic bins differs from lane
to lane and the loop settles on it.

The nyquist run samples a 5.0 GHz carrier, programmed as its image at
0.41 fs with the trim polarity bit set. Its fundamental images are limited
by the 0.25 ps trim step, which at 5.0 GHz leaves up to 3.9 mrad of phase
per lane. With the polarity bit clear (``--clear-polarity``, 50 updates)
the codes run out to 15 and 60 and the fundamental images rise to -24.3 dB.

The general run continued to 1,000 updates gives -72.8, -73.5, -80.0 and
-99.8 dB. The offset images stay near -73 dB, where the leakage of the two
other tones into the DC bin, which changes from capture to capture, leaves
c0 moving by a few LSB of 2^-10 code. The fundamental images are held near
-75 dB by the trim step at 655 MHz.

7. Limits
=========

The model does not time the clock-domain crossing or the depth of the reset
synchronizers and tree, so the cases keep every timed result away from them
(the case descriptions give the margins). The sequencer state in
``STATUS`` bits 15:8 is only modelled as 0 (stopped) and 3 (waiting in
capture), the two states in which a case ends. A snapshot read during a
capture or a combine, a host commit in the cycles just before a loop commit,
and a change of ``CARRIER`` while the loop runs are not modelled.
