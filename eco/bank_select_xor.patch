--- a/rtl/vpe_bank_select.sv
+++ b/rtl/vpe_bank_select.sv
@@ -8,8 +8,10 @@
   output logic [7:0]  row
 );
 
-  // word address bits 2:0 are byte address bits 6:4
-  assign bank = word[2:0];
+  // The bank is byte address bits 6:4 XOR 9:7 (word bits 2:0 XOR 5:3), so
+  // that strides of a power of two rows spread over the banks. The row keeps
+  // every bit above the bank, and the mapping stays one to one.
+  assign bank = word[2:0] ^ word[5:3];
   assign row  = word[10:3];
 
 endmodule
