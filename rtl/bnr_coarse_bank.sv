// Four coarse macros with their write buffers and access pick. The frame's requests are
// routed to the macros by the fixed phase schedule, one read per macro and phase, and a macro
// without a read commits the oldest entry of its buffer. Read data returns two cycles after
// the macro access with the lane that asked for it, from the capture flops or, where the
// address was still buffered, from the buffer entry.
module bnr_coarse_bank (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           phase,

  // Requests of the frame, held from phase 2 to the next phase 1
  input  logic [1:0]           request_alpha,
  input  logic [4:0]           request_g1_valid,
  input  logic [4:0][7:0]      request_g1_address,
  input  logic                 request_lane4_live,
  input  logic [2:0]           writer_slot,
  input  logic                 request_g2_valid,
  input  logic [1:0]           request_g2_macro,
  input  logic [7:0]           request_g2_address,
  input  logic [3:0]           request_g2_lane,
  input  logic [3:0]           request_r1_valid,
  input  logic [3:0][7:0]      request_r1_address,
  input  logic [3:0][3:0]      request_r1_lane,

  // One push a cycle
  input  logic                 push_valid,
  input  logic [1:0]           push_macro,
  input  logic [7:0]           push_address,
  input  logic [47:0]          push_data,

  // Read data per macro
  output logic [3:0]           read_valid,
  output logic [3:0][3:0]      read_lane,
  output logic [3:0][47:0]     read_data
);

  localparam int MACROS = bnr_pkg::COARSE_MACROS;

  // Phase served by the macro cycle two cycles ahead
  logic [1:0] serve_phase;
  logic [1:0] g2_relative;
  logic [1:0] g2_phase;

  assign serve_phase = phase + 2'd2;
  assign g2_relative = request_g2_macro - request_alpha;

  always_comb begin
    case (g2_relative)
      2'd0:    g2_phase = 2'd1;
      2'd1:    g2_phase = 2'd2;
      default: g2_phase = 2'd0;
    endcase
  end

  // Lane 4 of a reduce window is the row being written, whose slot is known only from phase 0
  logic [7:0] lane4_address;

  always_comb begin
    lane4_address = request_g1_address[4];
    if (request_lane4_live) begin
      lane4_address[7:5] = writer_slot;
    end
  end

  // Request routing
  logic [MACROS-1:0]       route_next_valid;
  logic [MACROS-1:0][7:0]  route_next_address;
  logic [MACROS-1:0][3:0]  route_next_lane;
  logic [MACROS-1:0][2:0]  route_candidates;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      route_next_valid[m] = 1'b0;
      route_next_address[m] = '0;
      route_next_lane[m] = '0;
      route_candidates[m] = '0;

      if (request_g1_valid[{1'b0, serve_phase}] && 2'(m) == request_alpha + serve_phase) begin
        route_next_valid[m] = 1'b1;
        route_next_address[m] = route_next_address[m] | request_g1_address[serve_phase];
        route_next_lane[m] = route_next_lane[m] | 4'(serve_phase);
        route_candidates[m] = route_candidates[m] + 3'd1;
      end

      if (request_g1_valid[4] && serve_phase == 2'd2 && 2'(m) == request_alpha) begin
        route_next_valid[m] = 1'b1;
        route_next_address[m] = route_next_address[m] | lane4_address;
        route_next_lane[m] = route_next_lane[m] | 4'd4;
        route_candidates[m] = route_candidates[m] + 3'd1;
      end

      if (request_r1_valid[m] && 2'(m) == request_alpha + serve_phase + 2'd1) begin
        route_next_valid[m] = 1'b1;
        route_next_address[m] = route_next_address[m] | request_r1_address[m];
        route_next_lane[m] = route_next_lane[m] | request_r1_lane[m];
        route_candidates[m] = route_candidates[m] + 3'd1;
      end

      if (request_g2_valid && 2'(m) == request_g2_macro && serve_phase == g2_phase) begin
        route_next_valid[m] = 1'b1;
        route_next_address[m] = route_next_address[m] | request_g2_address;
        route_next_lane[m] = route_next_lane[m] | request_g2_lane;
        route_candidates[m] = route_candidates[m] + 3'd1;
      end
    end
  end

  logic [MACROS-1:0]       route_valid;
  logic [MACROS-1:0][7:0]  route_address;
  logic [MACROS-1:0][3:0]  route_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_valid <= '0;
    end else begin
      route_valid <= route_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    route_address <= route_next_address;
    route_lane <= route_next_lane;
  end

  // Per macro: buffer, access pick, macro, capture
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic        hit;
    logic [1:0]  hit_index;
    logic        nonempty;
    logic [7:0]  oldest_address;
    logic [47:0] oldest_data;
    logic [47:0] entry_data;
    logic        commit;
    logic        buffer_push;

    // Registered macro pins
    logic        memory_enable;
    logic        memory_write;
    logic [7:0]  memory_address;
    logic [47:0] memory_write_data;
    logic [47:0] memory_read_data;

    // Read pipeline after the pick
    logic        pick_valid;
    logic        pick_hit;
    logic [1:0]  pick_hit_index;
    logic [3:0]  pick_lane;
    logic        access_valid;
    logic        access_hit;
    logic [3:0]  access_lane;
    logic        capture_valid;
    logic        capture_hit;
    logic [3:0]  capture_lane;
    logic [47:0] hit_data;
    logic [47:0] hit_data_late;
    logic [47:0] capture_data;

    assign buffer_push = push_valid && push_macro == 2'(m);

    bnr_write_buffer u_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .push_valid     (buffer_push),
      .push_address   (push_address),
      .push_data      (push_data),
      .read_address   (route_address[m]),
      .hit            (hit),
      .hit_index      (hit_index),
      .entry_index    (pick_hit_index),
      .entry_data     (entry_data),
      .pop            (commit),
      .nonempty       (nonempty),
      .oldest_address (oldest_address),
      .oldest_data    (oldest_data)
    );

    // Access pick
    assign commit = !route_valid[m] && nonempty;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        memory_enable <= 1'b0;
        memory_write <= 1'b0;
      end else begin
        memory_enable <= (route_valid[m] && !hit) || commit;
        memory_write <= commit;
      end
    end

    always_ff @(posedge clk) begin
      memory_address <= route_valid[m] ? route_address[m] : oldest_address;
      memory_write_data <= oldest_data;
    end

    bnr_sram u_macro (
      .clk        (clk),
      .enable     (memory_enable),
      .write      (memory_write),
      .address    (memory_address),
      .write_data (memory_write_data),
      .read_data  (memory_read_data)
    );

    // Read pipeline
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pick_valid <= 1'b0;
        access_valid <= 1'b0;
        capture_valid <= 1'b0;
      end else begin
        pick_valid <= route_valid[m];
        access_valid <= pick_valid;
        capture_valid <= access_valid;
      end
    end

    always_ff @(posedge clk) begin
      pick_hit <= route_valid[m] && hit;
      pick_hit_index <= hit_index;
      pick_lane <= route_lane[m];
      access_hit <= pick_hit;
      access_lane <= pick_lane;
      capture_hit <= access_hit;
      capture_lane <= access_lane;
    end

    // The entry cannot move before this read, because the pick of the read popped nothing
    always_ff @(posedge clk) begin
      if (pick_valid && pick_hit) begin
        hit_data <= entry_data;
      end
      hit_data_late <= hit_data;
    end

    always_ff @(posedge clk) begin
      if (access_valid && !access_hit) begin
        capture_data <= memory_read_data;
      end
    end

    assign read_valid[m] = capture_valid;
    assign read_lane[m] = capture_lane;
    assign read_data[m] = capture_hit ? hit_data_late : capture_data;

    // Checks
    always @(posedge clk) if (rst_n) begin
      assert (route_candidates[m] <= 3'd1)
        else $error("coarse lanes meet on macro %0d", m);
    end
  end

endmodule
