// Fragment input station: capture and count registers, cycle count and issue control.
module wvac_input_station (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          ready_rst_n,         // one edge ahead of rst_n
  input  wire          scan_en,
  input  wire          ctrl_accept,         // CTRL.ACCEPT, pclk domain
  input  wire          drain_done,
  input  wire          engine_busy,         // flush engine busy, east end of the spine

  input  wire          frag_valid,
  output reg           frag_ready,
  input  wire [15:0]   frag_lane_en,
  input  wire [1023:0] frag_word,
  input  wire [159:0]  frag_pixel,
  input  wire          frag_tile_end,

  output wire          issue,
  output wire [15:0]   issue_lane_en,
  output wire [1023:0] issue_word,
  output wire [159:0]  issue_pixel,
  output wire          issue_tile_end,
  output wire [4:0]    issue_cycles,

  output reg           cleared,
  output reg           parity,
  output reg           flush_busy,
  output reg           core_reset_status,
  output reg           vector_event,
  output reg           bubble_event,
  output reg  [3:0]    bubble_amount,
  output reg           drain_wait_event
);

  // Each slice takes reset through its pair's register in the spine and one register of
  // its own, and then clears its 64 words one per cycle, so its last clear write falls at
  // most 65 edges after the first edge at which this station is out of reset (one edge
  // allowed for its clear counter). frag_ready rises 72 edges after that edge, and a
  // vector needs four more edges to reach a slice input register, which leaves eleven
  // cycles of margin.
  localparam CLEAR_WAIT = 7'd72;

  genvar lane;
  genvar other;
  genvar bank;

  wire accept;
  wire move;
  wire single;
  wire [3:0] extra;

  reg capture_valid;
  reg count_valid;
  reg took_pins;
  reg done_seen;
  reg drain_pending;
  reg [3:0] wait_count;
  reg [6:0] clear_count;

  wire [1023:0] capture_word;
  wire [159:0] capture_pixel;
  wire [15:0] capture_lane_en;
  wire capture_tile_end;
  wire [255:0] capture_hits;            // bank-major: bit 16*bank + lane

  wire [1023:0] count_word;
  wire [159:0] count_pixel;
  wire [15:0] count_lane_en;
  wire count_tile_end;
  wire [255:0] count_hits;

  wvac_sync u_accept_sync (
    .clk      (clk),
    .async_in (ctrl_accept),
    .sync_out (accept)
  );

  // CAPTURE REGISTER
  // Loaded in every cycle with frag_ready high, so that no pin reaches a clock gate.
  wire middle_capture_clk;

  wvac_clock_gate u_capture_middle_gate (
    .clk         (clk),
    .enable      (frag_ready),
    .test_enable (scan_en),
    .gated_clk   (middle_capture_clk)
  );

  reg [15:0] capture_lane_en_q;
  reg [159:0] capture_pixel_q;
  reg capture_tile_end_q;

  always @(posedge middle_capture_clk) begin
    capture_lane_en_q <= frag_lane_en;
    capture_pixel_q <= frag_pixel;
    capture_tile_end_q <= frag_tile_end;
  end

  assign capture_lane_en = capture_lane_en_q;
  assign capture_pixel = capture_pixel_q;
  assign capture_tile_end = capture_tile_end_q;

  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_capture_word
      wire gated_clk;
      reg [63:0] word;

      wvac_clock_gate u_gate (
        .clk         (clk),
        .enable      (frag_ready),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        word <= frag_word[64*lane +: 64];
      end

      assign capture_word[64*lane +: 64] = word;
    end
  endgenerate

  // valid bit beside its pin
  wire take_pins = frag_ready & rst_n;

  always @(posedge clk) begin
    if (take_pins)
      capture_valid <= frag_valid;
    else
      capture_valid <= capture_valid & ~move & rst_n;
  end

  // COUNT STAGE 1
  wire [63:0] capture_bank;
  wire [15:0] first;

  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_first
      wire [2:0] x = capture_pixel[10*lane +: 3];
      wire [1:0] y = capture_pixel[10*lane+5 +: 2];
      wire [15:0] earlier;

      assign capture_bank[4*lane +: 4] = {x[1:0], y[1], y[0] ^ x[2]};

      for (other = 0; other < 16; other = other + 1) begin : g_other
        if (other < lane) begin : g_compare
          assign earlier[other] = capture_lane_en[other] & (capture_pixel[10*other +: 10] == capture_pixel[10*lane +: 10]);
        end else begin : g_none
          assign earlier[other] = 1'b0;
        end
      end

      assign first[lane] = capture_lane_en[lane] & ~|earlier;

      for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
        assign capture_hits[16*bank + lane] = first[lane] & (capture_bank[4*lane +: 4] == bank);
      end
    end
  endgenerate

  // COUNT REGISTER
  wire middle_count_clk;

  wvac_clock_gate u_count_middle_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (middle_count_clk)
  );

  reg [15:0] count_lane_en_q;
  reg [159:0] count_pixel_q;
  reg count_tile_end_q;
  reg [255:0] count_hits_q;

  always @(posedge middle_count_clk) begin
    count_lane_en_q <= capture_lane_en;
    count_pixel_q <= capture_pixel;
    count_tile_end_q <= capture_tile_end;
    count_hits_q <= capture_hits;
  end

  assign count_lane_en = count_lane_en_q;
  assign count_pixel = count_pixel_q;
  assign count_tile_end = count_tile_end_q;
  assign count_hits = count_hits_q;

  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_count_word
      wire gated_clk;
      reg [63:0] word;

      wvac_clock_gate u_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        word <= capture_word[64*lane +: 64];
      end

      assign count_word[64*lane +: 64] = word;
    end
  endgenerate

  // COUNT STAGE 2
  wire [255:0] bank_at_least;          // bank-major: bit 16*bank + k-1 for at least k
  wire [15:0] at_least;

  generate
    for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank_count
      wvac_bank_count u_count (
        .hits     (count_hits[16*bank +: 16]),
        .at_least (bank_at_least[16*bank +: 16])
      );
    end

    for (lane = 0; lane < 16; lane = lane + 1) begin : g_busiest
      wire [15:0] column;

      for (bank = 0; bank < 16; bank = bank + 1) begin : g_column
        assign column[bank] = bank_at_least[16*bank + lane];
      end

      assign at_least[lane] = |column;
    end
  endgenerate

  // n is the highest k with at least k hits in some bank, and 1 for no hit at all
  reg [4:0] cycles;
  reg [3:0] cycles_extra;
  integer k;

  always @(*) begin
    cycles = 5'd1;
    cycles_extra = 4'd0;
    for (k = 1; k < 16; k = k + 1) begin
      if (at_least[k]) begin
        cycles = k[4:0] + 5'd1;
        cycles_extra = k[3:0];
      end
    end
  end

  assign single = ~at_least[1];
  assign extra = cycles_extra;

  // ISSUE
  wire wait_over = wait_count == 4'd0;
  wire marker_held = count_tile_end & drain_pending & ~done_seen;

  assign issue = count_valid & wait_over & ~marker_held;
  assign move = capture_valid & (~count_valid | issue);

  assign issue_lane_en = count_lane_en;
  assign issue_word = count_word;
  assign issue_pixel = count_pixel;
  assign issue_tile_end = count_tile_end;
  assign issue_cycles = cycles;

  always @(posedge clk) begin
    if (!rst_n)
      count_valid <= 1'b0;
    else
      count_valid <= move | (count_valid & ~issue);
  end

  always @(posedge clk) begin
    if (!rst_n)
      wait_count <= 4'd0;
    else if (issue)
      wait_count <= extra;
    else if (!wait_over)
      wait_count <= wait_count - 4'd1;
  end

  // MARKER GATING
  always @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
      drain_pending <= 1'b0;
      parity <= 1'b0;
    end else begin
      done_seen <= drain_done;
      drain_pending <= (drain_pending & ~done_seen) | (issue & count_tile_end);
      parity <= parity ^ (issue & count_tile_end);
    end
  end

  // READY
  // frag_ready is high when the capture register is free at the next edge: empty, or
  // moving into a count register that is empty or issues then. The count register's
  // issue at that edge is predicted from the next state of its controls. The
  // prediction leaves out a done pulse that is still on its way, so while a marker
  // waits it can keep frag_ready low one cycle too long, never raise it too early.
  wire count_valid_next = move | (count_valid & ~issue);
  wire count_tile_end_next = move ? capture_tile_end : count_tile_end;
  wire pending_next = (drain_pending & ~done_seen) | (issue & count_tile_end);
  wire wait_over_next = issue ? single : (wait_count <= 4'd1);
  wire count_free_next = ~count_valid_next | (wait_over_next & ~(count_tile_end_next & pending_next));
  wire capture_stays = capture_valid & ~move;
  wire clear_over = clear_count == 7'd0;
  wire ready_allowed = accept & clear_over;

  // frag_ready takes the reset one edge ahead of this station, so that no vector is taken at
  // the edge at which the station enters reset.
  always @(posedge clk) begin
    if (!ready_rst_n | !rst_n)
      frag_ready <= 1'b0;
    else if (frag_ready)
      frag_ready <= ready_allowed & (count_free_next | ~frag_valid);
    else
      frag_ready <= ready_allowed & (count_free_next | ~capture_stays);
  end

  // FLUSH BUSY
  // A marker reaches the flush engine two edges after its issue, and the engine's flag is
  // seen here two edges later, so the issue holds the flag for the three edges in between.
  reg [2:0] marker_trip;

  always @(posedge clk) begin
    if (!rst_n) begin
      marker_trip <= 3'd0;
      flush_busy <= 1'b0;
    end else begin
      marker_trip <= {marker_trip[1:0], issue & count_tile_end};
      flush_busy <= (issue & count_tile_end) | (|marker_trip) | engine_busy;
    end
  end

  // CLEAR AFTER RESET
  always @(posedge clk) begin
    if (!rst_n)
      clear_count <= CLEAR_WAIT;
    else if (!clear_over)
      clear_count <= clear_count - 7'd1;
  end

  always @(posedge clk) begin
    cleared <= clear_over & rst_n;
    core_reset_status <= ~rst_n;
  end

  // EVENTS
  always @(posedge clk) begin
    if (!rst_n) begin
      took_pins <= 1'b0;
      vector_event <= 1'b0;
      bubble_event <= 1'b0;
      drain_wait_event <= 1'b0;
    end else begin
      took_pins <= take_pins;
      vector_event <= took_pins & capture_valid;
      bubble_event <= issue & ~single;
      drain_wait_event <= count_valid & wait_over & marker_held;
    end
  end

  always @(posedge clk) begin
    bubble_amount <= extra;
  end

endmodule
