// First-symbol tap store and coherent combine

module tap_store
  import pucch_pkg::*;
(
  input  logic               clk,
  input  logic               test_enable,
  input  logic               word_rst_n,
  input  logic               word_valid,
  input  logic [3:0]         word_tone,
  input  logic [3:0]         word_antenna,
  input  logic [4:0]         word_slot,
  input  logic               word_combine,
  input  logic               tap_rst_n,
  input  logic               tap_valid,
  input  logic [3:0]         tap_index,
  input  logic signed [15:0] tap_i,
  input  logic signed [15:0] tap_q,
  input  logic [3:0]         tap_antenna,
  input  logic [4:0]         tap_slot,
  input  logic               tap_save,
  input  logic               tap_combine,
  input  logic [6:0]         tap_info,
  output logic               sum_rst_n,
  output logic               sum_valid,
  output logic [3:0]         sum_index,
  output logic signed [16:0] sum_i,
  output logic signed [16:0] sum_q,
  output logic [6:0]         sum_info
);

  function automatic logic [7:0] word_address(input logic [4:0] slot,
                                              input logic [1:0] antenna,
                                              input logic [1:0] quarter);
    return 8'(slot) * 8'd12 + 8'(antenna) * 8'd3 + 8'(quarter);
  endfunction

  // Request reset
  // The requests take the reset 10 cycles after the ingress output. By then
  // the last antenna from before the reset has been fetched, and the first
  // one after it has not yet asked.
  logic [9:0] reset_line;
  logic       request_rst_n;

  always_ff @(posedge clk) begin
    reset_line <= {reset_line[8:0], word_rst_n};
  end

  assign request_rst_n = reset_line[9];

  // Read sequencer
  // A second symbol fetches its antenna's three words at 4-cycle spacing,
  // starting when tone 11 leaves the ingress, so that each word sits in the
  // read register while its four taps pass.
  logic       prefetch;
  logic       fetch_active;
  logic [3:0] fetch_count;
  logic [7:0] fetch_base;
  logic [1:0] fetch_ram;
  logic       read_request;
  logic [1:0] read_ram;
  logic [7:0] read_address;

  assign prefetch = word_valid && word_tone == 4'd11 && word_combine;

  always_ff @(posedge clk) begin
    if (!request_rst_n) begin
      fetch_active <= 1'b0;
      read_request <= 1'b0;
    end else if (prefetch) begin
      fetch_active <= 1'b1;
      read_request <= 1'b1;
    end else if (fetch_active) begin
      fetch_active <= fetch_count != 4'd8;
      read_request <= fetch_count == 4'd4 || fetch_count == 4'd8;
    end else begin
      read_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch) begin
      fetch_count  <= 4'd1;
      fetch_base   <= word_address(word_slot, word_antenna[1:0], 2'd0);
      fetch_ram    <= word_antenna[3:2];
      read_ram     <= word_antenna[3:2];
      read_address <= word_address(word_slot, word_antenna[1:0], 2'd0);
    end else if (fetch_active) begin
      fetch_count  <= fetch_count + 4'd1;
      read_ram     <= fetch_ram;
      read_address <= fetch_base + ((fetch_count == 4'd8) ? 8'd2 : 8'd1);
    end
  end

  // Collect four taps a word
  logic         write_clk;
  logic [127:0] write_data;
  logic         write_request;
  logic [1:0]   write_ram;
  logic [7:0]   write_address;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (tap_valid && tap_save),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= {tap_i, tap_q, write_data[127:32]};
  end

  always_ff @(posedge clk) begin
    if (!request_rst_n) begin
      write_request <= 1'b0;
    end else begin
      write_request <= tap_valid && tap_save && tap_index[1:0] == 2'd3;
    end
    write_ram     <= tap_antenna[3:2];
    write_address <= word_address(tap_slot, tap_antenna[1:0], tap_index[3:2]);
  end

  // SRAMs
  // A read takes the port when it meets a write. Only a first symbol cut short
  // in its first five antennas can still be writing SRAM 0 when a second
  // symbol starts reading it, and that first symbol's flag stays clear, so its
  // words are never read.
  logic [127:0] read_data [4];

  for (genvar ram = 0; ram < 4; ram++) begin : g_ram
    logic       reading;
    logic       writing;
    logic [7:0] address;

    assign reading = read_request && read_ram == 2'(ram);
    assign writing = write_request && write_ram == 2'(ram);
    assign address = reading ? read_address : write_address;

    sram_256x128 u_sram (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (reading || writing),
      .write       (writing && !reading),
      .address     (address),
      .write_data  (write_data),
      .read_data   (read_data[ram])
    );
  end

  // Register read data in the cycle after the access
  logic         return_valid;
  logic [1:0]   return_ram;
  logic         stored_clk;
  logic [127:0] stored_word;

  always_ff @(posedge clk) begin
    if (!request_rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_request;
    end
    return_ram <= read_ram;
  end

  clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (return_valid),
    .test_enable (test_enable),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored_word <= read_data[return_ram];
  end

  // Combine with the stored tap
  logic signed [15:0] stored_i;
  logic signed [15:0] stored_q;

  assign stored_i = tap_combine ? stored_word[32*tap_index[1:0] + 16 +: 16] : 16'sd0;
  assign stored_q = tap_combine ? stored_word[32*tap_index[1:0] +: 16] : 16'sd0;

  always_ff @(posedge clk) begin
    sum_rst_n <= tap_rst_n;
    if (!tap_rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= tap_valid;
    end
    sum_index <= tap_index;
    sum_info  <= tap_info;
  end

  // Hold the sum through taps whose metrics are not sent
  // The sum feeds only the metric multipliers, which then stay still.
  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (tap_valid && tap_info[2]),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= 17'(tap_i) + 17'(stored_i);
    sum_q <= 17'(tap_q) + 17'(stored_q);
  end

endmodule
