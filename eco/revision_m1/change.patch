diff -ru a/model/chest_model.py b/model/chest_model.py
--- a/model/chest_model.py
+++ b/model/chest_model.py
@@ -258,17 +258,19 @@
 DEFAULT_X2_JUMP = 0x0099110E
 
 # REVISION fields
-# The release holds major and minor in one nibble each, and the base layers
-# of a release read metal revision 0.
+# The release holds major and minor in one nibble each. This metal-only
+# change reads metal revision 1, and bit 4 is set once REVISION has been
+# read since the APB reset.
 RELEASE        = 0x13
-METAL_REVISION = 0
+METAL_REVISION = 1
 METAL_WIDTH    = 4
+READ_FLAG      = 4
 
 
-def revision_value(metal=METAL_REVISION):
+def revision_value(metal=METAL_REVISION, read_before=False):
     if not 0 <= metal < 1 << METAL_WIDTH:
         raise ModelError(f"metal revision {metal} does not fit {METAL_WIDTH} bits")
-    return RELEASE << 8 | metal
+    return RELEASE << 8 | int(read_before) << READ_FLAG | metal
 
 
 @dataclasses.dataclass(frozen=True)
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -872,12 +872,11 @@
         loads.extend(load_kernel_data(word))
         loads.append(kernel_write(address))
 
-    # REVISION read, refused write, read again unchanged
-    revision = model.revision_value()
+    # REVISION read, refused write, read again with the read flag set
     loads.extend([
-        read(model.REG_REVISION, revision),
+        read(model.REG_REVISION, model.revision_value()),
         write_error(model.REG_REVISION, FULL_MASK),
-        read(model.REG_REVISION, revision),
+        read(model.REG_REVISION, model.revision_value(read_before=True)),
     ])
     case = Case("kernel_rewrite", config_a, channel, num_taps, before_apply=loads)
     case.loaded.update(second)
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -141,7 +141,8 @@
 class RevisionTest(unittest.TestCase):
 
     def test_fields(self):
-        self.assertEqual(model.revision_value(), 0x00001300)
+        self.assertEqual(model.revision_value(), 0x00001301)
+        self.assertEqual(model.revision_value(read_before=True), 0x00001311)
         self.assertEqual(model.revision_value(1), 0x00001301)
         self.assertEqual(model.revision_value(15), 0x0000130F)
 
@@ -207,11 +208,10 @@
             if name != "kernel_rewrite":
                 self.assertEqual(revision, [], name)
                 continue
-            value = model.revision_value()
             self.assertEqual(revision, [
-                (gen_cases.OP_READ, gen_cases.FULL_MASK, value),
+                (gen_cases.OP_READ, gen_cases.FULL_MASK, model.revision_value()),
                 (gen_cases.OP_WRITE_ERROR, 0, gen_cases.FULL_MASK),
-                (gen_cases.OP_READ, gen_cases.FULL_MASK, value),
+                (gen_cases.OP_READ, gen_cases.FULL_MASK, model.revision_value(read_before=True)),
             ])
 
 
diff -ru a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -71,6 +71,9 @@
   localparam logic [7:0] RELEASE = 8'h13;
   localparam int         METAL_WIDTH = 4;
 
+  // Metal revision of this metal-only change
+  localparam logic [METAL_WIDTH-1:0] METAL_REVISION = 4'd1;
+
   // Word indexes of the staged registers CARRIER to TRS_X2_JUMP
   localparam int WORD_CARRIER      = int'(ADDR_CARRIER[11:2]);
   localparam int WORD_SYMBOLS      = int'(ADDR_SYMBOLS[11:2]);
@@ -702,7 +705,8 @@
   logic [METAL_WIDTH-1:0] metal;
 
   metal_revision #(
-    .WIDTH (METAL_WIDTH)
+    .WIDTH (METAL_WIDTH),
+    .VALUE (METAL_REVISION)
   ) u_metal_revision (
     .value (metal)
   );
@@ -713,6 +717,7 @@
 
   logic [31:0] read_data;
   logic        response_clk;
+  logic        revision_read;
 
   always_comb begin
     read_data = 32'd0;
@@ -730,7 +735,7 @@
       ADDR_IRQ_ENABLE:  read_data = {29'd0, irq_enable};
       ADDR_FREQ_STEP:   read_data = {{8{status.freq_step[23]}}, status.freq_step};
       ADDR_TIME_DRIFT:  read_data = {{8{status.time_drift[23]}}, status.time_drift};
-      ADDR_REVISION:    read_data = {16'd0, RELEASE, 4'd0, metal};
+      ADDR_REVISION:    read_data = {16'd0, RELEASE, 3'd0, revision_read, metal};
       ADDR_KERNEL_CMD:  read_data = {kernel_cmd_write, 23'd0, kernel_cmd_address};
       default:          ;
     endcase
@@ -747,6 +752,15 @@
     .gclk    (response_clk)
   );
 
+  // REVISION read since the APB reset, on the response gate's clock
+  always_ff @(posedge response_clk) begin
+    if (apb_rst) begin
+      revision_read <= 1'b0;
+    end else if (decode && !apb_pwrite && select_revision) begin
+      revision_read <= 1'b1;
+    end
+  end
+
   always_ff @(posedge response_clk) begin
     if (apb_rst || !decode || apb_pwrite || access_error) begin
       apb_prdata <= 32'd0;
diff -ru a/rtl/metal_revision.sv b/rtl/metal_revision.sv
--- a/rtl/metal_revision.sv
+++ b/rtl/metal_revision.sv
@@ -4,26 +4,29 @@
 // ============================================================================
 
 module metal_revision #(
-  parameter int WIDTH = 4
+  parameter int               WIDTH = 4,
+  parameter logic [WIDTH-1:0] VALUE = '0
 ) (
   output logic [WIDTH-1:0] value
 );
 
   // Each bit has a tie-high and a tie-low cell side by side, and reads the
-  // tie-low one. A metal-only change moves a bit by moving the read logic's
-  // input onto the other cell's output, so both cells are kept, and so is
-  // the open wire of the tie-high one. The tie-low cell drives the output
-  // itself, because synthesis puts a buffer behind a named wire here.
+  // one that VALUE names. A metal-only change moves a bit by moving the read
+  // logic's input onto the other cell's output, so both cells and both
+  // wires are kept.
   for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
     (* keep *) logic high;
+    (* keep *) logic low;
 
     (* keep *) TIEHIx1_ASAP7_75t_R u_tie_high (
       .H (high)
     );
 
     (* keep *) TIELOx1_ASAP7_75t_R u_tie_low (
-      .L (value[bit_index])
+      .L (low)
     );
+
+    assign value[bit_index] = VALUE[bit_index] ? high : low;
   end
 
 endmodule
