// Allocation table and RB-symbol descriptor

module alloc_table
  import pucch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        word_valid,
  input  logic        word_rb_start,
  input  logic        word_sym_start,
  input  logic        word_cfg,
  input  logic [31:0] word_data,

  output logic        beyond_list,
  output logic [3:0]  header_symbol,

  output logic        metric_start,
  output logic        metric_hop_first,
  output logic        metric_hop_second,
  output rb_desc_t    metric_desc,

  output logic        truncated_valid,
  output status_t     truncated_status,
  output logic        ignored_valid,
  output status_t     ignored_status,
  output logic        role_valid,
  output status_t     role_status,
  output logic        reject_valid,
  output status_t     reject_status
);

  localparam logic [3:0] OPCODE_SLOT = 4'd1;
  localparam logic [3:0] OPCODE_SEQUENCE = 4'd2;
  localparam logic [3:0] OPCODE_USER = 4'd3;
  localparam logic [3:0] OPCODE_FLOOR = 4'd4;
  localparam logic [3:0] OPCODE_HEADER = 4'd8;
  localparam logic [3:0] OPCODE_LIST = 4'd9;

  localparam logic [1:0] KIND_UNUSED = 2'd0;
  localparam logic [1:0] KIND_SINGLE = 2'd1;
  localparam logic [1:0] KIND_COHERENT = 2'd2;
  localparam logic [1:0] KIND_HOPPED = 2'd3;

  localparam logic [4:0] LIST_END = 5'(SLOTS);

  typedef struct packed {
    logic [1:0] kind;
    logic [3:0] first_symbol;
    logic [3:0] second_symbol;
    logic [1:0] width;
    logic [2:0] users;
  } slot_fields_t;

  typedef struct packed {
    logic [3:0] m0;
    logic [2:0] format;
    logic [7:0] threshold;
  } user_fields_t;

  logic config_word;
  logic rb_start;
  logic tone_word;

  assign config_word = rst_n & word_valid & word_cfg & ~word_rb_start;
  assign rb_start = rst_n & word_valid & word_rb_start;
  assign tone_word = rst_n & word_valid & ~word_cfg & ~word_rb_start;

  // Configuration word fields
  logic [3:0] opcode;
  logic [4:0] config_slot;
  logic [2:0] config_user;
  logic [4:0] list_position;
  logic [4:0] list_slot;
  logic       slot_in_range;
  logic       accepted;
  logic       names_slot;

  assign opcode = word_data[31:28];
  assign config_slot = word_data[27:23];
  assign config_user = word_data[22:20];
  assign list_position = word_data[27:23];
  assign list_slot = word_data[22:18];
  assign slot_in_range = (config_slot < 5'(SLOTS));

  // Decide whether the word is taken
  always_comb begin
    accepted = 1'b0;
    names_slot = 1'b0;
    case (opcode)
      OPCODE_SLOT, OPCODE_SEQUENCE, OPCODE_FLOOR: begin
        accepted = slot_in_range;
        names_slot = slot_in_range;
      end
      OPCODE_USER: begin
        accepted = slot_in_range && config_user < 3'(USERS_MAX);
        names_slot = accepted;
      end
      OPCODE_HEADER: begin
        accepted = 1'b1;
      end
      OPCODE_LIST: begin
        accepted = list_position < 5'(SLOTS) && list_slot < 5'(SLOTS);
      end
      default: begin
        accepted = 1'b0;
      end
    endcase
  end

  logic write_slot_fields;
  logic write_user;
  logic write_floor;
  logic write_header;
  logic write_list;

  assign write_slot_fields = config_word & accepted & (opcode == OPCODE_SLOT);
  assign write_user = config_word & accepted & (opcode == OPCODE_USER);
  assign write_floor = config_word & accepted & (opcode == OPCODE_FLOOR);
  assign write_header = config_word & (opcode == OPCODE_HEADER);
  assign write_list = config_word & accepted & (opcode == OPCODE_LIST);

  // Table banks, one clock gate per field group
  slot_fields_t slot_fields [SLOTS];
  user_fields_t user_fields [SLOTS][USERS_MAX];
  logic [22:0]  floor_fields [SLOTS];

  logic [SLOTS-1:0]                 slot_written;
  logic [SLOTS-1:0][USERS_MAX-1:0]  user_written;
  logic [SLOTS-1:0]                 floor_written;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic         slot_clk;
    logic         floor_clk;
    slot_fields_t slot_bank;
    logic [22:0]  floor_bank;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (write_slot_fields && config_slot == 5'(s)),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_bank <= word_data[22:8];
    end

    clock_gate u_floor_gate (
      .clk         (clk),
      .enable      (write_floor && config_slot == 5'(s)),
      .test_enable (test_enable),
      .gated_clk   (floor_clk)
    );

    always_ff @(posedge floor_clk) begin
      floor_bank <= word_data[22:0];
    end

    assign slot_fields[s] = slot_bank;
    assign floor_fields[s] = floor_bank;

    for (genvar u = 0; u < USERS_MAX; u++) begin : g_user
      logic         user_clk;
      user_fields_t user_bank;

      clock_gate u_user_gate (
        .clk         (clk),
        .enable      (write_user && config_slot == 5'(s) && config_user == 3'(u)),
        .test_enable (test_enable),
        .gated_clk   (user_clk)
      );

      always_ff @(posedge user_clk) begin
        user_bank <= {word_data[19:16], word_data[15:13], word_data[7:0]};
      end

      assign user_fields[s][u] = user_bank;
    end
  end

  // Track which field groups hold a value since reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_written <= '0;
      user_written <= '0;
      floor_written <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (write_slot_fields && config_slot == 5'(s)) begin
          slot_written[s] <= 1'b1;
        end
        if (write_floor && config_slot == 5'(s)) begin
          floor_written[s] <= 1'b1;
        end
        for (int u = 0; u < USERS_MAX; u++) begin
          if (write_user && config_slot == 5'(s) && config_user == 3'(u)) begin
            user_written[s][u] <= 1'b1;
          end
        end
      end
    end
  end

  // Symbol header and list
  logic [4:0]             header_count;
  logic [4:0]             next_position;
  logic [SLOTS-1:0][4:0]  list;
  logic [4:0]             position;
  logic [4:0]             listed_slot;

  assign position = word_sym_start ? 5'd0 : next_position;
  assign beyond_list = rb_start & (position >= header_count || position >= LIST_END);

  // Read the list entry of this position
  always_comb begin
    listed_slot = 5'd0;
    for (int p = 0; p < SLOTS; p++) begin
      if (position == 5'(p)) begin
        listed_slot = list[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_symbol <= 4'd0;
      header_count <= 5'd0;
      next_position <= 5'd0;
    end else begin
      if (write_header) begin
        header_symbol <= word_data[27:24];
        header_count <= word_data[23:19];
        next_position <= 5'd0;
      end
      if (rb_start) begin
        next_position <= (position >= LIST_END) ? LIST_END : position + 5'd1;
      end
    end
  end

  // Keep the list over a reset, as the slices do
  always_ff @(posedge clk) begin
    for (int p = 0; p < SLOTS; p++) begin
      if (write_list && list_position == 5'(p)) begin
        list[p] <= list_slot;
      end
    end
  end

  // Count the words of the open RB-symbol
  logic       rb_open;
  logic [7:0] rb_words;
  logic       rb_complete;
  logic       rb_cut;

  assign rb_complete = tone_word & rb_open & (rb_words == 8'(RB_WORDS - 1));
  assign rb_cut = rb_open & (rb_start | config_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_open <= 1'b0;
    end else if (rb_start) begin
      rb_open <= ~beyond_list;
    end else if (config_word || rb_complete) begin
      rb_open <= 1'b0;
    end
    if (rb_start) begin
      rb_words <= 8'd1;
    end else if (tone_word && rb_open) begin
      rb_words <= rb_words + 8'd1;
    end
  end

  // Latch the slot and symbol of a new RB-symbol
  logic       entry_read;
  logic [4:0] rb_slot;
  logic [3:0] rb_symbol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_read <= 1'b0;
    end else begin
      entry_read <= rb_start & ~beyond_list;
    end
    if (rb_start && !beyond_list) begin
      rb_slot <= listed_slot;
      rb_symbol <= header_symbol;
    end
  end

  // Read the slot entry, masking groups not written since reset
  slot_fields_t                   entry;
  user_fields_t [USERS_MAX-1:0]   entry_users;
  logic [22:0]                    entry_floor;

  always_comb begin
    entry = '0;
    entry_users = '0;
    entry_floor = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (rb_slot == 5'(s)) begin
        if (slot_written[s]) begin
          entry = slot_fields[s];
        end
        if (floor_written[s]) begin
          entry_floor = floor_fields[s];
        end
        for (int u = 0; u < USERS_MAX; u++) begin
          if (user_written[s][u]) begin
            entry_users[u] = user_fields[s][u];
          end
        end
      end
    end
  end

  // Find the role
  logic [SLOTS-1:0] first_flags;
  logic             role_first;
  logic             role_second;
  logic             flag_read;

  assign role_first = (entry.kind != KIND_UNUSED) && (rb_symbol == entry.first_symbol);
  assign role_second = (entry.kind == KIND_COHERENT || entry.kind == KIND_HOPPED) && !role_first
                       && (rb_symbol == entry.second_symbol);
  always_comb begin
    flag_read = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      if (rb_slot == 5'(s)) begin
        flag_read = first_flags[s];
      end
    end
  end

  // Descriptor bank
  logic        desc_clk;
  logic [1:0]  rb_kind;
  logic        rb_first;
  logic        rb_second;
  rb_desc_t    rb_desc;

  clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (entry_read),
    .test_enable (test_enable),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    rb_kind <= entry.kind;
    rb_first <= role_first;
    rb_second <= role_second;
    rb_desc.slot <= rb_slot;
    rb_desc.symbol <= rb_symbol;
    rb_desc.width <= entry.width;
    rb_desc.users <= entry.users;
    rb_desc.noise_floor <= entry_floor;
    rb_desc.missing_first <= role_second & ~flag_read;
    for (int u = 0; u < USERS_MAX; u++) begin
      rb_desc.m0[u] <= entry_users[u].m0;
      rb_desc.format[u] <= entry_users[u].format;
      rb_desc.threshold[u] <= entry_users[u].threshold;
    end
  end

  // Raise the role status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      role_valid <= 1'b0;
    end else begin
      role_valid <= entry_read & ((~role_first & ~role_second) | (role_second & ~flag_read));
    end
    role_status.slot <= rb_slot;
    role_status.symbol <= rb_symbol;
    role_status.code <= (role_first | role_second) ? STATUS_MISSING_FIRST : STATUS_NO_ROLE;
    role_status.mask <= 4'b0000;
  end

  // Check the entry over the next cycles
  logic desc_loaded;
  logic check_reject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_loaded <= 1'b0;
    end else begin
      desc_loaded <= entry_read & (role_first | role_second);
    end
  end

  entry_check u_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (desc_loaded),
    .slot         (rb_desc.slot),
    .symbol       (rb_desc.symbol),
    .width        (rb_desc.width),
    .users        (rb_desc.users),
    .m0           (rb_desc.m0),
    .format       (rb_desc.format),
    .reject       (check_reject),
    .status_valid (reject_valid),
    .status       (reject_status)
  );

  // First-symbol flags
  logic config_clears;
  logic start_clears;
  logic complete_sets;

  assign config_clears = config_word & names_slot;
  assign start_clears = entry_read & (role_first | role_second);
  assign complete_sets = rb_complete & rb_first & (rb_kind == KIND_COHERENT || rb_kind == KIND_HOPPED);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_flags <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if ((config_clears && config_slot == 5'(s)) || (start_clears && rb_slot == 5'(s))) begin
          first_flags[s] <= 1'b0;
        end else if (complete_sets && rb_desc.slot == 5'(s)) begin
          first_flags[s] <= 1'b1;
        end
      end
    end
  end

  // Raise the truncation and ignored-word statuses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      truncated_valid <= 1'b0;
      ignored_valid <= 1'b0;
    end else begin
      truncated_valid <= rb_cut;
      ignored_valid <= config_word & ~accepted;
    end
    truncated_status.slot <= rb_slot;
    truncated_status.symbol <= rb_symbol;
    truncated_status.code <= STATUS_TRUNCATED;
    truncated_status.mask <= 4'b0000;
    if (opcode >= OPCODE_SLOT && opcode <= OPCODE_FLOOR) begin
      ignored_status.slot <= config_slot;
    end else if (opcode == OPCODE_LIST) begin
      ignored_status.slot <= list_slot;
    end else begin
      ignored_status.slot <= NO_SLOT;
    end
    ignored_status.symbol <= header_symbol;
    ignored_status.code <= STATUS_IGNORED;
    ignored_status.mask <= 4'b0000;
  end

  // Hand a complete RB-symbol that gives metrics to the metric path
  logic gives_metrics;

  assign gives_metrics = (rb_first && rb_kind == KIND_SINGLE) || (rb_second && rb_kind == KIND_COHERENT)
                         || (rb_kind == KIND_HOPPED && (rb_first || rb_second));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric_start <= 1'b0;
    end else begin
      metric_start <= rb_complete & gives_metrics;
    end
    if (rb_complete) begin
      metric_hop_first <= (rb_kind == KIND_HOPPED) & rb_first;
      metric_hop_second <= (rb_kind == KIND_HOPPED) & rb_second;
    end
  end

  // Apply the check to the descriptor
  always_comb begin
    metric_desc = rb_desc;
    metric_desc.users = check_reject ? 3'd0 : rb_desc.users;
  end

endmodule
