// SRAM read poison monitor and tap store meeting counter

module sram_read_poison #(
  parameter int WIDTH = 64
) (
  input logic clk,
  input logic enable,
  input logic write
);

  localparam string WRAPPER = (WIDTH == 128) ? "sram_256x128" : "sram_256x64";

  string            kind;
  int unsigned      seed;
  string            wrapper_path;
  bit [63:0]        state;
  bit               read_valid;
  logic [WIDTH-1:0] poison;
  logic [WIDTH-1:0] expected;
  logic [WIDTH-1:0] seen;
  logic [WIDTH-1:0] macro_data;
  logic             macro_clk;
  int unsigned      cycles;
  int unsigned      reads;
  int unsigned      writes;
  int unsigned      macro_edges;
  int unsigned      poisoned;
  int unsigned      wrong;

  // Reach the wrapper's macro and output by upward names
  if (WIDTH == 128) begin : g_wide
    assign macro_clk = sram_256x128.u_ram.clk;
    assign macro_data = sram_256x128.u_ram.rd_out;
    assign seen = sram_256x128.read_data;
  end else begin : g_narrow
    assign macro_clk = sram_256x64.u_ram.clk;
    assign macro_data = sram_256x64.u_ram.rd_out;
    assign seen = sram_256x64.read_data;
  end

  // Next word of a xorshift64* generator
  function automatic bit [63:0] next_random();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  // Take the poison kind and give each wrapper its own stream
  initial begin
    string own_path;
    bit [63:0] hash;

    own_path = $sformatf("%m");
    wrapper_path = own_path;
    for (int i = own_path.len() - 1; i > 0; i--) begin
      if (own_path[i] == ".") begin
        wrapper_path = own_path.substr(0, i - 1);
        break;
      end
    end
    if (!$value$plusargs("sram_poison=%s", kind) || !(kind inside {"x", "random"})) begin
      $fatal(1, "SRAM READS: give +sram_poison=x or +sram_poison=random");
    end
    if (kind == "random" && !$value$plusargs("sram_poison_seed=%d", seed)) begin
      $fatal(1, "SRAM READS: give +sram_poison_seed=N with random poison");
    end
    hash = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < wrapper_path.len(); i++) begin
      hash = (hash ^ 64'(wrapper_path[i])) * 64'h0000_0100_0000_01B3;
    end
    state = hash ^ 64'(seed);
    if (state == 0) state = 64'd1;
  end

  // Mark the one cycle after a read and draw the poison of the next cycle
  // A write returns no datum, so the cycle after it is poisoned as well.
  always @(posedge clk) begin
    logic [WIDTH-1:0] word;

    read_valid <= enable === 1'b1 && write === 1'b0;
    if (kind == "random") begin
      for (int i = 0; i < WIDTH; i += 64) begin
        word[i +: 64] = next_random();
      end
      poison <= word;
    end else begin
      poison <= 'x;
    end

    cycles++;
    if (enable === 1'b1 && write === 1'b0) reads++;
    if (enable === 1'b1 && write === 1'b1) writes++;
  end

  always @(posedge macro_clk) begin
    macro_edges++;
  end

  // Replace the wrapper's read data outside the cycle after a read
  // The force is on the wrapper's port, not on the macro's output, so that the
  // macro's own word stays readable for the cycle after a read.
  if (WIDTH == 128) begin : g_wide_force
    initial force sram_256x128.read_data = read_valid ? sram_256x128.u_ram.rd_out : poison;
  end else begin : g_narrow_force
    initial force sram_256x64.read_data = read_valid ? sram_256x64.u_ram.rd_out : poison;
  end

  // Confirm mid-cycle that the force holds
  assign expected = read_valid ? macro_data : poison;

  always @(negedge clk) begin
    if (seen !== expected) wrong++;
    if (!read_valid) poisoned++;
  end

  final begin
    $display("SRAM READS %s %s: %0d cycles, %0d reads, %0d writes, %0d poisoned, %0d macro clock edges, %0d not forced",
             WRAPPER, wrapper_path, cycles, reads, writes, poisoned, macro_edges, wrong);
  end

endmodule

bind sram_256x64 sram_read_poison #(.WIDTH(64)) u_read_poison (
  .clk    (clk),
  .enable (enable),
  .write  (write)
);

bind sram_256x128 sram_read_poison #(.WIDTH(128)) u_read_poison (
  .clk    (clk),
  .enable (enable),
  .write  (write)
);

// Reads that meet a write in a tap-store SRAM
// The read takes the port and the write is dropped, so the wrapper sees a
// plain read. The counter therefore watches the store's own requests.
module tap_store_meetings (
  input logic       clk,
  input logic       read_request,
  input logic [1:0] read_ram,
  input logic       write_request,
  input logic [1:0] write_ram
);

  string       store_path;
  int unsigned meetings [4];

  // Name the store that holds this counter
  initial begin
    string own_path;

    own_path = $sformatf("%m");
    store_path = own_path;
    for (int i = own_path.len() - 1; i > 0; i--) begin
      if (own_path[i] == ".") begin
        store_path = own_path.substr(0, i - 1);
        break;
      end
    end
  end

  // Count each edge at which one SRAM takes both requests
  always @(posedge clk) begin
    if (read_request === 1'b1 && write_request === 1'b1 && read_ram === write_ram) begin
      meetings[read_ram]++;
    end
  end

  final begin
    $display("SRAM MEETINGS tap_store %s: %0d %0d %0d %0d reads met a write at SRAMs 0 to 3",
             store_path, meetings[0], meetings[1], meetings[2], meetings[3]);
  end

endmodule

bind tap_store tap_store_meetings u_meetings (
  .clk           (clk),
  .read_request  (read_request),
  .read_ram      (read_ram),
  .write_request (write_request),
  .write_ram     (write_ram)
);
