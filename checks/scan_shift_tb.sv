`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int EXTRA = 256;                // bits checked beyond the longest chain
  localparam int MAX_CYCLES = 16384;
  localparam int SHOWN = 4;                  // misses printed for each chain

  // PORTS
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [8:0]  scan_in = '0;
  wire  [8:0]  scan_out;

  logic        fft0_valid = 1'b0;
  logic        fft0_first = 1'b0;
  logic        fft0_last = 1'b0;
  logic [23:0] fft0_data = '0;
  logic        fft1_valid = 1'b0;
  logic        fft1_first = 1'b0;
  logic        fft1_last = 1'b0;
  logic [23:0] fft1_data = '0;
  logic        fft2_valid = 1'b0;
  logic        fft2_first = 1'b0;
  logic        fft2_last = 1'b0;
  logic [23:0] fft2_data = '0;
  logic        fft3_valid = 1'b0;
  logic        fft3_first = 1'b0;
  logic        fft3_last = 1'b0;
  logic [23:0] fft3_data = '0;
  wire         sum_valid;
  wire         sum_first;
  wire         sum_last;
  wire  [31:0] sum_data;
  wire         steer_valid;
  wire  [19:0] steer_az;
  wire  [19:0] steer_el;

  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = '0;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;

  calpe_mpt dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .fft0_valid  (fft0_valid),
    .fft0_first  (fft0_first),
    .fft0_last   (fft0_last),
    .fft0_data   (fft0_data),
    .fft1_valid  (fft1_valid),
    .fft1_first  (fft1_first),
    .fft1_last   (fft1_last),
    .fft1_data   (fft1_data),
    .fft2_valid  (fft2_valid),
    .fft2_first  (fft2_first),
    .fft2_last   (fft2_last),
    .fft2_data   (fft2_data),
    .fft3_valid  (fft3_valid),
    .fft3_first  (fft3_first),
    .fft3_last   (fft3_last),
    .fft3_data   (fft3_data),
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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // PATTERN
  // Each chain gets its own xorshift sequence.
  logic        sent [CHAINS][MAX_CYCLES];
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // FLOP STATES
  // scan_flops.svh is written from the order file by scan_shift.sh. It holds
  // check_all_flops, which calls check_flop with the chain, position, name
  // and QN of every flop in the file.
  int state_checked [CHAINS];
  int state_misses [CHAINS];

  task automatic check_flop(input int chain, input int position, input string name, input logic value,
                            input int edge_count);
    logic expected;
    if (edge_count < position) return;
    expected = sent[chain][edge_count - position + 1] ^ (position % 2 == 1);
    state_checked[chain]++;
    if (value !== expected) begin
      if (state_misses[chain] < SHOWN) begin
        $display("chain %0d position %0d (%s) edge %0d: QN %b, expected %b", chain, position, name, edge_count,
                 value, expected);
      end
      state_misses[chain]++;
    end
  endtask

  `include "scan_flops.svh"

  // SHIFT CLOCKS
  // Both clocks run at the shift rate of 100 MHz.
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;
  int cycles;
  bit ready = 1'b1;

  initial begin
    int given;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      given = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("no length given for chain %0d", chain);
        ready = 1'b0;
      end
      length[chain] = given;
      if (given > longest) longest = given;
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $display("longest chain %0d exceeds the pattern store", longest);
      ready = 1'b0;
    end
  end

  // SHIFT AND COMPARE
  // The bit shifted in before rising edge p leaves the last of L flops after
  // edge p + L - 1. Every SDFH stage inverts, so the bit comes out inverted
  // when L is odd. In the same way the flop at position k holds the bit of
  // edge p after edge p + k - 1, inverted when k is odd. The stream does not
  // repeat within a run, so two flops that trade places in a chain, or
  // between chains, hold other bits than their positions predict.
  int checked [CHAINS];
  int misses [CHAINS];
  int ones [CHAINS];

  task automatic compare(input int edge_count);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edge_count >= length[chain]) begin
        expected = sent[chain][edge_count - length[chain] + 1] ^ (length[chain] % 2 == 1);
        checked[chain]++;
        if (expected) ones[chain]++;
        if (scan_out[chain] !== expected) begin
          if (misses[chain] < SHOWN) begin
            $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_count, scan_out[chain], expected);
          end
          misses[chain]++;
        end
      end
    end
  endtask

  initial begin
    bit pass;
    #1;
    if (!ready) begin
      $display("CHECK scan_shift FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 * (chain + 1);
      checked[chain] = 0;
      misses[chain] = 0;
      ones[chain] = 0;
      state_checked[chain] = 0;
      state_misses[chain] = 0;
    end

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      if (edge_count > 1) begin
        compare(edge_count - 1);
        check_all_flops(edge_count - 1);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[chain][edge_count] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end
    @(negedge clk);
    compare(cycles);
    check_all_flops(cycles);

    pass = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit chain_pass;
      chain_pass = misses[chain] == 0 && checked[chain] >= EXTRA && ones[chain] > 0 && ones[chain] < checked[chain]
                   && state_misses[chain] == 0 && state_checked[chain] >= EXTRA * length[chain];
      $display("chain %0d length %0d checked %0d misses %0d flop states %0d misses %0d %s", chain, length[chain],
               checked[chain], misses[chain], state_checked[chain], state_misses[chain], chain_pass ? "PASS" : "FAIL");
      pass &= chain_pass;
    end
    $display("CHECK scan_shift %s", pass ? "PASS" : "FAIL");
    $finish;
  end

endmodule
