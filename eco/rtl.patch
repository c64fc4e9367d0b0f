--- a/rtl/pdm_ahb_slave.sv
+++ b/rtl/pdm_ahb_slave.sv
@@ -24,6 +24,7 @@
   output logic [4:0]                   shadow_mu_shift,
   output logic [3:0]                   shadow_loop_interval,
   output logic [10:0]                  shadow_offset,
+  output logic [15:0]                  shadow_drift_limit,
   output logic                         shadow_changed,
   output logic                         acquire_pending,
   output logic                         restart_pending,
@@ -35,6 +36,7 @@
   input  logic                         status_locked,
   input  logic                         status_timeout,
   input  logic                         status_configured,
+  input  logic                         status_drift,
   input  logic [15:0]                  status_psi,
   input  logic signed [COEF_WIDTH-1:0] status_tone_re,
   input  logic signed [COEF_WIDTH-1:0] status_tone_im,
@@ -47,11 +49,12 @@
   localparam logic [3:0] ADDR_AVERAGE = 4'h3;
   localparam logic [3:0] ADDR_GAIN = 4'h4;
   localparam logic [3:0] ADDR_OFFSET = 4'h5;
+  localparam logic [3:0] ADDR_DRIFT = 4'h6;
   localparam logic [3:0] ADDR_STATUS = 4'h8;
   localparam logic [3:0] ADDR_TONE = 4'h9;
   localparam logic [3:0] ADDR_PHASE = 4'hA;
 
-  localparam logic [31:0] ID_VALUE = 32'h5044_4D31;
+  localparam logic [31:0] ID_VALUE = 32'h5044_4D32;
 
   logic        accept;
   logic [1:0]  lanes;
@@ -67,6 +70,7 @@
   logic        write_average;
   logic        write_gain;
   logic        write_offset;
+  logic        write_drift;
   logic        acquire_set;
   logic        restart_set;
   logic [31:0] read_word;
@@ -119,6 +123,7 @@
   assign write_average = write_strobe & (data_index == ADDR_AVERAGE);
   assign write_gain = write_strobe & (data_index == ADDR_GAIN);
   assign write_offset = write_strobe & (data_index == ADDR_OFFSET);
+  assign write_drift = write_strobe & (data_index == ADDR_DRIFT);
   assign acquire_set = write_ctrl & lane_mask[8] & hwdata[8];
   assign restart_set = write_ctrl & lane_mask[9] & hwdata[9];
 
@@ -169,6 +174,14 @@
     end
   end
 
+  always_ff @(posedge hclk) begin
+    if (hrst) begin
+      shadow_drift_limit <= 16'd0;
+    end else if (write_drift) begin
+      shadow_drift_limit <= (shadow_drift_limit & ~lane_mask[15:0]) | (hwdata[15:0] & lane_mask[15:0]);
+    end
+  end
+
   // CHANGE MARK AND COMMANDS
   // A write at the edge that loads the bank marks the shadows again, because the bank took
   // the values from before that write.
@@ -178,7 +191,8 @@
       acquire_pending <= 1'b0;
       restart_pending <= 1'b0;
     end else begin
-      shadow_changed <= (shadow_changed & ~bank_load) | write_ctrl | write_tone_step | write_average | write_gain | write_offset;
+      shadow_changed <= (shadow_changed & ~bank_load) | write_ctrl | write_tone_step | write_average | write_gain | write_offset |
+                        write_drift;
       acquire_pending <= (acquire_pending & ~bank_load) | acquire_set;
       restart_pending <= (restart_pending & ~bank_load) | restart_set;
     end
@@ -194,7 +208,8 @@
       ADDR_AVERAGE: read_word = {20'd0, shadow_loop_avg_shift, 4'd0, shadow_avg_shift};
       ADDR_GAIN: read_word = {20'd0, shadow_loop_interval, 3'd0, shadow_mu_shift};
       ADDR_OFFSET: read_word[10:0] = shadow_offset;
-      ADDR_STATUS: read_word = {12'd0, status_configured, status_timeout, status_locked, status_acquiring, 5'd0, status_offset};
+      ADDR_DRIFT: read_word[15:0] = shadow_drift_limit;
+      ADDR_STATUS: read_word = {11'd0, status_drift, status_configured, status_timeout, status_locked, status_acquiring, 5'd0, status_offset};
       ADDR_TONE: read_word = {16'(status_tone_im), 16'(status_tone_re)};
       ADDR_PHASE: read_word = {status_residual, status_psi};
       default: read_word = 32'd0;
--- a/rtl/pdm_delay_loop.sv
+++ b/rtl/pdm_delay_loop.sv
@@ -23,10 +23,12 @@
   input  logic                         start_acquire,
   input  logic                         override,
   input  logic        [10:0]           new_offset,
+  input  logic        [15:0]           drift_limit,
   output logic        [10:0]           offset,
   output logic                         acquiring,
   output logic                         locked,
   output logic                         timeout,
+  output logic                         drift,
   output logic signed [19:0]           residual         // Im(Mr)
 );
 
@@ -254,4 +256,22 @@
     end
   end
 
+  // DRIFT ALARM
+  // The magnitude takes 17 bits, so the most negative residual reads 32768.
+  logic signed [15:0] drift_residual;
+  logic        [16:0] drift_magnitude;
+  logic               drift_over;
+
+  assign drift_residual = residual[19:4];
+  assign drift_magnitude = drift_residual[15] ? 17'd0 - 17'(drift_residual) : 17'(drift_residual);
+  assign drift_over = (drift_limit != 16'd0) & (drift_magnitude > {1'b0, drift_limit});
+
+  always_ff @(posedge clk) begin
+    if (rst | start_acquire | override) begin
+      drift <= 1'b0;
+    end else if (locked & drift_over) begin
+      drift <= 1'b1;
+    end
+  end
+
 endmodule
--- a/rtl/pdm_loops.sv
+++ b/rtl/pdm_loops.sv
@@ -25,10 +25,12 @@
   input  logic                         cmd_override,
   input  logic                         cmd_restart,
   input  logic        [10:0]           cmd_offset,
+  input  logic        [15:0]           cfg_drift_limit,
   output logic        [10:0]           offset,
   output logic                         acquiring,
   output logic                         locked,
   output logic                         timeout,
+  output logic                         drift,
   output logic                         bundle_load,
   output logic signed [COEF_WIDTH-1:0] bundle_c11_re,
   output logic signed [COEF_WIDTH-1:0] bundle_c11_im,
@@ -179,10 +181,12 @@
     .start_acquire     (cmd_start_acquire),
     .override          (cmd_override),
     .new_offset        (cmd_offset),
+    .drift_limit       (cfg_drift_limit),
     .offset            (offset),
     .acquiring         (acquiring),
     .locked            (locked),
     .timeout           (timeout),
+    .drift             (drift),
     .residual          (residual)
   );
 
--- a/rtl/pdm_reg_transfer.sv
+++ b/rtl/pdm_reg_transfer.sv
@@ -12,6 +12,7 @@
   input  logic [4:0]  shadow_mu_shift,
   input  logic [3:0]  shadow_loop_interval,
   input  logic [10:0] shadow_offset,
+  input  logic [15:0] shadow_drift_limit,
   input  logic        shadow_changed,
   input  logic        acquire_pending,
   input  logic        restart_pending,
@@ -27,6 +28,7 @@
   output logic [4:0]  cfg_mu_shift,
   output logic [3:0]  cfg_loop_interval,
   output logic        cfg_track_en,
+  output logic [15:0] cfg_drift_limit,
   output logic        cmd_start_acquire,
   output logic        cmd_override,
   output logic        cmd_restart,
@@ -55,6 +57,7 @@
   logic [4:0]  bank_mu_shift;
   logic [3:0]  bank_loop_interval;
   logic [10:0] bank_offset;
+  logic [15:0] bank_drift_limit;
 
   // FABRIC HANDSHAKE
   pdm_sync u_ack_sync (
@@ -92,6 +95,7 @@
       bank_mu_shift <= shadow_mu_shift;
       bank_loop_interval <= shadow_loop_interval;
       bank_offset <= shadow_offset;
+      bank_drift_limit <= shadow_drift_limit;
     end
   end
 
@@ -138,6 +142,7 @@
       cfg_mu_shift <= 5'd20;
       cfg_loop_interval <= 4'd4;
       cfg_track_en <= 1'b1;
+      cfg_drift_limit <= 16'd0;
     end else if (apply) begin
       cfg_tone_step <= bank_tone_step;
       cfg_avg_shift <= (bank_avg_shift > SHIFT_LIMIT) ? SHIFT_LIMIT : bank_avg_shift;
@@ -145,6 +150,7 @@
       cfg_mu_shift <= bank_mu_shift;
       cfg_loop_interval <= bank_loop_interval;
       cfg_track_en <= bank_track_en;
+      cfg_drift_limit <= bank_drift_limit;
     end
   end
 
--- a/rtl/pdm_status_transfer.sv
+++ b/rtl/pdm_status_transfer.sv
@@ -11,6 +11,7 @@
   input  logic                         locked,
   input  logic                         timeout,
   input  logic                         configured,
+  input  logic                         drift,
   input  logic [15:0]                  status_psi,
   input  logic signed [COEF_WIDTH-1:0] status_tone_re,
   input  logic signed [COEF_WIDTH-1:0] status_tone_im,
@@ -25,6 +26,7 @@
   output logic                         copy_locked,
   output logic                         copy_timeout,
   output logic                         copy_configured,
+  output logic                         copy_drift,
   output logic [15:0]                  copy_psi,
   output logic signed [COEF_WIDTH-1:0] copy_tone_re,
   output logic signed [COEF_WIDTH-1:0] copy_tone_im,
@@ -43,6 +45,7 @@
   logic                         snapshot_locked;
   logic                         snapshot_timeout;
   logic                         snapshot_configured;
+  logic                         snapshot_drift;
   logic [15:0]                  snapshot_psi;
   logic signed [COEF_WIDTH-1:0] snapshot_tone_re;
   logic signed [COEF_WIDTH-1:0] snapshot_tone_im;
@@ -74,6 +77,7 @@
       snapshot_locked <= locked;
       snapshot_timeout <= timeout;
       snapshot_configured <= configured;
+      snapshot_drift <= drift;
       snapshot_psi <= status_psi;
       snapshot_tone_re <= status_tone_re;
       snapshot_tone_im <= status_tone_im;
@@ -109,6 +113,7 @@
       copy_locked <= 1'b0;
       copy_timeout <= 1'b0;
       copy_configured <= 1'b0;
+      copy_drift <= 1'b0;
       copy_psi <= 16'd0;
       copy_tone_re <= '0;
       copy_tone_im <= '0;
@@ -119,6 +124,7 @@
       copy_locked <= snapshot_locked;
       copy_timeout <= snapshot_timeout;
       copy_configured <= snapshot_configured;
+      copy_drift <= snapshot_drift;
       copy_psi <= snapshot_psi;
       copy_tone_re <= snapshot_tone_re;
       copy_tone_im <= snapshot_tone_im;
--- a/rtl/pdm_top.sv
+++ b/rtl/pdm_top.sv
@@ -60,6 +60,7 @@
   logic [4:0]                   shadow_mu_shift;
   logic [3:0]                   shadow_loop_interval;
   logic [10:0]                  shadow_offset;
+  logic [15:0]                  shadow_drift_limit;
   logic                         shadow_changed;
   logic                         acquire_pending;
   logic                         restart_pending;
@@ -69,6 +70,7 @@
   logic                         copy_locked;
   logic                         copy_timeout;
   logic                         copy_configured;
+  logic                         copy_drift;
   logic [15:0]                  copy_psi;
   logic signed [COEF_WIDTH-1:0] copy_tone_re;
   logic signed [COEF_WIDTH-1:0] copy_tone_im;
@@ -95,6 +97,7 @@
     .shadow_mu_shift       (shadow_mu_shift),
     .shadow_loop_interval  (shadow_loop_interval),
     .shadow_offset         (shadow_offset),
+    .shadow_drift_limit    (shadow_drift_limit),
     .shadow_changed        (shadow_changed),
     .acquire_pending       (acquire_pending),
     .restart_pending       (restart_pending),
@@ -104,6 +107,7 @@
     .status_locked         (copy_locked),
     .status_timeout        (copy_timeout),
     .status_configured     (copy_configured),
+    .status_drift          (copy_drift),
     .status_psi            (copy_psi),
     .status_tone_re        (copy_tone_re),
     .status_tone_im        (copy_tone_im),
@@ -117,6 +121,7 @@
   logic [4:0]  cfg_mu_shift;
   logic [3:0]  cfg_loop_interval;
   logic        cfg_track_en;
+  logic [15:0] cfg_drift_limit;
   logic        cmd_start_acquire;
   logic        cmd_override;
   logic        cmd_restart;
@@ -135,6 +140,7 @@
     .shadow_mu_shift       (shadow_mu_shift),
     .shadow_loop_interval  (shadow_loop_interval),
     .shadow_offset         (shadow_offset),
+    .shadow_drift_limit    (shadow_drift_limit),
     .shadow_changed        (shadow_changed),
     .acquire_pending       (acquire_pending),
     .restart_pending       (restart_pending),
@@ -148,6 +154,7 @@
     .cfg_mu_shift          (cfg_mu_shift),
     .cfg_loop_interval     (cfg_loop_interval),
     .cfg_track_en          (cfg_track_en),
+    .cfg_drift_limit       (cfg_drift_limit),
     .cmd_start_acquire     (cmd_start_acquire),
     .cmd_override          (cmd_override),
     .cmd_restart           (cmd_restart),
@@ -261,6 +268,7 @@
   // LOOPS
   logic                         locked;
   logic                         timeout;
+  logic                         drift;
   logic [15:0]                  status_psi;
   logic [15:0]                  status_residual;
 
@@ -284,6 +292,7 @@
     .cfg_mu_shift       (cfg_mu_shift),
     .cfg_loop_interval  (cfg_loop_interval),
     .cfg_track_en       (cfg_track_en),
+    .cfg_drift_limit    (cfg_drift_limit),
     .cmd_start_acquire  (cmd_start_acquire),
     .cmd_override       (cmd_override),
     .cmd_restart        (cmd_restart),
@@ -292,6 +301,7 @@
     .acquiring          (acquiring),
     .locked             (locked),
     .timeout            (timeout),
+    .drift              (drift),
     .bundle_load        (bundle_load),
     .bundle_c11_re      (bundle_c11_re),
     .bundle_c11_im      (bundle_c11_im),
@@ -319,6 +329,7 @@
     .locked           (locked),
     .timeout          (timeout),
     .configured       (configured),
+    .drift            (drift),
     .status_psi       (status_psi),
     .status_tone_re   (coef_tone[COEF_WIDTH-1:0]),
     .status_tone_im   (coef_tone[TONE_BITS-1:COEF_WIDTH]),
@@ -331,6 +342,7 @@
     .copy_locked      (copy_locked),
     .copy_timeout     (copy_timeout),
     .copy_configured  (copy_configured),
+    .copy_drift       (copy_drift),
     .copy_psi         (copy_psi),
     .copy_tone_re     (copy_tone_re),
     .copy_tone_im     (copy_tone_im),
