// Slot entry check

module entry_check
  import pucch_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [4:0]            slot,
  input  logic [3:0]            symbol,
  input  logic [1:0]            width,
  input  logic [2:0]            users,
  input  logic [5:0][3:0]       m0,
  input  logic [5:0][2:0]       format,

  output logic                  reject,
  output logic                  status_valid,
  output status_t               status
);

  logic [5:0]        listed;
  logic [5:0][11:0]  candidates;
  logic              early_reject;

  // Mark the users that the count covers
  always_comb begin
    for (int u = 0; u < USERS_MAX; u++) begin
      listed[u] = (u < 32'(users));
    end
  end

  // Build each user's candidate shifts
  always_comb begin
    logic [11:0] pattern;
    logic [3:0]  base;
    for (int u = 0; u < USERS_MAX; u++) begin
      case (format[u])
        3'd0:    pattern = 12'b0000_0000_0001;
        3'd1:    pattern = 12'b0000_0100_0001;
        3'd2:    pattern = 12'b0010_0100_1001;
        3'd3:    pattern = 12'b0010_0100_1001;
        default: pattern = 12'b0000_0000_0000;
      endcase
      base = (m0[u] >= 4'd12) ? m0[u] - 4'd12 : m0[u];
      candidates[u] = 12'b0;
      for (int m = 0; m < 12; m++) begin
        if (base == 4'(m)) begin
          for (int b = 0; b < 12; b++) begin
            candidates[u][(b + m) % 12] = pattern[b];
          end
        end
      end
      if (!listed[u]) begin
        candidates[u] = 12'b0;
      end
    end
  end

  // Check counts, widths, formats and order
  always_comb begin
    early_reject = 1'b0;
    if (users > 3'(USERS_MAX)) begin
      early_reject = 1'b1;
    end
    if (width == 2'd0 || 32'(width) > LAGS + 1) begin
      early_reject = 1'b1;
    end
    for (int u = 0; u < USERS_MAX; u++) begin
      if (listed[u] && format[u] >= 3'd4) begin
        early_reject = 1'b1;
      end
    end
    for (int u = 0; u < USERS_MAX - 1; u++) begin
      if (listed[u + 1] && m0[u] >= m0[u + 1]) begin
        early_reject = 1'b1;
      end
    end
  end

  logic              stage_valid;
  logic [4:0]        stage_slot;
  logic [3:0]        stage_symbol;
  logic [1:0]        stage_width;
  logic [2:0]        stage_users;
  logic [5:0][11:0]  stage_candidates;
  logic              stage_reject;

  // First stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= start;
    end
    if (start) begin
      stage_slot <= slot;
      stage_symbol <= symbol;
      stage_width <= width;
      stage_users <= users;
      stage_candidates <= candidates;
      stage_reject <= early_reject;
    end
  end

  logic              shared;
  logic [5:0][11:0]  window;
  logic              overlap;

  // Find a shift that two users share
  always_comb begin
    logic [11:0] seen;
    logic [11:0] twice;
    seen = 12'b0;
    twice = 12'b0;
    for (int u = 0; u < USERS_MAX; u++) begin
      twice = twice | (seen & stage_candidates[u]);
      seen = seen | stage_candidates[u];
    end
    shared = |twice;
  end

  // Mark the taps below each candidate that its window covers
  always_comb begin
    for (int u = 0; u < USERS_MAX; u++) begin
      window[u] = 12'b0;
      for (int i = 1; i <= LAGS; i++) begin
        if (i < 32'(stage_width)) begin
          for (int b = 0; b < 12; b++) begin
            window[u][b] = window[u][b] | stage_candidates[u][(b + i) % 12];
          end
        end
      end
    end
  end

  // Look for a candidate in the window of another user's candidate
  // A window cannot tell that user's direct path from the covering user's
  // delayed path, so such an entry is rejected. A user's own candidates are at
  // least three shifts apart, so its window never holds one of them.
  always_comb begin
    logic [11:0] windows;
    logic [11:0] candidates_all;
    windows = 12'b0;
    candidates_all = 12'b0;
    for (int u = 0; u < USERS_MAX; u++) begin
      windows = windows | window[u];
      candidates_all = candidates_all | stage_candidates[u];
    end
    overlap = |(windows & candidates_all);
  end

  // Second stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= stage_valid & (stage_reject | shared | overlap);
    end
    if (stage_valid) begin
      reject <= stage_reject | shared | overlap;
    end
    status.slot <= stage_slot;
    status.symbol <= stage_symbol;
    status.code <= STATUS_IGNORED;
    status.mask <= 4'b0000;
  end

endmodule
