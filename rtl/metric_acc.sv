// Energy and cross-term accumulators

module metric_acc
  import pucch_pkg::*;
(
  input  logic                   clk,
  input  logic                   test_enable,
  input  logic                   tap_rst_n,
  input  logic                   tap_valid,
  input  logic [3:0]             tap_index,
  input  logic signed [16:0]     tap_i,
  input  logic signed [16:0]     tap_q,
  input  logic                   tap_first,
  input  logic                   tap_last,
  input  logic                   tap_send,
  input  logic [3:0]             tap_scale,
  output logic                   metric_rst_n,
  output logic                   metric_valid,
  output logic [3:0]             metric_shift,
  output logic [3:0]             metric_scale,
  output logic [37:0]            metric_energy,
  output logic [39*LAGS-1:0]     metric_cross
);

  // Place half of 2^scale in every accumulator at the first antenna, so the
  // egress shift rounds without another adder.
  function automatic logic [14:0] rounding(input logic [3:0] scale);
    if (scale == 4'd0) begin
      return '0;
    end
    return 15'(1) << (scale - 4'd1);
  endfunction

  // Split one factor into nine low bits and eight high bits, so each
  // multiplier stage holds half of a 17 x 17 product.
  function automatic logic signed [26:0] product_low(input logic signed [16:0] a,
                                                     input logic [8:0] b_low);
    return 27'(a) * 27'($signed({1'b0, b_low}));
  endfunction

  function automatic logic signed [24:0] product_high(input logic signed [16:0] a,
                                                      input logic signed [7:0] b_high);
    return 25'(a) * 25'(b_high);
  endfunction

  // Tap line for the cross terms
  // Entry l holds the tap stream l cycles late. Lag l pairs that tap with
  // the current one, or with a held tap of the antenna for the last l shifts.
  logic                line_rst_n [LAGS+1];
  logic                line_valid [LAGS+1];
  logic [3:0]          line_index [LAGS+1];
  logic signed [16:0]  line_i     [LAGS+1];
  logic signed [16:0]  line_q     [LAGS+1];
  logic                line_first [LAGS+1];
  logic [3:0]          line_scale [LAGS+1];

  assign line_rst_n[0] = tap_rst_n;
  assign line_valid[0] = tap_valid;
  assign line_index[0] = tap_index;
  assign line_i[0]     = tap_i;
  assign line_q[0]     = tap_q;
  assign line_first[0] = tap_first;
  assign line_scale[0] = tap_scale;

  for (genvar lag = 1; lag <= LAGS; lag++) begin : g_line
    always_ff @(posedge clk) begin
      line_rst_n[lag] <= line_rst_n[lag-1];
      if (!line_rst_n[lag-1]) begin
        line_valid[lag] <= 1'b0;
      end else begin
        line_valid[lag] <= line_valid[lag-1];
      end
      line_index[lag] <= line_index[lag-1];
      line_i[lag]     <= line_i[lag-1];
      line_q[lag]     <= line_q[lag-1];
      line_first[lag] <= line_first[lag-1];
      line_scale[lag] <= line_scale[lag-1];
    end
  end

  // Hold the first taps of each antenna
  logic signed [16:0] held_i [LAGS];
  logic signed [16:0] held_q [LAGS];

  for (genvar index = 0; index < LAGS; index++) begin : g_held
    logic held_clk;

    clock_gate u_held_gate (
      .clk         (clk),
      .enable      (tap_valid && tap_index == 4'(index)),
      .test_enable (test_enable),
      .gated_clk   (held_clk)
    );

    logic signed [16:0] first_i;
    logic signed [16:0] first_q;

    always_ff @(posedge held_clk) begin
      first_i <= tap_i;
      first_q <= tap_q;
    end

    assign held_i[index] = first_i;
    assign held_q[index] = first_q;
  end

  // Energy products
  logic                      energy_rst_n;
  logic                      energy_valid;
  logic [3:0]                energy_index;
  logic                      energy_first;
  logic                      energy_last;
  logic                      energy_send;
  logic [3:0]                energy_scale;
  logic signed [26:0]        square_i_low;
  logic signed [24:0]        square_i_high;
  logic signed [26:0]        square_q_low;
  logic signed [24:0]        square_q_high;

  always_ff @(posedge clk) begin
    energy_rst_n <= tap_rst_n;
    if (!tap_rst_n) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= tap_valid;
    end
    energy_index  <= tap_index;
    energy_first  <= tap_first;
    energy_last   <= tap_last;
    energy_send   <= tap_send;
    energy_scale  <= tap_scale;
    square_i_low  <= product_low(tap_i, tap_i[8:0]);
    square_i_high <= product_high(tap_i, tap_i[16:9]);
    square_q_low  <= product_low(tap_q, tap_q[8:0]);
    square_q_high <= product_high(tap_q, tap_q[16:9]);
  end

  // Energy accumulators
  // The twelve shifts rotate through a chain, and the sum is written at its
  // tail, so an antenna's tap s always meets shift s at the head. Taps whose
  // metrics are not sent come in whole symbols and leave the chain as it was,
  // and the next sent symbol starts from the rounding term.
  logic               energy_clk;
  logic [37:0]        energy_chain [12];
  logic [37:0]        energy_base;
  logic [37:0]        energy_sum;

  clock_gate u_energy_gate (
    .clk         (clk),
    .enable      (energy_valid && energy_send),
    .test_enable (test_enable),
    .gated_clk   (energy_clk)
  );

  assign energy_base = energy_first ? 38'(rounding(energy_scale)) : energy_chain[0];
  assign energy_sum  = energy_base
                     + 38'(square_i_low) + (38'(square_i_high) <<< 9)
                     + 38'(square_q_low) + (38'(square_q_high) <<< 9);

  always_ff @(posedge energy_clk) begin
    for (int position = 0; position < 11; position++) begin
      energy_chain[position] <= energy_chain[position+1];
    end
    energy_chain[11] <= energy_sum;
  end

  // Energy control after the accumulator
  logic       total_rst_n;
  logic       total_valid;
  logic [3:0] total_index;
  logic       total_last;
  logic       total_send;
  logic [3:0] total_scale;

  always_ff @(posedge clk) begin
    total_rst_n <= energy_rst_n;
    if (!energy_rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= energy_valid;
    end
    total_index <= energy_index;
    total_last  <= energy_last;
    total_send  <= energy_send;
    total_scale <= energy_scale;
  end

  // Energy terms in step with the cross products
  // Each term waits for the slowest cross term below, and stage l - 1 of this
  // line holds the tap of the lag-l product.
  logic        align_rst_n  [LAGS+1];
  logic        align_valid  [LAGS+1];
  logic [3:0]  align_index  [LAGS+1];
  logic        align_last   [LAGS+1];
  logic        align_send   [LAGS+1];
  logic [3:0]  align_scale  [LAGS+1];
  logic [37:0] align_energy [LAGS+1];

  // Cross terms, one accumulator chain per lag
  logic [38:0] cross_total [1:LAGS];

  for (genvar lag = 1; lag <= LAGS; lag++) begin : g_cross
    logic [LAGS-1:0]    wrap_select;
    logic               wrap;
    logic signed [16:0] partner_i;
    logic signed [16:0] partner_q;
    logic               product_valid;
    logic               product_first;
    logic [3:0]         product_scale;
    logic signed [26:0] cross_i_low;
    logic signed [24:0] cross_i_high;
    logic signed [26:0] cross_q_low;
    logic signed [24:0] cross_q_high;

    // Pick the partner tap
    // The choice is decoded one stage early, beside the tap line, to keep the
    // index compare out of the multiplier stage.
    always_ff @(posedge clk) begin
      for (int index = 0; index < LAGS; index++) begin
        wrap_select[index] <= index < lag && line_index[lag-1] == 4'(12 - lag + index);
      end
    end

    assign wrap = |wrap_select;

    always_comb begin
      partner_i = wrap ? '0 : line_i[0];
      partner_q = wrap ? '0 : line_q[0];
      for (int index = 0; index < LAGS; index++) begin
        partner_i = partner_i | ({17{wrap_select[index]}} & held_i[index]);
        partner_q = partner_q | ({17{wrap_select[index]}} & held_q[index]);
      end
    end

    // Form the products
    always_ff @(posedge clk) begin
      if (!line_rst_n[lag]) begin
        product_valid <= 1'b0;
      end else begin
        product_valid <= line_valid[lag];
      end
      product_first <= line_first[lag];
      product_scale <= line_scale[lag];
      cross_i_low   <= product_low(line_i[lag], partner_i[8:0]);
      cross_i_high  <= product_high(line_i[lag], partner_i[16:9]);
      cross_q_low   <= product_low(line_q[lag], partner_q[8:0]);
      cross_q_high  <= product_high(line_q[lag], partner_q[16:9]);
    end

    // Accumulate
    logic        cross_clk;
    logic [38:0] cross_chain [12];
    logic [38:0] cross_base;
    logic [38:0] cross_sum;

    // The product's own tap is as old as the energy term of align stage
    // lag - 1, whose send bit therefore gates the product.
    clock_gate u_cross_gate (
      .clk         (clk),
      .enable      (product_valid && align_send[lag-1]),
      .test_enable (test_enable),
      .gated_clk   (cross_clk)
    );

    assign cross_base = product_first ? 39'(rounding(product_scale)) : cross_chain[0];
    assign cross_sum  = cross_base
                      + 39'(cross_i_low) + (39'(cross_i_high) <<< 9)
                      + 39'(cross_q_low) + (39'(cross_q_high) <<< 9);

    always_ff @(posedge cross_clk) begin
      for (int position = 0; position < 11; position++) begin
        cross_chain[position] <= cross_chain[position+1];
      end
      cross_chain[11] <= cross_sum;
    end

    assign cross_total[lag] = cross_chain[11];
  end

  // Align every term with the last lag
  // Energy of shift s is final LAGS cycles before the cross term of the last
  // lag, so each term waits for the slowest one.
  assign align_rst_n[0]  = total_rst_n;
  assign align_valid[0]  = total_valid;
  assign align_index[0]  = total_index;
  assign align_last[0]   = total_last;
  assign align_send[0]   = total_send;
  assign align_scale[0]  = total_scale;
  assign align_energy[0] = energy_chain[11];

  for (genvar step = 1; step <= LAGS; step++) begin : g_align
    always_ff @(posedge clk) begin
      align_rst_n[step] <= align_rst_n[step-1];
      if (!align_rst_n[step-1]) begin
        align_valid[step] <= 1'b0;
      end else begin
        align_valid[step] <= align_valid[step-1];
      end
      align_index[step]  <= align_index[step-1];
      align_last[step]   <= align_last[step-1];
      align_send[step]   <= align_send[step-1];
      align_scale[step]  <= align_scale[step-1];
      align_energy[step] <= align_energy[step-1];
    end
  end

  for (genvar lag = 1; lag <= LAGS; lag++) begin : g_cross_align
    logic [38:0] delayed [LAGS-lag+1];

    assign delayed[0] = cross_total[lag];

    for (genvar step = 1; step <= LAGS - lag; step++) begin : g_step
      always_ff @(posedge clk) begin
        delayed[step] <= delayed[step-1];
      end
    end

    assign metric_cross[39*(lag-1) +: 39] = delayed[LAGS-lag];
  end

  assign metric_rst_n  = align_rst_n[LAGS];
  assign metric_valid  = align_valid[LAGS] && align_last[LAGS] && align_send[LAGS];
  assign metric_shift  = align_index[LAGS];
  assign metric_scale  = align_scale[LAGS];
  assign metric_energy = align_energy[LAGS];

endmodule
