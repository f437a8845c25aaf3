// Per-crystal calibration. Both tables are read at crystal[8:1] in the cycle
// the hit arrives, and their words are registered at the macro pins. The next
// cycle selects the crystal's half and forms the two partial products of the
// gain, and the last cycle adds the offset, clamps the energy and adds the
// time skew. A table write asks the merge to hold and takes the following cycle,
// in which no hit can arrive. During a pipeline reset the write waits.
module calib (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cal_enable,

  input  logic        hit_valid,
  input  logic [8:0]  hit_crystal,
  input  logic [23:0] hit_time,
  input  logic [9:0]  hit_energy,

  output logic        cal_valid,
  output logic [8:0]  cal_crystal,
  output logic [23:0] cal_time,
  output logic [11:0] cal_energy,

  output logic        hold,

  input  logic        table_write,
  input  logic [1:0]  table_select,
  input  logic [1:0]  table_halves,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_data,
  output logic        table_ack
);

  // Table write slot
  logic table_request;
  logic write_slot;

  assign table_request = table_write & ~table_select[1];
  assign hold = table_request;

  // The slot drives the write enables and the address select, so it clears on
  // a clock edge and a reset never ends a write part way through the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
    end else begin
      write_slot <= table_request & ~write_slot;
    end
  end

  assign table_ack = write_slot;

  // Table macros
  logic        energy_enable;
  logic        time_enable;
  logic        energy_write;
  logic        time_write;
  logic [7:0]  table_address;
  logic [31:0] write_mask;
  logic [31:0] energy_word;
  logic [31:0] time_word;

  assign energy_write = write_slot & (table_select == 2'd0);
  assign time_write = write_slot & (table_select == 2'd1);
  assign energy_enable = hit_valid | energy_write;
  assign time_enable = hit_valid | time_write;
  assign table_address = write_slot ? table_addr : hit_crystal[8:1];
  assign write_mask = {{16{table_halves[1]}}, {16{table_halves[0]}}};

  sram_1p_256x32 u_cal_e (
    .clk          (clk),
    .chip_enable  (energy_enable),
    .write_enable (energy_write),
    .address      (table_address),
    .write_data   (table_data),
    .write_mask   (write_mask),
    .read_data    (energy_word)
  );

  sram_1p_256x32 u_cal_t (
    .clk          (clk),
    .chip_enable  (time_enable),
    .write_enable (time_write),
    .address      (table_address),
    .write_data   (table_data),
    .write_mask   (write_mask),
    .read_data    (time_word)
  );

  // Read stage
  logic        read_valid;
  logic [8:0]  read_crystal;
  logic [23:0] read_time;
  logic [9:0]  read_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_crystal <= '0;
      read_time <= '0;
      read_energy <= '0;
    end else begin
      read_valid <= hit_valid;
      read_crystal <= hit_crystal;
      read_time <= hit_time;
      read_energy <= hit_energy;
    end
  end

  // Table words at the macro pins
  logic        word_valid;
  logic [8:0]  word_crystal;
  logic [23:0] word_time;
  logic [9:0]  word_energy;
  logic [31:0] energy_table;
  logic [31:0] time_table;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_crystal <= '0;
      word_time <= '0;
      word_energy <= '0;
      energy_table <= '0;
      time_table <= '0;
    end else begin
      word_valid <= read_valid;
      word_crystal <= read_crystal;
      word_time <= read_time;
      word_energy <= read_energy;
      energy_table <= energy_word;
      time_table <= time_word;
    end
  end

  // Half select, identity while calibration is off
  logic [15:0] energy_half;
  logic [15:0] skew;
  logic [7:0]  gain;
  logic [7:0]  offset;

  assign energy_half = word_crystal[0] ? energy_table[31:16] : energy_table[15:0];
  assign gain = cal_enable ? energy_half[15:8] : 8'd64;
  assign offset = cal_enable ? energy_half[7:0] : 8'd0;
  assign skew = cal_enable ? (word_crystal[0] ? time_table[31:16] : time_table[15:0]) : 16'd0;

  // Partial products
  logic        product_valid;
  logic [8:0]  product_crystal;
  logic [23:0] product_time;
  logic [15:0] product_skew;
  logic [13:0] product_low;
  logic [13:0] product_high;
  logic [7:0]  product_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_crystal <= '0;
      product_time <= '0;
      product_skew <= '0;
      product_low <= '0;
      product_high <= '0;
      product_offset <= '0;
    end else begin
      product_valid <= word_valid;
      product_crystal <= word_crystal;
      product_time <= word_time;
      product_skew <= skew;
      product_low <= word_energy * gain[3:0];
      product_high <= word_energy * gain[7:4];
      product_offset <= offset;
    end
  end

  // Offset, clamp and skew
  // The scaled product is at most 4076 and the offset at least -128, so 14
  // signed bits hold the sum.
  logic [13:0] scaled;
  logic [13:0] offset_sum;

  assign scaled = 14'(({4'd0, product_low} + {product_high, 4'd0}) >> 6);
  assign offset_sum = scaled + {{6{product_offset[7]}}, product_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_valid <= 1'b0;
      cal_crystal <= '0;
      cal_time <= '0;
      cal_energy <= '0;
    end else begin
      cal_valid <= product_valid;
      cal_crystal <= product_crystal;
      cal_time <= product_time + {{8{product_skew[15]}}, product_skew};
      if (offset_sum[13]) begin
        cal_energy <= 12'd0;
      end else if (offset_sum[12]) begin
        cal_energy <= 12'd4095;
      end else begin
        cal_energy <= offset_sum[11:0];
      end
    end
  end

endmodule
