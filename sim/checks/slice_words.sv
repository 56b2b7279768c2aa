// Slice output word recorder

module slice_word_recorder
  import pucch_pkg::*;
(
  input logic                clk,
  input logic                pm_valid,
  input logic [3:0]          pm_shift,
  input logic [PM_WIDTH-1:0] pm_data
);

  string       slice_path;
  int unsigned edges;
  int unsigned words;

  // Name the slice that holds this recorder
  initial begin
    string own_path;

    own_path = $sformatf("%m");
    slice_path = own_path;
    for (int i = own_path.len() - 1; i > 0; i--) begin
      if (own_path[i] == ".") begin
        slice_path = own_path.substr(0, i - 1);
        break;
      end
    end
  end

  // Count clock edges from the first, which the bench calls edge 0
  always @(posedge clk) begin
    edges++;
  end

  // Record each word as the spine sees it between edges
  // A valid bit that is unknown is recorded too, so that a word that only
  // one RTL sends as X still counts as a difference.
  always @(negedge clk) begin
    if (edges > 0 && pm_valid !== 1'b0) begin
      words++;
      $display("SLICE WORD %s %0d %b %h %h", slice_path, edges - 1, pm_valid, pm_shift, pm_data);
    end
  end

  final begin
    $display("SLICE WORDS %s: %0d words, %0d edges", slice_path, words, edges);
  end

endmodule

bind pucch_slice slice_word_recorder u_slice_words (
  .clk      (clk),
  .pm_valid (pm_valid),
  .pm_shift (pm_shift),
  .pm_data  (pm_data)
);
