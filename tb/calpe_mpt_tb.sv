module calpe_mpt_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // SIZES AND LIMITS
  localparam int STIM_DEPTH = 1 << 17;
  localparam int SUM_DEPTH = 1 << 17;
  localparam int STEER_DEPTH = 1 << 10;
  localparam int OPS_DEPTH = 1 << 12;
  localparam int RESET_CYCLES = 20;
  localparam int BINS = 1024;
  localparam int PITCH = 1152;               // one symbol and its gap at the full rate
  localparam int CLEAR_CYCLES = 256;         // estimate memory clear after a compute reset
  localparam int LATENCY_LIMIT = 1202;
  localparam int SHOWN_ERRORS = 10;
  localparam int ACCESS_TIMEOUT = 400;       // hclk cycles
  localparam int IRQ_CYCLES = 12;            // hclk cycles for irq to follow a register change
  localparam int COUNT_WINDOW = 1300;        // clk cycles for an injected error to be found
  localparam int DIRECTED_CYCLES = 80000;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_OFFSET = 1.13;        // not a multiple of the clk period
  localparam real FLAG_ASSERT = 10.0;        // ns from rst_n falling until the slave must answer ERROR
  localparam real FLAG_RELEASE = 60.0;       // ns from rst_n rising until the slave must answer OKAY again
  localparam real PHASE_CLK_PERIOD = 0.94;   // reset_phase's clocks (section RESET PHASE)
  localparam real PHASE_HCLK_PERIOD = 2.1;
  localparam real PHASE_HCLK_OFFSET = 1.135;
  localparam int MIN_WAITS = 5;              // wait states of one round trip through the bridge

  // OPERATION KINDS
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_COMPUTE_RESET = 8'h03;
  localparam logic [7:0] OP_FABRIC_RESET = 8'h04;
  localparam logic [7:0] OP_END = 8'hFF;

  // AHB CODES
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_PRBS_SEED = 12'h010;
  localparam logic [11:0] REG_PILOT_PHASE = 12'h014;
  localparam logic [11:0] REG_LOOP_KP = 12'h018;
  localparam logic [11:0] REG_LOOP_KI = 12'h01C;
  localparam logic [11:0] REG_POWER_MIN = 12'h020;
  localparam logic [11:0] REG_SLOPE_AZ = 12'h024;
  localparam logic [11:0] REG_SLOPE_EL = 12'h028;
  localparam logic [11:0] REG_INTEG_AZ = 12'h02C;
  localparam logic [11:0] REG_INTEG_EL = 12'h030;
  localparam logic [11:0] REG_ERROR_AZ = 12'h034;
  localparam logic [11:0] REG_ERROR_EL = 12'h038;
  localparam logic [11:0] REG_SYMBOL_COUNT = 12'h03C;
  localparam logic [11:0] REG_DROP_COUNT = 12'h040;
  localparam logic [11:0] REG_LOW_POWER_COUNT = 12'h044;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h048;
  localparam logic [11:0] REG_ECC_UNCORRECTABLE = 12'h04C;
  localparam logic [11:0] REG_ECC_INJECT = 12'h050;
  localparam int REGISTERS = 21;
  localparam logic [31:0] ID_VALUE = 32'h4D50_5402;
  localparam logic [31:0] WARM_UP_BIT = 32'h0000_0100;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [107:0] stream_line = '0;          // quadrant q in [27*q +: 27] = {valid, first, last, data}
  logic         sum_valid;
  logic         sum_first;
  logic         sum_last;
  logic [31:0]  sum_data;
  logic         steer_valid;
  logic [19:0]  steer_az;
  logic [19:0]  steer_el;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = HTRANS_IDLE;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = HSIZE_WORD;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_out;

  // Single-slave system: the slave's own hreadyout closes the bus.
  assign hready = hreadyout;

  calpe_mpt dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fft0_valid  (stream_line[26]),
    .fft0_first  (stream_line[25]),
    .fft0_last   (stream_line[24]),
    .fft0_data   (stream_line[23:0]),
    .fft1_valid  (stream_line[53]),
    .fft1_first  (stream_line[52]),
    .fft1_last   (stream_line[51]),
    .fft1_data   (stream_line[50:27]),
    .fft2_valid  (stream_line[80]),
    .fft2_first  (stream_line[79]),
    .fft2_last   (stream_line[78]),
    .fft2_data   (stream_line[77:54]),
    .fft3_valid  (stream_line[107]),
    .fft3_first  (stream_line[106]),
    .fft3_last   (stream_line[105]),
    .fft3_data   (stream_line[104:81]),
    .sum_valid   (sum_valid),
    .sum_first   (sum_first),
    .sum_last    (sum_last),
    .sum_data    (sum_data),
    .steer_valid (steer_valid),
    .steer_az    (steer_az),
    .steer_el    (steer_el),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (9'b0),
    .scan_out    (scan_out)
  );

  // CASE FILES
  // Every memory is four bits wider than its lines and is filled with ones first, so the top
  // nibble tells the lines that $readmemh loaded from the rest.
  logic [111:0] stim_mem [STIM_DEPTH];
  logic [91:0]  ops_mem [OPS_DEPTH];
  logic [35:0]  sum_mem [SUM_DEPTH];
  logic [75:0]  steer_mem [STEER_DEPTH];
  logic [35:0]  count_mem [2];

  string test_name = "";
  string case_root = "tests/cases";
  real   period_ns = 0.94118;
  real   hclk_ns = 2.5;
  bit    case_loaded = 1'b0;
  int    stim_lines = 0;
  int    op_count = 0;
  int    end_cycle = 0;
  int    symbols_expected = 0;
  int    sum_expected = 0;

  // RESULTS
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("MISMATCH %s", text);
    end
  endfunction

  function automatic void note(string text);
    $display("INFO %s", text);
  endfunction

  function automatic real read_period();
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      return text.atoreal();
    end
    return 0.94118;
  endfunction

  // reset_phase takes its own clocks, or those of +clk_ns and +hclk_ns
  function automatic bit reset_phase_run();
    string name;
    return $value$plusargs("test=%s", name) && name == "reset_phase";
  endfunction

  function automatic real clk_period();
    string text;
    if (reset_phase_run() && $value$plusargs("clk_ns=%s", text)) return text.atoreal();
    return reset_phase_run() ? PHASE_CLK_PERIOD : read_period();
  endfunction

  function automatic real hclk_period();
    string text;
    if (reset_phase_run() && $value$plusargs("hclk_ns=%s", text)) return text.atoreal();
    return reset_phase_run() ? PHASE_HCLK_PERIOD : HCLK_PERIOD;
  endfunction

  function automatic bit file_present(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic logic [31:0] op_cycle(int index);
    return ops_mem[index][87:56];
  endfunction

  function automatic logic [7:0] op_kind(int index);
    return ops_mem[index][55:48];
  endfunction

  function automatic logic [15:0] op_address(int index);
    return ops_mem[index][47:32];
  endfunction

  function automatic logic [31:0] op_data(int index);
    return ops_mem[index][31:0];
  endfunction

  // LOAD
  task automatic load_case();
    string folder;
    string names [5] = '{"stim.hex", "ops.hex", "expect_sum.hex", "expect_steer.hex", "expect_count.hex"};
    bit missing = 1'b0;
    int sum_lines;
    int steer_lines;
    int previous_cycle;

    folder = {case_root, "/", test_name};
    foreach (names[i]) begin
      if (!file_present({folder, "/", names[i]})) begin
        fail($sformatf("case file %s/%s is missing", folder, names[i]));
        missing = 1'b1;
      end
    end
    if (missing) begin
      return;
    end

    foreach (stim_mem[i]) stim_mem[i] = '1;
    foreach (ops_mem[i]) ops_mem[i] = '1;
    foreach (sum_mem[i]) sum_mem[i] = '1;
    foreach (steer_mem[i]) steer_mem[i] = '1;
    foreach (count_mem[i]) count_mem[i] = '1;
    $readmemh({folder, "/stim.hex"}, stim_mem);
    $readmemh({folder, "/ops.hex"}, ops_mem);
    $readmemh({folder, "/expect_sum.hex"}, sum_mem);
    $readmemh({folder, "/expect_steer.hex"}, steer_mem);
    $readmemh({folder, "/expect_count.hex"}, count_mem);

    // Line counts
    while (stim_lines < STIM_DEPTH && stim_mem[stim_lines][111:108] == 4'h0) stim_lines++;
    sum_lines = 0;
    while (sum_lines < SUM_DEPTH && sum_mem[sum_lines][35:32] == 4'h0) sum_lines++;
    steer_lines = 0;
    while (steer_lines < STEER_DEPTH && steer_mem[steer_lines][75:72] == 4'h0) steer_lines++;
    if (count_mem[0][35:32] != 4'h0) begin
      fail("expect_count.hex holds no count");
      return;
    end
    symbols_expected = int'(count_mem[0][31:0]);
    sum_expected = symbols_expected * BINS;
    if (sum_lines != sum_expected || steer_lines != symbols_expected) begin
      fail($sformatf("%0d symbols expected, but expect_sum.hex has %0d lines and expect_steer.hex %0d",
                     symbols_expected, sum_lines, steer_lines));
    end

    // Operations up to the end marker
    op_count = 0;
    previous_cycle = 0;
    while (op_count < OPS_DEPTH && ops_mem[op_count][91:88] == 4'h0) begin
      if (int'(op_cycle(op_count)) < previous_cycle) begin
        fail($sformatf("ops.hex line %0d is out of cycle order", op_count + 1));
      end
      previous_cycle = int'(op_cycle(op_count));
      if (op_kind(op_count) == OP_END) begin
        end_cycle = int'(op_cycle(op_count));
        break;
      end
      if (!(op_kind(op_count) inside {OP_WRITE, OP_READ, OP_COMPUTE_RESET, OP_FABRIC_RESET})) begin
        fail($sformatf("ops.hex line %0d has the unknown kind %02h", op_count + 1, op_kind(op_count)));
      end
      if (op_kind(op_count) inside {OP_WRITE, OP_READ} && op_address(op_count) > 16'h0FFF) begin
        fail($sformatf("ops.hex line %0d addresses %04h, beyond haddr", op_count + 1, op_address(op_count)));
      end
      op_count++;
    end
    if (op_count >= OPS_DEPTH || op_kind(op_count) != OP_END) begin
      fail("ops.hex has no end marker");
      return;
    end

    note($sformatf("case %s: %0d cycles, %0d stimulus lines, %0d operations, %0d symbols",
                   test_name, end_cycle, stim_lines, op_count, symbols_expected));
    case_loaded = 1'b1;
  endtask

  // CLOCKS
  // Each edge is placed from its own index, so the ps rounding does not build up.
  initial begin : clk_source
    longint edge_index;
    real half;
    edge_index = 0;
    half = clk_period() / 2.0;
    forever begin
      edge_index++;
      #(edge_index * half - $realtime);
      clk = ~clk;
    end
  end

  initial begin : hclk_source
    real half;
    half = hclk_period() / 2.0;
    #(reset_phase_run() ? PHASE_HCLK_OFFSET : HCLK_OFFSET);
    forever begin
      #(half);
      hclk = ~hclk;
    end
  end

  // EDGE COUNTERS
  int  cycle_now = -(RESET_CYCLES + 1);      // latest clk edge; cycle 0 is the first edge with rst_n high
  bit  rst_low_at_edge = 1'b1;
  int  hcycle_now = 0;
  bit  hresetn_low_at_edge = 1'b1;
  real rst_fall_time = 0.0;
  real rst_rise_time = 0.0;
  int  rst_fall_edge = 0;                    // hcycle_now when rst_n fell and rose
  int  rst_rise_edge = 0;
  real clk_rise_time = 0.0;
  real hclk_rise_time = 0.0;

  always @(posedge clk) begin
    cycle_now++;
    rst_low_at_edge = !rst_n;
    clk_rise_time = $realtime;
  end

  int fabric_reset_edges = 0;
  int fabric_release_edge = 0;               // first hclk edge with hresetn high after a fabric reset
  bit fabric_probe_due = 1'b0;               // set at each release, cleared by the next OKAY
  bit compute_probe_due = 1'b0;

  always @(posedge hclk) begin
    hcycle_now++;
    hclk_rise_time = $realtime;
    if (hresetn && hresetn_low_at_edge) begin
      fabric_release_edge = hcycle_now;
      fabric_probe_due = 1'b1;
    end
    hresetn_low_at_edge = !hresetn;
    if (!hresetn) begin
      fabric_reset_edges++;
    end
  end

  always @(negedge rst_n) begin
    rst_fall_time = $realtime;
    rst_fall_edge = hcycle_now;
  end

  always @(posedge rst_n) begin
    rst_rise_time = $realtime;
    rst_rise_edge = hcycle_now;
    compute_probe_due = 1'b1;
  end

  // STREAM STATE
  int offered [4] = '{0, 0, 0, 0};
  int delivered = 0;
  int sum_index = 0;
  int steer_index = 0;
  int sum_first_seen = 0;
  int sum_first_cycle = 0;
  int sum_last_seen = 0;
  int sum_last_cycle = 0;
  int sum_allowed_from = 0;
  int latency_max = 0;
  int latency_min = 0;
  bit in_compute_reset = 1'b0;
  bit steer_blocked = 1'b1;
  bit steer_valid_before = 1'b0;
  bit gap_reported = 1'b0;
  bit surplus_reported = 1'b0;
  bit vectors_done = 1'b0;
  bit model_ops_done = 1'b0;
  logic [19:0] held_az = '0;
  logic [19:0] held_el = '0;

  // Symbols of the bench's own, played after the case with constant bins, so that the loop
  // keeps updating. Their sum beam is checked for framing only.
  localparam logic [23:0] OWN_BIN = {12'd400, 12'd300};
  int own_start = 0;
  int own_symbols = 0;
  logic [19:0] own_az = '0;
  logic [19:0] own_el = '0;

  // Line c is driven after edge c - 1 and sampled at edge c. Outputs seen here are sampled
  // at edge c too, which is the cycle that latency and the end marker count in.
  always @(negedge clk) begin
    int cycle;
    cycle = cycle_now + 1;
    if (case_loaded) begin
      drive_stream(cycle);
      if (cycle >= 3 - RESET_CYCLES) begin
        check_stream_outputs(cycle);
      end
      if (cycle == end_cycle) begin
        close_vectors();
      end
    end
  end

  function automatic void drive_stream(int cycle);
    logic [107:0] line;
    line = '0;
    if (cycle >= 0 && cycle < stim_lines && cycle < end_cycle) begin
      line = stim_mem[cycle][107:0];
    end
    if (own_symbols > 0 && cycle >= own_start && (cycle - own_start) / PITCH < own_symbols
        && (cycle - own_start) % PITCH < BINS) begin
      for (int q = 0; q < 4; q++) begin
        line[27 * q +: 27] = {1'b1, (cycle - own_start) % PITCH == 0, (cycle - own_start) % PITCH == BINS - 1,
                              OWN_BIN};
      end
    end
    stream_line = line;
    for (int q = 0; q < 4; q++) begin
      if (line[27 * q + 26]) begin
        offered[q]++;
      end
    end
  endfunction

  function automatic void check_stream_outputs(int cycle);
    if ($isunknown({sum_valid, steer_valid})) begin
      fail($sformatf("cycle %0d: sum_valid %b steer_valid %b unknown", cycle, sum_valid, steer_valid));
    end

    // Compute reset: outputs quiet, a symbol in flight is lost
    if (rst_low_at_edge) begin
      if (sum_valid || sum_first || sum_last || sum_data != '0 || steer_valid) begin
        fail($sformatf("cycle %0d: sum or steering output active during compute reset", cycle));
      end
      if (!in_compute_reset && sum_index != steer_index * BINS) begin
        note($sformatf("cycle %0d: compute reset drops played symbol %0d after %0d of its bins",
                       cycle, steer_index, sum_index - steer_index * BINS));
        sum_index = steer_index * BINS;
      end
      in_compute_reset = 1'b1;
      steer_blocked = 1'b1;
      gap_reported = 1'b0;
      steer_valid_before = 1'b0;
      held_az = steer_az;
      held_el = steer_el;
      return;
    end
    if (in_compute_reset) begin
      in_compute_reset = 1'b0;
      sum_allowed_from = cycle + CLEAR_CYCLES + BINS;
    end

    check_sum(cycle);
    check_steer(cycle);
  endfunction

  function automatic void check_sum(int cycle);
    int bin;
    logic [31:0] expected;

    if (!sum_valid) begin
      if (sum_first || sum_last || sum_data != '0) begin
        fail($sformatf("cycle %0d: sum_first %b sum_last %b sum_data %h while sum_valid is low",
                       cycle, sum_first, sum_last, sum_data));
      end
      if (sum_index % BINS != 0 && !gap_reported) begin
        fail($sformatf("cycle %0d: sum_valid falls after %0d bins of symbol %0d", cycle, sum_index % BINS,
                       sum_index / BINS));
        gap_reported = 1'b1;
      end
      return;
    end

    if ($isunknown({sum_first, sum_last, sum_data})) begin
      fail($sformatf("cycle %0d: sum output unknown", cycle));
    end
    if (cycle < sum_allowed_from) begin
      fail($sformatf("cycle %0d: sum_valid only %0d cycles after a compute reset", cycle,
                     cycle - sum_allowed_from + CLEAR_CYCLES + BINS));
    end
    if (sum_index < sum_expected) begin
      bin = sum_index % BINS;
      expected = sum_mem[sum_index][31:0];
      if (sum_data !== expected || sum_first !== (bin == 0) || sum_last !== (bin == BINS - 1)) begin
        fail($sformatf("cycle %0d: symbol %0d bin %0d expected data %h first %0d last %0d, seen %h %b %b",
                       cycle, sum_index / BINS, bin, expected, bin == 0, bin == BINS - 1, sum_data, sum_first,
                       sum_last));
      end
    end else if (sum_index < sum_expected + own_symbols * BINS) begin
      bin = sum_index % BINS;
      if (sum_first !== (bin == 0) || sum_last !== (bin == BINS - 1)) begin
        fail($sformatf("cycle %0d: own symbol %0d bin %0d seen with first %b last %b", cycle,
                       sum_index / BINS - symbols_expected, bin, sum_first, sum_last));
      end
    end else if (!surplus_reported) begin
      fail($sformatf("cycle %0d: sum_valid beyond the %0d expected symbols", cycle, symbols_expected));
      surplus_reported = 1'b1;
    end

    sum_index++;
    if (!vectors_done) begin
      delivered++;
    end
    if (sum_first) begin
      sum_first_seen++;
      sum_first_cycle = cycle;
    end
    if (sum_last) begin
      sum_last_seen++;
      sum_last_cycle = cycle;
      steer_blocked = 1'b0;
    end
  endfunction

  function automatic void check_steer(int cycle);
    logic [31:0] last_cycle;
    logic [19:0] expected_az;
    logic [19:0] expected_el;
    int latency;

    if (!steer_valid) begin
      if (steer_az !== held_az || steer_el !== held_el) begin
        fail($sformatf("cycle %0d: steer_az/steer_el changed from %h/%h to %h/%h without steer_valid",
                       cycle, held_az, held_el, steer_az, steer_el));
      end
      held_az = steer_az;
      held_el = steer_el;
      steer_valid_before = 1'b0;
      return;
    end

    if ($isunknown({steer_az, steer_el})) begin
      fail($sformatf("cycle %0d: steering output unknown", cycle));
    end
    if (steer_valid_before) begin
      fail($sformatf("cycle %0d: steer_valid high for more than one cycle", cycle));
    end
    if (steer_blocked) begin
      fail($sformatf("cycle %0d: steer_valid after a compute reset before a symbol was played", cycle));
    end
    if (steer_index < symbols_expected) begin
      {last_cycle, expected_az, expected_el} = steer_mem[steer_index][71:0];
      latency = cycle - int'(last_cycle);
      if (steer_az !== expected_az || steer_el !== expected_el) begin
        fail($sformatf("cycle %0d: steering of symbol %0d expected az %h el %h, seen %h %h",
                       cycle, steer_index, expected_az, expected_el, steer_az, steer_el));
      end
      if (latency <= 0 || latency > LATENCY_LIMIT) begin
        fail($sformatf("cycle %0d: steering of symbol %0d comes %0d cycles after its last bin (cycle %0d)",
                       cycle, steer_index, latency, last_cycle));
      end
      if (steer_index == 0 || latency > latency_max) latency_max = latency;
      if (steer_index == 0 || latency < latency_min) latency_min = latency;
    end else if (steer_index < symbols_expected + own_symbols) begin
      latency = cycle - (own_start + (steer_index - symbols_expected) * PITCH + BINS - 1);
      if (steer_az !== own_az || steer_el !== own_el) begin
        fail($sformatf("cycle %0d: steering of own symbol %0d expected az %h el %h, seen %h %h", cycle,
                       steer_index - symbols_expected, own_az, own_el, steer_az, steer_el));
      end
      if (latency <= 0 || latency > LATENCY_LIMIT) begin
        fail($sformatf("cycle %0d: steering of own symbol %0d comes %0d cycles after its last bin", cycle,
                       steer_index - symbols_expected, latency));
      end
    end else begin
      fail($sformatf("cycle %0d: steer_valid beyond the %0d expected symbols", cycle, symbols_expected));
    end
    steer_index++;
    held_az = steer_az;
    held_el = steer_el;
    steer_valid_before = 1'b1;
  endfunction

  function automatic void close_vectors();
    if (sum_index != sum_expected) begin
      fail($sformatf("end marker at cycle %0d: %0d of %0d sum bins delivered", end_cycle, sum_index, sum_expected));
    end
    if (steer_index != symbols_expected) begin
      fail($sformatf("end marker at cycle %0d: %0d of %0d steering updates delivered", end_cycle, steer_index,
                     symbols_expected));
    end
    if (!model_ops_done) begin
      fail($sformatf("end marker at cycle %0d: register operations of the case still pending", end_cycle));
    end
    vectors_done = 1'b1;
  endfunction

  // FABRIC OUTPUT CHECKS
  // Outputs seen at a falling hclk edge are the ones the next rising edge samples.
  always @(negedge hclk) begin
    if (hcycle_now >= 3) begin
      if ($isunknown({hreadyout, hresp, irq})) begin
        fail($sformatf("hclk %0d: hreadyout %b hresp %b irq %b unknown", hcycle_now, hreadyout, hresp, irq));
      end
      if (hresetn_low_at_edge && (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0)) begin
        fail($sformatf("hclk %0d: during hresetn hreadyout %b hresp %b irq %b", hcycle_now, hreadyout, hresp,
                       irq));
      end
    end
  end

  // AHB MASTER
  typedef struct {
    bit          error;
    bit          aborted;        // hresetn came before the response
    bit          timeout;
    bit          reset_during;   // rst_n was low at some time during the transfer
    bit          after_release;  // started shortly after rst_n rose
    logic [31:0] rdata;
    real         start_time;
    real         end_time;
    int          waits;          // data-phase cycles with hreadyout low before an OKAY
    int          address_edge;   // hcycle_now after the edge that takes the address phase
    int          end_edge;       // hcycle_now after the edge that raises hreadyout for the last time
    int          start_cycle;    // cycle_now when the address is driven
  } ahb_result_t;

  int accepted_count = 0;      // address phases taken, for resets timed on an access

  function automatic bit mapped(logic [11:0] address);
    return address[1:0] == 2'b00 && address <= REG_ECC_INJECT;
  endfunction

  function automatic string access_text(bit write, logic [11:0] address, logic [31:0] data);
    return write ? $sformatf("write %h to %03h", data, address) : $sformatf("read of %03h", address);
  endfunction

  // WAIT STATES
  // An OKAY access is held to a row of the wait-state table only when it meets the row's
  // condition exactly. Accesses cut by a reset, the first one after both resets together and
  // polls in test_mode, where the compute-in-reset flag is not stretched, are only counted.
  localparam int IDLE_WAITS_MIN = 5;         // address phase after an idle bus
  localparam int IDLE_WAITS_MAX = 6;
  localparam int BACK_WAITS_MIN = 6;         // address phase in the cycle that completes an OKAY
  localparam int BACK_WAITS_MAX = 7;
  localparam int FABRIC_WAITS_MIN = 15;      // first access after a fabric reset
  localparam int FABRIC_WAITS_MAX = 16;
  localparam int POLL_WAITS_MIN = 13;        // first OKAY polled from the release of rst_n
  localparam int POLL_WAITS_MAX = 15;
  localparam int SHORT_POLL_WAITS_MAX = 16;  // the same after a pulse shorter than one hclk cycle
  localparam int PROBE_WAITS_MAX = 16;       // any other access after a reset
  localparam int UPDATE_WAITS = 2;           // a loop update holding the loop filter's read port
  localparam int UPDATE_CYCLES = 40;         // clk cycles after a sum_last, with margin over the update's 32
  localparam int NO_BOUND = -1;

  typedef enum int {BUS_NONE, BUS_OKAY, BUS_REFUSED, BUS_RESET_ERROR, BUS_ABORTED} bus_outcome_t;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    ahb_result_t result;
  } transfer_t;

  // Transfers are judged by a process of their own, because the bus tasks are expanded at every
  // call and the judgement would otherwise be compiled over a hundred times.
  transfer_t    finished [$];
  event         transfer_finished;

  bus_outcome_t bus_last = BUS_NONE;
  int           bus_end_edge = 0;
  int           poll_accesses = 0;           // accesses taken since rst_n rose
  bit           poll_back_to_back = 1'b0;
  bit           poll_test_mode = 1'b0;

  string wait_rows [$];                      // in order of first use
  int    wait_count [string];
  int    wait_min [string];
  int    wait_max [string];
  int    wait_low [string];
  int    wait_high [string];                 // NO_BOUND for accesses that meet no row

  always @(posedge rst_n) begin
    poll_accesses = 0;
    poll_back_to_back = 1'b1;
    poll_test_mode = test_mode;
  end

  function automatic bit state_word(logic [11:0] address);
    return address inside {REG_SLOPE_AZ, REG_SLOPE_EL, REG_INTEG_AZ, REG_INTEG_EL};
  endfunction

  function automatic void count_waits(string row, int low, int high, int waits);
    if (!wait_count.exists(row)) begin
      wait_rows.push_back(row);
      wait_count[row] = 0;
      wait_min[row] = waits;
      wait_max[row] = waits;
      wait_low[row] = low;
      wait_high[row] = high;
    end
    wait_count[row]++;
    if (waits < wait_min[row]) wait_min[row] = waits;
    if (waits > wait_max[row]) wait_max[row] = waits;
  endfunction

  function automatic void judge_waits(transfer_t transfer);
    bit          write;
    logic [11:0] address;
    ahb_result_t result;
    bit          cut;
    bit          long_pulse;
    bit          update_near;
    int          low;
    int          high;
    string       row;

    write = transfer.write;
    address = transfer.address;
    result = transfer.result;

    // Polls from the compute release: every access taken after rst_n rises follows the previous
    // response at once. The first may instead come at the first or second hclk edge after the
    // rise, since the master drives on the falling edge.
    if (compute_probe_due && result.address_edge > rst_rise_edge) begin
      poll_back_to_back = (poll_accesses == 0 || poll_back_to_back)
                          && (result.address_edge == bus_end_edge + 1
                              || (poll_accesses == 0 && result.address_edge <= rst_rise_edge + 2));
      poll_accesses++;
      poll_test_mode |= test_mode;
    end

    cut = result.aborted || result.reset_during || rst_rise_time > result.start_time;
    if (result.error || result.aborted || result.timeout) begin
      bus_last = result.aborted ? BUS_ABORTED : result.timeout ? BUS_NONE
                 : mapped(address) && transfer.size == HSIZE_WORD ? BUS_RESET_ERROR : BUS_REFUSED;
      bus_end_edge = result.end_edge;
      return;
    end

    // Row of the table
    low = 0;
    high = NO_BOUND;
    long_pulse = rst_rise_time - rst_fall_time >= hclk_ns;
    if (cut) begin
      row = "no row, reset during the access";
    end else if (compute_probe_due && fabric_probe_due) begin
      row = "no row, first OKAY after both resets";
    end else if (fabric_probe_due && result.address_edge == fabric_release_edge) begin
      row = "first access after a fabric reset";
      low = FABRIC_WAITS_MIN;
      high = FABRIC_WAITS_MAX;
    end else if (compute_probe_due && poll_test_mode) begin
      row = "no row, first OKAY after a compute reset in test_mode";
    end else if (compute_probe_due && poll_back_to_back) begin
      row = long_pulse ? "first OKAY polled from the release of rst_n, low for 2.5 ns or more"
            : "first OKAY polled from the release of rst_n, low for less than 2.5 ns";
      low = POLL_WAITS_MIN;
      high = long_pulse ? POLL_WAITS_MAX : SHORT_POLL_WAITS_MAX;
    end else if (compute_probe_due || fabric_probe_due) begin
      row = "other first OKAY after a reset";
      high = PROBE_WAITS_MAX;
    end else if (bus_last == BUS_OKAY && result.address_edge == bus_end_edge + 1) begin
      row = "address phase in the cycle that completes an OKAY";
      low = BACK_WAITS_MIN;
      high = BACK_WAITS_MAX;
    end else if (bus_last inside {BUS_OKAY, BUS_REFUSED}) begin
      row = "address phase after an idle bus or a refused access";
      low = IDLE_WAITS_MIN;
      high = IDLE_WAITS_MAX;
    end else begin
      row = "no row, previous access ended by a reset or a time-out";
    end

    // A state-word read takes one more, and a loop update that may meet it up to two more again
    if (high != NO_BOUND && !write && state_word(address)) begin
      update_near = sum_last_seen > 0 && sum_last_cycle + UPDATE_CYCLES >= result.start_cycle;
      row = {"state-word read, ", row, update_near ? ", loop update possible" : ""};
      low++;
      high += update_near ? 1 + UPDATE_WAITS : 1;
    end

    count_waits(row, low, high, result.waits);
    if (high != NO_BOUND && (result.waits < low || result.waits > high)) begin
      fail($sformatf("hclk %0d: %s answered OKAY after %0d wait states, %s allows %0d to %0d", result.end_edge,
                     access_text(write, address, transfer.wdata), result.waits, row, low, high));
    end

    if (!cut) begin
      compute_probe_due = 1'b0;
      fabric_probe_due = 1'b0;
    end
    bus_last = BUS_OKAY;
    bus_end_edge = result.end_edge;
  endfunction

  initial begin : wait_judge
    forever begin
      @(transfer_finished);
      while (finished.size() != 0) judge_waits(finished.pop_front());
    end
  end

  function automatic void report_waits();
    string bound;
    while (finished.size() != 0) judge_waits(finished.pop_front());
    foreach (wait_rows[i]) begin
      bound = wait_high[wait_rows[i]] == NO_BOUND ? "not judged"
              : wait_low[wait_rows[i]] == 0 ? $sformatf("table at most %0d", wait_high[wait_rows[i]])
              : $sformatf("table %0d to %0d", wait_low[wait_rows[i]], wait_high[wait_rows[i]]);
      note($sformatf("wait states, %s: %0d OKAY accesses, %0d to %0d (%s)", wait_rows[i], wait_count[wait_rows[i]],
                     wait_min[wait_rows[i]], wait_max[wait_rows[i]], bound));
    end
  endfunction

  task automatic idle_slot();
    @(negedge hclk);
    if (hcycle_now >= 3 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail($sformatf("hclk %0d: idle bus sees hreadyout %b hresp %b", hcycle_now, hreadyout, hresp));
    end
  endtask

  // Called and returning at a falling hclk edge. The slave has answered when this returns, so
  // the caller may put the next address on the bus at once.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output ahb_result_t result);
    bit error_open;
    bit first_data;
    int slots;
    int resets_at_start;

    result.error = 1'b0;
    result.aborted = 1'b0;
    result.timeout = 1'b0;
    result.rdata = '0;
    result.start_time = $realtime;
    result.end_time = $realtime;
    result.reset_during = !rst_n;
    result.after_release = rst_n && ($realtime - rst_rise_time) < FLAG_RELEASE;
    result.waits = 0;
    result.address_edge = 0;
    result.end_edge = 0;
    result.start_cycle = cycle_now;
    error_open = 1'b0;
    first_data = 1'b1;
    slots = 0;
    resets_at_start = fabric_reset_edges;

    // ADDRESS PHASE
    hsel = 1'b1;
    haddr = address;
    htrans = HTRANS_NONSEQ;
    hwrite = write;
    hsize = size;
    while (hresetn && !hreadyout && slots < ACCESS_TIMEOUT) begin
      @(negedge hclk);
      slots++;
    end

    // DATA PHASE
    result.address_edge = hcycle_now + 1;
    if (hresetn && slots < ACCESS_TIMEOUT) begin
      accepted_count++;
      forever begin
        @(negedge hclk);
        slots++;
        if (first_data) begin
          hsel = 1'b0;
          htrans = HTRANS_IDLE;
          hwrite = 1'b0;
          hwdata = write ? wdata : 32'hDEAD_BEEF;
          first_data = 1'b0;
        end
        if (!rst_n || rst_fall_time > result.start_time) begin
          result.reset_during = 1'b1;
        end
        if (!hresetn || fabric_reset_edges != resets_at_start || slots >= ACCESS_TIMEOUT) begin
          break;
        end
        if (hresp) begin
          if (hreadyout) begin
            if (!error_open) begin
              fail($sformatf("hclk %0d: ERROR to the %s lasts one cycle", hcycle_now,
                             access_text(write, address, wdata)));
            end
            result.error = 1'b1;
            result.rdata = hrdata;
            break;
          end
          if (error_open) begin
            fail($sformatf("hclk %0d: ERROR to the %s holds hreadyout low twice", hcycle_now,
                           access_text(write, address, wdata)));
          end
          error_open = 1'b1;
        end else begin
          if (error_open) begin
            fail($sformatf("hclk %0d: ERROR to the %s has no second cycle", hcycle_now,
                           access_text(write, address, wdata)));
            error_open = 1'b0;
          end
          if (hreadyout) begin
            result.rdata = hrdata;
            break;
          end
          result.waits++;
        end
      end
    end

    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    result.end_time = $realtime;
    result.end_edge = hcycle_now;
    if (!hresetn || fabric_reset_edges != resets_at_start) begin
      result.aborted = 1'b1;
    end else if (slots >= ACCESS_TIMEOUT) begin
      result.timeout = 1'b1;
      fail($sformatf("hclk %0d: no response to the %s in %0d hclk cycles", hcycle_now,
                     access_text(write, address, wdata), ACCESS_TIMEOUT));
    end
    if (!reset_phase_run()) begin
      finished.push_back('{write, address, wdata, size, result});
      -> transfer_finished;
    end
  endtask

  // IDLE or BUSY, or a transfer with hsel low: the slave must answer OKAY with no wait state.
  task automatic ahb_no_transfer(input bit select, input logic [1:0] trans, input logic [11:0] address);
    hsel = select;
    haddr = address;
    htrans = trans;
    hwrite = 1'b1;
    hsize = HSIZE_WORD;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hwdata = 32'h0000_FFFF;
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail($sformatf("hclk %0d: hsel %b htrans %b gets hreadyout %b hresp %b, not a zero-wait OKAY", hcycle_now,
                     select, trans, hreadyout, hresp));
    end
  endtask

  // Exact accesses: OKAY, and for a check the expected data under the mask
  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input string step);
    ahb_result_t result;
    ahb_transfer(1'b1, address, data, HSIZE_WORD, result);
    if (result.error || result.aborted) begin
      fail($sformatf("%s: %s answered %s", step, access_text(1'b1, address, data),
                     result.error ? "ERROR" : "nothing before hresetn"));
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data, input string step);
    ahb_result_t result;
    ahb_transfer(1'b0, address, '0, HSIZE_WORD, result);
    data = result.rdata;
    if (result.error || result.aborted) begin
      fail($sformatf("%s: %s answered %s", step, access_text(1'b0, address, '0),
                     result.error ? "ERROR" : "nothing before hresetn"));
    end
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string step);
    logic [31:0] data;
    read_reg(address, data, step);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %03h reads %h, expected %h (mask %h)", step, address, data, expected, mask));
    end
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input string step);
    ahb_result_t result;
    ahb_transfer(write, address, 32'h0000_7E57, size, result);
    if (!result.error) begin
      fail($sformatf("%s: %s with hsize %b answered OKAY, not ERROR", step, access_text(write, address, 32'h7E57),
                     size));
    end
  endtask

  task automatic wait_irq(input logic level, input string step);
    int slots;
    slots = 0;
    while (irq !== level && slots < IRQ_CYCLES) begin
      idle_slot();
      slots++;
    end
    if (irq !== level) begin
      fail($sformatf("%s: irq stays %b for %0d hclk cycles", step, irq, IRQ_CYCLES));
    end
  endtask

  task automatic idle_clk_cycles(input int cycles);
    int stop;
    stop = cycle_now + cycles;
    while (cycle_now < stop) idle_slot();
  endtask

  // REGISTER FILE VIEW
  logic [11:0] register_list [REGISTERS] = '{
    REG_ID, REG_CONTROL, REG_STATUS, REG_IRQ_ENABLE, REG_PRBS_SEED, REG_PILOT_PHASE, REG_LOOP_KP, REG_LOOP_KI,
    REG_POWER_MIN, REG_SLOPE_AZ, REG_SLOPE_EL, REG_INTEG_AZ, REG_INTEG_EL, REG_ERROR_AZ, REG_ERROR_EL,
    REG_SYMBOL_COUNT, REG_DROP_COUNT, REG_LOW_POWER_COUNT, REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE,
    REG_ECC_INJECT};
  logic [31:0] shadow [REGISTERS];

  function automatic logic [31:0] reset_value(logic [11:0] address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_CONTROL: return 32'h0000_0003;
      REG_PRBS_SEED: return 32'h0000_07FF;
      REG_POWER_MIN: return 32'h0000_0001;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic int register_index(logic [11:0] address);
    return int'(address >> 2);
  endfunction

  task automatic read_all(input string step);
    for (int i = 0; i < REGISTERS; i++) begin
      read_reg(register_list[i], shadow[i], step);
    end
  endtask

  task automatic check_all(input string step);
    for (int i = 0; i < REGISTERS; i++) begin
      check_reg(register_list[i], shadow[i], '1, step);
    end
  endtask

  // STATUS.warm_up is live and high after a compute reset, so only the other bits are held to the reset value.
  task automatic check_reset_values(input logic [11:0] except, input logic [31:0] except_value, input string step);
    for (int i = 0; i < REGISTERS; i++) begin
      if (register_list[i] == except) begin
        check_reg(register_list[i], except_value, '1, step);
      end else begin
        check_reg(register_list[i], reset_value(register_list[i]),
                  register_list[i] == REG_STATUS ? ~WARM_UP_BIT : '1, step);
      end
    end
  endtask

  function automatic logic [31:0] inject_code(int word, int bit_a, int bit_b);
    logic [31:0] code;
    code = (32'(word) << 16) | 32'(bit_a) | 32'h0010_0000;
    if (bit_b >= 0) begin
      code = code | (32'(bit_b) << 8) | 32'h0020_0000;
    end
    return code;
  endfunction

  function automatic logic [11:0] word_register(int word);
    case (word)
      0: return REG_INTEG_AZ;
      1: return REG_INTEG_EL;
      2: return REG_SLOPE_AZ;
      default: return REG_SLOPE_EL;
    endcase
  endfunction

  // RESETS FROM THE CASE
  task automatic wait_clk_cycle(input int cycle);
    while (cycle_now < cycle) begin
      @(posedge clk);
      #(0.1);
    end
  endtask

  task automatic play_compute_resets();
    for (int i = 0; i < op_count; i++) begin
      if (op_kind(i) == OP_COMPUTE_RESET) begin
        wait_clk_cycle(int'(op_cycle(i)));
        rst_n = 1'b0;
        repeat (op_data(i) > 0 ? int'(op_data(i)) : 1) @(posedge clk);
        #(0.1);
        rst_n = 1'b1;
      end
    end
  endtask

  task automatic play_fabric_resets();
    for (int i = 0; i < op_count; i++) begin
      if (op_kind(i) == OP_FABRIC_RESET) begin
        wait_clk_cycle(int'(op_cycle(i)));
        @(posedge hclk);
        #(0.5);
        hresetn = 1'b0;
        repeat (op_data(i) > 0 ? int'(op_data(i)) : 1) @(posedge hclk);
        #(0.5);
        hresetn = 1'b1;
      end
    end
  endtask

  // REGISTER OPERATIONS FROM THE CASE
  int ecc_extra = 0;                 // single errors the bench injected on its own
  int last_model_access = -100000;
  int last_model_inject = -100000;

  // An ERROR on a mapped address is allowed while rst_n is low or the compute-in-reset flag is
  // still set just after its release. A write refused in that short time is repeated, since the
  // case counts on it.
  task automatic model_access(input int index);
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    ahb_result_t result;
    int attempts;

    write = op_kind(index) == OP_WRITE;
    address = op_address(index)[11:0];
    data = op_data(index);
    attempts = 0;
    forever begin
      ahb_transfer(write, address, data, HSIZE_WORD, result);
      if (result.aborted) begin
        note($sformatf("cycle %0d: %s stopped by hresetn", cycle_now, access_text(write, address, data)));
        break;
      end
      if (!mapped(address)) begin
        if (!result.error) begin
          fail($sformatf("cycle %0d: %s of an unmapped address answered OKAY", cycle_now,
                         access_text(write, address, data)));
        end
        break;
      end
      if (result.error) begin
        if (result.reset_during) begin
          note($sformatf("cycle %0d: %s refused during compute reset", cycle_now, access_text(write, address, data)));
        end else if (result.after_release && attempts < 8) begin
          attempts++;
          continue;
        end else begin
          fail($sformatf("cycle %0d: %s answered ERROR", cycle_now, access_text(write, address, data)));
        end
        break;
      end
      if (!write) begin
        expected = data;
        if (address == REG_ECC_CORRECTED) begin
          expected = data + 32'(ecc_extra & 16'hFFFF) & 32'h0000_FFFF;
        end
        if (result.rdata !== expected) begin
          fail($sformatf("cycle %0d: read of %03h (ops.hex line %0d) expected %h, seen %h", cycle_now, address,
                         index + 1, expected, result.rdata));
        end
      end
      if (write && address == REG_CONTROL && data[2]) begin
        ecc_extra = 0;
      end
      if (write && address == REG_ECC_INJECT) begin
        last_model_inject = cycle_now;
      end
      break;
    end
    last_model_access = cycle_now;
  endtask

  // LOOP WINDOW CHECKS
  // In the ecc case the loop runs with zero gains and small integrators, so the slopes never
  // move. The bench writes both integrators and injects a single error into every state word
  // at offsets spread over the 120 cycles after a sum_last, then checks that every written
  // value and every corrected word reads back and that each error is counted once.
  localparam int WINDOWS = 3;
  localparam int ACTIONS = 6;
  // Action codes: 0 and 1 write INTEG_AZ and INTEG_EL, 2 to 5 inject into word code - 2.
  int window_start [WINDOWS] = '{0, 10, 20};
  int window_order [WINDOWS][ACTIONS] = '{'{0, 1, 4, 5, 2, 3}, '{4, 0, 5, 1, 2, 3}, '{4, 5, 0, 1, 2, 3}};
  int window_bit [WINDOWS][4] = '{'{38, 1, 0, 25}, '{0, 37, 13, 4}, '{16, 32, 24, 1}};
  logic [31:0] window_integ [WINDOWS][2] = '{'{32'h0000_5A5A, 32'hFFFF_A5A5}, '{32'h0000_7FFF, 32'hFFFF_8000},
                                             '{32'h0000_0001, 32'hFFFF_FFFF}};
  int windows_done = 0;
  int window_first_handled = 0;
  int window_last_inject = 0;
  int window_closed = 0;
  logic [31:0] window_corrected = '0;

  function automatic bit reset_op_between(int from, int to);
    for (int i = 0; i < op_count; i++) begin
      if (op_kind(i) inside {OP_COMPUTE_RESET, OP_FABRIC_RESET} && int'(op_cycle(i)) >= from
          && int'(op_cycle(i)) <= to) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic window_service(input int next_op);
    int start;
    int window_end;
    if (test_name != "ecc" || windows_done >= WINDOWS || sum_first_seen == window_first_handled) begin
      return;
    end

    // The reads ahead of the window go into the last 300 cycles of the playback.
    start = sum_first_cycle + BINS - 300;
    window_end = sum_first_cycle + BINS + 600;
    if (cycle_now < start) begin
      return;
    end
    window_first_handled = sum_first_seen;
    if (next_op < window_end || last_model_inject > start - COUNT_WINDOW
        || reset_op_between(start - COUNT_WINDOW, window_end)) begin
      return;
    end
    if (cycle_now > start + 150) begin
      note($sformatf("loop window %0d: playback from cycle %0d seen too late", windows_done, sum_first_cycle));
      return;
    end
    loop_window(windows_done);
  endtask

  task automatic loop_window(input int window);
    logic [31:0] status;
    logic [31:0] corrected;
    logic [31:0] word_value [4];
    int last_seen;
    int steer_goal;
    int sum_last_at;
    int code;
    int offsets [ACTIONS];
    string step;

    step = $sformatf("loop window %0d", window);
    last_seen = sum_last_seen;

    // BEFORE THE WINDOW
    read_reg(REG_STATUS, status, step);
    if (status[7:4] != 4'h0) begin
      note($sformatf("%s: a state word is marked bad, symbol skipped", step));
      return;
    end
    read_reg(REG_ECC_CORRECTED, corrected, step);
    if (windows_done > 0 && last_model_access < window_closed && corrected !== window_corrected) begin
      fail($sformatf("%s: ECC_CORRECTED moved from %0d to %0d after the previous window", step, window_corrected,
                     corrected));
    end
    for (int word = 0; word < 4; word++) begin
      read_reg(word_register(word), word_value[word], step);
    end
    if (sum_last_seen != last_seen) begin
      note($sformatf("%s: sum_last came before the bench was ready, symbol skipped", step));
      return;
    end

    // IN THE WINDOW
    while (sum_last_seen == last_seen) idle_slot();
    sum_last_at = sum_last_cycle;
    steer_goal = steer_index + 1;
    while (cycle_now < sum_last_at + window_start[window]) idle_slot();
    for (int i = 0; i < ACTIONS; i++) begin
      code = window_order[window][i];
      offsets[i] = cycle_now - sum_last_at;
      if (code < 2) begin
        write_reg(code == 0 ? REG_INTEG_AZ : REG_INTEG_EL, window_integ[window][code], step);
      end else begin
        write_reg(REG_ECC_INJECT, inject_code(code - 2, window_bit[window][code - 2], -1), step);
        window_last_inject = cycle_now;
      end
    end
    note($sformatf("%s: actions %0d %0d %0d %0d %0d %0d issued at %0d %0d %0d %0d %0d %0d cycles after sum_last",
                   step, window_order[window][0], window_order[window][1], window_order[window][2],
                   window_order[window][3], window_order[window][4], window_order[window][5], offsets[0],
                   offsets[1], offsets[2], offsets[3], offsets[4], offsets[5]));

    // AFTER THE WINDOW
    while (steer_index < steer_goal && cycle_now < sum_last_at + 400) idle_slot();
    idle_clk_cycles(10);
    check_reg(REG_INTEG_AZ, window_integ[window][0], '1, step);
    check_reg(REG_INTEG_EL, window_integ[window][1], '1, step);
    check_reg(REG_SLOPE_AZ, word_value[2], '1, step);
    check_reg(REG_SLOPE_EL, word_value[3], '1, step);
    window_corrected = (corrected + 32'd4) & 32'h0000_FFFF;
    check_reg(REG_ECC_CORRECTED, window_corrected, '1, step);
    write_reg(REG_INTEG_AZ, word_value[0], step);
    write_reg(REG_INTEG_EL, word_value[1], step);
    check_reg(REG_INTEG_AZ, word_value[0], '1, step);
    check_reg(REG_INTEG_EL, word_value[1], '1, step);
    if (!status[2]) begin
      write_reg(REG_STATUS, 32'h0000_0004, step);
    end
    ecc_extra += 4;
    windows_done++;
    window_closed = cycle_now;
  endtask

  task automatic finish_windows();
    if (windows_done < WINDOWS) begin
      fail($sformatf("loop window checks: %0d of %0d done, no further quiet symbol in the case", windows_done,
                     WINDOWS));
      return;
    end
    while (cycle_now < window_last_inject + COUNT_WINDOW) idle_slot();
    if (last_model_access < window_closed) begin
      check_reg(REG_ECC_CORRECTED, window_corrected, '1, "loop window recount");
    end
  endtask

  // The same checks over symbols of the bench's own. Each action type takes five or six of the
  // six slots, and the first slot moves by 4 cycles, which covers the 120 cycles after sum_last.
  // A write always comes before the injection into the same word, because an error found by the
  // loop between an injection and a rewrite would count once more.
  localparam int SWEEP_STARTS = 5;
  localparam int SWEEP_ORDERS = 7;
  localparam int SWEEP_SYMBOLS = SWEEP_STARTS * SWEEP_ORDERS;
  int sweep_order [SWEEP_ORDERS][ACTIONS] = '{'{0, 2, 1, 3, 4, 5}, '{4, 5, 0, 1, 2, 3}, '{1, 3, 4, 0, 2, 5},
                                              '{5, 4, 1, 3, 0, 2}, '{4, 0, 5, 2, 1, 3}, '{0, 1, 2, 4, 3, 5},
                                              '{1, 0, 3, 2, 5, 4}};

  task automatic window_sweep();
    logic [31:0] symbols;
    logic [31:0] low_power;
    logic [31:0] drops;
    logic [31:0] corrected;
    logic [31:0] slope [2];
    logic [31:0] integ [2];
    int last_seen;
    int sum_last_at;
    int steer_goal;
    int code;
    int word;
    string step;

    // Zero gains and small integrators keep the slopes where they are
    step = "window sweep";
    write_reg(REG_LOOP_KP, 32'h0, step);
    write_reg(REG_LOOP_KI, 32'h0, step);
    write_reg(REG_CONTROL, 32'h3, step);
    write_reg(REG_INTEG_AZ, 32'h0000_0100, step);
    write_reg(REG_INTEG_EL, 32'hFFFF_FF00, step);
    read_reg(REG_SLOPE_AZ, slope[0], step);
    read_reg(REG_SLOPE_EL, slope[1], step);
    read_reg(REG_SYMBOL_COUNT, symbols, step);
    read_reg(REG_LOW_POWER_COUNT, low_power, step);
    read_reg(REG_DROP_COUNT, drops, step);
    read_reg(REG_ECC_CORRECTED, corrected, step);
    own_az = slope[0][19:0];
    own_el = slope[1][19:0];
    last_seen = sum_last_seen;
    own_start = cycle_now + 200;
    own_symbols = SWEEP_SYMBOLS;

    for (int symbol = 0; symbol < SWEEP_SYMBOLS; symbol++) begin
      step = $sformatf("window sweep symbol %0d", symbol);
      while (sum_last_seen == last_seen) idle_slot();
      last_seen = sum_last_seen;
      sum_last_at = sum_last_cycle;
      steer_goal = steer_index + 1;
      integ[0] = 32'h0000_1000 + 32'(symbol);
      integ[1] = 32'hFFFF_F000 - 32'(symbol);

      // Actions rotate through the slots, and the first one moves by 4 cycles
      while (cycle_now < sum_last_at + 4 * (symbol % SWEEP_STARTS)) idle_slot();
      for (int slot = 0; slot < ACTIONS; slot++) begin
        code = sweep_order[symbol / SWEEP_STARTS][slot];
        if (code < 2) begin
          write_reg(code == 0 ? REG_INTEG_AZ : REG_INTEG_EL, integ[code], step);
        end else begin
          word = code - 2;
          write_reg(REG_ECC_INJECT, inject_code(word, (symbol * 7 + 3 * word) % (word < 2 ? 39 : 26), -1), step);
        end
      end

      // Software values stay, and every error is counted once
      while (steer_index < steer_goal && cycle_now < sum_last_at + 400) idle_slot();
      check_reg(REG_INTEG_AZ, integ[0], '1, step);
      check_reg(REG_INTEG_EL, integ[1], '1, step);
      check_reg(REG_SLOPE_AZ, slope[0], '1, step);
      check_reg(REG_SLOPE_EL, slope[1], '1, step);
      corrected += 32'd4;
      check_reg(REG_ECC_CORRECTED, corrected, 32'h0000_FFFF, step);
    end

    // The loop really ran on every symbol
    step = "window sweep";
    check_reg(REG_SYMBOL_COUNT, symbols + SWEEP_SYMBOLS, '1, step);
    check_reg(REG_LOW_POWER_COUNT, low_power, '1, step);
    check_reg(REG_DROP_COUNT, drops, '1, step);
    check_reg(REG_STATUS, 32'h0, 32'h0000_01F0, step);
    if (steer_index != symbols_expected + SWEEP_SYMBOLS) begin
      fail($sformatf("%s: %0d of %0d own steering updates", step, steer_index - symbols_expected, SWEEP_SYMBOLS));
    end
  endtask

  // DIRECTED: AHB RESPONSES AND IRQ
  task automatic directed_ahb();
    logic [11:0] unmapped [10] = '{12'h054, 12'h058, 12'h0FC, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h002,
                                   12'h01B, 12'h02E};
    logic [2:0] sizes [4] = '{3'b000, 3'b001, 3'b011, 3'b100};
    logic [31:0] data;

    read_all("before the AHB checks");

    // ERROR responses, each followed at once by an exact access
    for (int i = 0; i < 10; i++) begin
      expect_error(i % 2 == 1, unmapped[i], HSIZE_WORD, "unmapped or unaligned");
      expect_error(i % 2 == 0, unmapped[i], HSIZE_WORD, "unmapped or unaligned");
      check_reg(REG_ID, ID_VALUE, '1, "access after ERROR");
    end
    for (int i = 0; i < 4; i++) begin
      expect_error(1'b1, REG_LOOP_KP, sizes[i], "hsize");
      expect_error(1'b0, REG_LOOP_KP, sizes[i], "hsize");
      expect_error(1'b1, REG_POWER_MIN, sizes[i], "hsize");
    end
    check_reg(REG_LOOP_KP, shadow[register_index(REG_LOOP_KP)], '1, "access after ERROR");

    // IDLE, BUSY and an unselected transfer, also straight after a completed one
    ahb_no_transfer(1'b1, HTRANS_IDLE, REG_LOOP_KP);
    ahb_no_transfer(1'b1, HTRANS_BUSY, REG_LOOP_KP);
    ahb_no_transfer(1'b0, HTRANS_NONSEQ, REG_LOOP_KP);
    read_reg(REG_ID, data, "IDLE after a transfer");
    ahb_no_transfer(1'b1, HTRANS_IDLE, REG_POWER_MIN);
    read_reg(REG_ID, data, "BUSY after a transfer");
    ahb_no_transfer(1'b1, HTRANS_BUSY, REG_POWER_MIN);
    expect_error(1'b1, 12'h060, HSIZE_WORD, "IDLE after ERROR");
    ahb_no_transfer(1'b1, HTRANS_IDLE, REG_POWER_MIN);
    idle_clk_cycles(40);
    check_all("after ERROR, IDLE and BUSY transfers");
  endtask

  task automatic directed_irq();
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic [31:0] integ;
    logic [31:0] slope;
    logic [19:0] stored;

    write_reg(REG_IRQ_ENABLE, 32'h0, "irq");
    write_reg(REG_STATUS, 32'h0000_000F, "irq");
    check_reg(REG_STATUS, 32'h0, 32'h0000_000F, "irq: sticky bits cleared");
    wait_irq(1'b0, "irq with nothing pending");

    // Single error: counted once, sticky bit, irq only through IRQ_ENABLE
    read_reg(REG_ECC_CORRECTED, corrected, "irq");
    read_reg(REG_INTEG_AZ, integ, "irq");
    write_reg(REG_ECC_INJECT, inject_code(0, 5, -1), "irq");
    check_reg(REG_INTEG_AZ, integ, '1, "irq: corrected read");
    check_reg(REG_ECC_CORRECTED, corrected + 32'd1, 32'h0000_FFFF, "irq: single error counted");
    check_reg(REG_STATUS, 32'h0000_0004, 32'h0000_00FF, "irq: STATUS.ecc_corrected");
    for (int i = 0; i < 2 * IRQ_CYCLES; i++) begin
      idle_slot();
      if (irq !== 1'b0) begin
        fail("irq rises with IRQ_ENABLE clear");
        break;
      end
    end
    write_reg(REG_IRQ_ENABLE, 32'h0000_0004, "irq");
    wait_irq(1'b1, "irq after IRQ_ENABLE.ecc_corrected is set");
    write_reg(REG_IRQ_ENABLE, 32'h0000_000B, "irq");
    wait_irq(1'b0, "irq with only other bits enabled");
    write_reg(REG_IRQ_ENABLE, 32'h0000_000F, "irq");
    wait_irq(1'b1, "irq with every bit enabled");
    write_reg(REG_STATUS, 32'h0000_0004, "irq");
    wait_irq(1'b0, "irq after STATUS write-1-to-clear");
    check_reg(REG_STATUS, 32'h0, 32'h0000_00FF, "irq: STATUS after clear");

    // Double error: read uncorrected, bad flag, counted once across a scrub, cleared by a rewrite.
    // Codeword bit 2 is a check bit and bit 11 carries data bit 6.
    read_reg(REG_ECC_UNCORRECTABLE, uncorrectable, "irq");
    read_reg(REG_SLOPE_EL, slope, "irq");
    stored = slope[19:0] ^ 20'h0_0040;
    write_reg(REG_ECC_INJECT, inject_code(3, 2, 11), "irq");
    check_reg(REG_SLOPE_EL, {{12{stored[19]}}, stored}, '1, "irq: double error read uncorrected");
    check_reg(REG_STATUS, 32'h0000_0088, 32'h0000_00FF, "irq: double error in theta_el");
    wait_irq(1'b1, "irq after a double error");
    idle_clk_cycles(1200);
    check_reg(REG_SLOPE_EL, {{12{stored[19]}}, stored}, '1, "irq: bad word read uncorrected");
    check_reg(REG_ECC_UNCORRECTABLE, uncorrectable + 32'd1, 32'h0000_FFFF, "irq: double error counted once");
    write_reg(REG_SLOPE_EL, slope, "irq");
    check_reg(REG_STATUS, 32'h0000_0008, 32'h0000_00FF, "irq: rewrite clears the bad flag");
    check_reg(REG_SLOPE_EL, slope, '1, "irq: rewritten slope");
    write_reg(REG_STATUS, 32'h0000_0008, "irq");
    wait_irq(1'b0, "irq after clearing STATUS.ecc_uncorrectable");
    write_reg(REG_IRQ_ENABLE, 32'h0, "irq");
  endtask

  // RESET PULSES TIMED ON AN ACCESS
  // A separate process drives the pulse, so that the bus thread can run the access meanwhile.
  bit  pulse_done = 1'b0;
  real pulse_end_time = 0.0;
  int  pulse_requests = 0;
  bit  pulse_fabric = 1'b0;
  int  pulse_start = 0;
  int  pulse_offset = 0;
  int  pulse_length = 0;

  task automatic request_pulse(input bit fabric, input int offset, input int length);
    pulse_done = 1'b0;
    pulse_fabric = fabric;
    pulse_start = accepted_count;
    pulse_offset = offset;
    pulse_length = length;
    pulse_requests++;
  endtask

  initial begin : pulse_agent
    int served;
    served = 0;
    forever begin
      wait (pulse_requests != served);
      served = pulse_requests;
      if (pulse_fabric) begin
        fabric_pulse(pulse_start, pulse_offset, pulse_length);
      end else begin
        compute_pulse(pulse_start, pulse_offset, pulse_length);
      end
    end
  end

  // DIRECTED: COMPUTE RESET

  task automatic compute_pulse(input int start, input int offset, input int length);
    wait (accepted_count != start);
    repeat (offset) @(posedge clk);
    #(0.1);
    rst_n = 1'b0;
    pulse_end_time = $realtime + length * period_ns;
    repeat (length) @(posedge clk);
    #(0.1);
    rst_n = 1'b1;
    pulse_done = 1'b1;
  endtask

  // Back-to-back reads of ID after rst_n rises, until the first OKAY
  task automatic poll_after_release(input string step, output int polls);
    ahb_result_t result;
    polls = 0;
    forever begin
      ahb_transfer(1'b0, REG_ID, '0, HSIZE_WORD, result);
      polls++;
      if (!result.error) begin
        if (result.rdata !== ID_VALUE) fail($sformatf("%s: first OKAY read of ID returned %h", step, result.rdata));
        break;
      end
      if ($realtime - rst_rise_time > FLAG_RELEASE) begin
        fail($sformatf("%s: still ERROR %0.1f ns after rst_n rose", step, $realtime - rst_rise_time));
        break;
      end
    end
  endtask

  task automatic directed_compute_reset();
    int offsets [10] = '{0, 2, 4, 6, 9, 12, 15, 19, 24, 30};    // clk cycles after the address is taken
    int lengths [10] = '{1, 80, 1, 3, 1, 120, 1, 2, 60, 1};
    ahb_result_t result;
    bit write;
    int polls;
    int refused;
    string step;
    string outcome;
    logic [31:0] prior;
    logic [31:0] integ;

    for (int i = 0; i < 10; i++) begin
      step = $sformatf("compute reset %0d (offset %0d, %0d cycles)", i, offsets[i], lengths[i]);
      write = i % 2 == 0;

      // Registers away from their reset values
      write_reg(REG_LOOP_KP, 32'h0000_A500 + 32'(i), step);
      write_reg(REG_POWER_MIN, 32'h1357_0000 + 32'(i), step);
      write_reg(REG_PILOT_PHASE, 32'h2, step);
      read_reg(REG_LOOP_KP, prior, step);
      if (i == 4) begin
        write_reg(REG_IRQ_ENABLE, 32'h0000_0004, step);
        write_reg(REG_ECC_INJECT, inject_code(1, 6, -1), step);
        read_reg(REG_INTEG_EL, integ, step);
        wait_irq(1'b1, {step, ": irq before the reset"});
      end

      // Access with rst_n asserted at an offset
      request_pulse(1'b0, offsets[i], lengths[i]);
      ahb_transfer(write, write ? REG_LOOP_KI : REG_LOOP_KP, 32'h0000_5A00 + 32'(i), HSIZE_WORD, result);
      outcome = !result.reset_during ? "completed before the reset" : result.error ? "in flight, ERROR"
                : "in flight, OKAY";
      if (!result.reset_during) begin
        if (result.error) fail({step, ": access before the reset answered ERROR"});
        if (!write && result.rdata !== prior) fail({step, ": read before the reset returned wrong data"});
      end else if (!result.error) begin
        if (result.end_time - rst_fall_time > FLAG_ASSERT) begin
          fail($sformatf("%s: access in flight answered OKAY %0.1f ns after rst_n fell", step,
                         result.end_time - rst_fall_time));
        end
        if (!write && result.rdata !== prior) begin
          fail($sformatf("%s: read in flight returned %h, not %h", step, result.rdata, prior));
        end
      end

      // Every access while rst_n is low answers ERROR
      while (rst_n && !pulse_done) idle_slot();
      while (!rst_n && $realtime - rst_fall_time < FLAG_ASSERT) idle_slot();
      refused = 0;
      while (!rst_n && pulse_end_time - $realtime > 15.0) begin
        refused += 2;
        ahb_transfer(1'b0, REG_ID, '0, HSIZE_WORD, result);
        if (!result.error) fail({step, ": read of ID during rst_n answered OKAY"});
        ahb_transfer(1'b1, REG_LOOP_KP, 32'h0000_FFFF, HSIZE_WORD, result);
        if (!result.error) fail({step, ": write during rst_n answered OKAY"});
      end
      while (!pulse_done) idle_slot();

      // Poll until the flag clears, then the next accesses are exact
      poll_after_release(step, polls);
      check_reg(write ? REG_LOOP_KI : REG_LOOP_KP, 32'h0, '1, {step, ": first access after the flag clears"});
      write_reg(REG_PILOT_PHASE, 32'h3, step);
      check_reset_values(REG_PILOT_PHASE, 32'h3, step);
      if (irq !== 1'b0) fail({step, ": irq still high after the reset"});
      note($sformatf("%s: %s %s, %0d accesses refused in reset, %0d polls until OKAY", step,
                     write ? "write" : "read", outcome, refused, polls));
    end
  endtask

  // DIRECTED: COMPUTE RESET IN TEST MODE
  // test_mode bypasses the reset synchronizer, so rst_n alone holds the compute domain. The
  // pulse must still refuse accesses and leave every register at its reset value.
  task automatic directed_test_mode_reset();
    ahb_result_t result;
    int polls;
    string step;

    step = "compute reset in test_mode";
    write_reg(REG_LOOP_KP, 32'h0000_A5A5, step);
    write_reg(REG_POWER_MIN, 32'h2468_0000, step);
    write_reg(REG_PILOT_PHASE, 32'h1, step);
    test_mode = 1'b1;

    @(posedge clk);
    #(0.1);
    rst_n = 1'b0;
    idle_clk_cycles(30);
    ahb_transfer(1'b0, REG_ID, '0, HSIZE_WORD, result);
    if (!result.error) fail({step, ": read of ID during rst_n answered OKAY"});
    ahb_transfer(1'b1, REG_LOOP_KP, 32'h0000_FFFF, HSIZE_WORD, result);
    if (!result.error) fail({step, ": write during rst_n answered OKAY"});
    @(posedge clk);
    #(0.1);
    rst_n = 1'b1;

    @(negedge hclk);
    poll_after_release(step, polls);
    test_mode = 1'b0;
    check_reset_values(REG_ID, ID_VALUE, step);
    note($sformatf("%s: %0d polls until OKAY", step, polls));
  endtask

  // DIRECTED: FABRIC RESET
  task automatic fabric_pulse(input int start, input int offset, input int length);
    wait (accepted_count != start);
    repeat (offset) @(posedge hclk);
    #(0.5);
    hresetn = 1'b0;
    repeat (length) @(posedge hclk);
    #(0.5);
    hresetn = 1'b1;
    pulse_done = 1'b1;
  endtask

  task automatic directed_fabric_reset();
    int offsets [10] = '{0, 1, 2, 3, 4, 5, 6, 7, 9, 12};        // hclk cycles after the address is taken
    int lengths [10] = '{1, 2, 1, 4, 1, 3, 1, 2, 1, 1};
    ahb_result_t result;
    bit write;
    string step;
    string outcome;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] seen;
    logic [31:0] again;
    logic [31:0] integ;

    // irq stays set in the compute domain across every fabric reset
    write_reg(REG_IRQ_ENABLE, 32'h0000_0004, "fabric reset");
    read_reg(REG_INTEG_EL, integ, "fabric reset");
    write_reg(REG_ECC_INJECT, inject_code(1, 9, -1), "fabric reset");
    check_reg(REG_INTEG_EL, integ, '1, "fabric reset: corrected read");
    wait_irq(1'b1, "fabric reset: irq before the resets");
    read_all("fabric reset");

    for (int i = 0; i < 10; i++) begin
      step = $sformatf("fabric reset %0d (offset %0d, %0d cycles)", i, offsets[i], lengths[i]);
      write = i % 3 != 2;
      old_value = shadow[register_index(REG_LOOP_KP)];
      new_value = 32'h0000_C300 + 32'(i);

      request_pulse(1'b1, offsets[i], lengths[i]);
      ahb_transfer(write, REG_LOOP_KP, new_value, HSIZE_WORD, result);
      if (!result.aborted) begin
        if (result.error) fail({step, ": access before hresetn answered ERROR"});
        if (!write && result.rdata !== old_value) fail({step, ": read before hresetn returned wrong data"});
        if (write) old_value = new_value;
      end

      // Access in the first cycle after hresetn rises
      while (!pulse_done || !hresetn) @(negedge hclk);
      if (i % 2 == 0) begin
        read_reg(REG_LOOP_KP, seen, {step, ": first access"});
      end else begin
        write_reg(REG_POWER_MIN, 32'h0BAD_0000 + 32'(i), {step, ": first access"});
        shadow[register_index(REG_POWER_MIN)] = 32'h0BAD_0000 + 32'(i);
        read_reg(REG_LOOP_KP, seen, step);
      end
      if (seen !== old_value && !(write && seen === new_value)) begin
        fail($sformatf("%s: LOOP_KP reads %h, neither the old %h nor the written %h", step, seen, old_value,
                       new_value));
      end
      read_reg(REG_LOOP_KP, again, step);
      if (again !== seen) fail($sformatf("%s: LOOP_KP moved from %h to %h", step, seen, again));
      shadow[register_index(REG_LOOP_KP)] = seen;
      check_all(step);
      wait_irq(1'b1, {step, ": irq after the release"});
      outcome = !result.aborted ? "completed before hresetn" : !write ? "in flight, dropped"
                : seen === new_value ? "in flight, took effect" : "in flight, dropped";
      note($sformatf("%s: %s %s", step, write ? "write" : "read", outcome));
    end

    write_reg(REG_STATUS, 32'h0000_0004, "fabric reset");
    wait_irq(1'b0, "fabric reset: irq after clear");
    write_reg(REG_IRQ_ENABLE, 32'h0, "fabric reset");
  endtask

  // DIRECTED: RESET PHASE
  // The run's clocks are a model of the synchronizer capture edge, not the design's clocks. Zero-delay
  // simulation at 2.66 clk cycles to an hclk cycle never captures the bridge's request and acknowledge
  // both one edge late, as input delays in the layout can, so hclk runs at 2.23 clk cycles here. Half
  // periods of 470 and 1,050 ps, with hclk started at 1,135 ps, keep every clk edge 5 ps or more from
  // every hclk edge and put the rising edges' phases on a 20 ps grid.
  localparam int PHASE_SHORT = 96;
  localparam int PHASE_ANY = 68;
  localparam int PHASE_FLIGHT = 36;
  localparam int PHASE_FABRIC = 45;
  localparam int PHASE_DIRECTED_CYCLES = 320000;
  localparam int PHASE_SEARCH = 48;          // hclk edges searched for the wanted clk phase
  localparam int STEP_RETRIES = 40;
  localparam real EDGE_CLEARANCE = 0.01;     // ns between an rst_n edge and every clock edge

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } step_t;

  // The first eight are written before every pulse
  localparam int PHASE_WRITABLE = 8;
  logic [11:0] phase_registers [10] = '{REG_LOOP_KP, REG_LOOP_KI, REG_POWER_MIN, REG_PRBS_SEED, REG_PILOT_PHASE,
                                       REG_CONTROL, REG_SLOPE_AZ, REG_INTEG_EL, REG_ID, REG_STATUS};

  logic [31:0] after_reset [REGISTERS];      // register view after the scenario's compute reset
  logic [31:0] either_value [REGISTERS];     // written by an access that hresetn cut
  bit          either_open [REGISTERS];
  step_t       phase_first;
  step_t       phase_steps [$];
  string       scenario_name = "";
  real         scenario_start = 0.0;
  bit          scenario_fabric = 1'b0;
  int          scenario_errors = 0;
  bit          first_okay_seen = 1'b0;
  int          scenarios_run = 0;
  int          scenarios_failed = 0;
  int          okay_waits_min = 1000;
  int          first_waits_min = 1000;
  int          first_waits_max = 0;

  // Pulse at an exact time, or a number of hclk edges after an access is taken
  int  timed_requests = 0;
  bit  timed_fabric = 1'b0;
  int  timed_after = -1;
  int  timed_edges = 0;
  real timed_offset = 0.0;
  real timed_width = 0.0;
  int  timed_length = 0;
  bit  timed_done = 1'b1;

  function automatic real fraction(real value);
    return value - $floor(value);
  endfunction

  function automatic real edge_distance(real when, real base, real step);
    real phase;
    phase = when - base - step * $floor((when - base) / step);
    return phase < step - phase ? phase : step - phase;
  endfunction

  // An rst_n edge on a clock edge would race in the netlists' zero-delay clock trees
  function automatic real clear_of_edges(real when);
    real moved;
    moved = when;
    for (int tries = 0; tries < 8; tries++) begin
      if (edge_distance(moved, clk_rise_time, period_ns / 2.0) >= EDGE_CLEARANCE
          && edge_distance(moved, hclk_rise_time, hclk_ns / 2.0) >= EDGE_CLEARANCE) begin
        break;
      end
      moved += 2.0 * EDGE_CLEARANCE;
    end
    return moved;
  endfunction

  // Time from the given instant to the next rising clk edge
  function automatic real clk_phase(real when);
    return period_ns - fraction((when - clk_rise_time) / period_ns) * period_ns;
  endfunction

  task automatic timed_pulse();
    real fall;
    if (timed_after >= 0) begin
      wait (accepted_count > timed_after);
      repeat (timed_edges) @(posedge hclk);
    end
    if (timed_fabric) begin
      #(0.5);
      hresetn = 1'b0;
      repeat (timed_length) @(posedge hclk);
      #(0.5);
      hresetn = 1'b1;
    end else begin
      fall = clear_of_edges(timed_after >= 0 ? $realtime + timed_offset : timed_offset);
      #(fall - $realtime);
      rst_n = 1'b0;
      #(clear_of_edges($realtime + timed_width) - $realtime);
      rst_n = 1'b1;
    end
    timed_done = 1'b1;
  endtask

  initial begin : timed_pulse_agent
    int served;
    served = 0;
    forever begin
      wait (timed_requests != served);
      served = timed_requests;
      timed_pulse();
    end
  end

  // A legal value that differs from the reset value and, nearly always, from every other register
  function automatic logic [31:0] phase_value(logic [11:0] address, int tag);
    logic [31:0] mix;
    mix = (32'(tag) * 32'h9E37_79B1) ^ {address, address, 8'h5A};
    case (address)
      REG_CONTROL: return 32'(tag % 3);
      REG_PRBS_SEED: return 32'(1 + tag % 2046);
      REG_PILOT_PHASE: return 32'(1 + tag % 3);
      REG_LOOP_KP, REG_LOOP_KI: return {16'h0, 1'b1, mix[14:0]};
      REG_SLOPE_AZ: return {{12{mix[19]}}, mix[19:1], 1'b1};
      REG_POWER_MIN: return {mix[31:1], 1'b0};
      default: return mix | 32'h1;
    endcase
  endfunction

  function automatic step_t read_step(logic [11:0] address);
    return {1'b0, address, 32'h0};
  endfunction

  function automatic step_t write_step(logic [11:0] address, int tag);
    return {1'b1, address, phase_value(address, tag)};
  endfunction

  // ERROR only while the compute-in-reset flag may be set, OKAY in flight only by the second hclk edge
  // after rst_n falls, a full round trip before every OKAY, and the addressed register's value from
  // before or after the reset.
  function automatic void judge_access(step_t step, ahb_result_t result);
    bit fallen;
    bit risen;
    bit early;
    int index;
    logic [31:0] expected;
    string text;
    string source;

    index = register_index(step.address);
    text = $sformatf("%s: %s", scenario_name, access_text(step.write, step.address, step.data));
    if (result.aborted) begin
      if (step.write) begin
        either_open[index] = 1'b1;
        either_value[index] = step.data;
      end
      return;
    end

    fallen = !scenario_fabric && rst_fall_time > scenario_start;
    risen = fallen && rst_n && rst_rise_time > rst_fall_time;
    if (result.error) begin
      if (!fallen || (risen && result.address_edge > rst_rise_edge + 4)) begin
        fail($sformatf("%s answered ERROR, address phase %0d hclk edges after rst_n rose", text,
                       fallen ? result.address_edge - rst_rise_edge : 0));
      end
      return;
    end

    early = !fallen || result.end_edge <= rst_fall_edge + 2;
    if (!early && !(risen && result.address_edge > rst_rise_edge + 4)) begin
      fail($sformatf("%s answered OKAY, address phase %0d and response %0d hclk edges after rst_n fell", text,
                     result.address_edge - rst_fall_edge, result.end_edge - rst_fall_edge));
    end
    if (result.waits < MIN_WAITS) begin
      fail($sformatf("%s answered OKAY after %0d wait states", text, result.waits));
    end
    if (result.waits < okay_waits_min) okay_waits_min = result.waits;
    if (fallen && !early && !first_okay_seen) begin
      first_okay_seen = 1'b1;
      if (result.waits < first_waits_min) first_waits_min = result.waits;
      if (result.waits > first_waits_max) first_waits_max = result.waits;
    end

    if (step.write) begin
      if (early) shadow[index] = step.data;
      else after_reset[index] = step.data;
      either_open[index] = 1'b0;
      return;
    end
    if (either_open[index]) begin
      if (result.rdata === either_value[index]) shadow[index] = either_value[index];
      either_open[index] = 1'b0;
    end
    expected = early ? shadow[index] : after_reset[index];
    if (result.rdata !== expected) begin
      source = !fallen ? "" : early ? ", from before the reset" : ", after the reset";
      fail($sformatf("%s returned %h, expected %h%s, after %0d wait states", text, result.rdata, expected, source,
                     result.waits));
    end
  endfunction

  // An access refused with ERROR is repeated back to back. After hresetn the chain goes on in the first
  // cycle with hresetn high.
  task automatic run_step(step_t step, bit retry);
    ahb_result_t result;
    int attempts;
    attempts = 0;
    forever begin
      ahb_transfer(step.write, step.address, step.data, HSIZE_WORD, result);
      judge_access(step, result);
      if (result.aborted) begin
        while (!hresetn) @(negedge hclk);
        break;
      end
      if (!retry || !result.error) break;
      attempts++;
      if (attempts > STEP_RETRIES) begin
        fail($sformatf("%s: %s still refused after %0d attempts", scenario_name,
                       access_text(step.write, step.address, step.data), attempts));
        break;
      end
    end
  endtask

  // Chains: reads after a read of LOOP_KI, writes with LOOP_KP written three times, ID polled, and a mix
  task automatic build_chain(int pattern, int tag);
    logic [11:0] reads [$];
    phase_steps.delete();
    case (pattern % 4)
      0: begin
        phase_first = read_step(REG_LOOP_KI);
        reads = '{REG_POWER_MIN, REG_CONTROL, REG_STATUS, REG_PRBS_SEED, REG_LOOP_KI, REG_PILOT_PHASE, REG_ID,
                  REG_LOOP_KP};
      end
      1: begin
        phase_first = write_step(REG_LOOP_KI, tag);
        phase_steps = '{write_step(REG_POWER_MIN, tag + 1), write_step(REG_LOOP_KP, tag + 2),
                        write_step(REG_PRBS_SEED, tag + 3), write_step(REG_LOOP_KP, tag + 4),
                        write_step(REG_SLOPE_AZ, tag + 5), write_step(REG_LOOP_KP, tag + 6)};
        reads = '{REG_LOOP_KP, REG_LOOP_KI, REG_POWER_MIN};
      end
      2: begin
        phase_first = read_step(REG_ID);
        reads = '{REG_ID, REG_POWER_MIN, REG_ID, REG_CONTROL, REG_PILOT_PHASE, REG_PRBS_SEED};
      end
      default: begin
        phase_first = write_step(REG_POWER_MIN, tag);
        phase_steps = '{read_step(REG_PRBS_SEED), write_step(REG_LOOP_KI, tag + 1), read_step(REG_LOOP_KI),
                        write_step(REG_CONTROL, tag + 2), read_step(REG_POWER_MIN), read_step(REG_CONTROL),
                        read_step(REG_ID), write_step(REG_INTEG_EL, tag + 3), read_step(REG_INTEG_EL)};
      end
    endcase
    foreach (reads[i]) phase_steps.push_back(read_step(reads[i]));
  endtask

  task automatic begin_scenario(string name, bit fabric, int tag);
    scenario_name = name;
    scenario_fabric = fabric;
    scenario_start = $realtime;
    scenario_errors = errors;
    first_okay_seen = 1'b0;
    foreach (after_reset[i]) after_reset[i] = reset_value(register_list[i]);
    after_reset[register_index(REG_STATUS)] = WARM_UP_BIT;
    foreach (either_open[i]) either_open[i] = 1'b0;

    // Registers away from their reset values, and a read as the bridge's last answer
    for (int i = 0; i < PHASE_WRITABLE; i++) begin
      run_step(write_step(phase_registers[i], tag + i), 1'b0);
    end
    run_step(read_step(REG_LOOP_KP), 1'b0);
  endtask

  task automatic end_scenario();
    while (!timed_done) idle_slot();
    foreach (phase_registers[i]) run_step(read_step(phase_registers[i]), 1'b1);
    if (!scenario_fabric) begin
      foreach (shadow[i]) shadow[i] = after_reset[i];
    end
    scenarios_run++;
    if (errors != scenario_errors) begin
      scenarios_failed++;
      note($sformatf("%s fails with %0d errors", scenario_name, errors - scenario_errors));
    end
  endtask

  // rst_n falls `lead` ns ahead of an hclk edge H1 chosen for the clk phase after it, and the chain's first
  // access has its address phase at H1
  task automatic pulse_at_edge(int index, real width, real lead, real target, int pattern, int gap);
    real edge_time;
    real best;
    real candidate;
    real distance;

    begin_scenario($sformatf("reset_phase %0d", index), 1'b0, 16 * index);
    build_chain(pattern, 16 * index + 8);
    best = period_ns;
    edge_time = 0.0;
    for (int n = 3; n < 3 + PHASE_SEARCH; n++) begin
      candidate = hclk_rise_time + n * hclk_ns;
      distance = clk_phase(candidate) - target;
      if (distance < 0.0) distance = -distance;
      if (period_ns - distance < distance) distance = period_ns - distance;
      if (distance < best) begin
        best = distance;
        edge_time = candidate;
      end
    end
    scenario_name = $sformatf("reset_phase %0d (rst_n %0.2f ns from %0.3f ns ahead of H1, clk edge %0.3f ns after H1, chain %0d, gap %0d)",
                              index, width, lead, clk_phase(edge_time), pattern, gap);

    timed_fabric = 1'b0;
    timed_after = -1;
    timed_offset = edge_time - lead;
    timed_width = width;
    timed_done = 1'b0;
    timed_requests++;
    while ($realtime < edge_time - hclk_ns) idle_slot();
    run_step(phase_first, 1'b0);
    repeat (gap) idle_slot();
    foreach (phase_steps[i]) run_step(phase_steps[i], 1'b1);
    end_scenario();
  endtask

  // rst_n or hresetn asserted some hclk edges after an access of a back-to-back chain is taken
  task automatic pulse_in_chain(int index, bit fabric, int access, int edges, real offset, real width, int length,
                                int pattern);
    begin_scenario(fabric ? $sformatf("reset_phase %0d (hresetn %0d cycles, %0d edges after access %0d, chain %0d)",
                                      index, length, edges, access, pattern)
                          : $sformatf("reset_phase %0d (rst_n %0.2f ns, %0d edges and %0.3f ns after access %0d, chain %0d)",
                                      index, width, edges, offset, access, pattern), fabric, 16 * index);
    build_chain(pattern, 16 * index + 8);
    timed_fabric = fabric;
    timed_after = accepted_count + access;
    timed_edges = edges;
    timed_offset = offset;
    timed_width = width;
    timed_length = length;
    timed_done = 1'b0;
    timed_requests++;
    run_step(phase_first, 1'b1);
    foreach (phase_steps[i]) run_step(phase_steps[i], 1'b1);
    end_scenario();
  endtask

  task automatic directed_reset_phase();
    real short_widths [7] = '{0.2, 0.5, 0.9, 1.3, 1.8, 1.9, 2.0};
    real widths [17] = '{0.2, 0.7, 1.0, 1.8, 2.0, 2.3, 2.6, 3.2, 4.4, 5.0, 5.7, 6.5, 7.5, 8.4, 12.0, 20.0, 60.0};
    int lengths [5] = '{1, 2, 3, 4, 6};
    int index;
    real width;
    real lead;

    foreach (shadow[i]) shadow[i] = reset_value(register_list[i]);
    shadow[register_index(REG_STATUS)] = WARM_UP_BIT;
    index = 0;

    // rst_n falls and rises between two hclk edges, clk phase swept
    for (int s = 0; s < PHASE_SHORT; s++) begin
      width = short_widths[s % 7];
      lead = width + 0.02 + (hclk_ns - width - 0.04) * fraction(0.5 + s * 0.618034);
      pulse_at_edge(index++, width, lead, period_ns * (s + 0.5) / PHASE_SHORT, s % 4, (s / 4) % 3);
    end

    // Any length, falling anywhere in the hclk cycle
    for (int s = 0; s < PHASE_ANY; s++) begin
      pulse_at_edge(index++, widths[s % 17], hclk_ns * (0.02 + 0.96 * fraction(s * 0.7548777)),
                    period_ns * fraction(0.25 + s * 0.5698403), (s + 1) % 4, s % 3);
    end

    // In a back-to-back chain
    for (int s = 0; s < PHASE_FLIGHT; s++) begin
      pulse_in_chain(index++, 1'b0, s % 3, (s * 7) % 9, hclk_ns * (0.02 + 0.96 * fraction(s * 0.381966)),
                     widths[(s * 5) % 17], 0, s % 4);
    end
    for (int s = 0; s < PHASE_FABRIC; s++) begin
      pulse_in_chain(index++, 1'b1, s % 3, s % 9, 0.0, 0.0, lengths[s % 5], (s / 3) % 4);
    end

    note($sformatf("reset_phase: %0d scenarios, %0d failing, OKAY after %0d wait states or more", scenarios_run,
                   scenarios_failed, okay_waits_min));
    note($sformatf("reset_phase: first OKAY after a compute reset after %0d to %0d wait states", first_waits_min,
                   first_waits_max));
  endtask

  // BUS THREAD
  task automatic run_bus();
    idle_slot();
    for (int i = 0; i < op_count; i++) begin
      if (op_kind(i) inside {OP_WRITE, OP_READ}) begin
        while (cycle_now < int'(op_cycle(i)) || !hresetn) begin
          window_service(int'(op_cycle(i)));
          idle_slot();
        end
        model_access(i);
      end
    end
    model_ops_done = 1'b1;
    while (!vectors_done) begin
      window_service(int'(32'h7FFF_FFFF));
      idle_slot();
    end

    case (test_name)
      "ahb": begin
        directed_ahb();
        directed_irq();
      end
      "reset_compute": begin
        directed_compute_reset();
        directed_test_mode_reset();
      end
      "reset_fabric": directed_fabric_reset();
      "reset_phase": directed_reset_phase();
      "ecc": begin
        finish_windows();
        window_sweep();
      end
      default: ;
    endcase
  endtask

  // THREADS
  bit released = 1'b0;
  bit bus_done = 1'b0;

  initial begin : compute_reset_thread
    wait (released);
    play_compute_resets();
  end

  initial begin : fabric_reset_thread
    wait (released);
    play_fabric_resets();
  end

  initial begin : bus_thread
    wait (released);
    run_bus();
    bus_done = 1'b1;
  end

  initial begin : watchdog
    wait (case_loaded);
    #((end_cycle + RESET_CYCLES + (reset_phase_run() ? PHASE_DIRECTED_CYCLES : DIRECTED_CYCLES)) * period_ns);
    fail($sformatf("watchdog: run not finished by cycle %0d", cycle_now));
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // MAIN
  initial begin : main
    string text;
    real throughput;
    int offered_max;

    period_ns = clk_period();
    hclk_ns = hclk_period();
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=<case> given");
    end
    if ($value$plusargs("cases=%s", text)) begin
      case_root = text;
    end
    if (period_ns <= 0.0) begin
      fail("+period_ns is not a positive number");
    end
    if (errors == 0) begin
      load_case();
    end
    if (!case_loaded) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end

    // Both resets held for 20 clk cycles, hresetn released on hclk
    repeat (RESET_CYCLES) @(posedge clk);
    #(0.1);
    rst_n = 1'b1;
    @(posedge hclk);
    #(0.5);
    hresetn = 1'b1;

    released = 1'b1;
    wait (bus_done);

    // REPORT
    if (!reset_phase_run()) begin
      report_waits();
    end
    if (symbols_expected > 0 && steer_index > 0) begin
      note($sformatf("steering latency %0d to %0d cycles over the case's %0d symbols", latency_min, latency_max,
                     symbols_expected));
      $display("FIGURE steer_latency_cycles %0d", latency_max);
    end
    if (test_name == "workload") begin
      offered_max = 0;
      foreach (offered[q]) if (offered[q] > offered_max) offered_max = offered[q];
      throughput = offered_max > 0 ? 100.0 * delivered / offered_max : 0.0;
      note($sformatf("%0d sum bins delivered for %0d bins offered on each stream", delivered, offered_max));
      $display("FIGURE throughput_pct %0.2f", throughput);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
