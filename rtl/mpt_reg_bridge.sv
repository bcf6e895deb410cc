// Four-phase request and acknowledge bridge from the fabric clock to the compute clock.
module mpt_reg_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        issue,           // raise the request, only while ready
  input  logic        cancel,          // lower the request without an answer
  input  logic [11:2] issue_addr,
  input  logic        issue_write,
  input  logic [31:0] issue_wdata,
  output logic        ready,
  output logic        done,
  output logic [31:0] done_rdata,      // valid with done

  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata
);

  // FABRIC HALF
  logic        request;
  logic        probe;
  logic        resync;
  logic        start_probe;
  logic        start;
  logic        acknowledged;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic [11:2] hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;

  // Resets to busy, so that a fabric reset waits for the compute half to finish
  // a request it may still hold.
  mpt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // After either reset the first request is a probe, a read of ID whose answer
  // is dropped. A request raised before the slave sees a compute reset can reach
  // the compute half just after that reset ends, so the compute half answers its
  // first request without performing it.
  //
  // A request dropped by a cancel or a fabric reset can still be taken by the
  // compute half for up to three clk edges, whose acknowledge then falls one
  // edge later, so it may not reach acknowledge_seen until well after the drop.
  // The probe therefore waits four hclk edges after the last cancel or reset
  // edge. Any such acknowledge has then come and gone through the synchronizer,
  // even with each capture taken one edge late, so only the probe's own answer
  // can complete it.
  localparam logic [2:0] SETTLE_EDGES = 3'd4;

  logic [2:0] settle;

  always_ff @(posedge hclk) begin
    if (!hresetn || cancel) begin
      settle <= SETTLE_EDGES;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  assign acknowledged = request & acknowledge_seen;
  assign start_probe  = resync & ~request & ~acknowledge_seen & ~cancel & (settle == 3'd0);
  assign start        = issue | start_probe;
  assign ready        = ~request & ~acknowledge_seen & ~resync;
  assign done         = acknowledged & ~probe;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request <= 1'b0;
      probe   <= 1'b0;
      resync  <= 1'b1;
    end else if (cancel) begin
      request <= 1'b0;
      probe   <= 1'b0;
      resync  <= 1'b1;
    end else if (acknowledged) begin
      request <= 1'b0;
      probe   <= 1'b0;
      if (probe) begin
        resync <= 1'b0;
      end
    end else if (start) begin
      request <= 1'b1;
      probe   <= start_probe;
    end
  end

  // Holding registers have no reset, so that a fabric reset can't change them
  // while the compute half samples them.
  always_ff @(posedge hclk) begin
    if (start) begin
      hold_addr  <= start_probe ? 10'd0 : issue_addr;
      hold_write <= start_probe ? 1'b0 : issue_write;
      hold_wdata <= issue_wdata;
    end
  end

  // COMPUTE HALF
  logic request_seen;
  logic armed;
  logic fresh;
  logic pending;
  logic accept;
  logic answer;
  logic [31:0] hold_rdata;

  // Resets to high, so that only a real low level arms the compute half.
  mpt_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign accept = armed & request_seen & ~pending & ~acknowledge;

  // An answer that returns while the request is low gets no acknowledge. The
  // register file answers within a few clk cycles, well inside the probe's
  // wait after a fabric reset, so an answer owed to a dropped request never
  // meets the probe.
  assign answer = pending & resp_valid & request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      fresh       <= 1'b1;
      pending     <= 1'b0;
      acknowledge <= 1'b0;
      req_valid   <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end

      if (accept) begin
        fresh <= 1'b0;
      end

      req_valid <= accept & ~fresh;

      if (accept && !fresh) begin
        pending <= 1'b1;
      end else if (resp_valid) begin
        pending <= 1'b0;
      end

      if (answer || (accept && fresh)) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Request fields, qualified by the synchronized request
  always_ff @(posedge clk) begin
    if (accept) begin
      req_addr  <= hold_addr;
      req_write <= hold_write;
      req_wdata <= hold_wdata;
    end
  end

  // Read data, qualified by the synchronized acknowledge
  always_ff @(posedge clk) begin
    if (answer) begin
      hold_rdata <= resp_rdata;
    end
  end

  assign done_rdata = hold_rdata;

endmodule
