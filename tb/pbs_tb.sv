// PBS top-level testbench

`timescale 1ns/1ps

module pbs_tb;

  localparam int MAX_LINES = 16384;
  localparam int MAX_ERRORS = 10;
  localparam int PROGRESS_LINES = 2000;
  localparam int FRAME_RATIO = 10;
  localparam int LATENCY = 1033;

  // Packet bytes and registers used by the procedural segments
  localparam logic [7:0] IDLE_BYTE = 8'h00;
  localparam logic [7:0] WRITE_HEADER = 8'hA1;
  localparam logic [7:0] READ_HEADER = 8'hA2;
  localparam logic [7:0] RESPONSE_HEADER = 8'hA3;
  localparam logic [7:0] UNKNOWN_HEADER = 8'hA5;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_LATENCY = 8'h02;
  localparam logic [7:0] ADDR_DRAIN = 8'h06;
  localparam logic [7:0] ADDR_CRC_ERRORS = 8'h07;
  localparam logic [7:0] ADDR_FRAME_ERRORS = 8'h08;
  localparam logic [7:0] ADDR_READ_DROPS = 8'h09;
  localparam logic [31:0] DRAIN_RESET = 32'd16;
  localparam logic [31:0] COUNTER_MAX = 32'hFFFF;
  localparam logic [31:0] STATUS_CLOCK_ON = 32'h40;

  // Six idle bytes open every packet and follow every framing error
  localparam int IDLE_RUN = 6;
  localparam int PACKET_CYCLES = IDLE_RUN + 7;
  localparam int COUNTER_CYCLES = (IDLE_RUN + 1) * 65536 + PACKET_CYCLES * 3 * 65536 + 4 * LATENCY + 2000;

  // Peak output of the 18-bit rotated sample in the drive_width test
  localparam logic [15:0] WIDE_PEAK = 16'd22500;
  localparam int WIDE_PEAK_LINES = 1500;

  // Test mode segment, in scan_clk edges
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int SCAN_RESET_EDGES = 20;
  localparam int SCAN_SAMPLE_EDGE = 350;
  localparam int SCAN_STROBE_EDGE = 400;
  localparam int SCAN_EDGES = SCAN_STROBE_EDGE + 1 + LATENCY + 24;

  // clk_frm reset segment
  // rst_frm_n falls 5 ps before a clk_dfe edge, inside the setup window of the root gate's
  // latch, and stays low for the minimum of 4 clk_frm cycles.
  localparam real FRM_RESET_LEAD_NS = 0.005;
  localparam int FRM_RESET_CYCLES = 4 * FRAME_RATIO;
  localparam int GATE_TRAFFIC = 32;
  localparam int GATE_AFTER_RELEASE = 4 * FRAME_RATIO;

  // Clocks and resets
  logic clk_dfe = 1'b0;
  logic clk_frm = 1'b0;
  logic scan_clk = 1'b0;
  // Start the resets released, so that the first line's assertion is an edge
  // that the reset synchronizers see at once, as their asynchronous set does
  // in silicon. Held low from the start, a synchronizer keeps its random start
  // value until the first clock edge.
  logic rst_dfe_n = 1'b1;
  logic rst_frm_n = 1'b1;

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
  // Stimulus bit 75 marks an edge at which the model's root gate is closed, and bit 74 a test
  // that keeps G_MAIN at its reset value, so that the main output equals its input sample.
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

  // Phase of the next clk_dfe edge within the clk_frm cycle
  int frame_phase = 0;
  logic functional_clocks = 1'b1;
  logic clocks_stopped = 1'b0;
  logic scan_running = 1'b0;

  // Generate both clocks in one process so that clk_frm rises in the same time step as clk_dfe
  initial begin : clocks
    real half;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8138;
    half = period_ns / 2.0;
    while (functional_clocks) begin
      #(half);
      clk_dfe = 1'b1;
      if (frame_phase == 0)
        clk_frm = 1'b1;
      if (frame_phase == FRAME_RATIO / 2)
        clk_frm = 1'b0;
      frame_phase = (frame_phase + 1) % FRAME_RATIO;
      #(half);
      clk_dfe = 1'b0;
    end
    clk_frm = 1'b0;
    clocks_stopped = 1'b1;
  end

  // Tester clock, started by the test mode segment
  initial begin : tester_clock
    wait (scan_running);
    forever begin
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end
  end

  // Split a comma-separated +test list
  function automatic void split_tests(input string list, ref string names[$]);
    int start;
    start = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list.getc(index) == ",") begin
        if (index > start)
          names.push_back(list.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  // Stop a run that never finishes
  initial begin : watchdog
    real limit_ns;
    string segment;
    string list;
    string names[$];
    if (!$value$plusargs("period_ns=%f", limit_ns))
      limit_ns = 0.8138;
    if (!$value$plusargs("segment=%s", segment))
      segment = "";
    if (!$value$plusargs("test=%s", list))
      list = "";
    split_tests(list, names);
    if (segment == "counters")
      limit_ns = limit_ns * ((MAX_LINES + 200) * names.size() + COUNTER_CYCLES);
    else
      limit_ns = limit_ns * (MAX_LINES + 200) * names.size();
    if (segment == "test_mode")
      limit_ns += SCAN_PERIOD_NS * (SCAN_EDGES + 20);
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

  task automatic flag(input int line, input string text);
    errors++;
    $display("MISMATCH cycle %0d %s", line, text);
    if (errors >= MAX_ERRORS)
      fail($sformatf("stopped after %0d mismatches", errors));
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

  // Procedural segments after the vectors
  int lines = 0;
  int segment_cycles = 0;
  logic [39:0] responses_due [$];
  logic [7:0] response [7];
  int response_length = 0;

  function automatic logic [7:0] crc8_step(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = value[7] ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
    return value;
  endfunction

  // Collect main0_tuser bytes into responses and check each against the oldest expected read
  task automatic watch_response();
    logic [7:0] crc;
    logic [39:0] want;
    logic [39:0] got;
    if (!main0_tvalid || (response_length == 0 && main0_tuser === IDLE_BYTE)) begin
      if (main0_tuser !== IDLE_BYTE)
        check(lines + segment_cycles, "main0_tuser with main0_tvalid low", 32'h0, 32'(main0_tuser));
      return;
    end
    if (response_length == 0)
      check(lines + segment_cycles, "response header", 32'(RESPONSE_HEADER), 32'(main0_tuser));
    response[response_length] = main0_tuser;
    response_length++;
    if (response_length < 7)
      return;
    response_length = 0;
    crc = 8'h00;
    for (int index = 0; index < 6; index++)
      crc = crc8_step(crc, response[index]);
    check(lines + segment_cycles, "response CRC", 32'(crc), 32'(response[6]));
    got = {response[1], response[2], response[3], response[4], response[5]};
    if (responses_due.size() == 0) begin
      errors++;
      $display("MISMATCH cycle %0d unexpected response %h", lines + segment_cycles, got);
      return;
    end
    want = responses_due.pop_front();
    check(lines + segment_cycles, $sformatf("read 0x%02h address", want[39:32]), 32'(want[39:32]), 32'(got[39:32]));
    check(lines + segment_cycles, $sformatf("read 0x%02h data", want[39:32]), want[31:0], got[31:0]);
    $display("segment: read 0x%02h returned 0x%08h", got[39:32], got[31:0]);
  endtask

  // Wait for the next falling clk_dfe edge, with the inputs set for the rising edge before it
  task automatic next_cycle();
    @(negedge clk_dfe);
    segment_cycles++;
    watch_response();
    if (segment_cycles % 200000 == 0)
      $display("segment: cycle %0d, %0d mismatches", segment_cycles, errors);
  endtask

  task automatic pause(input int count);
    in0_tvalid = 1'b0;
    in0_tuser = IDLE_BYTE;
    repeat (count)
      next_cycle();
  endtask

  task automatic send_byte(input logic [7:0] value);
    in0_tvalid = 1'b1;
    in0_tuser = value;
    next_cycle();
  endtask

  // Send six idle bytes and a packet, with its CRC byte flipped in one bit when corrupt is set
  task automatic send_packet(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data,
                             input logic corrupt);
    logic [47:0] body;
    logic [7:0] crc;
    body = {header, address, data};
    crc = 8'h00;
    repeat (IDLE_RUN)
      send_byte(IDLE_BYTE);
    for (int index = 5; index >= 0; index--) begin
      crc = crc8_step(crc, body[8 * index +: 8]);
      send_byte(body[8 * index +: 8]);
    end
    send_byte(crc ^ {7'b0, corrupt});
  endtask

  task automatic read_register(input logic [7:0] address, input logic [31:0] want);
    send_packet(READ_HEADER, address, 32'h5AA1_A200, 1'b0);
    responses_due.push_back({address, want});
  endtask

  task automatic read_dropped(input logic [7:0] address);
    send_packet(READ_HEADER, address, 32'h5AA1_A200, 1'b0);
  endtask

  // Raise the strobe for exactly one clk_frm edge
  task automatic slot_strobe(input logic transmit);
    while (frame_phase != 0)
      next_cycle();
    frm_slot_strobe = 1'b1;
    frm_slot_tx = transmit;
    next_cycle();
    frm_slot_strobe = 1'b0;
  endtask

  task automatic expect_no_responses(input string step);
    if (responses_due.size() != 0 || response_length != 0) begin
      errors++;
      $display("MISMATCH %s: %0d responses missing", step, responses_due.size());
    end
  endtask

  task automatic counters_segment();
    $display("segment counters: saturate FRAME_ERRORS, CRC_ERRORS and READ_DROPS");

    // Reset the clk_dfe domain with no traffic
    in0_tvalid = 1'b0;
    in1_tvalid = 1'b0;
    in0_tdata = '0;
    in1_tdata = '0;
    rst_dfe_n = 1'b0;
    pause(20);
    rst_dfe_n = 1'b1;

    // Stop the datapath in an uplink slot, so that the response queue keeps what it holds
    slot_strobe(1'b0);
    pause(LATENCY + 400);

    // Framing errors up to the limit, then one more
    $display("segment counters: %0d framing errors", COUNTER_MAX + 1);
    repeat (COUNTER_MAX) begin
      repeat (IDLE_RUN)
        send_byte(IDLE_BYTE);
      send_byte(UNKNOWN_HEADER);
    end
    read_register(ADDR_FRAME_ERRORS, COUNTER_MAX);
    repeat (IDLE_RUN)
      send_byte(IDLE_BYTE);
    send_byte(UNKNOWN_HEADER);
    read_register(ADDR_FRAME_ERRORS, COUNTER_MAX);

    // Bad CRCs up to the limit, then one more
    $display("segment counters: %0d packets with a bad CRC", COUNTER_MAX + 1);
    repeat (COUNTER_MAX)
      send_packet(WRITE_HEADER, ADDR_DRAIN, 32'h0000_0005, 1'b1);
    read_register(ADDR_CRC_ERRORS, COUNTER_MAX);
    send_packet(WRITE_HEADER, ADDR_DRAIN, 32'h0000_0005, 1'b1);
    read_register(ADDR_CRC_ERRORS, COUNTER_MAX);

    // The queue now holds four responses, so every further read is dropped
    $display("segment counters: %0d reads on a full queue", COUNTER_MAX);
    repeat (COUNTER_MAX)
      read_dropped(ADDR_READ_DROPS);

    // Start the datapath and let the four responses leave
    slot_strobe(1'b1);
    in0_tvalid = 1'b1;
    repeat (48)
      next_cycle();
    pause(LATENCY + 60);
    expect_no_responses("after the first four reads");

    // Fill the queue again before any response can leave, and drop one read beyond the limit
    read_register(ADDR_READ_DROPS, COUNTER_MAX);
    read_register(ADDR_DRAIN, DRAIN_RESET);
    read_register(ADDR_LATENCY, 32'(LATENCY));
    read_register(ADDR_FRAME_ERRORS, COUNTER_MAX);
    read_dropped(ADDR_READ_DROPS);
    pause(LATENCY + 60);
    read_register(ADDR_READ_DROPS, COUNTER_MAX);
    read_register(ADDR_CRC_ERRORS, COUNTER_MAX);
    pause(LATENCY + 60);
    expect_no_responses("at the end");
    $display("segment counters: %0d cycles", segment_cycles);
  endtask

  function automatic logic [31:0] scan_sample(input int path, input int edge_number);
    logic [15:0] i_part;
    logic [15:0] q_part;
    i_part = 16'(3 * edge_number - 2000 + 500 * path);
    q_part = 16'(1500 - 2 * edge_number - 700 * path);
    return {q_part, i_part};
  endfunction

  task automatic scan_check(input int edge_number, input string name, input logic [31:0] want, input logic [31:0] got);
    if (got !== want) begin
      errors++;
      $display("MISMATCH scan edge %0d %s expected %h actual %h", edge_number, name, want, got);
      if (errors >= MAX_ERRORS)
        fail($sformatf("stopped after %0d mismatches", errors));
    end
  endtask

  // Check the outputs after one scan_clk edge against the interface's timing
  task automatic scan_expect(input int edge_number);
    int first_output;
    int taken;
    logic valid;
    first_output = SCAN_STROBE_EDGE + 1 + LATENCY;
    valid = edge_number >= first_output;
    taken = edge_number - LATENCY;
    scan_check(edge_number, "main0_tvalid", 32'(valid), 32'(main0_tvalid));
    scan_check(edge_number, "peak0_tvalid", 32'(valid), 32'(peak0_tvalid));
    scan_check(edge_number, "main1_tvalid", 32'(valid), 32'(main1_tvalid));
    scan_check(edge_number, "peak1_tvalid", 32'(valid), 32'(peak1_tvalid));
    scan_check(edge_number, "main0_tuser", 32'h0, 32'(main0_tuser));
    scan_check(edge_number, "main0_tdata", valid ? scan_sample(0, taken) : 32'h0, main0_tdata);
    scan_check(edge_number, "main1_tdata", valid ? scan_sample(1, taken) : 32'h0, main1_tdata);
    scan_check(edge_number, "peak0_tdata", 32'h0, peak0_tdata);
    scan_check(edge_number, "peak1_tdata", 32'h0, peak1_tdata);
  endtask

  // Inputs for the scan_clk edge after edge_number
  task automatic scan_drive(input int edge_number);
    int next_edge;
    next_edge = edge_number + 1;
    rst_dfe_n = next_edge > SCAN_RESET_EDGES;
    rst_frm_n = next_edge > SCAN_RESET_EDGES;
    in0_tvalid = next_edge >= SCAN_SAMPLE_EDGE;
    in1_tvalid = next_edge >= SCAN_SAMPLE_EDGE;
    in0_tdata = in0_tvalid ? scan_sample(0, next_edge) : '0;
    in1_tdata = in1_tvalid ? scan_sample(1, next_edge) : '0;
    in0_tuser = IDLE_BYTE;
    frm_slot_strobe = next_edge == SCAN_STROBE_EDGE;
    frm_slot_tx = next_edge >= SCAN_STROBE_EDGE;
  endtask

  // In test mode with scan_en low, both clock domains run on scan_clk and the idle controller
  // takes every scan_clk edge as a clk_frm edge. After the reset the uplink slot drains in a few
  // edges, the refill ends and the root gate closes, so no sample is taken until the transmit
  // strobe at SCAN_STROBE_EDGE opens the gate for the next edge.
  task automatic test_mode_segment();
    logic [135:0] after_edge;
    $display("segment test_mode: capture on scan_clk, transmit strobe at edge %0d", SCAN_STROBE_EDGE);

    // Hold the functional clocks low, then select scan_clk
    functional_clocks = 1'b0;
    wait (clocks_stopped);
    scan_drive(0);
    #(1.0);
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_running = 1'b1;

    // Sample the outputs after each rising edge and check that they hold until the next one
    for (int edge_number = 1; edge_number <= SCAN_EDGES; edge_number++) begin
      @(posedge scan_clk);
      #(SCAN_PERIOD_NS * 0.1);
      after_edge = outputs();
      scan_expect(edge_number);
      #(SCAN_PERIOD_NS * 0.15);
      scan_drive(edge_number);
      for (int step = 0; step < 3; step++) begin
        #(SCAN_PERIOD_NS * 0.2);
        if (outputs() !== after_edge) begin
          errors++;
          $display("MISMATCH scan edge %0d outputs moved between rising edges at %0.1f ns", edge_number, $realtime);
        end
      end
      if (edge_number % 500 == 0)
        $display("segment test_mode: edge %0d of %0d, %0d mismatches", edge_number, SCAN_EDGES, errors);
    end
  endtask

  // Main output at unity gain: the input with -32768 saturated
  function automatic logic [31:0] unity_main(input logic [31:0] sample);
    logic [15:0] i_part;
    logic [15:0] q_part;
    i_part = sample[15:0] == 16'h8000 ? 16'h8001 : sample[15:0];
    q_part = sample[31:16] == 16'h8000 ? 16'h8001 : sample[31:16];
    return {q_part, i_part};
  endfunction

  // Check that a valid output carries the sample given exactly LATENCY cycles before, so that no
  // sample stayed in flight across a clock stop
  task automatic check_flight(input int line, input logic unity);
    logic [83:0] source;
    if (line < LATENCY) begin
      if (main0_tvalid || peak0_tvalid || main1_tvalid || peak1_tvalid)
        flag(line, "valid output less than LATENCY cycles after the reset");
      return;
    end
    source = stimulus[line - LATENCY];
    if ((main0_tvalid || peak0_tvalid) && !source[72])
      flag(line, "path 0 output with no sample LATENCY cycles before");
    if ((main1_tvalid || peak1_tvalid) && !source[73])
      flag(line, "path 1 output with no sample LATENCY cycles before");
    if (unity && main0_tvalid && main0_tdata !== unity_main(source[31:0]))
      flag(line, $sformatf("main0_tdata %h is not the sample %h of LATENCY cycles before", main0_tdata, source[31:0]));
    if (unity && main1_tvalid && main1_tdata !== unity_main(source[63:32]))
      flag(line, $sformatf("main1_tdata %h is not the sample %h of LATENCY cycles before", main1_tdata, source[63:32]));
  endtask

  // Samples that the clk_frm reset segment expects at the outputs, by segment cycle
  logic [63:0] gate_expected [int];
  int gate_last_due = 0;
  int gate_checked = 0;

  function automatic logic [31:0] gate_sample(input int path, input int cycle);
    logic [15:0] i_part;
    logic [15:0] q_part;
    i_part = 16'(5 * cycle + 700 * path - 9000);
    q_part = 16'(4000 - 3 * cycle - 1100 * path);
    return {q_part, i_part};
  endfunction

  // Byte of a STATUS read at position 0 to 12, after six idle bytes
  function automatic logic [7:0] status_read_byte(input int position);
    logic [47:0] body;
    logic [7:0] crc;
    body = {READ_HEADER, ADDR_STATUS, 32'h5AA1_A200};
    if (position < IDLE_RUN)
      return IDLE_BYTE;
    if (position < PACKET_CYCLES - 1)
      return body[8 * (PACKET_CYCLES - 2 - position) +: 8];
    crc = 8'h00;
    for (int index = 5; index >= 0; index--)
      crc = crc8_step(crc, body[8 * index +: 8]);
    return crc;
  endfunction

  // Drive the next edge's inputs, and note the samples that the gate must take there
  task automatic gate_drive(input logic valid, input logic taken, input logic [7:0] user);
    int cycle;
    cycle = segment_cycles + 1;
    in0_tvalid = valid;
    in1_tvalid = valid;
    in0_tuser = user;
    in0_tdata = valid ? gate_sample(0, cycle) : '0;
    in1_tdata = valid ? gate_sample(1, cycle) : '0;
    if (taken) begin
      gate_expected[cycle + LATENCY] = {in1_tdata, in0_tdata};
      gate_last_due = cycle + LATENCY;
    end
  endtask

  // Check the outputs after an edge
  // A taken sample that leaves exactly LATENCY cycles later shows that the gate passed every
  // clk_dfe edge in between.
  task automatic gate_check();
    logic due;
    logic [63:0] sample;
    due = gate_expected.exists(segment_cycles);
    sample = due ? gate_expected[segment_cycles] : '0;
    check(lines + segment_cycles, "main0_tvalid", 32'(due), 32'(main0_tvalid));
    check(lines + segment_cycles, "peak0_tvalid", 32'(due), 32'(peak0_tvalid));
    check(lines + segment_cycles, "main1_tvalid", 32'(due), 32'(main1_tvalid));
    check(lines + segment_cycles, "peak1_tvalid", 32'(due), 32'(peak1_tvalid));
    if (due) begin
      check(lines + segment_cycles, "main0_tdata", unity_main(sample[31:0]), main0_tdata);
      check(lines + segment_cycles, "main1_tdata", unity_main(sample[63:32]), main1_tdata);
      gate_checked++;
    end
  endtask

  task automatic gate_step(input logic valid, input logic taken, input logic [7:0] user);
    gate_drive(valid, taken, user);
    next_cycle();
    gate_check();
  endtask

  // The bench sees CLOCK_ON through STATUS reads, and the gated clock and the discard flag only
  // through the samples that are taken. A clk_frm reset that reached the gate's enable directly
  // would show as CLOCK_ON high in the read taken after the edge that follows the assertion.
  task automatic reset_frm_gate_segment();
    int frm_edge;
    realtime fall_ns;
    realtime lead_ns;
    $display("segment reset_frm_gate: rst_frm_n asserted with the root gate closed");

    // Reset both domains in a transmit slot, with no traffic
    in0_tvalid = 1'b0;
    in1_tvalid = 1'b0;
    in0_tuser = IDLE_BYTE;
    in0_tdata = '0;
    in1_tdata = '0;
    frm_slot_strobe = 1'b0;
    frm_slot_tx = 1'b1;
    rst_dfe_n = 1'b0;
    rst_frm_n = 1'b0;
    pause(FRM_RESET_CYCLES);
    rst_dfe_n = 1'b1;
    rst_frm_n = 1'b1;

    // Send transmit traffic, then a non-transmit strobe
    repeat (FRAME_RATIO)
      gate_step(1'b0, 1'b0, IDLE_BYTE);
    repeat (GATE_TRAFFIC)
      gate_step(1'b1, 1'b1, IDLE_BYTE);
    while (frame_phase != 0)
      gate_step(1'b0, 1'b0, IDLE_BYTE);
    frm_slot_strobe = 1'b1;
    frm_slot_tx = 1'b0;
    gate_step(1'b0, 1'b0, IDLE_BYTE);
    frm_slot_strobe = 1'b0;

    // Wait past the drain test that finds the last sample gone, and read STATUS
    while (segment_cycles < gate_last_due + 2 * FRAME_RATIO)
      gate_step(1'b0, 1'b0, IDLE_BYTE);
    $display("segment reset_frm_gate: drain over at cycle %0d, reading STATUS", segment_cycles);
    for (int position = 0; position < PACKET_CYCLES; position++)
      gate_step(1'b1, 1'b0, status_read_byte(position));
    responses_due.push_back({ADDR_STATUS, 32'h0});

    // Read STATUS again so that its CRC byte is sampled two edges before a clk_frm edge
    while (frame_phase != (2 * FRAME_RATIO - PACKET_CYCLES - 1) % FRAME_RATIO)
      gate_step(1'b0, 1'b0, IDLE_BYTE);
    for (int position = 0; position < PACKET_CYCLES; position++)
      gate_step(1'b1, 1'b0, status_read_byte(position));
    responses_due.push_back({ADDR_STATUS, 32'h0});

    // Assert rst_frm_n just before the next edge, whose value that read takes
    frm_edge = segment_cycles + 2;
    gate_drive(1'b1, 1'b0, status_read_byte(0));
    #(period_ns / 2.0 - FRM_RESET_LEAD_NS);
    rst_frm_n = 1'b0;
    fall_ns = $realtime;
    @(posedge clk_dfe);
    lead_ns = $realtime - fall_ns;
    $display("segment reset_frm_gate: rst_frm_n fell %0.3f ns before edge %0d, clk_frm edge %0d next",
             lead_ns, frm_edge - 1, frm_edge);
    if (lead_ns <= 0.0 || lead_ns > 2.0 * FRM_RESET_LEAD_NS)
      fail($sformatf("rst_frm_n fell %0.3f ns before the clk_dfe edge", lead_ns));
    next_cycle();
    gate_check();

    // Read STATUS in the reset, with samples taken from the edge after frm_edge on
    for (int position = 1; position < PACKET_CYCLES; position++)
      gate_step(1'b1, segment_cycles + 1 > frm_edge, status_read_byte(position));
    responses_due.push_back({ADDR_STATUS, STATUS_CLOCK_ON});

    // Release after the minimum length in a transmit slot, and go on past the reset's end
    while (segment_cycles < frm_edge - 1 + FRM_RESET_CYCLES)
      gate_step(1'b1, 1'b1, IDLE_BYTE);
    rst_frm_n = 1'b1;
    frm_slot_tx = 1'b1;
    repeat (3 * FRAME_RATIO + GATE_AFTER_RELEASE)
      gate_step(1'b1, 1'b1, IDLE_BYTE);

    // Let the samples and the responses leave
    while (segment_cycles <= gate_last_due + FRAME_RATIO)
      gate_step(1'b0, 1'b0, IDLE_BYTE);
    expect_no_responses("at the end of reset_frm_gate");
    $display("segment reset_frm_gate: %0d outputs checked in %0d cycles", gate_checked, segment_cycles);
  endtask

  int total_lines = 0;
  int window_cycles = 0;
  int window_samples = 0;

  // Run the vectors of one test from its own reset
  task automatic run_vectors(input string test, input string cases, input logic first);
    logic [135:0] held;
    logic [3:0] marker;
    logic [3:0] next_marker;
    int wide_peaks [2];

    // Load the vectors of this test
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

    // Hold the first line, which asserts both resets, until clk_frm rises with clk_dfe
    drive(stimulus[0]);
    if (!first) begin
      do
        @(negedge clk_dfe);
      while (frame_phase != 0);
    end

    // Drive before each rising edge and compare after it, both on the falling edge
    held = '0;
    wide_peaks = '{0, 0};
    for (int line = 0; line < lines; line++) begin
      @(negedge clk_dfe);
      marker = stimulus[line][83:80];
      if (expected[line][140])
        compare(line, expected[line]);
      check_flight(line, stimulus[line][74]);

      // Count throughput in the steady window
      if (marker[1]) begin
        window_cycles++;
        window_samples += int'(main0_tvalid) + int'(main1_tvalid);
      end

      // Outputs hold with TVALID low while the clock is stopped
      if (stimulus[line][75] && line > 0) begin
        if (outputs() !== held || main0_tvalid || peak0_tvalid || main1_tvalid || peak1_tvalid)
          flag(line, "outputs moved or valid while the clock is stopped");
      end
      held = outputs();

      // Count the exact peak figure of the wide rotated sample
      if (peak0_tvalid && peak0_tdata === {16'h0000, WIDE_PEAK})
        wide_peaks[0]++;
      if (peak1_tvalid && peak1_tdata === {WIDE_PEAK, 16'h0000})
        wide_peaks[1]++;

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
    total_lines += lines;

    // W_RE 0x6000 on I = 30000 and a gate of 0x4000 give 22500, which a 16-bit operand cannot
    if (test == "drive_width") begin
      $display("test drive_width: peak %0d on %0d lines of path 0 and %0d of path 1",
               WIDE_PEAK, wide_peaks[0], wide_peaks[1]);
      if (wide_peaks[0] < WIDE_PEAK_LINES || wide_peaks[1] < WIDE_PEAK_LINES)
        flag(lines, $sformatf("fewer than %0d outputs of peak %0d", WIDE_PEAK_LINES, WIDE_PEAK));
    end
    $display("test %s: done, %0d mismatches", test, errors);
  endtask

  initial begin : run
    string list;
    string names[$];
    string cases;
    string segment;

    // Run each test of the list in turn
    if (!$value$plusargs("test=%s", list))
      fail("no +test given");
    split_tests(list, names);
    if (names.size() == 0)
      fail("no +test given");
    if (!$value$plusargs("cases=%s", cases))
      cases = "tests/cases";
    foreach (names[index])
      run_vectors(names[index], cases, index == 0);
    lines = total_lines;

    // Procedural segment, if the run asks for one
    if (!$value$plusargs("segment=%s", segment))
      segment = "";
    if (segment == "counters")
      counters_segment();
    else if (segment == "test_mode")
      test_mode_segment();
    else if (segment == "reset_frm_gate")
      reset_frm_gate_segment();
    else if (segment != "")
      fail($sformatf("unknown segment %s", segment));

    // Figures
    if (window_cycles > 0)
      $display("FIGURE samples_per_cycle %0.4f", real'(window_samples) / real'(window_cycles));
    $display("FIGURE cycles %0d", total_lines + segment_cycles);
    if (errors > 0)
      fail($sformatf("%0d mismatches", errors));
    $display("BENCH PASS");
    $finish;
  end

endmodule
