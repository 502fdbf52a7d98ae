Mutants 1: survivors on the current RTL, round timing and latency checks
========================================================================

Commit a87d610 removed tile logic that the engine cannot reach, so we drew
the mutants of both levels again before writing tests for the earlier
survivors. Every run below used ``-j 3`` or ``-j 4`` and its own folder
under ``build/signoff-runs/``.

Draw on the current RTL
-----------------------

Runs mutants-engine-1 and mutants-tile-1 (``--only
lock,design,bench,coverage,mutants``, commit a87d610) passed every item.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1253 s        (engine)
   PASS  mutants      2 of 2 items passed, 798 s         (tile)
         note: all: 86.7% by the design's own bench alone, which is what binds at a release
         note: control: 90.0% by the design's own bench alone, which is what binds at a release

======  ==========================  ==========================  ======
level   all modules (bar 85%)       control logic (bar 70%)     run
======  ==========================  ==========================  ======
tile    26 of 30, 4 survivors       18 of 20, 2 survivors       mutants-tile-1
engine  27 of 30, 3 survivors       15 of 20, 5 survivors       mutants-engine-1
======  ==========================  ==========================  ======

The tile's own bench caught no mutant that the top-level testbench missed,
so the figures are the same with and without it. Of the survivors named
before the change, engine 92 and 99 survive again under the same numbers,
engine 109 is now 108 (the same finish term of tile 2), engine 98 was set
aside by the sign-off's rule and redrawn, and tile 108 is gone with the
removed code. We traced each survivor and found none that an input at the
engine's ports can show. The reasons are listed in the verification note,
section Mutants and coverage. No test was added for them.

Round timing and latency checks
-------------------------------

The testbench's round bounds were those of three multipliers with 40 cycles
of slack. It now takes the four multipliers that are built (2G + 24 for a
round of G groups, G + 2 for the step between rounds), and two RTL
assertions bound the latency from the last accumulator update to
round_valid. Run faults-engine-2 (``--only lock,design,bench,faults``,
commit 1c67672) passed the bench in 15 of 15 items, with 14.5 s of
simulator CPU time over the eleven runs, and each of the three faults
failed the bench:

====================  =========================================  =================================
fault                 change                                     first failure
====================  =========================================  =================================
round_latency_limit   engine limit 9 to 7                        round word 8 cycles after the last
                                                                 accumulator update, more than 7
sum_latency_limit     tile limit 3 to 2                          sum_valid 3 cycles after the last
                                                                 accumulator update, more than 2
three_multipliers     tile built with MULTIPLIERS = 3            round 1 word came 172 cycles after
                                                                 its challenge, more than 152
====================  =========================================  =================================

.. table:: Workload round latencies, rounds 1 to 7 (cycles)

   ====================  ==============================  ===========================
   tile                  latencies                       former bound of round 1
   ====================  ==============================  ===========================
   four multipliers      151, 87, 55, 39, 31, 27, 25     190
   three multipliers     172, 98, 60, 42, 32, 28, 25     190
   ====================  ==============================  ===========================

Repeat with the new checks
--------------------------

Runs mutants-engine-2 and mutants-tile-2 (commit 18afbc7) repeated coverage
and mutants with the new testbench and assertions. The draw, the survivors
and the figures were the same as in the first pair. No mutant moved from
survived to caught, because each survivor changes nothing that a port
shows, and no run failed without a mutant.

=================  ===================  ===================  ================  =====================
run                all modules          control logic        lines, branches   bench CPU (11 runs)
=================  ===================  ===================  ================  =====================
mutants-tile-1     26 of 30             18 of 20             99.7%, 97.5%      \-
mutants-tile-2     26 of 30             18 of 20             99.7%, 97.5%      10.8 s, own bench 1.5 s
mutants-engine-1   27 of 30             15 of 20             99.4%, 98.3%      \-
mutants-engine-2   27 of 30             15 of 20             99.4%, 98.3%      14.7 s
=================  ===================  ===================  ================  =====================

Open
----

- The gate-level runs, the whole sign-off and a release run were not
  repeated after these commits. The netlists do not carry the new
  assertions, and the engine's check reads only the tiles' sum_valid ports.
- The engine's latency figure of 8 cycles is its measured 5 plus the tile's
  asserted bound of 3, not one measurement from end to end. Each tile's own
  measured part is 3 in every run.
- The testbench states MULTIPLIERS = 4 itself, since it may not read the
  tile's parameter. A tile built with another value fails the round bounds,
  as the three-multiplier fault shows, until the testbench is changed with
  it.
