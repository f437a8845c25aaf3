// Front-end link receiver. Each link_clk period brings two bits, the first
// taken on the rising edge and the second on the falling edge by a rising-edge
// flip-flop on the inverted clock. In search the last 40 bits are compared with
// the comma at both bit positions of every pair; the first match fixes the word
// boundary. While aligned, every twentieth clock completes a word, which is
// dropped as a comma, flagged as invalid, or passed to the link FIFO as a hit.
module link_rx (
  input  logic        clk,
  input  logic        clk_inv,
  input  logic        rst_n,
  input  logic        link_data,
  output logic        word_valid,
  output logic [39:0] word,
  output logic        aligned,
  output logic        lost_sticky,
  output logic        invalid_sticky,
  input  logic        fifo_full,
  output logic        overflow_sticky,
  output logic        lost_toggle,
  output logic        overflow_toggle
);

  localparam logic [39:0] Comma = 40'hBC5A5A5BFF;

  // DDR capture
  logic rise_bit;
  logic fall_bit;

  always_ff @(posedge clk_inv or negedge rst_n) begin
    if (!rst_n) begin
      fall_bit <= 1'b0;
    end else begin
      fall_bit <= link_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_bit <= 1'b0;
    end else begin
      rise_bit <= link_data;
    end
  end

  // Deserializer, one bit longer than a word for the odd boundary
  logic [40:0] history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {history[38:0], rise_bit, fall_bit};
    end
  end

  // Comma search at both boundaries
  // The window ending on a rising-edge bit holds the earlier of the two
  // candidate matches, so it wins when both match.
  logic match_odd;
  logic match_even;

  assign match_odd = (history[40:1] == Comma);
  assign match_even = (history[39:0] == Comma);

  // Word boundary and word count
  logic       odd_boundary;
  logic [4:0] pair_count;
  logic       word_done;

  assign word_done = aligned & (pair_count == 5'd19);
  assign word = odd_boundary ? history[40:1] : history[39:0];

  // Word classification
  logic is_comma;
  logic is_invalid;
  logic is_hit;

  assign is_comma = (word == Comma);
  assign is_invalid = ~is_comma & (word[9:0] == 10'h3FF);
  assign is_hit = ~is_comma & ~is_invalid;

  assign word_valid = word_done & is_hit & ~fifo_full;

  // Alignment
  // Sixteen whole words without a comma end the alignment. The sixteenth is
  // still classified, like the fifteen before it.
  logic [3:0] miss_count;
  logic       alignment_lost;

  assign alignment_lost = word_done & ~is_comma & (miss_count == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      odd_boundary <= 1'b0;
      pair_count <= '0;
      miss_count <= '0;
    end else if (!aligned) begin
      aligned <= match_odd | match_even;
      odd_boundary <= match_odd;
      pair_count <= '0;
      miss_count <= '0;
    end else begin
      aligned <= ~alignment_lost;
      if (word_done) begin
        pair_count <= '0;
      end else begin
        pair_count <= pair_count + 5'd1;
      end
      if (word_done & is_comma) begin
        miss_count <= '0;
      end else if (word_done) begin
        miss_count <= miss_count + 4'd1;
      end
    end
  end

  // Sticky flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_sticky <= 1'b0;
      invalid_sticky <= 1'b0;
      overflow_sticky <= 1'b0;
    end else begin
      lost_sticky <= lost_sticky | alignment_lost;
      invalid_sticky <= invalid_sticky | (word_done & is_invalid);
      overflow_sticky <= overflow_sticky | (word_done & is_hit & fifo_full);
    end
  end

  // Event toggles for the interrupt bits
  // Each alignment loss and each overflow flips its toggle, at most once a
  // word, so the core sees every event even while the sticky flag is set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_toggle <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      lost_toggle <= lost_toggle ^ alignment_lost;
      overflow_toggle <= overflow_toggle ^ (word_done & is_hit & fifo_full);
    end
  end

endmodule
