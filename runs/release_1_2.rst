Release 1.2: the release command with the 1 GHz grade
=====================================================

Release 1.2 is the six 800 MHz configurations and the two configurations of the 1 GHz grade, all with the release bars.
This record gives the release command's run from an empty build folder and what it showed.

The run (release_12)
--------------------

A clean clone of commit a49c52e, with no build folder and an empty home, ran the README's release command with the cores split between the flow and the own checks::

    make -k -j4 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4 SIGNOFF_TOP_CORES=4 \
        PINNED="taskset -c 0-11" CHECK_CORES=12-14

It started at 17:35 and built all eight layouts from nothing by 17:52.
The six 800 MHz layouts came out byte for byte as release 1.1's (final DEF against fresh_release_17's), and the grade's two as build 4 (final DEF against the build that the grade's record runs signed off).
The clone was brought forward to commit 9efa5ba at 18:08, before any sign-off run had compared its figures, a commit that only added the grade bank's recorded figures to runs/signoff.csv and runs/runs.csv.
From 18:08 to 19:13 make was held stopped, so that it started no top run while the grade top's record run (at eight jobs, 19 GB) was on the machine, and a swap file of 16 GB was added at 19:12, because five top runs at once would not fit in its 47 GB; up to 9 GB of it was used.

Seven of the eight configurations gave SIGNOFF PASS with the release bars, each with its record check passing against runs/signoff.csv::

    SIGNOFF PASS collector_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS collector_bank_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS collector_bank_revb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS collector_bank_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS zorilla_rsp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS zorilla_rsp_revb: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS zorilla_rsp_revb_eco: 31 passed; not applicable: antenna, rebuilt, faults

The grade's top run was stopped at 19:32, 19 minutes after it began: runs/signoff.csv had no figures of the grade's top to hold it to, because the grade top's first record run had just failed on a time-out (runs/grade_1ghz.rst), and with four other top runs on the machine its constraint audit would have run past the default 60 minutes again.
The grade's top was then signed off with ``--record`` in a clone of its own on build 4 (grade_top_record), but it has not yet run with the release bars.
Every own check of the four (``own-checks-routed``, ``own-checks-revb``, ``own-checks-revb-eco``, ``own-checks-grade``) printed PASS and no FAIL, the grade's among them (the same figures as in runs/grade_1ghz.rst), and the three comparisons passed, the grade's with release 1.1's second revision included.
make exited 2 after 3 hours 46 minutes, the one error being the stopped run, so the release command has not yet passed all eight configurations.

The grade's top with the release bars (release_12_grade_top)
-------------------------------------------------------------

After the grade top's record had landed, the same clone was brought forward to commit c0bea62 (records, documents and the grade top's ``patience = 6``, which changes no figure), and the grade top's sign-off ran alone on the release run's layouts with the command that the release command gives it, at twelve jobs on the otherwise idle machine::

    signoff run -j 12 --release signoff/zorilla_rsp_1ghz.toml

    SIGNOFF PASS zorilla_rsp_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

Its record check passed on all 19 figures, so the grade's top, built from the empty folder, times, draws and consumes as its record run did.
All eight configurations have now passed with the release bars on layouts built from an empty folder by the release command, but in two runs with a hand between, not in one run of the release command; the release stays open on that item.
