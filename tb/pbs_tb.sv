// PBS top-level testbench

`timescale 1ns/1ps

module pbs_tb;

  localparam int MAX_LINES = 16384;
  localparam int MAX_ERRORS = 10;
  localparam int PROGRESS_LINES = 2000;
  localparam int FRAME_RATIO = 10;

  // Clocks and resets
  logic clk_dfe = 1'b0;
  logic clk_frm = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_dfe_n = 1'b0;
  logic rst_frm_n = 1'b0;

  // Inputs
  logic [31:0] in0_tdata = '0;
  logic in0_tvalid = 1'b0;
  logic [7:0] in0_tuser = '0;
  logic [31:0] in1_tdata = '0;
  logic in1_tvalid = 1'b0;
  logic frm_slot_strobe = 1'b0;
  logic frm_slot_tx = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // Outputs
  logic [31:0] main0_tdata;
  logic main0_tvalid;
  logic [7:0] main0_tuser;
  logic [31:0] peak0_tdata;
  logic peak0_tvalid;
  logic [31:0] main1_tdata;
  logic main1_tvalid;
  logic [31:0] peak1_tdata;
  logic peak1_tvalid;
  logic [15:0] scan_out;

  // Vectors, one line per clk_dfe cycle
  logic [83:0] stimulus [MAX_LINES];
  logic [143:0] expected [MAX_LINES];

  real period_ns = 0.8138;

  pbs dut (
    .clk_dfe(clk_dfe),
    .clk_frm(clk_frm),
    .scan_clk(scan_clk),
    .rst_dfe_n(rst_dfe_n),
    .rst_frm_n(rst_frm_n),
    .in0_tdata(in0_tdata),
    .in0_tvalid(in0_tvalid),
    .in0_tuser(in0_tuser),
    .in1_tdata(in1_tdata),
    .in1_tvalid(in1_tvalid),
    .frm_slot_strobe(frm_slot_strobe),
    .frm_slot_tx(frm_slot_tx),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .main0_tdata(main0_tdata),
    .main0_tvalid(main0_tvalid),
    .main0_tuser(main0_tuser),
    .peak0_tdata(peak0_tdata),
    .peak0_tvalid(peak0_tvalid),
    .main1_tdata(main1_tdata),
    .main1_tvalid(main1_tvalid),
    .peak1_tdata(peak1_tdata),
    .peak1_tvalid(peak1_tvalid),
    .scan_out(scan_out)
  );

  // Generate both clocks in one process so that clk_frm rises in the same time step as clk_dfe
  initial begin : clocks
    real half;
    int phase;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8138;
    half = period_ns / 2.0;
    phase = 0;
    forever begin
      #(half);
      clk_dfe = 1'b1;
      if (phase == 0)
        clk_frm = 1'b1;
      if (phase == FRAME_RATIO / 2)
        clk_frm = 1'b0;
      phase = (phase + 1) % FRAME_RATIO;
      #(half);
      clk_dfe = 1'b0;
    end
  end

  // Stop a run that never finishes
  initial begin : watchdog
    real limit_ns;
    if (!$value$plusargs("period_ns=%f", limit_ns))
      limit_ns = 0.8138;
    limit_ns = limit_ns * (MAX_LINES + 200);
    #(limit_ns);
    fail($sformatf("watchdog expired at %0.1f ns", $realtime));
  end

  int errors = 0;

  // Block after $finish, because Verilator lets the calling process run on to the end of its time step
  task automatic fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    $finish;
    forever
      @(posedge clk_dfe);
  endtask

  task automatic drive(input logic [83:0] word);
    rst_dfe_n = word[79];
    rst_frm_n = word[78];
    frm_slot_strobe = word[77];
    frm_slot_tx = word[76];
    in1_tvalid = word[73];
    in0_tvalid = word[72];
    in0_tuser = word[71:64];
    in1_tdata = word[63:32];
    in0_tdata = word[31:0];
  endtask

  task automatic check(input int line, input string name, input logic [31:0] want, input logic [31:0] got);
    if (got !== want) begin
      errors++;
      $display("MISMATCH cycle %0d %s expected %h actual %h", line, name, want, got);
      if (errors >= MAX_ERRORS)
        fail($sformatf("stopped after %0d mismatches", errors));
    end
  endtask

  task automatic compare(input int line, input logic [143:0] want);
    check(line, "main0_tvalid", 32'(want[139]), 32'(main0_tvalid));
    check(line, "peak0_tvalid", 32'(want[138]), 32'(peak0_tvalid));
    check(line, "main1_tvalid", 32'(want[137]), 32'(main1_tvalid));
    check(line, "peak1_tvalid", 32'(want[136]), 32'(peak1_tvalid));
    check(line, "main0_tuser", 32'(want[135:128]), 32'(main0_tuser));
    check(line, "main0_tdata", want[127:96], main0_tdata);
    check(line, "peak0_tdata", want[95:64], peak0_tdata);
    check(line, "main1_tdata", want[63:32], main1_tdata);
    check(line, "peak1_tdata", want[31:0], peak1_tdata);
  endtask

  function automatic logic [135:0] outputs();
    return {main0_tvalid, peak0_tvalid, main1_tvalid, peak1_tvalid, main0_tuser,
            main0_tdata, peak0_tdata, main1_tdata, peak1_tdata};
  endfunction

  initial begin : run
    string test;
    string cases;
    int lines;
    int window_cycles;
    int window_samples;
    logic [135:0] held;
    logic [3:0] marker;
    logic [3:0] next_marker;

    // Load the vectors of this run
    if (!$value$plusargs("test=%s", test))
      fail("no +test given");
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    $readmemh({cases, "/", test, ".stim.hex"}, stimulus);
    $readmemh({cases, "/", test, ".expect.hex"}, expected);
    lines = 0;
    for (int line = 0; line < MAX_LINES; line++) begin
      if (stimulus[line][80] === 1'b1) begin
        lines = line + 1;
        break;
      end
    end
    if (lines == 0 || stimulus[0][79] !== 1'b0)
      fail($sformatf("no usable vectors for test %s in %s", test, cases));
    $display("test %s: %0d cycles at %0.4f ns", test, lines, period_ns);

    // Drive before each rising edge and compare after it, both on the falling edge
    window_cycles = 0;
    window_samples = 0;
    held = '0;
    drive(stimulus[0]);
    for (int line = 0; line < lines; line++) begin
      @(negedge clk_dfe);
      marker = stimulus[line][83:80];
      if (expected[line][140])
        compare(line, expected[line]);

      // Count throughput in the steady window
      if (marker[1]) begin
        window_cycles++;
        window_samples += int'(main0_tvalid) + int'(main1_tvalid);
      end

      // Outputs hold with TVALID low while the clock is stopped
      if (marker[2] && line > 0 && stimulus[line - 1][82]) begin
        if (outputs() !== held || main0_tvalid || main1_tvalid) begin
          errors++;
          $display("MISMATCH cycle %0d outputs moved or valid while the clock is stopped", line);
        end
      end
      held = outputs();

      // Mark the power windows
      next_marker = (line + 1 < lines) ? stimulus[line + 1][83:80] : 4'b0000;
      if (next_marker[2] && !marker[2])
        $display("FIGURE idle_start_ns %0.3f", $realtime);
      if (!next_marker[2] && marker[2])
        $display("FIGURE idle_end_ns %0.3f", $realtime);
      if (next_marker[3] && !marker[3])
        $display("FIGURE busy_start_ns %0.3f", $realtime);
      if (!next_marker[3] && marker[3])
        $display("FIGURE busy_end_ns %0.3f", $realtime);

      if (line + 1 < lines)
        drive(stimulus[line + 1]);
      if (line % PROGRESS_LINES == PROGRESS_LINES - 1)
        $display("test %s: cycle %0d of %0d, %0d mismatches", test, line + 1, lines, errors);
    end

    // Figures
    if (window_cycles > 0)
      $display("FIGURE samples_per_cycle %0.4f", real'(window_samples) / real'(window_cycles));
    $display("FIGURE cycles %0d", lines);
    if (errors > 0)
      fail($sformatf("%0d mismatches", errors));
    $display("BENCH PASS");
    $finish;
  end

endmodule
