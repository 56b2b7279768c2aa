// Metric queue and first-hop records

module metric_queue
  import pucch_pkg::*;
(
  input  logic                   clk,
  input  logic                   frame_reset_n,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   start,
  input  logic                   start_hop_first,
  input  logic                   start_hop_second,
  input  rb_desc_t               start_desc,

  output logic                   expect_valid,
  output logic [3:0]             expect_shift,
  output logic [4:0]             frame_slot,
  output logic [3:0]             frame_symbol,

  input  logic                   sum_valid,
  input  logic [3:0]             sum_shift,
  input  logic [31:0]            sum_energy,
  input  logic [LAGS-1:0][31:0]  sum_cross,
  input  logic                   sum_saturated,
  input  logic                   sum_mismatch,

  output logic                   metric_valid,
  output logic [3:0]             metric_shift,
  output logic [31:0]            metric_energy,
  output logic [32*LAGS-1:0]     metric_cross,
  output logic                   metric_saturated,
  output rb_desc_t               metric_desc
);

  // Counter values, in cycles after the spine input register held the last tone
  localparam int FRAME_FIRST = 2;
  localparam int CAPTURE_LAST = 3 + SLICE_LATENCY + 1;
  localparam int CAPTURE_FIRST = CAPTURE_LAST - 11;
  localparam int READ_FIRST = CAPTURE_FIRST - 2;
  localparam int EARLY_READ_FIRST = CAPTURE_FIRST - 3;

  localparam int RECORD_WORDS = 6;

  // Time the frame from the table's hand-over
  logic [4:0] frame_count;

  always_ff @(posedge clk) begin
    if (!frame_reset_n) begin
      frame_count <= 5'd0;
    end else if (start) begin
      frame_count <= 5'(FRAME_FIRST);
    end else if (frame_count == 5'(CAPTURE_LAST)) begin
      frame_count <= 5'd0;
    end else if (frame_count != 5'd0) begin
      frame_count <= frame_count + 5'd1;
    end
  end

  assign expect_valid = (frame_count >= 5'(CAPTURE_FIRST)) && (frame_count <= 5'(CAPTURE_LAST));
  assign expect_shift = 4'(frame_count - 5'(CAPTURE_FIRST));

  // Per-slot record flags
  logic [SLOTS-1:0] record_valid;
  logic [SLOTS-1:0] record_saturated;
  logic             record_found;
  logic             record_found_saturated;

  always_comb begin
    record_found = 1'b0;
    record_found_saturated = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (start_desc.slot == 5'(s)) begin
        record_found = record_valid[s];
        record_found_saturated = record_saturated[s];
      end
    end
  end

  // Descriptor of the RB in the metric path
  logic     desc_clk;
  rb_desc_t desc;
  rb_desc_t desc_next;
  logic     hop_first;
  logic     hop_add;
  logic     hop_saturated;
  logic [7:0] energy_base;
  logic [7:0] cross_base;

  clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (desc_clk)
  );

  // Mark a second hop whose record was dropped as missing its first
  always_comb begin
    desc_next = start_desc;
    desc_next.missing_first = start_desc.missing_first | (start_hop_second & ~record_found);
  end

  always_ff @(posedge desc_clk) begin
    desc <= desc_next;
    hop_saturated <= record_found_saturated;
    energy_base <= 8'(start_desc.slot) * 8'(RECORD_WORDS);
    cross_base <= 8'(start_desc.slot) * 8'(RECORD_WORDS * LAGS);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_first <= 1'b0;
      hop_add <= 1'b0;
    end else if (start) begin
      hop_first <= start_hop_first;
      hop_add <= start_hop_second & ~start_desc.missing_first & record_found;
    end
  end

  assign frame_slot = desc.slot;
  assign frame_symbol = desc.symbol;
  assign metric_desc = desc;

  // Find sums at a rail
  function automatic logic at_rail(input logic [31:0] energy, input logic [LAGS-1:0][31:0] cross_terms);
    logic found;
    found = (energy == 32'hFFFF_FFFF);
    for (int l = 0; l < LAGS; l++) begin
      if (cross_terms[l] == 32'h7FFF_FFFF || cross_terms[l] == 32'h8000_0000) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  logic sum_at_rail;

  assign sum_at_rail = sum_saturated | at_rail(sum_energy, sum_cross);

  // Record the running mismatch and saturation of the frame
  logic frame_bad;
  logic frame_saturated;
  logic bad_so_far;
  logic saturated_so_far;

  assign bad_so_far = ((sum_shift != 4'd0) & frame_bad) | sum_mismatch;
  assign saturated_so_far = ((sum_shift != 4'd0) & frame_saturated) | sum_at_rail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_bad <= 1'b0;
      frame_saturated <= 1'b0;
    end else if (sum_valid) begin
      frame_bad <= bad_so_far;
      frame_saturated <= saturated_so_far;
    end
  end

  // Keep a first hop's record only when its frame was clean
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
      record_saturated <= '0;
    end else if (sum_valid && hop_first && sum_shift == 4'd11) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (desc.slot == 5'(s)) begin
          record_valid[s] <= ~bad_so_far;
          record_saturated[s] <= saturated_so_far;
        end
      end
    end
  end

  // Hold the even shift of each record word
  logic                  hold_clk;
  logic [31:0]           hold_energy;
  logic [LAGS-1:0][31:0] hold_cross;
  logic                  store_even;
  logic                  store_odd;

  assign store_even = sum_valid & hop_first & ~sum_shift[0];
  assign store_odd = sum_valid & hop_first & sum_shift[0];

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (store_even),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_energy <= sum_energy;
    hold_cross <= sum_cross;
  end

  // Schedule the record reads ahead of the frame
  logic       read_now;
  logic       early_read_now;
  logic [2:0] read_word;
  logic [2:0] early_read_word;
  logic [3:0] read_offset;
  logic [3:0] early_read_offset;

  assign read_offset = 4'(frame_count - 5'(READ_FIRST));
  assign early_read_offset = 4'(frame_count - 5'(EARLY_READ_FIRST));
  assign read_now = hop_add && frame_count >= 5'(READ_FIRST) && frame_count < 5'(READ_FIRST + 2 * RECORD_WORDS)
                    && !read_offset[0];
  assign early_read_now = (LAGS > 1) && hop_add && frame_count >= 5'(EARLY_READ_FIRST)
                          && frame_count < 5'(EARLY_READ_FIRST + 2 * RECORD_WORDS) && !early_read_offset[0];
  assign read_word = read_offset[3:1];
  assign early_read_word = early_read_offset[3:1];

  // Energy SRAM inputs
  logic        energy_enable;
  logic        energy_write;
  logic [7:0]  energy_address;
  logic [63:0] energy_write_data;
  logic [63:0] energy_read_data;
  logic        energy_data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_enable <= 1'b0;
      energy_write <= 1'b0;
    end else begin
      energy_enable <= read_now | store_odd;
      energy_write <= store_odd;
    end
    if (store_odd) begin
      energy_address <= energy_base + 8'(sum_shift[3:1]);
    end else begin
      energy_address <= energy_base + 8'(read_word);
    end
  end

  clock_gate u_energy_data_gate (
    .clk         (clk),
    .enable      (store_odd),
    .test_enable (test_enable),
    .gated_clk   (energy_data_clk)
  );

  always_ff @(posedge energy_data_clk) begin
    energy_write_data <= {sum_energy, hold_energy};
  end

  sram_256x64 u_energy_ram (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (energy_enable),
    .write       (energy_write),
    .address     (energy_address),
    .write_data  (energy_write_data),
    .read_data   (energy_read_data)
  );

  // Cross-term SRAM inputs, lag 2 written one cycle after lag 1
  logic        cross_enable;
  logic        cross_write;
  logic [7:0]  cross_address;
  logic [63:0] cross_write_data;
  logic [63:0] cross_read_data;
  logic        cross_data_clk;
  logic        late_store;
  logic [63:0] late_data;
  logic [7:0]  late_address;

  if (LAGS > 1) begin : g_late
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        late_store <= 1'b0;
      end else begin
        late_store <= store_odd;
      end
      if (store_odd) begin
        late_data <= {sum_cross[1], hold_cross[1]};
        late_address <= cross_base + 8'(RECORD_WORDS) + 8'(sum_shift[3:1]);
      end
    end
  end else begin : g_no_late
    assign late_store = 1'b0;
    assign late_data = 64'd0;
    assign late_address = 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_enable <= 1'b0;
      cross_write <= 1'b0;
    end else begin
      cross_enable <= read_now | early_read_now | store_odd | late_store;
      cross_write <= store_odd | late_store;
    end
    if (store_odd) begin
      cross_address <= cross_base + 8'(sum_shift[3:1]);
    end else if (late_store) begin
      cross_address <= late_address;
    end else if (early_read_now) begin
      cross_address <= cross_base + 8'(RECORD_WORDS) + 8'(early_read_word);
    end else begin
      cross_address <= cross_base + 8'(read_word);
    end
  end

  clock_gate u_cross_data_gate (
    .clk         (clk),
    .enable      (store_odd | late_store),
    .test_enable (test_enable),
    .gated_clk   (cross_data_clk)
  );

  always_ff @(posedge cross_data_clk) begin
    if (late_store) begin
      cross_write_data <= late_data;
    end else begin
      cross_write_data <= {sum_cross[0], hold_cross[0]};
    end
  end

  sram_256x64 u_cross_ram (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (cross_enable),
    .write       (cross_write),
    .address     (cross_address),
    .write_data  (cross_write_data),
    .read_data   (cross_read_data)
  );

  // Register read data in the cycle after each access
  logic        energy_reading;
  logic        record_clk;
  logic [63:0] energy_record;
  logic [63:0] cross_record [LAGS];
  logic [63:0] lag_one_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_reading <= 1'b0;
    end else begin
      energy_reading <= energy_enable & ~energy_write;
    end
  end

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (energy_reading),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    energy_record <= energy_read_data;
    lag_one_record <= cross_read_data;
  end

  assign cross_record[0] = lag_one_record;

  // Lag 2 is read a cycle early and moves on with lag 1
  if (LAGS > 1) begin : g_early
    logic        early_access;
    logic        early_reading;
    logic        early_clk;
    logic [63:0] early_record;
    logic [63:0] lag_two_record;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        early_access <= 1'b0;
        early_reading <= 1'b0;
      end else begin
        early_access <= early_read_now;
        early_reading <= early_access;
      end
    end

    clock_gate u_early_gate (
      .clk         (clk),
      .enable      (early_reading),
      .test_enable (test_enable),
      .gated_clk   (early_clk)
    );

    always_ff @(posedge early_clk) begin
      early_record <= cross_read_data;
    end

    always_ff @(posedge record_clk) begin
      lag_two_record <= early_record;
    end

    assign cross_record[1] = lag_two_record;
  end

  // Add the first hop with saturation
  logic [31:0]            added_energy;
  logic [LAGS-1:0][31:0]  added_cross;

  always_comb begin
    logic [32:0] total;
    logic [31:0] first;
    first = sum_shift[0] ? energy_record[63:32] : energy_record[31:0];
    total = {1'b0, sum_energy} + {1'b0, first};
    added_energy = total[32] ? 32'hFFFF_FFFF : total[31:0];
  end

  always_comb begin
    logic signed [32:0] total;
    logic [31:0]        first;
    for (int l = 0; l < LAGS; l++) begin
      first = sum_shift[0] ? cross_record[l][63:32] : cross_record[l][31:0];
      total = 33'(signed'(sum_cross[l])) + 33'(signed'(first));
      if (total[32] == total[31]) begin
        added_cross[l] = total[31:0];
      end else if (total[32]) begin
        added_cross[l] = 32'h8000_0000;
      end else begin
        added_cross[l] = 32'h7FFF_FFFF;
      end
    end
  end

  // Search input registers
  logic metric_clk;

  clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    metric_shift <= sum_shift;
    if (hop_add) begin
      metric_energy <= added_energy;
      metric_cross <= added_cross;
      metric_saturated <= sum_at_rail | hop_saturated | at_rail(added_energy, added_cross);
    end else begin
      metric_energy <= sum_energy;
      metric_cross <= sum_cross;
      metric_saturated <= sum_at_rail;
    end
  end

  // Drop the rest of a frame once the slices have disagreed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= sum_valid & ~hop_first & ~bad_so_far;
    end
  end

endmodule
