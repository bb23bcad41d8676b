--- a/rtl/ctu_check.sv
+++ b/rtl/ctu_check.sv
@@ -59,8 +59,10 @@
   logic [47:0] length;
   logic [48:0] relocated_sum;
   logic        low_carry;
-  logic [47:0] bound_sum_bits;
-  logic [47:0] bound_carry_bits;
+  logic [49:0] bound_sum_first;
+  logic [49:0] bound_carry_first;
+  logic [49:0] bound_sum_bits;
+  logic [49:0] bound_carry_bits;
   logic [1:0]  bound_high;
   logic [17:0] page_sum_first;
   logic [17:0] page_carry_first;
@@ -88,15 +90,18 @@
   assign relocated_sum = {1'b0, base} + {1'b0, check_offset};
   assign low_carry     = 1'(({1'b0, base[15:0]} + {1'b0, check_offset[15:0]}) >> 16);
 
-  // Bounds, with the effective length E = length + zero flag. The test
-  // offset + E > limit is the carry out of offset + length + ~limit + flag,
-  // one carry-save row ahead of a single carry chain beside the base add.
-  assign bound_sum_bits   = check_offset ^ length ^ ~limit;
-  assign bound_carry_bits = (check_offset & length)
-                          | (check_offset & ~limit)
-                          | (length & ~limit);
-  assign bound_high       = 2'(({2'b00, bound_sum_bits}
-                               + {1'b0, bound_carry_bits, check_length_zero}) >> 48);
+  // Bounds against the offset of the region's last byte, with the effective
+  // length E = length + zero flag. The test offset + E - 1 > limit holds
+  // where offset + length + ~limit + flag - 1 reaches bit 48. The -1 enters
+  // as an all-ones row, so two carry-save rows stand ahead of a single carry
+  // chain beside the base add.
+  assign bound_sum_first   = {2'b00, check_offset ^ length ^ ~limit};
+  assign bound_carry_first = {1'b0, (check_offset & length)
+                                  | (check_offset & ~limit)
+                                  | (length & ~limit), check_length_zero};
+  assign bound_sum_bits    = ~(bound_sum_first ^ bound_carry_first);
+  assign bound_carry_bits  = {bound_sum_first[48:0] | bound_carry_first[48:0], 1'b0};
+  assign bound_high        = 2'((bound_sum_bits + bound_carry_bits) >> 48);
   assign limit_fault      = |bound_high;
   assign bounds_fault     = limit_fault | relocated_sum[48];
 
