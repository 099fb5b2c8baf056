module tb_loopback #(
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

  function automatic int permute(int pattern, int shift, int length, int index);
    int width = $clog2(length);
    int mask = (1 << width) - 1;
    int amount;
    int result = 0;
    if (pattern == 0 || width == 0) return index;
    if (pattern == 2) begin
      for (int b = 0; b < width; b++) result |= ((index >> b) & 1) << (width - 1 - b);
      return result;
    end
    amount = pattern == 1 ? shift : width - shift;
    return ((index << amount) | (index >> (width - amount))) & mask;
  endfunction

  function automatic cmd_t make(int unit, int tag, int set_a, int set_dst, int length, int src_pattern, int src_shift, int dst_pattern, int dst_shift);
    cmd_t command = '0;
    command.unit = 4'(unit);
    command.tag = 8'(tag);
    command.src_a = 6'(set_a);
    command.dst = 6'(set_dst);
    command.length = 12'(length);
    command.src_pattern = 2'(src_pattern);
    command.src_shift = 4'(src_shift);
    command.dst_pattern = 2'(dst_pattern);
    command.dst_shift = 4'(dst_shift);
    return command;
  endfunction

  // inputs change at the falling edge, and a handshake is judged on the ready seen there
  task automatic send(cmd_t command);
    logic taken;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_data = command;
    do begin
      taken = cmd_ready;
      @(negedge clk);
    end while (!taken);
    cmd_valid = 1'b0;
  endtask

  int errors = 0;
  int events = 0;
  logic [31:0] samples [2048];
  logic [31:0] received [2048];

  always @(posedge clk) if (evt_valid) events++;

  task automatic loopback(int length, int set, int in_pattern, int in_shift, int out_pattern, int out_shift, int stall);
    int beats = (length + 1) / 2;
    int count = 0;
    int seen = events;
    for (int i = 0; i < length; i++) samples[i] = $urandom;
    send(make(4, 1, 0, set, length, 0, 0, in_pattern, in_shift));
    for (int beat = 0; beat < beats; beat++) begin
      logic taken;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = {2 * beat + 1 < length ? samples[2 * beat + 1] : 32'd0, samples[2 * beat]};
      s_axis_tlast = beat == beats - 1;
      do begin
        taken = s_axis_tready;
        @(negedge clk);
      end while (!taken);
      s_axis_tvalid = 1'b0;
      if ((beat % 7) == 3 && stall != 0) repeat (2) @(negedge clk);
    end
    while (events == seen) @(negedge clk);
    send(make(5, 2, set, 0, length, out_pattern, out_shift, 0, 0));
    while (count < length) begin
      m_axis_tready = stall == 0 || ($urandom % 3) != 0;
      if (m_axis_tvalid && m_axis_tready) begin
        received[count] = m_axis_tdata[31:0];
        if (count + 1 < length) received[count + 1] = m_axis_tdata[63:32];
        if (m_axis_tlast != (count + 2 >= length)) begin
          $display("tlast wrong at beat %0d", count / 2);
          errors++;
        end
        count += 2;
      end
      @(negedge clk);
    end
    m_axis_tready = 1'b0;
    for (int i = 0; i < length; i++) begin
      int source = -1;
      for (int j = 0; j < length; j++) if (permute(in_pattern, in_shift, length, j) == permute(out_pattern, out_shift, length, i)) source = j;
      if (received[i] !== samples[source]) begin
        if (errors < 10) $display("length %0d set %0h in %0d/%0d out %0d/%0d: element %0d is %h, expected %h", length, set, in_pattern, in_shift, out_pattern, out_shift, i, received[i], samples[source]);
        errors++;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // core reset in the middle of a stream in, then of a stream out
  task automatic reset_in_traffic(int unit);
    int length = 512;
    send(make(4, 3, 0, 6'h20, length, 0, 0, 0, 0));
    if (unit == 5) begin
      for (int beat = 0; beat < length / 2; beat++) begin
        logic taken;
        s_axis_tvalid = 1'b1;
        s_axis_tdata = {32'(2 * beat + 1), 32'(2 * beat)};
        s_axis_tlast = beat == length / 2 - 1;
        do begin
          taken = s_axis_tready;
          @(negedge clk);
        end while (!taken);
      end
      s_axis_tvalid = 1'b0;
      repeat (20) @(negedge clk);
      send(make(5, 4, 6'h20, 0, length, 0, 0, 0, 0));
      m_axis_tready = 1'b1;
    end else begin
      s_axis_tvalid = 1'b1;
    end
    repeat (40) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || cmd_ready !== 1'b0) begin
      $display("ready or valid still high one edge after the reset was sampled");
      errors++;
    end
    repeat (4) @(negedge clk);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      $display("ready or valid high during reset");
      errors++;
    end
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    repeat (6) @(negedge clk);
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out})) begin
      $display("stream control output unknown in reset");
      errors++;
    end
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    loopback(16, 6'h20, 0, 0, 0, 0, 0);
    loopback(64, 6'h20, 0, 0, 2, 0, 0);
    loopback(1024, 6'h28, 0, 0, 2, 0, 1);
    loopback(37, 6'h14, 0, 0, 0, 0, 1);
    loopback(256, 6'h02, 1, 3, 3, 2, 1);
    loopback(512, 6'h10, 2, 0, 1, 4, 1);
    loopback(2048, 6'h20, 3, 1, 0, 0, 0);
    loopback(1, 6'h0e, 0, 0, 0, 0, 1);
    reset_in_traffic(4);
    loopback(300, 6'h18, 0, 0, 0, 0, 1);
    reset_in_traffic(5);
    loopback(64, 6'h20, 0, 0, 2, 0, 1);
    if (errors != 0) $fatal(1, "FAIL loopback: %0d errors", errors);
    $display("PASS loopback");
    $finish;
  end
endmodule
