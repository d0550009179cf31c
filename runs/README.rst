Runs
====

``runs.csv`` holds one row per flow run: the level, the stage reached, setup
and hold slack at the slow and fast corners where known, total negative
slack, global-route overflow, router DRC count and cell area. A short record
(``.rst``) beside it describes each run that decided something, failed runs
included. Figures name the commit of the RTL and scripts that made them.

``signoff.csv`` holds the main figures of each level's last sign-off run,
which the sign-off check ``record`` compares with the next run. It is
generated: ``python3 scripts/record_figures.py LEVEL
build/signoff/LEVEL/report.json`` replaces a level's rows with that run's
figures (runs 24 and 25 at present).

RTL freeze
----------

The RTL was frozen at commit 1e45a99, the RTL that runs 13 and 14 of the
top and the next partition run synthesize. ``rtl_freeze.csv`` records the
digest of the files under ``rtl/`` for that commit, and
``scripts/check_rtl_freeze.py``, which CI runs, fails when the RTL no longer
matches the last row. A later change adds a row with its commit and the
report, review finding or failing test that calls for it, and the commit
message names the same reason.

Two changes have been recorded since. At commit c4c65e8 the frequency
combiner's arctangent takes one micro-rotation a stage instead of two,
because run 22's sign-off missed setup by 129.9 ps at SS on its fourth stage
and the ECO on the routed top reached only about -77 ps. The arctangent is
7 cycles longer, so ``LOOP_LATENCY`` is 32 and the cases were made again.
The partition's logic is unchanged, but ``rtl/cpr_pkg.sv``, which both
levels read, carries the new ``LOOP_LATENCY``. Runs 29 onwards took it.

At commit 52bb77a the combiner's averaging loop takes one carry chain
instead of two, because run 29's sign-off missed setup by 201.0 ps at SS on
it with its cells nearly all SLVT. The update forms average - (average >>>
a) + (scaled >>> a) with a rounding bit in a carry-save stage, which is
the same value modulo 2**44, and the exponent's register stage moved into
the combiner with the shift select decoded. Latency and outputs are
unchanged, so the cases stand. Runs 30 and 31 took it
(``run30_average_loop.rst``).
