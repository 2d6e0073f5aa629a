--- a/rtl/iqe_channel.sv
+++ b/rtl/iqe_channel.sv
@@ -56,11 +56,13 @@
   logic                     profile_ack;
   logic [7:0]               ring_delay;
   logic                     ring_enable;
+  logic                     ring_format;
   logic [PROFILE_AW-1:0]    profile_addr;
   logic [PROFILE_W-1:0]     profile_data;
 
   logic                     settings_clk;
   logic                     enable;
+  logic                     format;
   logic [7:0]               delay;
 
   logic [FLUSH_W-1:0]       flush_count;
@@ -80,6 +82,7 @@
   logic [ANGLE_W-1:0]       cos1;
   logic [ANGLE_W-1:0]       sin1;
   logic [PAIR_W-1:0]        rotated;
+  logic [PAIR_W-1:0]        formatted;
   logic [VALID_STAGES-1:0]  valid_chain;
   logic                     deliver;
 
@@ -111,6 +114,7 @@
     .profile_pending(profile_pending),
     .delay          (ring_delay),
     .enable         (ring_enable),
+    .format         (ring_format),
     .profile_addr   (profile_addr),
     .profile_data   (profile_data)
   );
@@ -150,9 +154,11 @@
   always_ff @(posedge settings_clk) begin
     if (!dsp_rst_n) begin
       enable <= 1'b0;
+      format <= 1'b0;
       delay <= '0;
     end else begin
       enable <= ring_enable;
+      format <= ring_format;
       delay <= ring_delay;
     end
   end
@@ -265,13 +271,21 @@
   // P12
   assign deliver = enable & valid_chain[VALID_STAGES-1];
 
+  // Offset binary inverts each sample's sign bit, only in valid words.
+  always_comb begin
+    formatted = rotated;
+    for (int sample = 0; sample < 4; sample++) begin
+      formatted[12*sample + 11] = rotated[12*sample + 11] ^ format;
+    end
+  end
+
   always_ff @(posedge clk_dsp) begin
     if (!dsp_rst_n) begin
       out_tvalid <= 1'b0;
       out_tdata <= '0;
     end else begin
       out_tvalid <= deliver;
-      out_tdata <= deliver ? rotated : '0;
+      out_tdata <= deliver ? formatted : '0;
     end
   end
 
--- a/rtl/iqe_ring_master.sv
+++ b/rtl/iqe_ring_master.sv
@@ -32,6 +32,7 @@
   logic       target;
   logic       read;
   logic       hit;
+  logic       revision_read;
   logic [2:0] index;
   logic       header_done;
   logic [3:0] header_hop;
@@ -40,6 +41,8 @@
   assign header_hop = ring_in_data[3:0];
 
   // registers
+  localparam logic [7:0] ADDR_REVISION = 8'h08;
+  localparam logic [7:0] REVISION = 8'h22;
   logic [7:0]  freq0;
   logic [7:0]  freq1;
   logic [7:0]  freq2;
@@ -94,6 +97,10 @@
       end
       default: ;
     endcase
+    // REVISION lies outside hit's range, so the data byte of its read is still zero here.
+    if (revision_read) begin
+      node_next = node_next | REVISION;
+    end
   end
 
   // node stage
@@ -106,11 +113,13 @@
       target <= 1'b0;
       read <= 1'b0;
       hit <= 1'b0;
+      revision_read <= 1'b0;
       index <= '0;
     end else begin
       node_out_data <= ring_in_valid ? node_next : 8'd0;
       node_out_valid <= ring_in_valid;
       count <= ring_in_valid ? count + 2'd1 : 2'd0;
+      revision_read <= ring_in_valid && count == 2'd1 && target && read && ring_in_data == ADDR_REVISION;
       if (ring_in_valid && count == 2'd0) begin
         target <= !header_done && header_hop == 4'd0;
         read <= ring_in_data[7];
--- a/rtl/iqe_ring_node.sv
+++ b/rtl/iqe_ring_node.sv
@@ -25,6 +25,7 @@
 
   output logic [7:0]            delay,
   output logic                  enable,
+  output logic                  format,
   output logic [PROFILE_AW-1:0] profile_addr,
   output logic [PROFILE_W-1:0]  profile_data
 );
@@ -118,7 +119,7 @@
   always_comb begin
     case (address)
       ADDR_DELAY:     read_value = delay;
-      ADDR_CTRL:      read_value = {7'd0, enable};
+      ADDR_CTRL:      read_value = {6'd0, format, enable};
       ADDR_PROF_ADDR: read_value = profile_addr;
       ADDR_STATUS:    read_value = {5'd0, settings_busy, dsp_in_reset, busy};
       default:        read_value = select_prof_data ? profile_data[8*address[3:0] +: 8] : '0;
@@ -130,12 +131,14 @@
     if (!rst_n) begin
       delay <= '0;
       enable <= 1'b0;
+      format <= 1'b0;
     end else if (settings_write) begin
       if (select_delay) begin
         delay <= in_data;
       end
       if (select_ctrl) begin
         enable <= in_data[0];
+        format <= in_data[1];
       end
     end
   end
