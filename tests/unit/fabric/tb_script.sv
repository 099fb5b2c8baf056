module tb_script #(
  parameter int LANES = 2
);
  import vdsp_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lite_phase = 1'b0;
  logic         lite_rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [127:0] cmd_data = '0;
  logic         evt_valid;
  logic [15:0]  evt_data;
  logic [63:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast = 1'b0;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic [15:0]  scan_out;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         awready;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         arready;
  logic         rvalid;

  always #5 clk = !clk;

  // watchdog
  int quiet = 0;

  always @(posedge clk) begin
    quiet = (cmd_valid && cmd_ready) || evt_valid || (s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready) ? 0 : quiet + 1;
    if (quiet > 100000) $fatal(1, "FAIL: no transfer for 100000 cycles");
  end

  vdsp_tile #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_phase     (lite_phase),
    .lite_rst_n     (lite_rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .evt_valid      (evt_valid),
    .evt_data       (evt_data),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  always @(posedge clk) lite_phase <= !lite_phase;

  int errors = 0;
  int events = 0;

  always @(posedge clk) begin
    if (evt_valid) begin
      events++;
    end
  end

  // inputs change at the falling edge, and a handshake is judged on the ready seen there
  initial begin
    int file;
    string word;
    logic [127:0] value;
    logic [63:0] beat;
    int last;
    int count;
    logic taken;
    string script;
    if (!$value$plusargs("script=%s", script)) $fatal(1, "no +script");
    file = $fopen(script, "r");
    if (file == 0) $fatal(1, "cannot open %s", script);
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    forever begin
      void'($fscanf(file, "%s", word));
      if (word == "end") break;
      if (word == "cmd") begin
        void'($fscanf(file, "%h", value));
        cmd_valid = 1'b1;
        cmd_data = value;
        do begin
          taken = cmd_ready;
          @(negedge clk);
        end while (!taken);
        cmd_valid = 1'b0;
      end else if (word == "wait") begin
        void'($fscanf(file, "%d", count));
        while (events < count) @(negedge clk);
      end else if (word == "in") begin
        void'($fscanf(file, "%h %d", beat, last));
        s_axis_tvalid = 1'b1;
        s_axis_tdata = beat;
        s_axis_tlast = last[0];
        do begin
          taken = s_axis_tready;
          @(negedge clk);
        end while (!taken);
        s_axis_tvalid = 1'b0;
      end else if (word == "out") begin
        void'($fscanf(file, "%h %d", beat, last));
        m_axis_tready = 1'b1;
        while (!m_axis_tvalid) @(negedge clk);
        if (m_axis_tdata !== beat || m_axis_tlast !== last[0]) begin
          if (errors < 10) $display("beat %h last %b, expected %h %0d", m_axis_tdata, m_axis_tlast, beat, last);
          errors++;
        end
        @(negedge clk);
        m_axis_tready = 1'b0;
      end
    end
    if (errors != 0) $fatal(1, "FAIL script: %0d errors", errors);
    $display("PASS script, %0d events", events);
    $finish;
  end
endmodule
