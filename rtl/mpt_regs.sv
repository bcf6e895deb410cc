// Compute-domain control and status registers, event counters and state-word access.
module mpt_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [11:2] req_addr,
  input  logic [31:0] req_wdata,
  output logic        resp_valid,
  output logic [31:0] resp_rdata,

  output logic        cfg_enable,
  output logic [10:0] cfg_prbs_seed,
  output logic [1:0]  cfg_pilot_phase,
  output logic        cfg_phase_write,
  input  logic        ev_drop,
  input  logic        ev_play,
  input  logic        warm_up,

  output logic        cfg_loop_run,
  output logic [15:0] cfg_kp,
  output logic [15:0] cfg_ki,
  output logic [31:0] cfg_power_min,
  input  logic        ev_low_power,
  input  logic [15:0] err_az,
  input  logic [15:0] err_el,
  input  logic        ev_ecc_corrected,
  input  logic        ev_ecc_uncorrectable,
  input  logic [3:0]  bad,

  output logic        sw_wr,
  output logic [1:0]  sw_word,
  output logic [31:0] sw_wdata,
  output logic        sw_rd,
  input  logic        sw_rvalid,
  input  logic [31:0] sw_rdata,

  output logic        inj,
  output logic [1:0]  inj_word,
  output logic [5:0]  inj_bit_a,
  output logic [5:0]  inj_bit_b,
  output logic        inj_flip_a,
  output logic        inj_flip_b,

  output logic        irq
);

  // REGISTER MAP (word offsets)
  localparam logic [9:0] ADDR_ID                = 10'd0;
  localparam logic [9:0] ADDR_CONTROL           = 10'd1;
  localparam logic [9:0] ADDR_STATUS            = 10'd2;
  localparam logic [9:0] ADDR_IRQ_ENABLE        = 10'd3;
  localparam logic [9:0] ADDR_PRBS_SEED         = 10'd4;
  localparam logic [9:0] ADDR_PILOT_PHASE       = 10'd5;
  localparam logic [9:0] ADDR_LOOP_KP           = 10'd6;
  localparam logic [9:0] ADDR_LOOP_KI           = 10'd7;
  localparam logic [9:0] ADDR_POWER_MIN         = 10'd8;
  localparam logic [9:0] ADDR_SLOPE_AZ          = 10'd9;
  localparam logic [9:0] ADDR_SLOPE_EL          = 10'd10;
  localparam logic [9:0] ADDR_INTEG_AZ          = 10'd11;
  localparam logic [9:0] ADDR_INTEG_EL          = 10'd12;
  localparam logic [9:0] ADDR_ERROR_AZ          = 10'd13;
  localparam logic [9:0] ADDR_ERROR_EL          = 10'd14;
  localparam logic [9:0] ADDR_SYMBOL_COUNT      = 10'd15;
  localparam logic [9:0] ADDR_DROP_COUNT        = 10'd16;
  localparam logic [9:0] ADDR_LOW_POWER_COUNT   = 10'd17;
  localparam logic [9:0] ADDR_ECC_CORRECTED     = 10'd18;
  localparam logic [9:0] ADDR_ECC_UNCORRECTABLE = 10'd19;
  localparam logic [9:0] ADDR_ECC_INJECT        = 10'd20;

  localparam logic [31:0] BLOCK_ID = 32'h4D50_5402;   // bits 7:0 come from the revision cells

  // REVISION CELLS
  logic [7:0] version;

  mpt_revision #(
    .VERSION (BLOCK_ID[7:0])
  ) u_revision (
    .version (version)
  );

  // ACCESS DECODE
  logic       write_access;
  logic       read_access;
  logic       state_word_access;
  logic [1:0] state_word;

  assign write_access = req_valid & req_write;
  assign read_access  = req_valid & ~req_write;

  // State words in ECC_INJECT order: 0 v_az, 1 v_el, 2 theta_az, 3 theta_el
  always_comb begin
    state_word_access = 1'b1;
    state_word        = 2'd0;
    case (req_addr)
      ADDR_SLOPE_AZ: state_word = 2'd2;
      ADDR_SLOPE_EL: state_word = 2'd3;
      ADDR_INTEG_AZ: state_word = 2'd0;
      ADDR_INTEG_EL: state_word = 2'd1;
      default:       state_word_access = 1'b0;
    endcase
  end

  logic write_control;
  logic write_status;
  logic write_irq_enable;
  logic write_prbs_seed;
  logic write_pilot_phase;
  logic write_loop_kp;
  logic write_loop_ki;
  logic write_power_min;
  logic write_ecc_inject;
  logic counter_clear;

  assign write_control     = write_access & (req_addr == ADDR_CONTROL);
  assign write_status      = write_access & (req_addr == ADDR_STATUS);
  assign write_irq_enable  = write_access & (req_addr == ADDR_IRQ_ENABLE);
  assign write_prbs_seed   = write_access & (req_addr == ADDR_PRBS_SEED);
  assign write_pilot_phase = write_access & (req_addr == ADDR_PILOT_PHASE);
  assign write_loop_kp     = write_access & (req_addr == ADDR_LOOP_KP);
  assign write_loop_ki     = write_access & (req_addr == ADDR_LOOP_KI);
  assign write_power_min   = write_access & (req_addr == ADDR_POWER_MIN);
  assign write_ecc_inject  = write_access & (req_addr == ADDR_ECC_INJECT);
  assign counter_clear     = write_control & req_wdata[2];

  // CONFIGURATION REGISTERS
  logic [3:0] irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable      <= 1'b1;
      cfg_loop_run    <= 1'b1;
      irq_enable      <= '0;
      cfg_prbs_seed   <= 11'h7FF;
      cfg_pilot_phase <= '0;
      cfg_phase_write <= 1'b0;
      cfg_kp          <= '0;
      cfg_ki          <= '0;
      cfg_power_min   <= 32'd1;
    end else begin
      if (write_control) begin
        cfg_enable   <= req_wdata[0];
        cfg_loop_run <= req_wdata[1];
      end
      if (write_irq_enable) begin
        irq_enable <= req_wdata[3:0];
      end
      if (write_prbs_seed) begin
        cfg_prbs_seed <= req_wdata[10:0];
      end
      if (write_pilot_phase) begin
        cfg_pilot_phase <= req_wdata[1:0];
      end
      // A rewrite of the held offset (bits 1:0) does not restart the warm-up
      cfg_phase_write <= write_pilot_phase & (req_wdata[1:0] != cfg_pilot_phase);
      if (write_loop_kp) begin
        cfg_kp <= req_wdata[15:0];
      end
      if (write_loop_ki) begin
        cfg_ki <= req_wdata[15:0];
      end
      if (write_power_min) begin
        cfg_power_min <= req_wdata;
      end
    end
  end

  // STATUS AND INTERRUPT
  // A hardware event wins over a write-1-to-clear of the same bit in the same cycle.
  logic [3:0] status_sticky;
  logic [3:0] status_events;
  logic [3:0] status_clear;

  assign status_events = {ev_ecc_uncorrectable, ev_ecc_corrected, ev_low_power, ev_drop};
  assign status_clear  = write_status ? req_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_sticky <= '0;
      irq           <= 1'b0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_events;
      irq           <= |(status_sticky & irq_enable);
    end
  end

  // EVENT COUNTERS
  // A counter clear wins over an event in the same cycle.
  logic [31:0] symbol_count;
  logic [15:0] drop_count;
  logic [15:0] low_power_count;
  logic [15:0] ecc_corrected_count;
  logic [15:0] ecc_uncorrectable_count;

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      symbol_count            <= '0;
      drop_count              <= '0;
      low_power_count         <= '0;
      ecc_corrected_count     <= '0;
      ecc_uncorrectable_count <= '0;
    end else begin
      if (ev_play) begin
        symbol_count <= symbol_count + 32'd1;
      end
      if (ev_drop) begin
        drop_count <= drop_count + 16'd1;
      end
      if (ev_low_power) begin
        low_power_count <= low_power_count + 16'd1;
      end
      if (ev_ecc_corrected) begin
        ecc_corrected_count <= ecc_corrected_count + 16'd1;
      end
      if (ev_ecc_uncorrectable) begin
        ecc_uncorrectable_count <= ecc_uncorrectable_count + 16'd1;
      end
    end
  end

  // ERROR INJECTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj        <= 1'b0;
      inj_word   <= '0;
      inj_bit_a  <= '0;
      inj_bit_b  <= '0;
      inj_flip_a <= 1'b0;
      inj_flip_b <= 1'b0;
    end else begin
      inj <= write_ecc_inject;
      if (write_ecc_inject) begin
        inj_bit_a  <= req_wdata[5:0];
        inj_bit_b  <= req_wdata[13:8];
        inj_word   <= req_wdata[17:16];
        inj_flip_a <= req_wdata[20];
        inj_flip_b <= req_wdata[21];
      end
    end
  end

  // STATE WORD ACCESS
  // sw_word and sw_wdata stay put until the next state-word access, which the
  // bridge can't issue before this one has answered.
  logic state_read_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sw_wr           <= 1'b0;
      sw_rd           <= 1'b0;
      sw_word         <= '0;
      sw_wdata        <= '0;
      state_read_wait <= 1'b0;
    end else begin
      sw_wr <= write_access & state_word_access;
      sw_rd <= read_access & state_word_access;
      if (req_valid && state_word_access) begin
        sw_word  <= state_word;
        sw_wdata <= req_wdata;
      end
      if (read_access && state_word_access) begin
        state_read_wait <= 1'b1;
      end else if (sw_rvalid) begin
        state_read_wait <= 1'b0;
      end
    end
  end

  // READ MULTIPLEXER
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (req_addr)
      ADDR_ID:                read_value = {BLOCK_ID[31:8], version};
      ADDR_CONTROL:           read_value = {30'd0, cfg_loop_run, cfg_enable};
      ADDR_STATUS:            read_value = {23'd0, warm_up, bad, status_sticky};
      ADDR_IRQ_ENABLE:        read_value = {28'd0, irq_enable};
      ADDR_PRBS_SEED:         read_value = {21'd0, cfg_prbs_seed};
      ADDR_PILOT_PHASE:       read_value = {30'd0, cfg_pilot_phase};
      ADDR_LOOP_KP:           read_value = {16'd0, cfg_kp};
      ADDR_LOOP_KI:           read_value = {16'd0, cfg_ki};
      ADDR_POWER_MIN:         read_value = cfg_power_min;
      ADDR_ERROR_AZ:          read_value = {{16{err_az[15]}}, err_az};
      ADDR_ERROR_EL:          read_value = {{16{err_el[15]}}, err_el};
      ADDR_SYMBOL_COUNT:      read_value = symbol_count;
      ADDR_DROP_COUNT:        read_value = {16'd0, drop_count};
      ADDR_LOW_POWER_COUNT:   read_value = {16'd0, low_power_count};
      ADDR_ECC_CORRECTED:     read_value = {16'd0, ecc_corrected_count};
      ADDR_ECC_UNCORRECTABLE: read_value = {16'd0, ecc_uncorrectable_count};
      default:                read_value = '0;
    endcase
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_rdata <= '0;
    end else begin
      if (state_read_wait && sw_rvalid) begin
        resp_valid <= 1'b1;
        resp_rdata <= sw_rdata;
      end else if (req_valid && !(read_access && state_word_access)) begin
        resp_valid <= 1'b1;
        resp_rdata <= read_access ? read_value : 32'd0;
      end else begin
        resp_valid <= 1'b0;
        resp_rdata <= '0;
      end
    end
  end

endmodule
