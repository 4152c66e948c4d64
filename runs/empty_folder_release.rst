The release command from an empty build folder
==============================================

Release 1.1's run showed sign-off on layouts that an earlier command had built, and the parallel release command, run from an empty folder, stopped after the base bank on two faults in make's dependencies (runs/release_1_1.rst).
Commit fa54d12 makes every target create the folder that it writes into and depend on the layouts that it reads.
This record shows the parallel command building every result from an empty folder.

Parallel release run (fresh_release_17)
---------------------------------------

A clean clone of commit 05e67c9, with no build folder and an empty home, ran the README's release command with the cores split between the flow and the own checks::

    make -k -j4 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4 SIGNOFF_TOP_CORES=4 \
        PINNED="taskset -c 0-11" CHECK_CORES=12-14

It synthesized and laid out all six configurations (both revisions at both levels with spares, and the metal-only change of the second revision), wrote the banks' views, ran the sign-off command on the six and the own checks on the three revisions, and exited 0 after 2 hours 28 minutes (8,900 s) on 15 cores.
The last lines of the six sign-off logs::

    SIGNOFF PASS collector_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS collector_bank_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS collector_bank_revb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS zorilla_rsp_revb: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS zorilla_rsp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS zorilla_rsp_revb_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each run's record check passed with the release bars.
Every figure in the six runs' reports equals its row in runs/signoff.csv (release 1.1's records) to the six significant digits that the file keeps, so the layouts built from the empty folder time, draw and consume as release 1.1's did.
The own checks printed no failure and gave the README's figures, among them::

    PASS flat timing func slow: setup WNS 108.7 ps TNS 0.0 ps, hold WNS 38.3 ps ...        (base top)
    PASS flat timing shift fast: setup WNS 911.4 ps TNS 0.0 ps, hold WNS 1.8 ps ...         (second revision after the change)
    PASS clock skew slow: 25.2 ps from the mean at most, bound 30.0 ps ...                  (second revision)
    PASS utilization collector_bank: 50.8% on the base netlist (3507.3 um2 over 6900.2 um2), target 51% within 0.5 points
    PASS channels: widest 11.958 um, at most 12.0 um
    PASS revisions: top pins, outlines, partitions and SRAM placement identical, top build/zorilla_rsp/final.odb against build/revb_eco/zorilla_rsp/final.odb, ...

The banks' sign-off runs ended at 10:11, 10:23 and 10:27 (the run started at 09:40), and the three tops' ran side by side after them, ending between 12:02 and 12:08.
At four cores each, the three top runs held about 26 GB of the machine's 47 GB together (``free`` while they ran), and the largest single process held 9.1 GB.
The base top's run took 6,602 s and ended at 12:04; its constraint audit, which runs on one core, started at 11:16 and was the last part to finish, after the mutants and the drawing check on 161 windows.

Not shown by this run: the layouts were not compared byte for byte with another build here, since this machine held no other; the clean clone of commit 2a77be6 showed that before (runs/release_1_1.rst), and the equal figures above are the check made this time.

The CI run (ci_17)
------------------

``.ci/run`` on a fresh clone of commit 30f3978 (the parallel run's commit plus the first part of this record), with an empty home and nothing of the project beside the clone, passed in 863 s, with the base top's record run below still running on three other cores.

Tops recorded again after the capture reasons
---------------------------------------------

The capture and shift constraints of the three tops and their configurations' reasons changed for the capture procedure (runs/capture_crossings.rst); no constraint command changed.
Each top was signed off again with ``--record`` on the layouts that the parallel run built, in a clone of commit 05e67c9 of its own whose build folder was that run's, with the banks' runs of the parallel run beside it for the levels check::

    signoff run -j N --record --out OUT signoff/TOP.toml

    SIGNOFF PASS zorilla_rsp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS zorilla_rsp_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS zorilla_rsp_revb_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Each wrote its figures to runs/signoff.csv (16 for the base top, 17 for each of the others), and the file came out byte for byte as committed, since every figure equals release 1.1's record to the digits that it keeps (top_capture_record, revb_top_capture_record, eco_top_capture_record).
The banks' constraints did not change, and their runs were not recorded again.
