// Stripe acceptance and the period grid. A stripe is accepted at its first quad when the block is
// idle, or at a period boundary while no stripe is being received. Two records follow the stripes in
// flight: the stripe being received and the previous stripe draining, each with its period count.
// The activity descriptors of the next period are planned from the records one cycle ahead and loaded
// at the period boundary, which keeps the row arithmetic off the period-end path. The module runs on
// the schedule clock, and advance says whether the next edge of that clock may pulse.
module bnr_line_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        q_valid,
  input  logic        q_sos,
  input  logic        q_eos,
  input  logic        q_eol,
  input  logic        hold_expired,
  output logic        advance,
  output logic        hold_wait,
  output logic        accept,
  output logic        stripe_start,
  output logic        receive_parity,
  output logic        grid_run,
  output logic [7:0]  column,
  output logic [8:0]  width,
  output logic [3:0]  period_slot,
  output logic        period_start,
  output logic        reduce_active,
  output logic [10:0] reduce_row,
  output logic        reduce_bottom,
  output logic        reduce_parity,
  output logic        window_active,
  output logic        window_second,
  output logic [10:0] window_row,
  output logic [10:0] window_last_row,
  output logic        window_parity,
  output logic        output_active,
  output logic [11:0] output_row,
  output logic [11:0] output_last_row,
  output logic        output_parity,
  output logic        idle
);

  // Stripe being received: its period count is the row in the input register
  logic        receive_valid;
  logic [11:0] receive_period;
  logic        latest_parity;

  // Previous stripe, draining after its last row
  logic        drain_valid;
  logic [12:0] drain_period;
  logic [11:0] drain_last_row;
  logic        drain_parity;

  // Row width, learned in row 0 of a stripe started when idle
  logic        learning;
  logic [7:0]  last_column;

  // Acceptance
  logic stripe_open;

  assign stripe_open = ~grid_run | (period_start & ~receive_valid);

  // Idle samples freeze the schedule: a missing beat inside a stripe, and after a stripe's last
  // quad each sample until the next in_sos or the end of the hold. The schedule stands at the
  // start of a period during the hold, so an in_sos then is accepted as if back to back.
  assign hold_wait = drain_valid & ~receive_valid;
  assign advance = receive_valid ? q_valid : ((hold_wait & ~hold_expired) ? (q_valid & q_sos) : 1'b1);
  assign stripe_start = q_valid & q_sos & stripe_open;
  assign accept = stripe_start | receive_valid;
  assign receive_parity = latest_parity ^ stripe_start;
  assign idle = ~grid_run;

  // Period end. Until W is known the row ends at q_eol, or at column 255 if q_eol never comes.
  logic idle_start;
  logic running;
  logic measuring;
  logic row_end;
  logic period_end;
  logic stripe_end;

  assign idle_start = stripe_start & ~grid_run;
  assign running = grid_run | idle_start;
  assign measuring = learning | idle_start;
  assign row_end = measuring ? (q_eol | (column == 8'd255)) : (column == last_column);
  assign period_end = running & row_end;
  assign stripe_end = receive_valid & period_end & q_eos;

  // Next-period plan, refreshed every cycle. The records change only at a period end and in the
  // cycle of a stripe's first quad, so the plan is settled from cycle 2 of every period on.
  logic        drain_window_open;
  logic        drain_output_open;
  logic        drain_retire;
  logic        receive_window_open;
  logic        receive_output_open;
  logic [11:0] drain_window_offset;
  logic [11:0] drain_output_offset;
  logic [11:0] receive_window_offset;
  logic [11:0] receive_output_offset;

  assign drain_window_open = drain_valid & (drain_period <= {1'b0, drain_last_row} + 13'd7);
  assign drain_output_open = drain_valid & (drain_period <= {1'b0, drain_last_row} + 13'd9);
  assign drain_retire = drain_period == {1'b0, drain_last_row} + 13'd11;
  assign receive_window_open = receive_valid & (receive_period >= 12'd7);
  assign receive_output_open = receive_valid & (receive_period >= 12'd9);

  // Offsets of the next period: 2m + second for a window, y for an output row
  assign drain_window_offset = drain_period[11:0] - 12'd7;
  assign drain_output_offset = drain_period[11:0] - 12'd9;
  assign receive_window_offset = receive_period - 12'd7;
  assign receive_output_offset = receive_period - 12'd9;

  logic        plan_reduce_active;
  logic [10:0] plan_reduce_row;
  logic        plan_reduce_parity;
  logic        plan_window_active;
  logic        plan_window_second;
  logic [10:0] plan_window_row;
  logic [10:0] plan_window_last_row;
  logic        plan_window_parity;
  logic        plan_output_active;
  logic [11:0] plan_output_row;
  logic [11:0] plan_output_last_row;
  logic        plan_output_parity;
  logic        plan_retire;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_reduce_active <= 1'b0;
      plan_reduce_row <= '0;
      plan_reduce_parity <= 1'b0;
      plan_window_active <= 1'b0;
      plan_window_second <= 1'b0;
      plan_window_row <= '0;
      plan_window_last_row <= '1;
      plan_window_parity <= 1'b0;
      plan_output_active <= 1'b0;
      plan_output_row <= '0;
      plan_output_last_row <= '1;
      plan_output_parity <= 1'b0;
      plan_retire <= 1'b0;
    end else begin
      // Reduce on even periods 2 .. H, always of the stripe being received
      plan_reduce_active <= receive_valid & receive_period[0];
      plan_reduce_row <= receive_period[11:1];
      plan_reduce_parity <= latest_parity;

      // Window m in periods 2m + 8 and 2m + 9
      plan_window_active <= drain_window_open | receive_window_open;
      if (drain_window_open) begin
        plan_window_second <= drain_window_offset[0];
        plan_window_row <= drain_window_offset[11:1];
        plan_window_last_row <= drain_last_row[11:1];
        plan_window_parity <= drain_parity;
      end else begin
        plan_window_second <= receive_window_offset[0];
        plan_window_row <= receive_window_offset[11:1];
        plan_window_last_row <= '1;
        plan_window_parity <= latest_parity;
      end

      // Output row y in period y + 10
      plan_output_active <= drain_output_open | receive_output_open;
      if (drain_output_open) begin
        plan_output_row <= drain_output_offset;
        plan_output_last_row <= drain_last_row;
        plan_output_parity <= drain_parity;
      end else begin
        plan_output_row <= receive_output_offset;
        plan_output_last_row <= '1;
        plan_output_parity <= latest_parity;
      end

      // Retire at the end of period H + 10
      plan_retire <= drain_valid & drain_retire;
    end
  end

  // Records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_valid <= 1'b0;
      receive_period <= '0;
      latest_parity <= 1'b0;
      drain_valid <= 1'b0;
      drain_period <= '0;
      drain_last_row <= '0;
      drain_parity <= 1'b0;
    end else begin
      if (stripe_start) begin
        receive_valid <= 1'b1;
        receive_period <= '0;
        latest_parity <= ~latest_parity;
      end else if (stripe_end) begin
        receive_valid <= 1'b0;
      end else if (period_end && receive_valid) begin
        receive_period <= receive_period + 12'd1;
      end

      if (stripe_end) begin
        drain_valid <= 1'b1;
        drain_period <= {1'b0, receive_period} + 13'd1;
        drain_last_row <= receive_period;
        drain_parity <= latest_parity;
      end else if (period_end && drain_valid) begin
        if (plan_retire) begin
          drain_valid <= 1'b0;
        end else begin
          drain_period <= drain_period + 13'd1;
        end
      end
    end
  end

  // Period grid
  logic grid_next;

  assign grid_next = stripe_start | receive_valid | (drain_valid & ~(period_end & plan_retire));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_run <= 1'b0;
      period_start <= 1'b0;
      column <= '0;
      period_slot <= '0;
      learning <= 1'b0;
      width <= '0;
      last_column <= '0;
    end else begin
      grid_run <= grid_next;
      period_start <= grid_next & period_end;

      if (period_end || !running) begin
        column <= '0;
      end else begin
        column <= column + 8'd1;
      end

      if (period_end) begin
        period_slot <= (period_slot == 4'd11) ? 4'd0 : period_slot + 4'd1;
      end

      if (idle_start) begin
        learning <= 1'b1;
      end else if (period_end) begin
        learning <= 1'b0;
      end

      if (measuring && period_end) begin
        width <= {1'b0, column} + 9'd1;
        last_column <= column;
      end
    end
  end

  // Descriptors, loaded at the period end. At the end of the last row H is known from this cycle's
  // q_eos alone, so the last-row values bypass the plan.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reduce_active <= 1'b0;
      reduce_row <= '0;
      reduce_bottom <= 1'b0;
      reduce_parity <= 1'b0;
      window_active <= 1'b0;
      window_second <= 1'b0;
      window_row <= '0;
      window_last_row <= '1;
      window_parity <= 1'b0;
      output_active <= 1'b0;
      output_row <= '0;
      output_last_row <= '1;
      output_parity <= 1'b0;
    end else if (period_end) begin
      reduce_active <= plan_reduce_active;
      reduce_row <= plan_reduce_row;
      reduce_bottom <= stripe_end;
      reduce_parity <= plan_reduce_parity;
      window_active <= plan_window_active;
      window_second <= plan_window_second;
      window_row <= plan_window_row;
      window_last_row <= stripe_end ? receive_period[11:1] : plan_window_last_row;
      window_parity <= plan_window_parity;
      output_active <= plan_output_active;
      output_row <= plan_output_row;
      output_last_row <= stripe_end ? receive_period : plan_output_last_row;
      output_parity <= plan_output_parity;
    end
  end

  // A stripe shorter than 12 rows would end while its predecessor still drains
  always @(posedge clk) if (rst_n) begin
    assert (!(stripe_end && drain_valid)) else $error("stripe ended while the previous stripe was still draining");
  end

endmodule
