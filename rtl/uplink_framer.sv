// The framer writes clusters into a 256-entry FIFO in two two-port macros,
// or drops and counts them when it is full, and keeps read answers in a
// four-entry queue. Its frame state advances on each word strobe, and in the
// word slot after a frame, with valid low, it picks nothing while pause is
// seen, an answer if one waits, or else min(8, level) clusters. Each cluster
// is read from the FIFO in the strobe cycle before its first word, which
// leaves one cycle to register the macro output.
module uplink_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count_rst_n,

  // Closed clusters
  input  logic        cluster_valid,
  input  logic [47:0] cluster_data,

  // Read answers
  input  logic        answer_valid,
  input  logic [47:0] answer_data,
  output logic        answer_room,

  // Uplink control
  input  logic        pause,
  input  logic        word_strobe,
  output logic        word_valid,
  output logic [11:0] word_data,

  // Status and counter events
  output logic [8:0]  fifo_level,
  output logic        cluster_written,
  output logic        cluster_dropped
);

  localparam logic [1:0] FrameClusters = 2'd0;
  localparam logic [1:0] FrameAnswer = 2'd1;

  // Pause synchronizer
  logic pause_seen;

  sync_2ff u_pause_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (pause),
    .data_out (pause_seen)
  );

  // FIFO level
  logic [8:0] level;
  logic       write_accept;
  logic       fifo_read;

  assign write_accept = cluster_valid & ~level[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else if (write_accept & ~fifo_read) begin
      level <= level + 9'd1;
    end else if (fifo_read & ~write_accept) begin
      level <= level - 9'd1;
    end
  end

  assign fifo_level = level;

  // Drop event, on the core reset like every count event
  always_ff @(posedge clk or negedge count_rst_n) begin
    if (!count_rst_n) begin
      cluster_dropped <= 1'b0;
    end else begin
      cluster_dropped <= cluster_valid & level[8];
    end
  end

  // FIFO write stage
  // The pending write is also the count event of a written cluster.
  logic        write_pending;
  logic [47:0] write_buffer;
  logic [7:0]  write_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_buffer <= '0;
      write_pointer <= '0;
    end else begin
      write_pending <= write_accept;
      if (write_accept) begin
        write_buffer <= cluster_data;
      end
      if (write_pending) begin
        write_pointer <= write_pointer + 8'd1;
      end
    end
  end

  assign cluster_written = write_pending;

  // FIFO macros
  logic [7:0]  read_pointer;
  logic [31:0] fifo_lo_read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] fifo_hi_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_2p_256x32 u_fifo_lo (
    .clk           (clk),
    .write_enable  (write_pending),
    .write_address (write_pointer),
    .write_data    (write_buffer[31:0]),
    .read_enable   (fifo_read),
    .read_address  (read_pointer),
    .read_data     (fifo_lo_read_data)
  );

  sram_2p_256x32 u_fifo_hi (
    .clk           (clk),
    .write_enable  (write_pending),
    .write_address (write_pointer),
    .write_data    ({16'd0, write_buffer[47:32]}),
    .read_enable   (fifo_read),
    .read_address  (read_pointer),
    .read_data     (fifo_hi_read_data)
  );

  // Macro output register
  // It loads every cycle with no logic in front, because the macro's clock
  // to output leaves no room for an enable. The value is used only in the
  // cycle after a read.
  logic [47:0] fifo_out;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_out <= '0;
    end else begin
      fifo_out <= {fifo_hi_read_data[15:0], fifo_lo_read_data};
    end
  end

  // Answer queue
  logic [47:0] answer_head;
  logic        answer_waiting;
  logic        answer_pop;

  answer_queue u_answer_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (answer_valid),
    .push_data (answer_data),
    .pop       (answer_pop),
    .head      (answer_head),
    .not_empty (answer_waiting),
    .room      (answer_room)
  );

  // Frame state
  logic        header_pending;
  logic        frame_answer;
  logic [2:0]  frame_count;
  logic        payload_active;
  logic [1:0]  word_index;
  logic [2:0]  items_left;
  logic [3:0]  sequence_number;
  logic [35:0] item_rest;
  logic [47:0] item_first;
  logic [2:0]  cluster_count;
  logic        frame_start;

  // Clusters in the next frame, less one
  assign cluster_count = (level[8:3] != 6'd0) ? 3'd7 : (level[2:0] - 3'd1);

  assign frame_start = ~pause_seen & (answer_waiting | (level != 9'd0));
  assign item_first = frame_answer ? answer_head : fifo_out;
  assign answer_pop = word_strobe & payload_active & frame_answer & (word_index == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      frame_answer <= 1'b0;
      frame_count <= '0;
      payload_active <= 1'b0;
      word_index <= '0;
      items_left <= '0;
      sequence_number <= '0;
      item_rest <= '0;
      word_valid <= 1'b0;
      word_data <= '0;
    end else if (word_strobe) begin
      // Header
      if (header_pending) begin
        word_valid <= 1'b1;
        word_data <= {frame_answer ? FrameAnswer : FrameClusters, sequence_number, 3'd0, frame_count};
        sequence_number <= sequence_number + 4'd1;
        header_pending <= 1'b0;
        payload_active <= 1'b1;
        word_index <= 2'd0;
        items_left <= frame_count;
      // Payload word
      end else if (payload_active) begin
        word_valid <= 1'b1;
        word_index <= word_index + 2'd1;
        if (word_index == 2'd0) begin
          word_data <= item_first[47:36];
          item_rest <= item_first[35:0];
        end else begin
          word_data <= item_rest[35:24];
          item_rest <= {item_rest[23:0], 12'd0};
        end
        if (word_index == 2'd3) begin
          items_left <= items_left - 3'd1;
          if (items_left == 3'd0) begin
            payload_active <= 1'b0;
          end
        end
      // Gap word and frame choice
      end else begin
        word_valid <= 1'b0;
        if (frame_start) begin
          header_pending <= 1'b1;
          frame_answer <= answer_waiting;
          frame_count <= answer_waiting ? 3'd0 : cluster_count;
        end
      end
    end
  end

  // FIFO read
  // The read is registered in the cycle before a strobe whose word is the
  // header or the last word of a cluster with another to follow.
  logic read_request;

  assign read_request = ~word_strobe
                      & ~frame_answer
                      & (header_pending | (payload_active & (word_index == 2'd3) & (items_left != 3'd0)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read <= 1'b0;
      read_pointer <= '0;
    end else begin
      fifo_read <= read_request;
      if (fifo_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  // FIFO port invariants
  /* verilator lint_off SYNCASYNCNET */
  no_address_clash: assert property (@(posedge clk) disable iff (!rst_n)
    !(fifo_read & write_pending & (read_pointer == write_pointer)));

  read_not_empty: assert property (@(posedge clk) disable iff (!rst_n)
    !fifo_read | (level != 9'd0));

  level_bound: assert property (@(posedge clk) disable iff (!rst_n)
    level <= 9'd256);
  /* verilator lint_on SYNCASYNCNET */

endmodule
