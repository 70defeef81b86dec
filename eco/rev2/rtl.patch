diff --git a/rtl/dd_input_writer.sv b/rtl/dd_input_writer.sv
index 614cf7a..0780ae0 100644
--- a/rtl/dd_input_writer.sv
+++ b/rtl/dd_input_writer.sv
@@ -18,7 +18,8 @@ module dd_input_writer (
   output logic        spectrum_accepted,
   output logic        group_written,
   output logic        input_stopped,
-  output logic        set_framing
+  output logic        set_framing,
+  output logic        set_slow
 );
 
   logic        accept;
@@ -41,6 +42,10 @@ module dd_input_writer (
   logic [4:0]  beat_number;
   logic [63:0] beat_data;
 
+  logic [6:0]  slow_gap;
+  logic        slow_gap_full;
+  logic        slow_gap_valid;
+
   assign accept = s_axis_tvalid && s_axis_tready;
   assign final_beat = beat_index == 5'd31;
   assign keep_beat = accept && !discarding && !(s_axis_tlast && !final_beat) && !(final_beat && !s_axis_tlast);
@@ -143,4 +148,30 @@ module dd_input_writer (
   assign history_quad = {beat_number, second_half};
   assign history_data = second_half ? beat_data[63:32] : beat_data[31:0];
 
+  // The gap count restarts at 0 on spectrum_accepted and stops at 100, which bits 6, 5 and 2
+  // alone mark. It therefore reads 100 at the next spectrum_accepted only after a gap of more
+  // than 100 cycles.
+  assign slow_gap_full = slow_gap[6] && slow_gap[5] && slow_gap[2];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      slow_gap <= 7'd0;
+    end else if (spectrum_accepted) begin
+      slow_gap <= 7'd0;
+    end else if (!slow_gap_full) begin
+      slow_gap <= slow_gap + 7'd1;
+    end
+  end
+
+  // the first spectrum of a run has no gap
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      slow_gap_valid <= 1'b0;
+      set_slow <= 1'b0;
+    end else begin
+      slow_gap_valid <= !run_start && (slow_gap_valid || spectrum_accepted);
+      set_slow <= spectrum_accepted && slow_gap_valid && slow_gap_full;
+    end
+  end
+
 endmodule
diff --git a/rtl/dd_output.sv b/rtl/dd_output.sv
index 5fac374..5b57cbb 100644
--- a/rtl/dd_output.sv
+++ b/rtl/dd_output.sv
@@ -11,7 +11,8 @@ module dd_output #(
   output logic [127:0]             m_axis_tdata,
   output logic                     m_axis_tvalid,
   output logic                     m_axis_tlast,
-  input  logic                     m_axis_tready
+  input  logic                     m_axis_tready,
+  output logic                     stall_event
 );
 
   localparam int GROUPS = FINE_LANES / 8;
@@ -113,4 +114,13 @@ module dd_output #(
 
   assign idle = !holding_valid && !skid_valid && !m_axis_tvalid;
 
+  // stall event for STATUS
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stall_event <= 1'b0;
+    end else begin
+      stall_event <= m_axis_tvalid && !m_axis_tready;
+    end
+  end
+
 endmodule
diff --git a/rtl/dd_regs.sv b/rtl/dd_regs.sv
index b56a275..2a78650 100644
--- a/rtl/dd_regs.sv
+++ b/rtl/dd_regs.sv
@@ -14,6 +14,8 @@ module dd_regs #(
   input  logic          warmup,
   input  logic          set_delay,
   input  logic          set_framing,
+  input  logic          set_slow,
+  input  logic          stall_event,
   input  logic [31:0]   spectra,
   output logic          step_we,
   output logic [2:0]    step_sel,
@@ -34,7 +36,7 @@ module dd_regs #(
   localparam logic [7:0] ADDR_SLOPE_DATA = 8'h11;
 
   localparam logic [15:0] ID_CODE = 16'hDD15;
-  localparam logic [7:0] ID_REVISION = 8'h01;
+  localparam logic [7:0] ID_REVISION = 8'h02;
   localparam logic [7:0] ID_LANES = 8'(FINE_LANES);
 
   logic        write;
@@ -48,6 +50,8 @@ module dd_regs #(
   logic        status_delay;
   logic        status_refused;
   logic        status_framing;
+  logic        status_stalled;
+  logic        status_slow;
   logic [1:0]  slope_read_stage;
   logic [31:0] register_data;
 
@@ -97,10 +101,14 @@ module dd_regs #(
       status_delay <= 1'b0;
       status_refused <= 1'b0;
       status_framing <= 1'b0;
+      status_stalled <= 1'b0;
+      status_slow <= 1'b0;
     end else begin
       status_delay <= set_delay || (status_delay && !(status_write && core_wdata[4]));
       status_refused <= refused || (status_refused && !(status_write && core_wdata[5]));
       status_framing <= set_framing || (status_framing && !(status_write && core_wdata[6]));
+      status_stalled <= stall_event || (status_stalled && !(status_write && core_wdata[7]));
+      status_slow <= set_slow || (status_slow && !(status_write && core_wdata[8]));
     end
   end
 
@@ -127,7 +135,8 @@ module dd_regs #(
         register_data = {31'd0, run};
       end
       ADDR_STATUS: begin
-        register_data = {25'd0, status_framing, status_refused, status_delay, 2'b00, warmup, running};
+        register_data = {23'd0, status_slow, status_stalled, status_framing, status_refused, status_delay,
+                         2'b00, warmup, running};
       end
       ADDR_SPECTRA: begin
         register_data = spectra;
diff --git a/rtl/dedisp.sv b/rtl/dedisp.sv
index 0eafbec..7c0510f 100644
--- a/rtl/dedisp.sv
+++ b/rtl/dedisp.sv
@@ -42,6 +42,8 @@ module dedisp #(
   logic                     warmup;
   logic                     set_delay;
   logic                     set_framing;
+  logic                     set_slow;
+  logic                     stall_event;
   logic [31:0]              spectra;
   logic                     step_we;
   logic [2:0]               step_sel;
@@ -152,6 +154,8 @@ module dedisp #(
     .warmup      (warmup),
     .set_delay   (set_delay),
     .set_framing (set_framing),
+    .set_slow    (set_slow),
+    .stall_event (stall_event),
     .spectra     (spectra),
     .step_we     (step_we),
     .step_sel    (step_sel),
@@ -185,7 +189,8 @@ module dedisp #(
     .spectrum_accepted (spectrum_accepted),
     .group_written     (group_written),
     .input_stopped     (input_stopped),
-    .set_framing       (set_framing)
+    .set_framing       (set_framing),
+    .set_slow          (set_slow)
   );
 
   dd_channel_history u_history (
@@ -347,7 +352,8 @@ module dedisp #(
     .m_axis_tdata  (m_axis_tdata),
     .m_axis_tvalid (m_axis_tvalid),
     .m_axis_tlast  (m_axis_tlast),
-    .m_axis_tready (m_axis_tready)
+    .m_axis_tready (m_axis_tready),
+    .stall_event   (stall_event)
   );
 
   // tied low until scan insertion
