// Subtracts the walk correction from the time of each closed cluster. Closed
// clusters wait in a four-entry queue, the head reads the walk table at its
// primary energy bits [11:4], and the read word is registered at the macro
// pins before it is sign-extended and subtracted. A table write is taken at
// once into a one-word buffer, which every later read at its address uses in
// place of the macro's word, and it takes the port in the next cycle in which
// the queue has room. While the queue stays full, the drain of the reorder
// buffer is held until the buffered word is written.

module walk_corr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        walk_enable,
  input  logic        close_valid,
  input  logic [8:0]  close_crystal,
  input  logic [11:0] close_energy,
  input  logic [23:0] close_time,
  input  logic [2:0]  close_multiplicity,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] close_primary_energy,
  input  logic        table_write,
  input  logic [1:0]  table_select,
  input  logic [1:0]  table_halves,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        table_ack,
  output logic        walk_hold,
  output logic        cluster_valid,
  output logic [47:0] cluster_data
);

  localparam int DEPTH = 4;

  // Cluster queue
  logic [8:0]  queue_crystal [DEPTH];
  logic [11:0] queue_energy [DEPTH];
  logic [23:0] queue_time [DEPTH];
  logic [2:0]  queue_multiplicity [DEPTH];
  logic [7:0]  queue_bin [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  queue_count;
  logic        queue_full;
  logic        queue_empty;

  assign queue_full = queue_count == 3'(DEPTH);
  assign queue_empty = queue_count == 3'd0;

  // Out of reset
  // Every register in front of the walk table's write enable, address and
  // data pins clears on a clock edge, so a reset never ends a write part way
  // through the cycle.
  logic active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  // Write buffer
  // It is on the core reset like the decoder, so a pipeline reset does not
  // lose a write that was taken. A write without the low half changes nothing.
  logic        buffer_load;
  logic        write_pending;
  logic [7:0]  write_address;
  logic [15:0] write_word;
  logic        write_grant;

  assign buffer_load = table_write & (table_select == 2'd2) & !write_pending;
  assign table_ack = buffer_load;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_pending <= 1'b0;
      write_address <= '0;
      write_word <= '0;
    end else if (buffer_load) begin
      write_pending <= table_halves[0];
      write_address <= table_addr;
      write_word <= table_data[15:0];
    end else if (write_grant) begin
      write_pending <= 1'b0;
    end
  end

  // Port arbitration
  // The write waits only while the queue is full, so a cluster arriving in the
  // write cycle always finds an entry.
  logic read_request;

  assign write_grant = write_pending & active & !queue_full;
  assign read_request = !write_grant & !queue_empty;

  // Drain hold while a write waits on a full queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_hold <= 1'b0;
    end else begin
      walk_hold <= write_pending & queue_full;
    end
  end

  // Queue entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        queue_crystal[e] <= '0;
        queue_energy[e] <= '0;
        queue_time[e] <= '0;
        queue_multiplicity[e] <= '0;
      end
    end else if (close_valid) begin
      queue_crystal[write_pointer] <= close_crystal;
      queue_energy[write_pointer] <= close_energy;
      queue_time[write_pointer] <= close_time;
      queue_multiplicity[write_pointer] <= close_multiplicity;
    end
  end

  // The bins address the table, so they clear on a clock edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        queue_bin[e] <= '0;
      end
    end else if (close_valid) begin
      queue_bin[write_pointer] <= close_primary_energy[11:4];
    end
  end

  // Queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (close_valid) begin
      write_pointer <= write_pointer + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (read_request) begin
        read_pointer <= read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(close_valid) - 3'(read_request);
    end
  end

  // Walk table, not read while walk is disabled
  logic        table_enable;
  logic [7:0]  table_address;
  logic [15:0] table_word;

  assign table_enable = (read_request & walk_enable) | write_grant;
  assign table_address = write_grant ? write_address : queue_bin[read_pointer];

  sram_1p_256x16 u_walk (
    .clk          (clk),
    .chip_enable  (table_enable),
    .write_enable (write_grant),
    .address      (table_address),
    .write_data   (write_word),
    .read_data    (table_word)
  );

  // Buffered word in place of the table's
  logic        bypass;

  assign bypass = write_pending & (write_address == queue_bin[read_pointer]);

  // Read stage
  logic        read_valid;
  logic        read_walk;
  logic        read_bypass;
  logic [15:0] read_bypass_word;
  logic [8:0]  read_crystal;
  logic [11:0] read_energy;
  logic [23:0] read_time;
  logic [2:0]  read_multiplicity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_walk <= 1'b0;
      read_bypass <= 1'b0;
      read_bypass_word <= '0;
      read_crystal <= '0;
      read_energy <= '0;
      read_time <= '0;
      read_multiplicity <= '0;
    end else begin
      read_valid <= read_request;
      read_walk <= walk_enable;
      read_bypass <= bypass;
      read_bypass_word <= write_word;
      read_crystal <= queue_crystal[read_pointer];
      read_energy <= queue_energy[read_pointer];
      read_time <= queue_time[read_pointer];
      read_multiplicity <= queue_multiplicity[read_pointer];
    end
  end

  // Word registered at the macro pins
  logic        word_valid;
  logic        word_walk;
  logic        word_bypass;
  logic [15:0] word_bypass_word;
  logic [15:0] walk_word;
  logic [8:0]  word_crystal;
  logic [11:0] word_energy;
  logic [23:0] word_time;
  logic [2:0]  word_multiplicity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_walk <= 1'b0;
      word_bypass <= 1'b0;
      word_bypass_word <= '0;
      walk_word <= '0;
      word_crystal <= '0;
      word_energy <= '0;
      word_time <= '0;
      word_multiplicity <= '0;
    end else begin
      word_valid <= read_valid;
      word_walk <= read_walk;
      word_bypass <= read_bypass;
      word_bypass_word <= read_bypass_word;
      walk_word <= table_word;
      word_crystal <= read_crystal;
      word_energy <= read_energy;
      word_time <= read_time;
      word_multiplicity <= read_multiplicity;
    end
  end

  // Correction and cluster word
  logic [15:0] walk_value;
  logic [23:0] correction;
  logic [23:0] corrected_time;

  assign walk_value = word_bypass ? word_bypass_word : walk_word;
  assign correction = word_walk ? {{8{walk_value[15]}}, walk_value} : 24'd0;
  assign corrected_time = word_time - correction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_valid <= 1'b0;
      cluster_data <= '0;
    end else begin
      cluster_valid <= word_valid;
      cluster_data <= {word_crystal, word_energy, corrected_time, word_multiplicity};
    end
  end

  // Queue bounds
  /* verilator lint_off SYNCASYNCNET */
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(close_valid & queue_full & !read_request));

  no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_request & queue_empty));

  // The buffer is empty again long before the next table packet can arrive
  buffer_free: assert property (@(posedge clk) disable iff (!core_rst_n)
    !(table_write & (table_select == 2'd2) & write_pending));
  /* verilator lint_on SYNCASYNCNET */

endmodule
