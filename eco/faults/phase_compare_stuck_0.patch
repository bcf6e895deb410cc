A deliberate test bug for ECO 1: the PILOT_PHASE change test is stuck at 0,
so no write restarts the warm-up, not even one that changes the offset.
Planted in the patched copy of mpt_regs.sv.

--- a/build/eco1/src/rtl/mpt_regs.sv
+++ b/build/eco1/src/rtl/mpt_regs.sv
@@ -144,7 +144,7 @@
         cfg_pilot_phase <= req_wdata[1:0];
       end
       // A rewrite of the held offset (bits 1:0) does not restart the warm-up
-      cfg_phase_write <= write_pilot_phase & (req_wdata[1:0] != cfg_pilot_phase);
+      cfg_phase_write <= write_pilot_phase & 1'b0;
       if (write_loop_kp) begin
         cfg_kp <= req_wdata[15:0];
       end
