--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -25,6 +25,7 @@
   output logic [8:0]  window,
   output logic [23:0] time_increment,
   output logic [16:0] drain_delay,
+  output logic [11:0] energy_floor,
 
   // Counter events
   input  logic [7:0]  link_hit,
@@ -39,6 +40,7 @@
   input  logic        cluster_dropped,
   input  logic        bad_packet,
   input  logic        read_dropped,
+  input  logic        floor_drop,
 
   // Link status from the link clock domains
   input  logic [7:0]  link_aligned,
@@ -102,6 +104,7 @@
   logic write_irq_mask;
   logic write_irq_status;
   logic write_counter_clear;
+  logic write_energy_floor;
   logic counter_clear;
 
   assign write_control = reg_write & (reg_addr == AddrControl);
@@ -112,6 +115,7 @@
   assign write_irq_mask = reg_write & (reg_addr == AddrIrqMask);
   assign write_irq_status = reg_write & (reg_addr == AddrIrqStatus);
   assign write_counter_clear = reg_write & (reg_addr == AddrCounterClear);
+  assign write_energy_floor = reg_write & (reg_addr == AddrEnergyFloor);
   assign counter_clear = write_counter_clear & reg_wdata[0];
 
   // Configuration registers
@@ -145,6 +149,15 @@
     end
   end
 
+  // Energy floor
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      energy_floor <= '0;
+    end else if (write_energy_floor) begin
+      energy_floor <= reg_wdata[11:0];
+    end
+  end
+
   assign link_enable = control[7:0];
   assign cal_enable = control[8];
   assign walk_enable = control[9];
@@ -307,6 +320,29 @@
     end
   end
 
+  // Floor drop count
+  // The drop comes from the walk stage and is registered here like the other
+  // counter events. The flag is not cleared, as the other events are not.
+  logic        floor_drop_event;
+  logic [31:0] floor_drops;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      floor_drop_event <= 1'b0;
+    end else begin
+      floor_drop_event <= floor_drop;
+    end
+  end
+
+  event_counter u_floor_drops (
+    .clk   (clk),
+    .rst_n (rst_n),
+    .clear (counter_clear),
+    .count (floor_drop_event),
+    .step  (1'b1),
+    .value (floor_drops)
+  );
+
   // Soft reset counters
   // A write of one starts or restarts a reset that is held for 32 cycles.
   logic [SoftResetBits-1:0] soft_reset_start;
@@ -336,6 +372,20 @@
   assign downlink_soft_reset = soft_reset_active[8];
   assign pipe_soft_reset = soft_reset_active[9];
 
+  // Energy floor read term
+  // The base multiplexer reads 0 at both floor addresses, so the floor registers are
+  // read through an OR term at its output, kept whole so that the ECO joins it there.
+  (* keep *) logic [31:0] floor_rdata;
+
+  always_comb begin
+    floor_rdata = '0;
+    case (reg_addr)
+      AddrEnergyFloor: floor_rdata = {20'd0, energy_floor};
+      AddrFloorDrops:  floor_rdata = floor_drops;
+      default:         floor_rdata = '0;
+    endcase
+  end
+
   // Read multiplexer
   always_comb begin
     reg_rdata = '0;
@@ -369,11 +419,12 @@
       AddrClustersDropped: reg_rdata = counter_value[15];
       AddrBadPackets:      reg_rdata = counter_value[16];
       AddrReadsDropped:    reg_rdata = counter_value[17];
-      // Reserved for the energy floor
+      // Energy floor registers, read through floor_rdata
       AddrEnergyFloor:     reg_rdata = '0;
       AddrFloorDrops:      reg_rdata = '0;
       default:             reg_rdata = '0;
     endcase
+    reg_rdata = reg_rdata | floor_rdata;
   end
 
   // Register port invariants
--- a/rtl/seb_core.sv
+++ b/rtl/seb_core.sv
@@ -32,6 +32,7 @@
   logic [8:0]  window;
   logic [23:0] time_increment;
   logic [16:0] drain_delay;
+  logic [11:0] energy_floor;
   logic [7:0]  link_soft_reset;
   logic        downlink_soft_reset;
   logic        pipe_soft_reset;
@@ -289,12 +290,14 @@
   // Walk correction
   logic        cluster_valid;
   logic [47:0] cluster_data;
+  logic        floor_drop;
 
   walk_corr u_walk_corr (
     .clk                  (core_clk),
     .rst_n                (pipe_rst_n),
     .core_rst_n           (core_rst_n),
     .walk_enable          (walk_enable),
+    .energy_floor         (energy_floor),
     .close_valid          (close_valid),
     .close_crystal        (close_crystal),
     .close_energy         (close_energy),
@@ -309,7 +312,8 @@
     .table_ack            (walk_table_ack),
     .walk_hold            (walk_hold),
     .cluster_valid        (cluster_valid),
-    .cluster_data         (cluster_data)
+    .cluster_data         (cluster_data),
+    .floor_drop           (floor_drop)
   );
 
   // Uplink pause synchronizer
@@ -466,6 +470,7 @@
     .window              (window),
     .time_increment      (time_increment),
     .drain_delay         (drain_delay),
+    .energy_floor        (energy_floor),
     .link_hit            (link_hit),
     .drop_late           (drop_late),
     .drop_early          (drop_early),
@@ -478,6 +483,7 @@
     .cluster_dropped     (cluster_dropped),
     .bad_packet          (bad_packet),
     .read_dropped        (read_dropped),
+    .floor_drop          (floor_drop),
     .link_aligned        (link_aligned),
     .link_lost           (link_lost),
     .link_overflow       (link_overflow),
--- a/rtl/walk_corr.sv
+++ b/rtl/walk_corr.sv
@@ -5,13 +5,16 @@
 // once into a one-word buffer, which every later read at its address uses in
 // place of the macro's word, and it takes the port in the next cycle in which
 // the queue has room. While the queue stays full, the drain of the reorder
-// buffer is held until the buffered word is written.
+// buffer is held until the buffered word is written. A cluster whose energy
+// sum lies below the energy floor is dropped at the queue entry and reported
+// on floor_drop.
 
 module walk_corr (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        core_rst_n,
   input  logic        walk_enable,
+  input  logic [11:0] energy_floor,
   input  logic        close_valid,
   input  logic [8:0]  close_crystal,
   input  logic [11:0] close_energy,
@@ -28,7 +31,8 @@
   output logic        table_ack,
   output logic        walk_hold,
   output logic        cluster_valid,
-  output logic [47:0] cluster_data
+  output logic [47:0] cluster_data,
+  output logic        floor_drop
 );
 
   localparam int DEPTH = 4;
@@ -48,6 +52,17 @@
   assign queue_full = queue_count == 3'(DEPTH);
   assign queue_empty = queue_count == 3'd0;
 
+  // Energy floor compare
+  // A cluster below the floor is still written to the entry at the write
+  // pointer, which lies outside the queue, and the next kept cluster overwrites
+  // it. The compare feeds only the write pointer, the count and floor_drop.
+  logic below_floor;
+  logic close_keep;
+
+  assign below_floor = close_energy < energy_floor;
+  assign close_keep = close_valid & !below_floor;
+  assign floor_drop = close_valid & below_floor;
+
   // Out of reset
   // Every register in front of the walk table's write enable, address and
   // data pins clears on a clock edge, so a reset never ends a write part way
@@ -137,7 +152,7 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       write_pointer <= '0;
-    end else if (close_valid) begin
+    end else if (close_keep) begin
       write_pointer <= write_pointer + 2'd1;
     end
   end
@@ -150,7 +165,7 @@
       if (read_request) begin
         read_pointer <= read_pointer + 2'd1;
       end
-      queue_count <= queue_count + 3'(close_valid) - 3'(read_request);
+      queue_count <= queue_count + 3'(close_keep) - 3'(read_request);
     end
   end
 
@@ -270,6 +285,16 @@
   no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
     !(read_request & queue_empty));
 
+  // Floor drops
+  drop_keeps_write_pointer: assert property (@(posedge clk) disable iff (!rst_n)
+    !$past(floor_drop) | (write_pointer == $past(write_pointer)));
+
+  drop_keeps_count: assert property (@(posedge clk) disable iff (!rst_n)
+    !$past(floor_drop) | (queue_count == $past(queue_count) - 3'($past(read_request))));
+
+  zero_floor_keeps: assert property (@(posedge clk) disable iff (!rst_n)
+    !(floor_drop & (energy_floor == 12'd0)));
+
   // The buffer is empty again long before the next table packet can arrive
   buffer_free: assert property (@(posedge clk) disable iff (!core_rst_n)
     !(table_write & (table_select == 2'd2) & write_pending));
