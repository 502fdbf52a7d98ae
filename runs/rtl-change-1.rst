RTL change 1: tile logic that the engine never exercises
========================================================

The tile carried two functions that no input at the engine's ports can
reach. A command arriving while a pass ran was ignored and set TILE_FLAGS
bit 0, and a FOLD, EVAL or BIND_EVAL pass with a count of zero ended at
once with cmd_done and no sums. Whole run signoff-tile-7 showed the cost:
the tile's mutants 20 and 21 (the flag's clear and write logic) were
caught only by the tile's own bench, so the top-level testbench alone
reached 83.3% of the tile's mutants, under the 85% that binds at a release,
where an extra bench does not count.

Reachability
------------

We read the round sequencer (``rtl/engine/peacock_round_sequencer.sv``).
It sends a command to a tile only from IDLE on an accepted start, from FOLD
once every tile has raised cmd_done, from SETTLE after the round's total has
been taken (every tile's sum_valid, which comes with its cmd_done), and from
BIND and GATHER once the pending tiles have raised cmd_done. A tile clears
busy in the cycle after cmd_done, and the command reaches it two cycles
after cmd_done, so it always finds the tile idle. ABORT clears busy in the
cycle it arrives. The counts it sends are 2^(n-4) for FOLD and EVAL,
2^(n-4-r) for BIND_EVAL, and 1, 2, 4 or 8 for tile 0's last rounds, never
zero (BIND_LAST ignores its count).

Change
------

- ``peacock_tile_node``: TILE_FLAGS and its write-1-to-clear logic are
  removed. Offset 2 of a tile's window now gives the error response, like
  any other unmapped register.
- ``peacock_tile_control``: a command starts a pass without looking at
  busy, and the count-of-zero branch is removed. Two assertions
  (command_between_passes, count_not_zero) check the engine's side of the
  rule in every RTL run at both levels.
- The specification (``doc/interface.rst``, Tile commands and the register
  map) states the rule in place of the flag. The top-level testbench now
  expects the error response at offset 2, and the tile's bench drops its
  stray-command and count-zero cases.

Runs
----

``signoff run --only lock,design,bench`` on both levels after the change:
14 of 14 bench items at the tile, 15 of 15 at the engine, with the same
figures as before (fold 32,768, round 415, job 66,518 cycles). Neither new
assertion fired in any run.
