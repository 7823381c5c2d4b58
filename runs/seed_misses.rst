===========================
Listed misses of the seeds
===========================

1 Cause
=======

The seed regression of releases 1.6 and 1.7 (``make compact-seeds``, ``make
sram64-seeds``) lists ``+test=random`` at seeds 2 and 8 as misses, because
the test's drain bound cannot be met after CREDIT_INIT is set to 2 or 4
while requests queue (test plan, section 4.4). Up to commit bcf20bf the
regression matched a failing run against the list by test and seed alone.
Any failure at those two seeds (a wrong value, a lost or repeated result, a
hang caught by the timeout, a crash) was printed as MISS and the regression
passed. These two runs carry the return buffer, credit and drain traffic at
small CREDIT_INIT, so a fault there could pass CI unseen.

2 Fix
=====

Each listed miss now carries the one error that its log may hold, as a
regular expression over the message of each ERROR line (``buffer took N
cycles to drain, bound M`` for both). ``scripts/seeds_verdict.py`` accepts a
listed run only if its verdict is FAIL, its log names its test and seed and
ends in one BENCH FAIL, the bench's count of errors equals the ERROR lines
printed (the bench prints the first 40), and every printed error matches.
Any other listed run fails the regression with the reason. The bench files
are unchanged.

``make compact-seeds-selftest`` gained a second part. It builds release
1.6's copy with ``tests/faults/seeds_depth_one.patch``, which makes NONE
tiles return 3F800001 in place of 3F800000, runs ``+test=random`` at seeds 2
and 8, and passes only if the regression fails both runs on that depth.

3 Runs
======

The runs below were made on the working tree before commit (the planted
fault and the timeout at the release 1.6 copy), with the regression of
bcf20bf and with the new one.

=====================================================  ==================================  ==================================
Case                                                   Regression of bcf20bf               New regression
=====================================================  ==================================  ==================================
Release 1.6, every entry at seeds 1 to 8               PASS, 86 of 88, two MISS            PASS, 86 of 88, two MISS
Release 1.7, every entry at seeds 1 to 8               PASS, 86 of 88, two MISS            PASS, 86 of 88, two MISS
Wrong NONE depth, random at seeds 2 and 8              PASS, both printed as MISS          FAIL, both on the depth
Release 1.6, random at 2 and 8, 0.3 s timeout          PASS, both TIMEOUT printed as MISS  FAIL, both TIMEOUT
=====================================================  ==================================  ==================================

A line of the new regression on the planted fault reads::

    compact-seeds: FAIL random seed 2: listed miss, but an error other than
    the listed one: wave 0 (seq 0, tile 00, mode 0, mask ffff) lane 0 pixel
    73 sample 3: depth 3f800001 stencil 00, expected 3f800000 00

The verdict script was also run by hand on copies of the seed 2 log of
release 1.6. With one of its two ERROR lines removed it failed (2 errors
counted, 1 printed). With the seed in its NOTE line changed it failed (the
log does not name test random at seed 2). A listed miss given with no error
was refused. The unchanged log passed as the miss.

4 Not checked
=============

The listed error names the kind of failure and not its figures, so a fault
that only lengthens the drain at seeds 2 and 8 still passes as the listed
miss. Errors beyond the first 40 of a run are not printed, so such a run is
refused rather than read.
