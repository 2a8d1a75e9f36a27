`timescale 1ns/1ps

module rse_lane_tag_tb;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic hit_valid = 1'b0;
  logic hit_ready;
  logic [31:0] hit_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [63:0] res_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  rse dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // LIMITS
  localparam real RESET_NS = 250.0;
  localparam int SWEEP_LIMIT = 1050;
  localparam int RESULT_LATENCY = 352;
  localparam int STALL_LIMIT = 5000;        // core cycles without a transfer on any port
  localparam int APB_WAIT_LIMIT = 250;      // pclk cycles
  localparam real RUN_LIMIT_NS = 400.0e6;   // 65,538 events at 360 cycles take 294 ms
  localparam int ERROR_LIMIT = 10;
  localparam int NOTE_EVERY = 8192;

  // CASE FILE
  localparam logic [3:0] OP_WORD = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd3;
  localparam logic [3:0] OP_BEAT0 = 4'd4;
  localparam logic [3:0] OP_BEAT1 = 4'd5;
  localparam logic [3:0] OP_DRAIN = 4'd6;
  localparam logic [3:0] OP_EMPTY = 4'd7;
  localparam logic [3:0] OP_END = 4'd15;
  localparam logic [31:0] EXPECT_ERROR = 32'hDEAD_BEEF;
  localparam int CASE_WORDS = 4096;
  localparam logic [63:0] CASE_FILL = 64'hFFFF_FFFF_FFFF_FFFF;

  localparam logic [1:0] KIND_HEADER = 2'b01;
  localparam logic [1:0] KIND_TRAILER = 2'b10;

  string case_path = "tests/cases/lane_tag.hex";
  logic [63:0] case_words [CASE_WORDS];

  // MESSAGES
  longint cycle = 0;
  longint last_progress = 0;
  int error_count = 0;
  bit verdict_given = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void error(string text);
    error_count++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (error_count >= ERROR_LIMIT && !verdict_given) begin
      verdict_given = 1'b1;
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  task automatic fatal(string text);
    error_count++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
    if (!verdict_given) begin
      verdict_given = 1'b1;
      $display("BENCH FAIL: %s", text);
    end
    $finish;
    forever
      #1000.0;
  endtask

  function automatic void note(string text);
    $display("NOTE at %0.3f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // CLOCKS
  // 12.475 ns and 40 ns, out of phase from the start.
  initial begin
    forever begin
      #6.237 clk = 1'b1;
      #6.238 clk = 1'b0;
    end
  end

  initial begin
    #17.3;
    forever begin
      #20.0 pclk = 1'b1;
      #20.0 pclk = 1'b0;
    end
  end

  // EXPECTED RESULTS
  typedef struct {
    logic [63:0] beat0;
    logic [63:0] beat1;
    bit have0;
    bit have1;
  } expected_t;

  expected_t expected_q[$];
  longint trailer_q[$];       // accept cycles of the trailers that closed an event
  bit event_open = 1'b0;
  bit beat0_taken = 1'b0;
  logic [63:0] beat0_data = '0;
  longint results_done = 0;

  function automatic string decoded(logic [125:0] record);
    string text;
    text = $sformatf("event 0x%04h, %0d rings, end reason %0d, flags %b", record[125:110], record[109:107],
                     record[101:100], record[106:103]);
    for (int k = 0; k < int'(record[109:107]) && k < 4; k++)
      text = {text, $sformatf(", ring %0d (sums %0d %0d, bin %0d, %0d in time)", k, record[99 - 25 * k -: 6],
                              record[93 - 25 * k -: 6], record[87 - 25 * k -: 6], record[81 - 25 * k -: 7])};
    return text;
  endfunction

  // HIT PORT MONITOR
  always @(posedge clk) begin
    if (hit_valid && hit_ready) begin
      last_progress = cycle;
      if (hit_data[31:30] == KIND_HEADER) begin
        if (event_open)
          error("a header arrives while an event is open");
        event_open = 1'b1;
      end else if (hit_data[31:30] == KIND_TRAILER && event_open) begin
        event_open = 1'b0;
        trailer_q.push_back(cycle);
      end
    end
  end

  // RESULT PORT MONITOR
  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      last_progress = cycle;
      if (!beat0_taken) begin
        if (res_data[63] !== 1'b1)
          error($sformatf("beat 0 expected, got %h", res_data));
        if (trailer_q.size() == 0)
          error("a result with no event closed before it");
        else if (cycle - trailer_q[0] != RESULT_LATENCY)
          error($sformatf("beat 0 taken %0d cycles after its trailer", cycle - trailer_q[0]));
        beat0_taken = 1'b1;
        beat0_data = res_data;
      end else begin
        beat0_taken = 1'b0;
        if (trailer_q.size() != 0)
          void'(trailer_q.pop_front());
        if (expected_q.size() == 0 || !expected_q[0].have0 || !expected_q[0].have1) begin
          error($sformatf("result with none expected: %s", decoded({beat0_data[62:0], res_data[62:0]})));
        end else begin
          if (res_data[63] !== 1'b0)
            error($sformatf("beat 1 expected, got %h", res_data));
          if (beat0_data !== expected_q[0].beat0 || res_data !== expected_q[0].beat1)
            error($sformatf("result %0d is %s; expected %s", results_done,
                            decoded({beat0_data[62:0], res_data[62:0]}),
                            decoded({expected_q[0].beat0[62:0], expected_q[0].beat1[62:0]})));
          void'(expected_q.pop_front());
        end
        results_done++;
      end
    end
  end

  // WATCHDOG
  initial begin
    forever begin
      #(100000.0);
      if ($realtime > RUN_LIMIT_NS)
        fatal("watchdog: the run exceeds its time limit");
      if (rst_n && cycle - last_progress > STALL_LIMIT)
        fatal($sformatf("watchdog: no transfer on any port for %0d cycles", cycle - last_progress));
    end
  end

  // HIT DRIVER
  // Words are driven and hit_ready is sampled at falling edges, half a cycle from the
  // edge that takes them.
  real hit_drive_time = -1.0;

  task automatic hit_slot();
    if ($realtime != hit_drive_time)
      @(negedge clk);
    hit_drive_time = $realtime;
  endtask

  task automatic offer_word(int idle, logic [31:0] word);
    bit taken;
    hit_slot();
    if (idle != 0) begin
      hit_valid = 1'b0;
      repeat (idle) @(negedge clk);
    end
    hit_valid = 1'b1;
    hit_data = word;
    forever begin
      taken = hit_ready === 1'b1;
      @(negedge clk);
      if (taken)
        break;
    end
    hit_drive_time = $realtime;
    hit_valid = 1'b0;
  endtask

  function automatic void expect_beat(bit second, logic [63:0] beat);
    expected_t entry;
    if (expected_q.size() == 0 || expected_q[expected_q.size() - 1].have1) begin
      entry = '{default: '0};
      expected_q.push_back(entry);
    end
    if (second) begin
      expected_q[expected_q.size() - 1].beat1 = beat;
      expected_q[expected_q.size() - 1].have1 = 1'b1;
    end else begin
      expected_q[expected_q.size() - 1].beat0 = beat;
      expected_q[expected_q.size() - 1].have0 = 1'b1;
    end
  endfunction

  // An empty event gives a result with its number and nothing else.
  task automatic empty_events(logic [15:0] first, logic [7:0] time_stamp, int count);
    logic [15:0] number;
    for (int i = 0; i < count; i++) begin
      number = first + 16'(i);
      offer_word(0, {2'b01, number, time_stamp, 6'd0});
      offer_word(0, {2'b10, 30'd0});
      expect_beat(1'b0, {1'b1, number, 47'd0});
      expect_beat(1'b1, 64'd0);
      if ((i + 1) % NOTE_EVERY == 0)
        note($sformatf("%0d of %0d empty events, %0d results checked", i + 1, count, results_done));
    end
  endtask

  task automatic drain();
    @(negedge clk);
    while (trailer_q.size() != 0 || beat0_taken)
      @(negedge clk);
    if (expected_q.size() != 0)
      error($sformatf("%0d results expected that never came", expected_q.size()));
    expected_q.delete();
  endtask

  // APB MASTER
  // Driven at falling edges of pclk; apb_pready is a flip-flop output, so it is sampled
  // there too.
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] rdata,
                            output bit failed);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'd0;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (apb_pready !== 1'b1) begin
      @(negedge pclk);
      waited++;
      if (waited > APB_WAIT_LIMIT)
        fatal($sformatf("APB access to 0x%03h has no apb_pready after %0d cycles", address, waited));
    end
    rdata = apb_prdata;
    failed = apb_pslverr === 1'b1;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    last_progress = cycle;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit failed;
    apb_access(1'b1, address, data, rdata, failed);
    if (failed)
      error($sformatf("write of %h to 0x%03h ends with apb_pslverr", data, address));
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] expected);
    logic [31:0] rdata;
    bit failed;
    apb_access(1'b0, address, '0, rdata, failed);
    if (expected == EXPECT_ERROR) begin
      if (!failed)
        error($sformatf("read of 0x%03h ends without apb_pslverr", address));
    end else if (failed) begin
      error($sformatf("read of 0x%03h ends with apb_pslverr", address));
    end else if (rdata !== expected) begin
      error($sformatf("read of 0x%03h gives %h, expected %h", address, rdata, expected));
    end
  endtask

  // CASE PLAYER
  task automatic run_case();
    int fd;
    int index;
    logic [63:0] operation;
    fd = $fopen(case_path, "r");
    if (fd == 0)
      fatal($sformatf("case file %s is missing", case_path));
    $fclose(fd);
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = CASE_FILL;
    $readmemh(case_path, case_words);
    if (case_words[0] === CASE_FILL)
      fatal($sformatf("case file %s is empty", case_path));
    index = 0;
    forever begin
      if (index >= CASE_WORDS || case_words[index] === CASE_FILL)
        fatal($sformatf("case file %s ends without an end line", case_path));
      operation = case_words[index];
      index++;
      case (operation[63:60])
        OP_WORD: offer_word(int'(operation[59:32]), operation[31:0]);
        OP_WRITE: apb_write(operation[43:32], operation[31:0]);
        OP_READ: apb_check(operation[43:32], operation[31:0]);
        OP_BEAT0, OP_BEAT1: begin
          expect_beat(operation[63:60] == OP_BEAT1, case_words[index]);
          index++;
        end
        OP_DRAIN: drain();
        OP_EMPTY: empty_events(operation[47:32], operation[55:48], int'(operation[31:0]));
        OP_END: break;
        default: fatal($sformatf("case file %s has operation %0d on line %0d", case_path, operation[63:60], index));
      endcase
    end
    drain();
  endtask

  // RUN
  initial begin : main
    void'($value$plusargs("case=%s", case_path));
    note($sformatf("case %s", case_path));

    // both resets, then the sweep
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    last_progress = cycle;
    while (hit_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - last_progress > SWEEP_LIMIT + 8)
        fatal("hit_ready stays low after the sweep");
    end
    note("sweep ended");

    run_case();
    note($sformatf("%0d results checked", results_done));
    if (results_done == 0)
      error("no result was checked");
    if (!verdict_given) begin
      verdict_given = 1'b1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
