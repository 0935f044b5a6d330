`timescale 1ns/1ps

module scan_shift_tb;

  parameter TOP = 0;                           // 0 shifts wvac_slice, 1 shifts wvac
  parameter MAX_LENGTH = 4096;                 // longest chain in the report
  localparam CHAINS = TOP ? 17 : 4;

  // Every phase is longer than the longest chain, so each one reaches scan_out whole. A marker
  // behind a chain longer than WINDOW is reported as not seen.
  localparam WINDOW = MAX_LENGTH + 64;
  localparam MARKER = WINDOW;
  localparam RANDOM_START = MARKER + 1 + WINDOW;
  localparam TAIL_START = RANDOM_START + WINDOW;
  localparam CYCLES = TAIL_START + WINDOW;

  // CLOCK AND PINS
  reg              clk = 1'b0;
  reg              pclk = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  generate
    if (TOP) begin : g_top
      wvac dut (
        .clk           (clk),
        .pclk          (pclk),
        .rst_n         (1'b1),
        .presetn       (1'b1),
        .frag_valid    (1'b0),
        .frag_ready    (),
        .frag_lane_en  (16'd0),
        .frag_word     (1024'd0),
        .frag_pixel    (160'd0),
        .frag_tile_end (1'b0),
        .flush_valid   (),
        .flush_ready   (1'b0),
        .flush_data    (),
        .flush_last    (),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (12'd0),
        .apb_pwdata    (32'd0),
        .apb_prdata    (),
        .apb_pready    (),
        .apb_pslverr   (),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
      );
    end else begin : g_slice
      wvac_slice dut (
        .clk          (clk),
        .rst_n        (1'b1),
        .slice_id     (2'd0),
        .vec_valid    (1'b0),
        .vec_lane_en  (16'd0),
        .vec_word     (1024'd0),
        .vec_pixel    (160'd0),
        .vec_tile_end (1'b0),
        .vec_cycles   (5'd1),
        .drain_valid  (1'b0),
        .drain_beat   (7'd0),
        .drain_data   (),
        .scan_en      (1'b1),
        .scan_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
      );
    end
  endgenerate

  // PATTERN
  reg [31:0]       expected_length [0:CHAINS-1];
  reg [CHAINS-1:0] stimulus [0:CYCLES-1];
  reg [CHAINS-1:0] response [0:CYCLES-1];
  reg [31:0]       random_state;
  reg [1023:0]     lengths_file;
  integer          index;
  integer          cycle;

  initial begin
    for (index = 0; index < CHAINS; index = index + 1)
      expected_length[index] = 0;
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan_shift_tb error: no +lengths=FILE given");
      $finish;
    end
    $readmemh(lengths_file, expected_length);

    random_state = 32'h2545f491;
    for (index = 0; index < CYCLES; index = index + 1) begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      if (index == MARKER)
        stimulus[index] = {CHAINS{1'b1}};
      else if (index >= RANDOM_START && index < TAIL_START)
        stimulus[index] = random_state[CHAINS-1:0];
      else
        stimulus[index] = {CHAINS{1'b0}};
    end
  end

  // SHIFT
  // scan_out is sampled just before each rising edge, so the response of a chain of L flops is the
  // stimulus of L cycles earlier, inverted once for every flop (SDFH has only QN). pclk rises 2 ns
  // after clk, so a chain that passes from a clk flop into a pclk flop loses a cycle and fails.
  initial begin
    #1;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #1 pclk = 1'b0;
      #2 response[cycle] = scan_out;
      #1 clk = 1'b1;
      #2 pclk = 1'b1;
      #3 clk = 1'b0;
      #1;
    end
    judge;
    $finish;
  end

  // VERDICT
  task judge;
    integer chain;
    integer length;
    integer measured;
    integer wrong;
    integer compared;
    integer passed;
    integer k;
    reg     inverting;
    reg     measured_inverting;
    reg     good;
    begin
      passed = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = expected_length[chain];
        inverting = length[0];

        // Marker delay, measured against the settled output of the flush
        measured_inverting = response[MARKER - 1][chain];
        measured = -1;
        for (k = MARKER; k < RANDOM_START && measured < 0; k = k + 1)
          if (response[k][chain] !== measured_inverting)
            measured = k - MARKER;

        // Whole stream against the report's length and polarity
        wrong = 0;
        compared = 0;
        if (length > 0 && length <= MAX_LENGTH) begin
          for (k = length; k < CYCLES; k = k + 1) begin
            compared = compared + 1;
            if (response[k][chain] !== (stimulus[k - length][chain] ^ inverting))
              wrong = wrong + 1;
          end
        end

        good = measured == length && measured_inverting === inverting && compared > 0 && wrong == 0;
        if (good)
          passed = passed + 1;
        $display("chain %0d: expected %0d flops (%0s), marker %0s (%0s), %0d of %0d bits wrong, %0s",
                 chain, length, inverting ? "inverting" : "non-inverting",
                 measured < 0 ? "not seen" : $sformatf("after %0d cycles", measured),
                 measured_inverting === 1'b1 ? "inverting" : measured_inverting === 1'b0 ? "non-inverting" : "unknown",
                 wrong, compared, good ? "PASS" : "FAIL");
      end
      $display("scan_shift_tb done: %0d passed, %0d failed", passed, CHAINS - passed);
    end
  endtask

endmodule
