// Merge of the eight link FIFOs into one hit stream. A round robin starting
// after the last link served takes at most one word per cycle and none while
// calibration holds for a table write or the merge is in reset. Words of
// disabled links are read and discarded, so their FIFOs keep draining.
module hit_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         count_rst_n,
  input  logic [7:0]   link_enable,
  input  logic [7:0]   fifo_empty,
  input  logic [319:0] fifo_data,
  output logic [7:0]   fifo_read,
  input  logic         hold,
  output logic         hit_valid,
  output logic [8:0]   hit_crystal,
  output logic [23:0]  hit_time,
  output logic [9:0]   hit_energy,
  output logic [7:0]   link_hit
);

  // Out of reset
  // The link FIFOs' read sides are not on the pipeline reset, so no word is
  // read until the cycle after the merge's own reset ends.
  logic active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  // Round robin
  logic [7:0] request;
  logic [7:0] after_last;
  logic [7:0] masked;
  logic [7:0] first_masked;
  logic [7:0] first_any;
  logic [7:0] grant;
  logic [2:0] last_link;

  assign request = ~fifo_empty & {8{~hold & active}};
  assign after_last = ~((8'd2 << last_link) - 8'd1);
  assign masked = request & after_last;
  assign first_masked = masked & (~masked + 8'd1);
  assign first_any = request & (~request + 8'd1);
  assign grant = (masked != 8'd0) ? first_masked : first_any;

  assign fifo_read = grant;

  // Granted link and word
  logic [2:0]  link;
  logic [39:0] word;

  always_comb begin
    link = '0;
    word = '0;
    for (int i = 0; i < 8; i++) begin
      if (grant[i]) begin
        link = link | 3'(i);
      end
      word = word | (fifo_data[40*i +: 40] & {40{grant[i]}});
    end
  end

  // Hit register
  logic taken;
  logic enabled;

  assign taken = (grant != 8'd0);
  assign enabled = ((grant & link_enable) != 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_link <= '0;
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= enabled;
      if (taken) begin
        last_link <= link;
      end
    end
  end

  // Count event
  // It is on the core reset, so a hit taken in the cycle before a pipeline
  // reset starts is counted although the reset discards it.
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      link_hit <= '0;
    end else begin
      link_hit <= grant & link_enable;
    end
  end

  // Hit fields
  // The crystal number addresses the calibration tables, so these registers
  // clear on a clock edge, never part way through a table write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_crystal <= '0;
      hit_time <= '0;
      hit_energy <= '0;
    end else if (taken) begin
      hit_crystal <= {link, word[39:34]};
      hit_time <= word[33:10];
      hit_energy <= word[9:0];
    end
  end

endmodule
