--- a/rtl/cfg_regs.v
+++ b/rtl/cfg_regs.v
@@ -46,7 +46,9 @@
   localparam [5:0] ADDRESS_ERR_DESC = 6'h05;
   localparam [5:0] ADDRESS_ERR_OVERFLOW = 6'h06;
   localparam [5:0] ADDRESS_ERR_OVERRUN = 6'h07;
-  localparam [31:0] ID_VALUE = 32'h0001_0000 | (LANES & 32'h0000_00FF);
+  // Bits 15:8 hold the metal revision: 0x01 for release 1.1.
+  localparam [7:0] METAL_REVISION = 8'h01;
+  localparam [31:0] ID_VALUE = 32'h0001_0000 | {16'd0, METAL_REVISION, 8'd0} | (LANES & 32'h0000_00FF);
 
   // Address bits 1:0 are ignored by the register map.
   /* verilator lint_off UNUSEDSIGNAL */
--- a/rtl/desc_intake.v
+++ b/rtl/desc_intake.v
@@ -102,7 +102,9 @@
   wire overflow = take_normal && !format_error && !empty_type && channel_count[4];
   wire closing_last = take_normal && desc_last;
   wire count_drop = take && core_active && (cell_invalid || in_drop);
-  wire desc_error = !intake_counted && (pre_close || count_drop || (take_normal && format_error));
+  // Release 1.1: a descriptor taken while the core is stopped is counted too.
+  wire count_stopped = take && !core_active;
+  wire desc_error = !intake_counted && (pre_close || count_drop || count_stopped || (take_normal && format_error));
   wire forget = !core_active && open_valid;
 
   // Move descriptors through the intake and skid registers
