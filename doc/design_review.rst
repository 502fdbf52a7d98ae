Peacock-SCE design review
=========================

The plan was reviewed before design work against the requirements alone. Each
fault below was shown with a concrete case worked through the plan, and the
plan was changed to the fix. No requirement was eased. The covering tests are
testbench runs (named as in the testbench), assertions in the RTL or the
testbench, and checks of the flow.

.. list-table:: Review of the plan
   :header-rows: 1
   :widths: 5 35 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Readout of a group began at about beat 241, while its last row was
       still landing. Each landing macro then had a read and a write in one
       cycle on its single port, and a stream gap let readout take lane 15's
       words before they had landed. Stalling instead would have cost 1,920
       cycles a block.
     - high
     - Readout starts on the cycle after the group's last beat is written and
       runs 256 cycles. The bank takes the group after next only after that
       readout's last read, with no spare cycle at the full rate.
     - Feeder RTL assertion that no landing macro is read and written in one
       cycle. Runs ``gaps`` and ``workload`` (``fold_cycles`` within 32,800).
     - passes: ``gaps`` and ``workload`` on the RTL and both netlists,
       fold_cycles 32,768; the assertions did not fire
   * - R2
     - With one staged word a lane and all 16 lanes in step, lanes 0 to 3
       took word w + 1 while three of word w's elements were still due, so 12
       of the 16 lanes lost elements of every word.
     - high
     - The four lane groups run one cycle apart (readout cycle 4w + g) and
       the weight is delayed by g cycles to match. Staging stays at 2,048
       flops.
     - Feeder RTL assertion that a staged word is used in full before it is
       overwritten. Run ``workload`` on random data against the reference
       model.
     - passes: ``workload`` against the model; the assertion did not
       fire
   * - R3
     - A bind-and-evaluate group used 7 of 9 multiplier slots, which gives
       18.7 pairs every five cycles against the required 24.
     - medium
     - A static, software-pipelined schedule starts the 21 products of three
       groups in seven cycles (6 reads, 3 writes).
     - Run ``workload``, round cycles of rounds 1 to 7 against the
       schedule's count (127 groups in about 297 cycles).
     - passes: round_cycles 415 with four multipliers, within the bound
       of 534
   * - R4
     - tlast was not checked. After a clk reset in mid-block and a restart,
       the stale rest of A was folded as the new A and every later block was
       shifted, with no error. A length of 10 against 2^11-row blocks folded
       half of A as B.
     - high
     - tlast is checked on the last beat of each block, and an error sets
       ERROR.STREAM and aborts the job. The length is latched at the start,
       and CTRL writes and starts during a job and lengths outside 4 to 11
       are refused. Recovery after the error is as in S1.
     - Runs ``tlast``, ``lengths``, ``reset_clk`` and ``refused``.
     - passes: ``tlast`` and ``reset_clk``
   * - R5
     - A reset of clk alone cleared the request FIFO's read pointer while the
       ring side kept its write pointer, so old requests (a table write, a
       start) were replayed. A reset of ring_clk alone gave phantom requests
       and responses.
     - high
     - Either reset clears both sides of both FIFOs. Each side keeps its
       ports closed until the other side's reset-done has come back, requests
       carry an epoch bit, and the minimum reset lengths cover the
       handshake.
     - Runs ``ring``, ``reset_clk``, ``reset_ring`` and ``reset_both`` at the
       minimum lengths, from a random state and in each cycle of a transfer.
       Testbench assertion that every ring request is answered exactly once.
     - passes: ``ring``, ``reset_ring``, ``reset_both``; every request
       answered once
   * - R6
     - A host read of EQ_ROW during fold A took the table's only port for a
       cycle, and every lane multiplied by a wrong weight.
     - high
     - Ring reads and writes of either table during a job are refused with
       the error status.
     - Run ``refused``.
     - passes: ``refused``
   * - R7
     - With rst_n asserted while round_valid was high and round_ready low,
       the output group's clock gate stayed closed, the reset never reached
       it, and the old word was sent after the reset. At power-up the gated
       registers stayed unknown.
     - high
     - Each clock gate's enable is ORed with its domain's synchronized reset,
       and the reset length counts the gate latch and the reset stages.
     - Run ``reset_clk`` with round_valid high and round_ready low.
       Four-state reset simulation in which no control output is unknown.
     - passes: ``reset_clk``, ``reset_both`` and the four-state reset
       check
   * - R8
     - A tile of 72 x 63 um at 58% leaves 0.101 um2 a cell. The 3,500 scan
       flops alone take 1,276 um2, so the other cells would have to average
       0.060 um2, about one small NAND2.
     - medium
     - The outline is sized from the placed netlist with scan flops swapped
       in. The first estimates are a tile of about 80 x 69 um and an engine
       of about 440 x 275 um.
     - Floorplan check in CI, which reports the utilization of each level
       from the placed design.
     - passes: 58% in the tile and 52% at the engine at the floorplan;
       the tile is 81.1 x 70.2 um and the engine 451.0 x 283.2 um
   * - R9
     - An SRAM clock advance of 40 to 60 ps built at SS shrinks to about 22
       to 32 ps at FF, and hold into the macros (55 ps derated plus 8 ps
       uncertainty) fails by about 19 ps.
     - medium
     - The advance is set at FF, at least 45 ps there (about 85 ps at SS).
       Register skew and macro clock pins are reported apart.
     - Sign-off hold at FF on every macro input. The clock-arrival report
       lists the macro clock pins beside the register skew.
     - passes in the flow: SRAM clock pins at least 52 ps ahead at FF
       and 100 ps at SS; sign-off hold at FF passed in the flow's
       extracted timing (+9.3 ps)

Three further cases were found by reading the plan and the requirements. Their
fixes are in the Peacock-SCE interface specification.

.. list-table:: Further cases
   :header-rows: 1
   :widths: 5 35 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - Recovering at the next tlast after a tlast error can leave the stream
       one block out of step. Operand B of the failed job, still waiting in
       the fabric, is folded as the next job's A.
     - high
     - After a tlast error the engine accepts and drops every beat until the
       host, having stopped the fabric router's stream, clears ERROR.STREAM.
       A start is refused while the bit is set.
     - Run ``tlast``.
     - passes: ``tlast``
   * - S2
     - After a reset of clk alone, a challenge or operand beat of the old job
       still pending at its sender could be taken by the next job.
     - high
     - The fabric router's stream port and the transcript unit's port toward
       this engine share rst_n, so pending transfers are withdrawn at the
       reset. The engine keeps s_axis_tready and chal_ready low until the
       next start.
     - Run ``reset_clk`` with transfers pending.
     - passes: ``reset_clk`` with a beat and a challenge offered at and
       after the reset
   * - S3
     - The plan both continued and aborted a job after a refused register
       write. A sequencer that followed the abort rule would withdraw a
       round word it had offered.
     - high
     - A refused access only returns the error status and sets
       ERROR.REFUSED, and the job goes on unchanged. Only a tlast error and a
       reset of clk return the engine to idle.
     - Run ``refused``.
     - passes: ``refused``

Five more cases were found by reading the implementation at commit f57aa25,
after both levels had passed a whole sign-off run. Each was answered with a
check, a run or an RTL change.

.. list-table:: Cases found in the implementation
   :header-rows: 1
   :widths: 5 35 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - I1
     - The bound of nine cycles from a tile's final accumulator update to
       round_valid was derived (eight cycles) but nothing measured it. A
       pipeline stage added to the tree or the output register would have
       passed every check.
     - medium
     - Each tile asserts that sum_valid follows its last accumulator update
       within three cycles, and the engine measures the cycles from the last
       tile's sum_valid to round_valid, adds the tile's three and fails
       above nine, in every round of every RTL run.
     - Assertions in the tile's control and the round sequencer. Faults
       round_latency_limit (bound 7) and sum_latency_limit (bound 2) in
       ``signoff/engine.toml``.
     - passes: 8 cycles in every run; both faults fail the bench
       (faults-engine-2)
   * - I2
     - The testbench's round-rate bounds were those of three multipliers
       with 40 cycles of slack a round, while four are built. A tile that
       lost a multiplier would have passed.
     - medium
     - The bounds follow MULTIPLIERS as built and the plan's latency
       budget: 2G + 24 cycles for a round of G groups and G + 2 for the step
       between rounds. The rate as built is 28 pairs every five cycles,
       against the specification's 24 for three multipliers.
     - Runs ``workload`` and ``lengths``. Fault three_multipliers (tile
       built with MULTIPLIERS = 3).
     - passes: rounds 1 to 7 take 151 to 25 cycles; the three-multiplier
       tile fails round 1 (172 against 152)
   * - I3
     - The tile had logic that the engine never exercises (TILE_FLAGS, set
       by a command during a pass, and passes with a count of zero). Its
       mutants were caught only by the tile's own bench, so the top-level
       testbench alone reached 83.3% of the tile's mutants, under the 85%
       that binds at a release.
     - medium
     - The round sequencer commands a tile only after its cmd_done and never
       sends a count of zero, so both functions were removed (RTL change 1,
       ``runs/rtl-change-1.rst``). Two assertions in the tile check the
       engine's side of the rule.
     - Assertions command_between_passes and count_not_zero in every RTL
       run at both levels. Mutants by the top-level testbench alone.
     - passes: tile mutants 86.7% and 90% by the top-level testbench
       alone (mutants-tile-2)
   * - I4
     - Surviving mutants of the engine (92, 98, 99, 109) and the tile (108)
       had not been analysed, and two looked like gaps in the testbench.
     - low
     - Each was traced. Tile 108 went with the removed code, engine 98 is
       set aside by the sign-off command's rule, and for 92, 99 and 109 (now
       108) no input at the ports can show the change. The reasons are in
       ``doc/verification.rst``.
     - Mutant runs at both levels on the current RTL.
     - passes: engine 90% and 75%, tile 86.7% and 90% (mutants-engine-2,
       mutants-tile-2)
   * - I5
     - The flow read the engine's worst setup path (tile 0's scan output to
       scan_out[3]) at +5.9 ps where sign-off read +58.2 ps, so it repaired
       against the wrong figure. The router's timer counts an output budget
       from the early clock arrival at the reference register, sign-off from
       the late one, about 52 ps later at SS.
     - medium
     - After each stage's parasitics the flow reads the constraints again
       and lowers each maximum output delay by its reference register's
       early-to-late spread at SS, so both count the same 500 ps budget
       from the same arrival. The south row's scan chains now enter and
       leave on the south edge, which gave the scan_out paths room.
     - ``runs/route-engine-4.rst``, sign-off slack run beside the flow's
       report on the same paths.
     - passes: scan_out[1] +79.9 ps in the flow and at sign-off; engine
       placed WNS from -54.2 to +28.1 ps

Four more cases were found in the hand-off views of release 1.0 (commit
e75a910). Each was answered with a check of the hand-off and release 1.0.1
(``runs/release-1.0.1.rst``). The design sources and the layout did not
change.

.. list-table:: Cases found in the hand-off views
   :header-rows: 1
   :widths: 5 35 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - H1
     - The engine's timing views read some port classes up to 3.1 ps
       optimistic against flat timing (the clk chains' scan outputs for
       hold), and shift mode, TT and the tile's views were never compared.
       A lumped pin capacitance gives the driver outside the block a longer
       delay than the port's extracted net, and the engine's view was
       written with the tiles as their own views. A chip that times twelve
       engines against the views would close on slack the block lacks.
     - high
     - Each view is written from the hand-off netlists and SPEF with every
       tile as its netlist, one per level, mode and corner, and each port's
       arcs are moved by what the view reads optimistic against flat timing
       at the hand-off SDC's boundary, plus 0.5 ps.
     - ``make view-compare`` (both levels, both modes, SS, TT, FF, every
       port class). ``make view-compare-bad`` with release 1.0's engine
       view.
     - passes: every class 0.50 to 3.91 ps pessimistic, the resets apart;
       release 1.0's view fails by 3.07 ps
   * - H2
     - The views' clock-to-output arcs carried no derate while their check
       arcs carried the block's, and a chip's cell derate reaches only the
       first kind. Neither rule for the chip's SDC held for both.
     - medium
     - Every delay arc takes the block's early or late derate, so the views
       carry the 5% OCV in every arc and the chip times the block's cell at
       1.0 (``doc/integration.rst``, Timing views).
     - ``make view-compare``, which times each view at a cell derate of 1.0
       against flat timing with the block's derates.
     - passes with H1
   * - H3
     - The hand-off SDC named one reference register for each clock at all
       three corners, found in the router's timer, where sign-off's helper
       also counts the SRAM clock pins. Six engine setup figures differed
       from sign-off's by 1.0 to 2.1 ps, the three in shift mode
       optimistic.
     - medium
     - One SDC for each mode and corner, each with the register that the
       helper finds with that corner alone loaded in OpenROAD.
     - ``make handoff-check`` (within 1 ps, never more than 0.05 ps above
       sign-off). ``make handoff-check-bad`` with the SS file read at TT.
     - passes: all 24 figures equal sign-off's to 0.001 ps
   * - H4
     - The hand-off had no netlist with supply connections, which chip LVS
       and power-aware simulation read.
     - medium
     - ``peacock_LEVEL_pg.v`` for both levels, every DEF component with its
       supply pins, the tile a cell in the engine's, listed in the manifest.
     - ``make handoff-pg-check`` against the final DEF and the LEFs.
       ``make handoff-pg-check-bad`` with three damaged copies.
     - passes at both levels; the three copies are refused

One case was found after release in the round port's use by the transcript
unit. It was answered by ECO 1 on release 1.0's layout (``runs/eco-1.rst``),
which release 1.1 hands off.

.. list-table:: Cases found after release
   :header-rows: 1
   :widths: 5 35 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - The final word {0, b(rho), a(rho)} looked like a round word. The
       transcript unit does not see CTRL.length, so after the final word it
       would wait for a chal_ready that never comes. A flag added to mark
       the word must not leak into the next job's words (after a tlast
       abort, a reset or a back-to-back start) and must stay with the word
       while round_ready is held low.
     - high
     - FINAL in round_data[95], loaded from final_word with the rest of the
       word. Metal-only: the flag's existing flip-flop takes final_word in
       place of its tie-low cell (the stage ``flow/engine/eco1.tcl`` of release
       1.1). From release 1.2 the flag is in the RTL.
     - The ECO bench's flag check on every word and its run final_flag
       (lengths 4 and 11, final word held 2,000 cycles, tlast abort, reset
       over the final word, back to back). The faults flag_never_set and
       flag_on_round_word. The four-state reset check with the flag held
       known and 0 before the first job.
     - passes: both faults fail the bench, and ECO 1 signs off under the
       release bars (release-engine_eco1-1.1)

The hazards of release 1.2 were taken from the plan, the wrappers and the
flow. G1 to G4 are the SRAM clock gates' function (commit aa7c815): the
design needed no change for any of them, and each was answered with a check
of our own, since sign-off's testbench may not bind into the design. G5 to
G7 are the gates in the clock tree, G8 the spare cells and G9 the power
figure itself.

.. list-table:: Cases of the SRAM clock gates
   :header-rows: 1
   :widths: 5 35 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - A read on the first cycle after a stopped clock. If the gate missed
       the first enabled edge, or a macro took that edge only to wake, the
       read would return the word of the read before it, in the tables
       while a fold runs and in the register files between passes.
     - high
     - None needed. The gate's latch takes the registered ce or ren that
       the macro samples at the same edge, so the first enabled edge
       passes, and the kit's macros and our models read on any edge.
     - ``read_returns_word`` and ``enabled_edge_passes`` in ``make
       macro-clock-checks``, every run. Fault sram_wake_up_read.
     - passes: all 12 runs; the fault fails ``read_returns_word`` in all 12
       runs and the sign-off bench (0 of 12)
   * - G2
     - A write lost to a look-ahead enable. A gate enabled one cycle ahead
       of the wen that the macro samples passes the edge before the write
       and stops the edge of the write, so the register file keeps the old
       word.
     - high
     - None needed. Each gate takes the enable that drives its macro's own
       pin (commit aa7c815), so the two are never a cycle apart.
     - ``enabled_edge_passes`` and ``no_edge_while_idle`` at every macro
       clock pin. Fault rf_write_look_ahead.
     - passes: all 12 runs; the fault fails both and the sign-off bench
       (0 of 12)
   * - G3
     - The gate's enable at reset and in shift. A gate without its reset
       term passes no edge in reset, which the testbench cannot see, an
       enable left unknown after the reset gives a macro an unknown clock,
       and a gate that ignores scan_en stops the macros in shift.
     - medium
     - None needed. The enable is ORed with the domain's reset and scan_en
       is the test enable, as for every gate of the design.
     - ``open_in_reset_and_scan`` (reset only, since the testbench ties
       scan_en low). The four-state reset check: the 42 gates' enables and
       clocks known from the reset's eighth cycle, every edge passing with
       scan_en high. Fault sram_gate_no_reset and the two copies of ``make
       reset-xcheck-bad``.
     - passes: the reset check and all 12 runs; the fault and both copies
       fail, and the sign-off bench passes the fault (16 of 16)
   * - G4
     - A new power-only mutant surviving under the locked testbench. A
       mutant that holds an SRAM gate open changes only power, which no
       output shows, so the top-level testbench alone cannot catch it.
     - low
     - None, since the design is never changed for a mutant.
       ``no_edge_while_idle`` fails on such a gate wherever the wrappers
       are RTL. At the engine sign-off draws over a flat netlist without the
       wrappers, and it sets aside a mutant that changes only a RAM's idle
       pins.
     - Fault sram_gate_open in the engine's configuration. Runs
       gate-mutants-engine and gate-mutants-tile.
     - passes: the fault fails ``no_edge_while_idle`` in all 12 runs and
       passes the sign-off bench (16 of 16); no mutant of either draw falls
       in an SRAM gate, and the survivors are release 1.1's
   * - G5
     - The kit's ICGx1, the wrappers' gate until release 1.1, drives a 25 fF
       macro clock pin with about 144 ps and a 291 ps slew at SS, over the
       macros' 0.227 ns limit, and ICG cells are barred from repair, so the
       flow would not mend it. A gate in the register files' path also eats
       into their advance, 61.2 ps at FF in release 1.1 against the plan's
       45 ps.
     - high
     - The macro gates are ICGx5 (55 ps and a 65 ps slew at SS into 25 fF),
       each placed beside its pin with nothing after it, and the register
       files' gates take the place of their buffers on the column nodes
       (plan, section SRAM clock gates).
     - ``make check-engine-clock``: each macro clock pin's arrival, advance
       and slew at SS and FF, failing on an advance under 45 ps at FF or a
       slew over 227 ps.
     - passes on build r12-dev: least advance 56.4 ps at FF, largest slew
       54.3 ps at SS and 27.6 ps at FF
   * - G6
     - With gates in the wrappers the clock script found no SRAM pin on
       clk. The gates then joined the register tree, the macros were clocked
       after the registers that drive them, and the SRAM branch's padding
       had no pins to measure.
     - high
     - The script finds every macro clock pin through the gate that drives
       it, takes the 42 gates off clk before the register tree and hangs
       them on the trunk and the SRAM branch. It stops if an SRAM takes clk
       directly, if a gate drives anything but one macro pin, or if it finds
       other than 32 register-file and 10 other gates.
     - The clock stage itself, and ``make check-engine-clock``.
     - passes on build r12-dev; the stage stops on release 1.1's ungated
       placement with "u_rfb7.u_macro takes clk with no clock gate"
   * - G7
     - The deeper register tree of the first gated layout (12 levels, 410 ps
       at SS) made the trunk's padding add one 29 ps buffer, which took the
       tile pins to 244.9 to 247.5 ps at SS, past the trunk window of 245 ps
       that keeps the tiles' registers within 595 ps.
     - medium
     - A pad that would carry the trunk past 245 ps less 15 ps of routing
       growth is taken out again.
     - ``make check-engine-clock`` (trunk window at SS).
     - passes on build r12-dev: tile pins 209.9 to 214.0 ps at SS
   * - G8
     - A spare cell of a kind that our synthesis and layout bar (the *xp*
       cells, SDFH) would be one that no ECO mapped by this flow asks for.
       A spare that repair resizes, removes or connects is no longer spare,
       and a spare flip-flop on a scan chain would change the chain when it
       is used.
     - medium
     - The clusters hold only kinds outside the dont_use list (x1 gates,
       INVx2, BUFx4, DFFHQNx1), the gates and ties are dont_touch, the
       flip-flops are tied and placed after the scan stitch, and every stage
       from global placement on counts the spares and stops on a change.
     - The count in every stage, ``make spares-bad``, ``make spare-find-bad``,
       ``make spare-trial`` and the scan flush.
     - passes on build r12-dev; each damage of spares-bad stops the count,
       and a dont_use kind stops the placement stage (run spares-1)
   * - G9
     - Sign-off's power is the energy of the whole workload run over its
       length. With idle macros now gated, a longer idle stretch in the run
       would lower the figure without any design change, and a shorter one
       raise it.
     - low
     - No [power] window, mode, corner or workload is changed. The gain is
       read as energy over the same window.
     - Runs power-base and power-gate1 (``runs/power-1.rst``): the same
       workload of 75,215.5 ns in both.
     - holds: 20,429 nJ before, 13,511 nJ with the gates, over the same
       75,215.5 ns

The plan's section Speed grade of 1.1 GHz (release 1.3) was reviewed before
closure. S1 to S4 are its faults, each with the case that showed it. S5 and
S6 were found during closure.

.. list-table:: Cases of the 1.1 GHz grade
   :header-rows: 1
   :widths: 5 35 8 30 17 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - The grade's crossing bound of 0.909 ns holds in every mode, so the
       ten ``set_max_delay 1000`` of the shift SDC fail the grade's sdc
       check. The views restate each bound as a setup arc moved by the
       period less the bound (ring_rst_n 4,062.21 ps in the func SS view,
       rst_n 9,091.12 ps in shift), so 1.0 GHz views used at 1.1 GHz would
       give the chip 91 ps more than the block's bound.
     - high
     - rst_n in func mode is bounded to one period of its grade and every
       other bound is 909 ps in both grades, in both modes, so the restated
       arcs are equal and one set of views serves both grades.
     - The sdc check of both grades' sign-off, ``make view-compare-1p0ghz``
       and ``make view-compare-1p1ghz`` (the one set of views against flat
       timing with each grade's SDC), ``make handoff-check-1p0ghz`` and
       ``-1p1ghz``.
     - passes in the release runs on rel-13 (c67dcaf): the sdc check of
       all four configurations (tile 20 of 20 items, engine 23 of 23, in
       both grades), ``make view-compare-1p0ghz`` and ``-1p1ghz`` (both
       giving the same gaps, the reset rows 38.8 to 41.6 ps for rst_n and
       154.1 to 154.7 ps for ring_rst_n) and ``make handoff-check-1p0ghz``
       and ``-1p1ghz`` on the same build; again on build r14 (release 1.3.1):
       the sdc check of all four release runs, both view comparisons and
       both SDC checks
   * - S2
     - The engine counts each tile at its own run's power, from the newest
       tile report on the same GDS when the macro names none, and both tile
       grades share one GDS: 8 x (7.85 - 7.21) = 5.1 mW, about 3% of the
       figure, beyond the record's 2%. A tile run of some checks alone gives
       nothing: the engine then counts its tiles at what their Liberty
       states, none, and read 122.4 mW.
     - high
     - Each engine configuration names its grade's tile report
       (``$tile_run/report.json``), its workload runs at its grade's period,
       and the record's tile runs are whole runs.
     - The power check's note on each engine run ("each peacock_tile counts
       with the X mW of its own run") and the levels check, which needs that
       run to pass.
     - passes on rel-13. The release runs count each tile at its grade's
       release tile run (7.107 mW in release-engine-1.3, 7.734 mW in
       release-engine_1p1ghz-1.3), as the record runs did. The order test
       ran whole tile runs in both orders, each followed by the power check
       of the engine grade whose tile ran first: tile, then tile_1p1ghz,
       then the 1.0 GHz engine's power counted 7.107 mW a tile (179.42 mW);
       tile_1p1ghz, then tile, then the 1.1 GHz engine's counted 7.734 mW
       (189.02 mW). The order test ran the power check alone, not the
       record. On build r14 (release 1.3.1) each engine grade's record and
       release runs named their grade's tile run and counted 7.107 and
       7.734 mW a tile (179.64 and 189.25 mW); the order test was not run
       again
   * - S3
     - Vt swaps and upsizing for setup at 909 ps shorten the short paths
       too, while hold does not change with the period.
     - medium
     - Hold is repaired at SS and FF in every stage, and the engine's flow
       lowers its minimum input delays by 20 ps, since flat timing counts
       them from a mean arrival that the tiles' registers set earlier.
     - Sign-off's slack at SS and FF in both modes at each level, and our
       flat timing in both grades.
     - passes on rel-13: hold +10.2 ps at FF at both levels in both grades
       (release runs) and +10.3 ps flat; one development layout read +3.2 ps
       flat at FF; on r14 (release 1.3.1) +10.0 ps at the engine, +10.2 ps at
       the tile and +10.47 ps flat
   * - S4
     - With port budgets fixed in ps every path gains exactly 91 ps between
       909 and 1,000 ps, so the 1.0 GHz grade's setup slack moves beyond the
       record's 20 ps.
     - medium
     - The record of all four configurations is renewed from the release
       build by ``make signoff-record`` before the release runs; release
       1.2's figures stay in ``runs/release-1.2.rst``.
     - The record check of the four release runs.
     - passes: the record renewed on rel-13 and committed (7ec35d1); the
       record check of the four release runs passed against it (tile 17 of
       17 items, engine 18 of 18, in both grades). The 1.0 GHz grade's
       setup slack moved from +65.7 to +97.0 ps at the engine and from
       +89.6 to +116.4 ps at the tile. On r14 (release 1.3.1) the engine's
       record was renewed (d5befed) and the record check of all four
       release runs passed against it
   * - S5
     - The engine's flow times its outputs from the mean arrival of its own
       registers, while flat timing counts them from the mean that the
       tiles' 22,000 registers set, 19 to 36 ps earlier at SS on the 909 ps
       layouts. A scan output that passed the engine by 30 ps read -0.01 ps
       flat.
     - high
     - The engine's flow times its clk outputs against budgets 40 ps larger
       than sign-off's (``output_guards``). The first guard had the wrong
       sign and relaxed the budgets, which only flat timing showed.
     - ``make flat-timing`` in both grades.
     - passes on build r13-dev3 (flat func SS at 909 ps +14.3 ps), on
       rel-13 (+15.1 ps) and on r14 (+15.95 ps)
   * - S6
     - Repair rebuilt the buffer chains of the scan ports from new buffers,
       whose nets took no layers from the nets they replaced, so chains of
       150 to 300 um left the M6-M7 rule and ran on M4 and M5.
     - medium
     - The rule is laid again on the scan ports' buffer trees after every
       repair; an M7 strap pair no longer stands on an SRAM pin edge.
     - ``make long-nets`` and ``make long-nets-bad``.
     - passes on build r13-dev3, on rel-13 (2,353 nets held, none off
       their layers beyond 2.5 um) and on r14 (2,575 nets, none off)
