.. ==========================================================================
.. faults_01_trim_polarity.rst   Trim step saturated by the wrong sign
.. ==========================================================================

===========================================================
faults_01: a trim step saturated by the wrong sign
===========================================================

A one-line fault of the trim unit, a step saturated by the OR of its sign
and ``CONTROL.trim_pol`` in place of their XOR, passed every run of the
benches: no case set the polarity with a difference outside 13 bits. The
model's case ``trim_polarity`` (verification plan, section 10.1) now shows
it at the ``trim_code`` ports of every top. No RTL, constraint, flow or
layout changed.

Runs
====

On the development build of commit 2797c66's sources with this change:

- ``make fault-check``: the case on release 1.1 (941 ps), ECO 1 (941 ps)
  and ECO 2 (888 ps) as they stand and on a copy of each with the fault
  applied from ``bench/faults/trim_saturation_sign.patch``, in the
  four-state simulator at two threads, one run after the other: 15 s.
- ``make check-bad-faults``: the table failed on a faulted run's log
  replaced by its clean run's (eco1, "the fault passed") and on a missing
  log (release 1.1, "no log of the faulted run").
- The sign-off command's lock, design, bench, coverage and mutants on ECO 1's
  and ECO 2's configurations, with the case in the run
  ``nyquist+trim_polarity``, at six threads each, side by side.
- The model tests on the released sources and on ECO 1's and ECO 2's copies:
  90, 106 and 116 passed.

Results
=======

=============  ======================  =======================================
Top            Clean run               Faulted run
=============  ======================  =======================================
Release 1.1    BENCH PASS              BENCH FAIL, 11 errors
ECO 1          BENCH PASS              BENCH FAIL, 14 errors
ECO 2          BENCH PASS              BENCH FAIL, 14 errors
=============  ======================  =======================================

Excerpt of the faulted release 1.1 run::

    MISMATCH cycle 4539: trim_code 9537a7f5f812 at commit 0 (cycle 2524), expected b5b9af167a1a
    MISMATCH cycle 7060: trim_code 9537a7f5f812 at commit 1 (cycle 5045), expected b5b9af167a1a
    MISMATCH cycle 7385: post response beat 3 is 000030303, expected 00003030b
    BENCH FAIL trim_code 9537a7f5f812 at commit 0 (cycle 2524), expected b5b9af167a1a (11 errors)

The faulted codes, 18, 32, 31, 61, 39, 30, 19 and 37 in lanes 0 to 7, are
those that the model gives with lane 3's step at -2048 in place of +2047
(``tests/model/test_trim_polarity.py``).

Sign-off command, partial (``--only lock,design,bench,coverage,mutants``)::

    ical_top-eco1       bench 12 runs PASS, 20.7 s of simulation; lines 99.41%, branches 99.19%;
                        mutants 27 of 30 and 19 of 20
    ical_top_fast-eco2  bench 12 runs PASS, 20.5 s of simulation; lines 99.41%, branches 99.19%;
                        mutants 27 of 30 and 19 of 20

The survivors are the four of the verification plan, section 5.2. The draw
put no mutant on the line of this fault.

``make layouts`` then rebuilt both grades from an empty build folder (17
min), and the sign-off command's gate-level simulation
(``--only gatesim``, six threads each, side by side) passed every run on
the synthesized and the final netlists of both ECO tops, the case among
them::

    ical_top-eco1       PASS  gatesim  24 of 24 items passed, 376 s
    ical_top_fast-eco2  PASS  gatesim  24 of 24 items passed, 422 s

The other sign-off checks were not run again: no layout, constraint or RTL
changed, and the whole sign-off of run record mend_01 was made with the
bench before the case.

Checks seen to fail
===================

- The case's own check in the generator and both model tests failed with
  lane 3's skew at -1.5 ps and at -4.5 ps in place of -3.5 ps (first trim
  step not applied).
- The window test failed with its window widened to 14 bits (no lane
  outside it).
- ECO 2's copy with ``eco2/tests_trim_polarity.patch`` taken back failed
  its model test ``test_case_is_reproduced[trim_polarity]``.
- Before the case patches existed, ECO 1's clean run failed on the post
  reads (``ID`` revision), as the released files expect revision 0.
