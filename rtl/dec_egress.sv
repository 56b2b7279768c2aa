// Decision and status output

module dec_egress
  import pucch_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                word_valid,
  input  logic [63:0]                         word_data,
  input  logic [STATUS_SOURCES-1:0]           status_valid,
  input  status_t [STATUS_SOURCES-1:0]        status,
  output logic                                dec_valid,
  output logic [63:0]                         dec_data
);

  localparam int QUEUE_WORDS = 8;

  // Output blanking after a reset, in cycles of the drain counter. Decisions stay
  // blocked until the last word of an RB whose last tone came before the reset
  // would have left, status words only until the reset has passed this unit.
  localparam int DRAIN_CYCLES = DECISION_DELAY + USERS_MAX - 3;
  localparam int STATUS_HOLD = USERS_MAX - 2;
  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);

  logic [DRAIN_BITS-1:0] drain;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain <= DRAIN_BITS'(DRAIN_CYCLES);
    end else if (drain != '0) begin
      drain <= drain - 1'b1;
    end
  end

  // Pack the raised status words in source order
  logic [2:0]                         raised_count;
  status_t [STATUS_SOURCES-1:0]       raised;

  always_comb begin
    logic [2:0] rank;
    rank = 3'd0;
    raised = '0;
    for (int i = 0; i < STATUS_SOURCES; i++) begin
      for (int k = 0; k < STATUS_SOURCES; k++) begin
        if (status_valid[i] && rank == 3'(k)) begin
          raised[k] = status[i];
        end
      end
      rank = rank + 3'(status_valid[i]);
    end
    raised_count = rank;
  end

  logic [2:0]                         pending_count;
  status_t [STATUS_SOURCES-1:0]       pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_count <= 3'd0;
    end else begin
      pending_count <= raised_count;
    end
    pending <= raised;
  end

  // Status queue
  status_t [QUEUE_WORDS-1:0]  queue;
  logic [2:0]                 head;
  logic [3:0]                 count;
  logic [7:0]                 lost;
  logic                       send_decision;
  logic                       send_status;
  logic [3:0]                 free;
  logic [3:0]                 taken;
  logic [3:0]                 lost_now;
  logic [2:0]                 tail;

  // A word that leaves in this cycle does not make room for one that arrives in it
  assign send_decision = word_valid & (drain == '0);
  assign send_status = ~send_decision & (count != 4'd0) & (drain <= DRAIN_BITS'(STATUS_HOLD));
  assign free = 4'(QUEUE_WORDS) - count;
  assign taken = (4'(pending_count) < free) ? 4'(pending_count) : free;
  assign lost_now = 4'(pending_count) - taken;
  assign tail = head + count[2:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= 3'd0;
      count <= 4'd0;
    end else begin
      head <= head + 3'(send_status);
      count <= count - 4'(send_status) + taken;
    end
    for (int e = 0; e < QUEUE_WORDS; e++) begin
      for (int k = 0; k < STATUS_SOURCES; k++) begin
        if (3'(e) - tail == 3'(k) && 4'(k) < taken) begin
          queue[e] <= pending[k];
        end
      end
    end
  end

  // Count lost words until the next status word leaves
  always_ff @(posedge clk) begin
    logic [8:0] total;
    total = 9'(lost) + 9'(lost_now);
    if (!reset_n) begin
      lost <= 8'd0;
    end else if (send_status) begin
      lost <= 8'(lost_now);
    end else begin
      lost <= total[8] ? 8'hFF : total[7:0];
    end
  end

  // Output registers
  status_t head_status;

  assign head_status = queue[head];

  always_ff @(posedge clk) begin
    dec_valid <= send_decision | send_status;
    if (send_decision) begin
      dec_data <= word_data;
    end else if (send_status) begin
      dec_data <= {2'b10, head_status.slot, head_status.symbol, head_status.code, head_status.mask, lost, 37'd0};
    end
  end

endmodule
