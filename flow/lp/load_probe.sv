// Load counts of the clock-gated register groups, bound into bnr for the workload run. Each
// count is the number of advancing cycles of a running schedule in which the group loads,
// taken from the load conditions of revision R's RTL, which the low-power RTL keeps as its
// clock gate enables.
module bnr_load_probe;

  localparam int GROUPS = 19;

  longint advancing;
  longint loads [GROUPS];
  int flops [GROUPS];
  string names [GROUPS];

  initial begin
    advancing = 0;
    for (int g = 0; g < GROUPS; g++) begin
      loads[g] = 0;
    end
    names[0] = "level0 read capture (12 x 48)";             flops[0] = 576;
    names[1] = "level0 row write data (4 x 48)";            flops[1] = 192;
    names[2] = "coarse write buffer entries (16 x 56)";     flops[2] = 896;
    names[3] = "coarse read capture (4 x 48)";              flops[3] = 192;
    names[4] = "coarse hit data (4 x 48)";                  flops[4] = 192;
    names[5] = "coarse hit data late (4 x 48)";             flops[5] = 192;
    names[6] = "coarse write data (4 x 48)";                flops[6] = 192;
    names[7] = "window lanes (5 x 48)";                     flops[7] = 240;
    names[8] = "window tails";                              flops[8] = 84;
    names[9] = "window frame requests";                     flops[9] = 63;
    names[10] = "window request descriptor";                flops[10] = 25;
    names[11] = "detail G2 holds (2 x 48)";                 flops[11] = 96;
    names[12] = "detail G2 tail";                           flops[12] = 36;
    names[13] = "detail source A planes (4 x 24)";          flops[13] = 96;
    names[14] = "detail source B planes (4 x 24)";          flops[14] = 96;
    names[15] = "expand lanes (4 x 48)";                    flops[15] = 192;
    names[16] = "expand vertical sums";                     flops[16] = 208;
    names[17] = "expand frame requests";                    flops[17] = 52;
  end

  // Per-unit sums of one-hot or per-instance conditions, in units of one instance
  function automatic int ones(input logic [15:0] bits);
    return $countones(bits);
  endfunction

  logic [11:0] level0_capture;
  logic [3:0] level0_write;
  logic [15:0] buffer_entry;
  logic [3:0] bank_capture;
  logic [3:0] bank_hit;
  logic [3:0] bank_hit_late;
  logic [3:0] bank_write;
  logic [4:0] window_lane;
  logic [1:0] detail_hold;
  logic [3:0] detail_a;
  logic [3:0] detail_b;
  logic [3:0] expand_lane;

  always_comb begin
    level0_capture = u_level0.returned_reduce | u_level0.returned_output;
    for (int r = 0; r < 4; r++) begin
      level0_write[r] = u_level0.g0_valid && u_level0.role_write[3*r +: 3] != '0;
    end
    for (int t = 0; t < 5; t++) begin
      window_lane[t] = 1'b0;
      for (int m = 0; m < 4; m++) begin
        window_lane[t] |= u_coarse.u_window.read_valid[m] && u_coarse.u_window.read_lane[m] == 4'(t);
      end
    end
    detail_hold = '0;
    expand_lane = '0;
    for (int m = 0; m < 4; m++) begin
      detail_hold[0] |= u_coarse.u_window.read_valid[m] && u_coarse.u_window.read_lane[m] == 4'd5;
      detail_hold[1] |= u_coarse.u_window.read_valid[m] && u_coarse.u_window.read_lane[m] == 4'd6;
      for (int k = 0; k < 4; k++) begin
        expand_lane[k] |= u_coarse.u_window.read_valid[m] && u_coarse.u_window.read_lane[m] == 4'(8 + k);
      end
    end
    for (int p = 0; p < 4; p++) begin
      detail_a[p] = u_coarse.u_window.u_detail.shift && u_coarse.u_window.u_detail.shift_a && u_coarse.u_window.u_detail.shift_plane == 2'(p);
      detail_b[p] = u_coarse.u_window.u_detail.shift && u_coarse.u_window.u_detail.shift_b && u_coarse.u_window.u_detail.shift_plane == 2'(p);
    end
  end

  // Bank conditions, per macro
  `define BNR_BANK_MACRO(M) \
    always_comb begin \
      bank_capture[M] = u_coarse.u_bank.g_macro[M].access_valid && !u_coarse.u_bank.g_macro[M].access_hit; \
      bank_hit[M] = u_coarse.u_bank.g_macro[M].pick_valid && u_coarse.u_bank.g_macro[M].pick_hit; \
      bank_hit_late[M] = u_coarse.u_bank.g_macro[M].access_hit; \
      bank_write[M] = u_coarse.u_bank.g_macro[M].commit; \
      for (int i = 0; i < 4; i++) begin \
        buffer_entry[4*M + i] = (u_coarse.u_bank.g_macro[M].u_buffer.push_valid && u_coarse.u_bank.g_macro[M].u_buffer.push_index == 3'(i)) \
          || (i < 3 && u_coarse.u_bank.g_macro[M].u_buffer.pop && u_coarse.u_bank.g_macro[M].u_buffer.nonempty); \
      end \
    end

  `BNR_BANK_MACRO(0)
  `BNR_BANK_MACRO(1)
  `BNR_BANK_MACRO(2)
  `BNR_BANK_MACRO(3)

  always @(posedge bnr.core_clk) begin
    if (bnr.core_reset_n && u_sched.grid_run && u_schedule_clock.advance) begin
      advancing <= advancing + 1;
      loads[0] <= loads[0] + ones(16'(level0_capture));
      loads[1] <= loads[1] + ones(16'(level0_write));
      loads[2] <= loads[2] + ones(buffer_entry);
      loads[3] <= loads[3] + ones(16'(bank_capture));
      loads[4] <= loads[4] + ones(16'(bank_hit));
      loads[5] <= loads[5] + ones(16'(bank_hit_late));
      loads[6] <= loads[6] + ones(16'(bank_write));
      loads[7] <= loads[7] + ones(16'(window_lane));
      loads[8] <= loads[8] + longint'(u_coarse.u_window.column_plane == 2'd0);
      loads[9] <= loads[9] + longint'(u_coarse.u_window.frame_tick);
      loads[10] <= loads[10] + longint'(u_coarse.u_window.request_start);
      loads[11] <= loads[11] + ones(16'(detail_hold));
      loads[12] <= loads[12] + longint'(u_coarse.u_window.u_detail.shift && u_coarse.u_window.u_detail.shift_plane == 2'd0);
      loads[13] <= loads[13] + ones(16'(detail_a));
      loads[14] <= loads[14] + ones(16'(detail_b));
      loads[15] <= loads[15] + ones(16'(expand_lane));
      loads[16] <= loads[16] + longint'(u_coarse.u_expand.phase == 2'd2);
      loads[17] <= loads[17] + longint'(u_coarse.u_expand.frame_tick);
    end
    if (bnr.core_reset_n && !u_sched.grid_run) begin
      loads[18] <= loads[18] + longint'(u_schedule_clock.advance);
    end
  end

  // Instances per group, to turn instance loads into a group fraction
  int instances [GROUPS] = '{12, 4, 16, 4, 4, 4, 4, 5, 1, 1, 1, 2, 1, 4, 4, 4, 1, 1, 1};

  final begin
    $display("LOAD advancing_cycles %0d", advancing);
    for (int g = 0; g < GROUPS - 1; g++) begin
      $display("LOAD %-40s flops %4d fraction %0.3f", names[g], flops[g],
               real'(loads[g]) / real'(instances[g]) / real'(advancing));
    end
    $display("LOAD schedule clock pulses while idle %0d", loads[GROUPS - 1]);
  end

endmodule

bind bnr bnr_load_probe probe ();
