// Event counters of the core domain and their snapshot for the APB side.
module wvac_counters (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        vector_event,
  input  wire        bubble_event,
  input  wire [3:0]  bubble_amount,
  input  wire        tile_event,
  input  wire        drain_wait_event,
  input  wire        request,              // pclk domain, four-phase
  input  wire [1:0]  select,               // pclk domain, held while request is high
  output reg         acknowledge,
  output wire [31:0] snapshot
);

  // EVENT REGISTERS
  // The events come from the input station at the west end of the spine, so they are registered
  // here before they enable a counter or enter its adder.
  reg [3:0] event_q;
  reg [3:0] bubble_amount_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      event_q <= 4'd0;
      bubble_amount_q <= 4'd0;
    end else begin
      event_q <= {drain_wait_event, tile_event, bubble_event, vector_event};
      bubble_amount_q <= bubble_amount;
    end
  end

  // COUNTERS
  // Each counter is clocked only on its own event, and through its reset.
  wire [3:0] count_enable = event_q | {4{~rst_n}};
  wire [3:0] count_clk;

  reg [31:0] vectors;
  reg [31:0] bubbles;
  reg [31:0] tiles;
  reg [31:0] drain_waits;

  genvar counter;
  generate
    for (counter = 0; counter < 4; counter = counter + 1) begin : g_gate
      wvac_clock_gate u_gate (
        .clk         (clk),
        .enable      (count_enable[counter]),
        .test_enable (scan_en),
        .gated_clk   (count_clk[counter])
      );
    end
  endgenerate

  always @(posedge count_clk[0]) begin
    if (!rst_n)
      vectors <= 32'd0;
    else
      vectors <= vectors + 32'd1;
  end

  always @(posedge count_clk[1]) begin
    if (!rst_n)
      bubbles <= 32'd0;
    else
      bubbles <= bubbles + {28'd0, bubble_amount_q};
  end

  always @(posedge count_clk[2]) begin
    if (!rst_n)
      tiles <= 32'd0;
    else
      tiles <= tiles + 32'd1;
  end

  always @(posedge count_clk[3]) begin
    if (!rst_n)
      drain_waits <= 32'd0;
    else
      drain_waits <= drain_waits + 32'd1;
  end

  // SNAPSHOT HANDSHAKE
  // The snapshot loads once per request and then holds until the next one, so the
  // APB side may take it on the synchronized acknowledge.
  wire request_sync;
  wire capture = request_sync & ~acknowledge;
  wire snapshot_clk;
  reg [31:0] snapshot_q;
  reg [31:0] selected;

  wvac_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  always @(*) begin
    case (select)
      2'd0: selected = vectors;
      2'd1: selected = bubbles;
      2'd2: selected = tiles;
      default: selected = drain_waits;
    endcase
  end

  wvac_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    snapshot_q <= selected;
  end

  // The acknowledge follows the request through a core reset too. Dropping it there would open
  // the snapshot gate again while the APB side may still take the old snapshot.
  always @(posedge clk) begin
    acknowledge <= request_sync;
  end

  assign snapshot = snapshot_q;

endmodule
