A deliberate test bug for ECO 1: ID keeps release 1.1's value 0x4D50_5401.
Planted in the patched copy of mpt_regs.sv.

--- a/build/eco1/src/rtl/mpt_regs.sv
+++ b/build/eco1/src/rtl/mpt_regs.sv
@@ -69,7 +69,7 @@
   localparam logic [9:0] ADDR_ECC_UNCORRECTABLE = 10'd19;
   localparam logic [9:0] ADDR_ECC_INJECT        = 10'd20;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4D50_5402;
+  localparam logic [31:0] BLOCK_ID = 32'h4D50_5401;
 
   // ACCESS DECODE
   logic       write_access;
