// DTX test and decision words

module ml_search_dtx
  import pucch_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic [5:0]        count,
  input  rb_desc_t          desc,
  input  logic              saturated,
  input  logic [11:0]       uncovered,
  input  logic [3:0]        uncovered_count,
  input  logic [11:0][31:0] energy_store,
  input  logic [5:0][1:0]   choice,
  input  logic [5:0][3:0]   chosen_shift,
  output logic              word_valid,
  output logic [63:0]       word_data
);

  // Schedule in counts after the last metric word
  // Every stage takes user j at its first count plus j.
  localparam int NOISE_LAST = 12;
  localparam int BASE_COUNT = NOISE_LAST + 1;
  localparam int WORD_FIRST = ML_LATENCY - 1;
  localparam int SHARE_FIRST = WORD_FIRST - 2;
  localparam int RATIO_FIRST = WORD_FIRST - 4;
  localparam int PIPE_LAST = WORD_FIRST + 5;

  function automatic logic [11:0] one_hot(input logic [3:0] shift);
    logic [11:0] bits;
    for (int tap = 0; tap < 12; tap++) begin
      bits[tap] = shift == 4'(tap);
    end
    return bits;
  endfunction

  function automatic logic [11:0] rotate_down(input logic [11:0] bits, input int distance);
    logic [11:0] rotated;
    for (int tap = 0; tap < 12; tap++) begin
      rotated[tap] = bits[(tap + distance) % 12];
    end
    return rotated;
  endfunction

  // Stage users
  logic [3:0] noise_tap;
  logic [2:0] ratio_user;
  logic [2:0] share_user;
  logic [2:0] word_user;
  logic       noise_phase;
  logic       word_phase;

  assign noise_tap = 4'(count - 6'd1);
  assign ratio_user = 3'(count - 6'(RATIO_FIRST));
  assign share_user = 3'(count - 6'(SHARE_FIRST));
  assign word_user = 3'(count - 6'(WORD_FIRST));
  assign noise_phase = count >= 6'd1 && count <= 6'(NOISE_LAST);
  assign word_phase = count >= 6'(WORD_FIRST) && count <= 6'(WORD_FIRST + 5);

  // Tap readers
  // Reader 0 walks the uncovered shifts for the noise sum before the share
  // stage uses the readers for the chosen windows.
  logic [3:0]              share_shift;
  logic [11:0]             share_hot;
  logic [LAGS:0][11:0]     tap_select;
  logic [LAGS:0][31:0]     tap_energy;
  logic [LAGS:0]           tap_own;

  // Read the stage users' entries
  logic [7:0]  threshold;
  logic [1:0]  user_choice;
  logic [2:0]  word_format;
  logic [3:0]  word_m0;

  always_comb begin
    share_shift = '0;
    user_choice = '0;
    threshold = '0;
    word_format = '0;
    word_m0 = '0;
    for (int u = 0; u < 6; u++) begin
      if (share_user == 3'(u)) begin
        share_shift = chosen_shift[u];
        user_choice = choice[u];
      end
      if (ratio_user == 3'(u)) begin
        threshold = desc.threshold[u];
      end
      if (word_user == 3'(u)) begin
        word_format = desc.format[u];
        word_m0 = desc.m0[u];
      end
    end
  end

  assign share_hot = one_hot(share_shift);

  // Take the taps of the chosen window
  // The slot check leaves no other user's candidate in a window, so every tap
  // of the window is the user's own.
  always_comb begin
    for (int d = 0; d <= LAGS; d++) begin
      tap_own[d] = d == 0 || d < int'(desc.width);
      if (noise_phase) begin
        tap_select[d] = d == 0 ? (one_hot(noise_tap) & uncovered) : '0;
      end else begin
        tap_select[d] = tap_own[d] ? rotate_down(share_hot, d) : '0;
      end
    end
  end

  always_comb begin
    for (int d = 0; d <= LAGS; d++) begin
      tap_energy[d] = '0;
      for (int tap = 0; tap < 12; tap++) begin
        tap_energy[d] = tap_energy[d] | ({32{tap_select[d][tap]}} & energy_store[tap]);
      end
    end
  end

  // Noise sum over uncovered shifts
  logic        noise_clock;
  logic [35:0] noise_sum;
  logic [35:0] base;
  logic [3:0]  scale;

  clock_gate u_noise_gate (
    .clk         (clk),
    .enable      (noise_phase || count == 6'(BASE_COUNT)),
    .test_enable (test_enable),
    .gated_clk   (noise_clock)
  );

  always_ff @(posedge noise_clock) begin
    if (count == 6'd1) begin
      noise_sum <= 36'(tap_energy[0]);
    end else if (noise_phase) begin
      noise_sum <= noise_sum + 36'(tap_energy[0]);
    end
    if (count == 6'(BASE_COUNT)) begin
      base <= uncovered_count != '0 ? noise_sum : 36'(desc.noise_floor);
    end
  end

  assign scale = uncovered_count != '0 ? uncovered_count : 4'd1;

  // Pipeline registers
  logic pipe_clock;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (count >= 6'(RATIO_FIRST) && count <= 6'(PIPE_LAST)),
    .test_enable (test_enable),
    .gated_clk   (pipe_clock)
  );

  // Threshold side, T times the noise base, split over two stages
  logic [39:0] ratio_low;
  logic [39:0] ratio_high;
  logic [43:0] ratio_one;
  logic [43:0] ratio_one_late;

  always_ff @(posedge pipe_clock) begin
    ratio_low <= base * threshold[3:0];
    ratio_high <= base * threshold[7:4];
    ratio_one <= 44'(ratio_low) + {ratio_high, 4'b0};
    ratio_one_late <= ratio_one;
  end

  // Own share
  logic [33:0] share_total;
  logic [1:0]  share_taps;
  logic [33:0] share_sum;
  logic [1:0]  own_count;
  logic [1:0]  share_choice;
  logic [3:0]  share_shift_late;

  always_comb begin
    share_total = '0;
    share_taps = '0;
    for (int d = 0; d <= LAGS; d++) begin
      share_total = share_total + 34'(tap_energy[d]);
      share_taps = share_taps + 2'(tap_own[d]);
    end
  end

  always_ff @(posedge pipe_clock) begin
    share_sum <= share_total;
    own_count <= share_taps;
    share_choice <= user_choice;
    share_shift_late <= share_shift;
  end

  // Scale the share and pick the threshold side
  logic [37:0] scaled_share;
  logic [45:0] threshold_side;
  // Three taps stay below 2^34, so the share field never reaches its 30-bit limit.
  logic [29:0] share_field;
  logic [1:0]  scale_choice;
  logic [3:0]  scale_shift;

  always_ff @(posedge pipe_clock) begin
    scaled_share <= share_sum * scale;
    case (own_count)
      2'd1: threshold_side <= 46'(ratio_one_late);
      2'd2: threshold_side <= {1'b0, ratio_one_late, 1'b0};
      2'd3: threshold_side <= 46'(ratio_one_late) + {1'b0, ratio_one_late, 1'b0};
      default: threshold_side <= '0;
    endcase
    share_field <= share_sum[33:4];
    scale_choice <= share_choice;
    scale_shift <= share_shift_late;
  end

  // Build the word
  logic       dtx;
  logic [1:0] harq;
  logic       sr;

  assign dtx = 46'({scaled_share, 4'b0}) < threshold_side;

  // Map the candidate index to HARQ and SR bits
  always_comb begin
    harq = '0;
    sr = 1'b0;
    case (word_format)
      3'd0: sr = 1'b1;
      3'd1: harq = {1'b0, scale_choice[0]};
      3'd2: harq = {scale_choice[1], scale_choice[1] ^ scale_choice[0]};
      3'd3: begin
        harq = {1'b0, scale_choice[0]};
        sr = scale_choice[1];
      end
      default: ;
    endcase
    if (dtx) begin
      harq = '0;
      sr = 1'b0;
    end
  end

  logic word_clock;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_phase),
    .test_enable (test_enable),
    .gated_clk   (word_clock)
  );

  // Pack the decision word, bit 32 reserved as zero
  always_ff @(posedge word_clock) begin
    word_data <= {2'b01, desc.slot, desc.symbol, word_user, word_m0, word_format,
                  scale_choice, scale_shift, dtx, harq, sr, 1'b0, saturated,
                  desc.missing_first, share_field};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_phase && word_user < desc.users;
    end
  end

endmodule
