// Unit test of the clusterer at one record per cycle

module clusterer_tb;

  parameter int NUM_CLUSTERS = 8;
  parameter int RANDOM_STREAMS = 300;
  parameter int SORTER_STREAMS = 200;

  localparam int MEMBERS_STORED = 7;
  localparam int WINDOW_MAX = 256;
  localparam int WATCHDOG_CYCLES = 4000000;

  typedef struct packed {
    logic [8:0]  crystal;
    logic [11:0] energy;
    logic [23:0] time_value;
    logic [2:0]  multiplicity;
    logic [11:0] primary_energy;
    logic        evicted;
  } cluster_t;

  // Exit with a status after the summary line; $fatal would print after it
  import "DPI-C" function void exit(input int status);

  // Device under test

  logic        clk;
  logic        rst_n;
  logic [8:0]  window;
  logic        rec_valid;
  logic [8:0]  rec_crystal;
  logic [23:0] rec_time;
  logic [11:0] rec_energy;
  logic [23:0] released_time;
  logic        flush;
  logic        close_valid;
  logic [8:0]  close_crystal;
  logic [11:0] close_energy;
  logic [23:0] close_time;
  logic [2:0]  close_multiplicity;
  logic [11:0] close_primary_energy;
  logic        evicted;

  clusterer #(
    .NUM_CLUSTERS(NUM_CLUSTERS)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .count_rst_n          (rst_n),
    .window               (window),
    .rec_valid            (rec_valid),
    .rec_crystal          (rec_crystal),
    .rec_time             (rec_time),
    .rec_energy           (rec_energy),
    .released_time        (released_time),
    .flush                (flush),
    .close_valid          (close_valid),
    .close_crystal        (close_crystal),
    .close_energy         (close_energy),
    .close_time           (close_time),
    .close_multiplicity   (close_multiplicity),
    .close_primary_energy (close_primary_energy),
    .evicted              (evicted)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Bookkeeping

  int passed;
  int failed;
  int cycle;
  string test_name;
  logic test_failed;
  logic check_typed;
  logic trace;
  string trace_name;

  cluster_t seen[$];
  cluster_t predicted[$];
  cluster_t typed[$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Output monitor
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (close_valid === 1'b1) begin
        seen.push_back('{close_crystal, close_energy, close_time, close_multiplicity, close_primary_energy, evicted});
        if (trace) begin
          $display("  cycle %0d out crystal %0d energy %0d time %0d multiplicity %0d evicted %0d", cycle,
                   close_crystal, close_energy, close_time, close_multiplicity, evicted);
        end
      end
      else if (close_valid !== 1'b0) begin
        $display("FAIL %s: close_valid is %b at cycle %0d", test_name, close_valid, cycle);
        test_failed = 1'b1;
      end
    end
  end

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("FAIL watchdog: %0d cycles, stuck in %s", WATCHDOG_CYCLES, test_name);
    failed = failed + 1;
    $display("%0d passed, %0d failed", passed, failed);
    exit(1);
  end

  // Crystal geometry

  function automatic int crystal_row(logic [8:0] crystal);
    int link;
    int channel;
    link = int'(crystal[8:6]);
    channel = int'(crystal[5:0]);
    return 8 * (link / 4) + channel / 8;
  endfunction

  function automatic int crystal_column(logic [8:0] crystal);
    int link;
    int channel;
    link = int'(crystal[8:6]);
    channel = int'(crystal[5:0]);
    return 8 * (link % 4) + channel % 8;
  endfunction

  function automatic logic [8:0] crystal_at(int row, int column);
    int link;
    int channel;
    link = 4 * (row / 8) + column / 8;
    channel = 8 * (row % 8) + column % 8;
    return 9'(64 * link + channel);
  endfunction

  function automatic logic neighbors(logic [8:0] first, logic [8:0] second);
    int row_step;
    int column_step;
    row_step = crystal_row(first) - crystal_row(second);
    column_step = crystal_column(first) - crystal_column(second);
    return row_step >= -1 && row_step <= 1 && column_step >= -1 && column_step <= 1;
  endfunction

  function automatic int signed_24(logic [23:0] value);
    return int'(signed'({{8{value[23]}}, value}));
  endfunction

  // Reference clusterer, at the level of the specification's rules

  logic        model_valid [NUM_CLUSTERS];
  logic [23:0] model_open_time [NUM_CLUSTERS];
  logic [23:0] model_deadline [NUM_CLUSTERS];
  logic [8:0]  model_crystal [NUM_CLUSTERS];
  logic [11:0] model_energy [NUM_CLUSTERS];
  logic [23:0] model_time [NUM_CLUSTERS];
  logic [11:0] model_sum [NUM_CLUSTERS];
  logic [2:0]  model_multiplicity [NUM_CLUSTERS];
  logic [8:0]  model_members [NUM_CLUSTERS][MEMBERS_STORED];
  int          model_member_count [NUM_CLUSTERS];
  logic [23:0] model_released;
  logic [23:0] model_last_time;

  function automatic void model_reset();
    for (int i = 0; i < NUM_CLUSTERS; i++) begin
      model_valid[i] = 1'b0;
    end
    model_released = '0;
  endfunction

  function automatic int model_open_count();
    int count;
    count = 0;
    for (int i = 0; i < NUM_CLUSTERS; i++) begin
      if (model_valid[i]) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic void model_close(int index, logic was_evicted);
    predicted.push_back('{model_crystal[index], model_sum[index], model_time[index],
                          model_multiplicity[index], model_energy[index], was_evicted});
    model_valid[index] = 1'b0;
  endfunction

  function automatic logic model_matches(int index, logic [8:0] crystal, logic [23:0] time_value);
    if (!model_valid[index]) begin
      return 1'b0;
    end
    if (signed_24(model_deadline[index] - time_value) < 0) begin
      return 1'b0;
    end
    for (int k = 0; k < model_member_count[index]; k++) begin
      if (neighbors(model_members[index][k], crystal)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void model_record(logic [8:0] crystal, logic [23:0] time_value, logic [11:0] energy);
    int target;
    int oldest_age;
    int age;
    int effective_window;

    // Join the lowest matching index
    for (int i = 0; i < NUM_CLUSTERS; i++) begin
      if (model_matches(i, crystal, time_value)) begin
        if (int'(model_sum[i]) + int'(energy) > 4095) begin
          model_sum[i] = 12'd4095;
        end
        else begin
          model_sum[i] = model_sum[i] + energy;
        end
        if (model_multiplicity[i] != 3'd7) begin
          model_multiplicity[i] = model_multiplicity[i] + 3'd1;
        end
        if (model_member_count[i] < MEMBERS_STORED) begin
          model_members[i][model_member_count[i]] = crystal;
          model_member_count[i] = model_member_count[i] + 1;
        end
        if (energy > model_energy[i]) begin
          model_crystal[i] = crystal;
          model_energy[i] = energy;
          model_time[i] = time_value;
        end
        return;
      end
    end

    // Lowest free register, else evict the first opened
    target = -1;
    for (int i = NUM_CLUSTERS - 1; i >= 0; i--) begin
      if (!model_valid[i]) begin
        target = i;
      end
    end
    if (target < 0) begin
      oldest_age = -1;
      for (int i = 0; i < NUM_CLUSTERS; i++) begin
        age = int'(24'(time_value - model_open_time[i]));
        if (age > oldest_age) begin
          oldest_age = age;
          target = i;
        end
      end
      model_close(target, 1'b1);
    end

    effective_window = (int'(window) > WINDOW_MAX) ? WINDOW_MAX : int'(window);
    model_valid[target] = 1'b1;
    model_open_time[target] = time_value;
    model_deadline[target] = time_value + 24'(effective_window);
    model_crystal[target] = crystal;
    model_energy[target] = energy;
    model_time[target] = time_value;
    model_sum[target] = energy;
    model_multiplicity[target] = 3'd1;
    model_members[target][0] = crystal;
    model_member_count[target] = 1;
  endfunction

  function automatic int model_release(logic [23:0] released);
    int count;
    count = 0;
    model_released = released;
    for (int i = 0; i < NUM_CLUSTERS; i++) begin
      if (model_valid[i] && signed_24(released - model_deadline[i]) > 0) begin
        model_close(i, 1'b0);
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic int model_flush();
    int count;
    count = 0;
    for (int i = 0; i < NUM_CLUSTERS; i++) begin
      if (model_valid[i]) begin
        model_close(i, 1'b0);
        count = count + 1;
      end
    end
    return count;
  endfunction

  // Stimulus

  // One cycle of input, set after the falling edge. The released-through time
  // of a cycle covers the records of earlier cycles, so the model closes first.
  task automatic drive(input logic valid, input logic [8:0] crystal, input logic [23:0] time_value,
                       input logic [11:0] energy, input logic [23:0] released, input logic flush_pulse,
                       output int closed);
    @(negedge clk);
    closed = 0;
    rec_valid = valid;
    rec_crystal = crystal;
    rec_time = time_value;
    rec_energy = energy;
    released_time = released;
    flush = flush_pulse;
    if (released != model_released) begin
      closed = closed + model_release(released);
    end
    if (flush_pulse) begin
      closed = closed + model_flush();
    end
    if (valid) begin
      model_record(crystal, time_value, energy);
      model_last_time = time_value;
    end
    if (trace) begin
      $display("  cycle %0d in valid %0d crystal %0d time %0d energy %0d released %0d flush %0d, model closes %0d, open %0d",
               cycle, valid, crystal, time_value, energy, released, flush_pulse, closed, model_open_count());
    end
  endtask

  task automatic send(input logic [8:0] crystal, input logic [23:0] time_value, input logic [11:0] energy);
    int closed;
    drive(1'b1, crystal, time_value, energy, model_released, 1'b0, closed);
  endtask

  task automatic idle(input int cycles);
    int closed;
    for (int k = 0; k < cycles; k++) begin
      drive(1'b0, '0, '0, '0, model_released, 1'b0, closed);
    end
  endtask

  task automatic release_to(input logic [23:0] released);
    int closed;
    drive(1'b0, '0, '0, '0, released, 1'b0, closed);
  endtask

  task automatic pulse_flush();
    int closed;
    drive(1'b0, '0, '0, '0, model_released, 1'b1, closed);
  endtask

  task automatic expect_cluster(input logic [8:0] crystal, input int energy, input int time_value,
                                input int multiplicity, input int primary_energy, input logic was_evicted);
    typed.push_back('{crystal, 12'(energy), 24'(time_value), 3'(multiplicity), 12'(primary_energy), was_evicted});
  endtask

  task automatic begin_test(input string name, input int window_value, input int released_start);
    test_name = name;
    trace = (trace_name == name);
    test_failed = 1'b0;
    check_typed = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    rec_valid = 1'b0;
    flush = 1'b0;
    window = 9'(window_value);
    released_time = 24'(released_start);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    model_reset();
    model_released = 24'(released_start);
    model_last_time = 24'(released_start);
    seen.delete();
    predicted.delete();
    typed.delete();
    idle(2);
  endtask

  function automatic string describe(cluster_t cluster);
    return $sformatf("crystal %0d energy %0d time %0d multiplicity %0d primary energy %0d evicted %0d",
                     cluster.crystal, cluster.energy, cluster.time_value, cluster.multiplicity,
                     cluster.primary_energy, cluster.evicted);
  endfunction

  // Multiset comparison of two cluster lists
  function automatic int compare_lists(string what, cluster_t expected_list[$], cluster_t actual_list[$]);
    cluster_t missing[$];
    cluster_t extra[$];
    int found;
    int shown;
    extra = actual_list;
    foreach (expected_list[i]) begin
      found = -1;
      foreach (extra[j]) begin
        if (found < 0 && extra[j] == expected_list[i]) begin
          found = j;
        end
      end
      if (found >= 0) begin
        extra.delete(found);
      end
      else begin
        missing.push_back(expected_list[i]);
      end
    end
    if (missing.size() == 0 && extra.size() == 0) begin
      return 0;
    end
    $display("FAIL %s: %s, %0d expected, %0d seen, %0d missing, %0d unexpected", test_name, what,
             expected_list.size(), actual_list.size(), missing.size(), extra.size());
    shown = 0;
    foreach (missing[i]) begin
      if (shown < 8) begin
        $display("  expected %s", describe(missing[i]));
      end
      shown = shown + 1;
    end
    shown = 0;
    foreach (extra[i]) begin
      if (shown < 8) begin
        $display("  seen     %s", describe(extra[i]));
      end
      shown = shown + 1;
    end
    return 1;
  endfunction

  // Close whatever is open, wait for the outputs and compare
  task automatic end_test();
    int waited;
    int closed;
    if (model_open_count() != 0) begin
      drive(1'b0, '0, '0, '0, model_last_time + 24'd600, 1'b0, closed);
    end
    waited = 0;
    while (seen.size() < predicted.size() && waited < 16 * NUM_CLUSTERS + 64) begin
      idle(1);
      waited = waited + 1;
    end
    idle(NUM_CLUSTERS + 8);
    if (compare_lists("clusters out", predicted, seen) != 0) begin
      test_failed = 1'b1;
    end
    if (check_typed && compare_lists("bench model against the typed list", typed, predicted) != 0) begin
      test_failed = 1'b1;
    end
    if (test_failed) begin
      failed = failed + 1;
    end
    else begin
      passed = passed + 1;
      $display("PASS %s (%0d clusters)", test_name, seen.size());
    end
  endtask

  task automatic expect_seen_count(input int count, input string when);
    if (seen.size() != count) begin
      $display("FAIL %s: %0d clusters out %s, %0d expected", test_name, seen.size(), when, count);
      test_failed = 1'b1;
    end
  endtask

  task automatic expect_order(input logic [8:0] crystals[$]);
    foreach (crystals[i]) begin
      if (i >= seen.size() || seen[i].crystal != crystals[i]) begin
        $display("FAIL %s: output %0d is crystal %0d, crystal %0d expected", test_name, i,
                 (i < seen.size()) ? int'(seen[i].crystal) : -1, crystals[i]);
        test_failed = 1'b1;
      end
    end
  endtask

  // Random numbers, xorshift32

  logic [31:0] random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(int limit);
    return int'(next_random() % 32'(limit));
  endfunction

  function automatic logic [8:0] random_near(logic [8:0] centre);
    int row;
    int column;
    row = crystal_row(centre) + pick(3) - 1;
    column = crystal_column(centre) + pick(3) - 1;
    if (row < 0) row = 0;
    if (row > 15) row = 15;
    if (column < 0) column = 0;
    if (column > 31) column = 31;
    return crystal_at(row, column);
  endfunction

  function automatic int random_window();
    case (pick(8))
      0: return 0;
      1: return 511;
      2: return 257 + pick(255);
      3: return 1 + pick(40);
      default: return 256 - pick(200);
    endcase
  endfunction

  function automatic logic [11:0] random_energy();
    case (pick(20))
      0: return 12'd4095;
      1: return 12'd0;
      2, 3, 4: return 12'(600 + pick(3496));
      default: return 12'(pick(600));
    endcase
  endfunction

  // Free-form stream: bursts, dense singles for eviction, ties, flushes. A step
  // of the released-through time that closes clusters is followed by idle
  // cycles so the closes have left before the next record.
  task automatic random_stream(input int stream);
    logic [23:0] now;
    logic [23:0] next_time;
    logic [8:0]  spots [3];
    logic [8:0]  crystal;
    int records;
    int closed;
    int delta;
    int gap;
    int spot;

    begin_test($sformatf("random stream %0d", stream), random_window(), 0);
    now = 24'(next_random());
    model_released = now;
    model_last_time = now;
    released_time = now;
    for (int i = 0; i < 3; i++) begin
      spots[i] = crystal_at(pick(16), pick(32));
    end
    records = 100 + pick(400);

    for (int n = 0; n < records; n++) begin
      case (pick(20))
        0: delta = 0;
        1, 2, 3: delta = 20 + pick(280);
        4: delta = 300 + pick(2000);
        default: delta = pick(20);
      endcase
      next_time = now + 24'(delta);

      // Released-through time moves up to the next record's time
      if (pick(3) == 0) begin
        gap = int'(24'(next_time - model_released));
        drive(1'b0, '0, '0, '0, model_released + 24'(pick(gap + 1)), 1'b0, closed);
        if (closed > 0) begin
          idle(closed + 4);
        end
      end

      if (pick(100) == 0) begin
        pulse_flush();
        idle(NUM_CLUSTERS + 4);
      end

      if (pick(10) == 0) begin
        idle(1 + pick(3));
      end

      spot = pick(3);
      case (pick(10))
        0, 1, 2: crystal = crystal_at(pick(16), pick(32));
        3: begin
          spots[spot] = crystal_at(pick(16), pick(32));
          crystal = spots[spot];
        end
        default: begin
          crystal = random_near(spots[spot]);
          spots[spot] = crystal;
        end
      endcase
      now = next_time;
      send(crystal, now, random_energy());
    end

    end_test();
  endtask

  // Sorter-like stream: slots of up to four records in fine-time order, back to
  // back, the released-through time 256 * (S + 1) in the cycle after the last
  // record of slot S. Hits fall in the 2 x 2 corner of one 4 x 4 cell, so no
  // hit neighbors two clusters and the register index never decides a join.
  task automatic sorter_stream(input int stream);
    logic [15:0] slot;
    logic [23:0] released;
    logic [7:0]  fine [4];
    logic [7:0]  swap;
    logic [8:0]  crystal;
    int count;
    int slots;
    int closed;
    int burst;
    int cell_index;
    int recent_cell_index;
    int row;
    int column;
    int window_value;

    window_value = (pick(2) == 0) ? 256 : 200 + pick(312);
    slot = 16'(next_random());
    begin_test($sformatf("sorter stream %0d", stream), window_value, 256 * int'(slot));
    slots = 100 + pick(300);
    burst = 0;
    recent_cell_index = pick(32);

    for (int s = 0; s < slots + 3; s++) begin
      if (burst > 0) begin
        count = 4;
        burst = burst - 1;
      end
      else if (pick(8) == 0) begin
        burst = 2 + pick(8);
        count = 4;
      end
      else begin
        count = pick(5);
      end
      if (s >= slots) begin
        count = 0;
      end

      // Fine times in order
      for (int k = 0; k < count; k++) begin
        fine[k] = 8'(pick(256));
      end
      for (int a = 0; a < count; a++) begin
        for (int b = a + 1; b < count; b++) begin
          if (fine[b] < fine[a]) begin
            swap = fine[a];
            fine[a] = fine[b];
            fine[b] = swap;
          end
        end
      end

      released = 24'({slot, 8'd0});
      if (count == 0) begin
        drive(1'b0, '0, '0, '0, released, 1'b0, closed);
      end
      for (int k = 0; k < count; k++) begin
        cell_index = (pick(2) == 0) ? recent_cell_index : pick(32);
        recent_cell_index = cell_index;
        row = 4 * (cell_index / 8) + pick(2);
        column = 4 * (cell_index % 8) + pick(2);
        crystal = crystal_at(row, column);
        drive(1'b1, crystal, {slot, fine[k]}, random_energy(), released, 1'b0, closed);
      end

      if (pick(6) == 0) begin
        idle(pick(3));
      end
      slot = slot + 16'd1;
    end
    release_to(24'({slot, 8'd0}));

    end_test();
  endtask

  // Directed cases

  task automatic test_back_to_back();
    // R2: A 300, B 60, C 150 in consecutive cycles give 510 with primary A
    begin_test("back-to-back joins, A=300 B=60 C=150", 256, 5000);
    check_typed = 1'b1;
    send(9'd200, 24'd5000, 12'd300);
    send(9'd201, 24'd5010, 12'd60);
    send(9'd208, 24'd5020, 12'd150);
    expect_cluster(9'd200, 510, 5000, 3, 300, 1'b0);
    end_test();

    // Each hit compares against the primary that the hit before it set
    begin_test("back-to-back primary changes, 100 300 200", 256, 9000);
    check_typed = 1'b1;
    send(9'd40, 24'd9000, 12'd100);
    send(9'd41, 24'd9001, 12'd300);
    send(9'd42, 24'd9002, 12'd200);
    expect_cluster(9'd41, 600, 9001, 3, 300, 1'b0);
    end_test();

    // R4: a later, larger hit becomes primary with its own time
    begin_test("later larger hit becomes primary", 256, 8000);
    check_typed = 1'b1;
    send(9'd10, 24'd8000, 12'd150);
    send(9'd11, 24'd8008, 12'd300);
    expect_cluster(9'd11, 450, 8008, 2, 300, 1'b0);
    end_test();

    // Equal energy does not take the primary; the sum saturates at 4095
    begin_test("saturating sum, equal energy keeps primary", 256, 12000);
    check_typed = 1'b1;
    send(crystal_at(10, 20), 24'd12000, 12'd2000);
    send(crystal_at(10, 21), 24'd12001, 12'd2000);
    send(crystal_at(11, 20), 24'd12002, 12'd1000);
    send(crystal_at(11, 21), 24'd12003, 12'd10);
    expect_cluster(crystal_at(10, 20), 4095, 12000, 4, 2000, 1'b0);
    end_test();

    // Across the link boundary: crystal 71 (row 0, column 15) and 128 (row 0, column 16)
    begin_test("pair across two links", 511, 2700);
    check_typed = 1'b1;
    send(9'd71, 24'd2760, 12'd400);
    send(9'd128, 24'd3016, 12'd250);
    send(9'd129, 24'd3017, 12'd100);
    expect_cluster(9'd71, 650, 2760, 2, 400, 1'b0);
    expect_cluster(9'd129, 100, 3017, 1, 100, 1'b0);
    end_test();
  endtask

  task automatic test_lowest_index();
    // Crystal 1 neighbors crystal 0 (register 0) and crystal 2 (register 1)
    begin_test("lowest index wins", 256, 4000);
    check_typed = 1'b1;
    send(9'd0, 24'd4000, 12'd100);
    send(9'd2, 24'd4010, 12'd200);
    send(9'd1, 24'd4020, 12'd50);
    expect_cluster(9'd0, 150, 4000, 2, 100, 1'b0);
    expect_cluster(9'd2, 200, 4010, 1, 200, 1'b0);
    end_test();

    // Register 0 is reused by a younger cluster; index, not age, decides
    begin_test("lowest index wins over older cluster", 256, 20000);
    check_typed = 1'b1;
    send(crystal_at(4, 4), 24'd20000, 12'd10);
    send(crystal_at(4, 8), 24'd20100, 12'd20);
    release_to(24'd20300);
    idle(NUM_CLUSTERS + 6);
    expect_seen_count(1, "after the first close");
    send(crystal_at(4, 10), 24'd20300, 12'd30);
    send(crystal_at(4, 9), 24'd20310, 12'd40);
    expect_cluster(crystal_at(4, 4), 10, 20000, 1, 10, 1'b0);
    expect_cluster(crystal_at(4, 9), 70, 20310, 2, 40, 1'b0);
    expect_cluster(crystal_at(4, 8), 20, 20100, 1, 20, 1'b0);
    end_test();
  endtask

  task automatic test_eviction();
    logic [8:0] order[$];

    // One more single than registers: the first opened leaves at once, evicted
    begin_test("eviction of the first opened", 256, 30000);
    check_typed = 1'b1;
    for (int i = 0; i < NUM_CLUSTERS; i++) begin
      send(crystal_at(2 * (i / 8), 2 * (i % 8)), 24'(30000 + 10 * i), 12'(100 + i));
      expect_cluster(crystal_at(2 * (i / 8), 2 * (i % 8)), 100 + i, 30000 + 10 * i, 1, 100 + i, i == 0);
    end
    send(crystal_at(6, 0), 24'(30000 + 10 * NUM_CLUSTERS), 12'd7);
    expect_cluster(crystal_at(6, 0), 7, 30000 + 10 * NUM_CLUSTERS, 1, 7, 1'b0);
    idle(NUM_CLUSTERS + 6);
    expect_seen_count(1, "before any close");
    order.push_back(crystal_at(0, 0));
    expect_order(order);
    if (seen.size() > 0 && seen[0].evicted !== 1'b1) begin
      $display("FAIL %s: first output not flagged evicted", test_name);
      test_failed = 1'b1;
    end
    end_test();

    // Register 0 closed and was reopened later: register 1 opened first
    begin_test("eviction goes by open time, not index", 256, 1000);
    check_typed = 1'b1;
    send(crystal_at(0, 0), 24'd1000, 12'd1);
    for (int i = 1; i < NUM_CLUSTERS; i++) begin
      send(crystal_at(2 * (i / 8), 2 * (i % 8) + 1), 24'(1200 + i), 12'(10 + i));
      expect_cluster(crystal_at(2 * (i / 8), 2 * (i % 8) + 1), 10 + i, 1200 + i, 1, 10 + i, i == 1);
    end
    release_to(24'd1257);
    idle(NUM_CLUSTERS + 6);
    send(crystal_at(8, 0), 24'd1300, 12'd2);
    send(crystal_at(8, 8), 24'd1310, 12'd3);
    expect_cluster(crystal_at(0, 0), 1, 1000, 1, 1, 1'b0);
    expect_cluster(crystal_at(8, 0), 2, 1300, 1, 2, 1'b0);
    expect_cluster(crystal_at(8, 8), 3, 1310, 1, 3, 1'b0);
    end_test();

    // Equal open times: the lowest index goes, though it was opened last
    begin_test("eviction tie on open time goes to the lowest index", 256, 1000);
    check_typed = 1'b1;
    send(crystal_at(0, 0), 24'd1000, 12'd1);
    for (int i = 1; i < NUM_CLUSTERS; i++) begin
      send(crystal_at(2 * (i / 8), 2 * (i % 8) + 1), 24'd1300, 12'(10 + i));
      expect_cluster(crystal_at(2 * (i / 8), 2 * (i % 8) + 1), 10 + i, 1300, 1, 10 + i, 1'b0);
    end
    release_to(24'd1300);
    idle(NUM_CLUSTERS + 6);
    send(crystal_at(8, 0), 24'd1300, 12'd2);
    send(crystal_at(8, 8), 24'd1300, 12'd3);
    expect_cluster(crystal_at(0, 0), 1, 1000, 1, 1, 1'b0);
    expect_cluster(crystal_at(8, 0), 2, 1300, 1, 2, 1'b1);
    expect_cluster(crystal_at(8, 8), 3, 1300, 1, 3, 1'b0);
    end_test();

    // Back-to-back evictions, one per record
    begin_test("back-to-back evictions", 256, 40000);
    check_typed = 1'b1;
    for (int i = 0; i < NUM_CLUSTERS + 3; i++) begin
      send(crystal_at(2 * (i / 8), 2 * (i % 8)), 24'(40000 + i), 12'(200 + i));
      expect_cluster(crystal_at(2 * (i / 8), 2 * (i % 8)), 200 + i, 40000 + i, 1, 200 + i, i < 3);
    end
    end_test();
  endtask

  task automatic test_member_limit();
    // R7: seven hits along row 3, each a neighbor only of the one before
    begin_test("seven-hit chain is one cluster", 256, 10000);
    check_typed = 1'b1;
    for (int k = 0; k < 7; k++) begin
      send(9'(24 + k), 24'(10390 + 30 * k), 12'(100 + 10 * k));
    end
    expect_cluster(9'd30, 910, 10570, 7, 160, 1'b0);
    end_test();

    // The eighth joins through the seventh and can become primary, but is not
    // stored: crystal 88 (row 3, column 8) neighbors only the eighth
    begin_test("eighth member joins but is not stored", 256, 10000);
    check_typed = 1'b1;
    for (int k = 0; k < 7; k++) begin
      send(9'(24 + k), 24'(10390 + 20 * k), 12'd100);
    end
    send(9'd31, 24'd10530, 12'd500);
    send(9'd88, 24'd10560, 12'd100);
    expect_cluster(9'd31, 1200, 10530, 7, 500, 1'b0);
    expect_cluster(9'd88, 100, 10560, 1, 100, 1'b0);
    end_test();

    // A join through the first member after six more
    begin_test("join through the first member of seven", 256, 10000);
    check_typed = 1'b1;
    for (int k = 0; k < 7; k++) begin
      send(9'(24 + k), 24'(10390 + 20 * k), 12'd100);
    end
    send(9'd16, 24'd10540, 12'd5);
    expect_cluster(9'd24, 705, 10390, 7, 100, 1'b0);
    end_test();
  endtask

  task automatic test_close();
    logic [8:0] order[$];

    // A released-through time equal to the deadline keeps the cluster open
    begin_test("close on released_time", 256, 50000);
    check_typed = 1'b1;
    send(crystal_at(8, 8), 24'd50000, 12'd100);
    release_to(24'd50256);
    idle(NUM_CLUSTERS + 6);
    expect_seen_count(0, "with the released time at the deadline");
    send(crystal_at(8, 9), 24'd50256, 12'd50);
    idle(4);
    release_to(24'd50257);
    idle(NUM_CLUSTERS + 6);
    expect_seen_count(1, "once the released time passed the deadline");
    expect_cluster(crystal_at(8, 8), 150, 50000, 2, 100, 1'b0);
    end_test();

    // Deadline across the wrap of the 24-bit time
    begin_test("close across the time wrap", 256, 24'hFFFF00);
    check_typed = 1'b1;
    send(crystal_at(15, 31), 24'hFFFF80, 12'd70);
    release_to(24'hFFFFF0);
    send(crystal_at(15, 30), 24'h000010, 12'd90);
    release_to(24'h000080);
    idle(NUM_CLUSTERS + 6);
    expect_seen_count(0, "with the released time at the wrapped deadline");
    release_to(24'h000081);
    idle(NUM_CLUSTERS + 6);
    expect_seen_count(1, "past the wrapped deadline");
    expect_cluster(crystal_at(15, 30), 160, 24'h000010, 2, 90, 1'b0);
    end_test();

    // Window 0: only hits of the same time join
    begin_test("window 0", 0, 60000);
    check_typed = 1'b1;
    send(crystal_at(1, 1), 24'd60000, 12'd5);
    send(crystal_at(1, 2), 24'd60000, 12'd6);
    send(crystal_at(1, 3), 24'd60001, 12'd7);
    expect_cluster(crystal_at(1, 2), 11, 60000, 2, 6, 1'b0);
    expect_cluster(crystal_at(1, 3), 7, 60001, 1, 7, 1'b0);
    end_test();

    // Clusters closing on one step leave by register index
    begin_test("closes leave by register index", 256, 70000);
    check_typed = 1'b1;
    for (int i = 0; i < 5; i++) begin
      send(crystal_at(2 * i, 3 * i), 24'(70000 + 7 * i), 12'(300 - i));
      expect_cluster(crystal_at(2 * i, 3 * i), 300 - i, 70000 + 7 * i, 1, 300 - i, 1'b0);
      order.push_back(crystal_at(2 * i, 3 * i));
    end
    release_to(24'd71000);
    idle(NUM_CLUSTERS + 6);
    expect_order(order);
    end_test();
  endtask

  task automatic test_flush();
    logic [8:0] order[$];

    begin_test("flush closes every cluster", 256, 80000);
    check_typed = 1'b1;
    for (int i = 0; i < 5; i++) begin
      send(crystal_at(3 * i, 4 * i), 24'(80000 + 20 * i), 12'(50 + i));
      send(crystal_at(3 * i, 4 * i + 1), 24'(80010 + 20 * i), 12'(60 + i));
      expect_cluster(crystal_at(3 * i, 4 * i + 1), 110 + 2 * i, 80010 + 20 * i, 2, 60 + i, 1'b0);
      order.push_back(crystal_at(3 * i, 4 * i + 1));
    end
    idle(2);
    pulse_flush();
    idle(NUM_CLUSTERS + 6);
    expect_seen_count(5, "after the flush");
    expect_order(order);

    // A hit inside the old window opens afresh after the flush
    send(crystal_at(0, 1), 24'd80100, 12'd9);
    expect_cluster(crystal_at(0, 1), 9, 80100, 1, 9, 1'b0);
    end_test();
  endtask

  task automatic test_reopen();
    int closed;
    for (int delay = 0; delay < 4; delay++) begin
      begin_test($sformatf("reopened %0d cycles after closing", delay), 256, 60000);
      check_typed = 1'b1;
      send(crystal_at(12, 12), 24'd60000, 12'd500);
      send(crystal_at(12, 13), 24'd60001, 12'd500);
      send(crystal_at(13, 12), 24'd60002, 12'd500);
      idle(2);
      if (delay == 0) begin
        drive(1'b1, crystal_at(12, 12), 24'd60257, 12'd7, 24'd60257, 1'b0, closed);
      end
      else begin
        release_to(24'd60257);
        idle(delay - 1);
        send(crystal_at(12, 12), 24'd60257, 12'd7);
      end
      send(crystal_at(12, 13), 24'd60258, 12'd9);
      expect_cluster(crystal_at(12, 12), 1500, 60000, 3, 500, 1'b0);
      expect_cluster(crystal_at(12, 13), 16, 60258, 2, 9, 1'b0);
      end_test();
    end

    // Reopened in the cycle after a flush
    begin_test("reopened right after a flush", 256, 60000);
    check_typed = 1'b1;
    send(crystal_at(12, 12), 24'd60000, 12'd700);
    send(crystal_at(12, 13), 24'd60001, 12'd800);
    pulse_flush();
    send(crystal_at(12, 12), 24'd60002, 12'd3);
    send(crystal_at(12, 13), 24'd60003, 12'd4);
    expect_cluster(crystal_at(12, 13), 1500, 60001, 2, 800, 1'b0);
    expect_cluster(crystal_at(12, 13), 7, 60003, 2, 4, 1'b0);
    end_test();
  endtask

  task automatic test_full_slots();
    int closed;

    // Sorter at full rate: four singles a slot, the step of the released time
    // that closes slot 100 comes with the first record of slot 102. Eight
    // registers hold four open and four closed clusters, so nothing is evicted.
    for (int delay = 0; delay < 5; delay++) begin
      begin_test($sformatf("full slots, next record %0d cycles after the closing step", delay), 256, 25600);
      check_typed = 1'b1;
      for (int i = 0; i < 4; i++) begin
        send(crystal_at(0, 4 * i), 24'(25610 + 10 * i), 12'(1 + i));
        expect_cluster(crystal_at(0, 4 * i), 1 + i, 25610 + 10 * i, 1, 1 + i, 1'b0);
      end
      for (int i = 0; i < 4; i++) begin
        drive(1'b1, crystal_at(4, 4 * i), 24'(25860 + 10 * i), 12'(5 + i), 24'd25856, 1'b0, closed);
        expect_cluster(crystal_at(4, 4 * i), 5 + i, 25860 + 10 * i, 1, 5 + i, 1'b0);
      end
      if (delay > 0) begin
        release_to(24'd26112);
        idle(delay - 1);
      end
      for (int i = 0; i < 4; i++) begin
        drive(1'b1, crystal_at(8, 4 * i), 24'(26115 + 10 * i), 12'(9 + i), 24'd26112, 1'b0, closed);
        expect_cluster(crystal_at(8, 4 * i), 9 + i, 26115 + 10 * i, 1, 9 + i, 1'b0);
      end
      end_test();
    end
  endtask

  // Sequence

  initial begin
    int seed;
    passed = 0;
    failed = 0;
    cycle = 0;
    seed = 1;
    trace_name = "";
    if ($value$plusargs("trace=%s", trace_name)) begin
      $display("tracing %s", trace_name);
    end
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    random_state = 32'(seed) ^ 32'h9E3779B9;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    rst_n = 1'b0;
    window = 9'd256;
    rec_valid = 1'b0;
    rec_crystal = '0;
    rec_time = '0;
    rec_energy = '0;
    released_time = '0;
    flush = 1'b0;
    model_reset();

    test_back_to_back();
    test_lowest_index();
    test_eviction();
    test_member_limit();
    test_close();
    test_flush();
    test_reopen();
    test_full_slots();

    for (int stream = 0; stream < RANDOM_STREAMS; stream++) begin
      random_stream(stream);
    end
    for (int stream = 0; stream < SORTER_STREAMS; stream++) begin
      sorter_stream(stream);
    end

    $display("%0d passed, %0d failed", passed, failed);
    exit((failed == 0) ? 0 : 1);
  end

endmodule
