// The decoder synchronizes the packet toggle from the downlink domain, and
// each change takes the held packet into a core register that stays still
// until its command has finished. The taken toggle goes back to the receiver,
// which keeps the packet until then. The next cycle checks length, type, table
// number and check byte and starts a register write or read, a table write
// held until table_ack, or a time sync held until the reorder buffer takes it.
// Runs of the wrong length arrive on a toggle of their own and are counted as
// bad packets at the same pipeline step as a packet that fails its check.
// A read answer that finds the framer's queue full is dropped and counted, so
// the decoder never waits for the uplink.
module cmd_decoder (
  input  logic        clk,
  input  logic        rst_n,

  // Packet crossing from the downlink domain
  input  logic        packet_toggle,
  input  logic [63:0] packet_data,
  input  logic        bad_run_toggle,
  input  logic        downlink_soft_reset,
  output logic        packet_taken,

  // Register port
  output logic        reg_write,
  output logic        reg_read,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,

  // Table port
  output logic        table_write,
  output logic [1:0]  table_select,
  output logic [1:0]  table_halves,
  output logic [7:0]  table_addr,
  output logic [31:0] table_data,
  input  logic        table_ack,

  // Time sync
  output logic        sync_valid,
  output logic [23:0] sync_time,
  input  logic        sync_taken,

  // Read answers
  output logic        answer_valid,
  output logic [47:0] answer_data,
  input  logic        answer_room,

  // Counter events
  output logic        bad_packet,
  output logic        read_dropped
);

  localparam logic [3:0] TypeRegisterWrite = 4'd1;
  localparam logic [3:0] TypeRegisterRead = 4'd2;
  localparam logic [3:0] TypeTableWrite = 4'd3;
  localparam logic [3:0] TypeTimeSync = 4'd4;

  // Toggle synchronizer
  logic toggle_synced;

  sync_2ff u_toggle_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (packet_toggle),
    .data_out (toggle_synced)
  );

  // Packet capture
  // A toggle change while the downlink is in soft reset is its reset value
  // arriving, not a packet, so it is taken without a capture.
  logic        toggle_taken;
  logic        packet_loaded;
  logic [63:0] packet_held;
  logic        decoder_busy;
  logic        capture;

  assign decoder_busy = packet_loaded | reg_write | reg_read | table_write | sync_valid | answer_valid;
  assign capture = (toggle_synced ^ toggle_taken) & ~decoder_busy & ~downlink_soft_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_taken <= 1'b0;
    end else if (capture | downlink_soft_reset) begin
      toggle_taken <= toggle_synced;
    end
  end

  assign packet_taken = toggle_taken;

  // The held packet gives the table write's address, data, halves and table,
  // so it clears on a clock edge, never part way through a table write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_held <= '0;
    end else if (capture) begin
      packet_held <= packet_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_loaded <= 1'b0;
    end else begin
      packet_loaded <= capture;
    end
  end

  // Bad run events
  // A bad run ends at least two downlink clocks after the packet before it,
  // so its event reaches this stage after that packet's check and read. The
  // toggle of a receiver in soft reset falls to its reset value unseen.
  logic bad_run_synced;
  logic bad_run_seen;
  logic bad_run_event;
  logic bad_run_loaded;
  logic bad_run_counted;

  sync_2ff u_bad_run_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (bad_run_toggle),
    .data_out (bad_run_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_run_seen <= 1'b0;
    end else begin
      bad_run_seen <= bad_run_synced;
    end
  end

  assign bad_run_event = (bad_run_synced ^ bad_run_seen) & ~downlink_soft_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_run_loaded <= 1'b0;
      bad_run_counted <= 1'b0;
    end else begin
      bad_run_loaded <= bad_run_event;
      bad_run_counted <= bad_run_loaded;
    end
  end

  // Packet fields
  logic [3:0] packet_type;
  logic [1:0] packet_table;
  logic [7:0] packet_check;
  logic [7:0] expected_check;

  assign packet_type = packet_held[63:60];
  assign packet_table = packet_held[51:50];
  assign packet_check = packet_held[39:32];

  assign expected_check = packet_held[63:56]
                        ^ packet_held[55:48]
                        ^ packet_held[47:40]
                        ^ packet_held[31:24]
                        ^ packet_held[23:16]
                        ^ packet_held[15:8]
                        ^ packet_held[7:0];

  // Packet check
  logic type_known;
  logic table_known;
  logic packet_good;

  assign type_known = (packet_type == TypeRegisterWrite)
                    | (packet_type == TypeRegisterRead)
                    | (packet_type == TypeTableWrite)
                    | (packet_type == TypeTimeSync);
  assign table_known = (packet_type != TypeTableWrite) | (packet_table != 2'd3);
  assign packet_good = type_known & table_known & (packet_check == expected_check);

  // Command start
  logic check_failed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
      reg_read <= 1'b0;
      check_failed <= 1'b0;
    end else begin
      reg_write <= packet_loaded & packet_good & (packet_type == TypeRegisterWrite);
      reg_read <= packet_loaded & packet_good & (packet_type == TypeRegisterRead);
      check_failed <= packet_loaded & ~packet_good;
    end
  end

  assign bad_packet = check_failed | bad_run_counted;

  // Time sync, held while the pipeline is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_valid <= 1'b0;
    end else if (packet_loaded & packet_good & (packet_type == TypeTimeSync)) begin
      sync_valid <= 1'b1;
    end else if (sync_taken) begin
      sync_valid <= 1'b0;
    end
  end

  // Table write, held until the owner takes it
  // The request reaches the table write enables, so it clears on a clock edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= 1'b0;
    end else if (packet_loaded & packet_good & (packet_type == TypeTableWrite)) begin
      table_write <= 1'b1;
    end else if (table_ack) begin
      table_write <= 1'b0;
    end
  end

  // Register and table fields
  assign reg_addr = packet_held[47:40];
  assign reg_wdata = packet_held[31:0];
  assign table_select = packet_table;
  assign table_halves = packet_held[49:48];
  assign table_addr = packet_held[47:40];
  assign table_data = packet_held[31:0];
  assign sync_time = packet_held[23:0];

  // Read answer
  // The register value is sampled here. Tag and address stay in the held
  // packet, which the busy term keeps still while the answer is offered.
  logic [31:0] answer_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      read_dropped <= 1'b0;
    end else begin
      answer_valid <= reg_read & answer_room;
      read_dropped <= reg_read & ~answer_room;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_value <= '0;
    end else if (reg_read) begin
      answer_value <= reg_rdata;
    end
  end

  assign answer_data = {packet_held[59:52], packet_held[47:40], answer_value};

  // One packet in progress at a time
  /* verilator lint_off SYNCASYNCNET */
  logic [7:0] packet_stages;

  assign packet_stages = {packet_loaded, reg_write, reg_read, table_write, sync_valid, check_failed, answer_valid, read_dropped};

  one_stage: assert property (@(posedge clk) disable iff (!rst_n)
    (packet_stages & (packet_stages - 8'd1)) == 8'd0);

  // A bad run and a failed packet are never counted in one cycle
  one_count: assert property (@(posedge clk) disable iff (!rst_n)
    !(check_failed & bad_run_counted));

  // A bad run never overtakes a packet that waits for capture
  bad_run_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    !bad_run_event | (toggle_synced == toggle_taken));
  /* verilator lint_on SYNCASYNCNET */

endmodule
