module vdsp_tile
  import vdsp_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lite_phase,
  input  logic         lite_rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  output logic         evt_valid,
  output logic [15:0]  evt_data,

  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);


  localparam int LANES_UNIT = int'(UNIT_LANES);
  localparam int ADDSUB_UNIT = int'(UNIT_ADDSUB);
  localparam int CORDIC_UNIT = int'(UNIT_CORDIC);
  localparam int CODEGEN_UNIT = int'(UNIT_CODEGEN);
  localparam int SIN_UNIT = int'(UNIT_SIN);
  localparam int SOUT_UNIT = int'(UNIT_SOUT);

  // units that can take a link operand, and units that can feed one
  localparam logic [UNITS-1:0] CONSUMERS = 6'b101111;
  localparam logic [UNITS-1:0] PRODUCERS = 6'b011111;

  // port registers
  logic rst_q;
  logic lite_phase_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    lite_phase_q <= lite_phase;
  end

  assign scan_out = 16'd0;

  // register clock
  logic lite_clk;

  vdsp_clkgate u_lite_gate (
    .clk         (clk),
    .enable      (lite_phase_q),
    .test_enable (scan_en),
    .gated_clk   (lite_clk)
  );

  // command queue and dispatcher
  cmd_t                 head;
  cmd_t                 next;
  logic                 head_valid;
  logic                 next_valid;
  logic                 pop;
  logic                 pop2;
  logic [3:0]           level;
  logic [31:0]          cmd_count;
  cmd_t                 issue_cmd;
  cmd_t                 issue2_cmd;
  logic                 issue_valid;
  logic                 issue2_valid;
  logic [UNITS-1:0]     unit_done;
  logic [UNITS-1:0]     unit_sat;
  logic [UNITS-1:0]     unit_last_read;
  logic [UNITS-1:0]     unit_busy;
  logic [15:0]          bank_owned;
  logic                 tw_owned;
  logic [5:0][7:0]      unit_tag;
  logic                 err_valid;
  logic [3:0]           err_code;
  logic [7:0]           err_tag;

  vdsp_cmdq u_cmdq (
    .clk        (clk),
    .rst_n      (rst_q),
    .cmd_valid  (cmd_valid),
    .cmd_data   (cmd_data),
    .cmd_ready  (cmd_ready),
    .head_valid (head_valid),
    .head       (head),
    .next_valid (next_valid),
    .next       (next),
    .pop        (pop),
    .pop2       (pop2),
    .level      (level),
    .cmd_count  (cmd_count)
  );

  vdsp_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk            (clk),
    .rst_n          (rst_q),
    .head_valid     (head_valid),
    .head           (head),
    .next_valid     (next_valid),
    .next           (next),
    .pop            (pop),
    .pop2           (pop2),
    .issue_valid    (issue_valid),
    .issue_cmd      (issue_cmd),
    .issue2_valid   (issue2_valid),
    .issue2_cmd     (issue2_cmd),
    .unit_done      (unit_done),
    .unit_sat       (unit_sat),
    .unit_last_read (unit_last_read),
    .unit_busy      (unit_busy),
    .bank_owned     (bank_owned),
    .tw_owned       (tw_owned),
    .unit_tag       (unit_tag),
    .err_valid      (err_valid),
    .err_code       (err_code),
    .err_tag        (err_tag)
  );

  // events and registers
  logic        tlast_error;
  logic [15:0] clear_mask;
  logic        clear_pulse;
  logic [15:0] error_bits;
  logic [31:0] evt_count;

  vdsp_evtq u_evtq (
    .clk         (clk),
    .rst_n       (rst_q),
    .err_valid   (err_valid),
    .err_code    (err_code),
    .err_tag     (err_tag),
    .unit_done   (unit_done),
    .unit_sat    (unit_sat),
    .unit_tag    (unit_tag),
    .tlast_error (tlast_error),
    .clear_mask  (clear_mask),
    .clear_pulse (clear_pulse),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .error_bits  (error_bits),
    .evt_count   (evt_count)
  );

  vdsp_regs #(
    .LANES (LANES)
  ) u_regs (
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .level          (level),
    .unit_busy      (unit_busy),
    .bank_owned     (bank_owned),
    .error_bits     (error_bits),
    .cmd_count      (cmd_count),
    .evt_count      (evt_count),
    .clear_mask     (clear_mask),
    .clear_pulse    (clear_pulse)
  );

  // unit clocks, open while the unit is busy or the core is in reset
  // the busy bits are set on the issue edge, so a unit sees the edge at which it takes its command
  logic [UNITS-1:0] unit_clk;

  vdsp_clkgate u_gate_lanes (
    .clk         (clk),
    .enable      (unit_busy[LANES_UNIT] || !rst_q),
    .test_enable (scan_en),
    .gated_clk   (unit_clk[LANES_UNIT])
  );

  vdsp_clkgate u_gate_addsub (
    .clk         (clk),
    .enable      (unit_busy[ADDSUB_UNIT] || !rst_q),
    .test_enable (scan_en),
    .gated_clk   (unit_clk[ADDSUB_UNIT])
  );

  vdsp_clkgate u_gate_cordic (
    .clk         (clk),
    .enable      (unit_busy[CORDIC_UNIT] || !rst_q),
    .test_enable (scan_en),
    .gated_clk   (unit_clk[CORDIC_UNIT])
  );

  vdsp_clkgate u_gate_codegen (
    .clk         (clk),
    .enable      (unit_busy[CODEGEN_UNIT] || !rst_q),
    .test_enable (scan_en),
    .gated_clk   (unit_clk[CODEGEN_UNIT])
  );

  vdsp_clkgate u_gate_sin (
    .clk         (clk),
    .enable      (unit_busy[SIN_UNIT] || !rst_q),
    .test_enable (scan_en),
    .gated_clk   (unit_clk[SIN_UNIT])
  );

  vdsp_clkgate u_gate_sout (
    .clk         (clk),
    .enable      (unit_busy[SOUT_UNIT] || !rst_q),
    .test_enable (scan_en),
    .gated_clk   (unit_clk[SOUT_UNIT])
  );

  // crossbars and SRAMs stop with the units, so the idle tile clocks only the queue, dispatcher and registers
  logic xbar_clk;

  vdsp_clkgate u_gate_xbar (
    .clk         (clk),
    .enable      ((|unit_busy) || !rst_q),
    .test_enable (scan_en),
    .gated_clk   (xbar_clk)
  );

  // unit start from the broadcast registers, the producer of a pair on the second
  logic [UNITS-1:0] head_start;
  logic [UNITS-1:0] producer_start;
  logic [UNITS-1:0] unit_start;
  cmd_t [UNITS-1:0] unit_cmd;

  for (genvar unit = 0; unit < UNITS; unit++) begin : gen_start
    assign head_start[unit] = issue_valid && issue_cmd.unit == 4'(unit);
    assign producer_start[unit] = PRODUCERS[unit] && issue2_valid && issue2_cmd.unit == 4'(unit);
    assign unit_start[unit] = head_start[unit] || producer_start[unit];
    assign unit_cmd[unit] = producer_start[unit] ? issue2_cmd : issue_cmd;
  end

  // chained pairs
  logic [UNITS-1:0]       chained;
  logic [UNITS-1:0]       linked;
  logic [UNITS-1:0][3:0]  link_consumer;
  logic [UNITS-1:0][3:0]  source;
  logic [UNITS-1:0]       result_valid;
  logic [UNITS-1:0][31:0] result_data;
  logic [UNITS-1:0]       result_ready;
  logic [UNITS-1:0]       link_valid;
  logic [UNITS-1:0][31:0] link_data;
  logic [UNITS-1:0]       link_ready;
  logic [UNITS-1:0]       operand_ready;

  for (genvar unit = 0; unit < UNITS; unit++) begin : gen_producer
    if (PRODUCERS[unit]) begin : gen_linked
      logic       linked_q;
      logic [3:0] consumer_q;

      always_ff @(posedge clk) begin
        if (!rst_q) begin
          linked_q <= 1'b0;
        end else if (unit_start[unit]) begin
          linked_q <= producer_start[unit];
        end
      end

      // the results go to the consumer that issued with this producer alone, because the consumer of
      // an earlier pair can still be busy when the producer starts again
      always_ff @(posedge clk) begin
        if (producer_start[unit]) begin
          consumer_q <= issue_cmd.unit;
        end
      end

      assign linked[unit] = linked_q;
      assign link_consumer[unit] = consumer_q;
    end else begin : gen_never
      assign linked[unit] = 1'b0;
      assign link_consumer[unit] = 4'd0;
    end

    // a writer takes every result at once
    always_comb begin
      result_ready[unit] = !linked[unit];
      for (int consumer = 0; consumer < UNITS; consumer++) begin
        if (linked[unit] && link_consumer[unit] == 4'(consumer) && chained[consumer] && source[consumer] == 4'(unit)) begin
          result_ready[unit] = link_ready[consumer];
        end
      end
    end
  end

  // link registers per consumer, with a spare so that the producer sees a registered ready
  for (genvar unit = 0; unit < UNITS; unit++) begin : gen_consumer
    if (CONSUMERS[unit]) begin : gen_link
      logic        chained_q;
      logic [3:0]  source_q;
      logic        offer;
      logic [31:0] offer_data;
      logic        accept;
      logic        take;
      logic        load;
      logic        valid_q;
      logic [31:0] data_q;
      logic        spare_valid_q;
      logic [31:0] spare_data_q;

      always_ff @(posedge clk) begin
        if (!rst_q || unit_done[unit]) begin
          chained_q <= 1'b0;
        end else if (unit_start[unit]) begin
          chained_q <= head_start[unit] && issue_cmd.chain;
        end
      end

      always_ff @(posedge clk) begin
        if (head_start[unit]) begin
          source_q <= issue_cmd.chain_unit;
        end
      end

      always_comb begin
        offer = 1'b0;
        offer_data = 32'd0;
        for (int producer = 0; producer < UNITS; producer++) begin
          if (source_q == 4'(producer)) begin
            offer = chained_q && linked[producer] && link_consumer[producer] == 4'(unit) && result_valid[producer];
            offer_data = result_data[producer];
          end
        end
      end

      assign accept = offer && !spare_valid_q;
      assign take = valid_q && operand_ready[unit];
      assign load = take || !valid_q;

      always_ff @(posedge clk) begin
        if (!rst_q) begin
          valid_q <= 1'b0;
          spare_valid_q <= 1'b0;
        end else if (load) begin
          valid_q <= spare_valid_q || accept;
          spare_valid_q <= 1'b0;
        end else if (accept) begin
          spare_valid_q <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (load && spare_valid_q) begin
          data_q <= spare_data_q;
        end else if (load && accept) begin
          data_q <= offer_data;
        end
      end

      always_ff @(posedge clk) begin
        if (!load && accept) begin
          spare_data_q <= offer_data;
        end
      end

      assign chained[unit] = chained_q;
      assign source[unit] = source_q;
      assign link_valid[unit] = valid_q;
      assign link_data[unit] = data_q;
      assign link_ready[unit] = !spare_valid_q;
    end else begin : gen_never
      assign chained[unit] = 1'b0;
      assign source[unit] = 4'd0;
      assign link_valid[unit] = 1'b0;
      assign link_data[unit] = 32'd0;
      assign link_ready[unit] = 1'b0;
    end
  end

  // crossbars
  logic [LANES-1:0]            lane_read_valid;
  logic [LANES-1:0][31:0]      lane_read_data;
  logic [LANES-1:0]            lane_read_ready;
  logic                        addsub_a_valid;
  logic [31:0]                 addsub_a_data;
  logic                        addsub_a_ready;
  logic                        addsub_b_valid;
  logic [31:0]                 addsub_b_data;
  logic                        addsub_b_ready;
  logic                        cordic_read_valid;
  logic [31:0]                 cordic_read_data;
  logic                        codegen_read_valid;
  logic [31:0]                 codegen_read_data;
  logic                        sout_even_valid;
  logic [31:0]                 sout_even_data;
  logic                        sout_even_ready;
  logic                        sout_odd_valid;
  logic [31:0]                 sout_odd_data;
  logic                        sout_odd_ready;
  logic [DATA_BANKS-1:0]       read_ce;
  logic [DATA_BANKS-1:0][7:0]  read_addr;
  logic [DATA_BANKS-1:0][31:0] bank_rdata;
  logic [DATA_BANKS-1:0]       write_ce;
  logic [DATA_BANKS-1:0][7:0]  write_addr;
  logic [DATA_BANKS-1:0][31:0] write_data;
  logic                        twiddle_we;
  logic [7:0]                  twiddle_addr;
  logic [31:0]                 twiddle_wdata;
  logic [LANES-1:0]            lane_result_valid;
  logic [LANES-1:0][31:0]      lane_result_data;
  logic                        sin_even_valid;
  logic [31:0]                 sin_even_data;
  logic                        sin_odd_valid;
  logic [31:0]                 sin_odd_data;

  vdsp_rxbar #(
    .LANES (LANES)
  ) u_rxbar (
    .clk             (xbar_clk),
    .rst_n           (rst_q),
    .issue_valid     (issue_valid),
    .issue_cmd       (issue_cmd),
    .issue2_valid    (issue2_valid),
    .issue2_cmd      (issue2_cmd),
    .lane_valid      (lane_read_valid),
    .lane_data       (lane_read_data),
    .lane_ready      (lane_read_ready),
    .addsub_a_valid  (addsub_a_valid),
    .addsub_a_data   (addsub_a_data),
    .addsub_a_ready  (addsub_a_ready),
    .addsub_b_valid  (addsub_b_valid),
    .addsub_b_data   (addsub_b_data),
    .addsub_b_ready  (addsub_b_ready),
    .cordic_valid    (cordic_read_valid),
    .cordic_data     (cordic_read_data),
    .cordic_ready    (operand_ready[CORDIC_UNIT]),
    .codegen_valid   (codegen_read_valid),
    .codegen_data    (codegen_read_data),
    .codegen_ready   (operand_ready[CODEGEN_UNIT]),
    .sout_even_valid (sout_even_valid),
    .sout_even_data  (sout_even_data),
    .sout_even_ready (sout_even_ready),
    .sout_odd_valid  (sout_odd_valid),
    .sout_odd_data   (sout_odd_data),
    .sout_odd_ready  (sout_odd_ready),
    .last_read       (unit_last_read),
    .bank_ce         (read_ce),
    .bank_addr       (read_addr),
    .bank_rdata      (bank_rdata)
  );

  vdsp_wxbar #(
    .LANES (LANES)
  ) u_wxbar (
    .clk            (xbar_clk),
    .rst_n          (rst_q),
    .issue_valid    (issue_valid),
    .issue_cmd      (issue_cmd),
    .issue2_valid   (issue2_valid),
    .issue2_cmd     (issue2_cmd),
    .lane_valid     (lane_result_valid),
    .lane_data      (lane_result_data),
    .addsub_valid   (result_valid[ADDSUB_UNIT]),
    .addsub_data    (result_data[ADDSUB_UNIT]),
    .cordic_valid   (result_valid[CORDIC_UNIT]),
    .cordic_data    (result_data[CORDIC_UNIT]),
    .codegen_valid  (result_valid[CODEGEN_UNIT]),
    .codegen_data   (result_data[CODEGEN_UNIT]),
    .sin_even_valid (sin_even_valid),
    .sin_even_data  (sin_even_data),
    .sin_odd_valid  (sin_odd_valid),
    .sin_odd_data   (sin_odd_data),
    .bank_ce        (write_ce),
    .bank_addr      (write_addr),
    .bank_wdata     (write_data),
    .twiddle_we     (twiddle_we),
    .twiddle_addr   (twiddle_addr),
    .twiddle_wdata  (twiddle_wdata)
  );

  // data banks, a reader and a writer never meet on one bank
  for (genvar bank = 0; bank < DATA_BANKS; bank++) begin : gen_db
    vdsp_sram u_bank (
      .clk   (xbar_clk),
      .ce    (read_ce[bank] || write_ce[bank]),
      .we    (write_ce[bank]),
      .addr  (read_addr[bank] | write_addr[bank]),
      .wdata (write_data[bank]),
      .rdata (bank_rdata[bank])
    );

    a_bank_read_write: assert property (@(posedge clk) disable iff (!rst_q) !(read_ce[bank] && write_ce[bank]));
  end

  // twiddle banks, two per lane, loaded by stream in
  logic [2*LANES-1:0]       twiddle_read;
  logic [2*LANES-1:0][7:0]  twiddle_read_addr;
  logic [2*LANES-1:0][31:0] twiddle_rdata;

  for (genvar bank = 0; bank < 2 * LANES; bank++) begin : gen_tw
    vdsp_sram u_bank (
      .clk   (xbar_clk),
      .ce    (twiddle_read[bank] || twiddle_we),
      .we    (twiddle_we),
      .addr  ((twiddle_read[bank] ? twiddle_read_addr[bank] : 8'd0) | (twiddle_we ? twiddle_addr : 8'd0)),
      .wdata (twiddle_wdata),
      .rdata (twiddle_rdata[bank])
    );

    a_twiddle_read_write: assert property (@(posedge clk) disable iff (!rst_q) !(twiddle_read[bank] && twiddle_we));
  end

  // lanes, lane 0 alone in a chained pair
  logic                   lanes_solo_q;
  logic                   lanes_solo;
  logic [LANES-1:0]       lane_done;
  logic [LANES-1:0]       lane_sat;
  logic [LANES-1:0]       lane_seen_q;
  logic [LANES-1:0]       lane_sat_q;
  logic [LANES-1:0]       lane_operand_ready;

  assign lanes_solo = unit_start[LANES_UNIT] ? producer_start[LANES_UNIT] || issue_cmd.chain : lanes_solo_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      lanes_solo_q <= 1'b0;
    end else begin
      lanes_solo_q <= lanes_solo;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic        a_valid;
    logic [31:0] a_data;
    logic        y_ready;

    if (lane == 0) begin : gen_link_end
      assign a_valid = chained[LANES_UNIT] ? link_valid[LANES_UNIT] : lane_read_valid[lane];
      assign a_data = chained[LANES_UNIT] ? link_data[LANES_UNIT] : lane_read_data[lane];
      assign y_ready = result_ready[LANES_UNIT];
    end else begin : gen_banks_only
      assign a_valid = lane_read_valid[lane];
      assign a_data = lane_read_data[lane];
      assign y_ready = 1'b1;
    end

    assign lane_read_ready[lane] = lane_operand_ready[lane] && !(lane == 0 && chained[LANES_UNIT]);

    vdsp_lane #(
      .LANE  (lane),
      .LANES (LANES)
    ) u_lane (
      .clk       (unit_clk[LANES_UNIT]),
      .rst_n     (rst_q),
      .start     (unit_start[LANES_UNIT]),
      .cmd       (unit_cmd[LANES_UNIT]),
      .solo      (lanes_solo),
      .a_valid   (a_valid),
      .a_data    (a_data),
      .a_ready   (lane_operand_ready[lane]),
      .y_valid   (lane_result_valid[lane]),
      .y_data    (lane_result_data[lane]),
      .y_last    (),
      .y_ready   (y_ready),
      .done      (lane_done[lane]),
      .sat       (lane_sat[lane]),
      .last_read (),
      .tw_ce     (twiddle_read[2*lane+1:2*lane]),
      .tw_addr   (twiddle_read_addr[2*lane+1:2*lane]),
      .tw_rdata  (twiddle_rdata[2*lane+1:2*lane])
    );
  end

  assign operand_ready[LANES_UNIT] = lane_operand_ready[0];
  assign result_valid[LANES_UNIT] = lane_result_valid[0];
  assign result_data[LANES_UNIT] = lane_result_data[0];

  // the group completes when every lane has
  logic [LANES-1:0] lane_seen;

  assign lane_seen = lane_seen_q | lane_done;
  assign unit_done[LANES_UNIT] = |lane_done && &lane_seen;
  assign unit_sat[LANES_UNIT] = |(lane_sat_q | (lane_done & lane_sat));

  always_ff @(posedge clk) begin
    if (!rst_q || unit_done[LANES_UNIT]) begin
      lane_seen_q <= '0;
      lane_sat_q <= '0;
    end else begin
      lane_seen_q <= lane_seen;
      lane_sat_q <= lane_sat_q | (lane_done & lane_sat);
    end
  end

  // add/subtract
  vdsp_addsub u_addsub (
    .clk       (unit_clk[ADDSUB_UNIT]),
    .rst_n     (rst_q),
    .start     (unit_start[ADDSUB_UNIT]),
    .cmd       (unit_cmd[ADDSUB_UNIT]),
    .a_valid   (chained[ADDSUB_UNIT] ? link_valid[ADDSUB_UNIT] : addsub_a_valid),
    .a_data    (chained[ADDSUB_UNIT] ? link_data[ADDSUB_UNIT] : addsub_a_data),
    .a_ready   (operand_ready[ADDSUB_UNIT]),
    .b_valid   (addsub_b_valid),
    .b_data    (addsub_b_data),
    .b_ready   (addsub_b_ready),
    .y_valid   (result_valid[ADDSUB_UNIT]),
    .y_data    (result_data[ADDSUB_UNIT]),
    .y_last    (),
    .y_ready   (result_ready[ADDSUB_UNIT]),
    .done      (unit_done[ADDSUB_UNIT]),
    .sat       (unit_sat[ADDSUB_UNIT]),
    .last_read ()
  );

  assign addsub_a_ready = operand_ready[ADDSUB_UNIT] && !chained[ADDSUB_UNIT];

  // CORDIC
  vdsp_cordic u_cordic (
    .clk       (unit_clk[CORDIC_UNIT]),
    .rst_n     (rst_q),
    .start     (unit_start[CORDIC_UNIT]),
    .cmd       (unit_cmd[CORDIC_UNIT]),
    .a_valid   (chained[CORDIC_UNIT] ? link_valid[CORDIC_UNIT] : cordic_read_valid),
    .a_data    (chained[CORDIC_UNIT] ? link_data[CORDIC_UNIT] : cordic_read_data),
    .a_ready   (operand_ready[CORDIC_UNIT]),
    .y_valid   (result_valid[CORDIC_UNIT]),
    .y_data    (result_data[CORDIC_UNIT]),
    .y_last    (),
    .y_ready   (result_ready[CORDIC_UNIT]),
    .done      (unit_done[CORDIC_UNIT]),
    .sat       (unit_sat[CORDIC_UNIT]),
    .last_read ()
  );

  // code generator
  vdsp_codegen u_codegen (
    .clk       (unit_clk[CODEGEN_UNIT]),
    .rst_n     (rst_q),
    .start     (unit_start[CODEGEN_UNIT]),
    .cmd       (unit_cmd[CODEGEN_UNIT]),
    .a_valid   (chained[CODEGEN_UNIT] ? link_valid[CODEGEN_UNIT] : codegen_read_valid),
    .a_data    (chained[CODEGEN_UNIT] ? link_data[CODEGEN_UNIT] : codegen_read_data),
    .a_ready   (operand_ready[CODEGEN_UNIT]),
    .y_valid   (result_valid[CODEGEN_UNIT]),
    .y_data    (result_data[CODEGEN_UNIT]),
    .y_last    (),
    .y_ready   (result_ready[CODEGEN_UNIT]),
    .done      (unit_done[CODEGEN_UNIT]),
    .sat       (unit_sat[CODEGEN_UNIT]),
    .last_read ()
  );

  // stream in, one sample a cycle over the link as a producer
  vdsp_sin u_sin (
    .clk           (unit_clk[SIN_UNIT]),
    .rst_n         (rst_q),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .start         (unit_start[SIN_UNIT]),
    .cmd           (unit_cmd[SIN_UNIT]),
    .linked        (producer_start[SIN_UNIT]),
    .y0_valid      (result_valid[SIN_UNIT]),
    .y0_data       (result_data[SIN_UNIT]),
    .y0_ready      (result_ready[SIN_UNIT]),
    .y1_valid      (sin_odd_valid),
    .y1_data       (sin_odd_data),
    .y1_ready      (1'b1),
    .done          (unit_done[SIN_UNIT]),
    .tlast_error   (tlast_error)
  );

  assign operand_ready[SIN_UNIT] = 1'b0;
  assign sin_even_valid = result_valid[SIN_UNIT];
  assign sin_even_data = result_data[SIN_UNIT];
  assign unit_sat[SIN_UNIT] = 1'b0;

  // stream out, one sample a cycle over the link as a consumer
  vdsp_sout u_sout (
    .clk           (unit_clk[SOUT_UNIT]),
    .rst_n         (rst_q),
    .start         (unit_start[SOUT_UNIT]),
    .cmd           (unit_cmd[SOUT_UNIT]),
    .a0_valid      (chained[SOUT_UNIT] ? link_valid[SOUT_UNIT] : sout_even_valid),
    .a0_data       (chained[SOUT_UNIT] ? link_data[SOUT_UNIT] : sout_even_data),
    .a0_ready      (operand_ready[SOUT_UNIT]),
    .a1_valid      (sout_odd_valid),
    .a1_data       (sout_odd_data),
    .a1_ready      (sout_odd_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .done          (unit_done[SOUT_UNIT])
  );

  assign sout_even_ready = operand_ready[SOUT_UNIT] && !chained[SOUT_UNIT];
  assign unit_sat[SOUT_UNIT] = 1'b0;
  assign result_valid[SOUT_UNIT] = 1'b0;
  assign result_data[SOUT_UNIT] = 32'd0;

endmodule
