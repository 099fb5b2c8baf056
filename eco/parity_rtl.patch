Parity derivative of the tile, applied with patch -p1 from the repository root to a copy of rtl/ on which
the B1 patch has been applied.

Each bank word gains two parity bits in 256x34 macros, bit 32 over I (31:16) and bit 33 over Q (15:0).
The write crossbar stores the parity of each writer's registered result, and PARITY_INJECT inverts the
stored bits of the banks that it selects between the crossbar and the macros. Each reader of the read
crossbar checks the word that it takes from the bank-side register, and vdsp_parity checks the twiddle
words at the macro outputs in registers of their own. A mismatch sets ERROR[9], marks bit 13 of the
completion event of the reading unit, and loads PARITY_ADDR while ERROR[9] is clear or being cleared.
CONFIG bit 24 reads 1.

--- a/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -6,6 +6,7 @@
 rtl/vdsp_wxbar.sv
 rtl/vdsp_cmdq.sv
 rtl/vdsp_dispatch.sv
+rtl/vdsp_parity.sv
 rtl/vdsp_evtq.sv
 rtl/vdsp_regs.sv
 rtl/vdsp_bfly.sv
--- a/rtl/vdsp_evtq.sv
+++ b/rtl/vdsp_evtq.sv
@@ -11,6 +11,9 @@
   input  logic [5:0]      unit_sat,
   input  logic [5:0][7:0] unit_tag,
   input  logic            tlast_error,
+  input  logic            parity_mismatch,
+  input  logic [5:0]      parity_unit,
+  input  logic [14:0]     parity_record,
 
   input  logic [15:0]     clear_mask,
   input  logic            clear_pulse,
@@ -19,14 +22,15 @@
   output logic [15:0]     evt_data,
 
   output logic [15:0]     error_bits,
-  output logic [31:0]     evt_count
+  output logic [31:0]     evt_count,
+  output logic [14:0]     parity_addr
 );
 
   localparam int DEPTH = 16;
   localparam int SOURCES = 7;
 
-  // bits of ERROR in use, bit 15 being the sticky saturation flag
-  localparam logic [15:0] ERROR_USED = 16'h817e;
+  // bits of ERROR in use, bit 9 being parity and bit 15 the sticky saturation flag
+  localparam logic [15:0] ERROR_USED = 16'h837e;
 
   logic [15:0] entry_q [DEPTH];
   logic [3:0]  read_q;
@@ -37,6 +41,8 @@
   logic [31:0] count_q;
   logic [15:0] error_q;
   logic        clear_seen_q;
+  logic [5:0]  parity_seen;
+  logic [14:0] parity_addr_q;
 
   logic [SOURCES-1:0] arrive;
   logic [15:0]        word [SOURCES];
@@ -52,7 +58,7 @@
     word[0] = {1'b1, 3'b000, err_code, err_tag};
     for (int u = 0; u < 6; u++) begin
       arrive[u + 1] = unit_done[u];
-      word[u + 1] = {1'b0, unit_sat[u], 2'b00, 4'(u), unit_tag[u]};
+      word[u + 1] = {1'b0, unit_sat[u], parity_seen[u] | parity_unit[u], 1'b0, 4'(u), unit_tag[u]};
     end
   end
 
@@ -105,6 +111,7 @@
       error_set[err_code] = 1'b1;
     end
     error_set[8] = tlast_error;
+    error_set[9] = parity_mismatch;
     error_set[15] = (unit_done[int'(UNIT_LANES)] && unit_sat[int'(UNIT_LANES)]) || (unit_done[int'(UNIT_ADDSUB)] && unit_sat[int'(UNIT_ADDSUB)]);
     error_set = error_set & ERROR_USED;
     error_clear = (clear_pulse && !clear_seen_q) ? clear_mask : 16'h0000;
@@ -121,10 +128,39 @@
     end
   end
 
+  // a unit's parity flag lasts until its completion event has taken it; stream in reads no bank
+  for (genvar u = 0; u < 6; u++) begin : gen_parity_seen
+    if (u == int'(UNIT_SIN)) begin : gen_never
+      assign parity_seen[u] = 1'b0;
+    end else begin : gen_flag
+      logic seen_q;
+
+      always_ff @(posedge clk) begin
+        if (!rst_n || unit_done[u]) begin
+          seen_q <= 1'b0;
+        end else if (parity_unit[u]) begin
+          seen_q <= 1'b1;
+        end
+      end
+
+      assign parity_seen[u] = seen_q;
+    end
+  end
+
+  // the address loads while ERROR[9] is clear or being cleared, so a clear that meets a mismatch keeps the new one
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      parity_addr_q <= 15'd0;
+    end else if (parity_mismatch && (!error_q[9] || error_clear[9])) begin
+      parity_addr_q <= parity_record;
+    end
+  end
+
   assign evt_valid = out_valid_q & rst_n;
   assign evt_data = out_data_q;
   assign error_bits = error_q;
   assign evt_count = count_q;
+  assign parity_addr = parity_addr_q;
 
   assert property (@(posedge clk) disable iff (!rst_n) 5'(fill_q) + 5'(arrivals) <= 5'(DEPTH) + 5'(send));
 
--- a/rtl/vdsp_parity.sv
+++ b/rtl/vdsp_parity.sv
@@ -0,0 +1,107 @@
+module vdsp_parity
+  import vdsp_pkg::*;
+#(
+  parameter int LANES = 2
+) (
+  input  logic                          clk,
+  input  logic                          rst_n,
+
+  input  logic [LANES+5:0][1:0]         read_mismatch,
+  input  logic [LANES+5:0][3:0]         read_bank,
+  input  logic [LANES+5:0][7:0]         read_word,
+
+  input  logic [2*LANES-1:0]            twiddle_read,
+  input  logic [2*LANES-1:0][7:0]       twiddle_addr,
+  input  logic [2*LANES-1:0][33:0]      twiddle_rdata,
+
+  output logic                          mismatch,
+  output logic [UNITS-1:0]              unit_mismatch,
+  output logic [14:0]                   record
+);
+
+  localparam int READERS = LANES + 6;
+  localparam int TWIDDLE_BANKS = 2 * LANES;
+  localparam int SOURCES = READERS + TWIDDLE_BANKS;
+
+  // twiddle checks on the macro output, which the lanes use unregistered
+  logic [TWIDDLE_BANKS-1:0]       twiddle_read_q;
+  logic [TWIDDLE_BANKS-1:0][7:0]  twiddle_addr_q;
+  logic [TWIDDLE_BANKS-1:0][1:0]  twiddle_mismatch_q;
+  logic [TWIDDLE_BANKS-1:0][7:0]  twiddle_word_q;
+
+  for (genvar bank = 0; bank < TWIDDLE_BANKS; bank++) begin : gen_twiddle
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        twiddle_read_q[bank] <= 1'b0;
+        twiddle_mismatch_q[bank] <= 2'b00;
+      end else begin
+        twiddle_read_q[bank] <= twiddle_read[bank];
+        twiddle_mismatch_q[bank] <= twiddle_read_q[bank] ? word_parity(twiddle_rdata[bank][31:0]) ^ twiddle_rdata[bank][33:32] : 2'b00;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (twiddle_read[bank]) begin
+        twiddle_addr_q[bank] <= twiddle_addr[bank];
+      end
+      if (twiddle_read_q[bank]) begin
+        twiddle_word_q[bank] <= twiddle_addr_q[bank];
+      end
+    end
+  end
+
+  // every check as a source, banks numbered 0 to 15 for data and 16 up for twiddle
+  logic [SOURCES-1:0][1:0] source_mismatch;
+  logic [SOURCES-1:0][4:0] source_bank;
+  logic [SOURCES-1:0][7:0] source_word;
+  logic [SOURCES-1:0][3:0] source_unit;
+
+  for (genvar source = 0; source < SOURCES; source++) begin : gen_source
+    if (source < READERS) begin : gen_reader
+      assign source_mismatch[source] = read_mismatch[source];
+      assign source_bank[source] = {1'b0, read_bank[source]};
+      assign source_word[source] = read_word[source];
+      assign source_unit[source] = source < LANES          ? UNIT_LANES :
+                                   source <= LANES + 1     ? UNIT_ADDSUB :
+                                   source == LANES + 2     ? UNIT_CORDIC :
+                                   source == LANES + 3     ? UNIT_CODEGEN : UNIT_SOUT;
+    end else begin : gen_twiddle_bank
+      assign source_mismatch[source] = twiddle_mismatch_q[source - READERS];
+      assign source_bank[source] = 5'(DATA_BANKS + source - READERS);
+      assign source_word[source] = twiddle_word_q[source - READERS];
+      assign source_unit[source] = UNIT_LANES;
+    end
+  end
+
+  // the mismatch in the lowest bank is recorded
+  logic [SOURCES-1:0] first;
+
+  always_comb begin
+    for (int source = 0; source < SOURCES; source++) begin
+      first[source] = |source_mismatch[source];
+      for (int other = 0; other < SOURCES; other++) begin
+        if (other != source && |source_mismatch[other] && (source_bank[other] < source_bank[source] || (source_bank[other] == source_bank[source] && other < source))) begin
+          first[source] = 1'b0;
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    mismatch = 1'b0;
+    unit_mismatch = '0;
+    record = 15'd0;
+    for (int source = 0; source < SOURCES; source++) begin
+      mismatch = mismatch | (|source_mismatch[source]);
+      for (int unit = 0; unit < UNITS; unit++) begin
+        if (source_unit[source] == 4'(unit)) begin
+          unit_mismatch[unit] = unit_mismatch[unit] | (|source_mismatch[source]);
+        end
+      end
+      record = record | (first[source] ? {source_mismatch[source], source_bank[source], source_word[source]} : 15'd0);
+    end
+  end
+
+  a_first_onehot: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(first));
+
+endmodule
--- a/rtl/vdsp_pkg.sv
+++ b/rtl/vdsp_pkg.sv
@@ -13,6 +13,11 @@
   localparam int DATA_BANKS = 16;
   localparam int BANK_WORDS = 256;
 
+  // bank word parity, bit 32 over I (31:16) and bit 33 over Q (15:0)
+  function automatic logic [1:0] word_parity(logic [31:0] word);
+    return {^word[15:0], ^word[31:16]};
+  endfunction
+
   // address patterns
   localparam logic [1:0] PAT_LINEAR   = 2'd0;
   localparam logic [1:0] PAT_STRIDED  = 2'd1;
--- a/rtl/vdsp_regs.sv
+++ b/rtl/vdsp_regs.sv
@@ -28,9 +28,12 @@
   input  logic [15:0] error_bits,
   input  logic [31:0] cmd_count,
   input  logic [31:0] evt_count,
+  input  logic [14:0] parity_addr,
 
   output logic [15:0] clear_mask,
-  output logic        clear_pulse
+  output logic        clear_pulse,
+  output logic [19:0] inject_banks,
+  output logic [1:0]  inject_invert
 );
 
   localparam logic [1:0] OKAY   = 2'b00;
@@ -43,6 +46,8 @@
   localparam logic [9:0] REG_CMD_COUNT = 10'h004;
   localparam logic [9:0] REG_EVT_COUNT = 10'h005;
   localparam logic [9:0] REG_SCRATCH   = 10'h006;
+  localparam logic [9:0] REG_PARITY_ADDR   = 10'h009;
+  localparam logic [9:0] REG_PARITY_INJECT = 10'h00a;
 
   logic        reset_q;
   logic        aw_have_q;
@@ -64,6 +69,8 @@
   logic [31:0] scratch_q;
   logic        clear_q;
   logic [15:0] clear_mask_q;
+  logic [19:0] inject_banks_q;
+  logic [1:0]  inject_invert_q;
 
   logic        aw_take;
   logic        w_take;
@@ -110,12 +117,14 @@
     read_mapped = 1'b1;
     case (s_axil_araddr[11:2])
       REG_ID:        read_value = 32'h5644_5350;
-      REG_CONFIG:    read_value = {8'd0, 8'(2 * LANES), 8'd16, 8'(LANES)};
+      REG_CONFIG:    read_value = {8'd1, 8'(2 * LANES), 8'd16, 8'(LANES)};
       REG_STATUS:    read_value = {bank_owned, 2'b00, unit_busy, 4'b0000, level};
       REG_ERROR:     read_value = {16'h0000, error_bits};
       REG_CMD_COUNT: read_value = cmd_count;
       REG_EVT_COUNT: read_value = evt_count;
       REG_SCRATCH:   read_value = scratch_q;
+      REG_PARITY_ADDR:   read_value = {14'd0, parity_addr[14:13], 3'd0, parity_addr[12:0]};
+      REG_PARITY_INJECT: read_value = {inject_invert_q, 10'd0, inject_banks_q};
       default: begin
         read_value = 32'h0000_0000;
         read_mapped = 1'b0;
@@ -140,6 +149,8 @@
       bvalid_q <= 1'b0;
       rvalid_q <= 1'b0;
       scratch_q <= 32'h0000_0000;
+      inject_banks_q <= 20'd0;
+      inject_invert_q <= 2'b00;
       clear_q <= 1'b0;
     end else begin
       aw_have_q <= aw_have_d;
@@ -164,6 +175,10 @@
       if (serve_write && aw_addr_q == REG_SCRATCH) begin
         scratch_q <= (scratch_q & ~byte_mask) | (w_data_q & byte_mask);
       end
+      if (serve_write && aw_addr_q == REG_PARITY_INJECT) begin
+        inject_banks_q <= (inject_banks_q & ~byte_mask[19:0]) | (w_data_q[19:0] & byte_mask[19:0]);
+        inject_invert_q <= (inject_invert_q & ~byte_mask[31:30]) | (w_data_q[31:30] & byte_mask[31:30]);
+      end
       clear_q <= serve_write && aw_addr_q == REG_ERROR;
     end
   end
@@ -186,13 +201,15 @@
       rresp_q <= ar_mapped_q ? OKAY : SLVERR;
     end
     if (serve_write) begin
-      bresp_q <= (aw_addr_q <= REG_SCRATCH) ? OKAY : SLVERR;
+      bresp_q <= (aw_addr_q <= REG_SCRATCH || aw_addr_q == REG_PARITY_ADDR || aw_addr_q == REG_PARITY_INJECT) ? OKAY : SLVERR;
       clear_mask_q <= w_data_q[15:0] & byte_mask[15:0];
     end
   end
 
   assign clear_pulse = clear_q;
   assign clear_mask = clear_mask_q;
+  assign inject_banks = inject_banks_q;
+  assign inject_invert = inject_invert_q;
 
   // a clear lasts one cycle and never follows another directly
   assert property (@(posedge lite_clk) disable iff (!reset_q) clear_q |=> !clear_q);
--- a/rtl/vdsp_rxbar.sv
+++ b/rtl/vdsp_rxbar.sv
@@ -39,9 +39,13 @@
 
   output logic [UNITS-1:0]            last_read,
 
+  output logic [LANES+5:0][1:0]       check_mismatch,
+  output logic [LANES+5:0][3:0]       check_bank,
+  output logic [LANES+5:0][7:0]       check_word,
+
   output logic [DATA_BANKS-1:0]       bank_ce,
   output logic [DATA_BANKS-1:0][7:0]  bank_addr,
-  input  logic [DATA_BANKS-1:0][31:0] bank_rdata
+  input  logic [DATA_BANKS-1:0][33:0] bank_rdata
 );
 
   localparam int READERS = LANES + 6;
@@ -70,7 +74,7 @@
   logic [READERS-1:0]                 finished_next;
   logic [DATA_BANKS-1:0][READERS-1:0] select;
   logic [DATA_BANKS-1:0]              bank_read_q;
-  logic [DATA_BANKS-1:0][31:0]        bank_data_q;
+  logic [DATA_BANKS-1:0][33:0]        bank_data_q;
 
   // unit streams
   assign lane_valid = read_valid[LANES-1:0];
@@ -117,6 +121,12 @@
     logic [3:0]             stage1_bank_q;
     logic                   stage2_q;
     logic [3:0]             stage2_bank_q;
+    logic [7:0]             stage1_word_q;
+    logic [7:0]             stage2_word_q;
+    logic [33:0]            stage2_data;
+    logic [1:0]             mismatch_q;
+    logic [3:0]             check_bank_q;
+    logic [7:0]             check_word_q;
     logic [BUFFER-1:0][31:0] buffer_q;
     logic [1:0]             write_pointer_q;
     logic [1:0]             read_pointer_q;
@@ -219,14 +229,38 @@
     always_ff @(posedge clk) begin
       stage1_bank_q <= request_bank[reader];
       stage2_bank_q <= stage1_bank_q;
+      stage1_word_q <= request_word[reader];
+      stage2_word_q <= stage1_word_q;
+    end
+
+    assign stage2_data = bank_data_q[stage2_bank_q];
+
+    always_ff @(posedge clk) begin
+      if (stage2_q) begin
+        buffer_q[write_pointer_q] <= stage2_data[31:0];
+      end
+    end
+
+    // parity check of the word taken from the bank-side register, beside the buffer
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        mismatch_q <= 2'b00;
+      end else begin
+        mismatch_q <= stage2_q ? word_parity(stage2_data[31:0]) ^ stage2_data[33:32] : 2'b00;
+      end
     end
 
     always_ff @(posedge clk) begin
       if (stage2_q) begin
-        buffer_q[write_pointer_q] <= bank_data_q[stage2_bank_q];
+        check_bank_q <= stage2_bank_q;
+        check_word_q <= stage2_word_q;
       end
     end
 
+    assign check_mismatch[reader] = mismatch_q;
+    assign check_bank[reader] = check_bank_q;
+    assign check_word[reader] = check_word_q;
+
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         write_pointer_q <= 2'd0;
--- a/rtl/vdsp_sram.sv
+++ b/rtl/vdsp_sram.sv
@@ -3,11 +3,11 @@
   input  logic        ce,
   input  logic        we,
   input  logic [7:0]  addr,
-  input  logic [31:0] wdata,
-  output logic [31:0] rdata
+  input  logic [33:0] wdata,
+  output logic [33:0] rdata
 );
 
-  fakeram7_256x32 u_macro (
+  fakeram7_256x34 u_macro (
     .clk     (clk),
     .ce_in   (ce),
     .we_in   (we),
--- a/rtl/vdsp_tile.sv
+++ b/rtl/vdsp_tile.sv
@@ -154,6 +154,12 @@
   logic        clear_pulse;
   logic [15:0] error_bits;
   logic [31:0] evt_count;
+  logic        parity_mismatch;
+  logic [5:0]  parity_unit;
+  logic [14:0] parity_record;
+  logic [14:0] parity_addr;
+  logic [19:0] inject_banks;
+  logic [1:0]  inject_invert;
 
   vdsp_evtq u_evtq (
     .clk         (clk),
@@ -165,12 +171,16 @@
     .unit_sat    (unit_sat),
     .unit_tag    (unit_tag),
     .tlast_error (tlast_error),
+    .parity_mismatch (parity_mismatch),
+    .parity_unit     (parity_unit),
+    .parity_record   (parity_record),
     .clear_mask  (clear_mask),
     .clear_pulse (clear_pulse),
     .evt_valid   (evt_valid),
     .evt_data    (evt_data),
     .error_bits  (error_bits),
-    .evt_count   (evt_count)
+    .evt_count   (evt_count),
+    .parity_addr (parity_addr)
   );
 
   vdsp_regs #(
@@ -201,8 +211,11 @@
     .error_bits     (error_bits),
     .cmd_count      (cmd_count),
     .evt_count      (evt_count),
+    .parity_addr    (parity_addr),
     .clear_mask     (clear_mask),
-    .clear_pulse    (clear_pulse)
+    .clear_pulse    (clear_pulse),
+    .inject_banks   (inject_banks),
+    .inject_invert  (inject_invert)
   );
 
   // unit clocks, open while the unit is busy or the core is in reset
@@ -421,13 +434,16 @@
   logic                        sout_odd_ready;
   logic [DATA_BANKS-1:0]       read_ce;
   logic [DATA_BANKS-1:0][7:0]  read_addr;
-  logic [DATA_BANKS-1:0][31:0] bank_rdata;
+  logic [DATA_BANKS-1:0][33:0] bank_rdata;
   logic [DATA_BANKS-1:0]       write_ce;
   logic [DATA_BANKS-1:0][7:0]  write_addr;
-  logic [DATA_BANKS-1:0][31:0] write_data;
+  logic [DATA_BANKS-1:0][33:0] write_data;
   logic                        twiddle_we;
   logic [7:0]                  twiddle_addr;
-  logic [31:0]                 twiddle_wdata;
+  logic [33:0]                 twiddle_wdata;
+  logic [LANES+5:0][1:0]       check_mismatch;
+  logic [LANES+5:0][3:0]       check_bank;
+  logic [LANES+5:0][7:0]       check_word;
   logic [LANES-1:0]            lane_result_valid;
   logic [LANES-1:0][31:0]      lane_result_data;
   logic                        sin_even_valid;
@@ -466,6 +482,9 @@
     .sout_odd_data   (sout_odd_data),
     .sout_odd_ready  (sout_odd_ready),
     .last_read       (unit_last_read),
+    .check_mismatch  (check_mismatch),
+    .check_bank      (check_bank),
+    .check_word      (check_word),
     .bank_ce         (read_ce),
     .bank_addr       (read_addr),
     .bank_rdata      (bank_rdata)
@@ -500,14 +519,19 @@
     .twiddle_wdata  (twiddle_wdata)
   );
 
-  // data banks, a reader and a writer never meet on one bank
+  // data banks, a reader and a writer never meet on one bank; the parity test register inverts the stored
+  // parity of the banks that it selects
   for (genvar bank = 0; bank < DATA_BANKS; bank++) begin : gen_db
+    logic [1:0] invert;
+
+    assign invert = inject_banks[bank] ? inject_invert : 2'b00;
+
     vdsp_sram u_bank (
       .clk   (xbar_clk),
       .ce    (read_ce[bank] || write_ce[bank]),
       .we    (write_ce[bank]),
       .addr  (read_addr[bank] | write_addr[bank]),
-      .wdata (write_data[bank]),
+      .wdata ({write_data[bank][33:32] ^ invert, write_data[bank][31:0]}),
       .rdata (bank_rdata[bank])
     );
 
@@ -517,21 +541,49 @@
   // twiddle banks, two per lane, loaded by stream in
   logic [2*LANES-1:0]       twiddle_read;
   logic [2*LANES-1:0][7:0]  twiddle_read_addr;
-  logic [2*LANES-1:0][31:0] twiddle_rdata;
+  logic [2*LANES-1:0][33:0] twiddle_rdata;
+  logic [2*LANES-1:0][31:0] twiddle_data;
 
   for (genvar bank = 0; bank < 2 * LANES; bank++) begin : gen_tw
+    logic [1:0] invert;
+
+    assign invert = inject_banks[DATA_BANKS + bank] ? inject_invert : 2'b00;
+
     vdsp_sram u_bank (
       .clk   (xbar_clk),
       .ce    (twiddle_read[bank] || twiddle_we),
       .we    (twiddle_we),
       .addr  ((twiddle_read[bank] ? twiddle_read_addr[bank] : 8'd0) | (twiddle_we ? twiddle_addr : 8'd0)),
-      .wdata (twiddle_wdata),
+      .wdata ({twiddle_wdata[33:32] ^ invert, twiddle_wdata[31:0]}),
       .rdata (twiddle_rdata[bank])
     );
 
+    assign twiddle_data[bank] = twiddle_rdata[bank][31:0];
+
     a_twiddle_read_write: assert property (@(posedge clk) disable iff (!rst_q) !(twiddle_read[bank] && twiddle_we));
   end
 
+  // parity checks of the twiddle banks, and the mismatch that ERROR, PARITY_ADDR and the events take
+  vdsp_parity #(
+    .LANES (LANES)
+  ) u_parity (
+    .clk           (xbar_clk),
+    .rst_n         (rst_q),
+    .read_mismatch (check_mismatch),
+    .read_bank     (check_bank),
+    .read_word     (check_word),
+    .twiddle_read  (twiddle_read),
+    .twiddle_addr  (twiddle_read_addr),
+    .twiddle_rdata (twiddle_rdata),
+    .mismatch      (parity_mismatch),
+    .unit_mismatch (parity_unit),
+    .record        (parity_record)
+  );
+
+  // a check register clears on the crossbar edge after its read, so a mismatch is seen only while the reading
+  // unit still holds the crossbar clock open
+  a_parity_while_busy: assert property (@(posedge clk) disable iff (!rst_q) (parity_unit & ~unit_busy) == '0);
+
   // lanes, lane 0 alone in a chained pair
   logic                   lanes_solo_q;
   logic                   lanes_solo;
@@ -589,7 +641,7 @@
       .last_read (),
       .tw_ce     (twiddle_read[2*lane+1:2*lane]),
       .tw_addr   (twiddle_read_addr[2*lane+1:2*lane]),
-      .tw_rdata  (twiddle_rdata[2*lane+1:2*lane])
+      .tw_rdata  (twiddle_data[2*lane+1:2*lane])
     );
   end
 
--- a/rtl/vdsp_wxbar.sv
+++ b/rtl/vdsp_wxbar.sv
@@ -26,11 +26,11 @@
 
   output logic [DATA_BANKS-1:0]       bank_ce,
   output logic [DATA_BANKS-1:0][7:0]  bank_addr,
-  output logic [DATA_BANKS-1:0][31:0] bank_wdata,
+  output logic [DATA_BANKS-1:0][33:0] bank_wdata,
 
   output logic                        twiddle_we,
   output logic [7:0]                  twiddle_addr,
-  output logic [31:0]                 twiddle_wdata
+  output logic [33:0]                 twiddle_wdata
 );
 
   localparam int WRITERS = LANES + 5;
@@ -46,7 +46,7 @@
   logic [WRITERS-1:0]                 write_q;
   logic [WRITERS-1:0][3:0]            write_bank_q;
   logic [WRITERS-1:0][7:0]            write_word_q;
-  logic [WRITERS-1:0][31:0]           write_data_q;
+  logic [WRITERS-1:0][33:0]           write_data_q;
   logic [DATA_BANKS-1:0][WRITERS-1:0] select;
 
   assign result_valid = {sin_odd_valid, sin_even_valid, codegen_valid, cordic_valid, addsub_valid, lane_valid};
@@ -132,7 +132,7 @@
 
     assign write = active_q && result_valid[writer];
 
-    // write register, the macro writes on the next edge
+    // write register with the parity of the result, the macro writes on the next edge
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         write_q[writer] <= 1'b0;
@@ -145,7 +145,7 @@
       if (write) begin
         write_bank_q[writer] <= bank;
         write_word_q[writer] <= word;
-        write_data_q[writer] <= result_data[writer];
+        write_data_q[writer] <= {word_parity(result_data[writer]), result_data[writer]};
       end
     end
   end
@@ -186,7 +186,7 @@
   always_ff @(posedge clk) begin
     if (twiddle_write) begin
       twiddle_addr <= twiddle_index_q;
-      twiddle_wdata <= sin_even_data;
+      twiddle_wdata <= {word_parity(sin_even_data), sin_even_data};
     end
   end
 
@@ -200,10 +200,10 @@
 
     always_comb begin
       bank_addr[bank] = 8'd0;
-      bank_wdata[bank] = 32'd0;
+      bank_wdata[bank] = 34'd0;
       for (int writer = 0; writer < WRITERS; writer++) begin
         bank_addr[bank] = bank_addr[bank] | (select[bank][writer] ? write_word_q[writer] : 8'd0);
-        bank_wdata[bank] = bank_wdata[bank] | (select[bank][writer] ? write_data_q[writer] : 32'd0);
+        bank_wdata[bank] = bank_wdata[bank] | (select[bank][writer] ? write_data_q[writer] : 34'd0);
       end
     end
 
