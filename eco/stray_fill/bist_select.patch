--- a/rtl/pli_sram_sp256x64.sv
+++ b/rtl/pli_sram_sp256x64.sv
@@ -1,7 +1,7 @@
 // Skip-table memory, 256 x 64 single port
 
-// Synthesis keeps this module whole, so the BIST select stays one mux level in front of the macro
-// and is not merged into the functional logic.
+// Synthesis keeps this module whole, and the BIST select is one kept cell a bit in front of the
+// macro, so it stays one mux level and is not merged into the functional logic.
 (* keep_hierarchy *)
 module pli_sram_sp256x64 (
   input  logic        clk,
@@ -29,10 +29,31 @@
   logic        capture_clk;
 
   // select functional or BIST inputs
-  assign macro_ce    = mbist_en ? bist_ce : func_ce;
-  assign macro_we    = mbist_en ? bist_we : func_we;
-  assign macro_addr  = mbist_en ? bist_addr : func_addr;
-  assign macro_wdata = mbist_en ? bist_wdata : func_wdata;
+  // Each input bit of the macro is selected by one instantiated AO22 cell, (mbist_en & BIST bit) |
+  // (~mbist_en & functional bit), which synthesis keeps as it is. BIST so adds one mux level on
+  // every macro input, the clock gate's enable included, and synthesis cannot split the select or
+  // merge it into the functional logic.
+  localparam int SelectBits = 1 + 1 + 8 + 64;
+  logic                  mbist_n;
+  logic [SelectBits-1:0] select_func;
+  logic [SelectBits-1:0] select_bist;
+  logic [SelectBits-1:0] select_out;
+
+  assign mbist_n     = ~mbist_en;
+  assign select_func = {func_ce, func_we, func_addr, func_wdata};
+  assign select_bist = {bist_ce, bist_we, bist_addr, bist_wdata};
+
+  for (genvar index = 0; index < SelectBits; index++) begin : g_select
+    AO22x1_ASAP7_75t_L u_mux (
+      .A1 (mbist_en),
+      .A2 (select_bist[index]),
+      .B1 (mbist_n),
+      .B2 (select_func[index]),
+      .Y  (select_out[index])
+    );
+  end
+
+  assign {macro_ce, macro_we, macro_addr, macro_wdata} = select_out;
 
   // Clock the macro only for an access, functional or BIST. The gate takes the chip enable after
   // the BIST select, so a cycle without ce_in loses no edge that the macro would act on.
--- a/rtl/pli_sram_tp128x64.sv
+++ b/rtl/pli_sram_tp128x64.sv
@@ -1,7 +1,7 @@
 // Block-buffer memory, 128 x 64 two port
 
-// Synthesis keeps this module whole, so the BIST select stays one mux level in front of the macro
-// and is not merged into the functional logic.
+// Synthesis keeps this module whole, and the BIST select is one kept cell a bit in front of the
+// macro, so it stays one mux level and is not merged into the functional logic.
 (* keep_hierarchy *)
 module pli_sram_tp128x64 (
   input  logic        clk,
@@ -33,11 +33,31 @@
   logic        capture_clk;
 
   // select functional or BIST inputs
-  assign macro_we    = mbist_en ? bist_we : func_we;
-  assign macro_waddr = mbist_en ? bist_waddr : func_waddr;
-  assign macro_wdata = mbist_en ? bist_wdata : func_wdata;
-  assign macro_re    = mbist_en ? bist_re : func_re;
-  assign macro_raddr = mbist_en ? bist_raddr : func_raddr;
+  // Each input bit of the macro is selected by one instantiated AO22 cell, (mbist_en & BIST bit) |
+  // (~mbist_en & functional bit), which synthesis keeps as it is. BIST so adds one mux level on
+  // every macro input, clock gate enables included, and synthesis cannot split the select or merge
+  // it into the functional logic.
+  localparam int SelectBits = 1 + 7 + 64 + 1 + 7;
+  logic                  mbist_n;
+  logic [SelectBits-1:0] select_func;
+  logic [SelectBits-1:0] select_bist;
+  logic [SelectBits-1:0] select_out;
+
+  assign mbist_n     = ~mbist_en;
+  assign select_func = {func_we, func_waddr, func_wdata, func_re, func_raddr};
+  assign select_bist = {bist_we, bist_waddr, bist_wdata, bist_re, bist_raddr};
+
+  for (genvar index = 0; index < SelectBits; index++) begin : g_select
+    AO22x1_ASAP7_75t_L u_mux (
+      .A1 (mbist_en),
+      .A2 (select_bist[index]),
+      .B1 (mbist_n),
+      .B2 (select_func[index]),
+      .Y  (select_out[index])
+    );
+  end
+
+  assign {macro_we, macro_waddr, macro_wdata, macro_re, macro_raddr} = select_out;
 
   // Clock each macro port only for its own access, after the BIST select
   pli_clock_gate u_write_gate (
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -15,7 +15,9 @@
 LANES6_FILES = $(BENCH_PARTS) tb/rila_pli_lanes6_tb.sv
 
 # Model the LVT and SLVT sequential cells as renamed copies of the RVT ones, because the kit models only RVT.
+# The AO cells go into the same copies, for the BIST select cells that the memory wrappers instantiate.
 KIT_SEQ_MODEL ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
+KIT_AO_MODEL ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
 KIT_MODELS = $(KIT_SEQ_MODEL) $(BENCH_DIR)/kit_seq_L.v $(BENCH_DIR)/kit_seq_SL.v
 
 RUNS := $(shell awk '!/^\#/ && NF {print $$1}' tb/runs.txt)
@@ -23,9 +25,9 @@
 
 .PHONY: model sim parity lanes6 probes probe-run bench-build $(addprefix sim-,$(RUNS)) $(addprefix parity-,$(RUNS))
 
-$(BENCH_DIR)/kit_seq_%.v: $(KIT_SEQ_MODEL)
+$(BENCH_DIR)/kit_seq_%.v: $(KIT_SEQ_MODEL) $(KIT_AO_MODEL)
 	mkdir -p $(BENCH_DIR)
-	awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $< | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@
+	awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $^ | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@
 
 # run the reference model self-test
 model:
