// APB3 registers on pclk, with the counter snapshot handshake to the core domain.
module wvac_apb_regs (
  input  wire        pclk,
  input  wire        rst_n,
  input  wire        ready_rst_n,          // one edge ahead of rst_n
  input  wire        scan_en,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [11:0] paddr,
  input  wire [31:0] pwdata,
  output reg  [31:0] prdata,
  output reg         pready,
  output reg         pslverr,

  output reg         ctrl_accept,
  input  wire [3:0]  core_status,           // clk domain: core reset, flush busy, active, ready
  output reg         counter_request,
  output reg  [1:0]  counter_select,
  input  wire        counter_acknowledge,   // clk domain
  input  wire [31:0] counter_snapshot       // clk domain, held while acknowledged
);

  localparam ID = 32'h5756_4143;

  reg busy;
  reg counter_wait;
  wire counter_done;

  wire [3:0] status;
  wire acknowledge;

  wvac_sync #(
    .WIDTH (4)
  ) u_status_sync (
    .clk      (pclk),
    .async_in (core_status),
    .sync_out (status)
  );

  wvac_sync u_acknowledge_sync (
    .clk      (pclk),
    .async_in (counter_acknowledge),
    .sync_out (acknowledge)
  );

  wire core_in_reset = status[3];

  // DECODE
  // The response loads at the setup phase, so ID, CTRL and STATUS complete in the
  // first access cycle. An access first seen in its access phase, just after reset,
  // takes one wait state.
  wire start = psel & ~busy;
  wire at_id = paddr == 12'h000;
  wire at_ctrl = paddr == 12'h004;
  wire at_status = paddr == 12'h008;
  wire at_counter = (paddr[11:4] == 8'h01) & (paddr[1:0] == 2'b00);
  wire counter_read = at_counter & ~pwrite;
  wire unmapped = ~(at_id | at_ctrl | at_status | at_counter);
  wire error = psel & (unmapped | (pwrite & ~at_ctrl) | (counter_read & core_in_reset));

  reg [31:0] read_value;

  always @(*) begin
    if (~psel | pwrite | error)
      read_value = 32'd0;
    else if (at_id)
      read_value = ID;
    else if (at_ctrl)
      read_value = {31'd0, ctrl_accept};
    else if (at_status)
      read_value = {28'd0, status};
    else
      read_value = 32'd0;
  end

  // ACCESS
  always @(posedge pclk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      counter_wait <= 1'b0;
      counter_request <= 1'b0;
      counter_select <= 2'd0;
      ctrl_accept <= 1'b1;
      pready <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      if (counter_read & ~core_in_reset) begin
        counter_wait <= 1'b1;
        counter_select <= paddr[3:2];
        pready <= 1'b0;
      end else begin
        pready <= 1'b1;
        if (pwrite & at_ctrl)
          ctrl_accept <= pwdata[0];
      end
    end else if (counter_wait) begin
      // A request is raised only while the acknowledge is low, so a handshake cut
      // short by either reset always ends before the next one starts.
      if (counter_done) begin
        pready <= 1'b1;
        counter_request <= 1'b0;
        counter_wait <= 1'b0;
      end else if (!acknowledge) begin
        counter_request <= 1'b1;
      end
    end else if (psel & penable & pready) begin
      busy <= 1'b0;
      pready <= 1'b0;
    end

    // pready falls one edge ahead of the reset of the logic behind it, so that no access
    // completes at the edge at which that logic enters reset.
    if (!ready_rst_n)
      pready <= 1'b0;
  end

  // RESPONSE
  // prdata and pslverr follow the decode while the bus is idle and hold through the
  // access behind a clock gate, which opens once more when a counter read ends.
  wire counter_taken = counter_request & acknowledge;
  wire response_clk;

  assign counter_done = counter_wait & (counter_taken | core_in_reset);

  wvac_clock_gate u_response_gate (
    .clk         (pclk),
    .enable      (~busy | counter_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk) begin
    if (!rst_n) begin
      prdata <= 32'd0;
      pslverr <= 1'b0;
    end else if (counter_wait) begin
      prdata <= counter_taken ? counter_snapshot : 32'd0;
      pslverr <= ~counter_taken;
    end else begin
      prdata <= read_value;
      pslverr <= error;
    end
  end

endmodule
