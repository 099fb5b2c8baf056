module tb_regs;

  logic clk = 1'b0;
  logic phase = 1'b0;
  logic lite_clk;
  always #5 clk = ~clk;
  always @(negedge clk) phase <= ~phase;
  assign lite_clk = clk & phase;

  logic        lite_rst_n;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [3:0]  level;
  logic [5:0]  unit_busy;
  logic [15:0] bank_owned;
  logic [15:0] error_bits;
  logic [31:0] cmd_count;
  logic [31:0] evt_count;
  logic [15:0] clear_mask;
  logic        clear_pulse;

  vdsp_regs #(.LANES(2)) u_regs (.*);

  int failures = 0;
  int clears = 0;
  logic [15:0] last_clear;

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      $display("FAIL %s: %h, expected %h", what, got, want);
      failures++;
    end
  endtask

  always @(posedge lite_clk) begin
    if (clear_pulse) begin
      clears++;
      last_clear = clear_mask;
    end
  end

  task automatic tick();
    @(posedge lite_clk);
    #1;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge lite_clk);
    end while (!s_axil_arready);
    #1;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    do begin
      @(posedge lite_clk);
    end while (!s_axil_rvalid);
    data = s_axil_rdata;
    resp = s_axil_rresp;
    #1;
    s_axil_rready = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int data_delay, input int address_delay, output logic [1:0] resp);
    s_axil_awaddr = address;
    s_axil_awvalid = address_delay == 0;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = data_delay == 0;
    fork
      begin
        repeat (address_delay) tick();
        s_axil_awvalid = 1'b1;
        do begin
          @(posedge lite_clk);
        end while (!s_axil_awready);
        #1;
        s_axil_awvalid = 1'b0;
      end
      begin
        repeat (data_delay) tick();
        s_axil_wvalid = 1'b1;
        do begin
          @(posedge lite_clk);
        end while (!s_axil_wready);
        #1;
        s_axil_wvalid = 1'b0;
      end
    join
    s_axil_bready = 1'b1;
    do begin
      @(posedge lite_clk);
    end while (!s_axil_bvalid);
    resp = s_axil_bresp;
    #1;
    s_axil_bready = 1'b0;
  endtask

  logic [31:0] data;
  logic [1:0]  resp;

  initial begin
    lite_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    level = 4'd3;
    unit_busy = 6'b100101;
    bank_owned = 16'hf00f;
    error_bits = 16'h0106;
    cmd_count = 32'd1234;
    evt_count = 32'd1200;
    repeat (4) tick();
    lite_rst_n = 1'b1;

    // an access in the first cycle after reset waits for arready
    s_axil_araddr = 12'h000;
    s_axil_arvalid = 1'b1;
    @(posedge lite_clk);
    expect_equal("arready on the edge that samples the reset high", 32'(s_axil_arready), 32'd0);
    #1;
    s_axil_arvalid = 1'b0;
    read(12'h000, data, resp);
    expect_equal("ID", data, 32'h5644_5350);
    expect_equal("ID resp", 32'(resp), 32'd0);

    read(12'h004, data, resp);
    expect_equal("CONFIG", data, 32'h0004_1002);
    read(12'h008, data, resp);
    expect_equal("STATUS", data, 32'hf00f_2503);
    read(12'h00c, data, resp);
    expect_equal("ERROR", data, 32'h0000_0106);
    read(12'h010, data, resp);
    expect_equal("CMD_COUNT", data, 32'd1234);
    read(12'h014, data, resp);
    expect_equal("EVT_COUNT", data, 32'd1200);
    read(12'h01c, data, resp);
    expect_equal("unmapped read data", data, 32'd0);
    expect_equal("unmapped read resp", 32'(resp), 32'd2);

    // scratch with byte strobes, data before and after the address
    write(12'h018, 32'h1122_3344, 4'b1111, 0, 0, resp);
    expect_equal("SCRATCH write resp", 32'(resp), 32'd0);
    write(12'h018, 32'haabb_ccdd, 4'b0101, 2, 0, resp);
    read(12'h018, data, resp);
    expect_equal("SCRATCH", data, 32'h11bb_33dd);
    write(12'h018, 32'h5555_5555, 4'b1111, 0, 3, resp);
    read(12'h018, data, resp);
    expect_equal("SCRATCH, data first", data, 32'h5555_5555);
    write(12'h800, 32'h0, 4'b1111, 0, 0, resp);
    expect_equal("unmapped write resp", 32'(resp), 32'd2);

    // a write to ERROR gives one clear pulse with the strobed mask
    clears = 0;
    write(12'h00c, 32'h0000_ff06, 4'b0001, 0, 0, resp);
    repeat (2) tick();
    expect_equal("clear pulses", 32'(clears), 32'd1);
    expect_equal("clear mask", 32'(last_clear), 32'h0006);

    // a read and a write waiting together: the read is served first
    s_axil_awaddr = 12'h018;
    s_axil_wdata = 32'hdead_beef;
    s_axil_wstrb = 4'b1111;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = 12'h018;
    s_axil_arvalid = 1'b1;
    @(posedge lite_clk);
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    s_axil_bready = 1'b1;
    repeat (2) @(posedge lite_clk);
    expect_equal("read served first", 32'(s_axil_rvalid), 32'd1);
    expect_equal("write waits", 32'(s_axil_bvalid), 32'd0);
    expect_equal("read sees the old value", s_axil_rdata, 32'h5555_5555);
    repeat (2) @(posedge lite_clk);
    expect_equal("write follows", 32'(s_axil_bvalid), 32'd1);
    #1;
    s_axil_rready = 1'b0;
    s_axil_bready = 1'b0;

    // STATUS is taken at the edge that takes the address
    s_axil_araddr = 12'h008;
    s_axil_arvalid = 1'b1;
    @(posedge lite_clk);
    #1;
    s_axil_arvalid = 1'b0;
    level = 4'd0;
    s_axil_rready = 1'b1;
    do begin
      @(posedge lite_clk);
    end while (!s_axil_rvalid);
    expect_equal("STATUS at the address edge", s_axil_rdata, 32'hf00f_2503);
    #1;
    s_axil_rready = 1'b0;

    // reset during a transfer: ready and valid fall at once, the read is dropped
    s_axil_araddr = 12'h000;
    s_axil_arvalid = 1'b1;
    @(posedge lite_clk);
    #1;
    s_axil_arvalid = 1'b0;
    lite_rst_n = 1'b0;
    @(posedge lite_clk);
    #1;
    expect_equal("arready in reset", 32'(s_axil_arready), 32'd0);
    expect_equal("rvalid in reset", 32'(s_axil_rvalid), 32'd0);
    expect_equal("awready in reset", 32'(s_axil_awready), 32'd0);
    repeat (3) tick();
    expect_equal("rvalid in reset, later", 32'(s_axil_rvalid), 32'd0);
    lite_rst_n = 1'b1;
    repeat (3) tick();
    expect_equal("no read answer after reset", 32'(s_axil_rvalid), 32'd0);
    read(12'h018, data, resp);
    expect_equal("SCRATCH cleared by reset", data, 32'd0);

    if (failures != 0) begin
      $fatal(1, "%0d register checks failed", failures);
    end
    $display("register checks passed");
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "time-out");
  end

endmodule
