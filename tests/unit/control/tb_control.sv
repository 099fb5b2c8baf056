module tb_control;
  import vdsp_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  int cycle = 0;
  int cycles = 0;
  string case_file;
  string trace_file;
  int trace;

  // stimulus
  int          gap_list [$];
  logic [127:0] word_list [$];
  bit          reset_at [int];
  logic [15:0] clear_at [int];
  bit          tlast_at [int];
  int          wait_left;

  logic         rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic [127:0] cmd_data = '0;
  logic         cmd_ready;
  logic         head_valid;
  cmd_t         head;
  logic         next_valid;
  cmd_t         next;
  logic         pop;
  logic         pop2;
  logic [3:0]   level;
  logic [31:0]  cmd_count;
  logic         issue_valid;
  cmd_t         issue_cmd;
  logic         issue2_valid;
  cmd_t         issue2_cmd;
  logic [5:0]   unit_done = '0;
  logic [5:0]   unit_sat = '0;
  logic [5:0]   unit_last_read = '0;
  logic [5:0]   unit_busy;
  logic [15:0]  bank_owned;
  logic         tw_owned;
  logic [5:0][7:0] unit_tag;
  logic         err_valid;
  logic [3:0]   err_code;
  logic [7:0]   err_tag;
  logic         tlast_error = 1'b0;
  logic [15:0]  clear_mask = '0;
  logic         clear_pulse = 1'b0;
  logic         evt_valid;
  logic [15:0]  evt_data;
  logic [15:0]  error_bits;
  logic [31:0]  evt_count;

  vdsp_cmdq u_cmdq (.*);
  vdsp_dispatch #(.LANES(2)) u_dispatch (.*);
  vdsp_evtq u_evtq (.*);

  // units that finish max(2, param1[7:0]) cycles after they take a command
  int finish [6];
  bit sat_flag [6];

  initial begin
    int fd;
    int kind;
    int a;
    logic [127:0] b;
    if (!$value$plusargs("case=%s", case_file)) begin
      $fatal(1, "no +case given");
    end
    if (!$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "no +trace given");
    end
    fd = $fopen(case_file, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", case_file);
    end
    while ($fscanf(fd, "%d %d %h", kind, a, b) == 3) begin
      case (kind)
        0: begin
          gap_list.push_back(a);
          word_list.push_back(b);
        end
        1: reset_at[a] = 1'b1;
        2: clear_at[a] = b[15:0];
        3: tlast_at[a] = 1'b1;
        9: cycles = a;
        default: $fatal(1, "bad line kind %0d", kind);
      endcase
    end
    $fclose(fd);
    trace = $fopen(trace_file, "w");
    for (int u = 0; u < 6; u++) begin
      finish[u] = -1;
    end
    wait_left = (gap_list.size() > 0) ? gap_list[0] : 0;
  end

  // inputs change at the falling edge
  always @(negedge clk) begin
    rst_n <= !(cycle == 0 || reset_at.exists(cycle));
    cmd_valid <= gap_list.size() > 0 && wait_left == 0;
    cmd_data <= (word_list.size() > 0) ? word_list[0] : 128'd0;
    tlast_error <= tlast_at.exists(cycle);
    if (clear_at.exists(cycle)) begin
      clear_mask <= clear_at[cycle];
      clear_pulse <= 1'b1;
    end else if (!clear_at.exists(cycle - 1)) begin
      clear_pulse <= 1'b0;
    end
    for (int u = 0; u < 6; u++) begin
      unit_done[u] <= finish[u] == cycle;
      unit_last_read[u] <= finish[u] - 1 == cycle;
      unit_sat[u] <= finish[u] == cycle && sat_flag[u];
    end
  end

  // outputs are read at the rising edge
  always @(posedge clk) begin
    if (cycle > 0 && reset_at.exists(cycle)) begin
      for (int u = 0; u < 6; u++) begin
        finish[u] = -1;
      end
    end
    if ($test$plusargs("debug")) begin
      $display("%0d ready %0d level %0d head %0d/%02h next %0d/%02h pop %0d%0d busy %02b owned %04h", cycle, cmd_ready, level,
               head_valid, head.tag, next_valid, next.tag, pop, pop2, unit_busy, bank_owned);
    end
    if (cycle > 1 && $isunknown({cmd_ready, pop, pop2, issue_valid, issue2_valid, unit_busy, bank_owned, err_valid, evt_valid, level})) begin
      $fatal(1, "control output unknown in cycle %0d", cycle);
    end
    if (evt_valid) begin
      $fwrite(trace, "E %0d %04h\n", cycle, evt_data);
    end
    if (issue_valid && rst_n) begin
      finish[issue_cmd.unit] = cycle + ((issue_cmd.param1[7:0] > 8'd2) ? int'(issue_cmd.param1[7:0]) : 2);
      sat_flag[issue_cmd.unit] = issue_cmd.param1[8];
      $fwrite(trace, "I %0d %02h\n", cycle, issue_cmd.tag);
    end
    if (issue2_valid && rst_n) begin
      finish[issue2_cmd.unit] = cycle + ((issue2_cmd.param1[7:0] > 8'd2) ? int'(issue2_cmd.param1[7:0]) : 2);
      sat_flag[issue2_cmd.unit] = issue2_cmd.param1[8];
      $fwrite(trace, "I %0d %02h\n", cycle, issue2_cmd.tag);
    end
    if (gap_list.size() > 0) begin
      if (cmd_valid && cmd_ready) begin
        $fwrite(trace, "T %0d %02h\n", cycle, cmd_data[15:8]);
        void'(gap_list.pop_front());
        void'(word_list.pop_front());
        wait_left = (gap_list.size() > 0) ? gap_list[0] : 0;
      end else if (wait_left > 0) begin
        wait_left = wait_left - 1;
      end
    end
    cycle = cycle + 1;
    if (cycle == cycles) begin
      $fwrite(trace, "C %0d %08h %04h\n", cycle, cmd_count, error_bits);
      $fclose(trace);
      $finish;
    end
  end

endmodule
