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
