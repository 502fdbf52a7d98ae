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
                    start, recovery, a length mismatch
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
- ``make scan-flush-LEVEL`` traces every chain of a level's stitched netlist
  and shifts a pattern through it, counting the inversion of each scan flop
  and inverter. ``make scan-flush-bad`` must see chain 1 of the case
  ``tests/cases/scan_broken`` fail and the others pass.
- The floorplan, slice and placement-gate checks are described in the plan.
  Each is seen to fail on a damaged copy of the placed database
  (``make check-bad`` and ``make gates-bad``).

Tile bench
----------

``tb/peacock_tile_tb.sv`` drives the tile alone at its ports, with its own
register-file models and field arithmetic, and counts for the tile's
coverage and mutants as an extra bench. It was written with the tile RTL,
not from the specification alone, so it stands beside the top-level
testbench and does not replace it. It covers aborts at random points of
every pass and each pass at every length. It does not count at a release.

Mutants and coverage
--------------------

Run mut-tile-1 (commit f1ea899) drew 30 mutants over all the tile's modules
and 20 more in its control logic. The testbenches caught 27 of 30 (bar 85%)
and 17 of 20 (bar 70%). Line coverage is 99.3% and branch coverage 96.9% by
the top-level testbench alone. These mutants survived, and no test catches
them:

=====  ==================================================  ==================================================
no.    mutant                                              why no run sees it
=====  ==================================================  ==================================================
10     multiplier 0's clock-gate enable stuck at 1         a power-saving enable; the outputs of the gated
                                                           stages are read only in the cycles that the
                                                           schedule issues them
24     accumulator 0's clock-gate enable stuck at 1        the same, for the accumulator
32     reset and abort value of the fold-last delay        the delayed write it causes needs an active fold,
       changed                                             and none runs in the four cycles after a reset or
                                                           an abort
102    reset value of RF_B's write mask changed            the mask is rewritten with every write enable
103    reset of the accumulate register stuck off          simulation starts it at zero, and the register is
                                                           rewritten before a pass reads it
108    token start forced on for EVAL and BIND_EVAL        the tile bench's passes of count zero do not show
                                                           it; not analysed further, so it stays a listed
                                                           weakness of the tests
=====  ==================================================  ==================================================

Mutant 10 is sometimes set aside by the sign-off command's own analysis and
sometimes left as a survivor, depending on whether that analysis finishes
in its time. The top-level testbench alone catches 25 of 30, under the bar
that binds at a release (signoff-tile-6: 83.3% and 85%).

At the engine, run signoff-engine-4 (commit 63b676c) drew 30 mutants over
all modules, tiles included, and 20 more in control logic. The testbench
caught 26 of 30 (bar 85%) and 14 of 20 (bar 70%). Mutant 22 (a register
file's write enable stuck at 1) was caught only once our macro model's
collision check was armed on the read port (see Testbench runs). Line and
branch coverage pass the 90% bars. These mutants survived:

=====  ==================================================  ==================================================
no.    mutant                                              why no run sees it
=====  ==================================================  ==================================================
0      the broadcast's challenge copy also enabled in      the copy is taken again in SETTLE before any tile
       WAIT_CHALLENGE                                      reads it; only the gated clock runs more
17     the broadcast's clock-enable tail stuck on in a     power only: the chain shifts the last weight
       fold                                                again, and no tile reads it outside a pass
25     reset value of one response-FIFO word changed       every word is written before the read pointer
                                                           reaches it
27     reset of a tile ring node's output data lost        the node forwards its neighbour's reset word in
                                                           the first reset cycle, so it is zero by the end
                                                           of any reset of two cycles or more
92     RF_B's upper write-mask bit held in a write         not analysed; a listed weakness of the tests
96     the staging base-A clock-gate enable stuck at 1     power only
98     a tile ring node's word index counting by 2         not analysed; a listed weakness of the tests
99     the round sequencer's select count bit 3 stuck      not analysed; a listed weakness of the tests
102    a tile multiplier's clock gate held open by its     power only: the gate passes every edge
       reset term
109    one token-finish term of a tile's capture stuck     not analysed; a listed weakness of the tests
=====  ==================================================  ==================================================

The rows marked "not analysed" were not traced further in this pass; each
is a control mutant that a longer or more varied run might show, and they
stay listed until a test catches them or a proof shows them equivalent.

Not run
-------

- No formal proof of the ring crossing or the bank hand-over; both rest on
  the testbench runs and the RTL assertions.
- The testbench does not model metastability, so the synchronizers' extra
  cycle in silicon is covered only by the margins derived in the plan.
- The scan flush is untimed.
