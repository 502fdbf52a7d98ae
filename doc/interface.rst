Peacock-SCE interface specification
===================================

Peacock-SCE proves one matrix product C = AB over the prime field of
p = 2^31 - 1. The host loads two equality-weight tables over the register
ring, the fabric router streams operand A and then operand B, and the engine
folds each operand against its table into the vectors a and b. The engine then
runs sumcheck over the inner index with the transcript unit and returns the
two final evaluations. This note gives everything that can be seen at the
engine's ports and registers, and the contract between the engine and its
tiles. The derivation of sizes and margins is in the plan.

Every element that leaves the engine is canonical, in [0, p-1], and is carried
in the low 31 bits of a 32-bit field whose bit 31 is zero. Every 32-bit value
that enters the engine (operand elements, table writes, challenges) is taken
modulo p on entry, so 0x7FFFFFFF reads as 0 and 0xFFFFFFFF as 1.

Engine ports
------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk
     - in
     - 1
     -
     - compute clock, 1.0 GHz (100 MHz in shift mode)
   * - rst_n
     - in
     - 1
     - async
     - compute reset, active low
   * - ring_clk
     - in
     - 1
     -
     - register ring clock, 200 MHz (100 MHz in shift mode), asynchronous to clk
   * - ring_rst_n
     - in
     - 1
     - async
     - ring reset, active low
   * - s_axis_tvalid
     - in
     - 1
     - clk
     - operand beat valid
   * - s_axis_tready
     - out
     - 1
     - clk
     - operand beat accepted when both are high
   * - s_axis_tdata
     - in
     - 512
     - clk
     - 16 elements, element e in bits 32e+31:32e
   * - s_axis_tlast
     - in
     - 1
     - clk
     - last beat of a block
   * - chal_valid
     - in
     - 1
     - clk
     - challenge valid
   * - chal_ready
     - out
     - 1
     - clk
     - challenge accepted when both are high
   * - chal_data
     - in
     - 32
     - clk
     - challenge, taken modulo p
   * - round_valid
     - out
     - 1
     - clk
     - round or final word valid
   * - round_ready
     - in
     - 1
     - clk
     - word accepted when both are high
   * - round_data
     - out
     - 96
     - clk
     - a round or final word (see Round word)
   * - ring_in_data
     - in
     - 16
     - ring_clk
     - ring word in
   * - ring_in_frame
     - in
     - 1
     - ring_clk
     - high on the first word of a frame
   * - ring_out_data
     - out
     - 16
     - ring_clk
     - ring word out
   * - ring_out_frame
     - out
     - 1
     - ring_clk
     - high on the first word of a frame
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - scan_in
     - in
     - 97
     - clk, ring_clk
     - scan chain inputs
   * - scan_out
     - out
     - 97
     - clk, ring_clk
     - scan chain outputs

All valid/ready ports follow the AXI4-Stream rules: a transfer happens on a
rising clk edge with valid and ready both high, and a sender keeps valid and
its data unchanged until the transfer. Every port is registered next to its
pin.

Scan chain index 10t + c (t = 0 to 7, c = 0 to 9) is chain c of tile t.
Indices 80 to 95 are the engine's own clk chains and index 96 is the
ring_clk chain. In functional mode scan_en is 0 and scan_out is not
defined.

Job sequence
------------

A job runs as follows, with n = CTRL.length (4 to 11, default 11).

1. While no job runs, the host writes EQ_ROW[0..255] and EQ_COL[0..255] and
   then writes CTRL with START set. The length is latched at the start.
2. The engine raises s_axis_tready and folds block A, then block B. A block
   is 2^n operand rows of 256 elements, 16 beats a row, so 2^(n+4) beats.
   The last beat of each block must carry s_axis_tlast.
3. The engine sends round 0's word {g2, g1, g0}, raises chal_ready once the
   word has been accepted, and takes challenge rho_0. Rounds 1 to n-1 follow
   the same way, each on the vectors bound with the previous challenge.
4. After rho_(n-1) the engine sends the final word {0, b(rho), a(rho)} with
   FINAL set and returns to idle. No challenge follows the final word.

So a job returns n + 1 words on round_data and takes n challenges.

Round word
~~~~~~~~~~

Every field holds a canonical element (below p = 2^31 - 1), so bit 31 of each
32-bit field is free. From release 1.1, bit 95 (bit 31 of the g2 field) is
the FINAL flag, so that the transcript unit, which does not see CTRL.length,
can tell the final word from a round word. In releases 1.0 and 1.0.1 it is 0
on every word. A receiver that ignores bit 95 reads every other field as
before.

.. list-table::
   :header-rows: 1

   * - bits
     - round word (rounds 0 to n-1)
     - final word
     - since
   * - 30:0
     - g0
     - a(rho)
     - 1.0
   * - 31
     - 0
     - 0
     - 1.0
   * - 62:32
     - g1
     - b(rho)
     - 1.0
   * - 63
     - 0
     - 0
     - 1.0
   * - 94:64
     - g2
     - 0
     - 1.0
   * - 95
     - 0
     - 1 (FINAL)
     - 1.1

FINAL belongs to the word. It is loaded with the other fields, held with them
while round_valid waits for round_ready, and is 1 only on the last word of a
job. A round word of the next job, after a tlast abort, after a reset or
started back to back, carries 0. Outside a word (round_valid low) bit 95
holds the last word's value, as the other fields do. A reset of clk clears
it one cycle after the other fields, which the minimum reset length covers.

Operand layout
~~~~~~~~~~~~~~

An operand row is the 256 elements that fold into one index k: row k of A is
the column A[0..255, k], and row k of B is the row B[k, 0..255]. Beat j of a
row (j = 0 to 15) carries elements 16j to 16j+15 of that row.

The fabric sends the rows of a block in tile-interleaved order. Stream row
16q + 2t + l (q = 0 to 2^(n-4) - 1, t = 0 to 7, l = 0 or 1) carries
k = t * 2^(n-3) + 2q + l. Tile t therefore owns k = t * 2^(n-3) to
(t + 1) * 2^(n-3) - 1.

Arithmetic
~~~~~~~~~~

The fold computes

    a[k] = sum over i of EQ_ROW[i] * A[i, k]
    b[k] = sum over j of EQ_COL[j] * B[k, j]

for k = 0 to 2^n - 1. Round r (r = 0 to n-1) works on vectors of length
2^(n-r), pairs entries 2m and 2m+1, and returns

    g0 = sum over m of a[2m] * b[2m]
    g1 = sum over m of a[2m+1] * b[2m+1]
    g2 = sum over m of (2a[2m+1] - a[2m]) * (2b[2m+1] - b[2m])

all modulo p. With challenge rho_r, both vectors are then bound:
a'[m] = a[2m] + rho_r * (a[2m+1] - a[2m]), and b' alike. The final word
carries a(rho) and b(rho), the single entries left after the last binding.
So g0 + g1 of round r equals the value at rho_(r-1) of round r-1's
polynomial, which the reference model checks for every round.

Stream rules
------------

- s_axis_tready is high only while a job is folding (from the start until
  the last beat of block B) and a landing bank is free for the beat, or
  while the engine drains the stream after a tlast error. At the full
  stream rate no bank is ever full, so one block takes 2^(n+4) cycles.
  Once only the last beat of block B is due, s_axis_tready is low for one
  cycle after each cycle in which it was high and s_axis_tvalid was low,
  and high in the remaining cycles until that beat is transferred, because
  the engine counts a beat as soon as it offers tready for it.
- s_axis_tlast must be high on beat 2^(n+4) - 1 of each block and low on
  every other beat. A beat that breaks this rule (tlast early, or missing on
  the last beat) sets ERROR.STREAM and aborts the job: the engine stops the
  fold and the rounds, drops round_valid and chal_ready, and accepts and
  drops every beat from the offending beat on, whatever its tlast, until the
  host clears ERROR.STREAM. s_axis_tready can be low in the cycle after the
  offending beat (after a missing tlast on the last beat of block B, for
  instance) and is high in every cycle from the next one until ERROR.STREAM
  is cleared. The host must stop the fabric router's stream for
  this engine before it clears the bit. While ERROR.STREAM is set a start is
  refused. So the next job always folds its own operand A.
- Beats outside a job and outside the drain are not accepted.

Round and challenge rules
-------------------------

- round_valid rises with a new word and stays high, with the word unchanged,
  until round_ready is seen high. round_ready may be low for any number of
  cycles.
- chal_ready is high only from the second cycle after a round word (rounds
  0 to n-1) was accepted until a challenge is accepted, and without a gap in
  that window. A challenge offered earlier waits, since chal_ready is low.
- round_valid and chal_ready fall in the cycle after their transfer.
  round_ready and chal_valid therefore feed the handshake logic as well as
  their own input registers.
- With MULTIPLIERS = 4 (the value set for this design), the word of round r
  (1 to n-4) follows the acceptance of rho_(r-1) by at most 2G + 40 cycles,
  where G = 2^(n-4-r) is the number of bind-and-evaluate groups in each
  tile. The cycles are counted from the clk edge that takes rho_(r-1) to the
  clk edge at which round_valid rises. In this count the design takes
  exactly 2G + 22 cycles, 408 for rounds 1 to 7 at n = 11. The testbench
  figure round_cycles counts to the next edge, the first that sees
  round_valid high, and gives 2G + 23 a round and 415 for those rounds. A
  round of G groups (G at least 8) takes at most G + 2 cycles more than a
  round of G/2 groups, since the schedule starts one group every two
  cycles. With MULTIPLIERS = 3 the bounds are ceil(7G/3) + 40 and
  ceil(7G/6) + 2.

Register ring
-------------

The chip ring carries frames of three 16-bit words on ring_clk, one word a
cycle, with ring_in_frame high on the first. Outside a ring reset (section
Resets), the engine forwards every frame it does not take, three cycles after
it arrives, and fills every gap between frames with idle words (frame low,
data 0).

.. list-table:: Frame words
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 15:12
     - hop count (request), status (response)
   * - 0
     - 11:10
     - kind: 0 free slot, 1 read, 2 write, 3 response
   * - 0
     - 9:0
     - register address
   * - 1
     - 15:0
     - data bits 31:16
   * - 2
     - 15:0
     - data bits 15:0

.. list-table:: Response status
   :header-rows: 1

   * - code
     - meaning
   * - 0
     - read data, in words 1 and 2
   * - 1
     - write done
   * - 2
     - retry: the request queue was full, nothing was done
   * - 3
     - error: refused or unmapped, and nothing was done; or lost to a reset
       of clk, in which case a request that had already been executed (a
       table write, for instance) may have taken effect

- A read or write request whose hop count is not zero is forwarded with its
  hop count less one.
- A request whose hop count is zero is taken. If the engine already holds
  four requests without a response, the request is answered at once with a
  retry response in its own slot. Otherwise it is queued, and the slot leaves
  the engine as a free slot of three zero words, with the frame bit on the
  first (or carries a waiting response).
- A response or a free slot is forwarded unchanged, except that the engine
  puts each of its waiting responses, oldest first, into the first free slot
  that passes. A response carries the request's address, and the data
  words are zero unless it returns read data.
- Requests are executed one at a time, in arrival order. Every request gets
  exactly one response, except where a reset of ring_clk discards it (see
  resets).

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000 to 0x0FF
     - EQ_ROW[i]
     - read, write
     - row weight i, stored modulo p; refused during a job
   * - 0x100 to 0x1FF
     - EQ_COL[j]
     - read, write
     - column weight j, stored modulo p; refused during a job
   * - 0x200
     - CTRL
     - read, write
     - bits 3:0 LENGTH (reset 11), bit 8 START (write 1 to start, reads 0)
   * - 0x201
     - STATUS
     - read
     - bit 0 BUSY (a job runs), bit 1 DRAIN, bits 7:4 ROUND (round being
       evaluated or waited for; 0 from the start through the fold, n in the
       final phase, and while idle the last value, 0 after a reset of clk),
       bits 11:8 PHASE (0 idle, 1 fold A, 2 fold B, 3 round, 4 gather,
       5 final)
   * - 0x202
     - ERROR
     - read, write 1 to clear
     - bit 0 STREAM (tlast error), bit 1 REFUSED (a refused access),
       bit 2 LENGTH (start with a length outside 4 to 11)
   * - 0x300 + 16t + 0
     - TILE_STATUS[t]
     - read
     - bit 0 busy, bits 3:1 pass code of the running or last pass (0 after
       a reset; after ABORT the code of the pass that ABORT ended, or of the
       last pass if none was running)
   * - 0x300 + 16t + 1
     - TILE_PRODUCTS[t]
     - read
     - multiplier products issued since reset, modulo 2^32

Any other address and a write to a read-only register give the error
response and change nothing, ERROR included; refused accesses are answered
as below. Bits of CTRL, STATUS, ERROR and TILE_STATUS that the table does not
name read 0 and are ignored on write.

Where accesses meet
~~~~~~~~~~~~~~~~~~~

- CTRL write during a job: refused with the error status, ERROR.REFUSED is
  set, and the job goes on unchanged. This holds for every CTRL write in a
  job, with or without START.
- CTRL write with START and LENGTH outside 4 to 11, while idle: refused,
  ERROR.LENGTH is set. A CTRL write without START is accepted and only sets
  LENGTH.
- CTRL write with START while ERROR.STREAM is set, whatever LENGTH holds:
  refused, and ERROR.REFUSED alone is set.
- EQ_ROW or EQ_COL read or write during a job (from the accepted start until
  the final word is accepted, or the abort): refused, ERROR.REFUSED is set,
  and the job goes on unchanged, since the fold reads a table every cycle and
  the tables keep their contents for the whole job.
- STATUS, ERROR and the tile registers can be read at any time. A write of
  ERROR during a job clears the bits written and has no other effect.
- A refused access never aborts a job. Only a tlast error and a reset of clk
  return the engine to idle.
- Reads and writes of one address are executed in arrival order, so a read
  after a write returns the written value (reduced modulo p for a table).

Resets
------

rst_n and ring_rst_n are asynchronous inputs. Each is synchronized in its own
domain by three flops, and every flop of the design is reset synchronously
from the synchronized reset of its domain. The tiles take the engine's
synchronized clk reset, two register stages later, as their own synchronous
rst_n.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - ports during and after
   * - rst_n alone
     - the job, the landing banks' state, the round word in flight, every
       tile pass, ERROR, CTRL.LENGTH (to 11), both ring FIFOs on both sides
     - the tables' contents
     - s_axis_tready, chal_ready and round_valid low from the synchronized
       assertion until the next start; a new ring request is answered with a
       retry in its own slot from the ring side's closing until the
       handshake has completed, and every ring request queued or being
       executed is answered with the error status
   * - ring_rst_n alone
     - the ring node's pipeline, the outstanding request list, both ring
       FIFOs on both sides
     - the job, the tables and every register
     - ring_out_frame low and ring_out_data 0 from the fourth ring_clk edge
       after ring_rst_n falls (the synchronizer's three stages) until the
       reset ends, so a frame that was leaving can be cut short; a request
       being executed is completed, and its response is discarded; the ring
       port takes frames again from the fourth ring_clk edge after
       ring_rst_n rises (the synchronizer's three stages, one edge more in
       silicon), and a frame that arrives before then is dropped, as during
       the reset
   * - both
     - both of the above
     - the tables' contents
     - as above

- No port accepts a transfer while the logic behind it is in reset.
  s_axis_tready, chal_ready and round_valid are low after the fourth clk
  edge after rst_n falls (the synchronizer's three stages, one edge more in
  silicon); a transfer before then belongs to the job that the reset ends.
  No new ring request is queued while either reset acts on the ring node:
  during a ring reset every frame is dropped, and while a reset of clk
  keeps the ring side closed a new request is answered with a retry.
- The fabric router's stream output and the transcript unit's port to this
  engine are reset by the same rst_n. A transfer that was pending at the
  reset is therefore withdrawn by its sender, and the next job starts on its
  own operand A and its own round 0. The engine keeps s_axis_tready and
  chal_ready low from then until the next start, so it never takes such a
  transfer for the next job.
- Each reset's clearing of the ring FIFOs is sent to the other domain through
  a synchronizer, and each side keeps its FIFO ports closed until the other
  side's reset-done has come back through its synchronizer. Requests carry
  an epoch bit that toggles on every ring reset, and a response of an old
  epoch is dropped.

Minimum lengths are 32 clk cycles for rst_n and 12 ring_clk cycles for
ring_rst_n, with the other clock running. The derivation is in the plan. An
access may be made once the reset has ended, which for rst_n is its rise and
for ring_rst_n the fourth ring_clk edge after its rise (one edge more in
silicon): on the stream and challenge ports it is simply not accepted until
the next start, and on the ring it is answered normally once the handshake
has completed, or with a retry before that.

Tile interface
--------------

The tile (module peacock_tile) is driven by the engine alone. Every tile
output is a register, and every tile input is registered in the tile before
use, unless a row below says otherwise.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - clk, rst_n
     - in
     - 1
     - clock and synchronous active-low reset; rst_n is low for at least 31
       cycles, the engine's 32-cycle minimum less the edge that its
       synchronizer can lose
   * - op_valid
     - in
     - 1
     - a fold element pair, or a gather pair, is on op_lane0 and op_lane1
   * - op_first, op_last
     - in
     - 1
     - with op_valid in a fold: element 0 and element 255 of a row
   * - op_lane0, op_lane1
     - in
     - 31
     - lane 0 and lane 1 elements (fold), or a_t and b_t (gather)
   * - bc_data
     - in
     - 31
     - the weight for op_lane0 and op_lane1 in a fold; the challenge in a
       round pass, held from cmd_valid until cmd_done
   * - cmd_valid
     - in
     - 1
     - one-cycle pulse that starts a pass
   * - cmd_pass
     - in
     - 3
     - 0 FOLD, 1 EVAL, 2 BIND_EVAL, 3 BIND_LAST, 4 GATHER, 7 ABORT
   * - cmd_count
     - in
     - 8
     - rows per operand (FOLD), words (EVAL), groups (BIND_EVAL)
   * - cmd_done
     - out
     - 1
     - one-cycle pulse when a pass has ended and its writes are done
   * - sum_valid
     - out
     - 1
     - one-cycle pulse when sum_g0 to sum_g2 hold a new result
   * - sum_g0, sum_g1, sum_g2
     - out
     - 31
     - round sums (EVAL, BIND_EVAL), or {a, b, 0} (BIND_LAST); held
   * - rfa_ren, rfa_raddr
     - out
     - 1, 7
     - RF_A read; data on rfa_rdata in the next cycle
   * - rfa_rdata
     - in
     - 64
     - RF_A read data, {entry 2m+1, entry 2m} of word m
   * - rfa_wen, rfa_waddr, rfa_wdata, rfa_wmask
     - out
     - 1, 7, 64, 2
     - RF_A write; wmask bit 0 writes bits 31:0, bit 1 bits 63:32
   * - rfb_*
     - 
     - 
     - the same for RF_B
   * - node_id
     - in
     - 3
     - tile index, tied at the engine
   * - node_in_data, node_in_frame
     - in
     - 16, 1
     - internal ring in
   * - node_out_data, node_out_frame
     - out
     - 16, 1
     - internal ring out
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 10, 10
     - scan

Passes
~~~~~~

- FOLD, count R = 2^(n-4): the tile folds R rows a lane of block A into RF_A
  and then R rows a lane of block B into RF_B. A row arrives as 256
  consecutive cycles with op_valid, op_first on the first and op_last on the
  last. The first row may start in the cycle after cmd_valid, and rows may
  be separated by any gap. Lane l's row number q goes to
  entry 2q + l, so both lanes' results of row q are written together as word
  q, with both mask bits set. cmd_done follows the last write to RF_B.
- EVAL, count W: for m = 0 to W-1 the tile reads word m of both files and
  accumulates the three products of the pair into G0 to G2. sum_valid and
  cmd_done come together at the end, with the canonical sums.
- BIND_EVAL, count G, challenge rho on bc_data: for u = 0 to G-1 the tile
  reads words 2u and 2u+1 of both files, binds the two pairs of each file
  with rho, writes the bound pair as word u, and accumulates the three
  products of the bound pair. sum_valid and cmd_done come at the end.
- BIND_LAST, challenge rho: the tile reads word 0 of both files and returns
  a = a0 + rho (a1 - a0) on sum_g0 and b on sum_g1, with sum_g2 = 0.
- GATHER (tile 0 only): the engine then sends eight op_valid beats, beat t
  carrying a_t and b_t, from the cycle after cmd_valid on and with any gaps
  between them. The tile writes a_t into RF_A word t/2, half t mod 2,
  and b_t into RF_B likewise. cmd_done follows the eighth write.
- ABORT: the tile ends any pass within two cycles, writes nothing more and
  raises neither cmd_done nor sum_valid for it, unless they were already due
  in the cycle after the ABORT, where they come as for a pass that has
  ended. The tile takes a new command in any cycle after the ABORT.
- The engine sends a command only while the tile is idle (ABORT aside),
  and FOLD, EVAL and BIND_EVAL always with a count of at least one. The
  tile has no logic for a command during a pass or a count of zero.
- The final accumulator update of a pass reaches sum_g0 to sum_g2 within
  three cycles. The engine's tree and output register add at most five more,
  so the last accumulator update reaches round_data within eight cycles.

The tiles run rounds 0 to n-4: EVAL with W = 2^(n-4), then BIND_EVAL with
G = 2^(n-4-r) for round r. After rho_(n-4) every tile runs BIND_LAST, and the
engine gathers the eight pairs into tile 0 with GATHER. Tile 0 then runs round
n-3 as EVAL with W = 4, rounds n-2 and n-1 as BIND_EVAL with G = 2 and 1, and
the final binding as BIND_LAST with rho_(n-1).

Internal ring
~~~~~~~~~~~~~

The ring master sends one request at a time around tiles 0 to 7 on clk, in
the chip ring's frame format with hop count 0, and waits for the frame to
come back. A tile forwards every word one cycle after it arrives. A request
whose address is 0x300 + 16 node_id + r comes back from that tile as a
response in the same slot: with the register's value for a read of r = 0
(TILE_STATUS) or r = 1 (TILE_PRODUCTS), and with status 3 and data 0 for a
read of any other r and for every write.
