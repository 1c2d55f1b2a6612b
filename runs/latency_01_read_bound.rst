.. ==========================================================================
.. latency_01_read_bound.rst   Read-latency bound over every count and phase
.. ==========================================================================

==============================================================
latency_01: the read-latency bound over every count and phase
==============================================================

The interface specification, section 6, bounded the last response beat of
a read of N words by 3 N / 2 + 5 ``fab_clk`` cycles after its header, from
a measurement of coefficient reads of N = 1, 2, 4, 8 and 16 words. Snapshot
words take longer at 8.5 GS/s, and a snapshot read of 256 words can take
414 cycles, over the 389 of that bound. The measurement was widened to every
count and both kinds of word, and the section now gives the bound that it
found to hold. No RTL, constraint, flow or layout changed.

Measurement
===========

``make latency-figures`` on the development build of commit ff01dff's
sources with this change, on ECO 1's copy at 8.5 GS/s (``clk`` 941 ps) and
ECO 2's copy at 9.0 GS/s (888 ps), ``fab_clk`` 4.0 ns in both, the loop
stopped and ``m_axis_tready`` high. Each read went alone, with its header
offered at each phase of ``fab_clk`` to ``clk`` once (941 phases at 941 ps,
111 at 888 ps). Register reads began at the first coefficient address and
snapshot reads at ``0x19EA``; N ran over every count from 1 to 256. The
bench failed a read over read_num N / read_den + read_offset. The 20
simulations (two threads each, seven at a time) took 12 min 42 s, and
``scripts/latency_figures.py`` wrote ``bench/latency_figures.txt`` and
``bench/latency_reads.csv`` from their logs. The same target on a clean
checkout of commit 98c44a3, run after its CI, wrote both files again byte for
byte in 11 min 12 s.

Results
=======

A first run against 13 N / 8 + 5 failed on ECO 1's snapshot reads of 3, 6
and 11 words, which took 10, 15 and 23 cycles; every other count of every
kind and grade stayed within it. A second run against 13 N / 8 + 6 passed
everywhere. The longest reads, in ``fab_clk`` cycles:

=========  ====================  ====================  =============
N          8.5 GS/s              9.0 GS/s              13 N / 8 + 6
           register / snapshot   register / snapshot
=========  ====================  ====================  =============
1          6 / 6                 6 / 6                 7
3          9 / 10                9 / 9                 10
6          14 / 15               14 / 14               15
8          17 / 18               17 / 17               19
11         21 / 23               21 / 21               23
16         29 / 31               29 / 29               32
64         101 / 107             101 / 101             110
256        389 / 414             389 / 389             422
=========  ====================  ====================  =============

The least offset that holds with the slope 13 / 8 is 6 for ECO 1's
snapshot words, reached at N = 3, 6 and 11, and 5 for the other three sets.
The pending set's bin words began in cycle K + 410 of each loop commit at
both grades, as before.

Checks of the measurement
=========================

The figures script was run by hand on copies of the passing logs, each
changed in one way, and failed each time: a count left out (N = 200 of
ECO 1's snapshot reads), a count timed at 940 phases, a read line it could
not parse, the bin-start log left out, a bin start of K + 411, a count timed
twice, and a bound given that differs from the one the bench printed. It
also failed on the first run's logs, on the failed bench verdict. The bench
failed on a read kind it does not know and without its settings.

Not measured
============

- Reads with the loop running. By the RTL, a register read takes the same
  path then, a snapshot read waits for a capture (the collision table's
  row) and takes one cycle from a replay; none of these was timed.
- Reads whose words run from register addresses into the snapshot
  addresses (``0x0FFF`` to ``0x1000``); the bound is stated for reads of
  one kind.
- A stalled ``m_axis`` or requests queued behind the read.
