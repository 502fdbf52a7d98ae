Peacock-SCE verification
========================

The engine is verified against the Peacock-SCE interface specification by
one self-checking top-level testbench, a bit-exact reference model, the RTL's
own assertions and a few checks of our own. The sign-off command runs the
testbench on the RTL and on both netlists of each level, measures coverage
and draws mutants. The tile is tested where it stands, inside the engine, so
both levels share the one testbench.

Reference model
---------------

``model/peacock_model.py`` folds both operands, runs every round and the
final binding for lengths 4 to 11, and writes each case into
``tests/cases/`` (tables, challenges, expected round words and the stream's
seed). It computes every job twice, directly and in the tiles' order of work
with the 64-bit deferred-reduction accumulator, and holds both to the
sumcheck identity: g0 + g1 of every round equals the previous round's
polynomial at its challenge, and the final a(rho) and b(rho) equal the
multilinear extensions of the folded vectors. ``--corrupt`` was seen to fail
the check on a changed round word. The stream itself is not stored. Both the
model and the testbench draw it from xorshift64 on the case's seed, as the
model's docstring describes.

Testbench runs
--------------

Every run checks the ports in every cycle where the specification defines
them (valid held with its data until accepted, chal_ready only while a
challenge is awaited, s_axis_tready low outside a fold and the drain, idle
ring words well formed), and every ring request against its one response.
Each run ends with BENCH PASS or BENCH FAIL and has a watchdog.

==================  ==========================================================  ===============
run                 content                                                     review rows
==================  ==========================================================  ===============
``workload``        one job at length 11 against the model, full stream rate;   R1, R2, R3
                    prints ``fold_cycles``, ``round_cycles``, ``job_cycles``
                    and checks each round against the schedule's bound
``lengths``         jobs at lengths 4 to 10 back to back
``gaps``            stream gaps at every phase of a group and a row             R1, R2
``backpressure``    round_ready low, challenges early and late, random tvalid
``tlast``           early and missing tlast on A and B, the drain, refused      R4, S1
                    start, recovery, a length mismatch, a table read and a
                    table write in each cycle of a window around an abort
                    early in block B
``refused``         CTRL during a job, start during a job, bad length, table    R4, R6, S3
                    reads and writes in each fold and in the rounds, unmapped
                    and read-only addresses
``noncanonical``    elements, table entries and challenges of p, 2^31 and
                    2^32 - 1
``ring``            hop counts, free slots, full queue and retries, order,      R5
                    every tile register
``reset_clk``       rst_n alone for 32 cycles during fold A, fold B, an         R4, R5, R7, S2
                    offered round word, an awaited challenge and queued ring
                    requests; offers in the first cycle after the reset
``reset_ring``      ring_rst_n alone for 12 cycles at 18 points of a ring       R5
                    transfer with a job running
``reset_both``      both resets together and overlapping at their minimum       R5, R7
                    lengths after random traffic, then a job
==================  ==========================================================  ===============

Round timing
------------

Every job of every run bounds its rounds r from 1 to n - 4 by the tile as
built. The testbench takes MULTIPLIERS = 4 and gives a round of G groups
max(ceil(7G / MULTIPLIERS), 2G) cycles for its groups and 24 fixed cycles (derived in the plan, section Round datapath), so its word must
follow the challenge within 2G + 24 cycles. The step from a round of G/2
groups to one of G groups may take the groups' difference and 2 cycles
more, G + 2 as built. Each job prints its round latencies. The workload's
are 151, 87, 55, 39, 31, 27 and 25 cycles, exactly 2G + 23.

The fault ``three_multipliers`` builds the tile with three multipliers, at
the rate of three groups in seven cycles. In run faults-engine-2 its
workload rounds took 172, 98, 60, 42, 32, 28 and 25 cycles, and the
``workload`` and ``lengths`` runs failed (172 cycles against 152 for round
1). The former bounds, ceil(7G/3) + 40 and ceil(7G/6) + 2, passed the same
rounds (190 allowed for round 1, and a step of 74 against 77).

Round latency
-------------

A tile's final accumulator update reaches the round word in eight cycles,
three in the tile and five in the engine, and nine are allowed. Two RTL assertions check it
in every round of every run:

- Each tile counts the cycles from its last accumulator or bound-register
  update to sum_valid and fails above three (``sum_latency_bound``).
- The engine counts the cycles from the last sum_valid of any tile to the
  rise of round_valid, adds the tile's three and fails above nine
  (``round_latency_bound``).

Each prints its largest value when it grows, for example
``round latency 8 cycles (5 from the tiles' sums), the largest so far``.
The engine's figure is its measured part plus the tile's bound of three,
not one measurement from end to end. Each tile prints its own measured
part, which is 3 cycles in every run. Neither check reads a signal of
another module, because a hierarchical reference into a tile would not
resolve where the tile is a netlist. The engine's part reads only the
tiles' sum_valid ports, so it also applies in the tile's gate-level runs,
which were not repeated for this change. The faults ``round_latency_limit`` (limit
seven) and ``sum_latency_limit`` (limit two) must each fail the bench. In
run faults-engine-2 both failed in every run with a round word (``round
word 8 cycles after the last accumulator update, more than 7`` and
``sum_valid 3 cycles after the last accumulator update, more than 2``),
and without a fault every run printed 3 cycles for each tile and 8 for the
engine.

RTL assertions
--------------

The RTL asserts R1 and R2 in the feeder (no landing macro read and written in
one cycle, a staged word used in full before it is overwritten), the tile's
RF port asserts that one address is never read and written in one cycle, and
the tile's control asserts that no two schedule tokens claim one resource.

Our model of the register-file macro (``models/fakeregfile_128x64.sv``)
asserts the same rule at the macro's own pins, where the macro gives no
defined result. The check arms once the read port has been idle for eight
cycles, as it is in a reset, so a random start is not judged before the
reset. It used to arm only once both ports had been idle, so a write enable
that never fell kept it off; the engine mutant that holds one register
file's write enable at 1 survived that way, and it now fails the
``lengths``, ``refused`` and ``workload`` runs (a built copy of the mutant
bench, mutant 22 of run signoff-engine-2's draw). All eleven runs pass
without a mutant.

Own checks
----------

- ``make reset-xcheck`` runs a length-4 job from an unknown state in four
  states, offers round 0 with round_ready low, holds rst_n low for 32 cycles
  and requires every control output known and round_valid low afterwards.
  A scratch copy without the reset in the clock-gate enable was seen to
  fail it. ``make reset-xcheck-random`` repeats it from random register
  values, since an unknown clock-gate enable passes edges in four states.
  ``make reset-xcheck-netlist`` runs the same bench on the engine's netlist
  from its final DEF, with the tiles' netlist from theirs.
- ``make equivalence-final`` proves the engine's hand-off netlist against
  the RTL, with scan_en held low and the scan outputs removed on both sides.
- ``make scan-flush-LEVEL`` traces every chain of a level's stitched netlist
  and shifts a pattern through it, counting the inversion of each scan flop
  and inverter. ``make scan-flush-bad`` must see chain 1 of the case
  ``tests/cases/scan_broken`` fail and the others pass.
- The floorplan, slice and placement-gate checks are described in the plan.
  Each is seen to fail on a damaged copy of the placed database
  (``make check-bad`` and ``make gates-bad``).
- ``make tile-multipliers`` runs the tile's bench on the tile set to 2 and
  3 multipliers (section Tile bench), and ``make tile-multipliers-bad`` must
  see it fail on a damaged tile control.
- ``make long-nets`` counts the nets that the router holds to M6 and M7 and
  fails on one with a connected run of lower-layer wire over 2.5 um.
  ``make long-nets-bad`` lays a rule net's longest M6 piece again on M4 and
  must see the check fail and name that net.

Speed grades
------------

Both grades run the same locked testbench and cases. Sign-off adds
``+period_ns`` from the design description of the configuration, so the
1.1 GHz configurations (``designs/*_1p1ghz.json``) run every bench run,
the workload of the power check among them, with clk at 909 ps, and the
1.0 GHz ones at 1,000 ps. The RTL is the same in both grades, so the
mutants, coverage and faults of the one grade stand for the other, and
each configuration runs them all the same. Flat timing runs in func mode at
1,000 and 909 ps and in shift mode once, since the shift SDC is the same in
both grades.

Tile bench
----------

``tb/peacock_tile_tb.sv`` drives the tile alone at its ports, with its own
register-file models and field arithmetic, and counts for the tile's
coverage and mutants as an extra bench. It was written with the tile RTL,
not from the specification alone, so it stands beside the top-level
testbench and does not replace it. It covers aborts at random points of
every pass and each pass at every length. It does not count at a release.

The plan allows MULTIPLIERS from 2 to 4, and each value has schedules,
phases and launch gaps of its own in ``rtl/tile/peacock_tile_pkg.sv`` and
``rtl/tile/peacock_tile_control.sv``. Sign-off builds the tile with 4, where
each pass has a single phase, so the code of 2 and 3 is driven by no sign-off
bench and no mutant in it can show at the tile as built. ``make
tile-multipliers`` runs the tile's bench unchanged on the tile set to 2 and to
3, at seeds 1 and 2: ``tests/tile_multipliers.sv``, a second top, sets the
tile's parameter and prints the value that reached the tile, since the
bench's own RESULT lines state a fixed 4. A run passes only on exit 0, one
BENCH PASS, no ERROR line and that value line, because the bench ends a
failed run with BENCH FAIL and $finish, which can exit 0. The bench checks the
sums and every register-file word of each pass at those values. It does not
bound their latency, and the top-level testbench runs at 4 only, since its
round bounds are those of four multipliers. ``make tile-multipliers-bad``
steps the bind-and-evaluate phase back on line 148 of the tile control (phase
3, which no schedule entry answers, in place of 1) and must see the bench
fail with two multipliers. It fails on the sums of BIND_EVAL G=64. Both run
in CI as a step of their own and among the own checks of ``make signoff``.

A probe outside the tree (not committed, not in CI) put eleven one-line
faults into the code of 2 and 3 multipliers, run at seed 1 with each value:
the EVAL phase stepped back; five launch gaps of 2 and 3 multipliers
changed by one cycle (three shortened, two lengthened); the offsets of two
evaluate entries of 2 multipliers, of one bound entry each of 2 and 3
multipliers, and of the late odd-B bind entry of 3 multipliers. Each failed the bench at the
value that it belongs to. For one of them the simulator exited 0 with 42
ERROR lines, which the log check above refuses.

Mutants and coverage
--------------------

Runs mutants-engine-1 and mutants-tile-1 (``signoff run --only
lock,design,bench,coverage,mutants``, commit a87d610) drew 30 mutants over
all modules of each level and 20 more in its control logic. The later
commits add assertions and testbench checks only, which synthesis does not
read. Runs mutants-engine-2 and mutants-tile-2 repeated both levels on
commit 18afbc7, with the round timing and latency checks, and gave the same
draw, the same survivors and the same figures.

======  ==================  =================  ===============  ======
level   draw                with the tile's    top-level        bar
                            own bench          testbench alone
======  ==================  =================  ===============  ======
tile    all modules         26 of 30 (86.7%)   26 of 30         85%
tile    control logic       18 of 20 (90.0%)   18 of 20         70%
engine  all modules         27 of 30 (90.0%)   27 of 30         85%
engine  control logic       15 of 20 (75.0%)   15 of 20         70%
======  ==================  =================  ===============  ======

The tile's own bench catches no mutant that the top-level testbench
misses, and the engine has no extra bench, so both levels meet the bars
that bind at a release. Line and branch coverage are 99.7% and 97.5% at
the tile and 99.4% and 98.3% at the engine, by the top-level testbench
alone. The eleven runs of the top-level testbench took 14.7 s of simulator
CPU time at the engine and 10.8 s at the tile, where the tile's own bench
adds 1.5 s (mutants-engine-2, mutants-tile-2). The release runs
release-tile-1.0 and release-engine-1.0, where the tile's own bench does not
count, drew the same mutants and gave the same figures.

In a mutant run the mutated level is a netlist without assertions, so only
the testbench and our macro models can catch a mutant there. Every
survivor below changes nothing that the engine's ports can show, for the
reason given. None of them is a missing test.

Tile survivors (mutants-tile-1 and mutants-tile-2):

=====  ==================================================  ==================================================
no.    mutant                                              why no input at the ports can show it
=====  ==================================================  ==================================================
10     multiplier 0's pipeline enable stuck at 1           a clock-gate enable; the gated stages are read
                                                           only in the cycles that the schedule issues them
19     reset value of the base-B valid bit 2 set           the base-B gate passes one extra edge after a
                                                           reset; the base registers have no reset and are
                                                           loaded in a bind's issue cycle before it reads
                                                           them
22     accumulator 0's clock-gate enable stuck at 1        the accumulator adds a zero product while no
                                                           source is selected, and a 62-bit product never
                                                           carries out of a zero add
29     reset and abort value of the fold-last delay,       the write it causes needs an active fold, and
       bit 1                                               none starts within four cycles of a reset or an
                                                           abort; the stray capture is overwritten by the
                                                           next pass's own capture before any publish
102    reset value of RF_B's write mask, bit 1             the mask is loaded with every write and reaches
                                                           only the macro, which reads it under its write
                                                           enable
103    reset of the accumulate register lost               from the second reset cycle the register takes
                                                           the schedule's zero, since the token pipeline is
                                                           reset, and the accumulators are reset themselves
=====  ==================================================  ==================================================

Engine survivors (run func-engine-1.3.1 of release 1.3.1; the runs of releases 1.0
to 1.3 drew the same mutants, numbered one lower from 97 on):

=====  ==================================================  ==================================================
no.    mutant                                              why no input at the ports can show it
=====  ==================================================  ==================================================
0      the broadcast's challenge copy also enabled in      the copy is taken again in SETTLE before any tile
       WAIT_CHALLENGE                                      reads it; only the gated clock runs more
17     the broadcast's clock-enable tail stuck on          power only: the chain shifts the last weight
                                                           again, and no tile reads it outside a pass
25     reset value of one response-FIFO word changed       every word is written before the read pointer
                                                           reaches it
92     tile 6's RF_B write mask bit 1 cleared between      the mask register is loaded in every write cycle,
       writes                                              and the macro reads it only under its write
                                                           enable
97     tile 3's staging base-A clock-gate enable stuck     power only
       at 1
100    the select count's bit 3 taken as set for           see below
       cmd_pass in GATHER
103    a tile multiplier's clock gate held open by its     power only: the gate passes every edge
       reset term
109    tile 2's finish term at token position 12 stuck     see below
       at 1 in the capture
=====  ==================================================  ==================================================

Mutant 100 lets GATHER load PASS_EVAL into cmd_pass as soon as tile 0 has
no pass pending, where the design waits until the eight gather beats have
been selected. The two differ only while the count is below 8, and then
tile 0 still has its GATHER pass pending, because that pass ends with the
eighth write. A tile also reads cmd_pass only in a cycle with cmd_valid,
and every branch of the sequencer that raises cmd_valid sets cmd_pass in
the same cycle. Neither a longer gather nor a length where the count
reaches 8 can show it.

Mutant 109 captures the sums whenever the last token of a pass reaches
position 12. For BIND_EVAL with four multipliers the finish is at
position 12 already. EVAL finishes at position 6 and BIND_LAST at
position 7, and the publish two cycles later clears the token pipeline,
so the last token never gets beyond position 9 in those passes. FOLD and
GATHER launch no token.

At the engine, mutant 98 of this draw (a tile ring node's word index
counting by 2) was set aside by the sign-off's own rule and redrawn, so it
is not a survivor here.

Not run
-------

- No formal proof of the ring crossing or the bank hand-over; both rest on
  the testbench runs and the RTL assertions.
- The testbench does not model metastability, so the synchronizers' extra
  cycle in silicon is covered only by the margins derived in the plan.
- The scan flush is untimed.
- The gate-level runs were not repeated after the round latency checks
  were added.

Final word's flag
-----------------

From release 1.1 the engine marks the final word with a flag in
round_data[95] (bit 31 of the g2 field), and every round word has that bit
clear. Release 1.1 made the change as ECO 1, with the testbench, model and
reset check patched in a copy of the sources (commit 68ed673). From release
1.2 the flag is in the mainline sources, and the configurations of both
levels run the flag's checks and faults.

- The model writes the flag into the final word of every case it writes,
  and its check holds every stored word to it. ``check --flag WORD`` inverts
  the flag of one stored word, and on the case ``len4`` it was seen to fail
  the check on the final word (word 4) and on a round word (word 2). The
  case ``scan_broken`` is not written by the model.
- The transcript checks the flag of every word of every job in every run,
  with a message of its own, when round_valid rises (0 on round words, 1 on
  the final word) and in every cycle that the word waits. The full-word
  compare against ``round.hex`` follows, as before. STATUS, ERROR and the
  other ports are checked by the unchanged checks of all twelve runs.

The bench adds one run to the eleven above:

================  ==========================================================
run               content
================  ==========================================================
``final_flag``    a length-11 job (case ``workload``) whose final word is held
                  with round_ready low for 2,000 cycles; a length-4 job
                  aborted by a missing tlast on B while the previous final
                  word is still on round_data, then a full length-4 job; two
                  length-4 jobs back to back, the second start posted in the
                  cycle that the first's final word is taken; rst_n for 32
                  cycles with the final word waiting, then a length-4 job
================  ==========================================================

In the back-to-back pair the second job's first beat was accepted 34
cycles after the first's final word. In run eco1-mutants-2 (release 1.1)
the twelve runs took 16.6 s of simulation (``rtl_simulation_s``), 2.9 s of
them in ``final_flag``, against the 40 s that the design file allows.

Faults
~~~~~~

The engine's configuration carries the five faults below. The tile's
carries the two flag faults, because its bench runs the engine's RTL around
the tile. In release 1.1 the five were
retargeted at the copy of the sources, and in run eco1-faults-2 (``--only
lock,design,bench,faults``, commit 223d194) every one of them failed the
bench, and the bench passed without a fault. The faults have not yet been
run on the mainline sources.

========================  ====================================  ===========================
fault                     change                                runs that failed
========================  ====================================  ===========================
``round_latency_limit``   the engine's round latency limit      all 12
                          set to 7
``sum_latency_limit``     each tile's sum latency limit set     all 12
                          to 2
``three_multipliers``     the tile built with three             ``workload``, ``lengths``,
                          multipliers                           ``final_flag``
``flag_never_set``        round_data[95] held at 0              all 12 (final word with
                                                                flag 0)
``flag_on_round_word``    the flag also set on the last round   all 12 (word n - 1 with
                          word                                  flag 1)
========================  ====================================  ===========================

Mutants
~~~~~~~

Run eco1-mutants-2 (release 1.1's ECO configuration, ``--only
lock,design,bench,coverage,mutants``, commit 223d194) drew the mutants over
the copy's RTL with the top-level testbench alone. An earlier run
(eco1-mutants, commit cb4e191), before the reset with the final word waiting
was added to ``final_flag``, drew the same mutants and gave the same
verdicts. The mainline's draw has not been run.

==================  ===============  ======
draw                caught           bar
==================  ===============  ======
all modules         27 of 30 (90%)   85%
control logic       15 of 20 (75%)   70%
==================  ===============  ======

Line and branch coverage are 99.4% and 98.3% in the same run. The
survivors are the base engine's, at the same places and with the same
changes: 0, 17 and 25 over all modules, and 92, 96, 99, 102 and 108 in
control logic, for the reasons given in section Mutants and coverage. Mutant 98 was again set
aside by the sign-off's own rule, and so was mutant 15 over all modules
(the feeder's input clock-gate enable stuck at 1), which that section does
not name for the base draw. No test was added for a survivor.

The following are not checked, or rest on reasoning alone:

- No mutant of this draw falls in the flag's own logic. The flag rests on
  the transcript's checks and on the two flag faults.
- Like the rest of round_data, the flag is not judged by the bench while
  round_valid is low. The four-state reset check (``make reset-xcheck``, and
  ``make reset-xcheck-netlist`` on the engine's netlist) holds it known in
  every cycle after the reset has settled and 0 until the first job. It
  fails on a copy of the RTL whose flag register never loads (``make
  reset-xcheck-bad``), which it was seen to do on the mainline RTL. No run
  resets the engine with the flag at 1 and then reads the flag with
  round_valid low.
- The equivalence of the engine's hand-off netlist with the RTL must refuse
  a copy whose flag takes final_word's inverted copy (``make
  equivalence-final-bad``). A copy with the flag tied low does not serve,
  because the checker then finds no relation between the registers and
  answers inconclusive. The same change to release 1.1's ECO netlist was
  seen refused as not equivalent against that release's patched RTL. The
  check has not run on a mainline netlist.
- In release 1.1 sign-off's gate simulation ran all twelve runs of the
  ECO's bench on the resynthesized netlist and on the ECO's final netlist
  (run eco1-dev2, 24 of 24). The faults were not tried against the
  gate-level runs.

SRAM clock gates
----------------

From release 1.2 each SRAM clock pin, and each port of a register file, has
a clock gate of its own in the macro's wrapper (the plan, section SRAM clock
gates). The top-level testbench checks the macros' function end to end. It
cannot see an edge that a gate passes while its macro is idle, which changes
only power, nor a gate that is shut in reset, since no macro holds state
that a reset clears. We check the gates at the macro pins with
``tests/macro_clock_checks.sv``, which is bound into the three wrappers.
Sign-off refuses a bind in its testbench: on a trial copy with the file among
the bench files, its design check failed with ``bench/inside``, one place for
each bind. The checks therefore run as our own, ``make macro-clock-checks``
in the simulator and ``make macro-clock-checks-verilator`` in Verilator, each
over the twelve runs of the top-level testbench.

Every check runs on the falling edge of clk, on the values that the gate's
latch and the macro took at the rising edge before it. The enable is the one
at the macro's own pin (ce, ren or wen).

==========================  ==================================================  =============================================
assertion                   holds                                               what it adds to the testbench
==========================  ==================================================  =============================================
``no_edge_while_idle``      no edge at the pin in a cycle with the enable       an idle edge, which only costs power
                            low, rst_n high and scan_en low
``enabled_edge_passes``     exactly one edge in each cycle with the enable      a lost write or read, found at the macro in
                            high                                                its cycle, also where no later result uses
                                                                                the word
``open_in_reset_and_scan``  exactly one edge in each cycle in reset or with     a gate shut in reset; scan_en is tied low
                            scan_en high                                        in the testbench, so only reset is exercised
``read_returns_word``       after each enabled read, the read data equals the   the first read after a stopped clock, at the
                            word written there last (a copy kept from the       macro rather than in a job's result
                            write pins; bits never written are not judged)
``read_data_held``          the read data does not change in a cycle without    read data that is not held, which the tile's
                            an enabled read                                     staging registers do not see once loaded
==========================  ==================================================  =============================================

The five faults below were each planted in a scratch copy of commit 9481eff.
The checks were run on each in the simulator, and the sign-off bench
(``signoff run signoff/engine.toml --only lock,design,bench``) on each, in
the runs named after the fault.

=========================  ==========================================  ============================  ===================
fault                      change                                      checks that failed, in all    sign-off bench
                                                                       12 runs
=========================  ==========================================  ============================  ===================
``sram_gate_open``         the landing macros' gate enable held at 1   ``no_edge_while_idle``        passes, 16 of 16
``sram_gate_no_reset``     the macro gates without their reset term    ``open_in_reset_and_scan``    passes, 16 of 16
``rf_read_not_held``       the register-file model's read data         ``read_data_held``            passes, 16 of 16
                           follows the word at the last read address
``rf_write_look_ahead``    the register file's write pins one stage    ``no_edge_while_idle``,       fails, 0 of 12
                           later than the write gate's wen             ``enabled_edge_passes``,
                                                                       ``read_returns_word``
``sram_wake_up_read``      the weight-table model keeps its old read   ``read_returns_word``         fails, 0 of 12
                           data on the first edge after a stopped
                           clock
=========================  ==========================================  ============================  ===================

The first three pass the testbench, so the engine's configuration plants
them as faults with ``make macro-clock-checks`` as the command. The tile's
configuration does not carry them, since the same command judges them there.
The Verilator variant passed all twelve runs at commit 7c59a0c and failed all
twelve on ``sram_gate_open``. It builds in about 20 minutes, against about a
minute for the whole of ``make macro-clock-checks``.

The workload run prints each SRAM's share of the cycles out of reset with
each enable high, from the first reset to the final word (``make
macro-clock-checks`` at commit 538110f):

==========================  ======================  ======================  =============
macros                      ce or ren               wen                     cycles
==========================  ======================  ======================  =============
u_land0 to u_land7          87.85% (65,536)                                 74,597
u_eq_row, u_eq_col          44.27% (33,025)                                 74,597
u_rfa0, u_rfb0              0.53% (394)             0.36% (266)             74,595
u_rfa1 to 7, u_rfb1 to 7    0.51% (383)             0.34% (255)             74,595
==========================  ======================  ======================  =============

The four-state reset check (``make reset-xcheck``) counts the x5 clock gates,
which are exactly the 42 SRAM gates, and requires each gate's enable and
gated clock to be known from the eighth cycle of the power-up reset on, and
every clk edge to pass for 64 cycles with scan_en high. ``make
reset-xcheck-bad`` requires it to fail on a copy whose weight-table gates
have an unknown enable and on one whose macro gates ignore scan_en. Both
passed, and both copies failed, at commit b88f91d. ``make
reset-xcheck-random`` passed at seeds 1 to 3.

Runs gate-mutants-engine (commit bcb9314) and gate-mutants-tile (commit
538110f, ``--only lock,design,bench,coverage,mutants``) drew the mutants of
release 1.2's RTL. They judge the top-level testbench, which holds no SRAM
clock check. At the tile its figures with the tile's own bench equal those
of the top-level testbench alone, which bind at a release.

======  ==================  ===============  ===================  =======================  ======
level   draw                release 1.1      base-mutants-engine  gate-mutants-engine,     bar
                                             (commit 9481eff)     gate-mutants-tile
======  ==================  ===============  ===================  =======================  ======
engine  all modules         27 of 30         27 of 30             27 of 30 (90%)           85%
engine  control logic       15 of 20         15 of 20             15 of 20 (75%)           70%
tile    all modules         26 of 30         not run              26 of 30 (86.7%)         85%
tile    control logic       18 of 20         not run              18 of 20 (90%)           70%
======  ==================  ===============  ===================  =======================  ======

No survivor is new, so no test was added. The engine's survivors are release
1.1's at the same numbers (0, 17 and 25 over all modules, 92, 96, 99, 102
and 108 in control logic), and mutant 15, the feeder's input gate enable
stuck at 1, is again set aside. The edit of ``peacock_clock_gate.sv`` moved
the tile's draw between numbers 2 and 23, so its survivors are release 1.1's
10, 19, 22, 29, 102 and 103 with the same changes, 19 and 22 now numbered 18
and 21. Line and branch coverage are unchanged (99.4% and 98.3% at the
engine, 99.7% and 97.5% at the tile), and the twelve runs took 20.5 s of
simulation at the engine and 18.3 s at the tile. Three mutants of the
engine's draw fall on macro pins in the wrappers (20, 22 and 23, data or
enable pins), and the testbench catches each.

Run gate-faults-engine (``signoff run signoff/engine.toml --only faults``,
commit 538110f, on a scratch copy) planted the engine's eight faults. Each of
the three SRAM clock faults made ``make macro-clock-checks`` exit with an
error and print its assertion's name, and each of the other five failed the
bench, so these five have now also run on the mainline sources.

The following were not run, or are not checked:

- The SRAM clock checks count in no sign-off run: not in its testbench
  runs, its gate-level runs, its mutants or its coverage. At the engine the
  gate-level and mutant runs use a flat netlist, in which the wrappers that
  the file binds into do not exist.
- No mutant of either draw falls in an SRAM gate. At the engine a mutant
  that changes only a RAM's idle pins is set aside by sign-off's own rule,
  and a gate held open would be such a mutant. The power-only survivors
  that hold a register group's gate open (engine 97 and 103, tile 10 and
  21) are outside these checks, which watch the macro pins only.
- The shift half of ``open_in_reset_and_scan`` is never exercised by the
  testbench. Shift is checked by the reset check alone, on the RTL. ``make
  reset-xcheck-netlist`` binds the same gate checks into the netlist's x5
  cells but was not run for release 1.2.
- In the simulator the twelve runs start with every register and memory at
  0 (``simulate_zero_start``), because in four states the ``ring`` run
  fails on X from table words that it never writes. The Verilator variant
  starts from random values in two states.
- Of the faults, only ``sram_gate_open`` was run in the Verilator variant.
