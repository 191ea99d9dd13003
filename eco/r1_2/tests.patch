diff --git a/tests/reset_state_tb.v b/tests/reset_state_tb.v
index 54445a7..c1f7830 100644
--- a/tests/reset_state_tb.v
+++ b/tests/reset_state_tb.v
@@ -159,7 +159,7 @@ module reset_state_tb;
         if (reg_ack !== 1'b1) begin
             errors = errors + 1;
             $error("no reg_ack within 40 cycles");
-        end else if (reg_rdata !== 32'h504E4302) begin
+        end else if (reg_rdata !== 32'h504E4303) begin
             errors = errors + 1;
             $error("ID read 0x%08h", reg_rdata);
         end
