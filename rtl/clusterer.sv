// Groups the time-ordered hit records into clusters of neighboring crystals.
// A record is registered, then tested against the stored members and the
// deadline of every cluster in a match stage, and joins the lowest-index
// matching cluster or opens one in the join cycle that follows. The match
// stage reads the cluster registers one join early, so the join cycle patches
// its result with the write of the join in flight (a register just opened or a
// member just stored). Sums, primary comparison and multiplicity are formed in
// the join cycle from the current registers.

module clusterer #(
  parameter int NUM_CLUSTERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_rst_n,
  input  logic [8:0]  window,
  input  logic        rec_valid,
  input  logic [8:0]  rec_crystal,
  input  logic [23:0] rec_time,
  input  logic [11:0] rec_energy,
  input  logic [23:0] released_time,
  input  logic        flush,
  output logic        close_valid,
  output logic [8:0]  close_crystal,
  output logic [11:0] close_energy,
  output logic [23:0] close_time,
  output logic [2:0]  close_multiplicity,
  output logic [11:0] close_primary_energy,
  output logic        evicted
);

  localparam int MEMBERS = 7;

  // Input registers
  logic        input_valid;
  logic [8:0]  input_crystal;
  logic [23:0] input_time;
  logic [11:0] input_energy;
  logic [23:0] input_released;
  logic        input_flush;
  logic [8:0]  window_limited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_crystal <= '0;
      input_time <= '0;
      input_energy <= '0;
      input_released <= '0;
      input_flush <= 1'b0;
      window_limited <= '0;
    end else begin
      input_valid <= rec_valid;
      input_crystal <= rec_crystal;
      input_time <= rec_time;
      input_energy <= rec_energy;
      input_released <= released_time;
      input_flush <= flush;
      if (window > 9'd256) begin
        window_limited <= 9'd256;
      end else begin
        window_limited <= window;
      end
    end
  end

  // Cluster registers
  logic                  cluster_held [NUM_CLUSTERS];
  logic                  cluster_closed [NUM_CLUSTERS];
  logic [23:0]           cluster_deadline [NUM_CLUSTERS];
  logic [8:0]            cluster_crystal [NUM_CLUSTERS];
  logic [11:0]           cluster_primary_energy [NUM_CLUSTERS];
  logic [23:0]           cluster_primary_time [NUM_CLUSTERS];
  logic [11:0]           cluster_sum [NUM_CLUSTERS];
  logic [2:0]            cluster_count [NUM_CLUSTERS];
  logic [3:0]            member_row [NUM_CLUSTERS][MEMBERS];
  logic [4:0]            member_column [NUM_CLUSTERS][MEMBERS];
  logic                  same_open_time [NUM_CLUSTERS];

  // Join stage registers
  logic                    join_valid;
  logic [8:0]              join_crystal;
  logic [3:0]              join_row;
  logic [4:0]              join_column;
  logic [23:0]             join_time;
  logic [11:0]             join_energy;
  logic [23:0]             join_deadline;
  logic [23:0]             join_released;
  logic                    join_flush;
  logic                    join_same_time;
  logic                    join_near_previous;
  logic                    join_in_previous_window;
  logic [NUM_CLUSTERS-1:0] join_near_member;
  logic [NUM_CLUSTERS-1:0] join_in_window;
  logic [NUM_CLUSTERS-1:0] opened_last;
  logic [NUM_CLUSTERS-1:0] stored_last;

  // Hit position on the 16 x 32 array
  logic [3:0]  input_row;
  logic [4:0]  input_column;

  assign input_row = {input_crystal[8], input_crystal[5:3]};
  assign input_column = {input_crystal[7:6], input_crystal[2:0]};

  // Neighbor terms. The rows next to or equal to the hit's row are the hit's
  // own pair of rows (row / 2) and one side row, row - 1 for an even row and
  // row + 1 for an odd one. Columns work the same way, so a stored position is
  // tested with two small equality compares per axis instead of a decode.
  logic [3:0] row_side;
  logic       row_side_valid;
  logic [4:0] column_side;
  logic       column_side_valid;

  assign row_side = input_row[0] ? input_row + 4'd1 : input_row - 4'd1;
  assign row_side_valid = input_row[0] ? (input_row != 4'd15) : (input_row != 4'd0);
  assign column_side = input_column[0] ? input_column + 5'd1 : input_column - 5'd1;
  assign column_side_valid = input_column[0] ? (input_column != 5'd31) : (input_column != 5'd0);

  function automatic logic near_input(input logic [3:0] row, input logic [4:0] column);
    logic row_near;
    logic column_near;
    row_near = (row[3:1] == input_row[3:1]) | (row_side_valid & (row == row_side));
    column_near = (column[4:1] == input_column[4:1]) | (column_side_valid & (column == column_side));
    return row_near & column_near;
  endfunction

  // Hit deadline and tests against the hit in the join stage
  logic [23:0] input_deadline;
  logic        input_same_time;
  logic        input_near_previous;
  logic        input_in_previous_window;

  assign input_deadline = input_time + {15'd0, window_limited};
  assign input_in_previous_window = signed'(join_deadline - input_time) >= 24'sd0;
  assign input_near_previous = near_input(join_row, join_column);
  assign input_same_time = input_time == join_time;

  // Member and deadline tests against the registers before the join in flight
  logic [NUM_CLUSTERS-1:0] input_near_member;
  logic [NUM_CLUSTERS-1:0] input_in_window;

  for (genvar c = 0; c < NUM_CLUSTERS; c++) begin : g_match
    logic [MEMBERS-1:0] member_near;

    assign input_in_window[c] = signed'(cluster_deadline[c] - input_time) >= 24'sd0;

    for (genvar m = 0; m < MEMBERS; m++) begin : g_member
      assign member_near[m] = (cluster_count[c] > 3'(m)) & near_input(member_row[c][m], member_column[c][m]);
    end

    assign input_near_member[c] = |member_near;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      join_valid <= 1'b0;
      join_crystal <= '0;
      join_row <= '0;
      join_column <= '0;
      join_energy <= '0;
      join_deadline <= '0;
      join_released <= '0;
      join_flush <= 1'b0;
      join_same_time <= 1'b0;
      join_near_previous <= 1'b0;
      join_in_previous_window <= 1'b0;
      join_near_member <= '0;
      join_in_window <= '0;
    end else begin
      join_valid <= input_valid;
      join_crystal <= input_crystal;
      join_row <= input_row;
      join_column <= input_column;
      join_energy <= input_energy;
      join_deadline <= input_deadline;
      join_released <= input_released;
      join_flush <= input_flush;
      join_same_time <= input_same_time;
      join_near_previous <= input_near_previous;
      join_in_previous_window <= input_in_previous_window;
      join_near_member <= input_near_member;
      join_in_window <= input_in_window;
    end
  end

  // The join stage keeps the time of the last record through idle cycles for
  // the equal-time test of the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      join_time <= '0;
    end else if (input_valid) begin
      join_time <= input_time;
    end
  end

  // Match with the join in flight patched in
  logic [NUM_CLUSTERS-1:0] match;

  for (genvar c = 0; c < NUM_CLUSTERS; c++) begin : g_patch
    logic cluster_open;
    logic fresh_match;
    logic stale_match;

    assign cluster_open = cluster_held[c] & !cluster_closed[c];
    assign fresh_match = join_near_previous & join_in_previous_window;
    assign stale_match = join_in_window[c] & (join_near_member[c] | (stored_last[c] & join_near_previous));
    assign match[c] = join_valid & cluster_open & (opened_last[c] ? fresh_match : stale_match);
  end

  // Order of opening, kept for i < j only and set when i opened before j
  logic older [NUM_CLUSTERS][NUM_CLUSTERS];
  logic older_than [NUM_CLUSTERS][NUM_CLUSTERS];

  for (genvar i = 0; i < NUM_CLUSTERS; i++) begin : g_order_row
    for (genvar j = 0; j < NUM_CLUSTERS; j++) begin : g_order_column
      if (i < j) begin : g_upper
        assign older_than[i][j] = older[i][j];
      end else if (i > j) begin : g_lower
        assign older_than[i][j] = !older[j][i];
      end else begin : g_diagonal
        assign older_than[i][j] = 1'b0;
      end
    end
  end

  // Winner, free register and oldest held register
  logic [NUM_CLUSTERS-1:0] winner;
  logic [NUM_CLUSTERS-1:0] first_free;
  logic [NUM_CLUSTERS-1:0] first_closed;
  logic [NUM_CLUSTERS-1:0] oldest;
  logic                    any_match;
  logic                    any_free;
  logic                    any_closed;

  always_comb begin
    winner = '0;
    first_free = '0;
    first_closed = '0;
    any_match = 1'b0;
    any_free = 1'b0;
    any_closed = 1'b0;
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      winner[c] = match[c] & !any_match;
      any_match = any_match | match[c];
      first_free[c] = !cluster_held[c] & !any_free;
      any_free = any_free | !cluster_held[c];
      first_closed[c] = cluster_held[c] & cluster_closed[c] & !any_closed;
      any_closed = any_closed | (cluster_held[c] & cluster_closed[c]);
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_CLUSTERS; i++) begin
      oldest[i] = cluster_held[i];
      for (int j = 0; j < NUM_CLUSTERS; j++) begin
        if (j != i) begin
          oldest[i] = oldest[i] & (!cluster_held[j] | older_than[i][j]);
        end
      end
    end
  end

  // Open, join, displace and drain decisions
  logic                    opening;
  logic                    displacing;
  logic                    draining;
  logic [NUM_CLUSTERS-1:0] open_target;
  logic [NUM_CLUSTERS-1:0] open_select;
  logic [NUM_CLUSTERS-1:0] join_select;
  logic [NUM_CLUSTERS-1:0] drain_select;
  logic [NUM_CLUSTERS-1:0] victim;

  // With no free register the hit takes the register of the cluster that
  // opened first, open or already closed. A closed one leaves without counting
  // as evicted, so clusters waiting to leave never cost an open one.
  assign open_target = any_free ? first_free : oldest;
  assign opening = join_valid & !any_match;
  assign displacing = opening & !any_free;
  assign draining = !displacing & any_closed;
  assign open_select = opening ? open_target : '0;
  assign join_select = winner;
  assign drain_select = draining ? first_closed : '0;
  assign victim = displacing ? oldest : '0;

  // Per-cluster update
  logic [NUM_CLUSTERS-1:0] closing_now;

  for (genvar c = 0; c < NUM_CLUSTERS; c++) begin : g_cluster
    logic [12:0] sum_added;
    logic [11:0] sum_next;
    logic [2:0]  count_next;
    logic        becomes_primary;
    logic        close_due;

    assign sum_added = {1'b0, cluster_sum[c]} + {1'b0, join_energy};
    assign sum_next = sum_added[12] ? 12'hFFF : sum_added[11:0];
    assign count_next = (cluster_count[c] == 3'd7) ? 3'd7 : cluster_count[c] + 3'd1;
    assign becomes_primary = join_energy > cluster_primary_energy[c];

    // Close once the released-through time has passed the deadline
    assign close_due = signed'(join_released - cluster_deadline[c]) > 24'sd0;
    assign closing_now[c] = close_due | join_flush;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cluster_held[c] <= 1'b0;
        cluster_closed[c] <= 1'b0;
        cluster_deadline[c] <= '0;
        cluster_crystal[c] <= '0;
        cluster_primary_energy[c] <= '0;
        cluster_primary_time[c] <= '0;
        cluster_sum[c] <= '0;
        cluster_count[c] <= '0;
        for (int m = 0; m < MEMBERS; m++) begin
          member_row[c][m] <= '0;
          member_column[c][m] <= '0;
        end
      end else if (open_select[c]) begin
        cluster_held[c] <= 1'b1;
        cluster_closed[c] <= join_flush;
        cluster_deadline[c] <= join_deadline;
        cluster_crystal[c] <= join_crystal;
        cluster_primary_energy[c] <= join_energy;
        cluster_primary_time[c] <= join_time;
        cluster_sum[c] <= join_energy;
        cluster_count[c] <= 3'd1;
        member_row[c][0] <= join_row;
        member_column[c][0] <= join_column;
      end else begin
        if (join_select[c]) begin
          cluster_sum[c] <= sum_next;
          cluster_count[c] <= count_next;
          if (becomes_primary) begin
            cluster_crystal[c] <= join_crystal;
            cluster_primary_energy[c] <= join_energy;
            cluster_primary_time[c] <= join_time;
          end
          for (int m = 1; m < MEMBERS; m++) begin
            if (cluster_count[c] == 3'(m)) begin
              member_row[c][m] <= join_row;
              member_column[c][m] <= join_column;
            end
          end
        end
        if (drain_select[c]) begin
          cluster_held[c] <= 1'b0;
          cluster_closed[c] <= 1'b0;
        end else if (cluster_held[c] & (close_due | join_flush)) begin
          cluster_closed[c] <= 1'b1;
        end
      end
    end
  end

  // Join in flight, for the match stage of the next record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      opened_last <= '0;
      stored_last <= '0;
    end else begin
      opened_last <= open_select;
      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        stored_last[c] <= join_select[c] & (cluster_count[c] != 3'd7);
      end
    end
  end

  // Opening order. Records arrive in time order, so clusters of equal open
  // time are opened in consecutive records and a flag per cluster is enough to
  // let the lower index count as older among them.
  for (genvar c = 0; c < NUM_CLUSTERS; c++) begin : g_same_time
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        same_open_time[c] <= 1'b0;
      end else if (join_valid) begin
        same_open_time[c] <= open_select[c] | (join_same_time & same_open_time[c]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < NUM_CLUSTERS; i++) begin
        for (int j = 0; j < NUM_CLUSTERS; j++) begin
          older[i][j] <= 1'b0;
        end
      end
    end else begin
      for (int i = 0; i < NUM_CLUSTERS; i++) begin
        for (int j = 0; j < NUM_CLUSTERS; j++) begin
          if (i < j) begin
            if (open_select[i]) begin
              older[i][j] <= join_same_time & same_open_time[j] & cluster_held[j];
            end else if (open_select[j]) begin
              older[i][j] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Output selection, the displaced cluster before the lowest closed one
  logic [NUM_CLUSTERS-1:0] leave_select;
  logic [8:0]              leave_crystal;
  logic [11:0]             leave_sum;
  logic [23:0]             leave_time;
  logic [2:0]              leave_count;
  logic [11:0]             leave_primary_energy;
  logic                    leave_evicted;

  assign leave_select = displacing ? oldest : first_closed;

  always_comb begin
    leave_crystal = '0;
    leave_sum = '0;
    leave_time = '0;
    leave_count = '0;
    leave_primary_energy = '0;
    leave_evicted = 1'b0;
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      leave_crystal = leave_crystal | ({9{leave_select[c]}} & cluster_crystal[c]);
      leave_sum = leave_sum | ({12{leave_select[c]}} & cluster_sum[c]);
      leave_time = leave_time | ({24{leave_select[c]}} & cluster_primary_time[c]);
      leave_count = leave_count | ({3{leave_select[c]}} & cluster_count[c]);
      leave_primary_energy = leave_primary_energy | ({12{leave_select[c]}} & cluster_primary_energy[c]);
      // A victim whose close condition holds in this cycle closed normally
      leave_evicted = leave_evicted | (victim[c] & !cluster_closed[c] & !closing_now[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_crystal <= '0;
      close_energy <= '0;
      close_time <= '0;
      close_multiplicity <= '0;
      close_primary_energy <= '0;
    end else begin
      close_valid <= displacing | any_closed;
      close_crystal <= leave_crystal;
      close_energy <= leave_sum;
      close_time <= leave_time;
      close_multiplicity <= leave_count;
      close_primary_energy <= leave_primary_energy;
    end
  end

  // Count event on the core reset, so an eviction in the cycle before a
  // pipeline reset starts is still counted
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      evicted <= 1'b0;
    end else begin
      evicted <= leave_evicted;
    end
  end

  // Invariants of the join cycle
  /* verilator lint_off SYNCASYNCNET */
  logic [NUM_CLUSTERS-1:0] leaving;

  assign leaving = drain_select | victim;

  winner_one_hot: assert property (@(posedge clk) disable iff (!rst_n)
    (winner & (winner - 1'b1)) == '0);

  open_one_hot: assert property (@(posedge clk) disable iff (!rst_n)
    (open_select & (open_select - 1'b1)) == '0);

  single_leave: assert property (@(posedge clk) disable iff (!rst_n)
    (leaving & (leaving - 1'b1)) == '0);

  join_or_open: assert property (@(posedge clk) disable iff (!rst_n)
    (join_select & open_select) == '0);

  oldest_one_hot: assert property (@(posedge clk) disable iff (!rst_n)
    (oldest & (oldest - 1'b1)) == '0);

  oldest_found: assert property (@(posedge clk) disable iff (!rst_n)
    any_free | (oldest != '0));
  /* verilator lint_on SYNCASYNCNET */

endmodule
