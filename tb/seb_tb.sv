`timescale 1ns/1ps

module seb_tb;
  import seb_tb_pkg::*;

  // Chip pins
  logic core_clk = 0;
  logic rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic link_clock [8];
  logic link_bit [8];
  wire [7:0] link_clk;
  wire [7:0] link_data;
  logic downlink_clk = 0;
  logic [1:0] downlink_data = 0;
  logic downlink_valid = 0;
  logic uplink_pause = 0;
  wire uplink_clk;
  wire [11:0] uplink_data;
  wire uplink_valid;
  wire error_irq;
  wire [1:0] monitor;

  for (genvar i = 0; i < 8; i++) begin : g_link_pins
    assign link_clk[i] = link_clock[i];
    assign link_data[i] = link_bit[i];
  end

  seb_chip dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .link_clk(link_clk),
    .link_data(link_data),
    .downlink_clk(downlink_clk),
    .downlink_data(downlink_data),
    .downlink_valid(downlink_valid),
    .uplink_pause(uplink_pause),
    .uplink_clk(uplink_clk),
    .uplink_data(uplink_data),
    .uplink_valid(uplink_valid),
    .error_irq(error_irq),
    .monitor(monitor)
  );

  // Cluster registers of the chip as built, its NUM_CLUSTERS parameter left at the default
  localparam int CLUSTER_REGISTERS = 6;

  // Run settings
  real core_period = 7.5;
  real link_period [8];
  real downlink_period = 20.007;
  real link_delay = 2.5;
  string test_name = "workload";
  int seed = 1;
  bit clocks_running = 0;

  // Random numbers, xorshift so that runs repeat on every simulator
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  // Failures
  int errors = 0;

  // Watchdog
  realtime watchdog_ns = 800000.0;

  // Bench view of the configuration and tables
  bit calibration_enable = 0;
  bit walk_enable = 0;
  logic [7:0] link_enable = 8'hFF;
  int window = 256;
  logic [23:0] increment = 24'h96603E;
  logic [15:0] cal_e_table [512];
  logic [15:0] cal_t_table [512];
  bit cal_e_written [512];
  bit cal_t_written [512];
  logic [15:0] walk_table [256];
  bit walk_written [256];
  bit crystal_allowed [512];

  // Local time of the chip as the bench sees it
  longint sync_base = 0;
  realtime sync_time = 0;
  real units_per_ns = 20.0;

  // Hits
  hit_t hits [$];
  int phase = 0;
  int slot_hits [longint][$];
  bit time_used [longint];
  int hits_sent = 0;

  // Link drivers, one bit per clock edge, rising-edge bit first
  typedef struct {
    int kind;
    logic [39:0] word;
    realtime not_before;
    int hit;
    int count;
  } link_entry_t;

  localparam int ENTRY_WORD = 0;
  localparam int ENTRY_IDLE_UNTIL = 1;
  localparam int ENTRY_IDLE_BITS = 2;

  link_entry_t link_queue [8][$];
  bit auto_comma [8];
  int words_since_comma [8];
  logic [39:0] link_shift [8];
  int link_bits_left [8];
  int link_hit [8];
  int link_idle [8];
  realtime link_idle_until [8];
  int link_idle_bits [8];
  realtime link_word_start [8];

  // Traffic planner: each link sends one hit every spacing, grouped into
  // scatter groups of neighboring crystals inside the cluster window
  typedef struct {
    realtime start;
    int per_link;
    realtime spacing;
    int max_group;
    logic [7:0] links;
    int age_min;
    int age_max;
    int energy_min;
    int energy_max;
    int group_window;
    int bin_low;
    int bin_high;
  } traffic_t;

  int next_group = 1;

  // Scoreboard
  int expected_clusters [logic [47:0]];
  int expected_total = 0;
  bit lenient = 0;
  logic [47:0] unmatched [$];
  logic [47:0] received_log [$];
  realtime received_time [$];
  int received_clusters = 0;
  int received_multiplicity = 0;
  int multiplicity_seven = 0;
  int model_evictions = 0;
  int model_multi_matches = 0;

  // Uplink frame parser
  bit parser_on = 0;
  bit frame_cut_allowed = 0;
  int expected_sequence = 0;
  bit in_frame = 0;
  bit gap_seen = 1;
  int frame_type = 0;
  int words_left = 0;
  int item_words = 0;
  logic [47:0] payload = 0;
  int frames_seen = 0;
  int answer_frames = 0;
  int cluster_frames = 0;
  int frame_record [$];
  bit record_frames = 0;
  realtime pause_raised_time = 0;
  bit pause_active = 0;
  int words_after_pause = 0;
  int frames_cut = 0;

  typedef struct {
    int tag;
    int address;
  } read_t;

  read_t reads_pending [$];
  logic [31:0] answer_data [int];
  int reads_skipped = 0;
  int next_tag = 1;

  // Forwarded clock toggles every core cycle, data and valid change only as it falls
  bit uplink_clock_check = 0;
  logic uplink_clock_last = 0;
  logic [12:0] uplink_word_last = 0;

  // Checks on reset behavior
  bit check_valid_low = 0;
  realtime reset_assert_time = 0;

  // Downlink packets
  typedef struct {
    logic [63:0] packet;
    int clocks;
    int gap;
    realtime start_at;
    realtime requested;
  } downlink_request_t;

  downlink_request_t downlink_queue [$];
  int downlink_requests = 0;
  int downlink_done = 0;
  realtime last_bit_time = 0;
  event packet_sent;
  int received_mark = 0;
  realtime first_bit_time = 0;
  bit record_packet_times = 0;
  realtime packet_first_bits [$];
  realtime packet_last_bits [$];

  // Directed cases
  typedef struct {
    int crystal;
    int offset;
    int energy;
  } case_hit_t;

  typedef struct {
    int crystal;
    int energy;
    int mult;
  } case_cluster_t;

  // Packet times of a table write
  typedef struct {
    int table_index;
    int link;
    realtime first_bit;
    realtime last_bit;
  } table_packet_t;

  localparam int BEFORE_FIRST_BIT = 0;
  localparam int BEFORE_LAST_BIT = 1;
  localparam int BEFORE_EFFECT = 2;

  // Bench procedures are static methods of one class, so that a simulator
  // compiles each once instead of expanding it at every call. Chip inputs are
  // driven only from module processes and tasks: a write from a class method
  // does not wake the design's logic in every simulator.
  class steps;

    static function automatic int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    static function automatic int random_range(int low, int high);
      if (high <= low) return low;
      return low + int'(random32() % (high - low + 1));
    endfunction

    static function automatic void fail(string message);
      errors++;
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
      if (errors >= 40) begin
        $display("BENCH FAIL: too many failed checks, stopping");
        $finish;
      end
    endfunction

    static function automatic void note(string message);
      $display("[%0.1f ns] %s", $realtime, message);
    endfunction

    static function automatic longint local_at(realtime when);
      return sync_base + longint'((when - sync_time) * units_per_ns);
    endfunction

    static function automatic logic link_next_bit(int i, bit rising);
      logic value;
      if (link_bits_left[i] == 0) begin
        if (link_hit[i] >= 0) begin
          hits[link_hit[i]].end_time = $realtime - link_delay;
          link_hit[i] = -1;
        end
        if (link_idle[i] == ENTRY_IDLE_UNTIL) begin
          if ($realtime < link_idle_until[i] || !rising) return 1'b0;
          link_idle[i] = 0;
        end
        if (link_idle[i] == ENTRY_IDLE_BITS) begin
          if (link_idle_bits[i] > 0) begin
            link_idle_bits[i]--;
            return 1'b0;
          end
          link_idle[i] = 0;
        end
        link_shift[i] = COMMA;
        if (link_queue[i].size() > 0 && link_queue[i][0].not_before <= $realtime) begin
          while (link_queue[i].size() > 0 && link_queue[i][0].kind == ENTRY_IDLE_UNTIL && rising && link_queue[i][0].not_before + link_queue[i][0].count <= $realtime) begin
            void'(link_queue[i].pop_front());
          end
        end
        if (link_queue[i].size() > 0 && link_queue[i][0].not_before <= $realtime) begin
          if (link_queue[i][0].kind == ENTRY_IDLE_UNTIL) begin
            link_idle[i] = ENTRY_IDLE_UNTIL;
            link_idle_until[i] = link_queue[i][0].not_before + link_queue[i][0].count;
            void'(link_queue[i].pop_front());
            return 1'b0;
          end
          if (link_queue[i][0].kind == ENTRY_IDLE_BITS) begin
            link_idle[i] = ENTRY_IDLE_BITS;
            link_idle_bits[i] = link_queue[i][0].count - 1;
            void'(link_queue[i].pop_front());
            return 1'b0;
          end
          if (!(auto_comma[i] && words_since_comma[i] >= 7 && link_queue[i][0].word != COMMA)) begin
            link_entry_t entry = link_queue[i].pop_front();
            link_shift[i] = entry.word;
            link_hit[i] = entry.hit;
            if (entry.hit >= 0) begin
              hits[entry.hit].sent = 1;
              hits_sent++;
            end
          end
        end
        if (link_shift[i] == COMMA) words_since_comma[i] = 0;
        else words_since_comma[i]++;
        link_bits_left[i] = 40;
        link_word_start[i] = $realtime;
      end
      value = link_shift[i][39];
      link_shift[i] = {link_shift[i][38:0], 1'b0};
      link_bits_left[i]--;
      return value;
    endfunction

    static function automatic logic [39:0] hit_word(int index);
      logic [23:0] time24 = hits[index].time_raw[23:0];
      logic [5:0] channel = hits[index].channel[5:0];
      logic [9:0] energy = hits[index].energy_raw[9:0];
      return {channel, time24, energy};
    endfunction

    static function automatic void flush_link_queues();
      for (int i = 0; i < 8; i++) begin
        link_queue[i].delete();
      end
    endfunction

    // Creates a hit at a calibrated time with the current calibration
    static function automatic int new_hit(int crystal, longint time_cal, int energy_raw, int group);
      hit_t h;
      h.link = crystal / 64;
      h.channel = crystal % 64;
      h.crystal = crystal;
      h.energy_raw = energy_raw;
      h.time_cal = time_cal;
      h.time_raw = time_cal;
      h.energy_cal = energy_raw;
      if (calibration_enable) begin
        if (!cal_e_written[crystal] || !cal_t_written[crystal]) fail($sformatf("bench error: crystal %0d uncalibrated", crystal));
        h.time_raw = time_cal - longint'($signed(cal_t_table[crystal]));
        h.energy_cal = calibrate_energy(energy_raw, cal_e_table[crystal]);
      end
      h.group = group;
      h.phase = phase;
      h.sent = 0;
      h.end_time = 0;
      hits.push_back(h);
      slot_hits[time_cal >>> 8].push_back(hits.size() - 1);
      time_used[time_cal] = 1;
      return hits.size() - 1;
    endfunction

    // Creates a hit from its raw word fields, outside the bench's model
    static function automatic int raw_hit(int crystal, longint time_raw, int energy_raw);
      hit_t h;
      h.link = crystal / 64;
      h.channel = crystal % 64;
      h.crystal = crystal;
      h.energy_raw = energy_raw;
      h.time_raw = time_raw;
      h.time_cal = time_raw;
      h.energy_cal = energy_raw;
      h.group = -1;
      h.phase = phase;
      h.sent = 0;
      h.end_time = 0;
      hits.push_back(h);
      return hits.size() - 1;
    endfunction

    // Writes of one table word whose packet had begun, ended or taken effect
    // before a moment, the effect being at most 12 core cycles after the last bit
    static function automatic int writes_before(table_packet_t writes [$], int table_index, int link, int point, realtime moment);
      int count = 0;
      foreach (writes[n]) begin
        realtime at = writes[n].first_bit;
        if (writes[n].table_index != table_index || writes[n].link != link) continue;
        if (point == BEFORE_LAST_BIT) at = writes[n].last_bit;
        if (point == BEFORE_EFFECT) at = writes[n].last_bit + 12.0 * core_period;
        if (at < moment) count++;
      end
      return count;
    endfunction

    // The one version from low to high whose value modulo 16 was decoded
    static function automatic int version_in(int low, int high, int decoded);
      for (int v = low; v <= high; v++) if (v % 16 == decoded) return v;
      return -1;
    endfunction

    static function automatic void queue_hit(int index, realtime not_before);
      link_entry_t entry;
      entry.kind = ENTRY_WORD;
      entry.word = hit_word(index);
      entry.not_before = not_before;
      entry.hit = index;
      entry.count = 0;
      link_queue[hits[index].link].push_back(entry);
    endfunction

    static function automatic void queue_word(int link, logic [39:0] word, realtime not_before);
      link_entry_t entry;
      entry.kind = ENTRY_WORD;
      entry.word = word;
      entry.not_before = not_before;
      entry.hit = -1;
      entry.count = 0;
      link_queue[link].push_back(entry);
    endfunction

    static function automatic void queue_idle(int link, int kind, realtime not_before, int count);
      link_entry_t entry;
      entry.kind = kind;
      entry.word = 0;
      entry.not_before = not_before;
      entry.hit = -1;
      entry.count = count;
      link_queue[link].push_back(entry);
    endfunction

    // A planned hit conflicts when it would merge with another group, share a
    // fine time, or crowd a slot of the reorder buffer
    static function automatic bit hit_conflicts(int crystal, longint time_cal, int group, int slot_limit, int own_in_slot, int spacing = 2);
      longint slot = time_cal >>> 8;
      if (time_used.exists(time_cal)) return 1;
      if (slot_hits.exists(slot) && slot_hits[slot].size() + own_in_slot >= slot_limit) return 1;
      for (longint s = slot - 5; s <= slot + 5; s++) begin
        int nearby [$];
        if (!slot_hits.exists(s)) continue;
        nearby = slot_hits[s];
        foreach (nearby[n]) begin
          int other = nearby[n];
          longint difference = hits[other].time_cal - time_cal;
          if (hits[other].group == group) continue;
          if (difference < 0) difference = -difference;
          if (difference <= 1100 && crystal_distance(hits[other].crystal, crystal) <= spacing) return 1;
        end
      end
      return 0;
    endfunction

    static function automatic traffic_t default_traffic(realtime start, int per_link);
      traffic_t t;
      t.start = start;
      t.per_link = per_link;
      t.spacing = 625.0;
      t.max_group = 3;
      t.links = 8'hFF;
      t.age_min = 3000;
      t.age_max = 30000;
      t.energy_min = 1;
      t.energy_max = 1022;
      t.group_window = 200;
      t.bin_low = 0;
      t.bin_high = 255;
      return t;
    endfunction

    static function automatic int pick_energy(traffic_t t, int crystal);
      int energy = random_range(t.energy_min, t.energy_max);
      for (int attempt = 0; attempt < 40; attempt++) begin
        int calibrated = energy;
        if (calibration_enable) calibrated = calibrate_energy(energy, cal_e_table[crystal]);
        if ((calibrated >> 4) >= t.bin_low && (calibrated >> 4) <= t.bin_high) return energy;
        energy = random_range(t.energy_min, t.energy_max);
      end
      fail($sformatf("bench error: no energy of crystal %0d falls in walk bins %0d to %0d", crystal, t.bin_low, t.bin_high));
      return energy;
    endfunction

    static function automatic int pick_crystal_on_link(int link);
      int choices [$];
      for (int channel = 0; channel < 64; channel++) begin
        if (crystal_allowed[link * 64 + channel]) choices.push_back(link * 64 + channel);
      end
      if (choices.size() == 0) return -1;
      return choices[random_range(0, choices.size() - 1)];
    endfunction

    static function automatic int plan_traffic(traffic_t t);
      realtime slot_time [8][$];
      int slot_hit [8][$];
      int next_index [8];
      int planned = 0;
      for (int i = 0; i < 8; i++) begin
        realtime offset = (random32() % 1000) * t.spacing / 1000.0;
        next_index[i] = 0;
        if (!t.links[i]) continue;
        for (int k = 0; k < t.per_link; k++) begin
          slot_time[i].push_back(t.start + offset + k * t.spacing);
          slot_hit[i].push_back(-1);
        end
      end
      forever begin
        int link = -1;
        int slot;
        bit placed = 0;
        for (int i = 0; i < 8; i++) begin
          while (next_index[i] < slot_time[i].size() && slot_hit[i][next_index[i]] != -1) next_index[i]++;
          if (next_index[i] < slot_time[i].size()) begin
            if (link < 0 || slot_time[i][next_index[i]] < slot_time[link][next_index[link]]) link = i;
          end
        end
        if (link < 0) break;
        slot = next_index[link];
        for (int attempt = 0; attempt < 200 && !placed; attempt++) begin
          int size = 1;
          int crystals [$];
          int links [$];
          int slots [$];
          longint low;
          longint high;
          longint first;
          longint times [$];
          int energies [$];
          bit conflict = 0;
          int roll = random_range(0, 99);
          crystals.delete();
          links.delete();
          slots.delete();
          times.delete();
          energies.delete();
          if (t.max_group >= 2 && roll >= 50) size = 2;
          if (t.max_group >= 3 && roll >= 80) size = 3;
          if (attempt >= 30) size = 1;
          crystals.push_back(pick_crystal_on_link(link));
          if (crystals[0] < 0) break;
          links.push_back(link);
          slots.push_back(slot);
          for (int m = 1; m < size; m++) begin
            int base = crystals[random_range(0, crystals.size() - 1)];
            int row = crystal_row(base) + random_range(-1, 1);
            int col = crystal_col(base) + random_range(-1, 1);
            int crystal;
            int member_link;
            int member_slot = -1;
            bit duplicate = 0;
            if (row < 0 || row > 15 || col < 0 || col > 31) continue;
            crystal = crystal_at(row, col);
            foreach (crystals[n]) if (crystals[n] == crystal) duplicate = 1;
            if (duplicate || !crystal_allowed[crystal]) continue;
            member_link = crystal / 64;
            if (!t.links[member_link]) continue;
            for (int k = next_index[member_link]; k < slot_time[member_link].size(); k++) begin
              bit taken = (slot_hit[member_link][k] != -1);
              foreach (slots[n]) if (links[n] == member_link && slots[n] == k) taken = 1;
              if (!taken) begin
                member_slot = k;
                break;
              end
            end
            if (member_slot < 0) continue;
            if (slot_time[member_link][member_slot] - slot_time[link][slot] > 1000.0) continue;
            crystals.push_back(crystal);
            links.push_back(member_link);
            slots.push_back(member_slot);
          end
          size = crystals.size();
          low = -64'sd1000000000;
          high = 64'sd1000000000000;
          foreach (crystals[n]) begin
            longint arrival = local_at(slot_time[links[n]][slots[n]]);
            if (arrival - t.age_max > low) low = arrival - t.age_max;
            if (arrival - t.age_min < high) high = arrival - t.age_min;
          end
          high -= t.group_window;
          if (high < low) continue;
          first = low + longint'(random32() % (high - low + 1));
          times.push_back(first);
          for (int m = 1; m < size; m++) begin
            int step = t.group_window / (size - 1);
            times.push_back(times[m - 1] + random_range(1, step));
          end
          foreach (crystals[n]) begin
            int own = 0;
            foreach (times[m]) if (m < n && (times[m] >>> 8) == (times[n] >>> 8)) own++;
            if (hit_conflicts(crystals[n], times[n], -1, 4, own, (attempt < 120) ? 2 : 1)) conflict = 1;
            foreach (times[m]) if (m < n && times[m] == times[n]) conflict = 1;
            energies.push_back(pick_energy(t, crystals[n]));
          end
          if (conflict) continue;
          foreach (crystals[n]) begin
            int index = new_hit(crystals[n], times[n], energies[n], next_group);
            slot_hit[links[n]][slots[n]] = index;
            planned++;
          end
          next_group++;
          placed = 1;
        end
        if (!placed) begin
          fail($sformatf("bench error: traffic planner found no place for link %0d slot %0d", link, slot));
          slot_hit[link][slot] = -2;
        end
      end
      for (int i = 0; i < 8; i++) begin
        foreach (slot_hit[i][k]) begin
          if (slot_hit[i][k] >= 0) queue_hit(slot_hit[i][k], slot_time[i][k]);
        end
      end
      return planned;
    endfunction

    static function automatic string describe(logic [47:0] word);
      return $sformatf("crystal %0d energy %0d time 0x%06h multiplicity %0d", word[47:39], word[38:27], word[26:3], word[2:0]);
    endfunction

    static function automatic void expect_cluster(logic [47:0] word);
      if (expected_clusters.exists(word)) expected_clusters[word]++;
      else expected_clusters[word] = 1;
      expected_total++;
    endfunction

    static function automatic void cluster_received(logic [47:0] word);
      received_clusters++;
      received_multiplicity += int'(word[2:0]);
      if (word[2:0] == 3'd7) multiplicity_seven++;
      received_log.push_back(word);
      received_time.push_back($realtime);
      if (expected_clusters.exists(word)) begin
        expected_clusters[word]--;
        expected_total--;
        if (expected_clusters[word] == 0) expected_clusters.delete(word);
      end else if (lenient) begin
        unmatched.push_back(word);
      end else begin
        fail($sformatf("unexpected cluster %s", describe(word)));
      end
    endfunction

    static function automatic void report_missing(string where);
      int shown = 0;
      foreach (expected_clusters[word]) begin
        if (shown < 12) fail($sformatf("%s: cluster not received: %s (x%0d)", where, describe(word), expected_clusters[word]));
        shown++;
      end
      if (shown > 12) fail($sformatf("%s: %0d more clusters missing", where, shown - 12));
      expected_clusters.delete();
      expected_total = 0;
    endfunction

    // Hits of a phase in calibrated time order
    static function automatic void phase_order(int which, bit sent_only, ref int indices [$]);
      int order [longint];
      longint key;
      foreach (hits[n]) begin
        if (hits[n].phase != which || (sent_only && !hits[n].sent)) continue;
        if (order.exists(hits[n].time_cal)) fail("bench error: equal calibrated times");
        order[hits[n].time_cal] = n;
      end
      if (order.first(key)) begin
        do indices.push_back(order[key]);
        while (order.next(key));
      end
    endfunction

    // Clusters of released records by the rules of the specification
    static function automatic void model_words(int indices [$], bit walk_on, int window_value, ref logic [47:0] words [$], ref cluster_t clusters [$]);
      cluster_model model = new(window_value, CLUSTER_REGISTERS);
      foreach (indices[n]) model.add(hits[indices[n]].crystal, hits[indices[n]].time_cal, hits[indices[n]].energy_cal);
      model.flush();
      model_evictions += model.evictions;
      model_multi_matches += model.multi_matches;
      foreach (model.closed[n]) begin
        int bin = (model.closed[n].primary_energy >> 4) & 255;
        if (walk_on && !walk_written[bin]) fail($sformatf("bench error: walk bin %0d unwritten", bin));
        clusters.push_back(model.closed[n]);
        words.push_back(cluster_word(model.closed[n], walk_on, walk_table[bin]));
      end
    endfunction

    static function automatic int expect_phase(int which, bit walk_on);
      int indices [$];
      logic [47:0] words [$];
      cluster_t clusters [$];
      phase_order(which, 0, indices);
      model_words(indices, walk_on, window, words, clusters);
      foreach (words[n]) expect_cluster(words[n]);
      return indices.size();
    endfunction

    // Clusters received in lenient mode must each be one of the given clusters
    static function automatic int check_subset(logic [47:0] words [$], string where, bit all_required);
      int pool [logic [47:0]];
      int matched = 0;
      foreach (words[n]) begin
        if (pool.exists(words[n])) pool[words[n]]++;
        else pool[words[n]] = 1;
      end
      foreach (unmatched[n]) begin
        if (pool.exists(unmatched[n]) && pool[unmatched[n]] > 0) begin
          pool[unmatched[n]]--;
          matched++;
        end else begin
          fail($sformatf("%s: cluster not produced by the model: %s", where, describe(unmatched[n])));
        end
      end
      if (all_required) begin
        foreach (pool[word]) if (pool[word] > 0) fail($sformatf("%s: cluster not received: %s", where, describe(word)));
      end
      unmatched.delete();
      return matched;
    endfunction

    static function automatic void answer_received(logic [47:0] word);
      int tag = int'(word[47:40]);
      int address = int'(word[39:32]);
      int index = -1;
      foreach (reads_pending[n]) begin
        if (reads_pending[n].tag == tag && index < 0) index = n;
      end
      if (index < 0) begin
        fail($sformatf("answer with unknown tag %0d address 0x%02h data 0x%08h", tag, address, word[31:0]));
        return;
      end
      if (reads_pending[index].address != address) fail($sformatf("answer tag %0d has address 0x%02h, read was 0x%02h", tag, address, reads_pending[index].address));
      reads_skipped += index;
      for (int n = 0; n <= index; n++) void'(reads_pending.pop_front());
      answer_data[tag] = word[31:0];
    endfunction

    static function automatic void parse_word(logic valid, logic [11:0] data);
      if (pause_active && valid) words_after_pause++;
      if (!valid) begin
        if (in_frame) begin
          if (!frame_cut_allowed) fail($sformatf("frame cut short, %0d words missing", words_left));
          frames_cut++;
          in_frame = 0;
        end
        gap_seen = 1;
        return;
      end
      if (!in_frame) begin
        int header_sequence = int'(data[9:6]);
        if (!gap_seen) fail("frame header without a gap after the previous frame");
        gap_seen = 0;
        frame_type = int'(data[11:10]);
        if (data[5:3] != 3'd0) fail($sformatf("header zero field is %0d", data[5:3]));
        if (frame_type > 1) fail($sformatf("header type %0d", frame_type));
        if (header_sequence != expected_sequence) fail($sformatf("frame sequence %0d, expected %0d", header_sequence, expected_sequence));
        expected_sequence = (header_sequence + 1) % 16;
        if (frame_type == 1 && data[2:0] != 3'd0) fail($sformatf("answer header count %0d", data[2:0]));
        if (pause_active && $realtime - pause_raised_time > 10.0 * core_period) fail("frame started after pause was raised");
        words_left = (frame_type == 0) ? 4 * (int'(data[2:0]) + 1) : 4;
        item_words = 0;
        in_frame = 1;
        frames_seen++;
        if (frame_type == 0) cluster_frames++;
        else answer_frames++;
        if (record_frames) frame_record.push_back(frame_type == 0 ? int'(data[2:0]) + 1 : 0);
        return;
      end
      payload = {payload[35:0], data};
      item_words++;
      words_left--;
      if (item_words == 4) begin
        item_words = 0;
        if (frame_type == 1) answer_received(payload);
        else cluster_received(payload);
      end
      if (words_left == 0) in_frame = 0;
    endfunction

    static function automatic logic [63:0] make_packet(int kind, int tag, int table_select, int halves, int address, logic [31:0] data);
      logic [63:0] packet;
      packet = {kind[3:0], tag[7:0], table_select[1:0], halves[1:0], address[7:0], 8'h00, data};
      packet[39:32] = packet[63:56] ^ packet[55:48] ^ packet[47:40] ^ packet[31:24] ^ packet[23:16] ^ packet[15:8] ^ packet[7:0];
      return packet;
    endfunction

    // The downlink driver sends the packet from the first downlink_clk rising
    // edge after the call, and the call returns one edge after the last bit
    static task automatic send_packet(logic [63:0] packet, int clocks = 32, realtime start_at = 0.0);
      downlink_request_t request;
      int ticket;
      request.packet = packet;
      request.clocks = clocks;
      request.gap = 1;
      request.start_at = start_at;
      request.requested = $realtime;
      downlink_queue.push_back(request);
      downlink_requests++;
      ticket = downlink_requests;
      wait (downlink_done >= ticket);
    endtask

    // Packets queued at once, each after one low clock behind the one before
    static task automatic send_burst(logic [63:0] packets [$], output realtime first_bits [$], output realtime last_bits [$]);
      int clocks [$];
      int gaps [$];
      foreach (packets[n]) begin
        clocks.push_back(32);
        gaps.push_back(1);
      end
      send_runs(packets, clocks, gaps, first_bits, last_bits);
    endtask

    // Runs of downlink_valid queued at once, each after its gap of low clocks
    // behind the one before
    static task automatic send_runs(logic [63:0] packets [$], int clocks [$], int gaps [$], output realtime first_bits [$], output realtime last_bits [$]);
      int ticket;
      packet_first_bits.delete();
      packet_last_bits.delete();
      record_packet_times = 1;
      foreach (packets[n]) begin
        downlink_request_t request;
        request.packet = packets[n];
        request.clocks = clocks[n];
        request.gap = gaps[n];
        request.start_at = 0.0;
        request.requested = $realtime;
        downlink_queue.push_back(request);
        downlink_requests++;
      end
      ticket = downlink_requests;
      wait (downlink_done >= ticket);
      record_packet_times = 0;
      first_bits = packet_first_bits;
      last_bits = packet_last_bits;
    endtask

    static task automatic core_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    static task automatic wait_until(realtime when);
      if (when > $realtime) #(when - $realtime);
    endtask

    static function automatic void note_write(int address, logic [31:0] data);
      case (address)
        REG_CONTROL: begin
          link_enable = data[7:0];
          calibration_enable = data[8];
          walk_enable = data[9];
        end
        REG_WINDOW: window = int'(data[8:0]);
        REG_TIME_INCREMENT: begin
          increment = data[23:0];
        end
        default: ;
      endcase
    endfunction

    static function automatic void reset_bench_config();
      calibration_enable = 0;
      walk_enable = 0;
      link_enable = 8'hFF;
      window = 256;
      increment = 24'h96603E;
      units_per_ns = (real'(increment) / 65536.0) / core_period;
    endfunction

    static task automatic reg_write(int address, logic [31:0] data);
      send_packet(make_packet(PKT_WRITE, 0, 0, 0, address, data));
      note_write(address, data);
      core_cycles(16);
    endtask

    static task automatic table_write(int table_select, int address, int halves, logic [31:0] data);
      send_packet(make_packet(PKT_TABLE, 0, table_select, halves, address, data));
      if (table_select == TABLE_WALK) begin
        if (halves[0]) begin
          walk_table[address] = data[15:0];
          walk_written[address] = 1;
        end
      end else begin
        for (int h = 0; h < 2; h++) begin
          if (halves[h]) begin
            int crystal = 2 * address + h;
            if (table_select == TABLE_CAL_E) begin
              cal_e_table[crystal] = h ? data[31:16] : data[15:0];
              cal_e_written[crystal] = 1;
            end else begin
              cal_t_table[crystal] = h ? data[31:16] : data[15:0];
              cal_t_written[crystal] = 1;
            end
          end
        end
      end
    endtask

    static task automatic time_sync(logic [23:0] value);
      send_packet(make_packet(PKT_SYNC, random_range(0, 255), random_range(0, 3), random_range(0, 3), random_range(0, 255), {8'(random32()), value}));
      sync_base = longint'(value);
      sync_time = last_bit_time + 6.0 * core_period;
      core_cycles(16);
    endtask

    // Read packet with a new tag, its answer expected
    static function automatic logic [63:0] read_packet(int address, output int tag);
      read_t entry;
      tag = next_tag;
      next_tag = (next_tag % 255) + 1;
      entry.tag = tag;
      entry.address = address;
      answer_data.delete(tag);
      reads_pending.push_back(entry);
      return make_packet(PKT_READ, tag, 0, 0, address, 32'h0);
    endfunction

    static task automatic post_read(int address, output int tag);
      send_packet(read_packet(address, tag));
    endtask

    static task automatic wait_answer(int tag, output logic [31:0] data, input realtime timeout = 40000.0);
      realtime limit = $realtime + timeout;
      data = 32'hDEADBEEF;
      while (!answer_data.exists(tag)) begin
        if ($realtime > limit) begin
          fail($sformatf("no answer for read tag %0d", tag));
          return;
        end
        core_cycles(4);
      end
      data = answer_data[tag];
    endtask

    static task automatic reg_read(int address, output logic [31:0] data);
      int tag;
      post_read(address, tag);
      wait_answer(tag, data);
    endtask

    static task automatic check_reg(int address, logic [31:0] expected, string what, logic [31:0] mask = 32'hFFFFFFFF);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (expected & mask)) fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data, expected, mask));
    endtask

    // Waits until every expected cluster has arrived and the uplink is idle
    static task automatic wait_clusters(realtime timeout, string where);
      realtime limit = $realtime + timeout;
      while (expected_total > 0 && $realtime < limit) core_cycles(16);
      core_cycles(200);
      if (expected_total > 0) report_missing(where);
    endtask

    // The read samples the local time at most 12 core cycles after its last bit
    static task automatic check_local_time(string where);
      int tag;
      logic [31:0] data;
      longint predicted;
      longint difference;
      post_read(REG_LOCAL_TIME, tag);
      predicted = local_at(last_bit_time + 6.0 * core_period);
      wait_answer(tag, data);
      difference = longint'(data) - (predicted & 64'hFFFFFF);
      if (difference > 64'sd8388608) difference -= 64'sd16777216;
      if (difference < -64'sd8388608) difference += 64'sd16777216;
      if (difference > 2500 || difference < -2500) fail($sformatf("%s: LOCAL_TIME 0x%06h, the bench expects about 0x%06h", where, data, predicted & 64'hFFFFFF));
    endtask

    // Counter check against the bench's own account
    static task automatic check_counters(string where, int out_expected, int late, int early, int overflow, int dropped);
      check_reg(REG_CLUSTERS_OUT, out_expected, {where, " CLUSTERS_OUT"});
      check_reg(REG_DROP_LATE, late, {where, " DROP_LATE"});
      check_reg(REG_DROP_EARLY, early, {where, " DROP_EARLY"});
      check_reg(REG_DROP_OVERFLOW, overflow, {where, " DROP_OVERFLOW"});
      check_reg(REG_CLUSTERS_DROPPED, dropped, {where, " CLUSTERS_DROPPED"});
    endtask

    static function automatic int sent_on_link(int link, int from_phase);
      int count = 0;
      foreach (hits[n]) if (hits[n].link == link && hits[n].sent && hits[n].phase >= from_phase) count++;
      return count;
    endfunction

    // Hits of a link whose word had ended, from a phase on
    static function automatic int ended_on_link(int link, int from_phase);
      int count = 0;
      foreach (hits[n]) if (hits[n].link == link && hits[n].end_time > 0 && hits[n].phase >= from_phase) count++;
      return count;
    endfunction

    static function automatic int calibrated_energy_of(int crystal, int energy);
      if (calibration_enable) return calibrate_energy(energy, cal_e_table[crystal]);
      return energy;
    endfunction

    static task automatic ensure_walk(case_hit_t list [$]);
      if (!walk_enable) return;
      foreach (list[n]) begin
        int bin = (calibrated_energy_of(list[n].crystal, list[n].energy) >> 4) & 255;
        if (!walk_written[bin]) table_write(TABLE_WALK, bin, 1, {16'h0, 16'(random_range(-3000, 3000))});
      end
    endtask

    // Hits of one case start now, one word after another on each link, so the
    // base sits 6,000 units behind the local time to keep every age in bounds
    static function automatic longint send_case(case_hit_t list [$]);
      longint base = ((local_at($realtime) - 6000) >>> 8) * 256;
      foreach (list[n]) begin
        int index = new_hit(list[n].crystal, base + list[n].offset, list[n].energy, next_group);
        queue_hit(index, $realtime);
      end
      next_group++;
      return base;
    endfunction

    static task automatic run_case(string title, case_hit_t list [$], case_cluster_t want [$]);
      int indices [$];
      logic [47:0] words [$];
      cluster_t clusters [$];
      int pool [string];
      phase++;
      ensure_walk(list);
      void'(send_case(list));
      phase_order(phase, 0, indices);
      model_words(indices, walk_enable, window, words, clusters);
      foreach (want[n]) pool[$sformatf("%0d/%0d/%0d", want[n].crystal, want[n].energy, want[n].mult)] = 1;
      if (clusters.size() != want.size()) fail($sformatf("bench model gives %0d clusters for case '%s', the case expects %0d", clusters.size(), title, want.size()));
      foreach (clusters[n]) begin
        string key = $sformatf("%0d/%0d/%0d", clusters[n].crystal, clusters[n].energy, clusters[n].mult);
        if (!pool.exists(key)) fail($sformatf("bench model gives cluster %s in case '%s'", key, title));
      end
      foreach (words[n]) expect_cluster(words[n]);
      note($sformatf("case: %s", title));
      wait_until($realtime + 2600.0);
    endtask

    static function automatic case_hit_t hit_at(int row, int col, int offset, int energy);
      case_hit_t h;
      h.crystal = crystal_at(row, col);
      h.offset = offset;
      h.energy = energy;
      return h;
    endfunction

    static function automatic case_cluster_t cluster_at(int row, int col, int energy, int mult);
      case_cluster_t c;
      c.crystal = crystal_at(row, col);
      c.energy = energy;
      c.mult = mult;
      return c;
    endfunction

    // Sync that keeps the bench's time and moves the chip's by an offset
    static task automatic time_sync_offset(longint offset);
      realtime effect = $realtime + 34.0 * downlink_period + 6.0 * core_period;
      longint value = local_at(effect) + offset;
      send_packet(make_packet(PKT_SYNC, 0, 0, 0, 0, {8'h00, value[23:0]}));
      core_cycles(16);
    endtask

    // Traffic on a set of crystals only
    static function automatic void allow_region(int row_low, int row_high, int col_low, int col_high);
      for (int c = 0; c < 512; c++) crystal_allowed[c] = 0;
      for (int r = row_low; r <= row_high; r++) begin
        for (int c = col_low; c <= col_high; c++) crystal_allowed[crystal_at(r, c)] = 1;
      end
    endfunction

    static task automatic write_region_tables(int row_low, int row_high, int col_low, int col_high, bit split);
      for (int r = row_low; r <= row_high; r++) begin
        for (int c = col_low; c <= col_high; c += 2) begin
          int word = crystal_at(r, c) / 2;
          logic [31:0] energy_word = {8'(random_range(48, 80)), 8'(random_range(-20, 20)), 8'(random_range(48, 80)), 8'(random_range(-20, 20))};
          logic [31:0] time_word = {16'(random_range(-300, 300)), 16'(random_range(-300, 300))};
          if (split) begin
            table_write(TABLE_CAL_E, word, 1, energy_word);
            table_write(TABLE_CAL_E, word, 2, energy_word);
          end else begin
            table_write(TABLE_CAL_E, word, 3, energy_word);
          end
          table_write(TABLE_CAL_T, word, 3, time_word);
        end
      end
    endtask

    static task automatic write_walk_bins(int low, int high);
      for (int b = low; b <= high; b++) table_write(TABLE_WALK, b, 1, {16'h0, 16'(random_range(-2000, 2000))});
    endtask


    // End on the pad of the k-th word queued now on an idle link
    static function automatic realtime word_end(int link, int k);
      return link_word_start[link] + (k + 2) * 20.0 * link_period[link];
    endfunction

    // Isolated single hit in a slot chosen by mode, queued behind the link's
    // earlier words: 0 late edge, slot end about the drain point as the word
    // ends; 1 slot index a multiple of 16, 6,500 to 10,800 units ahead; 2 the
    // early edge, 8,500 to 12,000 units ahead
    static function automatic int edge_hit(int link, int k, int mode, int energy);
      realtime pad_end = word_end(link, k);
      longint at_pad = local_at(pad_end);
      for (int attempt = 0; attempt < 200; attempt++) begin
        longint when;
        int crystal = link * 64 + random_range(0, 63);
        if (mode == 0) begin
          longint slot_end = ((at_pad - 57000 + random_range(1000, 2800)) >>> 8) * 256;
          when = slot_end - 256 + random_range(0, 255);
        end else if (mode == 1) begin
          longint group_start = ((at_pad + 6500 + 4095) >>> 12) * 4096;
          when = group_start + random_range(0, 255);
        end else begin
          when = at_pad + random_range(8500, 12000);
        end
        if (!hit_conflicts(crystal, when, -1, 4, 0)) begin
          int index = new_hit(crystal, when, energy, next_group++);
          queue_hit(index, $realtime);
          return index;
        end
      end
      fail($sformatf("bench error: no place for an edge hit on link %0d", link));
      return -1;
    endfunction

  endclass

  // Tests, run once each
  // Chip start: reset, increment for the bench's core clock, first time sync
  task automatic start_chip(logic [23:0] sync_value);
    uplink_clock_check = 0;
    rst_n = 0;
    reset_assert_time = $realtime;
    #(200.0 + steps::random_range(0, 40));
    rst_n = 1;
    parser_on = 1;
    expected_sequence = 0;
    steps::core_cycles(16);
    uplink_clock_check = 1;
    increment = 24'($rtoi(core_period * 20.0 * 65536.0 + 0.5));
    steps::reg_write(REG_TIME_INCREMENT, {8'h00, increment});
    units_per_ns = (real'(increment) / 65536.0) / core_period;
    steps::time_sync(sync_value);
    steps::check_local_time("after the first time sync");
  endtask

  // Core clock period from the next rising edge on, and the bench's time rate with it
  task automatic set_core_period(real period);
    @(posedge core_clk);
    sync_base = steps::local_at($realtime);
    sync_time = $realtime;
    core_period = period;
    units_per_ns = (real'(increment) / 65536.0) / core_period;
  endtask

  // Word length of every link, from two word starts in a row
  task automatic measure_word_lengths(output realtime lengths [8]);
    realtime first [8];
    realtime seen [8];
    int starts [8];
    int done = 0;
    for (int i = 0; i < 8; i++) begin
      seen[i] = link_word_start[i];
      starts[i] = 0;
    end
    while (done < 8) begin
      #1.0;
      for (int i = 0; i < 8; i++) begin
        if (starts[i] == 2 || link_word_start[i] == seen[i]) continue;
        seen[i] = link_word_start[i];
        if (starts[i] == 0) first[i] = seen[i];
        else begin
          lengths[i] = seen[i] - first[i];
          done++;
        end
        starts[i]++;
      end
    end
  endtask

  // End of a pipeline reset started by a packet that ended at a time, after
  // which frames count from 0
  task automatic pipeline_reset_over(realtime packet_end);
    steps::wait_until(packet_end + 45.0 * core_period);
    expected_sequence = 0;
    in_frame = 0;
    gap_seen = 1;
  endtask

  task automatic test_clusters();
    case_hit_t list [$];
    case_cluster_t want [$];
    int rows [9] = '{6, 6, 6, 7, 7, 8, 8, 9, 9};
    int cols [9] = '{5, 6, 7, 8, 9, 10, 11, 12, 13};
    int offsets [8] = '{100, 140, 180, 220, 266, 296, 326, 356};
    int spread_rows [8] = '{1, 1, 1, 1, 9, 9, 9, 9};
    int spread_cols [8] = '{1, 9, 17, 25, 1, 9, 17, 25};
    start_chip(24'(steps::random_range(24'h200000, 24'h600000)));
    steps::reg_write(REG_CONTROL, 32'h2FF);

    // Window and slot boundary
    list = '{steps::hit_at(4, 5, 200, 400), steps::hit_at(4, 6, 456, 300)};
    want = '{steps::cluster_at(4, 5, 700, 2)};
    steps::run_case("pair straddling a slot boundary at the full window", list, want);
    list = '{steps::hit_at(4, 5, 100, 400), steps::hit_at(4, 6, 357, 300)};
    want = '{steps::cluster_at(4, 5, 400, 1), steps::cluster_at(4, 6, 300, 1)};
    steps::run_case("pair one unit beyond the window", list, want);

    // Back-to-back members
    list = '{steps::hit_at(10, 12, 20, 300), steps::hit_at(10, 13, 21, 60), steps::hit_at(11, 12, 22, 150)};
    want = '{steps::cluster_at(10, 12, 510, 3)};
    steps::run_case("three back-to-back hits, sum 510 with primary A", list, want);
    list = '{steps::hit_at(10, 12, 20, 300), steps::hit_at(11, 13, 21, 60)};
    want = '{steps::cluster_at(10, 12, 360, 2)};
    steps::run_case("two back-to-back hits", list, want);
    list = '{steps::hit_at(2, 28, 30, 150), steps::hit_at(3, 28, 38, 300)};
    want = '{steps::cluster_at(3, 28, 450, 2)};
    steps::run_case("later larger hit becomes primary", list, want);
    list = '{steps::hit_at(2, 28, 30, 150), steps::hit_at(3, 28, 38, 150)};
    want = '{steps::cluster_at(2, 28, 300, 2)};
    steps::run_case("equal energy keeps the first primary", list, want);

    // Chains
    list.delete();
    for (int n = 0; n < 7; n++) list.push_back(steps::hit_at(3, 5 + n, offsets[n], (n == 3) ? 720 : 600 + 10 * n));
    want = '{steps::cluster_at(3, 8, 4095, 7)};
    steps::run_case("seven-hit chain along one row, saturated sum", list, want);
    list.delete();
    for (int n = 0; n < 7; n++) list.push_back(steps::hit_at(12, 13 + n, offsets[n], 50 + 7 * n));
    want = '{steps::cluster_at(12, 19, 50 * 7 + 7 * 21, 7)};
    steps::run_case("seven-hit chain across two readout ASICs", list, want);
    list.delete();
    for (int n = 0; n < 8; n++) list.push_back(steps::hit_at(rows[n], cols[n], offsets[n], 100 + 10 * n));
    want = '{steps::cluster_at(9, 12, 1080, 7)};
    steps::run_case("eight-hit path, eighth hit joins a stored member and becomes primary", list, want);

    // Reopening
    list = '{steps::hit_at(12, 20, 250, 500), steps::hit_at(12, 20, 512, 200)};
    want = '{steps::cluster_at(12, 20, 500, 1), steps::cluster_at(12, 20, 200, 1)};
    steps::run_case("cluster reopened right after closing", list, want);
    list = '{steps::hit_at(12, 24, 10, 500), steps::hit_at(12, 25, 267, 200)};
    want = '{steps::cluster_at(12, 24, 500, 1), steps::cluster_at(12, 25, 200, 1)};
    steps::run_case("neighbor one unit after the deadline opens its own cluster", list, want);

    // Several matching clusters
    list = '{steps::hit_at(5, 20, 10, 200), steps::hit_at(5, 22, 20, 300), steps::hit_at(5, 21, 30, 400)};
    want = '{steps::cluster_at(5, 21, 600, 2), steps::cluster_at(5, 22, 300, 1)};
    steps::run_case("two matching clusters, lowest index wins", list, want);
    list = '{steps::hit_at(13, 3, 5, 100), steps::hit_at(13, 5, 15, 120), steps::hit_at(11, 4, 25, 130), steps::hit_at(12, 4, 40, 50)};
    want = '{steps::cluster_at(13, 3, 150, 2), steps::cluster_at(13, 5, 120, 1), steps::cluster_at(11, 4, 130, 1)};
    steps::run_case("three matching clusters, lowest index wins", list, want);

    // All registers open, then a ninth hit
    list.delete();
    want.delete();
    for (int n = 0; n < 8; n++) begin
      list.push_back(steps::hit_at(spread_rows[n], spread_cols[n], offsets[n] - ((n >= 4) ? 10 : 0), 200 + n));
      want.push_back(steps::cluster_at(spread_rows[n], spread_cols[n], 200 + n, 1));
    end
    list.push_back(steps::hit_at(5, 13, 818, 250));
    want.push_back(steps::cluster_at(5, 13, 250, 1));
    steps::run_case("eight clusters in two slots, a ninth two slots later", list, want);

    // Every register open, then evictions; the new cluster in the evicted register wins the join
    list.delete();
    want.delete();
    for (int n = 0; n < 6; n++) begin
      int row = (n == 3) ? 5 : spread_rows[n];
      int col = (n == 3) ? 21 : spread_cols[n];
      list.push_back(steps::hit_at(row, col, offsets[n] - ((n >= 4) ? 10 : 0), 200 + 10 * n));
      want.push_back(steps::cluster_at(row, col, 200 + 10 * n, 1));
    end
    list.push_back(steps::hit_at(5, 23, 316, 260));
    list.push_back(steps::hit_at(5, 22, 346, 300));
    want.push_back(steps::cluster_at(5, 22, 560, 2));
    steps::run_case("all registers open, eviction, lowest register index wins over the older cluster", list, want);

    // Window register
    steps::wait_until($realtime + 800.0);
    steps::reg_write(REG_WINDOW, 100);
    list = '{steps::hit_at(14, 14, 10, 300), steps::hit_at(14, 15, 110, 200), steps::hit_at(2, 2, 20, 300), steps::hit_at(2, 3, 121, 200)};
    want = '{steps::cluster_at(14, 14, 500, 2), steps::cluster_at(2, 2, 300, 1), steps::cluster_at(2, 3, 200, 1)};
    steps::run_case("window of 100 units", list, want);
    steps::wait_until($realtime + 800.0);
    steps::reg_write(REG_WINDOW, 300);
    list = '{steps::hit_at(14, 14, 10, 300), steps::hit_at(14, 15, 266, 200), steps::hit_at(2, 2, 20, 300), steps::hit_at(2, 3, 277, 200)};
    want = '{steps::cluster_at(14, 14, 500, 2), steps::cluster_at(2, 2, 300, 1), steps::cluster_at(2, 3, 200, 1)};
    steps::run_case("window above 256 acts as 256", list, want);
    steps::wait_until($realtime + 800.0);
    steps::reg_write(REG_WINDOW, 256);

    // Calibration, with one half of a table word rewritten alone
    steps::table_write(TABLE_CAL_E, crystal_at(7, 14) / 2, 3, {8'd32, -8'sd5, 8'd96, 8'd10});
    steps::table_write(TABLE_CAL_E, crystal_at(7, 14) / 2, 2, {8'd128, 8'd0, 8'd1, 8'd1});
    steps::table_write(TABLE_CAL_T, crystal_at(7, 14) / 2, 3, {-16'sd80, 16'sd120});
    steps::table_write(TABLE_CAL_E, 0, 3, {8'd255, 8'd127, 8'd0, -8'sd5});
    steps::table_write(TABLE_CAL_T, 0, 3, {16'sd40, -16'sd60});
    steps::reg_write(REG_CONTROL, 32'h3FF);
    list = '{steps::hit_at(7, 14, 50, 200), steps::hit_at(7, 15, 90, 180), steps::hit_at(0, 0, 130, 500), steps::hit_at(0, 1, 170, 1022)};
    want = '{steps::cluster_at(7, 15, 310 + 360, 2), steps::cluster_at(0, 1, 4095, 2)};
    steps::run_case("calibrated energies and times, half-word table write, clamps", list, want);

    steps::wait_clusters(10000.0, "clusters");
    steps::check_reg(REG_CLUSTERS_EVICTED, model_evictions, "CLUSTERS_EVICTED");
    steps::check_counters("clusters", received_clusters, 0, 0, 0, 0);
    steps::note($sformatf("clusters received %0d, model evictions %0d, model multi-matches %0d", received_clusters, model_evictions, model_multi_matches));
  endtask

  // Sustained workload at 1.6 hits per microsecond on every link
  task automatic test_workload();
    traffic_t t;
    realtime start;
    int delivered;
    real rate;
    start_chip(24'(steps::random_range(24'h100000, 24'hD00000)));
    steps::check_reg(REG_ID, 32'h5EB00001, "ID");
    phase = 1;
    start = $realtime + 1000.0;
    t = steps::default_traffic(start, 80);
    void'(steps::plan_traffic(t));
    void'(steps::expect_phase(1, 0));
    while ($realtime < start + 48000.0) begin
      steps::check_reg(REG_CONTROL, 32'hFF, "CONTROL during the workload");
      steps::check_reg(REG_WINDOW, 256, "WINDOW during the workload");
      steps::wait_until($realtime + 4000.0);
    end
    steps::wait_until(start + 51000.0);
    steps::wait_clusters(20000.0, "workload");
    delivered = received_multiplicity;
    rate = real'(delivered) / 50.0;
    $display("FIGURE hits_lost %0d", hits_sent - delivered);
    $display("FIGURE sustained_mhits %0.3f", rate);
    if (hits_sent != 640) steps::fail($sformatf("workload sent %0d hits, planned 640", hits_sent));
    if (multiplicity_seven > 0) steps::fail($sformatf("%0d workload clusters with multiplicity 7", multiplicity_seven));
    for (int i = 0; i < 8; i++) steps::check_reg(REG_LINK_HITS + i, 80, $sformatf("LINK_HITS[%0d]", i));
    steps::check_counters("workload", received_clusters, 0, 0, 0, 0);
    steps::check_reg(REG_FIFO_LEVEL, 0, "FIFO_LEVEL after the workload");
    steps::check_reg(REG_CLUSTERS_EVICTED, 0, "CLUSTERS_EVICTED");
    steps::check_reg(REG_IRQ_STATUS, 32'h10, "IRQ_STATUS after the workload");
    steps::check_reg(REG_LINK_STATUS, 32'hFF, "LINK_STATUS after the workload");
    steps::note($sformatf("workload clusters %0d, frames %0d (answers %0d)", received_clusters, frames_seen, answer_frames));
  endtask

  task automatic test_reorder();
    traffic_t t;
    case_hit_t list [$];
    int index;
    logic [31:0] data;
    int indices [$];
    int released;
    logic [47:0] words [$];
    cluster_t clusters [$];
    realtime start;
    realtime sync_at;
    int late = 0;
    int early = 0;
    int overflow = 0;
    int a_phase;

    // A sync that does not move the time, just after reset
    uplink_clock_check = 0;
    rst_n = 0;
    #(200.0 + steps::random_range(0, 40));
    rst_n = 1;
    steps::reset_bench_config();
    sync_base = 0;
    sync_time = $realtime + 3.0 * core_period;
    parser_on = 1;
    expected_sequence = 0;
    steps::core_cycles(16);
    uplink_clock_check = 1;
    steps::time_sync_offset(0);
    steps::core_cycles(20);
    steps::check_reg(REG_SYNC_STEPS, 0, "SYNC_STEPS after a sync that keeps the time just after reset");
    steps::check_reg(REG_IRQ_STATUS, 0, "IRQ_STATUS after a sync that keeps the time just after reset");
    steps::check_local_time("after a sync that keeps the time");
    start_chip(24'(steps::random_range(24'h100000, 24'h300000)));

    // A sync that does not move the time while the drain lags far behind its target
    steps::reg_write(REG_DRAIN_DELAY, 17000);
    steps::time_sync_offset(0);
    steps::core_cycles(20);
    steps::check_reg(REG_SYNC_STEPS, 1, "SYNC_STEPS after a sync that keeps the time while the drain lags");
    steps::reg_write(REG_DRAIN_DELAY, 57000);
    steps::wait_until($realtime + 3000.0);
    steps::check_reg(REG_DROP_SYNC, 0, "DROP_SYNC after syncs that keep the time");

    // Late, early and fifth in a slot
    phase = 1;
    index = steps::new_hit(crystal_at(3, 3), steps::local_at($realtime) - 75000, 300, next_group++);
    steps::queue_hit(index, $realtime);
    late++;
    index = steps::new_hit(crystal_at(3, 27), steps::local_at($realtime) + 25000, 300, next_group++);
    steps::queue_hit(index, $realtime);
    early++;
    steps::wait_until($realtime + 1500.0);
    begin
      longint base = ((steps::local_at($realtime) - 6000) >>> 8) * 256;
      int spots [5];
      spots[0] = crystal_at(2, 2);
      spots[1] = crystal_at(2, 10);
      spots[2] = crystal_at(2, 18);
      spots[3] = crystal_at(2, 26);
      spots[4] = crystal_at(10, 2);
      phase = 2;
      for (int n = 0; n < 4; n++) begin
        index = steps::new_hit(spots[n], base + 20 + 40 * n, 100 + n, next_group++);
        steps::queue_hit(index, $realtime);
      end
      phase = 3;
      index = steps::new_hit(spots[4], base + 200, 400, next_group++);
      steps::queue_hit(index, $realtime + 700.0);
      overflow++;
    end
    void'(steps::expect_phase(2, 0));
    steps::wait_until($realtime + 5000.0);
    steps::wait_clusters(5000.0, "fifth in a slot");
    steps::check_reg(REG_DROP_LATE, late, "DROP_LATE");
    steps::check_reg(REG_DROP_EARLY, early, "DROP_EARLY");
    steps::check_reg(REG_DROP_OVERFLOW, overflow, "DROP_OVERFLOW");
    steps::check_reg(REG_IRQ_STATUS, 32'h17, "IRQ_STATUS after drops");
    if (error_irq !== 1'b0) steps::fail("error_irq high with IRQ_MASK 0");
    steps::reg_write(REG_IRQ_MASK, 32'h4);
    if (error_irq !== 1'b1) steps::fail("error_irq low with an overflow drop unmasked");
    steps::reg_write(REG_IRQ_STATUS, 32'h4);
    if (error_irq !== 1'b0) steps::fail("error_irq high after the status bit was cleared");
    steps::check_reg(REG_IRQ_STATUS, 32'h13, "IRQ_STATUS after clearing bit 2");
    steps::reg_write(REG_IRQ_MASK, 32'h3);
    if (error_irq !== 1'b1) steps::fail("error_irq low with late and early drops unmasked");
    steps::reg_write(REG_IRQ_STATUS, 32'h1FF);
    if (error_irq !== 1'b0) steps::fail("error_irq high after every status bit was cleared");
    steps::reg_write(REG_IRQ_MASK, 32'h0);

    // Hits around the early edge of the window while full-rate traffic drains
    phase = 7;
    start = $realtime + 300.0;
    t = steps::default_traffic(start, 16);
    t.links = 8'h0F;
    void'(steps::plan_traffic(t));
    void'(steps::expect_phase(7, 0));
    lenient = 1;
    unmatched.delete();
    phase = 8;
    steps::wait_until(start + 2000.0);
    for (int n = 0; n < 24; n++) begin
      int crystal;
      longint when = steps::local_at($realtime + 400.0 * (n / 4)) + 15000 + 650 * ((n * 7) % 24);
      for (int attempt = 0; attempt < 100; attempt++) begin
        crystal = (4 + n % 4) * 64 + steps::random_range(0, 63);
        if (!steps::hit_conflicts(crystal, when, -1, 4, 0)) break;
        when++;
      end
      index = steps::new_hit(crystal, when, 500 + n, next_group++);
      steps::queue_hit(index, $realtime);
    end
    steps::wait_until(start + 16 * 625.0 + 5000.0);
    steps::wait_clusters(5000.0, "traffic under the early-edge hits");
    begin
      int accepted = 0;
      int dropped = 0;
      logic [31:0] early_count;
      logic [47:0] words [$];
      int edge_hits [$];
      steps::phase_order(8, 0, edge_hits);
      foreach (edge_hits[n]) begin
        hit_t h = hits[edge_hits[n]];
        logic [47:0] word = {h.crystal[8:0], h.energy_cal[11:0], h.time_cal[23:0], 3'd1};
        longint ahead = h.time_cal - steps::local_at(h.end_time);
        int found = -1;
        foreach (unmatched[m]) if (unmatched[m] == word && found < 0) found = m;
        if (found >= 0) begin
          unmatched.delete(found);
          accepted++;
          if (ahead > 15000) steps::fail($sformatf("hit %0d units ahead of the local time was accepted", ahead));
        end else begin
          dropped++;
          if (ahead < 6000) steps::fail($sformatf("hit %0d units ahead of the local time was not received", ahead));
        end
      end
      if (unmatched.size() > 0) steps::fail($sformatf("%0d clusters neither expected nor from early-edge hits, first %s", unmatched.size(), steps::describe(unmatched[0])));
      unmatched.delete();
      lenient = 0;
      early += dropped;
      steps::check_reg(REG_DROP_EARLY, early, "DROP_EARLY after the early-edge hits");
      steps::check_reg(REG_DROP_LATE, late, "DROP_LATE after the early-edge hits");
      steps::note($sformatf("early edge: %0d accepted, %0d dropped as early", accepted, dropped));
    end
    steps::reg_write(REG_IRQ_STATUS, 32'h1FF);

    // Increment 100 ppm fast, small syncs every few microseconds, small steps
    steps::reg_write(REG_TIME_INCREMENT, {8'h00, 24'($rtoi(real'(increment) * 1.0001 + 0.5))});
    phase = 4;
    start = $realtime + 500.0;
    t = steps::default_traffic(start, 32);
    t.age_min = 6000;
    t.age_max = 28000;
    void'(steps::plan_traffic(t));
    void'(steps::expect_phase(4, 0));
    steps::wait_until(start + 4000.0);
    steps::time_sync_offset(0);
    steps::wait_until(start + 8000.0);
    steps::time_sync_offset(3000);
    steps::wait_until(start + 11000.0);
    steps::time_sync_offset(0);
    steps::wait_until(start + 14000.0);
    steps::time_sync_offset(-2000);
    steps::wait_until(start + 17000.0);
    steps::time_sync_offset(0);
    steps::wait_until(start + 21000.0);
    steps::wait_clusters(6000.0, "drifting increment and small steps");
    steps::check_reg(REG_SYNC_STEPS, 1, "SYNC_STEPS after small steps");
    steps::check_reg(REG_DROP_LATE, late, "DROP_LATE after small steps");
    steps::check_reg(REG_DROP_EARLY, early, "DROP_EARLY after small steps");
    steps::check_reg(REG_DROP_SYNC, 0, "DROP_SYNC after small steps");
    steps::reg_write(REG_TIME_INCREMENT, {8'h00, increment});
    steps::time_sync_offset(0);

    // Large step in mid-traffic
    phase = 5;
    a_phase = phase;
    lenient = 1;
    unmatched.delete();
    start = $realtime + 300.0;
    sync_at = start + 9 * 625.0 + 500.0;
    t = steps::default_traffic(start, 9);
    void'(steps::plan_traffic(t));
    steps::wait_until(sync_at);
    steps::time_sync(24'(sync_base + 4000000 + steps::random_range(0, 100000)));
    phase = 6;
    start = $realtime + 400.0;
    t = steps::default_traffic(start, 8);
    void'(steps::plan_traffic(t));
    void'(steps::expect_phase(6, 0));
    steps::wait_until(start + 6000.0);
    steps::wait_clusters(6000.0, "after the large step");
    lenient = 0;
    steps::phase_order(a_phase, 0, indices);
    released = 0;
    foreach (unmatched[n]) released += int'(unmatched[n][2:0]);
    if (released > indices.size()) begin
      steps::fail($sformatf("%0d hits released before the large step, only %0d sent", released, indices.size()));
    end else begin
      int prefix [$];
      for (int n = 0; n < released; n++) prefix.push_back(indices[n]);
      if (released > 0 && released < indices.size() && (hits[indices[released - 1]].time_cal >>> 8) == (hits[indices[released]].time_cal >>> 8)) steps::fail("the large step released part of a slot");
      steps::model_words(prefix, 0, window, words, clusters);
      void'(steps::check_subset(words, "before the large step", 1));
      steps::check_reg(REG_DROP_SYNC, indices.size() - released, "DROP_SYNC after the large step");
      if (indices.size() - released == 0) steps::fail("no record was in the buffer at the large step");
      steps::note($sformatf("large step: %0d hits released, %0d discarded", released, indices.size() - released));
    end
    steps::check_reg(REG_SYNC_STEPS, 2, "SYNC_STEPS after the large step");
    steps::check_reg(REG_DROP_LATE, late, "DROP_LATE after the large step");
    steps::check_reg(REG_DROP_EARLY, early, "DROP_EARLY after the large step");
    steps::check_reg(REG_IRQ_STATUS, 32'h10, "IRQ_STATUS after the large step");
    steps::check_reg(REG_CLUSTERS_OUT, received_clusters, "CLUSTERS_OUT");

    // Local time held still, then one slot forward
    // With a zero increment the local time stands, and LOCAL_TIME gives it
    // exactly. A small step of eight slots lets the drain catch up, and a hit
    // goes into the slot just below the drain target. A small step of exactly
    // one slot then makes that slot due, so it drains although the time stands
    // still, and the hit leaves in a cluster that a 64-unit window closes.
    begin
      logic [31:0] held;
      logic [23:0] running_increment = increment;
      logic [23:0] caught_up;
      logic [23:0] slot_start;
      int probe;
      int received_before;
      steps::reg_write(REG_WINDOW, 64);
      steps::reg_write(REG_TIME_INCREMENT, 32'h0);
      steps::reg_read(REG_LOCAL_TIME, held);
      steps::reg_read(REG_LOCAL_TIME, data);
      if (data !== held) steps::fail($sformatf("LOCAL_TIME moved from 0x%06h to 0x%06h with a zero increment", held, data));

      // Eight slots forward, the drain catches up
      caught_up = held[23:0] + 24'd2048;
      steps::send_packet(steps::make_packet(PKT_SYNC, 0, 0, 0, 0, {8'h00, caught_up}));
      steps::core_cycles(16);
      slot_start = (caught_up - 24'd57000) & 24'hFFFF00;
      phase = 9;
      probe = steps::new_hit(crystal_at(5, 5), longint'(slot_start) + 8, 321, next_group++);
      steps::queue_hit(probe, $realtime);
      void'(steps::expect_phase(9, 0));
      received_before = received_clusters;
      steps::wait_until($realtime + 2000.0);
      if (received_clusters != received_before) steps::fail("hit of a slot that is not due left the buffer with the local time still");
      steps::check_reg(REG_LOCAL_TIME, {8'h00, caught_up}, "LOCAL_TIME after a small step with a zero increment");

      // One slot forward, that slot is due
      steps::send_packet(steps::make_packet(PKT_SYNC, 0, 0, 0, 0, {8'h00, caught_up + 24'd256}));
      steps::core_cycles(16);
      steps::wait_clusters(2000.0, "slot made due by a one-slot step with the local time still");
      steps::check_reg(REG_SYNC_STEPS, 2, "SYNC_STEPS after the small steps with the local time still");
      steps::check_reg(REG_DROP_LATE, late, "DROP_LATE after the small steps with the local time still");
      steps::reg_write(REG_TIME_INCREMENT, {8'h00, running_increment});
      steps::reg_write(REG_WINDOW, 256);
    end
  endtask

  task automatic test_config();
    traffic_t t;
    realtime start;
    realtime switch_at;
    logic [31:0] data;
    int tags [6];
    int bad = 0;
    start_chip(24'(steps::random_range(24'h100000, 24'hA00000)));

    // Tables for two regions and two groups of walk bins, then both enables
    steps::write_region_tables(7, 8, 6, 9, 0);
    steps::write_region_tables(7, 8, 22, 25, 1);
    steps::write_walk_bins(4, 7);
    steps::table_write(TABLE_WALK, 5, 2, 32'h7FFF7FFF);
    steps::table_write(TABLE_CAL_E, crystal_at(7, 6) / 2, 0, 32'h00000000);
    steps::send_packet(steps::make_packet(PKT_WRITE, 8'hA5, 2, 3, REG_WINDOW, 32'hFFFF00C8));
    steps::check_reg(REG_WINDOW, 200, "WINDOW written by a packet with unused fields set");
    steps::reg_write(REG_WINDOW, 256);
    steps::reg_write(REG_CONTROL, 32'h3FF);

    // Region one in traffic while region two and its walk bins are rewritten
    phase = 1;
    steps::allow_region(7, 8, 6, 9);
    start = $realtime + 300.0;
    t = steps::default_traffic(start, 10);
    t.links = 8'h33;
    t.spacing = 900.0;
    t.energy_min = 40;
    t.energy_max = 250;
    t.bin_low = 4;
    t.bin_high = 7;
    void'(steps::plan_traffic(t));
    void'(steps::expect_phase(1, 1));
    steps::write_region_tables(7, 8, 22, 25, 1);
    steps::write_walk_bins(8, 11);
    steps::wait_until(start + 9000.0 + 3500.0);

    // Region two in traffic while region one is rewritten
    phase = 2;
    steps::allow_region(7, 8, 22, 25);
    start = $realtime + 300.0;
    t.start = start;
    t.links = 8'hCC;
    t.energy_min = 70;
    t.energy_max = 400;
    t.bin_low = 8;
    t.bin_high = 11;
    void'(steps::plan_traffic(t));
    void'(steps::expect_phase(2, 1));
    steps::wait_until(start + 500.0);
    steps::write_region_tables(7, 8, 6, 9, 0);
    steps::write_walk_bins(4, 7);
    steps::wait_until(start + 9000.0);

    // Enables switched between two traffic windows
    phase = 3;
    steps::allow_region(7, 8, 6, 9);
    start = $realtime + 300.0;
    t = steps::default_traffic(start, 5);
    t.links = 8'h33;
    t.energy_min = 40;
    t.energy_max = 250;
    t.bin_low = 4;
    t.bin_high = 7;
    void'(steps::plan_traffic(t));
    void'(steps::expect_phase(3, 1));
    switch_at = start + 5 * 625.0 + 3600.0;
    steps::wait_until(switch_at - 700.0);
    steps::reg_write(REG_CONTROL, 32'h0FF);
    phase = 4;
    for (int c = 0; c < 512; c++) crystal_allowed[c] = 1;
    start = $realtime + 300.0;
    t = steps::default_traffic(start, 8);
    void'(steps::plan_traffic(t));
    void'(steps::expect_phase(4, 0));

    // Reads between clusters
    while ($realtime < start + 5000.0) begin
      steps::check_reg(REG_CONTROL, 32'h0FF, "CONTROL during traffic");
      steps::check_reg(REG_DRAIN_DELAY, 57000, "DRAIN_DELAY during traffic");
    end
    steps::wait_until(start + 5500.0);
    steps::wait_clusters(8000.0, "table writes and enables during traffic");

    // Registers after traffic
    steps::check_reg(REG_ID, 32'h5EB00001, "ID");
    steps::reg_write(REG_ID, 32'h12345678);
    steps::check_reg(REG_ID, 32'h5EB00001, "ID after a write");
    steps::check_reg(REG_TIME_INCREMENT, {8'h00, increment}, "TIME_INCREMENT");
    steps::reg_write(REG_WINDOW, 32'hFFFFFFFF);
    steps::check_reg(REG_WINDOW, 32'h1FF, "WINDOW unused bits");
    steps::reg_write(REG_WINDOW, 256);
    steps::reg_write(REG_DRAIN_DELAY, 32'hFFFFFFFF);
    steps::check_reg(REG_DRAIN_DELAY, 32'h1FFFF, "DRAIN_DELAY unused bits");
    steps::reg_write(REG_DRAIN_DELAY, 57000);
    steps::reg_write(REG_CONTROL, 32'hFFFFFFFF);
    steps::check_reg(REG_CONTROL, 32'h3FF, "CONTROL unused bits");
    steps::reg_write(REG_CONTROL, 32'h0FF);
    steps::reg_write(REG_IRQ_MASK, 32'hFFFFFFFF);
    steps::check_reg(REG_IRQ_MASK, 32'h1FF, "IRQ_MASK unused bits");
    steps::reg_write(REG_IRQ_MASK, 32'h0);
    // The bench's copy of the increment follows every write, so keep it aside
    begin
      logic [23:0] running_increment = increment;
      steps::reg_write(REG_TIME_INCREMENT, 32'hFFFFFFFF);
      steps::check_reg(REG_TIME_INCREMENT, 32'hFFFFFF, "TIME_INCREMENT unused bits");
      steps::reg_write(REG_TIME_INCREMENT, {8'h00, running_increment});
    end
    steps::time_sync_offset(0);
    steps::check_reg(REG_SOFT_RESET, 0, "SOFT_RESET");
    steps::check_reg(REG_ENERGY_FLOOR, 0, "ENERGY_FLOOR");
    steps::check_reg(REG_FLOOR_DROPS, 0, "FLOOR_DROPS");
    steps::check_reg(8'h0B, 0, "unused address 0x0B");
    steps::check_reg(8'h2A, 0, "unused address 0x2A");
    steps::check_reg(8'hFF, 0, "unused address 0xFF");
    begin
      logic [31:0] first;
      logic [31:0] second;
      steps::reg_read(REG_LOCAL_TIME, first);
      steps::reg_read(REG_LOCAL_TIME, second);
      if (second[31:24] != 0 || first[31:24] != 0) steps::fail("LOCAL_TIME upper bits set");
      if (24'(second - first) < 24'd10000 || 24'(second - first) > 24'd60000) steps::fail($sformatf("LOCAL_TIME advanced by %0d between reads", 24'(second - first)));
    end

    // Bad packets, each a write of 0x55 to WINDOW
    steps::send_packet(steps::make_packet(0, 0, 0, 0, REG_WINDOW, 32'h55));
    bad++;
    steps::send_packet(steps::make_packet(5, 0, 0, 0, REG_WINDOW, 32'h55));
    bad++;
    steps::send_packet(steps::make_packet(15, 0, 0, 0, REG_WINDOW, 32'h55));
    bad++;
    steps::send_packet(steps::make_packet(PKT_WRITE, 0, 0, 0, REG_WINDOW, 32'h55) ^ 64'h0000_0001_0000_0000);
    bad++;
    steps::send_packet(steps::make_packet(PKT_TABLE, 0, 3, 3, 8'h10, 32'h55));
    bad++;
    steps::send_packet(steps::make_packet(PKT_WRITE, 0, 0, 0, REG_WINDOW, 32'h55), 31);
    bad++;
    steps::send_packet(steps::make_packet(PKT_WRITE, 0, 0, 0, REG_WINDOW, 32'h55), 33);
    bad++;
    steps::core_cycles(20);
    steps::check_reg(REG_WINDOW, 256, "WINDOW after bad packets");
    steps::check_reg(REG_BAD_PACKETS, bad, "BAD_PACKETS");
    steps::check_reg(REG_IRQ_STATUS, 32'h30, "IRQ_STATUS after bad packets");
    steps::reg_write(REG_IRQ_MASK, 32'h20);
    if (error_irq !== 1'b1) steps::fail("error_irq low with a bad packet unmasked");
    steps::reg_write(REG_IRQ_STATUS, 32'h20);
    if (error_irq !== 1'b0) steps::fail("error_irq high after clearing the bad-packet bit");
    steps::reg_write(REG_IRQ_MASK, 32'h0);

    // Six reads while answers wait behind pause
    while (in_frame) @(posedge core_clk);
    uplink_pause = 1;
    pause_raised_time = $realtime;
    pause_active = 1;
    steps::core_cycles(100);
    for (int n = 0; n < 6; n++) steps::post_read(REG_ID, tags[n]);
    steps::time_sync_offset(0);
    steps::send_packet(steps::make_packet(PKT_WRITE, 0, 0, 0, REG_IRQ_MASK, 32'h40));
    steps::core_cycles(40);
    if (error_irq !== 1'b1) steps::fail("error_irq low with a dropped read unmasked");
    steps::wait_until($realtime + 2000.0);
    if (words_after_pause > 40) steps::fail($sformatf("%0d uplink words after pause was raised", words_after_pause));
    pause_active = 0;
    uplink_pause = 0;
    for (int n = 0; n < 4; n++) begin
      steps::wait_answer(tags[n], data);
      if (data !== 32'h5EB00001) steps::fail($sformatf("queued read %0d answered 0x%08h", n, data));
    end
    steps::core_cycles(100);
    steps::check_reg(REG_READS_DROPPED, 2, "READS_DROPPED");
    if (reads_skipped != 2) steps::fail($sformatf("%0d reads skipped, expected 2", reads_skipped));
    reads_skipped = 0;
    steps::check_reg(REG_IRQ_STATUS, 32'h50, "IRQ_STATUS after dropped reads");
    steps::check_reg(REG_IRQ_MASK, 32'h40, "IRQ_MASK written while answers waited");
    steps::reg_write(REG_IRQ_MASK, 32'h0);

    // Counters and their clear
    steps::check_reg(REG_CLUSTERS_OUT, received_clusters, "CLUSTERS_OUT");
    steps::check_reg(REG_DROP_LATE, 0, "DROP_LATE");
    steps::check_reg(REG_LINK_HITS + 0, steps::sent_on_link(0, 0), "LINK_HITS[0]");
    steps::check_reg(REG_LINK_HITS + 6, steps::sent_on_link(6, 0), "LINK_HITS[6]");
    steps::reg_write(REG_COUNTER_CLEAR, 1);
    steps::check_reg(REG_CLUSTERS_OUT, 0, "CLUSTERS_OUT after clear");
    steps::check_reg(REG_BAD_PACKETS, 0, "BAD_PACKETS after clear");
    steps::check_reg(REG_READS_DROPPED, 0, "READS_DROPPED after clear");
    steps::check_reg(REG_LINK_HITS + 0, 0, "LINK_HITS[0] after clear");
    steps::check_reg(REG_SYNC_STEPS, 0, "SYNC_STEPS after clear");
    steps::check_reg(REG_IRQ_STATUS, 32'h50, "IRQ_STATUS kept by the counter clear");

    // Table writes that meet reads
    table_writes_in_stream();
    walk_writes_at_full_close_rate();
    steps::check_reg(REG_DROP_LATE, 0, "DROP_LATE after the table writes");
    steps::check_reg(REG_DROP_EARLY, 0, "DROP_EARLY after the table writes");
    steps::check_reg(REG_DROP_OVERFLOW, 0, "DROP_OVERFLOW after the table writes");
    walk_writes_behind_full_queue();
    short_runs();
  endtask

  // Table writes while every link streams hits of the crystal being written
  // Each link sends a hit of its own crystal in every word slot, all in walk bin
  // 20, while packets rewrite the crystals' energy and time words and the bin's
  // walk word in turn. Each version of a word has its own offset, skew or walk
  // value, so every cluster shows which word of each table it got. By the
  // interface document that is no older than the last write whose packet ended
  // more than 12 core cycles before the hit's word ended, and no newer than the
  // last whose packet had begun by then, or for the walk word, had ended before
  // the cluster left. A hit never gets an older word than the hit of its crystal
  // before it, nor a cluster an older walk word than the cluster before it.
  task automatic table_writes_in_stream();
    localparam int Bin = 20;
    localparam int Channel = 18;
    localparam int PerLink = 80;
    localparam int Packets = 48;
    localparam int Age = 24000;
    int energy = 16 * Bin;
    int stream [8][$];
    int version [3][8];
    table_packet_t writes [$];
    int energy_version [int];
    int time_version [int];
    int mark;
    int last_walk = 0;
    int met = 0;
    longint base;

    phase++;
    lenient = 1;
    unmatched.delete();
    mark = received_log.size();

    // Version 0 of every word, then both enables
    for (int link = 0; link < 8; link++) begin
      int word = (link * 64 + Channel) / 2;
      steps::table_write(TABLE_CAL_E, word, 1, {16'h0, 8'd64, 8'd0});
      steps::table_write(TABLE_CAL_T, word, 1, 32'h0);
      for (int t = 0; t < 3; t++) version[t][link] = 0;
    end
    steps::table_write(TABLE_WALK, Bin, 1, 32'h0);
    steps::reg_write(REG_CONTROL, 32'h3FF);

    // A hit in every word slot of every link, 8,000 units apart, each link in
    // slots of its own
    base = steps::local_at(steps::word_end(0, 0)) - Age;
    for (int link = 0; link < 8; link++) begin
      for (int k = 0; k < PerLink; k++) begin
        int index = steps::raw_hit(link * 64 + Channel, base + 8000 * (k + k / 7) + 1000 * link, energy);
        steps::queue_hit(index, $realtime);
        stream[link].push_back(index);
      end
      if (stream[link].size() != PerLink) steps::fail($sformatf("bench error: %0d stream hits on link %0d", stream[link].size(), link));
    end
    steps::wait_until($realtime + 1000.0);

    // Energy word, time word and walk word in turn, one link after another
    for (int n = 0; n < Packets; n++) begin
      int table_index = n % 3;
      int link = (table_index == TABLE_WALK) ? 0 : (n / 3) % 8;
      int address = (table_index == TABLE_WALK) ? Bin : (link * 64 + Channel) / 2;
      int v = ++version[table_index][link];
      logic [15:0] value;
      case (table_index)
        TABLE_CAL_E: value = {8'd64, 8'(v % 16)};
        TABLE_CAL_T: value = 16'(32 * (v % 16));
        default: value = 16'(v % 16);
      endcase
      steps::table_write(table_index, address, 1, {16'h0, value});
      writes.push_back('{table_index, link, first_bit_time, last_bit_time});
    end

    // Every hit sent and its cluster received
    begin
      realtime limit = $realtime + 30000.0;
      while (received_log.size() - mark < 8 * PerLink && $realtime < limit) steps::core_cycles(64);
    end
    steps::core_cycles(200);
    if (received_log.size() - mark != 8 * PerLink) steps::fail($sformatf("table writes in the stream: %0d clusters for %0d hits", received_log.size() - mark, 8 * PerLink));

    // Words of each cluster against the writes around its hit
    for (int n = mark; n < received_log.size(); n++) begin
      logic [47:0] word = received_log[n];
      int crystal = int'(word[47:39]);
      int link = crystal / 64;
      int offset = int'(word[38:27]) - energy;
      int index = -1;
      int difference = 0;
      int skew_step;
      int walk_value;
      realtime ended;
      int low;
      int high;
      int v;
      if (crystal % 64 != Channel || word[2:0] != 3'd1) begin
        steps::fail($sformatf("table writes in the stream: cluster not from the stream, %s", steps::describe(word)));
        continue;
      end
      foreach (stream[link][k]) begin
        int d = int'($signed(24'(word[26:3] - hits[stream[link][k]].time_raw[23:0])));
        if (d >= -15 && d <= 495) begin
          index = stream[link][k];
          difference = d;
        end
      end
      skew_step = (difference + 15) / 32;
      walk_value = 32 * skew_step - difference;
      if (index < 0 || offset < 0 || offset > 15 || skew_step > 15 || walk_value < 0 || walk_value > 15) begin
        steps::fail($sformatf("table writes in the stream: cluster with coefficients of no written word, %s", steps::describe(word)));
        continue;
      end
      if (energy_version.exists(index)) steps::fail($sformatf("table writes in the stream: two clusters of one hit, %s", steps::describe(word)));
      ended = hits[index].end_time;

      // Energy word
      low = steps::writes_before(writes, TABLE_CAL_E, link, BEFORE_EFFECT, ended);
      high = steps::writes_before(writes, TABLE_CAL_E, link, BEFORE_FIRST_BIT, ended);
      v = steps::version_in(low, high, offset);
      if (v < 0) steps::fail($sformatf("table writes in the stream: crystal %0d got energy word %0d mod 16, versions %0d to %0d allowed", crystal, offset, low, high));
      energy_version[index] = v;
      if (high > low) met++;

      // Time word
      low = steps::writes_before(writes, TABLE_CAL_T, link, BEFORE_EFFECT, ended);
      high = steps::writes_before(writes, TABLE_CAL_T, link, BEFORE_FIRST_BIT, ended);
      v = steps::version_in(low, high, skew_step);
      if (v < 0) steps::fail($sformatf("table writes in the stream: crystal %0d got time word %0d mod 16, versions %0d to %0d allowed", crystal, skew_step, low, high));
      time_version[index] = v;
      if (high > low) met++;

      // Walk word, in uplink order
      low = steps::writes_before(writes, TABLE_WALK, 0, BEFORE_EFFECT, ended);
      high = steps::writes_before(writes, TABLE_WALK, 0, BEFORE_LAST_BIT, received_time[n]);
      v = steps::version_in(low, high, walk_value);
      if (v < 0) steps::fail($sformatf("table writes in the stream: walk word %0d mod 16, versions %0d to %0d allowed", walk_value, low, high));
      else if (v < last_walk) steps::fail($sformatf("table writes in the stream: walk word version %0d after version %0d", v, last_walk));
      else last_walk = v;
    end

    // Hits of one crystal in link order
    for (int link = 0; link < 8; link++) begin
      int last_energy = 0;
      int last_time = 0;
      foreach (stream[link][k]) begin
        int index = stream[link][k];
        if (!energy_version.exists(index)) continue;
        if (energy_version[index] < last_energy || time_version[index] < last_time) steps::fail($sformatf("table writes in the stream: link %0d hit %0d went back to an older word", link, k));
        if (energy_version[index] > last_energy) last_energy = energy_version[index];
        if (time_version[index] > last_time) last_time = time_version[index];
      end
    end
    unmatched.delete();
    lenient = 0;
    steps::note($sformatf("table writes in the stream: %0d clusters, %0d calibration reads inside a write's window, last walk version %0d", received_log.size() - mark, met, last_walk));
  endtask

  // Walk writes while clusters close in every cycle
  // With the local time held, four hits in each of 120 slots wait in the reorder
  // buffer. A lower drain delay then releases them one a cycle, each its own
  // cluster with a zero window, and six walk writes follow back to back while the
  // walk queue is full. The output FIFO overflows meanwhile, which costs clusters
  // but not the order of those sent. Clusters leave with walk words in write
  // order, and a hit sent after the writes gets the last word.
  task automatic walk_writes_at_full_close_rate();
    localparam int Bin = 40;
    localparam int Channel = 27;
    localparam int Slots = 120;
    localparam int Ahead = 60;
    // Six writes, or the count given by +walk_writes
    int write_count = 6;
    int energy = 16 * Bin + 5;
    logic [23:0] running_increment = increment;
    logic [31:0] held;
    logic [31:0] out_before;
    logic [23:0] drain_time;
    int burst [$];
    int hit_at [longint];
    bit seen [int];
    table_packet_t writes [$];
    int mark;
    int last_version = 0;
    int received = 0;
    case_hit_t list [$];
    case_cluster_t want [$];

    void'($value$plusargs("walk_writes=%d", write_count));
    phase++;
    steps::reg_read(REG_CLUSTERS_OUT, out_before);
    steps::reg_write(REG_CONTROL, 32'h2FF);
    steps::table_write(TABLE_WALK, Bin, 1, 32'h0);
    steps::reg_write(REG_WINDOW, 0);
    steps::reg_write(REG_TIME_INCREMENT, 32'h0);
    steps::reg_read(REG_LOCAL_TIME, held);
    drain_time = held[23:0] - 24'd57000;

    // Four hits a slot, the links in turn, all waiting for a drain that stands
    lenient = 1;
    unmatched.delete();
    mark = received_log.size();
    for (int s = 0; s < Slots; s++) begin
      for (int m = 0; m < 4; m++) begin
        int link = (4 * s + m) % 8;
        logic [15:0] slot = drain_time[23:8] + 16'(Ahead + s);
        logic [23:0] when = {slot, 8'(16 + 60 * m)};
        int index = steps::raw_hit(link * 64 + Channel, longint'(when), energy);
        steps::queue_hit(index, $realtime);
        burst.push_back(index);
        hit_at[(longint'(link * 64 + Channel) << 24) + longint'(when)] = index;
      end
    end
    foreach (burst[n]) begin
      while (hits[burst[n]].end_time == 0) steps::core_cycles(64);
    end
    steps::wait_until($realtime + 1000.0);
    if (received_log.size() != mark) steps::fail("walk writes: clusters left a buffer whose drain stands");

    // Release at one record a cycle, then the walk writes back to back
    steps::send_packet(steps::make_packet(PKT_WRITE, 0, 0, 0, REG_DRAIN_DELAY, 57000 - 256 * (Ahead + Slots + 4)));
    for (int v = 1; v <= write_count; v++) begin
      steps::table_write(TABLE_WALK, Bin, 1, {16'h0, 16'(7 * v)});
      writes.push_back('{TABLE_WALK, 0, first_bit_time, last_bit_time});
    end

    // The output FIFO drains at one cluster in 64 ns
    begin
      int last = received_log.size();
      int quiet = 0;
      while (quiet < 2) begin
        steps::wait_until($realtime + 2000.0);
        if (received_log.size() == last) quiet++;
        else quiet = 0;
        last = received_log.size();
      end
    end

    // Clusters sent, each with a walk word no older than the one before
    for (int n = mark; n < received_log.size(); n++) begin
      logic [47:0] word = received_log[n];
      longint crystal = longint'(word[47:39]);
      int version = -1;
      int index = -1;
      for (int v = 0; v <= write_count; v++) begin
        logic [23:0] raw = word[26:3] + 24'(7 * v);
        longint key = (crystal << 24) + longint'(raw);
        if (hit_at.exists(key)) begin
          version = v;
          index = hit_at[key];
        end
      end
      if (version < 0 || word[38:27] != 12'(energy) || word[2:0] != 3'd1) begin
        steps::fail($sformatf("walk writes: cluster not from the burst or with no written walk word, %s", steps::describe(word)));
        continue;
      end
      if (seen.exists(index)) steps::fail($sformatf("walk writes: two clusters of one hit, %s", steps::describe(word)));
      seen[index] = 1;
      if (version < last_version) steps::fail($sformatf("walk writes: walk word version %0d after version %0d", version, last_version));
      if (version > steps::writes_before(writes, TABLE_WALK, 0, BEFORE_LAST_BIT, received_time[n])) steps::fail($sformatf("walk writes: walk word version %0d left before its packet ended", version));
      if (version > last_version) last_version = version;
      received++;
    end
    steps::check_reg(REG_CLUSTERS_DROPPED, 4 * Slots - received, "CLUSTERS_DROPPED after the walk writes");
    steps::check_reg(REG_CLUSTERS_OUT, out_before + received, "CLUSTERS_OUT after the walk writes");
    unmatched.delete();
    lenient = 0;
    steps::note($sformatf("walk writes: %0d of %0d clusters sent, last walk version seen %0d", received, 4 * Slots, last_version));

    // Time running again, then a hit that must get the last walk word
    steps::reg_write(REG_DRAIN_DELAY, 57000);
    steps::reg_write(REG_TIME_INCREMENT, {8'h00, running_increment});
    steps::reg_write(REG_WINDOW, 256);
    steps::time_sync(24'(steps::random_range(24'h100000, 24'hA00000)));
    list = '{steps::hit_at(5, 5, 100, energy)};
    want = '{steps::cluster_at(5, 5, energy, 1)};
    steps::run_case("hit after walk writes that met a full queue gets the last walk word", list, want);
    steps::wait_clusters(5000.0, "walk writes");
    steps::reg_write(REG_CONTROL, 32'h0FF);
  endtask

  // Walk writes and reads behind a backlog that a legal TIME_INCREMENT releases
  // With the local time held, four lone hits wait in each of the 256 slots of the
  // reorder buffer. TIME_INCREMENT = 0xFFFFFF then makes about a slot due in every
  // cycle, so records reach the clusterer at one a cycle and the walk queue stays
  // full, while six walk writes to six bins and two reads follow the write with
  // one downlink clock between packets. Each packet acts once and in order: both
  // reads are answered with their own tags, no packet is counted as bad and no
  // read as dropped, every hit leaves in a cluster or is counted at the full
  // output FIFO, the burst's bin changes walk word once in uplink order, and hits
  // sent afterwards get all six new words.
  task automatic walk_writes_behind_full_queue();
    localparam int Channel = 45;
    localparam int FirstBin = 50;
    localparam int Slots = 256;
    int energy = 16 * FirstBin + 9;
    logic [15:0] old_words [6];
    logic [15:0] new_words [6];
    logic [23:0] running_increment = increment;
    logic [23:0] held;
    logic [15:0] first_slot;
    logic [31:0] data;
    logic [31:0] earlier [int];
    int addresses [$] = '{REG_BAD_PACKETS, REG_READS_DROPPED, REG_CLUSTERS_DROPPED, REG_CLUSTERS_OUT, REG_DROP_LATE, REG_DROP_EARLY, REG_DROP_OVERFLOW, REG_DROP_SYNC};
    int burst [$];
    int hit_at [longint];
    bit seen [int];
    logic [63:0] packets [$];
    realtime firsts [$];
    realtime lasts [$];
    table_packet_t writes [$];
    int tag_increment;
    int tag_id;
    int skipped = reads_skipped;
    int mark;
    int last_version = 0;
    int received = 0;
    case_hit_t list [$];
    case_cluster_t want [$];

    // Old words of six bins, walk enabled, counters before
    phase++;
    steps::reg_write(REG_CONTROL, 32'h2FF);
    for (int b = 0; b < 6; b++) begin
      old_words[b] = 16'(-40 - 20 * b);
      new_words[b] = 16'(90 + 30 * b);
      steps::table_write(TABLE_WALK, FirstBin + b, 1, {16'h0, old_words[b]});
    end
    foreach (addresses[n]) steps::reg_read(addresses[n], earlier[addresses[n]]);

    // Local time held after a sync, so the drain stands at the sync's target
    steps::reg_write(REG_TIME_INCREMENT, 32'h0);
    held = 24'(steps::local_at($realtime) + 24'h400000);
    steps::send_packet(steps::make_packet(PKT_SYNC, 0, 0, 0, 0, {8'h00, held}));
    steps::core_cycles(16);
    steps::check_reg(REG_LOCAL_TIME, {8'h00, held}, "LOCAL_TIME held by a zero increment");
    first_slot = 16'((held - 24'd57000) >> 8);

    // Four lone hits in each of the 256 slots from the drain point on
    lenient = 1;
    unmatched.delete();
    mark = received_log.size();
    for (int s = 0; s < Slots; s++) begin
      for (int m = 0; m < 4; m++) begin
        int link = (4 * s + m) % 8;
        logic [15:0] slot = first_slot + 16'(s);
        logic [23:0] when = {slot, 8'(16 + 60 * m)};
        int index = steps::raw_hit(link * 64 + Channel, longint'(when), energy);
        steps::queue_hit(index, $realtime);
        burst.push_back(index);
        hit_at[(longint'(link * 64 + Channel) << 24) + longint'(when)] = index;
      end
    end
    foreach (burst[n]) begin
      while (hits[burst[n]].end_time == 0) steps::core_cycles(64);
    end
    steps::wait_until($realtime + 1000.0);
    if (received_log.size() != mark) steps::fail("walk writes behind a full queue: clusters left a buffer whose drain stands");

    // TIME_INCREMENT, six walk writes and two reads, one low clock apart
    tag_increment = next_tag;
    next_tag = (next_tag % 255) + 1;
    tag_id = next_tag;
    next_tag = (next_tag % 255) + 1;
    answer_data.delete(tag_increment);
    answer_data.delete(tag_id);
    reads_pending.push_back('{tag_increment, REG_TIME_INCREMENT});
    reads_pending.push_back('{tag_id, REG_ID});
    packets.push_back(steps::make_packet(PKT_WRITE, 0, 0, 0, REG_TIME_INCREMENT, 32'h00FFFFFF));
    for (int b = 0; b < 6; b++) packets.push_back(steps::make_packet(PKT_TABLE, 0, TABLE_WALK, 1, FirstBin + b, {16'h0, new_words[b]}));
    packets.push_back(steps::make_packet(PKT_READ, tag_increment, 0, 0, REG_TIME_INCREMENT, 32'h0));
    packets.push_back(steps::make_packet(PKT_READ, tag_id, 0, 0, REG_ID, 32'h0));
    steps::send_burst(packets, firsts, lasts);
    for (int n = 1; n < packets.size(); n++) begin
      if (firsts[n] - lasts[n - 1] > 2.5 * downlink_period) steps::fail("bench error: burst packets more than one low clock apart");
    end
    steps::note_write(REG_TIME_INCREMENT, 32'h00FFFFFF);
    for (int b = 0; b < 6; b++) walk_table[FirstBin + b] = new_words[b];
    writes.push_back('{TABLE_WALK, 0, firsts[1], lasts[1]});

    // Both reads answered once, with their own tags and values
    steps::wait_answer(tag_increment, data);
    if (data !== 32'h00FFFFFF) steps::fail($sformatf("walk writes behind a full queue: TIME_INCREMENT read 0x%08h after the burst", data));
    steps::wait_answer(tag_id, data);
    if (data !== 32'h5EB00001) steps::fail($sformatf("walk writes behind a full queue: ID read 0x%08h after the burst", data));
    if (reads_skipped != skipped) steps::fail($sformatf("walk writes behind a full queue: %0d reads skipped", reads_skipped - skipped));

    // Release and output FIFO drain
    begin
      int last = received_log.size();
      int quiet = 0;
      while (quiet < 2) begin
        steps::wait_until($realtime + 2000.0);
        if (received_log.size() == last) quiet++;
        else quiet = 0;
        last = received_log.size();
      end
    end

    // Clusters of the burst, the first bin's word changing once in uplink order
    for (int n = mark; n < received_log.size(); n++) begin
      logic [47:0] word = received_log[n];
      longint crystal = longint'(word[47:39]);
      int version = -1;
      int index = -1;
      for (int v = 0; v < 2; v++) begin
        logic [23:0] raw = word[26:3] + ((v == 0) ? 24'(signed'(old_words[0])) : 24'(signed'(new_words[0])));
        longint key = (crystal << 24) + longint'(raw);
        if (hit_at.exists(key)) begin
          version = v;
          index = hit_at[key];
        end
      end
      if (version < 0 || word[38:27] != 12'(energy) || word[2:0] != 3'd1) begin
        steps::fail($sformatf("walk writes behind a full queue: cluster not from the burst or with no written walk word, %s", steps::describe(word)));
        continue;
      end
      if (seen.exists(index)) steps::fail($sformatf("walk writes behind a full queue: two clusters of one hit, %s", steps::describe(word)));
      seen[index] = 1;
      if (version < last_version) steps::fail("walk writes behind a full queue: old walk word after the new one");
      if (version > steps::writes_before(writes, TABLE_WALK, 0, BEFORE_LAST_BIT, received_time[n])) steps::fail("walk writes behind a full queue: new walk word before its packet ended");
      if (version > last_version) last_version = version;
      received++;
    end

    // Every hit in a cluster or counted at the full output FIFO, no packet lost
    steps::check_reg(REG_CLUSTERS_DROPPED, earlier[REG_CLUSTERS_DROPPED] + Slots * 4 - received, "CLUSTERS_DROPPED after the walk writes behind a full queue");
    steps::check_reg(REG_CLUSTERS_OUT, earlier[REG_CLUSTERS_OUT] + received, "CLUSTERS_OUT after the walk writes behind a full queue");
    steps::check_reg(REG_BAD_PACKETS, earlier[REG_BAD_PACKETS], "BAD_PACKETS after the walk writes behind a full queue");
    steps::check_reg(REG_READS_DROPPED, earlier[REG_READS_DROPPED], "READS_DROPPED after the walk writes behind a full queue");
    steps::check_reg(REG_DROP_LATE, earlier[REG_DROP_LATE], "DROP_LATE after the walk writes behind a full queue");
    steps::check_reg(REG_DROP_EARLY, earlier[REG_DROP_EARLY], "DROP_EARLY after the walk writes behind a full queue");
    steps::check_reg(REG_DROP_OVERFLOW, earlier[REG_DROP_OVERFLOW], "DROP_OVERFLOW after the walk writes behind a full queue");
    steps::check_reg(REG_DROP_SYNC, earlier[REG_DROP_SYNC], "DROP_SYNC after the walk writes behind a full queue");
    unmatched.delete();
    lenient = 0;
    steps::note($sformatf("walk writes behind a full queue: %0d of %0d clusters sent, new word of bin %0d seen: %0d", received, Slots * 4, FirstBin, last_version));

    // Time running again, then a hit in each of the six bins
    steps::reg_write(REG_TIME_INCREMENT, {8'h00, running_increment});
    steps::time_sync(24'(steps::random_range(24'h100000, 24'hA00000)));
    list.delete();
    want.delete();
    for (int b = 0; b < 6; b++) begin
      list.push_back(steps::hit_at(1 + 8 * (b / 4), 1 + 8 * (b % 4), 20 + 300 * b, 16 * (FirstBin + b) + 3));
      want.push_back(steps::cluster_at(1 + 8 * (b / 4), 1 + 8 * (b % 4), 16 * (FirstBin + b) + 3, 1));
    end
    steps::run_case("hits after the burst get the six walk words written behind the full queue", list, want);
    steps::wait_clusters(5000.0, "walk writes behind a full queue");
    steps::reg_write(REG_CONTROL, 32'h0FF);
  endtask

  // Waits for a downlink_clk rising edge in a given third of the core period
  // after a core_clk rising edge. The downlink edges step through the thirds in
  // turn, so one is found within four clocks.
  task automatic downlink_edge_in_third(int third);
    realtime core_edge;
    realtime offset;
    @(posedge core_clk);
    core_edge = $realtime;
    repeat (6) begin
      @(posedge downlink_clk);
      offset = $realtime - core_edge;
      while (offset >= core_period) offset -= core_period;
      if (offset >= third * core_period / 3.0 && offset < (third + 1) * core_period / 3.0) return;
    end
    steps::fail($sformatf("bench error: no downlink_clk edge in third %0d of the core period", third));
  endtask

  // Short runs of downlink_valid next to good packets
  // A run of downlink_valid that is not 32 clocks long is dropped and counted as
  // a bad packet, and one low clock between runs is the only spacing rule. A
  // write to IRQ_MASK is followed after 1 to 3 low clocks by a run of 1 to 6
  // clocks, and BAD_PACKETS and IRQ_STATUS are read after each. The downlink
  // edges fall in another third of the core period from one run length to the
  // next, and the one-clock gaps are sent once more in the next third. Each
  // short run counts once and sets IRQ_STATUS bit 5. IRQ_MASK alternates between
  // 0x20 and 0, so error_irq shows that each write acted. After a quiet downlink
  // two short runs one low clock apart count twice, and a write one low clock
  // behind them acts.
  task automatic short_runs();
    localparam int Wait = 4;
    logic [63:0] bad_run = steps::make_packet(PKT_WRITE, 0, 0, 0, REG_WINDOW, 32'h55);
    logic [63:0] packets [$];
    int clocks [$];
    int gaps [$];
    realtime firsts [$];
    realtime lasts [$];
    int tag_bad;
    int tag_other;
    logic [31:0] bad;
    logic [31:0] data;
    logic [31:0] mask = 0;
    bit flagged = 0;
    string where;
    steps::reg_read(REG_BAD_PACKETS, bad);

    // Bit 5 cleared, the write, its gap and the short run, then both registers
    for (int gap = 1; gap <= 3; gap++) begin
      for (int run = 1; run <= 6; run++) begin
        int third = (gap + run) % 3;
        where = $sformatf("short run of %0d clocks %0d low clocks behind a write, edges in third %0d", run, gap, third);
        mask ^= 32'h20;
        packets.delete();
        packets.push_back(steps::make_packet(PKT_WRITE, 0, 0, 0, REG_IRQ_STATUS, 32'h20));
        packets.push_back(steps::make_packet(PKT_WRITE, 0, 0, 0, REG_IRQ_MASK, mask));
        packets.push_back(bad_run);
        packets.push_back(steps::read_packet(REG_BAD_PACKETS, tag_bad));
        packets.push_back(steps::read_packet(REG_IRQ_STATUS, tag_other));
        clocks = '{32, 32, run, 32, 32};
        gaps = '{1, 1, gap, Wait, 1};
        downlink_edge_in_third(third);
        steps::send_runs(packets, clocks, gaps, firsts, lasts);
        if (firsts[2] - lasts[1] < (gap + 0.5) * downlink_period || firsts[2] - lasts[1] > (gap + 1.5) * downlink_period) steps::fail($sformatf("bench error: %s sent %0.1f ns after the write", where, firsts[2] - lasts[1]));
        steps::wait_answer(tag_bad, data);
        if (data !== bad + 1) steps::fail($sformatf("%s: BAD_PACKETS went from %0d to %0d, expected %0d", where, bad, data, bad + 1));
        bad = data;
        steps::wait_answer(tag_other, data);
        flagged = data[5];
        if (data[5] !== 1'b1) steps::fail($sformatf("%s: IRQ_STATUS 0x%08h without bit 5", where, data));
        else if (error_irq !== mask[5]) steps::fail($sformatf("%s: error_irq %b with IRQ_STATUS bit 5 set after IRQ_MASK was written to 0x%02h", where, error_irq, mask));
      end
    end

    // One-clock gaps again, each in the next third, counted together
    for (int run = 1; run <= 6; run++) begin
      int third = (2 + run) % 3;
      where = $sformatf("short run of %0d clocks 1 low clock behind a write, edges in third %0d", run, third);
      mask ^= 32'h20;
      packets = '{steps::make_packet(PKT_WRITE, 0, 0, 0, REG_IRQ_MASK, mask), bad_run};
      clocks = '{32, run};
      gaps = '{1, 1};
      downlink_edge_in_third(third);
      steps::send_runs(packets, clocks, gaps, firsts, lasts);
      if (firsts[1] - lasts[0] > 2.5 * downlink_period) steps::fail($sformatf("bench error: %s more than one low clock behind the write", where));
      steps::core_cycles(16);
      if (flagged && error_irq !== mask[5]) steps::fail($sformatf("%s: error_irq %b with IRQ_STATUS bit 5 set after IRQ_MASK was written to 0x%02h", where, error_irq, mask));
    end
    steps::reg_read(REG_BAD_PACKETS, data);
    if (data !== bad + 6) steps::fail($sformatf("six short runs 1 low clock behind a write in the next third: BAD_PACKETS went from %0d to %0d, expected %0d", bad, data, bad + 6));
    bad = data;

    // Two short runs one low clock apart after a quiet downlink, then a write
    for (int run = 1; run <= 3; run++) begin
      where = $sformatf("two short runs of %0d clocks one low clock apart", run);
      mask = 32'h100 >> run;
      steps::wait_until($realtime + 2000.0);
      packets.delete();
      packets.push_back(bad_run);
      packets.push_back(bad_run);
      packets.push_back(steps::make_packet(PKT_WRITE, 0, 0, 0, REG_IRQ_MASK, mask));
      packets.push_back(steps::read_packet(REG_BAD_PACKETS, tag_bad));
      packets.push_back(steps::read_packet(REG_IRQ_MASK, tag_other));
      clocks = '{run, run, 32, 32, 32};
      gaps = '{1, 1, 1, Wait, 1};
      steps::send_runs(packets, clocks, gaps, firsts, lasts);
      if (firsts[1] - lasts[0] > 2.5 * downlink_period || firsts[2] - lasts[1] > 2.5 * downlink_period) steps::fail($sformatf("bench error: %s more than one low clock apart", where));
      steps::wait_answer(tag_bad, data);
      if (data !== bad + 2) steps::fail($sformatf("%s: BAD_PACKETS went from %0d to %0d, expected %0d", where, bad, data, bad + 2));
      bad = data;
      steps::wait_answer(tag_other, data);
      if (data !== mask) steps::fail($sformatf("%s: IRQ_MASK reads 0x%08h after the write one low clock behind them, expected 0x%08h", where, data, mask));
    end
    steps::reg_write(REG_IRQ_MASK, 32'h0);
  endtask

  task automatic test_uplink();
    traffic_t t;
    realtime start;
    int tag_level;
    int tag_dropped;
    logic [31:0] data;
    int dropped;
    int all_clusters;
    logic [47:0] words [$];
    cluster_t clusters [$];
    int indices [$];
    start_chip(24'(steps::random_range(24'h100000, 24'hA00000)));
    phase = 1;
    start = $realtime + 300.0;
    t = steps::default_traffic(start, 51);
    t.max_group = 1;
    void'(steps::plan_traffic(t));
    steps::phase_order(1, 0, indices);
    steps::model_words(indices, 0, window, words, clusters);
    all_clusters = words.size();
    lenient = 1;
    unmatched.delete();

    // Pause for 26 us at the full rate of single hits
    steps::wait_until(start + 3000.0);
    uplink_pause = 1;
    pause_raised_time = $realtime;
    words_after_pause = 0;
    pause_active = 1;
    steps::wait_until(start + 27500.0);
    steps::post_read(REG_FIFO_LEVEL, tag_level);
    steps::post_read(REG_CLUSTERS_DROPPED, tag_dropped);
    steps::wait_until(start + 29000.0);
    if (words_after_pause > 40) steps::fail($sformatf("%0d words after pause was raised", words_after_pause));
    pause_active = 0;
    frame_record.delete();
    record_frames = 1;
    uplink_pause = 0;
    steps::wait_answer(tag_level, data);
    if (data !== 256) steps::fail($sformatf("FIFO_LEVEL read %0d while paused, expected 256", data));
    steps::wait_answer(tag_dropped, data);
    if (data == 0) steps::fail("no cluster dropped during the long pause");
    steps::wait_until(start + 33000.0);
    begin
      int full = 0;
      for (int n = 0; n < frame_record.size() && n < 12; n++) begin
        if (n < 2 && frame_record[n] != 0) steps::fail("answers were not sent first after pause");
        if (n >= 2 && frame_record[n] != 8) steps::fail($sformatf("frame %0d after pause holds %0d clusters with the FIFO full", n, frame_record[n]));
      end
    end
    record_frames = 0;

    // Drain, then check what arrived against what was dropped
    begin
      int last = received_clusters;
      int quiet = 0;
      while (quiet < 3) begin
        steps::wait_until($realtime + 2000.0);
        if (received_clusters == last) quiet++;
        else quiet = 0;
        last = received_clusters;
      end
    end
    lenient = 0;
    dropped = all_clusters - steps::check_subset(words, "long pause", 0);
    steps::check_reg(REG_CLUSTERS_DROPPED, dropped, "CLUSTERS_DROPPED after the long pause");
    steps::check_reg(REG_CLUSTERS_OUT, received_clusters, "CLUSTERS_OUT after the long pause");
    steps::check_reg(REG_FIFO_LEVEL, 0, "FIFO_LEVEL after the drain");
    steps::check_reg(REG_IRQ_STATUS, 32'h18, "IRQ_STATUS after the long pause");
    steps::note($sformatf("long pause: %0d clusters, %0d dropped", all_clusters, dropped));

    // Short pauses at random moments
    phase = 2;
    start = $realtime + 300.0;
    t = steps::default_traffic(start, 16);
    void'(steps::plan_traffic(t));
    void'(steps::expect_phase(2, 0));
    while ($realtime < start + 13000.0) begin
      steps::wait_until($realtime + steps::random_range(100, 900));
      uplink_pause = 1;
      pause_raised_time = $realtime;
      words_after_pause = 0;
      pause_active = 1;
      steps::wait_until($realtime + steps::random_range(20, 600));
      if (words_after_pause > 40) steps::fail($sformatf("%0d words after pause was raised", words_after_pause));
      pause_active = 0;
      uplink_pause = 0;
    end
    steps::wait_clusters(10000.0, "short pauses");
    steps::check_reg(REG_CLUSTERS_OUT, received_clusters, "CLUSTERS_OUT");
  endtask

  task automatic test_link();
    traffic_t t;
    realtime start;
    int index;
    logic [31:0] data;
    int hits_two = 0;
    int hits_six = 0;
    start_chip(24'(steps::random_range(24'h100000, 24'hA00000)));
    steps::check_reg(REG_LINK_STATUS, 32'hFF, "LINK_STATUS after start");

    // Background traffic on links 0, 1, 4, 5 and 7
    phase = 1;
    start = $realtime + 300.0;
    t = steps::default_traffic(start, 40);
    t.links = 8'hB3;
    void'(steps::plan_traffic(t));
    void'(steps::expect_phase(1, 0));

    // Invalid words on link 3
    phase = 2;
    steps::queue_word(3, {6'd9, 24'h123456, 10'd1023}, $realtime);
    steps::queue_word(3, COMMA ^ 40'h0000100000, $realtime);
    index = steps::new_hit(crystal_at(3, 27), steps::local_at($realtime) - 8000, 321, next_group++);
    steps::queue_hit(index, $realtime);
    void'(steps::expect_phase(2, 0));
    phase = 5;

    // Sixteen words without a comma on link 2, then hits in search, then realignment at an odd bit
    steps::wait_until($realtime + 1000.0);
    auto_comma[2] = 0;
    for (int n = 0; n < 15; n++) begin
      index = steps::new_hit(crystal_at(2 + (n % 4), 18 + (n / 4)), steps::local_at($realtime + 400.0 * (n + 1)) - 5000, 100 + n, next_group++);
      steps::queue_hit(index, $realtime);
      hits_two++;
    end
    void'(steps::expect_phase(5, 0));
    steps::queue_word(2, {6'd20, 24'h0, 10'd1023}, $realtime);
    for (int n = 0; n < 3; n++) steps::queue_word(2, {6'(n + 40), 24'(steps::local_at($realtime + 7000.0) - 4000), 10'(500 + n)}, $realtime);
    steps::queue_idle(2, ENTRY_IDLE_BITS, $realtime, 1);
    steps::queue_word(2, COMMA, $realtime);
    steps::wait_until($realtime + 8500.0);
    auto_comma[2] = 1;
    phase = 6;
    for (int n = 0; n < 3; n++) begin
      index = steps::new_hit(crystal_at(3 + n, 20), steps::local_at($realtime) - 4000 + 30 * n + 2000 * n, 200 + n, next_group++);
      steps::queue_hit(index, $realtime);
      hits_two++;
    end
    void'(steps::expect_phase(6, 0));
    steps::wait_until($realtime + 2000.0);
    steps::check_reg(REG_LINK_STATUS, 32'h080004FF, "LINK_STATUS after invalid words and alignment loss", 32'hFFFFFFFF & ~32'h04000000);

    // Link 6 disabled, hits discarded, then enabled again
    steps::reg_write(REG_CONTROL, 32'hBF);
    steps::wait_until($realtime + 300.0);
    phase = 3;
    for (int n = 0; n < 4; n++) begin
      index = steps::new_hit(crystal_at(10 + n % 2, 18 + n), steps::local_at($realtime) - 4000 - 600 * n, 150, next_group++);
      steps::queue_hit(index, $realtime);
    end
    steps::wait_until($realtime + 2500.0);
    steps::check_reg(REG_LINK_STATUS, 32'hFF, "LINK_STATUS aligned with link 6 disabled", 32'hFF);
    steps::reg_write(REG_CONTROL, 32'hFF);
    phase = 4;
    for (int n = 0; n < 3; n++) begin
      index = steps::new_hit(crystal_at(12, 18 + 2 * n), steps::local_at($realtime) - 4000 + 3000 * n, 160, next_group++);
      steps::queue_hit(index, $realtime);
      hits_six++;
    end
    void'(steps::expect_phase(4, 0));
    steps::wait_until(start + 40 * 625.0 + 1000.0);
    steps::wait_clusters(8000.0, "link");
    steps::check_reg(REG_LINK_HITS + 2, hits_two, "LINK_HITS[2]");
    steps::check_reg(REG_LINK_HITS + 3, 1, "LINK_HITS[3]");
    steps::check_reg(REG_LINK_HITS + 6, hits_six, "LINK_HITS[6]");
    steps::check_reg(REG_LINK_HITS + 0, steps::sent_on_link(0, 0), "LINK_HITS[0]");
    steps::check_reg(REG_IRQ_STATUS, 32'h90, "IRQ_STATUS after alignment loss");
    steps::check_counters("link", received_clusters, 0, 0, 0, 0);
    counters_past_a_carry();
  endtask

  // Hits of one crystal in every word slot of a link, 8,000 units apart, each
  // its own cluster
  task automatic stream_on_link(int link, int count, longint base);
    for (int k = 0; k < count; k++) begin
      int index = steps::raw_hit(link * 64 + 18, base + 8000 * (k + k / 7) + 1000 * link, 300);
      steps::queue_hit(index, $realtime);
    end
  endtask

  // Waits until a number of clusters has arrived since a mark and the uplink is quiet
  task automatic wait_received(int mark, int count, string where);
    realtime limit = $realtime + 200000.0;
    while (received_log.size() - mark < count && $realtime < limit) steps::core_cycles(64);
    steps::core_cycles(200);
    if (received_log.size() - mark != count) steps::fail($sformatf("%s: %0d clusters, %0d expected", where, received_log.size() - mark, count));
  endtask

  // Counters past the carry out of their low byte, and across rst_n
  // LINK_HITS[2] and LINK_HITS[3] count past 256, then CLUSTERS_OUT is brought
  // to 255 modulo 256, where every flag of its low byte is set. After rst_n the
  // counters start again from 0, with no carry and no upper byte kept.
  task automatic counters_past_a_carry();
    localparam int PerLink = 260;
    logic [31:0] hits_two;
    logic [31:0] hits_three;
    logic [31:0] out_count;
    int top_up;
    int mark;
    case_hit_t list [$];
    case_cluster_t want [$];

    // Phases above the link run's own
    phase = 50;
    lenient = 1;
    unmatched.delete();
    steps::reg_read(REG_LINK_HITS + 2, hits_two);
    steps::reg_read(REG_LINK_HITS + 3, hits_three);
    mark = received_log.size();
    stream_on_link(2, PerLink, steps::local_at(steps::word_end(2, 0)) - 24000);
    stream_on_link(3, PerLink, steps::local_at(steps::word_end(2, 0)) - 24000);
    wait_received(mark, 2 * PerLink, "counters past a carry");
    steps::check_reg(REG_LINK_HITS + 2, hits_two + PerLink, "LINK_HITS[2] past 256");
    steps::check_reg(REG_LINK_HITS + 3, hits_three + PerLink, "LINK_HITS[3] past 256");

    // CLUSTERS_OUT to 255 modulo 256
    steps::reg_read(REG_CLUSTERS_OUT, out_count);
    top_up = (255 - int'(out_count[7:0])) % 256;
    mark = received_log.size();
    for (int link = 4; link < 8; link++) begin
      stream_on_link(link, top_up / 4 + ((link - 4 < top_up % 4) ? 1 : 0), steps::local_at(steps::word_end(4, 0)) - 24000);
    end
    wait_received(mark, top_up, "CLUSTERS_OUT brought to 255 modulo 256");
    steps::check_reg(REG_CLUSTERS_OUT, out_count + top_up, "CLUSTERS_OUT at 255 modulo 256");
    unmatched.delete();
    lenient = 0;
    steps::note($sformatf("counters: LINK_HITS[2] %0d, LINK_HITS[3] %0d, CLUSTERS_OUT %0d before rst_n", hits_two + PerLink, hits_three + PerLink, out_count + top_up));

    // rst_n, then three single hits on link 3
    while (in_frame) @(posedge core_clk);
    steps::reset_bench_config();
    start_chip(24'(steps::random_range(24'h100000, 24'hA00000)));
    list = '{steps::hit_at(2, 26, 0, 300), steps::hit_at(2, 26, 600, 310), steps::hit_at(2, 26, 1200, 320)};
    want = '{steps::cluster_at(2, 26, 300, 1), steps::cluster_at(2, 26, 310, 1), steps::cluster_at(2, 26, 320, 1)};
    steps::run_case("three hits after rst_n", list, want);
    steps::wait_clusters(5000.0, "counters after rst_n");
    steps::check_reg(REG_LINK_HITS + 2, 0, "LINK_HITS[2] after rst_n");
    steps::check_reg(REG_LINK_HITS + 3, 3, "LINK_HITS[3] after rst_n");
    steps::check_reg(REG_CLUSTERS_OUT, 3, "CLUSTERS_OUT after rst_n");
  endtask


  // Edges of the reorder window, evictions from every register, each link
  // soft reset alone, and the alignment-loss interrupt after a clear
  task automatic test_edges();
    case_hit_t list [$];
    case_cluster_t want [$];
    logic [31:0] data;
    logic [31:0] drops_before;
    int edge_hits [$];
    int edge_mode [$];
    start_chip(24'(steps::random_range(24'h100000, 24'hA00000)));

    // Four isolated hits in each of eight slots in a row: two evictions a slot
    for (int g = 0; g < 32; g++) begin
      int a = g % 4;
      int b = (g / 4) % 2;
      int c = g / 8;
      list.push_back(steps::hit_at(8 * b + 2 * c, 8 * a + 2 * c, 256 * (g / 4) + 10 + 60 * a, 200 + g));
      want.push_back(steps::cluster_at(8 * b + 2 * c, 8 * a + 2 * c, 200 + g, 1));
    end
    steps::run_case("four single hits in each of eight slots, two evictions a slot", list, want);
    steps::wait_clusters(8000.0, "evictions");
    if (model_evictions != 14) steps::fail($sformatf("bench model gives %0d evictions, the case expects 14", model_evictions));
    steps::check_reg(REG_CLUSTERS_EVICTED, model_evictions, "CLUSTERS_EVICTED after the eviction case");
    steps::check_reg(REG_CLUSTERS_OUT, received_clusters, "CLUSTERS_OUT after the eviction case");

    // Late edge and the early window in slots 16k, exact account of every hit
    phase = 20;
    lenient = 1;
    unmatched.delete();
    drops_before = 0;
    for (int address = REG_DROP_LATE; address <= REG_DROP_SYNC; address++) begin
      steps::reg_read(address, data);
      drops_before += data;
    end
    for (int burst = 0; burst < 6; burst++) begin
      steps::wait_until($realtime + 500.0);
      for (int link = 0; link < 8; link++) begin
        for (int k = 0; k < 6; k++) begin
          int mode = (k + burst + link) % 3;
          int index = steps::edge_hit(link, k, mode, 300 + 8 * k + link);
          if (index >= 0) begin
            edge_hits.push_back(index);
            edge_mode.push_back(mode);
          end
        end
      end
      steps::wait_until($realtime + 6.0 * 20.0 * 20.0 + 400.0);
    end
    steps::wait_until($realtime + 5000.0);
    steps::core_cycles(200);
    begin
      int delivered = 0;
      int dropped = 0;
      logic [31:0] drops_after = 0;
      foreach (edge_hits[n]) begin
        hit_t h = hits[edge_hits[n]];
        logic [47:0] word = {h.crystal[8:0], h.energy_cal[11:0], h.time_cal[23:0], 3'd1};
        longint at_pad = steps::local_at(h.end_time);
        longint slot_end = ((h.time_cal >>> 8) + 1) * 256;
        int found = -1;
        if (!h.sent) steps::fail("bench error: edge hit not sent");
        foreach (unmatched[m]) if (unmatched[m] == word && found < 0) found = m;
        if (found >= 0) begin
          unmatched.delete(found);
          delivered++;
          if (edge_mode[n] == 0 && at_pad - 57000 - slot_end > 1500) steps::fail($sformatf("hit of a slot drained %0d units before its word ended was delivered", at_pad - 57000 - slot_end));
        end else begin
          dropped++;
          if (edge_mode[n] != 0 && h.time_cal - at_pad < 7000) steps::fail($sformatf("hit %0d units ahead of the local time in slot index %0d lost", h.time_cal - at_pad, (h.time_cal >>> 8) & 255));
        end
      end
      if (unmatched.size() > 0) steps::fail($sformatf("%0d clusters not from edge hits, first %s", unmatched.size(), steps::describe(unmatched[0])));
      unmatched.delete();
      lenient = 0;
      for (int address = REG_DROP_LATE; address <= REG_DROP_SYNC; address++) begin
        steps::reg_read(address, data);
        drops_after += data;
      end
      if (drops_after - drops_before != dropped) steps::fail($sformatf("edge hits: %0d sent, %0d delivered, but the drop counters grew by %0d", edge_hits.size(), delivered, drops_after - drops_before));
      steps::note($sformatf("edge hits: %0d sent, %0d delivered, %0d dropped", edge_hits.size(), delivered, dropped));
    end
    steps::check_reg(REG_CLUSTERS_OUT, received_clusters, "CLUSTERS_OUT after the edge hits");
    steps::reg_write(REG_IRQ_STATUS, 32'h3);

    // An invalid word on every link, then each link soft reset alone clears its own flag
    for (int link = 0; link < 8; link++) steps::queue_word(link, {6'd5, 24'h0, 10'd1023}, $realtime);
    steps::wait_until($realtime + 1200.0);
    steps::check_reg(REG_LINK_STATUS, 32'hFF0000FF, "LINK_STATUS with an invalid word on every link");
    for (int link = 0; link < 8; link++) begin
      logic [7:0] remaining = 8'hFF << (link + 1);
      steps::reg_write(REG_SOFT_RESET, 32'h1 << link);
      steps::wait_until($realtime + 1500.0);
      steps::check_reg(REG_LINK_STATUS, {remaining, 24'h0000FF}, $sformatf("LINK_STATUS after the soft reset of link %0d", link));
    end
    steps::check_reg(REG_IRQ_STATUS, 32'h10, "IRQ_STATUS after the link resets");

    // Alignment lost on link 0: the interrupt bit stays clear after W1C until the next loss
    for (int round = 0; round < 2; round++) begin
      auto_comma[0] = 0;
      for (int n = 0; n < 17; n++) steps::queue_word(0, {6'd7, 24'(n), 10'd1023}, $realtime);
      steps::wait_until($realtime + 17 * 20.0 * 20.0 + 600.0);
      auto_comma[0] = 1;
      steps::wait_until($realtime + 1500.0);
      steps::check_reg(REG_LINK_STATUS, 32'h010001FF, $sformatf("LINK_STATUS after alignment loss %0d on link 0", round));
      steps::check_reg(REG_IRQ_STATUS, 32'h90, $sformatf("IRQ_STATUS after alignment loss %0d on link 0", round));
      steps::reg_write(REG_IRQ_STATUS, 32'h80);
      steps::wait_until($realtime + 1000.0);
      steps::check_reg(REG_IRQ_STATUS, 32'h10, $sformatf("IRQ_STATUS after clearing bit 7, loss %0d", round));
      steps::check_reg(REG_LINK_STATUS, 32'h010001FF, "LINK_STATUS keeps the sticky loss after the interrupt clear");
      steps::check_reg(REG_IRQ_STATUS, 32'h10, "IRQ_STATUS bit 7 stays clear");
      steps::reg_write(REG_SOFT_RESET, 32'h1);
      steps::wait_until($realtime + 1500.0);
      steps::check_reg(REG_LINK_STATUS, 32'h000000FF, "LINK_STATUS after the reset of link 0");
      steps::check_reg(REG_IRQ_STATUS, 32'h10, "IRQ_STATUS after the reset of link 0");
    end
    steps::check_reg(REG_DROP_OVERFLOW, 0, "DROP_OVERFLOW after the edges");
    steps::check_reg(REG_CLUSTERS_DROPPED, 0, "CLUSTERS_DROPPED after the edges");
    link_interrupts_again();
  endtask

  // IRQ_STATUS bits 7 and 8 on a later event of a link whose sticky flag is set
  // Each alignment loss sets bit 7 at most five core cycles after the link clock
  // edge that ends the sixteenth word without a comma, and error_irq follows a
  // cycle later. That edge is taken as the one a link cycle after the edge that
  // samples the last bit, when the receiver holds the whole word (its latency in
  // the specification's data flow table). A link FIFO overflow cannot occur at
  // the interface's clocks, since the merge reads each FIFO at least every eight
  // core cycles, so core_clk runs at 1 us while the link, disabled, sends hit
  // words. A link soft reset, which clears both sticky flags, sets neither bit.
  task automatic link_interrupts_again();
    localparam int Link = 5;
    logic [31:0] aligned = 32'h1 << Link;
    logic [31:0] lost = 32'h100 << Link;
    logic [31:0] overflow = 32'h10000 << Link;
    logic [31:0] taken;
    realtime word_length [8];
    real nominal = core_period;
    case_hit_t list [$];
    case_cluster_t want [$];

    measure_word_lengths(word_length);
    steps::reg_read(REG_LINK_HITS + Link, taken);
    steps::reg_write(REG_IRQ_STATUS, 32'h1FF);
    steps::reg_write(REG_IRQ_MASK, 32'h80);
    steps::check_reg(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS before the alignment losses", 32'h180);
    if (error_irq !== 1'b0) steps::fail("error_irq high before the alignment losses");

    // Two alignment losses with only the interrupt bit cleared between them
    for (int loss = 0; loss < 2; loss++) begin
      int behind;
      realtime ended;
      realtime rise = 0.0;
      auto_comma[Link] = 0;
      for (int n = 0; n < 16; n++) steps::queue_word(Link, {6'(n), 24'(1000 * n), 10'd1023}, $realtime);
      behind = steps::raw_hit(Link * 64 + 12, steps::local_at($realtime + 7000.0) - 5000, 400);
      steps::queue_hit(behind, $realtime);
      while (hits[behind].end_time == 0 || $realtime < hits[behind].end_time + 100.0) begin
        @(posedge core_clk);
        #0.1;
        if (error_irq === 1'b1 && rise == 0.0) rise = $realtime;
      end
      auto_comma[Link] = 1;
      ended = hits[behind].end_time - word_length[Link] + word_length[Link] / 20.0;
      if (rise == 0.0) steps::fail($sformatf("error_irq stayed low after alignment loss %0d of link %0d with bit 7 unmasked", loss, Link));
      else steps::note($sformatf("alignment loss %0d: error_irq rose %0.1f ns after the link cycle that ended the sixteenth word", loss, rise - ended));
      if (rise > 0.0 && (rise < ended || rise > ended + 6.0 * core_period + 0.2)) steps::fail($sformatf("error_irq rose %0.1f ns after the link cycle that ended alignment %0d, at most %0.1f allowed", rise - ended, loss, 6.0 * core_period));
      steps::wait_until($realtime + 1500.0);
      steps::check_reg(REG_LINK_STATUS, aligned | lost, $sformatf("LINK_STATUS after alignment loss %0d and realignment", loss), aligned | lost | overflow);
      steps::check_reg(REG_IRQ_STATUS, 32'h80, $sformatf("IRQ_STATUS after alignment loss %0d of link %0d", loss, Link), 32'h180);
      steps::check_reg(REG_LINK_HITS + Link, taken, $sformatf("LINK_HITS[%0d] with the hit behind alignment loss %0d", Link, loss));
      steps::reg_write(REG_IRQ_STATUS, 32'h80);
      if (error_irq !== 1'b0) steps::fail($sformatf("error_irq high after bit 7 was cleared, loss %0d", loss));
      steps::check_reg(REG_IRQ_STATUS, 32'h0, $sformatf("IRQ_STATUS after clearing bit 7, loss %0d", loss), 32'h180);

      // Realigned on commas, a hit is taken
      list = '{steps::hit_at(10, 12, 100, 350 + loss)};
      want = '{steps::cluster_at(10, 12, 350 + loss, 1)};
      steps::run_case($sformatf("hit on link %0d realigned after alignment loss %0d", Link, loss), list, want);
      steps::wait_clusters(5000.0, "hit after an alignment loss");
      taken++;
      steps::check_reg(REG_LINK_HITS + Link, taken, $sformatf("LINK_HITS[%0d] after realignment %0d", Link, loss));
    end

    // Two FIFO overflows of the disabled link with only the interrupt bit cleared between them
    steps::reg_write(REG_IRQ_MASK, 32'h100);
    steps::reg_write(REG_CONTROL, 32'hFF & ~(32'h1 << Link));
    for (int round = 0; round < 2; round++) begin
      set_core_period(1000.0);
      for (int n = 0; n < 24; n++) steps::queue_word(Link, {6'(n), 24'(5000 * n), 10'd200}, $realtime);
      while (link_queue[Link].size() > 0) #100.0;
      steps::wait_until($realtime + 2.0 * word_length[Link]);
      set_core_period(nominal);
      steps::core_cycles(20);
      if (error_irq !== 1'b1) steps::fail($sformatf("error_irq low after link FIFO overflow %0d of link %0d with bit 8 unmasked", round, Link));
      steps::check_reg(REG_LINK_STATUS, aligned | lost | overflow, $sformatf("LINK_STATUS after link FIFO overflow %0d", round), aligned | lost | overflow);
      steps::check_reg(REG_IRQ_STATUS, 32'h100, $sformatf("IRQ_STATUS after link FIFO overflow %0d of link %0d", round, Link), 32'h180);
      steps::reg_write(REG_IRQ_STATUS, 32'h100);
      if (error_irq !== 1'b0) steps::fail($sformatf("error_irq high after bit 8 was cleared, overflow %0d", round));
      steps::check_reg(REG_IRQ_STATUS, 32'h0, $sformatf("IRQ_STATUS after clearing bit 8, overflow %0d", round), 32'h180);
    end
    steps::reg_write(REG_CONTROL, 32'hFF);

    // Link soft reset with both sticky flags set
    steps::reg_write(REG_IRQ_MASK, 32'h180);
    if (error_irq !== 1'b0) steps::fail("error_irq high before the link soft reset");
    steps::send_packet(steps::make_packet(PKT_WRITE, 0, 0, 0, REG_SOFT_RESET, 32'h1 << Link));
    repeat (200) begin
      @(posedge core_clk);
      #0.1;
      if (error_irq !== 1'b0) begin
        steps::fail($sformatf("error_irq rose during the soft reset of link %0d", Link));
        break;
      end
    end
    steps::check_reg(REG_LINK_STATUS, 32'hFF, $sformatf("LINK_STATUS after the soft reset of link %0d", Link));
    steps::check_reg(REG_IRQ_STATUS, 32'h0, $sformatf("IRQ_STATUS after the soft reset of link %0d", Link), 32'h180);
    if (error_irq !== 1'b0) steps::fail($sformatf("error_irq high after the soft reset of link %0d", Link));
    steps::reg_write(REG_IRQ_MASK, 32'h0);
  endtask

  // Every table written, random window, full-rate traffic with reads
  task automatic test_random();
    traffic_t t;
    realtime start;
    int window_value;
    start_chip(24'(steps::random_range(24'h000000, 24'hFFFFFF)));
    for (int w = 0; w < 256; w++) begin
      steps::table_write(TABLE_CAL_E, w, 3, {8'(steps::random_range(40, 100)), 8'(steps::random_range(-30, 30)), 8'(steps::random_range(40, 100)), 8'(steps::random_range(-30, 30))});
      steps::table_write(TABLE_CAL_T, w, 3, {16'(steps::random_range(-500, 500)), 16'(steps::random_range(-500, 500))});
      if (w < 128) steps::table_write(TABLE_WALK, w, steps::random_range(0, 1) ? 1 : 3, {16'(steps::random32()), 16'(steps::random_range(-4000, 4000))});
    end
    window_value = steps::random_range(64, 256);
    steps::reg_write(REG_WINDOW, window_value);
    steps::reg_write(REG_CONTROL, 32'h3FF);
    steps::time_sync(24'(steps::random_range(24'h000000, 24'hFFFFFF)));
    steps::check_local_time("after the second time sync");
    phase = 1;
    start = $realtime + 300.0;
    t = steps::default_traffic(start, 48);
    t.group_window = window_value - 16;
    void'(steps::plan_traffic(t));
    void'(steps::expect_phase(1, 1));
    while ($realtime < start + 29000.0) begin
      int address = steps::random_range(0, 10);
      logic [31:0] data;
      if (address == REG_SOFT_RESET || address == REG_IRQ_STATUS || address == REG_COUNTER_CLEAR) address = REG_ID;
      steps::reg_read(address, data);
      steps::wait_until($realtime + steps::random_range(0, 2000));
    end
    steps::wait_until(start + 31000.0);
    steps::wait_clusters(10000.0, "random");
    for (int i = 0; i < 8; i++) steps::check_reg(REG_LINK_HITS + i, 48, $sformatf("LINK_HITS[%0d]", i));
    steps::check_counters("random", received_clusters, 0, 0, 0, 0);
    steps::check_reg(REG_SYNC_STEPS, 2, "SYNC_STEPS");
    steps::note($sformatf("random: window %0d, %0d clusters, multi-matches %0d", window_value, received_clusters, model_multi_matches));
  endtask

  task automatic test_resets();
    traffic_t t;
    realtime start;
    realtime packet_end;
    int index;
    int link;
    int tag;
    logic [31:0] data;
    int indices [$];
    logic [47:0] words [$];
    cluster_t clusters [$];
    start_chip(24'(steps::random_range(24'h100000, 24'hA00000)));

    // Link soft reset in mid-traffic, a comma and a hit in the first allowed cycle
    link = steps::random_range(0, 7);
    phase = 1;
    start = $realtime + 300.0;
    t = steps::default_traffic(start, 12);
    t.links = 8'hFF & ~(8'h1 << link);
    void'(steps::plan_traffic(t));
    t = steps::default_traffic(start, 2);
    t.links = 8'h1 << link;
    void'(steps::plan_traffic(t));
    void'(steps::expect_phase(1, 0));
    steps::queue_word(link, {6'd0, 24'h0, 10'd1023}, start + 1500.0);
    steps::wait_until(start + 4000.0);
    steps::check_reg(REG_LINK_STATUS, 32'h01000001 << link, "LINK_STATUS with an invalid word", 32'h01000001 << link);
    steps::send_packet(steps::make_packet(PKT_WRITE, 0, 0, 0, REG_SOFT_RESET, 32'h1 << link));
    packet_end = last_bit_time;
    phase = 2;
    steps::queue_idle(link, ENTRY_IDLE_UNTIL, packet_end, 300 + 16 * 20);
    steps::queue_word(link, COMMA, packet_end);
    index = steps::new_hit(link * 64 + 27, steps::local_at(packet_end + 700.0) - 3000, 444, next_group++);
    steps::queue_hit(index, packet_end);
    void'(steps::expect_phase(2, 0));
    steps::wait_until(start + 12 * 625.0 + 1000.0);
    steps::wait_clusters(6000.0, "link soft reset");
    steps::check_reg(REG_LINK_STATUS, 32'hFF, "LINK_STATUS after the link soft reset");
    steps::check_reg(REG_SOFT_RESET, 0, "SOFT_RESET after the link reset");

    // Downlink soft reset in mid-traffic
    phase = 3;
    start = $realtime + 300.0;
    t = steps::default_traffic(start, 10);
    void'(steps::plan_traffic(t));
    void'(steps::expect_phase(3, 0));
    steps::wait_until(start + 1500.0);
    steps::send_packet(steps::make_packet(PKT_WRITE, 0, 0, 0, REG_SOFT_RESET, 32'h100));
    steps::send_packet(steps::make_packet(PKT_WRITE, 0, 0, 0, REG_IRQ_MASK, 32'h1FF));
    steps::wait_until($realtime + 500.0);
    steps::send_packet(steps::make_packet(PKT_WRITE, 0, 0, 0, REG_SOFT_RESET, 32'h100));
    packet_end = last_bit_time;
    begin
      read_t entry;
      tag = next_tag;
      next_tag = (next_tag % 255) + 1;
      entry.tag = tag;
      entry.address = REG_IRQ_MASK;
      reads_pending.push_back(entry);
      answer_data.delete(tag);
      steps::send_packet(steps::make_packet(PKT_READ, tag, 0, 0, REG_IRQ_MASK, 0), 32, packet_end + 400.0);
      if (first_bit_time < packet_end + 400.0 - 0.01 || first_bit_time > packet_end + 400.0 + downlink_period) steps::fail("bench error: packet after the downlink reset not placed");
      steps::wait_answer(tag, data);
      if (data !== 0) steps::fail($sformatf("IRQ_MASK 0x%08h: a packet during the downlink reset took effect", data));
    end
    steps::wait_until(start + 10 * 625.0 + 1000.0);
    steps::wait_clusters(6000.0, "downlink soft reset");
    steps::check_reg(REG_BAD_PACKETS, 0, "BAD_PACKETS after downlink resets");

    // Pipeline soft reset in mid-traffic
    phase = 4;
    lenient = 1;
    unmatched.delete();
    start = $realtime + 300.0;
    t = steps::default_traffic(start, 8);
    void'(steps::plan_traffic(t));
    steps::wait_until(start + 5000.0 + 1300.0);
    frame_cut_allowed = 1;
    steps::send_packet(steps::make_packet(PKT_WRITE, 0, 0, 0, REG_SOFT_RESET, 32'h200));
    packet_end = last_bit_time;
    phase = 5;
    for (int n = 0; n < 2; n++) begin
      index = steps::new_hit(crystal_at(4, 4 + 9 * n), 3000 + 100 * n, 222 + n, next_group++);
      steps::queue_hit(index, packet_end - 100.0);
    end
    sync_base = 0;
    sync_time = packet_end + 40.0 * core_period;
    fork
      begin
        steps::wait_until(packet_end + 13.0 * core_period);
        check_valid_low = 1;
        steps::wait_until(packet_end + 33.0 * core_period);
        check_valid_low = 0;
      end
    join_none
    steps::wait_until(packet_end + 40.0 * core_period);
    expected_sequence = 0;
    in_frame = 0;
    gap_seen = 1;
    frame_cut_allowed = 0;
    lenient = 0;
    words.delete();
    clusters.delete();
    steps::phase_order(4, 0, indices);
    steps::model_words(indices, 0, window, words, clusters);
    lenient = 1;
    void'(steps::expect_phase(5, 0));
    // The local time restarts from 0 when the 32-cycle reset ends. The read
    // takes the write's path through the packet crossing and the decoder, so
    // it samples at most 4 cycles later after its last bit than the write acted.
    begin
      realtime read_end;
      longint earliest;
      longint latest;
      steps::post_read(REG_LOCAL_TIME, tag);
      read_end = last_bit_time;
      steps::wait_answer(tag, data);
      earliest = longint'((read_end - packet_end - 44.0 * core_period) * units_per_ns);
      latest = longint'((read_end + 4.0 * core_period - packet_end - 32.0 * core_period) * units_per_ns);
      if (longint'(data) < earliest || longint'(data) > latest) steps::fail($sformatf("LOCAL_TIME %0d after the pipeline reset, expected %0d to %0d", data, earliest, latest));
      steps::note($sformatf("LOCAL_TIME %0d after the pipeline reset, expected %0d to %0d", data, earliest, latest));
    end
    steps::wait_until(packet_end + 5000.0);
    steps::wait_clusters(3000.0, "hits right after the pipeline reset");
    lenient = 0;
    steps::note($sformatf("pipeline reset: %0d of %0d clusters out before it", unmatched.size(), words.size()));
    void'(steps::check_subset(words, "before the pipeline reset", 0));
    steps::time_sync(24'(steps::random_range(24'h100000, 24'hA00000)));
    phase = 6;
    start = $realtime + 300.0;
    t = steps::default_traffic(start, 8);
    void'(steps::plan_traffic(t));
    void'(steps::expect_phase(6, 0));
    steps::wait_until(start + 6000.0);
    steps::wait_clusters(6000.0, "after the pipeline reset");
    steps::check_reg(REG_SYNC_STEPS, 2, "SYNC_STEPS after the pipeline reset");

    // rst_n at its minimum length at random moments
    for (int round = 0; round < 4; round++) begin
      phase = 10 + round;
      lenient = 1;
      start = $realtime + 300.0;
      t = steps::default_traffic(start, 6);
      void'(steps::plan_traffic(t));
      if (round == 0) begin
        steps::wait_until(start + 2000.0);
        fork
          steps::send_packet(steps::make_packet(PKT_WRITE, 0, 0, 0, REG_WINDOW, 32'h77));
        join_none
        @(packet_sent);
        #(steps::random_range(0, 60));
      end else if (round == 1) begin
        steps::wait_until(start + 3400.0);
        while (uplink_valid !== 1'b1) @(posedge core_clk);
        steps::core_cycles(steps::random_range(0, 12));
      end else if (round == 3) begin
        steps::wait_until(start + 2000.0);
        frame_cut_allowed = 1;
        steps::send_packet(steps::make_packet(PKT_WRITE, 0, 0, 0, REG_SOFT_RESET, 32'h3FF));
        #(steps::random_range(0, 250));
      end else begin
        int probe;
        steps::wait_until(start + steps::random_range(1000, 3000));
        probe = steps::new_hit(crystal_at(4, 4), steps::local_at($realtime) - 5000, 99, next_group++);
        steps::queue_hit(probe, $realtime);
        while (hits[probe].end_time == 0) @(posedge core_clk);
        #(steps::random_range(0, 40));
      end
      uplink_clock_check = 0;
      frame_cut_allowed = 1;
      rst_n = 0;
      reset_assert_time = $realtime;
      #0.5;
      received_mark = received_clusters;
      steps::flush_link_queues();
      reads_pending.delete();
      steps::reset_bench_config();
      #199.5;
      if (uplink_valid !== 1'b0 || error_irq !== 1'b0) steps::fail("outputs active at the end of rst_n");
      rst_n = 1;
      begin
        realtime released = $realtime;
        sync_base = 0;
        sync_time = released;
        expected_sequence = 0;
        in_frame = 0;
        gap_seen = 1;
        phase = 20 + round;
        for (int n = 0; n < 2; n++) begin
          link = (n == 0) ? steps::random_range(0, 7) : (link + steps::random_range(1, 7)) % 8;
          steps::queue_idle(link, ENTRY_IDLE_UNTIL, $realtime, 16 * 20);
          steps::queue_word(link, COMMA, $realtime);
          index = steps::new_hit(link * 64 + 18 + n, 2000 + 300 * n + 1000 * round, 333, next_group++);
          steps::queue_hit(index, $realtime);
        end
        steps::core_cycles(4);
        if ($isunknown({uplink_clk, uplink_data, uplink_valid, error_irq})) steps::fail("output unknown after reset");
        steps::core_cycles(12);
        uplink_clock_check = 1;
        tag = next_tag;
        next_tag = (next_tag % 255) + 1;
        begin
          read_t entry;
          entry.tag = tag;
          entry.address = REG_ID;
          reads_pending.push_back(entry);
        end
        answer_data.delete(tag);
        steps::send_packet(steps::make_packet(PKT_READ, tag, 0, 0, REG_ID, 0), 32, released + 16.0 * core_period);
        frame_cut_allowed = 0;
        steps::wait_answer(tag, data);
        if (data !== 32'h5EB00001) steps::fail($sformatf("ID read in the first allowed cycle gives 0x%08h", data));
        lenient = 0;
        words.delete();
        clusters.delete();
        indices.delete();
        steps::phase_order(10 + round, 0, indices);
        steps::model_words(indices, 0, window, words, clusters);
        void'(steps::check_subset(words, "before rst_n", 0));
        void'(steps::expect_phase(20 + round, 0));
        steps::check_reg(REG_CONTROL, 32'hFF, "CONTROL after rst_n");
        steps::check_reg(REG_WINDOW, 256, "WINDOW after rst_n");
        steps::check_reg(REG_TIME_INCREMENT, 32'h0096603E, "TIME_INCREMENT after rst_n");
        steps::check_reg(REG_DRAIN_DELAY, 57000, "DRAIN_DELAY after rst_n");
        steps::check_reg(REG_IRQ_MASK, 0, "IRQ_MASK after rst_n");
        steps::check_reg(REG_IRQ_STATUS, 0, "IRQ_STATUS after rst_n");
        steps::check_reg(REG_BAD_PACKETS, 0, "BAD_PACKETS after rst_n");
        steps::check_reg(REG_SYNC_STEPS, 0, "SYNC_STEPS after rst_n");
        steps::wait_until(released + 3800.0);
        steps::wait_clusters(3000.0, "hits in the first allowed cycle after rst_n");
        steps::check_reg(REG_CLUSTERS_OUT, received_clusters - received_mark, "CLUSTERS_OUT after rst_n");
        for (int i = 0; i < 8; i++) begin
          int count = 0;
          foreach (hits[n]) if (hits[n].phase == 20 + round && hits[n].link == i) count++;
          steps::check_reg(REG_LINK_HITS + i, count, $sformatf("LINK_HITS[%0d] after rst_n", i));
        end
        steps::check_reg(REG_LINK_STATUS, 32'hFF, "LINK_STATUS after rst_n");
        increment = 24'($rtoi(core_period * 20.0 * 65536.0 + 0.5));
        steps::reg_write(REG_TIME_INCREMENT, {8'h00, increment});
        steps::time_sync(24'(steps::random_range(24'h100000, 24'hA00000)));
      end
    end

    // rst_n in each core cycle after a packet's last bit and after a hit word's last bit
    for (int k = 0; k < 16; k++) begin
      int probe = -1;
      realtime released;
      if (k < 8) begin
        fork
          steps::send_packet(steps::make_packet(PKT_WRITE, 0, 0, 0, REG_WINDOW, 32'h77));
        join_none
        @(packet_sent);
      end else begin
        phase = 40;
        probe = steps::new_hit(crystal_at(12, 4 + (k % 4)), steps::local_at($realtime) - 5000, 77, next_group++);
        steps::queue_hit(probe, $realtime);
        while (hits[probe].end_time == 0) #1.0;
      end
      #((k % 8) * core_period + 0.3);
      uplink_clock_check = 0;
      frame_cut_allowed = 1;
      rst_n = 0;
      reset_assert_time = $realtime;
      #0.5;
      received_mark = received_clusters;
      steps::flush_link_queues();
      reads_pending.delete();
      steps::reset_bench_config();
      #199.5;
      rst_n = 1;
      released = $realtime;
      expected_sequence = 0;
      in_frame = 0;
      gap_seen = 1;
      tag = next_tag;
      next_tag = (next_tag % 255) + 1;
      begin
        read_t entry;
        entry.tag = tag;
        entry.address = REG_WINDOW;
        reads_pending.push_back(entry);
      end
      answer_data.delete(tag);
      steps::send_packet(steps::make_packet(PKT_READ, tag, 0, 0, REG_WINDOW, 0), 32, released + 16.0 * core_period);
      frame_cut_allowed = 0;
      uplink_clock_check = 1;
      steps::wait_answer(tag, data);
      if (data !== 256) steps::fail($sformatf("WINDOW 0x%08h after rst_n %0d core cycles after a packet", data, k % 8));
      if (probe >= 0) steps::check_reg(REG_LINK_HITS + hits[probe].link, 0, $sformatf("LINK_HITS after rst_n %0d core cycles after a hit word", k % 8));
      steps::check_reg(REG_BAD_PACKETS, 0, "BAD_PACKETS after rst_n");
    end
    increment = 24'($rtoi(core_period * 20.0 * 65536.0 + 0.5));
    steps::reg_write(REG_TIME_INCREMENT, {8'h00, increment});
    steps::time_sync(24'(steps::random_range(24'h100000, 24'hA00000)));

    // Clean traffic after the last reset
    phase = 30;
    start = $realtime + 300.0;
    t = steps::default_traffic(start, 8);
    void'(steps::plan_traffic(t));
    void'(steps::expect_phase(30, 0));
    steps::wait_until(start + 6000.0);
    steps::wait_clusters(6000.0, "after the resets");
    steps::check_counters("resets", received_clusters - received_mark, 0, 0, 0, 0);

    // Shift mode under rst_n, then back to function and a read in the first allowed cycle
    uplink_clock_check = 0;
    frame_cut_allowed = 1;
    rst_n = 0;
    reset_assert_time = $realtime;
    reads_pending.delete();
    test_mode = 1;
    steps::core_cycles(8);
    if (uplink_valid !== 1'b0 || error_irq !== 1'b0) steps::fail("outputs active in shift mode under rst_n");
    test_mode = 0;
    #200.0;
    rst_n = 1;
    begin
      realtime released = $realtime;
      expected_sequence = 0;
      in_frame = 0;
      gap_seen = 1;
      tag = next_tag;
      next_tag = (next_tag % 255) + 1;
      begin
        read_t entry;
        entry.tag = tag;
        entry.address = REG_ID;
        reads_pending.push_back(entry);
      end
      answer_data.delete(tag);
      steps::send_packet(steps::make_packet(PKT_READ, tag, 0, 0, REG_ID, 0), 32, released + 16.0 * core_period);
      frame_cut_allowed = 0;
      steps::wait_answer(tag, data);
      if (data !== 32'h5EB00001) steps::fail($sformatf("ID 0x%08h after shift mode", data));
    end
    steps::check_reg(REG_CONTROL, 32'hFF, "CONTROL after shift mode and rst_n");

    // Hits and transfers that meet a pipeline reset
    pipeline_reset_sweep();
    transfers_into_pipeline_reset();
  endtask

  // Pipeline soft resets against a hit whose word ends 0 to 40 core cycles
  // after the last bit of the SOFT_RESET packet, one reset for each offset,
  // with lone hits at the workload rate on the other links. A word that reaches
  // a link FIFO while the merge is in reset waits there, so a probe whose word
  // ends 12 core cycles or more after the last bit, when the reset has surely
  // started, must leave in a cluster. An earlier probe may be taken before the
  // reset and discarded by it. LINK_HITS counts every hit once either way.
  // Each reset restarts the local time from 0. A probe time of about 100 units
  // leaves on the uplink about 3.4 us after the packet, and the next packet ends
  // at least 4 us after it.
  task automatic pipeline_reset_sweep();
    localparam int Rounds = 41;
    localparam int FirstPhase = 100;
    localparam real RoundGap = 4000.0;
    logic [31:0] base_hits [8];
    logic [31:0] read_hits [8];
    int read_ended [8];
    logic [31:0] data;
    realtime word_length [8];
    realtime grid;
    realtime clock;
    realtime previous_end;
    int probe [Rounds];
    real offset [Rounds];
    logic [47:0] probe_word [Rounds];
    bit is_probe [int];
    logic [47:0] words [$];
    int before_reset = 0;
    int planned = 0;
    int traffic_out;

    steps::reset_bench_config();
    start_chip(24'(steps::random_range(24'h100000, 24'hA00000)));
    phase = FirstPhase;
    lenient = 1;
    unmatched.delete();
    for (int i = 0; i < 8; i++) begin
      steps::reg_read(REG_LINK_HITS + i, base_hits[i]);
      read_hits[i] = base_hits[i];
      read_ended[i] = 0;
    end
    measure_word_lengths(word_length);

    // Downlink clock edges
    @(posedge downlink_clk);
    grid = $realtime;
    @(posedge downlink_clk);
    clock = $realtime - grid;
    grid = $realtime;
    previous_end = $realtime - RoundGap + 3000.0;

    for (int r = 0; r < Rounds; r++) begin
      int link = -1;
      realtime probe_end = 0;
      realtime first_bit = 0;
      realtime packet_end;
      real best = 1.0e9;
      traffic_t t;

      // Conflict maps hold the hits that can still meet this round's
      phase = FirstPhase + r;
      slot_hits.delete();
      time_used.delete();
      foreach (hits[n]) begin
        if (hits[n].phase != phase - 1 || phase - 1 < FirstPhase) continue;
        slot_hits[hits[n].time_cal >>> 8].push_back(n);
        time_used[hits[n].time_cal] = 1;
      end

      // Link word and downlink edge whose gap is closest to r core cycles
      for (int i = 0; i < 8; i++) begin
        realtime current_end;
        current_end = link_word_start[i] - link_delay + word_length[i];
        for (int n = 1; n < 40; n++) begin
          realtime ends = current_end + n * word_length[i];
          realtime last = ends - r * core_period;
          int m;
          real error;
          if (last < previous_end + RoundGap) continue;
          if (last > previous_end + RoundGap + 1200.0) break;
          m = $rtoi((last - 31.0 * clock - grid) / clock + 0.5);
          error = ends - (grid + (m + 31) * clock) - r * core_period;
          if (error < 0.0) error = -error;
          if (error < best) begin
            best = error;
            link = i;
            probe_end = ends;
            first_bit = grid + m * clock;
          end
        end
      end
      if (link < 0) begin
        steps::fail($sformatf("bench error: no link word for pipeline reset round %0d", r));
        break;
      end

      // Probe, then traffic on the other links up to 600 ns after the packet
      probe[r] = steps::new_hit(link * 64 + steps::random_range(0, 63), 100 + r, steps::random_range(100, 1000), next_group++);
      is_probe[probe[r]] = 1;
      t = steps::default_traffic($realtime + 100.0, 1 + $rtoi((first_bit + 31.0 * clock + 600.0 - $realtime) / 625.0));
      t.links = 8'hFF & ~(8'h1 << link);
      t.max_group = 1;
      t.age_min = 3000;
      t.age_max = 20000;
      planned += steps::plan_traffic(t);
      steps::queue_hit(probe[r], probe_end - word_length[link] - 1.0);

      // SOFT_RESET packet at its planned edge
      frame_cut_allowed = 1;
      steps::send_packet(steps::make_packet(PKT_WRITE, 0, 0, 0, REG_SOFT_RESET, 32'h200), 32, first_bit);
      packet_end = last_bit_time;
      if (packet_end - first_bit - 31.0 * clock > 0.01 || packet_end - first_bit - 31.0 * clock < -0.01) steps::fail($sformatf("bench error: SOFT_RESET packet of round %0d off its planned edge", r));
      sync_base = 0;
      sync_time = packet_end + 36.0 * core_period;
      steps::wait_until(packet_end + 14.0 * core_period);
      check_valid_low = 1;
      steps::wait_until(packet_end + 33.0 * core_period);
      check_valid_low = 0;
      steps::wait_until(packet_end + 41.0 * core_period);
      expected_sequence = 0;
      in_frame = 0;
      gap_seen = 1;
      frame_cut_allowed = 0;

      // Probe offset, and the probe counted once
      while (hits[probe[r]].end_time == 0) steps::core_cycles(1);
      offset[r] = (hits[probe[r]].end_time - packet_end) / core_period;
      if (offset[r] < r - 1.0 || offset[r] > r + 1.0) steps::fail($sformatf("bench error: probe word of round %0d ends %0.2f core cycles after the packet", r, offset[r]));
      probe_word[r] = {hits[probe[r]].crystal[8:0], hits[probe[r]].energy_cal[11:0], hits[probe[r]].time_cal[23:0], 3'd1};
      steps::reg_read(REG_LINK_HITS + link, data);
      if (data - read_hits[link] != steps::ended_on_link(link, FirstPhase) - read_ended[link]) begin
        steps::fail($sformatf("pipeline reset sweep: LINK_HITS[%0d] counted %0d hits since its last read, %0d were sent, the last one a hit whose word ended %0.1f core cycles after the SOFT_RESET packet", link, data - read_hits[link], steps::ended_on_link(link, FirstPhase) - read_ended[link], offset[r]));
      end
      read_hits[link] = data;
      read_ended[link] = steps::ended_on_link(link, FirstPhase);
      previous_end = packet_end;
    end

    // Traffic hits of the last round below slot 256 drain up to 6.5 us after its packet
    steps::wait_until(previous_end + 7500.0);
    steps::core_cycles(200);

    // Each probe in a cluster, unless taken before the reset had surely started
    for (int r = 0; r < Rounds; r++) begin
      int found = -1;
      foreach (unmatched[m]) if (unmatched[m] == probe_word[r] && found < 0) found = m;
      if (found >= 0) begin
        unmatched.delete(found);
      end else if (offset[r] >= 12.0) begin
        steps::fail($sformatf("pipeline reset sweep: the hit whose word ended %0.1f core cycles after the SOFT_RESET packet came out in no cluster", offset[r]));
      end else begin
        before_reset++;
      end
    end

    // Traffic clusters, each one hit sent and none twice
    foreach (hits[n]) begin
      if (hits[n].phase < FirstPhase || !hits[n].sent || is_probe.exists(n)) continue;
      words.push_back({hits[n].crystal[8:0], hits[n].energy_cal[11:0], hits[n].time_cal[23:0], 3'd1});
    end
    lenient = 0;
    traffic_out = steps::check_subset(words, "pipeline reset sweep traffic", 0);
    for (int i = 0; i < 8; i++) begin
      steps::check_reg(REG_LINK_HITS + i, base_hits[i] + steps::ended_on_link(i, FirstPhase), $sformatf("LINK_HITS[%0d] after the pipeline reset sweep", i));
    end
    steps::note($sformatf("pipeline reset sweep: %0d probes at %0.1f to %0.1f core cycles, %0d taken before the reset, %0d traffic hits, %0d of their clusters out", Rounds, offset[0], offset[Rounds - 1], before_reset, planned, traffic_out));
  endtask

  // Transfers due while the pipeline is in reset
  // At the interface's clocks a packet behind the SOFT_RESET packet ends at
  // least 33 downlink clocks (660 ns) after it, when the pipeline reset of at
  // most 40 core cycles (300 ns) is over. For these steps core_clk runs at 40 ns,
  // so the reset surely lasts from 480 to 1,320 ns after the last bit, and a
  // packet that follows after one low clock is due inside it.
  task automatic transfers_into_pipeline_reset();
    localparam real Slow = 40.0;
    localparam int Bin = 30;
    int crystal = crystal_at(6, 10);
    real nominal = core_period;
    logic [15:0] old_energy = {8'd64, 8'd0};
    logic [15:0] new_energy = {8'd80, 8'd7};
    logic [15:0] skew = 16'd25;
    logic [15:0] new_walk = 16'h0123;
    logic [23:0] value = 24'h400000;
    logic [31:0] steps_before;
    logic [31:0] dropped_before;
    logic [31:0] bad_before;
    logic [31:0] data;
    logic [63:0] packets [$];
    realtime firsts [$];
    realtime lasts [$];
    realtime reset_packet;
    int tag;
    case_hit_t list [$];
    case_cluster_t want [$];

    // Old words, and counters before
    steps::table_write(TABLE_CAL_E, crystal / 2, 3, {old_energy, old_energy});
    steps::table_write(TABLE_CAL_T, crystal / 2, 3, {skew, skew});
    steps::table_write(TABLE_WALK, Bin, 1, 32'h0);
    steps::reg_read(REG_SYNC_STEPS, steps_before);
    steps::reg_read(REG_READS_DROPPED, dropped_before);
    steps::reg_read(REG_BAD_PACKETS, bad_before);
    set_core_period(Slow);

    // Time sync, in effect after the reset
    packets = '{steps::make_packet(PKT_WRITE, 0, 0, 0, REG_SOFT_RESET, 32'h200), steps::make_packet(PKT_SYNC, 0, 0, 0, 0, {8'h00, value})};
    steps::send_burst(packets, firsts, lasts);
    reset_packet = lasts[0];
    pipeline_reset_over(reset_packet);
    begin
      realtime read_end;
      longint low;
      longint high;
      steps::post_read(REG_LOCAL_TIME, tag);
      read_end = last_bit_time;
      steps::wait_answer(tag, data);

      // The sync acts at most 44 cycles after the reset packet and the read samples
      // at most 12 cycles after its own, counted here with a cycle to spare
      low = longint'(value) + longint'($floor(real'(increment) * ((read_end - reset_packet) / core_period - 45.0) / 65536.0));
      high = longint'(value) + longint'($ceil(real'(increment) * ((read_end - reset_packet) / core_period + 13.0 - 32.0) / 65536.0));
      if (longint'(data) < low || longint'(data) > high) begin
        steps::fail($sformatf("time sync due in the pipeline reset: LOCAL_TIME 0x%06h, expected 0x%06h to 0x%06h", data, low, high));
      end
      steps::note($sformatf("time sync due in the pipeline reset: LOCAL_TIME 0x%06h, expected 0x%06h to 0x%06h", data, low, high));
    end
    steps::check_reg(REG_SYNC_STEPS, steps_before + 1, "SYNC_STEPS after a time sync due in the pipeline reset");

    // Register read, dropped and counted; an answer would come with a tag the bench does not expect
    tag = next_tag;
    next_tag = (next_tag % 255) + 1;
    answer_data.delete(tag);
    packets = '{steps::make_packet(PKT_WRITE, 0, 0, 0, REG_SOFT_RESET, 32'h200), steps::make_packet(PKT_READ, tag, 0, 0, REG_ID, 32'h0)};
    steps::send_burst(packets, firsts, lasts);
    pipeline_reset_over(lasts[0]);
    steps::core_cycles(40);
    steps::check_reg(REG_READS_DROPPED, dropped_before + 1, "READS_DROPPED after a read due in the pipeline reset");

    // Calibration and walk table writes, carried out after the reset
    packets = '{steps::make_packet(PKT_WRITE, 0, 0, 0, REG_SOFT_RESET, 32'h200), steps::make_packet(PKT_TABLE, 0, TABLE_CAL_E, 3, crystal / 2, {new_energy, new_energy})};
    steps::send_burst(packets, firsts, lasts);
    pipeline_reset_over(lasts[0]);
    cal_e_table[crystal & ~1] = new_energy;
    cal_e_table[crystal | 1] = new_energy;
    packets = '{steps::make_packet(PKT_WRITE, 0, 0, 0, REG_SOFT_RESET, 32'h200), steps::make_packet(PKT_TABLE, 0, TABLE_WALK, 1, Bin, {16'h0, new_walk})};
    steps::send_burst(packets, firsts, lasts);
    pipeline_reset_over(lasts[0]);
    walk_table[Bin] = new_walk;
    steps::check_reg(REG_BAD_PACKETS, bad_before, "BAD_PACKETS after packets due in pipeline resets");

    // Nominal clock, then a hit that reads both words
    set_core_period(nominal);
    steps::time_sync(24'(steps::random_range(24'h100000, 24'hA00000)));
    steps::reg_write(REG_CONTROL, 32'h3FF);
    list = '{steps::hit_at(6, 10, 100, 380)};
    want = '{steps::cluster_at(6, 10, calibrate_energy(380, new_energy), 1)};
    if ((calibrate_energy(380, new_energy) >> 4) != Bin) steps::fail("bench error: the probe of the table writes misses its walk bin");
    steps::run_case("hit with calibration and walk words written while the pipeline was in reset", list, want);
    steps::wait_clusters(5000.0, "table writes due in pipeline resets");
    steps::reg_write(REG_CONTROL, 32'hFF);
  endtask

  // Downlink driver, one packet at a time in request order
  // A request queued before the last bit of the packet in front of it follows
  // after its gap of low clocks, the others after two.
  initial begin
    downlink_request_t request;
    bit follow = 0;
    bit followed;
    forever begin
      if (!follow) @(posedge downlink_clk);
      followed = follow;
      follow = 0;
      if (downlink_queue.size() > 0 && downlink_queue[0].requested < $realtime) begin
        request = downlink_queue.pop_front();
        if (followed) repeat (request.gap - 1) @(posedge downlink_clk);
        while ($realtime + downlink_period < request.start_at - 0.01) @(posedge downlink_clk);
        for (int k = 0; k < request.clocks; k++) begin
          #(downlink_period * 0.25);
          downlink_valid = 1;
          if (k < 32) downlink_data = {request.packet[63 - 2 * k], request.packet[62 - 2 * k]};
          else downlink_data = 2'b00;
          @(posedge downlink_clk);
          if (k == 0) first_bit_time = $realtime;
        end
        last_bit_time = $realtime;
        -> packet_sent;
        #(downlink_period * 0.25);
        downlink_valid = 0;
        downlink_data = 2'b00;
        @(posedge downlink_clk);
        if (record_packet_times) begin
          packet_first_bits.push_back(first_bit_time);
          packet_last_bits.push_back(last_bit_time);
        end
        follow = (downlink_queue.size() > 0 && downlink_queue[0].requested < last_bit_time && downlink_queue[0].start_at == 0.0);
        downlink_done++;
      end
    end
  end

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    random_state = 64'h9E3779B97F4A7C15 ^ (longint'(seed) * 64'h2545F4914F6CDD1D);
    repeat (4) void'(steps::random32());
    for (int i = 0; i < 8; i++) begin
      link_period[i] = 19.99 + 0.003 * ((i * 5 + seed) % 7);
      link_clock[i] = 0;
      link_bit[i] = 0;
    end
    clocks_running = 1;
  end

  initial begin
    wait (clocks_running);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_running);
    #3.1;
    forever #(downlink_period / 2.0) downlink_clk = ~downlink_clk;
  end

  for (genvar i = 0; i < 8; i++) begin : g_link_clock
    initial begin
      wait (clocks_running);
      #(1.3 * i + 0.7);
      forever #(link_period[i] / 2.0) link_clock[i] = ~link_clock[i];
    end
  end

  initial begin
    wait (clocks_running);
    #1.0;
    #(watchdog_ns);
    steps::fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  for (genvar i = 0; i < 8; i++) begin : g_link_driver
    initial begin
      auto_comma[i] = 1;
      words_since_comma[i] = 0;
      link_bits_left[i] = 0;
      link_hit[i] = -1;
      link_idle[i] = 0;
      wait (clocks_running);
      forever begin
        @(negedge link_clock[i]);
        #(link_delay);
        link_bit[i] = steps::link_next_bit(i, 1'b1);
        @(posedge link_clock[i]);
        #(link_delay);
        link_bit[i] = steps::link_next_bit(i, 1'b0);
      end
    end
  end

  always @(posedge uplink_clk) begin
    if (parser_on) steps::parse_word(uplink_valid, uplink_data);
  end

  always @(posedge core_clk) begin
    #0.5;
    if (uplink_clock_check && rst_n === 1'b1) begin
      if (uplink_clk === uplink_clock_last) steps::fail("uplink_clk did not toggle on a core_clk rising edge");
      if (uplink_clk === 1'b1 && {uplink_valid, uplink_data} !== uplink_word_last) steps::fail("uplink data or valid changed as uplink_clk rose");
    end
    uplink_clock_last = uplink_clk;
    uplink_word_last = {uplink_valid, uplink_data};
  end

  always @(posedge core_clk) begin
    if (check_valid_low && uplink_valid !== 1'b0) steps::fail("uplink_valid high while the pipeline is in reset");
    if (rst_n === 1'b0 && $realtime > 20.0 && uplink_valid !== 1'b0 && clocks_running) begin
      if ($realtime - reset_assert_time > 4.0 * core_period) steps::fail("uplink_valid high during rst_n");
    end
  end

  // Run selection
  initial begin
    wait (clocks_running);
    for (int c = 0; c < 512; c++) begin
      crystal_allowed[c] = 1;
      cal_e_written[c] = 0;
      cal_t_written[c] = 0;
    end
    for (int b = 0; b < 256; b++) walk_written[b] = 0;
    steps::note($sformatf("test %s seed %0d core period %0.3f ns", test_name, seed, core_period));
    if (test_name == "random") watchdog_ns = 900000.0;
    case (test_name)
      "workload": test_workload();
      "clusters": test_clusters();
      "reorder": test_reorder();
      "config": test_config();
      "uplink": test_uplink();
      "link": test_link();
      "resets": test_resets();
      "random": test_random();
      "edges": test_edges();
      default: steps::fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0 && reads_pending.size() != 0) steps::fail($sformatf("%0d reads never answered", reads_pending.size()));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failed checks", errors);
    $finish;
  end

endmodule
