// Puts calibrated hits back into time order through 256 slots of four banks.
// A hit is judged in two stages: the first works out its slot's offset from
// the drain point, the second reads the slot's occupancy, decides late, early
// or overflow after any drain of that cycle, and writes the bank the count
// selects. The drain reads one due slot from all banks on port B when the
// sorter will have room for it and the walk stage does not hold it, and a
// large time-sync step flushes the banks once the records already read have left.

module reorder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        count_rst_n,
    input  logic [23:0] time_increment,
    input  logic [16:0] drain_delay,
    input  logic        sync_valid,
    input  logic [23:0] sync_time,
    output logic        sync_taken,
    input  logic        walk_hold,
    input  logic        cal_valid,
    input  logic [8:0]  cal_crystal,
    input  logic [23:0] cal_time,
    input  logic [11:0] cal_energy,
    output logic        rec_valid,
    output logic [8:0]  rec_crystal,
    output logic [23:0] rec_time,
    output logic [11:0] rec_energy,
    output logic [23:0] released_time,
    output logic        flush,
    output logic [23:0] local_time,
    output logic        drop_late,
    output logic        drop_early,
    output logic        drop_overflow,
    output logic        sync_step,
    output logic        drop_sync_valid,
    output logic [10:0] drop_sync_count
);

    localparam int unsigned ALLOWANCE = 16;

    // Out of reset
    // A time sync that arrives during a pipeline reset waits in the decoder
    // and is taken from the second cycle after the reset ends.
    logic active;
    logic sync_accept;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else begin
            active <= 1'b1;
        end
    end

    assign sync_accept = sync_valid & active;
    assign sync_taken = sync_accept;

    logic        drain_now;
    logic        flush_now;
    logic [15:0] drain_point;

    // The increment is registered here because the 40-bit add takes most of
    // the cycle. A new value takes effect one cycle later.
    logic [23:0] increment;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            increment <= 24'd0;
        end else begin
            increment <= time_increment;
        end
    end

    // local time, 24.16
    logic [23:0] time_integer;
    logic [15:0] time_fraction;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            time_integer <= 24'd0;
            time_fraction <= 16'd0;
        end else if (sync_accept) begin
            time_integer <= sync_time;
            time_fraction <= 16'd0;
        end else begin
            {time_integer, time_fraction} <= {time_integer, time_fraction} + {16'd0, increment};
        end
    end

    assign local_time = time_integer;

    // slot of the local time less the drain delay, one cycle behind
    logic [15:0] delayed_slot;
    logic        delayed_borrow;

    assign delayed_borrow = time_integer[7:0] < drain_delay[7:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delayed_slot <= 16'd0;
        end else begin
            delayed_slot <= time_integer[23:8] - {7'd0, drain_delay[16:8]} - {15'd0, delayed_borrow};
        end
    end

    // Both due tests are registered, for the drain point as it is and one
    // higher, and the drain of the cycle picks between them. This keeps the
    // 16-bit compare off the drain decision, at one more cycle of delay.
    logic due_current;
    logic due_following;
    logic drained_last;
    logic flushed_last;
    logic slot_due;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            due_current <= 1'b0;
            due_following <= 1'b0;
            drained_last <= 1'b0;
            flushed_last <= 1'b0;
        end else begin
            due_current <= delayed_slot - drain_point - 16'd1 < 16'h8000;
            due_following <= delayed_slot - drain_point - 16'd2 < 16'h8000;
            drained_last <= drain_now;
            flushed_last <= flush_now;
        end
    end

    assign slot_due = !flushed_last && (drained_last ? due_following : due_current);

    // time sync, small or large step
    logic        sync_last;
    logic [15:0] sync_target;
    logic [15:0] sync_previous_target;
    logic        sync_borrow;
    logic [15:0] sync_difference;
    logic        sync_large;
    logic        flush_pending;

    assign sync_borrow = sync_time[7:0] < drain_delay[7:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_last <= 1'b0;
            sync_target <= 16'd0;
            sync_previous_target <= 16'd0;
        end else begin
            sync_last <= sync_accept;
            if (sync_accept) begin
                sync_target <= sync_time[23:8] - {7'd0, drain_delay[16:8]} - {15'd0, sync_borrow};
                sync_previous_target <= delayed_slot;
            end
        end
    end

    // The step is measured against the previous target and not the drain
    // point, so a drain that lags a burst does not turn a zero step into a flush.
    assign sync_difference = sync_target - sync_previous_target;
    assign sync_large = sync_difference[15] ? (sync_difference < -16'(ALLOWANCE)) : (sync_difference > 16'(ALLOWANCE));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_pending <= 1'b0;
        end else begin
            if (sync_last && sync_large) begin
                flush_pending <= 1'b1;
            end else if (flush_now) begin
                flush_pending <= 1'b0;
            end
        end
    end

    // Count events are on the core reset, so an event in the cycle before a
    // pipeline reset starts is still counted.
    always_ff @(posedge clk or negedge count_rst_n) begin
        if (!count_rst_n) begin
            sync_step <= 1'b0;
        end else begin
            sync_step <= sync_last && sync_large;
        end
    end

    // first write stage
    logic        stage1_valid;
    logic [8:0]  stage1_crystal;
    logic [11:0] stage1_energy;
    logic [23:0] stage1_time;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= cal_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (cal_valid) begin
            stage1_crystal <= cal_crystal;
            stage1_energy <= cal_energy;
            stage1_time <= cal_time;
        end
    end

    // offset from the drain point, compared for a drain point up to two higher
    logic [15:0] offset;
    logic        offset_negative;
    logic        offset_zero;
    logic        offset_one;
    logic        offset_256;
    logic        offset_ahead;

    assign offset = stage1_time[23:8] - drain_point;
    assign offset_negative = offset[15];
    assign offset_zero = offset == 16'd0;
    assign offset_one = offset == 16'd1;
    assign offset_ahead = !offset[15] && offset[14:8] != 7'd0;
    assign offset_256 = offset == 16'd256;

    // bank write stage
    logic        stage2_valid;
    logic [8:0]  stage2_crystal;
    logic [11:0] stage2_energy;
    logic [15:0] stage2_time;
    logic        stage2_drained;
    logic        stage2_negative;
    logic        stage2_zero;
    logic        stage2_one;
    logic        stage2_ahead;
    logic        stage2_256;
    logic [15:0] stage2_slot_high;
    logic [15:0] stage2_slot_low;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid && !flush_now;
        end
    end

    always_ff @(posedge clk) begin
        if (stage1_valid) begin
            stage2_crystal <= stage1_crystal;
            stage2_energy <= stage1_energy;
            stage2_time <= stage1_time[15:0];
            stage2_drained <= drain_now;
            stage2_negative <= offset_negative;
            stage2_zero <= offset_zero;
            stage2_one <= offset_one;
            stage2_ahead <= offset_ahead;
            stage2_256 <= offset_256;
            stage2_slot_high <= 16'd1 << stage1_time[15:12];
            stage2_slot_low <= 16'd1 << stage1_time[11:8];
        end
    end

    // Late is judged after this cycle's drain and early before it. A hit 256
    // slots ahead of a slot being drained would otherwise be written at the
    // address the drain reads.
    logic       late;
    logic       early;
    logic [1:0] point_advance;

    assign point_advance = {1'b0, stage2_drained} + {1'b0, drain_now};
    assign late = stage2_negative
                  || (point_advance >= 2'd1 && stage2_zero)
                  || (point_advance == 2'd2 && stage2_one);
    assign early = stage2_drained ? (stage2_ahead && !stage2_256) : stage2_ahead;

    // occupancy, 3 bits a slot
    // The write and drain slots arrive as two registered 16-line predecodes,
    // so each slot's select is one AND gate and each slot updates its own
    // count. The 256-way reads of the count feed only the bank choice, the
    // overflow event and the drained count.
    logic [2:0]   occupancy [256];
    logic [7:0]   write_index;
    logic [7:0]   drain_index;
    logic [255:0] write_select;
    logic [255:0] drain_select;
    logic [15:0]  drain_high;
    logic [15:0]  drain_low;
    logic [2:0]   write_count;
    logic [2:0]   drain_count;
    logic         overflow;
    logic         write_go;
    logic         accept;

    assign write_index = stage2_time[15:8];
    assign drain_index = drain_point[7:0];

    for (genvar i = 0; i < 256; i++) begin : g_select
        assign write_select[i] = stage2_slot_high[i / 16] & stage2_slot_low[i % 16];
        assign drain_select[i] = drain_high[i / 16] & drain_low[i % 16];
    end

    assign write_count = occupancy[write_index];
    assign drain_count = occupancy[drain_index];

    assign overflow = write_count[2];
    assign write_go = stage2_valid && !flush_now && !late && !early;
    assign accept = write_go && !overflow;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 256; i++) begin
                occupancy[i] <= 3'd0;
            end
        end else begin
            for (int i = 0; i < 256; i++) begin
                if (flush_now) begin
                    occupancy[i] <= 3'd0;
                end else if (write_go && write_select[i] && !occupancy[i][2]) begin
                    occupancy[i] <= occupancy[i] + 3'd1;
                end else if (drain_now && drain_select[i]) begin
                    occupancy[i] <= 3'd0;
                end
            end
        end
    end

    // drop events
    always_ff @(posedge clk or negedge count_rst_n) begin
        if (!count_rst_n) begin
            drop_late <= 1'b0;
            drop_early <= 1'b0;
            drop_overflow <= 1'b0;
        end else begin
            drop_late <= stage2_valid && !flush_now && late;
            drop_early <= stage2_valid && !flush_now && !late && early;
            drop_overflow <= stage2_valid && !flush_now && !late && !early && overflow;
        end
    end

    // banks, port A writes, port B drains
    logic [3:0]  write_enable;
    logic [31:0] write_data;
    logic [31:0] read_data [4];

    assign write_data = {stage2_crystal, stage2_energy, stage2_time[7:0], 3'b000};

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            write_enable[k] = accept && write_count == 3'(k);
        end
    end

    sram_2p_256x32 u_rob0 (
        .clk           (clk),
        .write_enable  (write_enable[0]),
        .write_address (write_index),
        .write_data    (write_data),
        .read_enable   (drain_now),
        .read_address  (drain_index),
        .read_data     (read_data[0])
    );

    sram_2p_256x32 u_rob1 (
        .clk           (clk),
        .write_enable  (write_enable[1]),
        .write_address (write_index),
        .write_data    (write_data),
        .read_enable   (drain_now),
        .read_address  (drain_index),
        .read_data     (read_data[1])
    );

    sram_2p_256x32 u_rob2 (
        .clk           (clk),
        .write_enable  (write_enable[2]),
        .write_address (write_index),
        .write_data    (write_data),
        .read_enable   (drain_now),
        .read_address  (drain_index),
        .read_data     (read_data[2])
    );

    sram_2p_256x32 u_rob3 (
        .clk           (clk),
        .write_enable  (write_enable[3]),
        .write_address (write_index),
        .write_data    (write_data),
        .read_enable   (drain_now),
        .read_address  (drain_index),
        .read_data     (read_data[3])
    );

    // read in flight, then read data at the macro pins
    logic         in_flight_valid;
    logic [15:0]  in_flight_slot;
    logic [2:0]   in_flight_count;
    logic         pins_valid;
    logic [15:0]  pins_slot;
    logic [2:0]   pins_count;
    logic [127:0] pins_records;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight_valid <= 1'b0;
            in_flight_slot <= 16'd0;
            in_flight_count <= 3'd0;
            pins_valid <= 1'b0;
            pins_slot <= 16'd0;
            pins_count <= 3'd0;
        end else begin
            in_flight_valid <= drain_now;
            in_flight_slot <= drain_point;
            in_flight_count <= drain_count;
            pins_valid <= in_flight_valid;
            pins_slot <= in_flight_slot;
            pins_count <= in_flight_count;
        end
    end

    always_ff @(posedge clk) begin
        pins_records <= {read_data[3], read_data[2], read_data[1], read_data[0]};
    end

    // Drain when the slot is due and the sorter will be free two cycles on,
    // when this read reaches it. Slots already on their way count first.
    logic [2:0] cycles_left;
    logic       sorter_room;

    always_comb begin
        if (in_flight_valid) begin
            sorter_room = in_flight_count <= 3'd1;
        end else if (pins_valid) begin
            sorter_room = pins_count <= 3'd2;
        end else begin
            sorter_room = cycles_left <= 3'd3;
        end
    end

    assign drain_now = slot_due && !flush_pending && sorter_room && !walk_hold;
    assign flush_now = flush_pending && !in_flight_valid && !pins_valid && cycles_left == 3'd0;

    // drain point and its predecode
    logic [15:0] drain_point_next;

    always_comb begin
        if (flush_now) begin
            drain_point_next = delayed_slot;
        end else if (drain_now) begin
            drain_point_next = drain_point + 16'd1;
        end else begin
            drain_point_next = drain_point;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_point <= 16'd0;
            drain_high <= 16'd1;
            drain_low <= 16'd1;
        end else begin
            drain_point <= drain_point_next;
            drain_high <= 16'd1 << drain_point_next[7:4];
            drain_low <= 16'd1 << drain_point_next[3:0];
        end
    end

    // running count of held records, updated a cycle late
    logic [10:0] held_count;
    logic        accepted_last;
    logic [2:0]  drained_count_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_count <= 11'd0;
            accepted_last <= 1'b0;
            drained_count_last <= 3'd0;
        end else begin
            accepted_last <= accept;
            drained_count_last <= drain_now ? drain_count : 3'd0;
            if (flush_now) begin
                held_count <= 11'd0;
            end else begin
                held_count <= held_count + {10'd0, accepted_last} - {8'd0, drained_count_last};
            end
        end
    end

    // flush events, with the hits caught in both write stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush <= 1'b0;
        end else begin
            flush <= flush_now;
        end
    end

    always_ff @(posedge clk or negedge count_rst_n) begin
        if (!count_rst_n) begin
            drop_sync_valid <= 1'b0;
            drop_sync_count <= 11'd0;
        end else begin
            drop_sync_valid <= flush_now;
            if (flush_now) begin
                drop_sync_count <= held_count + {10'd0, accepted_last} + {10'd0, stage1_valid} + {10'd0, stage2_valid};
            end
        end
    end

    reorder_sorter u_sorter (
        .clk           (clk),
        .rst_n         (rst_n),
        .slot_valid    (pins_valid),
        .slot_number   (pins_slot),
        .slot_count    (pins_count),
        .slot_records  (pins_records),
        .flush         (flush_now),
        .flush_slot    (delayed_slot),
        .cycles_left   (cycles_left),
        .rec_valid     (rec_valid),
        .rec_crystal   (rec_crystal),
        .rec_time      (rec_time),
        .rec_energy    (rec_energy),
        .released_time (released_time)
    );

    // predecodes follow their slot numbers
    /* verilator lint_off SYNCASYNCNET */
    drain_predecode: assert property (@(posedge clk) disable iff (!rst_n)
        drain_high == 16'd1 << drain_point[7:4] && drain_low == 16'd1 << drain_point[3:0]);

    write_predecode: assert property (@(posedge clk) disable iff (!rst_n)
        !stage2_valid || (stage2_slot_high == 16'd1 << stage2_time[15:12] && stage2_slot_low == 16'd1 << stage2_time[11:8]));

    /* verilator lint_on SYNCASYNCNET */

    // a bank never reads and writes one address in one cycle
    for (genvar k = 0; k < 4; k++) begin : g_bank_check
        assert property (@(posedge clk) !(write_enable[k] && drain_now && write_index == drain_index));
    end

endmodule
