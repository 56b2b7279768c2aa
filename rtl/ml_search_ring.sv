// Ring recursion over users

module ml_search_ring
  import pucch_pkg::*;
(
  input  logic                 clk,
  input  logic                 test_enable,
  input  logic                 start,
  input  logic [5:0]           count,
  input  logic [2:0]           user_count,
  input  logic [5:0][3:0][3:0] candidate_shift,
  input  logic [5:0][2:0]      candidate_count,
  input  logic [11:0][ML_METRIC_WIDTH-1:0] metric_store,
  output logic [5:0][1:0]      choice,
  output logic [5:0][3:0]      chosen_shift
);

  // Schedule in counts after the last metric word
  // Chains 0 and 1 run in pass A and chains 2 and 3 in pass B, PASS_COUNTS
  // later, through the same step plan, adders and compare-selects.
  localparam int INIT_COUNT = 3;
  localparam int PASS_COUNTS = 12;
  localparam int LAST_STEP = 5;
  localparam int PLAN_LAST = 2 * LAST_STEP + 2;
  localparam int FIRST_ADD = INIT_COUNT + 2;
  localparam int SECOND_FIRST_ADD = FIRST_ADD + PASS_COUNTS;
  localparam int LAST_ADD = FIRST_ADD + 2 * PASS_COUNTS - 1;
  localparam int FIRST_DONE = FIRST_ADD + PASS_COUNTS;
  localparam int SECOND_DONE = SECOND_FIRST_ADD + PASS_COUNTS;
  localparam int DECIDE_COUNT = SECOND_DONE + 1;

  // Step plan
  // The plan counts 1 to PLAN_LAST in each pass. Step n joins user n+1 for n
  // below LAST_STEP, and steps past the last user pass every chain state
  // through unchanged. Step LAST_STEP closes the ring onto user 0, which
  // leaves user 0 in the step register for the start of pass B.
  logic            plan_second;
  logic            plan_active;
  logic [3:0]      plan;
  logic            plan_init;
  logic            step_load;
  logic [2:0]      step_number;
  logic [2:0]      step_user;
  logic [3:0][3:0] step_shift;
  logic [2:0]      step_count;
  logic            step_real;
  logic            step_close;

  assign plan_second = count >= 6'(INIT_COUNT + PASS_COUNTS);
  assign plan_active = count >= 6'(INIT_COUNT) && count < 6'(INIT_COUNT + 2 * PASS_COUNTS);
  assign plan = plan_second ? 4'(count - 6'(INIT_COUNT + PASS_COUNTS - 1)) : 4'(count - 6'(INIT_COUNT - 1));
  assign plan_init = plan_active && plan == 4'd1;
  assign step_number = plan[3:1];
  assign step_user = step_number + 3'd1;
  assign step_load = start || (plan_active && plan[0] && plan <= 4'(PLAN_LAST - 1));

  logic [3:0][3:0] user_shift;
  logic [2:0]      user_candidates;

  // Pick the next user's candidates, or user 0's at the start and the closure
  always_comb begin
    user_shift = candidate_shift[0];
    user_candidates = candidate_count[0];
    for (int u = 1; u < 6; u++) begin
      if (!start && step_user == 3'(u)) begin
        user_shift = candidate_shift[u];
        user_candidates = candidate_count[u];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_load) begin
      step_shift <= user_shift;
      step_count <= user_candidates;
      step_real <= !start && step_number != 3'(LAST_STEP) && step_user < user_count;
      step_close <= !start && step_number == 3'(LAST_STEP);
    end
  end

  // Read the step's candidates
  logic [3:0][ML_METRIC_WIDTH-1:0] metric_current;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      metric_current[c] = '0;
      for (int tap = 0; tap < 12; tap++) begin
        if (step_shift[c] == 4'(tap)) begin
          metric_current[c] = metric_store[tap];
        end
      end
    end
  end

  // Previous user
  // Pass B reloads user 0 after pass A's closure transition is stored.
  logic             step_store;
  logic             previous_clock;
  logic             previous_load;
  logic [2:0]       previous_count;

  assign step_store = plan_active && !plan[0] && plan <= 4'(PLAN_LAST);
  assign previous_load = plan_init || (step_store && step_real);

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (previous_load),
    .test_enable (test_enable),
    .gated_clk   (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    previous_count <= step_count;
  end

  // Step values
  // The slot check rejects every entry in which a candidate of one user lies
  // in the window of another user's candidate, so no pair of users shares a
  // tap and each step adds the candidate's window metric alone. The closure
  // adds nothing.
  logic [3:0][3:0][ML_METRIC_WIDTH-1:0] step_value;
  logic [3:0][3:0]                      step_allowed;

  always_comb begin
    for (int prior = 0; prior < 4; prior++) begin
      for (int c = 0; c < 4; c++) begin
        logic prior_in_range;
        logic current_in_range;
        prior_in_range = 3'(prior) < previous_count;
        current_in_range = 3'(c) < step_count;
        if (step_real) begin
          step_value[prior][c] = metric_current[c];
          step_allowed[prior][c] = prior_in_range && current_in_range;
        end else if (step_close) begin
          step_value[prior][c] = '0;
          step_allowed[prior][c] = prior_in_range && current_in_range;
        end else begin
          step_value[prior][c] = '0;
          step_allowed[prior][c] = prior == c && prior_in_range;
        end
      end
    end
  end

  // Step registers
  logic                                 step_clock;
  logic [3:0][3:0][ML_METRIC_WIDTH-1:0] transition;
  logic [3:0][3:0]                     transition_allowed;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_store),
    .test_enable (test_enable),
    .gated_clk   (step_clock)
  );

  always_ff @(posedge step_clock) begin
    transition <= step_value;
    transition_allowed <= step_allowed;
  end

  // Start values
  // Each pass holds the first user's metrics of its two chains' candidates,
  // candidates 0 and 1 in pass A and 2 and 3 in pass B.
  logic                           start_clock;
  logic [1:0][ML_METRIC_WIDTH-1:0] start_metric;
  logic [1:0]                     start_valid;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (plan_init),
    .test_enable (test_enable),
    .gated_clk   (start_clock)
  );

  always_ff @(posedge start_clock) begin
    for (int slot = 0; slot < 2; slot++) begin
      start_metric[slot] <= metric_current[{plan_second, 1'(slot)}];
      start_valid[slot] <= 3'({plan_second, 1'(slot)}) < step_count;
    end
  end

  // Chain bank
  // The two chains of a pass take turns in the adders and compare-selects,
  // one count apart. The compare stage writes exactly the chain that the add
  // stage reads next, so one bank holds the scores of both.
  logic [3:0][ML_SCORE_WIDTH-1:0] bank_score;
  logic [3:0]                     bank_valid;
  logic [3:0][5:0][1:0]           bank_path;

  // Add stage
  // A chain's first step reads the start registers in place of the bank: the
  // chain's candidate metric, with state k alone valid and k in path entry 0.
  logic                           add_active;
  logic                           add_second;
  logic                           add_first_step;
  logic                           add_slot;
  logic [1:0]                     add_chain;
  logic [3:0][ML_SCORE_WIDTH-1:0] operand_score;
  logic [3:0]                     operand_valid;
  logic [3:0][5:0][1:0]           operand_path;

  assign add_active = count >= 6'(FIRST_ADD) && count <= 6'(LAST_ADD);
  assign add_second = count >= 6'(SECOND_FIRST_ADD);
  assign add_first_step = count == 6'(FIRST_ADD) || count == 6'(FIRST_ADD + 1)
                          || count == 6'(SECOND_FIRST_ADD) || count == 6'(SECOND_FIRST_ADD + 1);
  assign add_slot = count[0] != 1'(FIRST_ADD % 2);
  assign add_chain = {add_second, add_slot};

  always_comb begin
    for (int prior = 0; prior < 4; prior++) begin
      if (add_first_step) begin
        operand_score[prior] = ML_SCORE_WIDTH'(signed'(start_metric[add_slot]));
        operand_valid[prior] = 2'(prior) == add_chain && start_valid[add_slot];
        operand_path[prior] = 12'(prior);
      end else begin
        operand_score[prior] = bank_score[prior];
        operand_valid[prior] = bank_valid[prior];
        operand_path[prior] = bank_path[prior];
      end
    end
  end

  logic                                sum_clock;
  logic [3:0][3:0][ML_SCORE_WIDTH-1:0] sum;
  logic [3:0][3:0]                     sum_valid;
  logic [3:0][5:0][1:0]                sum_path;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (add_active),
    .test_enable (test_enable),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    for (int prior = 0; prior < 4; prior++) begin
      for (int c = 0; c < 4; c++) begin
        sum[prior][c] <= operand_score[prior] + ML_SCORE_WIDTH'(signed'(transition[prior][c]));
        sum_valid[prior][c] <= operand_valid[prior] && transition_allowed[prior][c];
      end
    end
    sum_path <= operand_path;
  end

  // Compare stage
  logic       compare_active;
  logic [5:0] compare_offset;
  logic [2:0] compare_step;
  logic [2:0] compare_entry;

  assign compare_active = count >= 6'(FIRST_ADD + 1) && count <= 6'(LAST_ADD + 1);
  assign compare_offset = count - 6'(count > 6'(SECOND_FIRST_ADD) ? SECOND_FIRST_ADD + 1 : FIRST_ADD + 1);
  assign compare_step = 3'(compare_offset >> 1);

  // Write the step's user in the path, and user 0 again at the closure
  // Keep the entry inside the path at every count, because a write past the end
  // of a packed array was seen to corrupt other variables in simulation.
  assign compare_entry = compare_step < 3'(LAST_STEP) ? compare_step + 3'd1 : 3'd0;

  logic [3:0]                     best_found;
  logic [3:0][ML_SCORE_WIDTH-1:0] best_score;
  logic [3:0][5:0][1:0]           best_path;

  for (genvar c = 0; c < 4; c++) begin : g_state
    logic [3:0][ML_SCORE_WIDTH-1:0] candidates;
    logic [3:0]                     candidates_valid;
    logic [3:0]                     winner;

    always_comb begin
      for (int prior = 0; prior < 4; prior++) begin
        candidates[prior] = sum[prior][c];
        candidates_valid[prior] = sum_valid[prior][c];
      end
    end

    ml_search_pick u_pick (
      .value  (candidates),
      .valid  (candidates_valid),
      .winner (winner)
    );

    // Take the winner's score and extend its path
    always_comb begin
      best_found[c] = |candidates_valid;
      best_score[c] = '0;
      best_path[c] = '0;
      for (int prior = 0; prior < 4; prior++) begin
        best_score[c] = best_score[c] | ({ML_SCORE_WIDTH{winner[prior]}} & candidates[prior]);
        best_path[c] = best_path[c] | ({12{winner[prior]}} & sum_path[prior]);
      end
      best_path[c][compare_entry] = 2'(c);
    end
  end

  logic bank_clock;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (compare_active),
    .test_enable (test_enable),
    .gated_clk   (bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    bank_score <= best_score;
    bank_valid <= best_found;
    bank_path <= best_path;
  end

  // Running best over the chains
  // Chain k ends in state k of the bank once its closure is in. Chain 0 is
  // taken first and a later chain replaces it only when strictly greater, so a
  // tie goes to the lower chain.
  logic [1:0]                 done_chain;
  logic                       done_first;
  logic [ML_SCORE_WIDTH-1:0]  done_score;
  logic                       done_valid;
  logic [5:0][1:0]            done_path;
  logic                       done_wins;
  logic                       chain_clock;
  logic [ML_SCORE_WIDTH-1:0]  chain_score;
  logic                       chain_valid;
  logic [5:0][1:0]            chain_path;
  logic [5:0][1:0]            final_path;

  assign done_first = count == 6'(FIRST_DONE);
  assign done_chain = {count >= 6'(SECOND_DONE), count != 6'(FIRST_DONE) && count != 6'(SECOND_DONE)};
  assign done_score = bank_score[done_chain];
  assign done_valid = bank_valid[done_chain];
  assign done_path = bank_path[done_chain];
  assign done_wins = done_valid && (done_first || !chain_valid || $signed(done_score) > $signed(chain_score));
  assign final_path = done_wins ? done_path : (done_first ? '0 : chain_path);

  clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (count == 6'(FIRST_DONE) || count == 6'(FIRST_DONE + 1) || count == 6'(SECOND_DONE)),
    .test_enable (test_enable),
    .gated_clk   (chain_clock)
  );

  always_ff @(posedge chain_clock) begin
    if (done_wins || done_first) begin
      chain_score <= done_score;
      chain_valid <= done_valid;
    end
    chain_path <= final_path;
  end

  logic decide_clock;

  clock_gate u_decide_gate (
    .clk         (clk),
    .enable      (count == 6'(DECIDE_COUNT)),
    .test_enable (test_enable),
    .gated_clk   (decide_clock)
  );

  always_ff @(posedge decide_clock) begin
    choice <= final_path;
    for (int u = 0; u < 6; u++) begin
      chosen_shift[u] <= candidate_shift[u][final_path[u]];
    end
  end

endmodule
