`timescale 1ps/1ps

// Four-state reset check of calpe_mpt, with every register starting unknown.
module reset_x_tb #(
  parameter int TAPS = 4
);

  // PORTS
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        hresetn;
  logic        fft0_valid = 1'b0, fft1_valid = 1'b0, fft2_valid = 1'b0, fft3_valid = 1'b0;
  logic        fft0_first = 1'b0, fft1_first = 1'b0, fft2_first = 1'b0, fft3_first = 1'b0;
  logic        fft0_last = 1'b0, fft1_last = 1'b0, fft2_last = 1'b0, fft3_last = 1'b0;
  logic [23:0] fft0_data = '0, fft1_data = '0, fft2_data = '0, fft3_data = '0;
  logic        sum_valid, sum_first, sum_last;
  logic [31:0] sum_data;
  logic        steer_valid;
  logic [19:0] steer_az, steer_el;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready = 1'b1;
  logic [31:0] hrdata;
  logic        hreadyout, hresp, irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  calpe_mpt #(.TAPS(TAPS)) dut (.*);

  // CLOCKS
  // 941 ps and 2.5 ns, hclk started late so that the edges do not meet
  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  initial begin
    #1130;
    forever #1250 hclk = ~hclk;
  end

  // OUTPUT CHECKS
  // Outputs are sampled on the falling edge of their clock while judged. irq
  // carries a compute-domain level into the fabric, so it is judged only once
  // both domains have been reset.
  bit    judge_compute = 1'b0;
  bit    judge_fabric = 1'b0;
  int    unknown_samples = 0;
  int    output_samples = 0;
  string phase = "power-up";

  task automatic note_output(input string name, input bit unknown);
    output_samples++;
    if (unknown) begin
      if (unknown_samples < 20) $display("UNKNOWN OUTPUT %s at %0t ps (%s)", name, $time, phase);
      unknown_samples++;
    end
  endtask

  always @(negedge clk) begin
    if (judge_compute) begin
      note_output("sum_valid", (^sum_valid) === 1'bx);
      note_output("sum_first", (^sum_first) === 1'bx);
      note_output("sum_last", (^sum_last) === 1'bx);
      note_output("sum_data", (^sum_data) === 1'bx);
      note_output("steer_valid", (^steer_valid) === 1'bx);
      note_output("steer_az", (^steer_az) === 1'bx);
      note_output("steer_el", (^steer_el) === 1'bx);
    end
  end

  always @(negedge hclk) begin
    if (judge_fabric) begin
      note_output("hreadyout", (^hreadyout) === 1'bx);
      note_output("hresp", (^hresp) === 1'bx);
      note_output("hrdata", (^hrdata) === 1'bx);
    end
    if (judge_fabric && judge_compute) note_output("irq", (^irq) === 1'bx);
  end

  // REGISTER CHECKS
  // Every register of the judged domains is listed, array words one by one.
  int registers_total, registers_unknown, gated_total, gated_unknown;

  task automatic note_register(input bit judged, input bit gated, input string name, input bit unknown);
    if (!judged) return;
    registers_total++;
    if (gated) gated_total++;
    if (unknown) begin
      registers_unknown++;
      if (gated) gated_unknown++;
      $display("UNKNOWN REGISTER %s %s (%s)", name, gated ? "gated" : "free", phase);
    end
  endtask

`define COMPUTE judge_compute
`define FABRIC judge_fabric
`define REGISTER(domain, gated, name, signal) \
    note_register(`domain, gated, name, (^(signal)) === 1'bx);
`define ARRAY1(domain, gated, name, signal) \
    for (int i = 0; i < $size(signal, 1); i++) \
      note_register(`domain, gated, $sformatf("%s[%0d]", name, i), (^(signal[i])) === 1'bx);
`define ARRAY2(domain, gated, name, signal) \
    for (int i = 0; i < $size(signal, 1); i++) \
      for (int j = 0; j < $size(signal, 2); j++) \
        note_register(`domain, gated, $sformatf("%s[%0d][%0d]", name, i, j), (^(signal[i][j])) === 1'bx);

  task automatic check_registers();
    registers_total = 0;
    registers_unknown = 0;
    gated_total = 0;
    gated_unknown = 0;
`include "reset_x_registers.svh"
    $display("REGISTERS %0d of %0d unknown, behind clock gates %0d of %0d (%s)",
             registers_unknown, registers_total, gated_unknown, gated_total, phase);
  endtask

  // Reference run only: every gate passes the clock, so that a register that
  // takes a reset is known at the end of it whatever its gate does.
`define GATE(gate) force gate.ENA = 1'b1;

  initial begin
    if ($test$plusargs("open_gates")) begin
`include "reset_x_gates.svh"
    end
  end

  // RESETS
  // rst_n may change at any time, hresetn changes away from hclk's rising edge.
  task automatic apply_resets(input bit compute, input bit fabric, input string name);
    phase = {name, ", in reset"};
    if (compute) rst_n = 1'b0;
    if (fabric) begin
      @(negedge hclk);
      hresetn = 1'b0;
    end
    repeat (4) @(negedge clk);
    judge_compute |= compute;
    judge_fabric |= fabric;
    repeat (16) @(negedge clk);
    if (name == "from unknown") check_registers();
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    phase = {name, ", after release"};
  endtask

  // SEQUENCE
  // The resets of the scenario are applied first while every register is
  // unknown, and only outputs of the domains they reset are judged. The other
  // domain is then reset on its own, and the scenario's resets are applied
  // again in a running block with every output judged. 1,400 cycles reach past
  // the first scrub of the loop state.
  string scenario;
  bit    compute_reset;
  bit    fabric_reset;

  initial begin
    rst_n = 1'b1;
    hresetn = 1'b1;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "both";
    compute_reset = scenario != "hresetn";
    fabric_reset = scenario != "rst_n";
    $display("SCENARIO %s", scenario);

    apply_resets(compute_reset, fabric_reset, "from unknown");
    repeat (1400) @(negedge clk);
    check_registers();

    if (!(compute_reset && fabric_reset)) begin
      apply_resets(!compute_reset, !fabric_reset, "other domain");
      repeat (300) @(negedge clk);
    end

    apply_resets(compute_reset, fabric_reset, "running block");
    repeat (1400) @(negedge clk);

    $display("OUTPUTS %0d of %0d samples unknown", unknown_samples, output_samples);
    $finish;
  end

endmodule
