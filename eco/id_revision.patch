ID register revision 0x02: ID reads 0x4D50_5302 in the RTL, the bench and
the interface document. Applied with patch -p1 to the copy under build/eco/.

diff --git a/doc/interface.rst b/doc/interface.rst
index 218f7ba..215dabc 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -127,7 +127,7 @@ read 0 and ignore writes.
 ======  ==============  ======  ===========  ====================================================
 Offset  Name            Access  Reset        Fields
 ======  ==============  ======  ===========  ====================================================
-0x000   ID              RO      0x4D50_5301  identification
+0x000   ID              RO      0x4D50_5302  [7:0] REVISION, [31:8] fixed identification
 0x004   CTRL            RW      0x0000_0000  [0] ENABLE
 0x008   STATUS          RO      see below    [0] RUNNING, [1] PIXEL_RESET, [2] SAMPLE_ERROR,
                                              [3] COEF_ERROR
diff --git a/rtl/psp_apb_regs.sv b/rtl/psp_apb_regs.sv
index 7893cae..b8f7930 100644
--- a/rtl/psp_apb_regs.sv
+++ b/rtl/psp_apb_regs.sv
@@ -40,7 +40,7 @@ module psp_apb_regs (
     // Register map
     // =========================================================================
 
-    localparam logic [31:0] IDENTIFICATION = 32'h4D50_5301;
+    localparam logic [31:0] IDENTIFICATION = 32'h4D50_5302;
     localparam logic [15:0] RATIO_RESET    = 16'h4000;
     localparam logic [19:0] WEIGHT_RESET   = 20'hA_0100;
 
diff --git a/tb/psp_bench_pkg.sv b/tb/psp_bench_pkg.sv
index d9d6e59..59dd40e 100644
--- a/tb/psp_bench_pkg.sv
+++ b/tb/psp_bench_pkg.sv
@@ -19,7 +19,7 @@ package psp_bench_pkg;
     localparam logic [11:0] REG_WEIGHT     = 12'h018;
     localparam logic [11:0] REG_LINE_COUNT = 12'h01C;
 
-    localparam logic [31:0] ID_VALUE     = 32'h4D50_5301;
+    localparam logic [31:0] ID_VALUE     = 32'h4D50_5302;
     localparam logic [31:0] RATIO_RESET  = 32'h0000_4000;
     localparam logic [31:0] WEIGHT_RESET = 32'h000A_0100;
 
