// Maximum-likelihood search

module ml_search
  import pucch_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               metric_valid,
  input  logic [3:0]         metric_shift,
  input  logic [31:0]        metric_energy,
  input  logic [32*LAGS-1:0] metric_cross,
  input  logic               metric_saturated,
  input  rb_desc_t           metric_desc,
  output logic               word_valid,
  output logic [63:0]        word_data
);

  // Last user's word, counted from the last metric word
  localparam int LAST_COUNT = ML_LATENCY + 4;

  function automatic logic [3:0] candidate_offset(input logic [2:0] format, input int index);
    case (format)
      3'd1: return index == 1 ? 4'd6 : 4'd0;
      3'd2: return 4'(3 * index);
      3'd3: return index == 1 ? 4'd6 : (index == 2 ? 4'd3 : (index == 3 ? 4'd9 : 4'd0));
      default: return 4'd0;
    endcase
  endfunction

  function automatic logic [2:0] format_candidates(input logic [2:0] format);
    case (format)
      3'd1: return 3'd2;
      3'd2, 3'd3: return 3'd4;
      default: return 3'd1;
    endcase
  endfunction

  // Sequencer
  logic       last_word;
  logic [5:0] count;

  assign last_word = metric_valid && metric_shift == 4'd11;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (last_word) begin
      count <= 6'd1;
    end else if (count == 6'(LAST_COUNT)) begin
      count <= '0;
    end else if (count != '0) begin
      count <= count + 6'd1;
    end
  end

  // Descriptor
  // The metric queue's descriptor register holds this RB-symbol's descriptor
  // from before its first word until the next RB-symbol is complete, long
  // after the search ends, so the search keeps no copy.
  rb_desc_t desc;
  logic     saturated;

  assign desc = metric_desc;

  always_ff @(posedge clk) begin
    if (metric_valid) begin
      saturated <= metric_saturated || (saturated && metric_shift != 4'd0);
    end
  end

  // Candidates and coverage
  // The candidates are read from the descriptor without registers, since it
  // holds still while the search reads them.
  logic                 derive_clock;
  logic [5:0][3:0][3:0] candidate_shift;
  logic [5:0][2:0]      candidate_count;
  logic [11:0]          uncovered;
  logic [3:0]           uncovered_count;

  clock_gate u_derive_gate (
    .clk         (clk),
    .enable      (metric_valid),
    .test_enable (test_enable),
    .gated_clk   (derive_clock)
  );

  always_comb begin
    for (int u = 0; u < 6; u++) begin
      candidate_count[u] = format_candidates(desc.format[u]);
      for (int i = 0; i < 4; i++) begin
        logic [4:0] total;
        total = 5'(desc.m0[u]) + 5'(candidate_offset(desc.format[u], i));
        if (total >= 5'd24) begin
          total = total - 5'd24;
        end else if (total >= 5'd12) begin
          total = total - 5'd12;
        end
        candidate_shift[u][i] = total[3:0];
      end
    end
  end

  // Mark every shift that a candidate window covers
  logic [11:0] covered;
  logic [3:0]  covered_count;

  always_comb begin
    covered = '0;
    for (int u = 0; u < 6; u++) begin
      for (int i = 0; i < 4; i++) begin
        logic [11:0] window_taps;
        window_taps = '0;
        for (int tap = 0; tap < 12; tap++) begin
          window_taps[tap] = candidate_shift[u][i] == 4'(tap);
        end
        for (int d = 1; d <= LAGS; d++) begin
          if (d < int'(desc.width)) begin
            window_taps = window_taps | {window_taps[0], window_taps[11:1]};
          end
        end
        if (3'(u) < desc.users && 3'(i) < candidate_count[u]) begin
          covered = covered | window_taps;
        end
      end
    end
    covered_count = '0;
    for (int tap = 0; tap < 12; tap++) begin
      covered_count = covered_count + 4'(covered[tap]);
    end
  end

  always_ff @(posedge derive_clock) begin
    uncovered <= ~covered;
    uncovered_count <= 4'd12 - covered_count;
  end

  // Metric stores
  // A window reaches back to lower shifts, so word s completes the metric of
  // shift s with the words before it. The metrics of the first LAGS shifts wrap
  // round to the last words. They are completed after the last word through the
  // same window, shift s at count s + 1, with tap s from the energy store and
  // the history shifted on by the first words.
  logic                              wrap_phase;
  logic                              history_refill;
  logic [3:0]                        wrap_shift;
  logic                              history_clock;
  logic [LAGS:1][31:0]               history_energy;
  logic [LAGS:1][32*LAGS-1:0]        history_cross;
  logic [31:0]                       history_energy_in;
  logic [32*LAGS-1:0]                history_cross_in;
  logic [31:0]                       window_energy;
  logic [11:0][31:0]                 energy_store;
  logic [11:0][ML_METRIC_WIDTH-1:0]  metric_store;
  logic [LAGS-1:0][32*LAGS-1:0]      head_words;
  logic [31:0]                       wrap_energy;
  logic [32*LAGS-1:0]                refill_cross;
  logic signed [ML_METRIC_WIDTH-1:0] stream_metric;

  assign wrap_phase = count >= 6'd1 && count <= 6'(LAGS);
  assign history_refill = count >= 6'd1 && count < 6'(LAGS);
  assign wrap_shift = 4'(count - 6'd1);

  // Read the first words for the wrapped shifts
  always_comb begin
    wrap_energy = energy_store[0];
    refill_cross = head_words[0];
    for (int t = 1; t < LAGS; t++) begin
      if (wrap_shift == 4'(t)) begin
        wrap_energy = energy_store[t];
        refill_cross = head_words[t];
      end
    end
  end

  assign window_energy = wrap_phase ? wrap_energy : metric_energy;
  assign history_energy_in = history_refill ? wrap_energy : metric_energy;
  assign history_cross_in = history_refill ? refill_cross : metric_cross;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (metric_valid || history_refill),
    .test_enable (test_enable),
    .gated_clk   (history_clock)
  );

  always_ff @(posedge history_clock) begin
    history_energy[1] <= history_energy_in;
    history_cross[1] <= history_cross_in;
    for (int d = 2; d <= LAGS; d++) begin
      history_energy[d] <= history_energy[d-1];
      history_cross[d] <= history_cross[d-1];
    end
  end

  ml_search_window u_stream_window (
    .width       (desc.width),
    .energy      ({history_energy, window_energy}),
    .cross_terms (history_cross),
    .metric      (stream_metric)
  );

  // Keep the cross terms of the first words for the wrapped metrics
  if (LAGS > 1) begin : g_head
    logic                            head_clock;
    logic [LAGS-2:0][32*LAGS-1:0]    head_cross;

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (metric_valid && metric_shift < 4'(LAGS - 1)),
      .test_enable (test_enable),
      .gated_clk   (head_clock)
    );

    always_ff @(posedge head_clock) begin
      for (int t = 0; t < LAGS - 1; t++) begin
        if (metric_shift == 4'(t)) begin
          head_cross[t] <= metric_cross;
        end
      end
    end

    assign head_words = {metric_cross, head_cross};
  end else begin : g_no_head
    assign head_words = metric_cross;
  end

  for (genvar s = 0; s < 12; s++) begin : g_store
    logic                       store_clock;
    logic [31:0]                energy;
    logic [ML_METRIC_WIDTH-1:0] metric;

    clock_gate u_store_gate (
      .clk         (clk),
      .enable      (metric_valid && metric_shift == 4'(s)),
      .test_enable (test_enable),
      .gated_clk   (store_clock)
    );

    always_ff @(posedge store_clock) begin
      energy <= metric_energy;
    end

    if (s < LAGS) begin : g_wrapped
      logic metric_clock;

      clock_gate u_metric_gate (
        .clk         (clk),
        .enable      (count == 6'(s + 1)),
        .test_enable (test_enable),
        .gated_clk   (metric_clock)
      );

      always_ff @(posedge metric_clock) begin
        metric <= stream_metric;
      end
    end else begin : g_direct
      always_ff @(posedge store_clock) begin
        metric <= stream_metric;
      end
    end

    assign energy_store[s] = energy;
    assign metric_store[s] = metric;
  end

  // Recursion
  logic [5:0][1:0] choice;
  logic [5:0][3:0] chosen_shift;

  ml_search_ring u_ring (
    .clk             (clk),
    .test_enable     (test_enable),
    .start           (last_word),
    .count           (count),
    .user_count      (desc.users),
    .candidate_shift (candidate_shift),
    .candidate_count (candidate_count),
    .metric_store    (metric_store),
    .choice          (choice),
    .chosen_shift    (chosen_shift)
  );

  // DTX and words
  ml_search_dtx u_dtx (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .count           (count),
    .desc            (desc),
    .saturated       (saturated),
    .uncovered       (uncovered),
    .uncovered_count (uncovered_count),
    .energy_store    (energy_store),
    .choice          (choice),
    .chosen_shift    (chosen_shift),
    .word_valid      (word_valid),
    .word_data       (word_data)
  );

endmodule
