# Time of make test

`.ci/run` took 31 minutes on a clean checkout of 0405066 on an otherwise idle machine, against the
20 minutes aimed at. The simulation steps of `make test` ran one after another, and the top-level
testbench build alone took 8.4 minutes, because Verilator made only two C++ groups for `-j 2` and
the group holding the testbench's initial block (one 60,000-line function with every case inlined,
177 s at -O1 by itself) compiled for 6.5 minutes.

## Where the time went

One run from an empty build folder at df69f9c with `JOBS=3`, load average 5 to 11:

| Step | Wall time (s) |
|---|---|
| reference model build | 13 |
| ref-check | 52 |
| tb-selftest | 29 |
| lint | 49 |
| reftest | 52 |
| unit (build 262, runs 128) | 390 |
| unit-sdram | 40 |
| unit-flow-cases (build 134, cases 13) | 147 |
| top-level testbench build | 502 |
| 33 top-level cases | 842 |
| pins | 40 |
| mutation | 158 |
| test-fpga, beside the others | about 360 |
| total | 2,315 |

## Fix

`make test` builds the reference model once, because several steps link it from sub-makes of their
own, and then runs the top-level testbench and the other simulation steps in one make with
`-j$(JOBS) -k --output-sync=recurse`. Every step runs to its end, prints its output in one piece
when it ends, and any failure fails the run. The top-level build uses 6 jobs and 16 output groups,
so the large file sits in a group of its own, and it passes its job count to Verilator's own make,
which under a parent jobserver otherwise compiled one file at a time (665 s instead of 341 s).
`JOBS` now defaults to 12 and `TB_JOBS` to 6. The mutation step leaves `__pycache__` out of its
copies, since Python can write there from a step running beside it.

A scratch copy with a lint warning and a failing check in the synchronizer testbench (and three
top-level cases) ran every step to its end, printed "lint warnings", "unit tests failed: sync" and
"simulation checks failed", and exited with status 2.

## Runs

| Run | Settings | Load | Wall time | Result |
|---|---|---|---|---|
| df69f9c, steps in order | `JOBS=3` | 5 to 11 | 38 min 35 s | all pass |
| 7bf0d86, steps side by side | `JOBS=3 TB_JOBS=3` | 3.5 to 9 | 24 min 59 s | all pass |
| 29fbf5e, with the two new top-level cases and the flow case | defaults (12, 6) | up to 23 | 19 min 29 s | all pass, 35 top-level cases |
| `.ci/run` on a clean clone of abb3c0f | defaults (12, 6), empty HOME and build folder | 2 to 13 | 10 min 32 s | all pass, 35 top-level cases |
| `.ci/run` on a clean clone of 32a204e | as above | not recorded, with a four-state compile beside it | 11 min 56 s | all pass, 35 top-level cases |

The last run shared the machine with a four-state compile, a flow engine run, a unit self-test
and several other builds. The testbench's cases are still inlined into one initial block, whose
compile is the longest single job, and the cases start in list order rather than longest first.
A CI system that stops a job after some minutes without output would stop this one, because the
cases' output is printed only when the step ends.
