module vdsp_regs #(
  parameter int LANES = 2
) (
  input  logic        lite_clk,
  input  logic        lite_rst_n,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic [3:0]  level,
  input  logic [5:0]  unit_busy,
  input  logic [15:0] bank_owned,
  input  logic [15:0] error_bits,
  input  logic [31:0] cmd_count,
  input  logic [31:0] evt_count,

  output logic [15:0] clear_mask,
  output logic        clear_pulse
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [9:0] REG_ID        = 10'h000;
  localparam logic [9:0] REG_CONFIG    = 10'h001;
  localparam logic [9:0] REG_STATUS    = 10'h002;
  localparam logic [9:0] REG_ERROR     = 10'h003;
  localparam logic [9:0] REG_CMD_COUNT = 10'h004;
  localparam logic [9:0] REG_EVT_COUNT = 10'h005;
  localparam logic [9:0] REG_SCRATCH   = 10'h006;

  logic        reset_q;
  logic        aw_have_q;
  logic [9:0]  aw_addr_q;
  logic        w_have_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        ar_have_q;
  logic [31:0] ar_value_q;
  logic        ar_mapped_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic [31:0] scratch_q;
  logic        clear_q;
  logic [15:0] clear_mask_q;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        idle;
  logic        serve_read;
  logic        serve_write;
  logic        aw_have_d;
  logic        w_have_d;
  logic        ar_have_d;
  logic [31:0] byte_mask;
  logic [31:0] read_value;
  logic        read_mapped;

  // register port reset
  always_ff @(posedge lite_clk) begin
    reset_q <= lite_rst_n;
  end

  assign s_axil_awready = awready_q & reset_q;
  assign s_axil_wready = wready_q & reset_q;
  assign s_axil_arready = arready_q & reset_q;
  assign s_axil_bvalid = bvalid_q & reset_q;
  assign s_axil_rvalid = rvalid_q & reset_q;
  assign s_axil_bresp = bresp_q;
  assign s_axil_rresp = rresp_q;
  assign s_axil_rdata = rdata_q;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign ar_take = s_axil_arvalid & s_axil_arready;

  // one access at a time, a read first
  assign idle = !bvalid_q && !rvalid_q;
  assign serve_read = idle && ar_have_q;
  assign serve_write = idle && !ar_have_q && aw_have_q && w_have_q;

  assign aw_have_d = aw_take || (aw_have_q && !serve_write);
  assign w_have_d = w_take || (w_have_q && !serve_write);
  assign ar_have_d = ar_take || (ar_have_q && !serve_read);

  // read value as it stands when the address is taken
  always_comb begin
    read_mapped = 1'b1;
    case (s_axil_araddr[11:2])
      REG_ID:        read_value = 32'h5644_5350;
      REG_CONFIG:    read_value = {8'd0, 8'(2 * LANES), 8'd16, 8'(LANES)};
      REG_STATUS:    read_value = {bank_owned, 2'b00, unit_busy, 4'b0000, level};
      REG_ERROR:     read_value = {16'h0000, error_bits};
      REG_CMD_COUNT: read_value = cmd_count;
      REG_EVT_COUNT: read_value = evt_count;
      REG_SCRATCH:   read_value = scratch_q;
      default: begin
        read_value = 32'h0000_0000;
        read_mapped = 1'b0;
      end
    endcase
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      byte_mask[8 * b +: 8] = {8{w_strb_q[b]}};
    end
  end

  always_ff @(posedge lite_clk) begin
    if (!reset_q) begin
      aw_have_q <= 1'b0;
      w_have_q <= 1'b0;
      ar_have_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      scratch_q <= 32'h0000_0000;
      clear_q <= 1'b0;
    end else begin
      aw_have_q <= aw_have_d;
      w_have_q <= w_have_d;
      ar_have_q <= ar_have_d;
      awready_q <= !aw_have_d;
      wready_q <= !w_have_d;
      arready_q <= !ar_have_d;

      if (serve_read) begin
        rvalid_q <= 1'b1;
      end else if (s_axil_rready) begin
        rvalid_q <= 1'b0;
      end

      if (serve_write) begin
        bvalid_q <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end

      if (serve_write && aw_addr_q == REG_SCRATCH) begin
        scratch_q <= (scratch_q & ~byte_mask) | (w_data_q & byte_mask);
      end
      clear_q <= serve_write && aw_addr_q == REG_ERROR;
    end
  end

  // data registers
  always_ff @(posedge lite_clk) begin
    if (aw_take) begin
      aw_addr_q <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      w_data_q <= s_axil_wdata;
      w_strb_q <= s_axil_wstrb;
    end
    if (ar_take) begin
      ar_value_q <= read_value;
      ar_mapped_q <= read_mapped;
    end
    if (serve_read) begin
      rdata_q <= ar_value_q;
      rresp_q <= ar_mapped_q ? OKAY : SLVERR;
    end
    if (serve_write) begin
      bresp_q <= (aw_addr_q <= REG_SCRATCH) ? OKAY : SLVERR;
      clear_mask_q <= w_data_q[15:0] & byte_mask[15:0];
    end
  end

  assign clear_pulse = clear_q;
  assign clear_mask = clear_mask_q;

  // a clear lasts one cycle and never follows another directly
  assert property (@(posedge lite_clk) disable iff (!reset_q) clear_q |=> !clear_q);

endmodule
