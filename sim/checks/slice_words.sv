// Slice output word recorder and cut symbol counter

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

// Sent RB-symbols cut short and followed at once by a first symbol
// The ingress output carries the descriptor's bits with each word. A start
// word always has tone 0 of antenna 0, and only a whole RB-symbol ends on
// tone 11 of antenna 15.
module slice_cut_joins (
  input logic        clk,
  input logic        word_valid,
  input logic [3:0]  word_tone,
  input logic [21:0] word_tag
);

  logic        word_start;
  logic        word_end;
  logic        word_send;
  logic        word_save;
  logic        previous_valid;
  logic        previous_send;
  logic        previous_end;
  string       slice_path;
  int unsigned joins;

  assign word_start = word_tone === 4'd0 && word_tag[12:9] === 4'd0;
  assign word_end   = word_tone === 4'd11 && word_tag[12:9] === 4'd15;
  assign word_send  = word_tag[4] === 1'b1;
  assign word_save  = word_tag[2] === 1'b1;

  // Name the slice that holds this counter
  initial begin
    string own_path;
    int    dots;

    own_path = $sformatf("%m");
    slice_path = own_path;
    dots = 0;
    for (int i = own_path.len() - 1; i > 0; i--) begin
      if (own_path[i] == ".") begin
        dots++;
        if (dots == 2) begin
          slice_path = own_path.substr(0, i - 1);
          break;
        end
      end
    end
  end

  // Count a coherent first symbol starting right after a sent word that ended no RB-symbol
  always @(posedge clk) begin
    if (word_valid === 1'b1 && word_start && word_save && previous_valid && previous_send
        && !previous_end) begin
      joins++;
    end
    previous_valid <= word_valid === 1'b1;
    previous_send  <= word_send;
    previous_end   <= word_end;
  end

  final begin
    $display("SLICE JOINS %s: %0d sent RB-symbols cut short and followed at once by a first symbol",
             slice_path, joins);
  end

endmodule

bind slice_ingress slice_cut_joins u_cut_joins (
  .clk        (clk),
  .word_valid (word_valid),
  .word_tone  (word_tone),
  .word_tag   (word_tag)
);
