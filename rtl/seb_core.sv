// Falakro-SEB core: the units of the hit path, the downlink and the uplink,
// with the clock multiplexers, clock inverters and reset synchronizers of the
// ten clock domains. In test mode every link and downlink register runs on
// core_clk, the reset synchronizers pass rst_n through, and the scan chains
// enter on link_data[2:0] and leave through uplink_tx on uplink_data[2:0].
module seb_core #(
  parameter int NUM_CLUSTERS = 6
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan enable reaches the scan flip-flops only after scan insertion
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]  link_clk,
  input  logic [7:0]  link_data,
  input  logic        downlink_clk,
  input  logic [1:0]  downlink_data,
  input  logic        downlink_valid,
  input  logic        uplink_pause,
  output logic        uplink_clk,
  output logic [11:0] uplink_data,
  output logic        uplink_valid,
  output logic        error_irq
);

  // Configuration and soft resets
  logic [7:0]  link_enable;
  logic        cal_enable;
  logic        walk_enable;
  logic [8:0]  window;
  logic [23:0] time_increment;
  logic [16:0] drain_delay;
  logic [7:0]  link_soft_reset;
  logic        downlink_soft_reset;
  logic        pipe_soft_reset;

  // Core domain resets
  // Each reset synchronizer joins rst_n and the soft reset level of its
  // domain at its asynchronous input. The core reset has no soft reset, so
  // the decoder and the registers stay out of every soft reset.
  // Both resets clear most registers asynchronously and the registers in front
  // of the table macros' write pins on a clock edge.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;
  logic pipe_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .soft_reset (1'b0),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  reset_sync u_pipe_rst_sync (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .soft_reset (pipe_soft_reset),
    .test_mode  (test_mode),
    .sync_rst_n (pipe_rst_n)
  );

  // Link receivers and link FIFOs
  logic [7:0]   link_clock;
  logic [7:0]   link_clock_inv;
  logic [7:0]   link_rst_n;
  logic [7:0]   fifo_rst_n;
  logic [7:0]   word_valid;
  logic [7:0]   fifo_full;
  logic [7:0]   link_aligned;
  logic [7:0]   link_lost;
  logic [7:0]   link_overflow;
  logic [7:0]   link_invalid;
  logic [7:0]   link_lost_toggle;
  logic [7:0]   link_overflow_toggle;
  logic [7:0]   fifo_read;
  logic [7:0]   fifo_empty;
  logic [319:0] fifo_data;

  for (genvar i = 0; i < 8; i++) begin : g_link
    logic [39:0] word;

    // Link clock, core_clk in test mode
    clock_mux u_clk_mux (
      .clk0    (link_clk[i]),
      .clk1    (core_clk),
      .select  (test_mode),
      .clk_out (link_clock[i])
    );

    clock_inverter u_clk_inv (
      .clk     (link_clock[i]),
      .clk_inv (link_clock_inv[i])
    );

    // Link domain reset and FIFO read side reset
    reset_sync u_link_rst_sync (
      .clk        (link_clock[i]),
      .rst_n      (rst_n),
      .soft_reset (link_soft_reset[i]),
      .test_mode  (test_mode),
      .sync_rst_n (link_rst_n[i])
    );

    reset_sync u_fifo_rst_sync (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .soft_reset (link_soft_reset[i]),
      .test_mode  (test_mode),
      .sync_rst_n (fifo_rst_n[i])
    );

    link_rx u_link_rx (
      .clk             (link_clock[i]),
      .clk_inv         (link_clock_inv[i]),
      .rst_n           (link_rst_n[i]),
      .link_data       (link_data[i]),
      .word_valid      (word_valid[i]),
      .word            (word),
      .aligned         (link_aligned[i]),
      .lost_sticky     (link_lost[i]),
      .invalid_sticky  (link_invalid[i]),
      .fifo_full       (fifo_full[i]),
      .overflow_sticky (link_overflow[i]),
      .lost_toggle     (link_lost_toggle[i]),
      .overflow_toggle (link_overflow_toggle[i])
    );

    link_fifo u_link_fifo (
      .test_mode (test_mode),
      .wr_clk    (link_clock[i]),
      .wr_rst_n  (link_rst_n[i]),
      .wr_en     (word_valid[i]),
      .wr_data   (word),
      .wr_full   (fifo_full[i]),
      .rd_clk    (core_clk),
      .rd_rst_n  (fifo_rst_n[i]),
      .rd_en     (fifo_read[i]),
      .rd_data   (fifo_data[40*i +: 40]),
      .rd_empty  (fifo_empty[i])
    );
  end

  // Merge
  logic        hold;
  logic        hit_valid;
  logic [8:0]  hit_crystal;
  logic [23:0] hit_time;
  logic [9:0]  hit_energy;
  logic [7:0]  link_hit;

  hit_merge u_hit_merge (
    .clk         (core_clk),
    .rst_n       (pipe_rst_n),
    .count_rst_n (core_rst_n),
    .link_enable (link_enable),
    .fifo_empty  (fifo_empty),
    .fifo_data   (fifo_data),
    .fifo_read   (fifo_read),
    .hold        (hold),
    .hit_valid   (hit_valid),
    .hit_crystal (hit_crystal),
    .hit_time    (hit_time),
    .hit_energy  (hit_energy),
    .link_hit    (link_hit)
  );

  // Table port of the decoder
  logic        table_write;
  logic [1:0]  table_select;
  logic [1:0]  table_halves;
  logic [7:0]  table_addr;
  logic [31:0] table_data;
  logic        table_ack;
  logic        cal_table_ack;
  logic        walk_table_ack;

  assign table_ack = cal_table_ack | walk_table_ack;

  // Calibration
  logic        cal_valid;
  logic [8:0]  cal_crystal;
  logic [23:0] cal_time;
  logic [11:0] cal_energy;

  calib u_calib (
    .clk          (core_clk),
    .rst_n        (pipe_rst_n),
    .cal_enable   (cal_enable),
    .hit_valid    (hit_valid),
    .hit_crystal  (hit_crystal),
    .hit_time     (hit_time),
    .hit_energy   (hit_energy),
    .cal_valid    (cal_valid),
    .cal_crystal  (cal_crystal),
    .cal_time     (cal_time),
    .cal_energy   (cal_energy),
    .hold         (hold),
    .table_write  (table_write),
    .table_select (table_select),
    .table_halves (table_halves),
    .table_addr   (table_addr),
    .table_data   (table_data),
    .table_ack    (cal_table_ack)
  );

  // Reorder buffer
  logic        sync_valid;
  logic [23:0] sync_time;
  logic        sync_taken;
  logic        walk_hold;
  logic        rec_valid;
  logic [8:0]  rec_crystal;
  logic [23:0] rec_time;
  logic [11:0] rec_energy;
  logic [23:0] released_time;
  logic        flush;
  logic [23:0] local_time;
  logic        drop_late;
  logic        drop_early;
  logic        drop_overflow;
  logic        sync_step;
  logic        drop_sync_valid;
  logic [10:0] drop_sync_count;

  reorder u_reorder (
    .clk             (core_clk),
    .rst_n           (pipe_rst_n),
    .count_rst_n     (core_rst_n),
    .time_increment  (time_increment),
    .drain_delay     (drain_delay),
    .sync_valid      (sync_valid),
    .sync_time       (sync_time),
    .sync_taken      (sync_taken),
    .walk_hold       (walk_hold),
    .cal_valid       (cal_valid),
    .cal_crystal     (cal_crystal),
    .cal_time        (cal_time),
    .cal_energy      (cal_energy),
    .rec_valid       (rec_valid),
    .rec_crystal     (rec_crystal),
    .rec_time        (rec_time),
    .rec_energy      (rec_energy),
    .released_time   (released_time),
    .flush           (flush),
    .local_time      (local_time),
    .drop_late       (drop_late),
    .drop_early      (drop_early),
    .drop_overflow   (drop_overflow),
    .sync_step       (sync_step),
    .drop_sync_valid (drop_sync_valid),
    .drop_sync_count (drop_sync_count)
  );

  // Clusterer
  logic        close_valid;
  logic [8:0]  close_crystal;
  logic [11:0] close_energy;
  logic [23:0] close_time;
  logic [2:0]  close_multiplicity;
  logic [11:0] close_primary_energy;
  logic        cluster_evicted;

  clusterer #(
    .NUM_CLUSTERS (NUM_CLUSTERS)
  ) u_clusterer (
    .clk                  (core_clk),
    .rst_n                (pipe_rst_n),
    .count_rst_n          (core_rst_n),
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
    .evicted              (cluster_evicted)
  );

  // Walk correction
  logic        cluster_valid;
  logic [47:0] cluster_data;

  walk_corr u_walk_corr (
    .clk                  (core_clk),
    .rst_n                (pipe_rst_n),
    .core_rst_n           (core_rst_n),
    .walk_enable          (walk_enable),
    .close_valid          (close_valid),
    .close_crystal        (close_crystal),
    .close_energy         (close_energy),
    .close_time           (close_time),
    .close_multiplicity   (close_multiplicity),
    .close_primary_energy (close_primary_energy),
    .table_write          (table_write),
    .table_select         (table_select),
    .table_halves         (table_halves),
    .table_addr           (table_addr),
    .table_data           (table_data),
    .table_ack            (walk_table_ack),
    .walk_hold            (walk_hold),
    .cluster_valid        (cluster_valid),
    .cluster_data         (cluster_data)
  );

  // Uplink pause synchronizer
  logic pause;

  sync_2ff u_pause_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (uplink_pause),
    .data_out (pause)
  );

  // Uplink framer
  logic        answer_valid;
  logic [47:0] answer_data;
  logic        answer_room;
  logic        word_strobe;
  logic        uplink_word_valid;
  logic [11:0] uplink_word_data;
  logic [8:0]  fifo_level;
  logic        cluster_written;
  logic        cluster_dropped;

  uplink_framer u_uplink_framer (
    .clk             (core_clk),
    .rst_n           (pipe_rst_n),
    .count_rst_n     (core_rst_n),
    .cluster_valid   (cluster_valid),
    .cluster_data    (cluster_data),
    .answer_valid    (answer_valid),
    .answer_data     (answer_data),
    .answer_room     (answer_room),
    .pause           (pause),
    .word_strobe     (word_strobe),
    .word_valid      (uplink_word_valid),
    .word_data       (uplink_word_data),
    .fifo_level      (fifo_level),
    .cluster_written (cluster_written),
    .cluster_dropped (cluster_dropped)
  );

  // Scan chain outputs
  // Tie cells hold scan_out until scan insertion connects the chain ends,
  // which keeps the test multiplexer in uplink_tx through synthesis.
  logic [2:0] scan_out;

  tie_low #(
    .WIDTH (3)
  ) u_scan_tie (
    .tie (scan_out)
  );

  // Uplink output registers
  uplink_tx u_uplink_tx (
    .clk          (core_clk),
    .core_rst_n   (core_rst_n),
    .pipe_rst_n   (pipe_rst_n),
    .test_mode    (test_mode),
    .scan_out     (scan_out),
    .word_valid   (uplink_word_valid),
    .word_data    (uplink_word_data),
    .word_strobe  (word_strobe),
    .uplink_clk   (uplink_clk),
    .uplink_data  (uplink_data),
    .uplink_valid (uplink_valid)
  );

  // Downlink clock and reset
  logic downlink_clock;
  logic downlink_rst_n;

  clock_mux u_downlink_clk_mux (
    .clk0    (downlink_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (downlink_clock)
  );

  reset_sync u_downlink_rst_sync (
    .clk        (downlink_clock),
    .rst_n      (rst_n),
    .soft_reset (downlink_soft_reset),
    .test_mode  (test_mode),
    .sync_rst_n (downlink_rst_n)
  );

  // Downlink receiver
  logic        packet_toggle;
  logic [63:0] packet_data;
  logic        bad_run_toggle;
  logic        packet_taken;

  downlink_rx u_downlink_rx (
    .clk              (downlink_clock),
    .rst_n            (downlink_rst_n),
    .downlink_data    (downlink_data),
    .downlink_valid   (downlink_valid),
    .packet_toggle    (packet_toggle),
    .packet_data      (packet_data),
    .packet_taken     (packet_taken),
    .bad_run_toggle   (bad_run_toggle)
  );

  // Command decoder
  logic        reg_write;
  logic        reg_read;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        bad_packet;
  logic        read_dropped;

  cmd_decoder u_cmd_decoder (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .packet_toggle       (packet_toggle),
    .packet_data         (packet_data),
    .bad_run_toggle      (bad_run_toggle),
    .downlink_soft_reset (downlink_soft_reset),
    .packet_taken        (packet_taken),
    .reg_write           (reg_write),
    .reg_read            (reg_read),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .table_write         (table_write),
    .table_select        (table_select),
    .table_halves        (table_halves),
    .table_addr          (table_addr),
    .table_data          (table_data),
    .table_ack           (table_ack),
    .sync_valid          (sync_valid),
    .sync_time           (sync_time),
    .sync_taken          (sync_taken),
    .answer_valid        (answer_valid),
    .answer_data         (answer_data),
    .answer_room         (answer_room),
    .bad_packet          (bad_packet),
    .read_dropped        (read_dropped)
  );

  // Registers
  regs u_regs (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .reg_write           (reg_write),
    .reg_read            (reg_read),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .link_enable         (link_enable),
    .cal_enable          (cal_enable),
    .walk_enable         (walk_enable),
    .window              (window),
    .time_increment      (time_increment),
    .drain_delay         (drain_delay),
    .link_hit            (link_hit),
    .drop_late           (drop_late),
    .drop_early          (drop_early),
    .drop_overflow       (drop_overflow),
    .drop_sync_valid     (drop_sync_valid),
    .drop_sync_count     (drop_sync_count),
    .sync_step           (sync_step),
    .cluster_written     (cluster_written),
    .cluster_evicted     (cluster_evicted),
    .cluster_dropped     (cluster_dropped),
    .bad_packet          (bad_packet),
    .read_dropped        (read_dropped),
    .link_aligned        (link_aligned),
    .link_lost           (link_lost),
    .link_overflow       (link_overflow),
    .link_invalid        (link_invalid),
    .link_lost_toggle    (link_lost_toggle),
    .link_overflow_toggle (link_overflow_toggle),
    .local_time          (local_time),
    .fifo_level          (fifo_level),
    .link_soft_reset     (link_soft_reset),
    .downlink_soft_reset (downlink_soft_reset),
    .pipe_soft_reset     (pipe_soft_reset),
    .error_irq           (error_irq)
  );

endmodule
