module lane_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DATA_BANKS = 16;
  localparam int LANES_UNIT = 0;

  vdsp_tile_tb bench ();

  // data-bank macro pins
  logic [DATA_BANKS-1:0] bank_read;
  logic [DATA_BANKS-1:0] bank_write;

  for (genvar bank = 0; bank < DATA_BANKS; bank++) begin : gen_probe
    assign bank_read[bank] = bench.dut.gen_db[bank].u_bank.u_macro.ce_in === 1'b1
                             && bench.dut.gen_db[bank].u_bank.u_macro.we_in === 1'b0;
    assign bank_write[bank] = bench.dut.gen_db[bank].u_bank.u_macro.ce_in === 1'b1
                              && bench.dut.gen_db[bank].u_bank.u_macro.we_in === 1'b1;
  end

  wire clk = bench.dut.clk;
  wire [5:0] busy = bench.dut.unit_busy;
  wire lanes_start = bench.dut.issue_valid === 1'b1 && bench.dut.issue_cmd.unit == 4'(LANES_UNIT);

  longint edge_count;
  longint first_read;
  longint first_write;
  bit measuring;
  bit alone;
  int commands;
  int longest;
  logic [3:0] op;
  logic [11:0] length;

  // one lane-group command at a time, counted only while no other unit touches the banks
  always @(posedge clk) begin
    edge_count++;
    if (measuring) begin
      if (busy !== 6'b000001) alone = 0;
      if (first_read < 0 && |bank_read) first_read = edge_count;
      if (first_read >= 0 && first_write < 0 && |bank_write) begin
        first_write = edge_count;
        if (alone) begin
          commands++;
          if (first_write - first_read > longest) longest = int'(first_write - first_read);
          $display("LATENCY command %0d op %0d length %0d: first read at edge %0d, first write at edge %0d, %0d cycles",
                   commands, op, length, first_read, first_write, first_write - first_read);
        end
        measuring = 0;
      end
    end
    if (lanes_start) begin
      measuring = 1;
      alone = 1;
      first_read = -1;
      first_write = -1;
      op = bench.dut.issue_cmd.op;
      length = bench.dut.issue_cmd.length;
    end
  end

  final begin
    $display("LANE_LATENCY commands %0d longest %0d", commands, longest);
  end

endmodule
