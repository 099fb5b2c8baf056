module tb_units;
  import vdsp_pkg::*;

  parameter int UNIT = 1;
  localparam int DEPTH = 1 << 18;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  cmd_t        cmd = '0;
  logic        a_valid = 1'b0;
  logic [31:0] a_data = '0;
  logic        a_ready;
  logic        b_valid = 1'b0;
  logic [31:0] b_data = '0;
  logic        b_ready;
  logic        y_valid;
  logic [31:0] y_data;
  logic        y_last;
  logic        y_ready = 1'b0;
  logic        done;
  logic        sat;
  logic        last_read;

  always #5 clk = !clk;

  // device under test
  if (UNIT == 1) begin : gen_addsub
    vdsp_addsub dut (.*);
  end else if (UNIT == 2) begin : gen_cordic
    vdsp_cordic dut (
      .clk, .rst_n, .start, .cmd, .a_valid, .a_data, .a_ready,
      .y_valid, .y_data, .y_last, .y_ready, .done, .sat, .last_read
    );
    assign b_ready = 1'b0;
  end else begin : gen_codegen
    vdsp_codegen dut (
      .clk, .rst_n, .start, .cmd, .a_valid, .a_data, .a_ready,
      .y_valid, .y_data, .y_last, .y_ready, .done, .sat, .last_read
    );
    assign b_ready = 1'b0;
  end

  // vectors from the model
  logic [127:0] commands [DEPTH];
  logic [31:0]  a_words [DEPTH];
  logic [31:0]  b_words [DEPTH];
  logic [31:0]  expected [DEPTH];
  logic [3:0]   expected_sat [DEPTH];
  logic [31:0]  operand_count [DEPTH];
  logic [31:0]  result_count [DEPTH];

  int command_total;
  int valid_percent;
  int ready_percent;
  int reset_command;
  int seed;
  string folder;

  // per-command state
  int command_index;
  int cycle;
  int failures;
  int checked;
  int a_base;
  int b_base;
  int y_base;
  int a_sent;
  int b_sent;
  int y_seen;
  int operands;
  int results;
  logic a_pending;
  logic b_pending;
  int last_operand_cycle;
  int last_result_cycle;
  int start_cycle;
  int done_seen;
  int last_read_seen;
  logic checking;
  logic active;
  logic reset_seen = 1'b0;
  logic reset_previous = 1'b0;

  task automatic fail(input string message);
    failures++;
    if (failures < 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  // operand drivers
  always @(negedge clk) begin
    if (!a_pending) begin
      if (active && a_sent < operands && $urandom_range(99) < valid_percent) begin
        a_valid = 1'b1;
        a_data = a_words[a_base + a_sent];
        a_pending = 1'b1;
      end else begin
        a_valid = 1'b0;
        a_data = $urandom;
      end
    end
    if (!b_pending) begin
      if (UNIT == 1 && active && b_sent < operands && $urandom_range(99) < valid_percent) begin
        b_valid = 1'b1;
        b_data = b_words[b_base + b_sent];
        b_pending = 1'b1;
      end else begin
        b_valid = 1'b0;
        b_data = $urandom;
      end
    end
    y_ready = $urandom_range(99) < ready_percent;
  end

  // monitor
  always @(posedge clk) begin
    if (a_valid && a_ready) begin
      a_pending = 1'b0;
      a_sent++;
      last_operand_cycle = cycle;
    end
    if (b_valid && b_ready) begin
      b_pending = 1'b0;
      b_sent++;
      last_operand_cycle = cycle;
    end
    if (checking) begin
      if (y_valid && y_ready) begin
        if (y_seen >= results) begin
          fail("result beyond the command length");
        end else if (y_data !== expected[y_base + y_seen]) begin
          fail($sformatf("result %0d is %08x, model %08x", y_seen, y_data, expected[y_base + y_seen]));
        end
        if (y_last !== (y_seen == results - 1)) begin
          fail($sformatf("y_last %0d on result %0d of %0d", y_last, y_seen, results));
        end
        y_seen++;
        checked++;
        last_result_cycle = cycle;
      end
      if (last_read) begin
        last_read_seen++;
        if (operands == 0 && cycle != start_cycle + 1) begin
          fail("last_read not in the cycle after start");
        end
        if (operands != 0 && (cycle != last_operand_cycle + 1 || a_sent != operands)) begin
          fail("last_read not in the cycle after the last operand");
        end
      end
      if (done) begin
        done_seen++;
        if (y_seen != results || cycle != last_result_cycle + 1) begin
          fail("done not in the cycle after the last result");
        end
        if (sat !== expected_sat[command_index][0]) begin
          fail($sformatf("sat %0d, model %0d", sat, expected_sat[command_index][0]));
        end
      end
    end
    if (reset_previous && !rst_n && (y_valid || done || last_read || a_ready || b_ready)) begin
      fail("control output active in reset");
    end
    if (reset_seen && $isunknown({y_valid, y_last, done, sat, last_read, a_ready, b_ready})) begin
      fail("control output unknown after reset");
    end
    reset_seen = reset_seen || !rst_n;
    reset_previous = !rst_n;
    cycle++;
  end

  initial begin
    if (!$value$plusargs("dir=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("commands=%d", command_total)) begin
      command_total = 0;
    end
    if (!$value$plusargs("valid=%d", valid_percent)) begin
      valid_percent = 70;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 70;
    end
    if (!$value$plusargs("reset=%d", reset_command)) begin
      reset_command = -1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $readmemh({folder, "/commands.hex"}, commands);
    $readmemh({folder, "/a.hex"}, a_words);
    $readmemh({folder, "/b.hex"}, b_words);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/sat.hex"}, expected_sat);
    $readmemh({folder, "/operands.hex"}, operand_count);
    $readmemh({folder, "/results.hex"}, result_count);

    cycle = 0;
    failures = 0;
    checked = 0;
    a_base = 0;
    y_base = 0;
    active = 1'b0;
    checking = 1'b0;
    a_pending = 1'b0;
    b_pending = 1'b0;
    done_seen = 0;
    last_read_seen = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (command_index = 0; command_index < command_total; command_index++) begin
      operands = operand_count[command_index];
      results = result_count[command_index];
      b_base = a_base;
      a_sent = 0;
      b_sent = 0;
      y_seen = 0;
      done_seen = 0;
      last_read_seen = 0;
      last_operand_cycle = -10;
      last_result_cycle = -10;
      repeat ($urandom_range(3)) @(negedge clk);

      cmd = commands[command_index];
      start = 1'b1;
      start_cycle = cycle;
      active = 1'b1;
      checking = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cmd = cmd_t'({$urandom, $urandom, $urandom, $urandom});

      if (command_index == reset_command) begin
        // reset in mid-command, then the unit must be idle and take the next command
        repeat (operands / 2 + 3) @(negedge clk);
        checking = 1'b0;
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        active = 1'b0;
        a_pending = 1'b0;
        b_pending = 1'b0;
        a_valid = 1'b0;
        b_valid = 1'b0;
        rst_n = 1'b1;
        @(negedge clk);
        if (y_valid || done || last_read || a_ready || b_ready) begin
          fail("control output active after reset");
        end
      end else begin
        for (int wait_cycles = 0; done_seen == 0; wait_cycles++) begin
          @(negedge clk);
          if (wait_cycles > 100000) begin
            fail("no done");
            break;
          end
        end
        repeat (3) @(negedge clk);
        if (done_seen != 1 || last_read_seen != 1) begin
          fail($sformatf("command %0d: %0d done and %0d last_read pulses", command_index, done_seen, last_read_seen));
        end
        if (y_valid) begin
          fail("result after done");
        end
        if (command_index == 0) begin
          $display("first command: %0d results, done %0d cycles after start", results, last_result_cycle + 1 - start_cycle);
        end
        checking = 1'b0;
        active = 1'b0;
      end
      a_base += operands;
      y_base += results;
    end

    $display("unit %0d: %0d commands, %0d results checked", UNIT, command_total, checked);
    if (failures == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "unit %0d: %0d failures", UNIT, failures);
    end
    $finish;
  end

endmodule
