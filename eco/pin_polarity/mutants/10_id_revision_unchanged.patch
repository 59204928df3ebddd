--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -67,7 +67,7 @@
   output logic        epoch_low
 );
 
-  localparam logic [63:0] ID_VALUE = 64'h4F53_4F59_0002_0000 | 64'(NUM_TAPS);
+  localparam logic [63:0] ID_VALUE = 64'h4F53_4F59_0001_0000 | 64'(NUM_TAPS);
 
   typedef enum logic [1:0] {
     IDLE,
