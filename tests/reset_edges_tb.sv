`timescale 1ns/1ps

module reset_edges_tb;

  // CONSTANTS
  localparam real CLK_HIGH_NS = 0.444;
  localparam real CLK_LOW_NS = 0.445;
  localparam real CLK_PERIOD_NS = CLK_HIGH_NS + CLK_LOW_NS;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_START_NS = 3.3;
  localparam real DRIVE_NS = 0.2;                 // fragment inputs change this long after a clk edge
  localparam real APB_DRIVE_NS = 2.5;             // APB inputs change this long after a pclk edge
  localparam int RESET_LATENCY = 4;
  localparam int CLEAR_TIMEOUT = 97;              // frag_ready high within 96 cycles of rst_n rising
  localparam int APB_TIMEOUT = 64;
  localparam int COUNTER_WAITS = 16;
  localparam int COUNTED_VECTORS = 300;
  localparam real WATCHDOG_NS = 1000000.0;

  // Sweeps. Every fall is placed half a step off the pclk edges, since a pin that changes at an edge
  // leaves the synchronizer's choice to the simulator's event order.
  localparam int CORE_CUTS = 100;                 // rst_n falls across one pclk period
  localparam int APB_CUTS = 100;                  // presetn falls across one pclk period
  localparam real COUNTER_FIRST_NS = -9.95;       // rst_n fall against the setup edge of a VECTORS read
  localparam real COUNTER_STEP_NS = 0.1;
  localparam int COUNTER_CUTS = 801;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_VECTORS = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h5756_4143;

  // CLOCKS AND PINS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic          frag_valid = 1'b0;
  wire           frag_ready;
  logic [15:0]   frag_lane_en = '0;
  logic [1023:0] frag_word = '0;
  logic [159:0]  frag_pixel = '0;
  logic          frag_tile_end = 1'b0;
  wire           flush_valid;
  wire  [511:0]  flush_data;
  wire           flush_last;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire  [16:0]   scan_out;

  wvac dut (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_lane_en  (frag_lane_en),
    .frag_word     (frag_word),
    .frag_pixel    (frag_pixel),
    .frag_tile_end (frag_tile_end),
    .flush_valid   (flush_valid),
    .flush_ready   (1'b1),
    .flush_data    (flush_data),
    .flush_last    (flush_last),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (32'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (17'h0),
    .scan_out      (scan_out)
  );

  initial begin
    forever begin
      #(CLK_LOW_NS) clk = 1'b1;
      #(CLK_HIGH_NS) clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_START_NS);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // RESULT
  localparam int FRAGMENT_IN_RESET = 0;
  localparam int APB_IN_RESET = 1;
  localparam int SNAPSHOT_MOVED = 2;
  localparam int COUNTER_RESULT = 3;
  localparam int TRAFFIC = 4;
  localparam int CHECKS = 5;
  localparam int REPORTS_PER_CHECK = 4;

  string check_names [CHECKS] = '{"fragment transfers in reset", "APB transfers in reset",
                                  "snapshot changes while held", "counter read results", "traffic errors"};
  int failures [CHECKS] = '{0, 0, 0, 0, 0};
  int core_cuts = 0;
  int apb_cuts = 0;
  int counter_cuts = 0;
  int counter_snapshots = 0;
  int counter_cleared = 0;
  int counter_errors = 0;

  task automatic finish();
    string counts;
    int total;
    total = 0;
    counts = "";
    for (int check = 0; check < CHECKS; check++) begin
      total += failures[check];
      if (failures[check] > 0)
        counts = {counts, (counts == "") ? "" : ", ", $sformatf("%0d %s", failures[check], check_names[check])};
    end
    if (total == 0)
      $display("reset_edges PASS: %0d core cuts, %0d APB cuts, %0d counter reads cut", core_cuts, apb_cuts,
               counter_cuts);
    else
      $display("reset_edges FAIL: %s", counts);
    $finish;
  endtask

  string stage = "start-up";

  task automatic report(input int check, input string message);
    failures[check]++;
    if (failures[check] <= REPORTS_PER_CHECK)
      $display("reset_edges: %0.3f ns, %s: %s", $realtime, stage, message);
  endtask

  // SAMPLES BEFORE A CLK EDGE
  // The clk-domain registers change only at rising edges and the fragment inputs a little after one, so
  // their values at the falling edge are the values just before the next rising edge. The pclk-domain
  // terms are read at the clk edge itself, ahead of the nonblocking updates of that time step.
  logic        frag_valid_before = 1'b0;
  logic        frag_ready_before = 1'b0;
  logic        station_rst_n_before = 1'b0;
  logic [31:0] snapshot_before = '0;
  logic        request_sync_before = 1'b0;
  logic        acknowledge_before = 1'b0;
  logic        snapshot_held = 1'b0;          // the snapshot had to hold at the last rising edge
  bit          edge_seen = 1'b0;
  int          taken = 0;

  always @(negedge clk) begin
    if (edge_seen && snapshot_held && dut.u_counters.snapshot_q !== snapshot_before)
      report(SNAPSHOT_MOVED, $sformatf("snapshot changed from 0x%08h to 0x%08h while the handshake held it",
                                       snapshot_before, dut.u_counters.snapshot_q));
    frag_valid_before = frag_valid;
    frag_ready_before = frag_ready;
    station_rst_n_before = dut.u_input_station.rst_n;
    snapshot_before = dut.u_counters.snapshot_q;
    request_sync_before = dut.u_counters.request_sync;
    acknowledge_before = dut.u_counters.acknowledge;
  end

  always @(posedge clk) begin
    edge_seen = 1'b1;
    // An acknowledge in either stage of the pclk synchronizer will still be taken.
    snapshot_held = (request_sync_before & acknowledge_before) |
                    (dut.u_apb_regs.counter_request &
                     (dut.u_apb_regs.acknowledge | dut.u_apb_regs.u_acknowledge_sync.stage1));
    if (frag_valid_before && frag_ready_before) begin
      taken++;
      if (!station_rst_n_before)
        report(FRAGMENT_IN_RESET, "fragment transfer while the input station is in reset");
    end
  end

  // SAMPLES BEFORE A PCLK EDGE
  logic        apb_transfer_before = 1'b0;
  logic        apb_rst_n_before = 1'b0;
  logic [31:0] prdata_before = '0;
  logic        pslverr_before = 1'b0;

  always @(negedge pclk) begin
    apb_transfer_before = apb_psel & apb_penable & apb_pready;
    apb_rst_n_before = dut.u_apb_regs.rst_n;
    prdata_before = apb_prdata;
    pslverr_before = apb_pslverr;
  end

  always @(posedge pclk) begin
    if (apb_transfer_before && !apb_rst_n_before)
      report(APB_IN_RESET, $sformatf("APB transfer at 0x%03h while the APB logic is in reset", apb_paddr));
  end

  // FRAGMENT SOURCE
  // Tile-aligned 4 x 4 vectors with no marker, offered in every cycle while the source is on.
  bit source_on = 1'b0;
  int source_limit = -1;                       // transfers after which the source stops, -1 for none

  always @(posedge clk) begin
    int column;
    int row;
    #(DRIVE_NS);
    frag_valid = source_on && (source_limit < 0 || taken < source_limit);
    column = $urandom_range(7);
    row = $urandom_range(7);
    for (int lane = 0; lane < 16; lane++) begin
      frag_pixel[10*lane +: 10] = {5'(4 * row + lane / 4), 5'(4 * column + lane % 4)};
      frag_word[64*lane +: 64] = {$urandom, $urandom};
    end
    frag_lane_en = 16'hFFFF;
  end

  // APB MASTER
  // One process drives the bus 2.5 ns after each pclk edge, from the samples taken before that edge. It
  // runs back-to-back reads of ID, CTRL and STATUS, or one read that the sequencer posts. The master takes
  // presetn as well: it holds apb_psel low from the fourth edge after presetn falls until presetn rises,
  // which abandons an access in progress, and it may start accesses on the edges before.
  typedef enum {IDLE, SETUP, ACCESS} apb_phase_t;

  apb_phase_t  apb_phase = IDLE;
  bit          background_on = 1'b0;
  bit          posted = 1'b0;                  // a read posted by the sequencer
  bit          serving_post = 1'b0;
  logic [11:0] posted_address = '0;
  logic [11:0] background_addresses [3] = '{ADDRESS_ID, ADDRESS_CTRL, ADDRESS_STATUS};
  int          background_index = 0;
  int          background_reads = 0;
  int          presetn_low_edges = 0;
  bit          after_reset = 1'b0;
  logic [31:0] read_data = '0;
  bit          read_error = 1'b0;
  int          read_waits = 0;
  bit          read_abandoned = 1'b0;
  real         read_end_ns = 0.0;
  event        posted_done;

  task automatic check_background_read();
    background_reads++;
    if (read_error)
      report(TRAFFIC, $sformatf("read of 0x%03h ended with apb_pslverr", apb_paddr));
    else if (apb_paddr == ADDRESS_ID && read_data !== ID_VALUE)
      report(TRAFFIC, $sformatf("ID read 0x%08h", read_data));
    else if (apb_paddr == ADDRESS_CTRL && read_data !== 32'h1)
      report(TRAFFIC, $sformatf("CTRL read 0x%08h", read_data));
    else if (apb_paddr == ADDRESS_STATUS && read_data[31:4] !== 28'h0)
      report(TRAFFIC, $sformatf("STATUS read 0x%08h", read_data));
    if (after_reset && read_waits > RESET_LATENCY + 1)
      report(TRAFFIC, $sformatf("first access after presetn rose took %0d wait states", read_waits));
    after_reset = 1'b0;
  endtask

  task automatic end_access(input bit abandoned);
    read_abandoned = abandoned;
    apb_phase = IDLE;
    if (serving_post) begin
      serving_post = 1'b0;
      -> posted_done;
    end else if (!abandoned) begin
      check_background_read();
    end
  endtask

  always @(posedge pclk) begin
    bit ended;
    bit pin_low;
    ended = apb_phase == ACCESS && apb_transfer_before;
    pin_low = !presetn;
    if (ended) begin
      read_data = prdata_before;
      read_error = pslverr_before;
      read_end_ns = $realtime;
    end
    #(APB_DRIVE_NS);
    presetn_low_edges = pin_low ? presetn_low_edges + 1 : 0;

    // access in progress
    if (ended) begin
      end_access(1'b0);
    end else if (apb_phase == SETUP) begin
      apb_penable = 1'b1;
      apb_phase = ACCESS;
      read_waits = 0;
    end else if (apb_phase == ACCESS) begin
      read_waits++;
      if (read_waits > APB_TIMEOUT) begin
        report(TRAFFIC, $sformatf("APB read of 0x%03h never completed", apb_paddr));
        end_access(1'b1);
      end
    end

    // master reset
    if (presetn_low_edges >= RESET_LATENCY) begin
      if (apb_phase != IDLE)
        end_access(1'b1);
      after_reset = 1'b1;
    end

    // next access
    if (apb_phase == IDLE) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (presetn_low_edges < RESET_LATENCY && (posted || background_on)) begin
        apb_psel = 1'b1;
        apb_pwrite = 1'b0;
        apb_phase = SETUP;
        if (posted) begin
          posted = 1'b0;
          serving_post = 1'b1;
          apb_paddr = posted_address;
        end else begin
          apb_paddr = background_addresses[background_index];
          background_index = (background_index + 1) % 3;
        end
      end
    end
  end

  // SEQUENCER STEPS
  task automatic wait_core_ready();
    int count;
    count = 0;
    while (!frag_ready_before) begin
      @(posedge clk);
      count++;
      if (count > CLEAR_TIMEOUT + RESET_LATENCY) begin
        report(TRAFFIC, "frag_ready did not rise after the core reset");
        finish();
      end
    end
  endtask

  task automatic core_reset(input real low_ns);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    wait_core_ready();
  endtask

  // CORE RESET ACROSS TRAFFIC
  // rst_n alone cuts a stream of vectors and back-to-back APB reads, at phases spread over a pclk period
  // and so over every phase of clk. The hold time moves the rising edge across clk as well.
  task automatic cut_by_core_reset();
    source_limit = -1;
    source_on = 1'b1;
    background_on = 1'b1;
    for (int cut = 0; cut < CORE_CUTS; cut++) begin
      wait_core_ready();
      repeat (3 + cut % 5) @(posedge clk);
      @(posedge pclk);
      #((cut + 0.5) * PCLK_PERIOD_NS / CORE_CUTS);
      stage = $sformatf("rst_n cut %0d", cut);
      if (!frag_ready)
        report(TRAFFIC, "traffic not flowing when rst_n fell");
      core_reset(8.0 * CLK_PERIOD_NS + 0.37 * (cut % 7));
      core_cuts++;
    end
  endtask

  // APB RESET ACROSS TRAFFIC
  // presetn alone cuts the same traffic. Odd cuts wait one more pclk cycle, so that the reset meets both
  // the setup and the access phase of the reads.
  task automatic cut_by_apb_reset();
    int reads_before;
    source_limit = -1;
    source_on = 1'b1;
    background_on = 1'b1;
    for (int cut = 0; cut < APB_CUTS; cut++) begin
      repeat (2 + cut % 2) @(posedge pclk);
      #((cut + 0.5) * PCLK_PERIOD_NS / APB_CUTS);
      stage = $sformatf("presetn cut %0d", cut);
      presetn = 1'b0;
      #(6.0 * PCLK_PERIOD_NS + 0.77 * (cut % 13));
      presetn = 1'b1;
      reads_before = background_reads;
      while (background_reads < reads_before + 2)
        @(posedge pclk);
      apb_cuts++;
    end
  endtask

  // COUNTER READ ACROSS A CORE RESET
  // VECTORS holds 300 when a read starts and 0 once the core reset has cleared it, so the read must end
  // with one of these as a snapshot, or with 0 and apb_pslverr. rst_n falls at every step of the sweep
  // against the setup edge, from before it to after the handshake has returned to idle.
  task automatic fill_counter();
    wait_core_ready();
    taken = 0;
    source_limit = COUNTED_VECTORS;
    source_on = 1'b1;
    while (taken < COUNTED_VECTORS)
      @(posedge clk);
    source_on = 1'b0;
    repeat (8) @(posedge clk);
  endtask

  task automatic cut_counter_read(input real offset_ns);
    real fall_ns;
    fill_counter();
    stage = $sformatf("VECTORS read, rst_n falling %0.1f ns from its setup edge", offset_ns);
    // The post comes after the master has driven the bus for this edge, so its setup phase is sampled
    // two edges later.
    @(posedge pclk);
    #(APB_DRIVE_NS + 1.0);
    posted_address = ADDRESS_VECTORS;
    posted = 1'b1;
    fork
      @(posted_done);
      begin
        #(2.0 * PCLK_PERIOD_NS - APB_DRIVE_NS - 1.0 + offset_ns);
        rst_n = 1'b0;
        fall_ns = $realtime;
      end
    join
    if (read_abandoned)
      report(COUNTER_RESULT, "the read was abandoned");
    else if (read_waits > COUNTER_WAITS)
      report(COUNTER_RESULT, $sformatf("the read took %0d wait states", read_waits));
    if (!read_error && read_data === COUNTED_VECTORS)
      counter_snapshots++;
    else if (!read_error && read_data === 32'h0 && fall_ns < read_end_ns)
      counter_cleared++;
    else if (read_error && read_data === 32'h0)
      counter_errors++;
    else
      report(COUNTER_RESULT, $sformatf("read 0x%08h with apb_pslverr %0b", read_data, read_error));
    while ($realtime < fall_ns + 8.0 * CLK_PERIOD_NS)
      @(posedge clk);
    rst_n = 1'b1;
    counter_cuts++;
  endtask

  task automatic sweep_counter_reads();
    source_on = 1'b0;
    background_on = 1'b0;
    while (apb_phase != IDLE)
      @(posedge pclk);
    core_reset(8.0 * CLK_PERIOD_NS);
    for (int cut = 0; cut < COUNTER_CUTS; cut++)
      cut_counter_read(COUNTER_FIRST_NS + cut * COUNTER_STEP_NS);
    wait_core_ready();
    if (counter_snapshots == 0 || counter_errors == 0)
      report(COUNTER_RESULT, $sformatf("%0d snapshots and %0d error ends, so the sweep missed the handshake",
                                       counter_snapshots, counter_errors));
  endtask

  // MAIN
  initial begin
    fork
      begin
        #(WATCHDOG_NS);
        report(TRAFFIC, "watchdog");
        finish();
      end
    join_none

    repeat (6) @(posedge pclk);
    presetn = 1'b1;
    repeat (24) @(posedge clk);
    rst_n = 1'b1;
    wait_core_ready();

    cut_by_core_reset();
    $display("reset_edges: %0d rst_n cuts across traffic, %0d vectors and %0d APB reads taken", core_cuts, taken,
             background_reads);
    cut_by_apb_reset();
    $display("reset_edges: %0d presetn cuts across traffic, %0d APB reads taken", apb_cuts, background_reads);
    sweep_counter_reads();
    $display("reset_edges: %0d VECTORS reads cut by rst_n: %0d read 300, %0d read 0, %0d ended with apb_pslverr",
             counter_cuts, counter_snapshots, counter_cleared, counter_errors);
    finish();
  end

endmodule
