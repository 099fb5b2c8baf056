module lite_clock_tb;

  timeunit 1ns;
  timeprecision 1ps;

  vdsp_tile_tb bench ();

  wire clk = bench.dut.clk;
  wire lite_clk = bench.dut.lite_clk;
  wire lite_phase = bench.dut.lite_phase;
  wire in_reset = bench.dut.rst_n !== 1'b1 || bench.dut.lite_rst_n !== 1'b1;

  longint edges;
  longint pulses;
  longint reset_pulses;
  longint stray;
  longint missing;
  logic asked;

  // lite_phase sampled at one core edge asks for a lite_clk pulse at the next
  always @(posedge clk) begin
    logic pulse;
    logic expected;
    expected = asked;
    asked = lite_phase;
    #0.05;
    pulse = lite_clk;
    edges++;
    if (edges > 2 && expected !== 1'bx) begin
      if (pulse === 1'b1) pulses++;
      if (pulse === 1'b1 && in_reset) reset_pulses++;
      if (pulse === 1'b1 && expected !== 1'b1) begin
        stray++;
        if (stray <= 5) $error("lite_clk pulsed at core edge %0d, where lite_phase did not ask for it%s", edges, in_reset ? ", in reset" : "");
      end
      if (pulse !== 1'b1 && expected === 1'b1 && bench.dut.scan_en !== 1'b1) begin
        missing++;
        if (missing <= 5) $error("lite_clk missed core edge %0d, which lite_phase asked for", edges);
      end
    end
  end

  final begin
    $display("LITE_CLOCK edges %0d pulses %0d in_reset %0d stray %0d missing %0d", edges, pulses, reset_pulses, stray, missing);
  end

endmodule
