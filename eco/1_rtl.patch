ECO 1 of release 1.1, RTL: a write to PILOT_PHASE restarts the warm-up only
when its bits 1:0 differ from the offset held before the write, and ID reads
0x4D50_5402. Applied by make to a copy of the RTL in the build folder.

--- a/rtl/mpt_playback.sv
+++ b/rtl/mpt_playback.sv
@@ -183,9 +183,9 @@
                  | (opening & (phase_pending | cfg_phase_write))
                  | (cfg_enable & ~enable_before);
 
-  // A PILOT_PHASE write restarts the warm-up at the next symbol to open. The
-  // write pulse comes with the new register value, so a write in the cycle of an
-  // opening belongs to that symbol.
+  // A PILOT_PHASE write that changes the held offset restarts the warm-up at
+  // the next symbol to open. The write pulse comes with the new register
+  // value, so a write in the cycle of an opening belongs to that symbol.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       phase_pending <= 1'b0;
--- a/rtl/mpt_regs.sv
+++ b/rtl/mpt_regs.sv
@@ -69,7 +69,7 @@
   localparam logic [9:0] ADDR_ECC_UNCORRECTABLE = 10'd19;
   localparam logic [9:0] ADDR_ECC_INJECT        = 10'd20;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4D50_5401;
+  localparam logic [31:0] BLOCK_ID = 32'h4D50_5402;
 
   // ACCESS DECODE
   logic       write_access;
@@ -143,7 +143,8 @@
       if (write_pilot_phase) begin
         cfg_pilot_phase <= req_wdata[1:0];
       end
-      cfg_phase_write <= write_pilot_phase;
+      // A rewrite of the held offset (bits 1:0) does not restart the warm-up
+      cfg_phase_write <= write_pilot_phase & (req_wdata[1:0] != cfg_pilot_phase);
       if (write_loop_kp) begin
         cfg_kp <= req_wdata[15:0];
       end
