--- a/rtl/dpe.sv
+++ b/rtl/dpe.sv
@@ -438,6 +438,7 @@
 
   logic [BANKS-1:0][2:0] bank_wr_gnt;
   logic [BANKS-1:0][2:0] bank_rd_gnt;
+  logic [BANKS-1:0]      bank_host_ahead;
   logic [BANKS*64-1:0]   bank_rdata;
   logic [BANKS*3-1:0]    bank_rtag;
 
@@ -462,6 +463,7 @@
       .rd_addr     (rd_addr),
       .wr_gnt      (bank_wr_gnt[b]),
       .rd_gnt      (bank_rd_gnt[b]),
+      .host_ahead  (bank_host_ahead[b]),
       .rdata       (bank_rdata[b*64 +: 64]),
       .rtag        (bank_rtag[b*3 +: 3]),
       .sram_enable (sram_enable),
@@ -484,7 +486,26 @@
   // grants
   // Every requester's grant is worked out again here, from the requests in the banks' fixed
   // priority, so that it does not travel out to the bank channels and back. The check below
-  // holds it to the grants of the banks themselves.
+  // holds it to the grants of the banks themselves. Only the banks' ahead flags come from the
+  // bank channels, each from two flops. A bank's flag is set only while the host read asks for
+  // that bank again after a refusal, so the host read goes ahead when any flag is set, and each
+  // fill is held when the flag of its own bank is set.
+  logic            read_ahead;
+  logic [1:0]      fill_held;
+
+  assign read_ahead = rd_req[0] & |bank_host_ahead;
+
+  always_comb begin
+    fill_held = 2'b00;
+    for (int k = 0; k < 2; k++) begin
+      for (int b = 0; b < BANKS; b++) begin
+        if (wr_bank[4*k +: 4] == 4'(b) && bank_host_ahead[b]) begin
+          fill_held[k] = 1'b1;
+        end
+      end
+    end
+  end
+
   always_comb begin
     for (int k = 0; k < 3; k++) begin
       wr_gnt[k] = wr_req[k];
@@ -500,6 +521,12 @@
           rd_gnt[k] = 1'b0;
         end
       end
+      if (k == 0 && read_ahead) begin
+        rd_gnt[k] = 1'b1;
+      end
+      if (k < 2 && fill_held[k]) begin
+        wr_gnt[k] = 1'b0;
+      end
     end
   end
 
--- a/rtl/dpe_bank.sv
+++ b/rtl/dpe_bank.sv
@@ -1,8 +1,9 @@
 // One line-buffer bank: arbiter, address and write-data select, read capture.
 // Three writers (fill0, fill1, host write) and three readers (host read, drain0, drain1) may ask for
-// the bank in a cycle, and one is granted in fixed priority with fills first. The SRAM samples the
-// winner at the next edge, its output is captured one edge later, and a one-hot tag travels with the
-// access so that the read return knows whose word sits in the capture register.
+// the bank in a cycle, and one is granted in fixed priority with fills first, except that fill writes
+// and host reads take turns when both wait. The SRAM samples the winner at the next edge, its output
+// is captured one edge later, and a one-hot tag travels with the access so that the read return
+// knows whose word sits in the capture register.
 
 module dpe_bank #(
   parameter int INDEX = 0
@@ -20,6 +21,7 @@
 
   output logic [2:0]   wr_gnt,
   output logic [2:0]   rd_gnt,
+  output logic         host_ahead,
   output logic [63:0]  rdata,
   output logic [2:0]   rtag,
 
@@ -35,6 +37,11 @@
   logic [2:0] wr_here;
   logic [2:0] rd_here;
   logic [2:0] issued_tag;
+  logic [2:0] wr_first;
+  logic       host_turn;
+  logic       host_wait;
+  logic       ahead;
+  logic       host_first;
 
   // requests for this bank
   always_comb begin
@@ -44,32 +51,70 @@
     end
   end
 
-  // fixed priority: wr0, wr1, wr2, rd0, rd1, rd2
+  // fixed priority: wr0, wr1, wr2, rd0, rd1, rd2, with rd0 first when it is ahead
+  // The host read is ahead when it has the turn and was refused in the last cycle, so the term
+  // comes from two flops: the fill grants, which cross the die, never wait for the host read's
+  // request. The host read engine asks again for the same bank after a refusal, so a held fill
+  // always yields to a read. A host write keeps its place, since it never meets a host read.
+  assign host_ahead = host_turn & host_wait;
+  assign ahead      = host_ahead & ~wr_here[2];
+  assign host_first = rd_here[0] & ahead;
+
   always_comb begin
-    wr_gnt[0] = wr_here[0];
-    wr_gnt[1] = wr_here[1] & ~wr_here[0];
-    wr_gnt[2] = wr_here[2] & ~|wr_here[1:0];
-    rd_gnt[0] = rd_here[0] & ~|wr_here;
-    rd_gnt[1] = rd_here[1] & ~|wr_here & ~rd_here[0];
-    rd_gnt[2] = rd_here[2] & ~|wr_here & ~|rd_here[1:0];
+    wr_first[0] = wr_here[0];
+    wr_first[1] = wr_here[1] & ~wr_here[0];
+    wr_first[2] = wr_here[2] & ~|wr_here[1:0];
+    wr_gnt[0]   = wr_first[0] & ~ahead;
+    wr_gnt[1]   = wr_first[1] & ~ahead;
+    wr_gnt[2]   = wr_first[2];
+    rd_gnt[0]   = rd_here[0] & ~wr_here[2] & (host_ahead | ~|wr_here[1:0]);
+    rd_gnt[1]   = rd_here[1] & ~|wr_here & ~rd_here[0];
+    rd_gnt[2]   = rd_here[2] & ~|wr_here & ~|rd_here[1:0];
+  end
+
+  // turn between fill writes and host reads, moved by every grant to either side, and the host
+  // read's refusal
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      host_turn <= 1'b0;
+      host_wait <= 1'b0;
+    end else begin
+      if (wr_gnt[0] || wr_gnt[1]) begin
+        host_turn <= 1'b1;
+      end else if (rd_gnt[0]) begin
+        host_turn <= 1'b0;
+      end
+      host_wait <= rd_here[0] & ~rd_gnt[0];
+    end
   end
 
   // macro inputs
+  // The write enable drops only when the host read is granted ahead, as the address then is
+  // the read's. The base's other terms share the write decode, so this keeps them as they were.
   assign sram_enable = |wr_here | |rd_here;
-  assign sram_write  = |wr_here;
+  assign sram_write  = |wr_here & ~host_first;
+
+  // The address and write data follow the base's order, and the host read's address takes over
+  // on its own term, so the host read's turn stays off the 64-bit select.
+  logic [2:0] rd_first;
+  logic [8:0] first_addr;
 
   always_comb begin
-    sram_addr  = 9'd0;
-    sram_wdata = 64'd0;
+    rd_first[0] = rd_here[0] & ~|wr_here;
+    rd_first[1] = rd_here[1] & ~|wr_here & ~rd_here[0];
+    rd_first[2] = rd_here[2] & ~|wr_here & ~|rd_here[1:0];
+    first_addr  = 9'd0;
+    sram_wdata  = 64'd0;
     for (int k = 0; k < 3; k++) begin
-      if (wr_gnt[k]) begin
-        sram_addr  = sram_addr | wr_addr[9*k +: 9];
+      if (wr_first[k]) begin
+        first_addr = first_addr | wr_addr[9*k +: 9];
         sram_wdata = sram_wdata | wr_data[64*k +: 64];
       end
-      if (rd_gnt[k]) begin
-        sram_addr = sram_addr | rd_addr[9*k +: 9];
+      if (rd_first[k]) begin
+        first_addr = first_addr | rd_addr[9*k +: 9];
       end
     end
+    sram_addr = host_first ? rd_addr[8:0] : first_addr;
   end
 
   // capture register, straight on the macro output
--- a/rtl/dpe_directory.sv
+++ b/rtl/dpe_directory.sv
@@ -132,7 +132,7 @@
   // A lookup registers its one-hot match and decisions, and its state changes are made from
   // these registers at the next edge. In that cycle no host write or prefetch lookup and no
   // drain or refill start is granted, so they all see the changes. A host read lookup still
-  // goes, and it treats an entry whose refill is being applied as FILLING.
+  // goes, since a refill keeps the valid bits that it reads.
   logic             res_write;
   logic             res_pin;
   logic             res_refill;
@@ -341,6 +341,8 @@
   end
 
   // tag compare
+  // A sector hits once it is valid, in FILLING too. Valid bits are set only in an allocated
+  // entry, by a landed fill or a written host sector, so no state flag is needed.
   logic [LINES-1:0] match;
   logic [LINES-1:0] readable;
   logic [LINES-1:0] writable;
@@ -350,7 +352,7 @@
     match_entry = 5'd0;
     for (int e = 0; e < LINES; e++) begin
       match[e]    = ~is_free[e] & (tag[e] == look_line);
-      readable[e] = (is_clean[e] | is_staged[e] | is_draining[e]) & valid[e][look_sector] & ~refill_here[e];
+      readable[e] = valid[e][look_sector];
       writable[e] = (is_clean[e] | is_staged[e]) & ~write_busy[e];
       if (match[e]) begin
         match_entry = match_entry | 5'(e);
--- a/rtl/dpe_reg_port.sv
+++ b/rtl/dpe_reg_port.sv
@@ -84,6 +84,14 @@
     end
   end
 
+  // The second stepping's ID, 0x44504532, differs from the base's in bits 1:0. The core's
+  // register file answers with the base's value and the port flips those bits on a read of
+  // the ID word, so that the register file stays as in the base stepping.
+  localparam logic [31:0] ID_STEP = 32'h00000003;
+  logic                   id_read;
+
+  assign id_read = ~x_write & (x_addr[7:2] == 6'h00);
+
   always_ff @(posedge fw_clk) begin
     if (start) begin
       x_write <= reg_write;
@@ -91,7 +99,7 @@
       x_wdata <= reg_wdata;
     end
     if (answer) begin
-      reg_rdata <= x_rdata;
+      reg_rdata <= x_rdata ^ (id_read ? ID_STEP : 32'd0);
     end else if (refuse | abandon) begin
       reg_rdata <= 32'd0;
     end
