// Engine registers, job start and abort, and the refusal rules of the register bus.
module peacock_job_control (
  input  logic                clk,
  input  logic                rst_n,

  // REGISTER BUS
  input  logic                reg_valid,
  input  logic                reg_write,
  input  logic [9:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_done,
  output logic [1:0]          reg_status,
  output logic [31:0]         reg_rdata,

  // TABLE ACCESS
  output logic                table_request,
  output logic                table_write,
  output logic                table_column,
  output logic [7:0]          table_index,
  output logic [31:0]         table_wdata,
  input  logic                table_response,
  input  logic [31:0]         table_rdata,
  input  logic                table_fold,     // the fold takes the table macros this cycle

  // JOB
  output logic                start,
  output logic [3:0]          length,
  output logic                abort,
  output logic                drain,
  input  logic                stream_error,
  input  logic                job_done,
  input  logic [3:0]          phase,
  input  logic [3:0]          round
);

  localparam logic [1:0] STATUS_READ = 2'd0;
  localparam logic [1:0] STATUS_WRITTEN = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  localparam logic [9:0] ADDR_CTRL = 10'h200;
  localparam logic [9:0] ADDR_STATUS = 10'h201;
  localparam logic [9:0] ADDR_ERROR = 10'h202;

  // REQUEST REGISTER
  logic        request;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic        table_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // DECODE
  logic busy;
  logic error_stream;
  logic error_refused;
  logic error_length;
  logic is_table;
  logic is_ctrl;
  logic is_status;
  logic is_error;
  logic start_bit;
  logic length_valid;
  logic refuse;
  logic refuse_length;
  logic unmapped;
  logic accept_start;
  logic table_closed;

  assign is_table = ~request_addr[9];
  assign is_ctrl = (request_addr == ADDR_CTRL);
  assign is_status = (request_addr == ADDR_STATUS);
  assign is_error = (request_addr == ADDR_ERROR);
  assign start_bit = request_wdata[8];
  assign length_valid = (request_wdata[3:0] >= 4'd4) && (request_wdata[3:0] <= 4'd11);

  // Table accesses are refused during a job and in any cycle in which the fold
  // takes the table macros, as in the cycle after a tlast abort, when busy has
  // fallen and the readout has not yet stopped. CTRL writes are refused during
  // a job, and a start is refused while the stream is drained after a tlast
  // error.
  assign table_closed = busy | table_fold;
  assign refuse = request & (is_table & table_closed | is_ctrl & request_write & (busy | start_bit & error_stream));
  assign refuse_length = request & is_ctrl & request_write & ~busy & start_bit & ~error_stream & ~length_valid;
  assign unmapped = request & ~is_table & ~is_ctrl & ~is_error & ~(is_status & ~request_write);
  assign accept_start = request & is_ctrl & request_write & start_bit & ~busy & ~error_stream & length_valid;

  // TABLE ACCESS
  assign table_request = request & is_table & ~table_closed;
  assign table_write = request_write;
  assign table_column = request_addr[8];
  assign table_index = request_addr[7:0];
  assign table_wdata = request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_wait <= 1'b0;
    end else if (table_request) begin
      table_wait <= 1'b1;
    end else if (table_response) begin
      table_wait <= 1'b0;
    end
  end

  // RESPONSE
  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = 32'd0;
    if (is_ctrl) begin
      register_rdata[3:0] = length;
    end
    if (is_status) begin
      register_rdata[0] = busy;
      register_rdata[1] = drain;
      register_rdata[7:4] = round;
      register_rdata[11:8] = phase;
    end
    if (is_error) begin
      register_rdata[2:0] = {error_length, error_refused, error_stream};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
      reg_status <= STATUS_READ;
      reg_rdata <= 32'd0;
    end else if (table_wait & table_response) begin
      reg_done <= 1'b1;
      reg_status <= table_write ? STATUS_WRITTEN : STATUS_READ;
      reg_rdata <= table_write ? 32'd0 : table_rdata;
    end else if (request & ~table_request) begin
      reg_done <= 1'b1;
      reg_status <= (refuse | refuse_length | unmapped) ? STATUS_ERROR : request_write ? STATUS_WRITTEN : STATUS_READ;
      reg_rdata <= (refuse | refuse_length | unmapped | request_write) ? 32'd0 : register_rdata;
    end else begin
      reg_done <= 1'b0;
    end
  end

  // CTRL AND JOB STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length <= 4'd11;
      busy <= 1'b0;
      start <= 1'b0;
      abort <= 1'b0;
    end else begin
      start <= accept_start;
      abort <= busy & stream_error;
      if (request & is_ctrl & request_write & ~busy & ~refuse & ~refuse_length) begin
        length <= request_wdata[3:0];
      end
      if (accept_start) begin
        busy <= 1'b1;
      end else if (job_done | stream_error) begin
        busy <= 1'b0;
      end
    end
  end

  // ERROR
  // A new error is kept when a clear of the same bit arrives in its cycle.
  logic [2:0] error_clear;
  logic [2:0] error_set;

  assign error_clear = (request & is_error & request_write) ? request_wdata[2:0] : 3'd0;
  assign error_set = {refuse_length, refuse, busy & stream_error};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_stream <= 1'b0;
      error_refused <= 1'b0;
      error_length <= 1'b0;
    end else begin
      error_stream <= error_set[0] | error_stream & ~error_clear[0];
      error_refused <= error_set[1] | error_refused & ~error_clear[1];
      error_length <= error_set[2] | error_length & ~error_clear[2];
    end
  end

  assign drain = error_stream;

endmodule
