// The register file holds the configuration, the interrupt status and mask,
// the 32-bit event counters and the soft reset counters, and answers reads
// combinationally from the address. The link status flags and the links'
// event toggles arrive from the link clock domains through two-flop
// synchronizers, and each change of a toggle sets the alignment-loss or
// overflow interrupt bit.
module regs (
  input  logic        clk,
  input  logic        rst_n,

  // Register port
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [7:0]  reg_addr,
  // No register takes write bits 31 to 24
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,

  // Configuration
  output logic [7:0]  link_enable,
  output logic        cal_enable,
  output logic        walk_enable,
  output logic [8:0]  window,
  output logic [23:0] time_increment,
  output logic [16:0] drain_delay,

  // Counter events
  input  logic [7:0]  link_hit,
  input  logic        drop_late,
  input  logic        drop_early,
  input  logic        drop_overflow,
  input  logic        drop_sync_valid,
  input  logic [10:0] drop_sync_count,
  input  logic        sync_step,
  input  logic        cluster_written,
  input  logic        cluster_evicted,
  input  logic        cluster_dropped,
  input  logic        bad_packet,
  input  logic        read_dropped,

  // Link status from the link clock domains
  input  logic [7:0]  link_aligned,
  input  logic [7:0]  link_lost,
  input  logic [7:0]  link_overflow,
  input  logic [7:0]  link_invalid,
  input  logic [7:0]  link_lost_toggle,
  input  logic [7:0]  link_overflow_toggle,

  // Status
  input  logic [23:0] local_time,
  input  logic [8:0]  fifo_level,

  // Soft resets and interrupt
  output logic [7:0]  link_soft_reset,
  output logic        downlink_soft_reset,
  output logic        pipe_soft_reset,
  output logic        error_irq
);

  localparam logic [31:0] ChipId = 32'h5EB0_0001;

  localparam logic [7:0] AddrId = 8'h00;
  localparam logic [7:0] AddrControl = 8'h01;
  localparam logic [7:0] AddrSoftReset = 8'h02;
  localparam logic [7:0] AddrWindow = 8'h03;
  localparam logic [7:0] AddrTimeIncrement = 8'h04;
  localparam logic [7:0] AddrDrainDelay = 8'h05;
  localparam logic [7:0] AddrIrqMask = 8'h06;
  localparam logic [7:0] AddrIrqStatus = 8'h07;
  localparam logic [7:0] AddrLocalTime = 8'h08;
  localparam logic [7:0] AddrLinkStatus = 8'h09;
  localparam logic [7:0] AddrFifoLevel = 8'h0A;
  localparam logic [7:0] AddrCounterClear = 8'h0F;
  localparam logic [7:0] AddrLinkHits = 8'h10;
  localparam logic [7:0] AddrDropLate = 8'h20;
  localparam logic [7:0] AddrDropEarly = 8'h21;
  localparam logic [7:0] AddrDropOverflow = 8'h22;
  localparam logic [7:0] AddrDropSync = 8'h23;
  localparam logic [7:0] AddrSyncSteps = 8'h24;
  localparam logic [7:0] AddrClustersOut = 8'h25;
  localparam logic [7:0] AddrClustersEvicted = 8'h26;
  localparam logic [7:0] AddrClustersDropped = 8'h27;
  localparam logic [7:0] AddrBadPackets = 8'h28;
  localparam logic [7:0] AddrReadsDropped = 8'h29;
  localparam logic [7:0] AddrEnergyFloor = 8'h30;
  localparam logic [7:0] AddrFloorDrops = 8'h31;

  // Counter numbering: 0 to 7 are LINK_HITS, 8 to 17 are 0x20 to 0x29
  localparam int NumCounters = 18;
  localparam int CounterDropSync = 11;

  localparam int SoftResetBits = 10;

  // Write strobes
  logic write_control;
  logic write_soft_reset;
  logic write_window;
  logic write_time_increment;
  logic write_drain_delay;
  logic write_irq_mask;
  logic write_irq_status;
  logic write_counter_clear;
  logic counter_clear;

  assign write_control = reg_write & (reg_addr == AddrControl);
  assign write_soft_reset = reg_write & (reg_addr == AddrSoftReset);
  assign write_window = reg_write & (reg_addr == AddrWindow);
  assign write_time_increment = reg_write & (reg_addr == AddrTimeIncrement);
  assign write_drain_delay = reg_write & (reg_addr == AddrDrainDelay);
  assign write_irq_mask = reg_write & (reg_addr == AddrIrqMask);
  assign write_irq_status = reg_write & (reg_addr == AddrIrqStatus);
  assign write_counter_clear = reg_write & (reg_addr == AddrCounterClear);
  assign counter_clear = write_counter_clear & reg_wdata[0];

  // Configuration registers
  logic [9:0]  control;
  logic [8:0]  window_setting;
  logic [8:0]  irq_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= 10'h0FF;
      window_setting <= 9'd256;
      time_increment <= 24'h96_603E;
      drain_delay <= 17'd57000;
      irq_mask <= '0;
    end else begin
      if (write_control) begin
        control <= reg_wdata[9:0];
      end
      if (write_window) begin
        window_setting <= reg_wdata[8:0];
      end
      if (write_time_increment) begin
        time_increment <= reg_wdata[23:0];
      end
      if (write_drain_delay) begin
        drain_delay <= reg_wdata[16:0];
      end
      if (write_irq_mask) begin
        irq_mask <= reg_wdata[8:0];
      end
    end
  end

  assign link_enable = control[7:0];
  assign cal_enable = control[8];
  assign walk_enable = control[9];

  // A window above 256 acts as 256, and reads back as written
  assign window = window_setting[8] ? 9'd256 : window_setting;

  // Link status synchronizers
  logic [31:0] link_status_raw;
  logic [31:0] link_status;

  assign link_status_raw = {link_invalid, link_overflow, link_lost, link_aligned};

  for (genvar i = 0; i < 32; i++) begin : g_status_sync
    sync_2ff u_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (link_status_raw[i]),
      .data_out (link_status[i])
    );
  end

  // Link event toggles
  logic [15:0] link_event_raw;
  logic [15:0] link_event;

  assign link_event_raw = {link_overflow_toggle, link_lost_toggle};

  for (genvar i = 0; i < 16; i++) begin : g_event_sync
    sync_2ff u_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (link_event_raw[i]),
      .data_out (link_event[i])
    );
  end

  // Toggle changes
  // A link soft reset returns the link's toggles to 0, which is no event, so
  // changes are not taken while that link's reset counter runs.
  logic [15:0] event_last;
  logic [15:0] event_change;
  logic        lost_event;
  logic        overflow_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_last <= '0;
    end else begin
      event_last <= link_event;
    end
  end

  assign event_change = (link_event ^ event_last) & ~{2{link_soft_reset}};
  assign lost_event = |event_change[7:0];
  assign overflow_event = |event_change[15:8];

  // Interrupt status
  // A hardware set in the cycle of a write-one clear wins, so no event is lost.
  logic [8:0] irq_status;
  logic [8:0] irq_set;
  logic [8:0] irq_clear;

  assign irq_set = {overflow_event,
                    lost_event,
                    read_dropped,
                    bad_packet,
                    sync_step,
                    cluster_dropped,
                    drop_overflow,
                    drop_early,
                    drop_late};

  assign irq_clear = write_irq_status ? reg_wdata[8:0] : 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_irq <= 1'b0;
    end else begin
      error_irq <= |(irq_status & irq_mask);
    end
  end

  // Counter events
  // The events come from units across the core, so they are registered here before
  // the counters, together with the discarded record count.
  logic [NumCounters-1:0] unit_event;
  logic [NumCounters-1:0] counter_event;
  logic [10:0]            drop_sync_amount;
  logic [31:0]            counter_value [NumCounters];

  assign unit_event = {read_dropped,
                       bad_packet,
                       cluster_dropped,
                       cluster_evicted,
                       cluster_written,
                       sync_step,
                       drop_sync_valid,
                       drop_overflow,
                       drop_early,
                       drop_late,
                       link_hit};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_event <= '0;
      drop_sync_amount <= '0;
    end else begin
      counter_event <= unit_event;
      if (drop_sync_valid) begin
        drop_sync_amount <= drop_sync_count;
      end
    end
  end

  // Event counters
  // Run f17 missed setup by 0.874 ns on a 30-gate ripple through both halves of
  // each counter, so the counters take their carries from registered flags. The
  // discarded record count is added two cycles after its event, with its amount
  // held from the cycle before, as the wide counter needs.
  logic counter_event_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_event_sync <= 1'b0;
    end else begin
      counter_event_sync <= counter_event[CounterDropSync];
    end
  end

  for (genvar i = 0; i < NumCounters; i++) begin : g_counter
    if (i == CounterDropSync) begin : g_sum
      event_counter #(
        .StepWidth (11)
      ) u_counter (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (counter_clear),
        .count (counter_event_sync),
        .step  (drop_sync_amount),
        .value (counter_value[i])
      );
    end else begin : g_one
      event_counter u_counter (
        .clk   (clk),
        .rst_n (rst_n),
        .clear (counter_clear),
        .count (counter_event[i]),
        .step  (1'b1),
        .value (counter_value[i])
      );
    end
  end

  // Soft reset counters
  // A write of one starts or restarts a reset that is held for 32 cycles.
  logic [SoftResetBits-1:0] soft_reset_start;
  logic [SoftResetBits-1:0] soft_reset_active;
  logic [4:0]               soft_reset_count [SoftResetBits];

  assign soft_reset_start = write_soft_reset ? reg_wdata[SoftResetBits-1:0] : '0;

  for (genvar i = 0; i < SoftResetBits; i++) begin : g_soft_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        soft_reset_active[i] <= 1'b0;
        soft_reset_count[i] <= '0;
      end else if (soft_reset_start[i]) begin
        soft_reset_active[i] <= 1'b1;
        soft_reset_count[i] <= '0;
      end else if (soft_reset_active[i]) begin
        soft_reset_count[i] <= soft_reset_count[i] + 5'd1;
        if (soft_reset_count[i] == 5'd31) begin
          soft_reset_active[i] <= 1'b0;
        end
      end
    end
  end

  assign link_soft_reset = soft_reset_active[7:0];
  assign downlink_soft_reset = soft_reset_active[8];
  assign pipe_soft_reset = soft_reset_active[9];

  // Read multiplexer
  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      AddrId:              reg_rdata = ChipId;
      AddrControl:         reg_rdata = {22'd0, control};
      AddrSoftReset:       reg_rdata = {22'd0, soft_reset_active};
      AddrWindow:          reg_rdata = {23'd0, window_setting};
      AddrTimeIncrement:   reg_rdata = {8'd0, time_increment};
      AddrDrainDelay:      reg_rdata = {15'd0, drain_delay};
      AddrIrqMask:         reg_rdata = {23'd0, irq_mask};
      AddrIrqStatus:       reg_rdata = {23'd0, irq_status};
      AddrLocalTime:       reg_rdata = {8'd0, local_time};
      AddrLinkStatus:      reg_rdata = link_status;
      AddrFifoLevel:       reg_rdata = {23'd0, fifo_level};
      AddrLinkHits:        reg_rdata = counter_value[0];
      AddrLinkHits + 8'd1: reg_rdata = counter_value[1];
      AddrLinkHits + 8'd2: reg_rdata = counter_value[2];
      AddrLinkHits + 8'd3: reg_rdata = counter_value[3];
      AddrLinkHits + 8'd4: reg_rdata = counter_value[4];
      AddrLinkHits + 8'd5: reg_rdata = counter_value[5];
      AddrLinkHits + 8'd6: reg_rdata = counter_value[6];
      AddrLinkHits + 8'd7: reg_rdata = counter_value[7];
      AddrDropLate:        reg_rdata = counter_value[8];
      AddrDropEarly:       reg_rdata = counter_value[9];
      AddrDropOverflow:    reg_rdata = counter_value[10];
      AddrDropSync:        reg_rdata = counter_value[11];
      AddrSyncSteps:       reg_rdata = counter_value[12];
      AddrClustersOut:     reg_rdata = counter_value[13];
      AddrClustersEvicted: reg_rdata = counter_value[14];
      AddrClustersDropped: reg_rdata = counter_value[15];
      AddrBadPackets:      reg_rdata = counter_value[16];
      AddrReadsDropped:    reg_rdata = counter_value[17];
      // Reserved for the energy floor
      AddrEnergyFloor:     reg_rdata = '0;
      AddrFloorDrops:      reg_rdata = '0;
      default:             reg_rdata = '0;
    endcase
  end

  // Register port invariants
  /* verilator lint_off SYNCASYNCNET */
  read_or_write: assert property (@(posedge clk) disable iff (!rst_n)
    !(reg_read & reg_write));

  for (genvar i = 0; i < SoftResetBits; i++) begin : g_soft_reset_check
    count_idle: assert property (@(posedge clk) disable iff (!rst_n)
      soft_reset_active[i] | (soft_reset_count[i] == 5'd0));
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
