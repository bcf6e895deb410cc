// AHB-Lite slave for the register map, one access in flight through the bridge.
module mpt_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        compute_alive,   // low while the compute domain is in reset, not yet retimed

  output logic        issue,
  output logic        cancel,
  output logic [11:2] issue_addr,
  output logic        issue_write,
  output logic [31:0] issue_wdata,
  input  logic        ready,
  input  logic        done,
  input  logic [31:0] done_rdata
);

  localparam logic [9:0] LAST_WORD = 10'd20;   // ECC_INJECT at 0x050

  // COMPUTE-IN-RESET FLAG
  // Two more flops behind the asynchronous pair, so that the flag never changes
  // inside a setup window of the slave state.
  logic alive_delay;
  logic alive_seen;
  logic compute_in_reset;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      alive_delay <= 1'b1;
      alive_seen  <= 1'b1;
    end else begin
      alive_delay <= compute_alive;
      alive_seen  <= alive_delay;
    end
  end

  assign compute_in_reset = ~alive_seen;

  // ADDRESS PHASE
  logic address_phase;
  logic legal;

  assign address_phase = hsel & hready & htrans[1];
  assign legal = (haddr[11:2] <= LAST_WORD) & (haddr[1:0] == 2'b00) & (hsize == 3'b010);

  // DATA PHASE
  // The state bits are the response outputs: {hresp, hreadyout}.
  typedef enum logic [1:0] {
    STATE_IDLE         = 2'b01,
    STATE_WAIT         = 2'b00,
    STATE_ERROR_FIRST  = 2'b10,
    STATE_ERROR_SECOND = 2'b11
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        issued;
  logic        access_write;
  logic [11:2] access_addr;
  logic        finish;

  assign hreadyout = state[0];
  assign hresp     = state[1];

  assign issue  = (state == STATE_WAIT) & ~issued & ready & ~compute_in_reset;
  assign cancel = compute_in_reset;
  assign finish = (state == STATE_WAIT) & issued & done & ~compute_in_reset;

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE,
      STATE_ERROR_SECOND: begin
        if (!address_phase) begin
          state_next = STATE_IDLE;
        end else if (!legal || compute_in_reset) begin
          state_next = STATE_ERROR_FIRST;
        end else begin
          state_next = STATE_WAIT;
        end
      end
      STATE_WAIT: begin
        if (compute_in_reset) begin
          state_next = STATE_ERROR_FIRST;
        end else if (finish) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_ERROR_SECOND;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state        <= STATE_IDLE;
      issued       <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= '0;
      hrdata       <= '0;
    end else begin
      state <= state_next;

      if (hreadyout && address_phase) begin
        access_write <= hwrite;
        access_addr  <= haddr[11:2];
      end

      if (issue) begin
        issued <= 1'b1;
      end else if (state_next != STATE_WAIT) begin
        issued <= 1'b0;
      end

      hrdata <= (finish && !access_write) ? done_rdata : 32'd0;
    end
  end

  // BRIDGE REQUEST
  // Write data is taken in the data phase, where the master holds it through
  // the wait states.
  assign issue_addr  = access_addr;
  assign issue_write = access_write;
  assign issue_wdata = hwdata;

endmodule
