// The downlink receiver shifts in two bits a clock and counts the clocks of
// each run of downlink_valid. When a run of exactly 32 clocks ends, it holds
// the last 64 bits for the core and flips packet_toggle, and the held packet
// stays until the core's taken toggle, synchronized back, matches it. A run of
// any other length flips bad_run_toggle instead and hands over no data. A run
// that is already going when the reset ends is ignored.
module downlink_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  downlink_data,
  input  logic        downlink_valid,
  output logic        packet_toggle,
  output logic [63:0] packet_data,
  input  logic        packet_taken,
  output logic        bad_run_toggle
);

  localparam logic [5:0] PacketClocks = 6'd32;

  logic [63:0] shift_data;
  logic [5:0]  run_length;
  logic        valid_last;
  logic        receiving;
  logic        run_end;
  logic        packet_end;
  logic        bad_run_end;

  // Shift register
  // It shifts every clock. The pair taken on the clock that sees valid low
  // is not part of the packet, and that clock hands over the old contents.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_data <= '0;
    end else begin
      shift_data <= {shift_data[61:0], downlink_data};
    end
  end

  // Run length, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_length <= '0;
    end else if (!downlink_valid) begin
      run_length <= '0;
    end else if (run_length != 6'h3F) begin
      run_length <= run_length + 6'd1;
    end
  end

  // Run tracking
  // valid_last leaves reset high, so a run needs a low clock before it starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_last <= 1'b1;
      receiving <= 1'b0;
    end else begin
      valid_last <= downlink_valid;
      if (!downlink_valid) begin
        receiving <= 1'b0;
      end else if (!valid_last) begin
        receiving <= 1'b1;
      end
    end
  end

  assign run_end = receiving & ~downlink_valid;
  assign packet_end = run_end & (run_length == PacketClocks);
  assign bad_run_end = run_end & (run_length != PacketClocks);

  // Acknowledgment from the core
  logic taken_synced;
  logic packet_free;

  sync_2ff u_taken_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (packet_taken),
    .data_out (taken_synced)
  );

  assign packet_free = (taken_synced == packet_toggle);

  // Held packet and toggle
  // Packets of 32 clocks end at least 33 clocks apart, and the core takes one
  // within a few of its cycles, so the register is free whenever a packet
  // ends. The assertion below checks it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_data <= '0;
      packet_toggle <= 1'b0;
    end else if (packet_end & packet_free) begin
      packet_data <= shift_data;
      packet_toggle <= ~packet_toggle;
    end
  end

  // Bad run toggle
  // Runs end at least two clocks apart, so each level lasts longer than two
  // core cycles and every change is seen by the core's synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_run_toggle <= 1'b0;
    end else if (bad_run_end) begin
      bad_run_toggle <= ~bad_run_toggle;
    end
  end

  // A run being received has been counted
  /* verilator lint_off SYNCASYNCNET */
  run_counted: assert property (@(posedge clk) disable iff (!rst_n)
    !receiving | (run_length != 6'd0));

  // A packet ends only after the core has taken the one before
  taken_in_time: assert property (@(posedge clk) disable iff (!rst_n)
    !packet_end | packet_free);
  /* verilator lint_on SYNCASYNCNET */

endmodule
