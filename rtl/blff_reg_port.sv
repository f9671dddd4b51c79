// Register port and table access
`include "blff_schedule.svh"

module blff_reg_port
  import blff_pkg::*;
#(
  localparam int SCHEDULE_WORDS = `BLFF_SCHEDULE_WORDS,
  localparam int ADDRESS_BITS = $clog2(SCHEDULE_WORDS)
) (
  // register port, clk_reg
  input  logic             clk_reg,
  input  logic             reg_rst_n,
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // PLL control and lock
  input  logic             pll_locked,
  output logic             pll_enable,
  output logic [5:0]       pll_fb_div,

  // core domain
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             core_rst_async_n,
  input  logic             scan_en,

  // core registers
  output logic [3:0]       ctrl_enable,
  output logic [15:0]      harmonic,
  output logic [4:0]       seg_shift,
  output logic [ADDRESS_BITS-1:0] bp_last,
  output logic [31:0]      phase_start,
  output logic [15:0]      lpf_coef,
  input  logic [ADDRESS_BITS-1:0] seq_segment,
  input  logic             seq_running,
  input  logic             seq_loading,
  input  logic             seq_start_held,
  input  logic [25:0]      drive_status,
  output logic             clear_count,
  output logic             clear_high,
  output logic             clear_low,

  // request ring to the table stations, one-hot select with frequency first
  output logic             request_valid,
  output logic             request_write,
  output logic [4:0]       request_select,
  output logic [ADDRESS_BITS-1:0] request_address,
  output logic [31:0]      request_data,

  // request ring, back from the last station with the result
  input  logic             return_valid,
  input  logic [31:0]      return_data
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_DECODE,
    PORT_CROSS,
    PORT_RESPOND
  } port_state_t;

  localparam logic [11:0] ADDR_CTRL = 12'hA00;
  localparam logic [11:0] ADDR_HARMONIC = 12'hA01;
  localparam logic [11:0] ADDR_SCHEDULE = 12'hA02;
  localparam logic [11:0] ADDR_PHASE_START = 12'hA03;
  localparam logic [11:0] ADDR_LPF_COEF = 12'hA04;
  localparam logic [11:0] ADDR_SEQ_STATUS = 12'hA05;
  localparam logic [11:0] ADDR_DRIVE_STATUS = 12'hA06;
  localparam logic [11:0] ADDR_STATUS = 12'hA08;
  localparam logic [11:0] ADDR_PLL_CTRL = 12'hA09;

  // clk_reg domain
  port_state_t state;
  logic        req_q;
  logic [11:0] hold_addr;
  logic        hold_we;
  logic [31:0] hold_wdata;
  logic        xfer_req;
  logic        ack_sync;
  logic        ready_sync;
  logic        core_ready;
  logic        ready_at_start;
  logic        lock_sync;
  logic        refused;
  logic        core_side;
  logic        window_gap;
  logic [31:0] reg_read_value;
  logic        accept;
  logic        hold_clk;

  // core domain
  logic        req_sync;
  logic [2:0]  settle;
  logic        armed;
  logic        xfer_ack;
  logic [31:0] core_rdata;
  logic        start;
  logic        table_access;
  logic        launch;
  logic        busy;
  logic        abandoned;
  logic [4:0]  table_select;
  logic [31:0] core_read_value;
  logic [4:0]  seg_shift_written;
  logic [ADDRESS_BITS-1:0] bp_last_written;
  logic        register_write;
  logic        status_write;
  logic        rdata_load;
  logic        register_clk;
  logic        rdata_clk;
  logic        request_clk;

  // Addresses 0x000 to 0xA06 lie behind the crossing, all others are served
  // here. So are the words of a table window past the schedule depth, which
  // answer as unmapped addresses do.
  assign window_gap = hold_addr < 12'hA00 && int'(hold_addr[8:0]) >= SCHEDULE_WORDS;
  assign core_side = hold_addr < 12'hA07 && !window_gap;

  // capture the request at the north pins
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  // Hold address, write flag and data without reset, so that a reset of
  // clk_reg during a transfer never hands the core other values.
  assign accept = state == PORT_IDLE && req_q;

  blff_clock_gate u_hold_gate (
    .clk         (clk_reg),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= reg_addr;
    hold_we <= reg_we;
    hold_wdata <= reg_wdata;
  end

  // synchronize acknowledge and lock
  blff_sync u_ack_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (xfer_ack),
    .q     (ack_sync)
  );

  blff_sync u_lock_sync (
    .clk   (clk_reg),
    .rst_n (reg_rst_n),
    .d     (pll_locked),
    .q     (lock_sync)
  );

  // A core reset clears the ready flag at once, however short it is, so the
  // transfer it meets always ends with the refused response. reg_rst_n leaves
  // the flag alone, because it leaves the core undisturbed.
  blff_sync u_ready_sync (
    .clk   (clk_reg),
    .rst_n (core_rst_async_n),
    .d     (armed),
    .q     (ready_sync)
  );

  // The flag falls with no timing relation to clk_reg, so one flop alone,
  // which the core reset leaves alone, takes it for the handshake and STATUS.
  // The flag stays low for at least two clk_reg edges after any reset pulse,
  // so this flop always sees the fall.
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ready_sync;
    end
  end

  // read values of the clk_reg registers
  always_comb begin
    reg_read_value = 32'h0;
    case (hold_addr)
      ADDR_STATUS: reg_read_value = {29'h0, refused, core_ready, lock_sync};
      ADDR_PLL_CTRL: reg_read_value = {18'h0, pll_fb_div, 7'h0, pll_enable};
      default: reg_read_value = 32'h0;
    endcase
  end

  // handshake, STATUS and PLL_CTRL
  always_ff @(posedge clk_reg or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state <= PORT_IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= 32'h0;
      xfer_req <= 1'b0;
      refused <= 1'b0;
      ready_at_start <= 1'b0;
      pll_enable <= 1'b1;
      pll_fb_div <= 6'd3;
    end else begin
      case (state)
        // note whether the core was ready when the access started
        PORT_IDLE: begin
          if (req_q) begin
            ready_at_start <= core_ready;
            state <= PORT_DECODE;
          end
        end

        PORT_DECODE: begin
          if (!core_side) begin
            reg_ack <= 1'b1;
            reg_rdata <= hold_we ? 32'h0 : reg_read_value;
            state <= PORT_RESPOND;
            if (hold_we && hold_addr == ADDR_STATUS && hold_wdata[2]) begin
              refused <= 1'b0;
            end
            if (hold_we && hold_addr == ADDR_PLL_CTRL) begin
              pll_enable <= hold_wdata[0];
              pll_fb_div <= hold_wdata[13:8];
            end
          end else if (!(core_ready && ready_at_start)) begin
            reg_ack <= 1'b1;
            reg_rdata <= 32'h0;
            refused <= 1'b1;
            state <= PORT_RESPOND;
          end else if (!ack_sync) begin
            xfer_req <= 1'b1;
            state <= PORT_CROSS;
          end
        end

        PORT_CROSS: begin
          if (!core_ready) begin
            xfer_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= 32'h0;
            refused <= 1'b1;
            state <= PORT_RESPOND;
          end else if (ack_sync) begin
            xfer_req <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= hold_we ? 32'h0 : core_rdata;
            state <= PORT_RESPOND;
          end
        end

        PORT_RESPOND: begin
          if (!req_q) begin
            reg_ack <= 1'b0;
            reg_rdata <= 32'h0;
            state <= PORT_IDLE;
          end
        end

        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

  // synchronize the request into clk_core
  blff_sync u_req_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (xfer_req),
    .q     (req_sync)
  );

  // Arm only after the synchronizer has flushed its reset value and shows
  // the request low, so a request raised before a core reset is never served.
  // Seven cycles of settling put core ready into STATUS about five clk_reg
  // cycles after the core leaves reset.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle <= 3'd0;
      armed <= 1'b0;
    end else begin
      if (settle != 3'd7) begin
        settle <= settle + 3'd1;
      end
      if (settle == 3'd7 && !req_sync) begin
        armed <= 1'b1;
      end
    end
  end

  // decode the held address
  always_comb begin
    table_select = 5'b00000;
    if (hold_addr[11:9] <= 3'd4) begin
      table_select[hold_addr[11:9]] = 1'b1;
    end
  end

  assign table_access = |table_select;
  assign start = armed && req_sync && !xfer_ack && !busy;
  assign launch = start && table_access;

  // Clamp the schedule fields. BP_LAST keeps bits 24:16 at every depth, and a
  // value past the last word stores the last word, so a ramp written for a
  // deeper table runs as far as this one holds.
  always_comb begin
    seg_shift_written = hold_wdata[4:0];
    if (hold_wdata[4:0] < 5'd4) begin
      seg_shift_written = 5'd4;
    end else if (hold_wdata[4:0] > 5'd16) begin
      seg_shift_written = 5'd16;
    end
    bp_last_written = hold_wdata[16 +: ADDRESS_BITS];
    if (hold_wdata[24:16] == 9'd0) begin
      bp_last_written = ADDRESS_BITS'(1);
    end else if (int'(hold_wdata[24:16]) >= SCHEDULE_WORDS) begin
      bp_last_written = ADDRESS_BITS'(SCHEDULE_WORDS - 1);
    end
  end

  // core registers
  assign register_write = start && !table_access && hold_we;

  blff_clock_gate u_register_gate (
    .clk         (clk_core),
    .enable      (register_write || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl_enable <= 4'h0;
      harmonic <= 16'h4321;
      seg_shift <= 5'd16;
      bp_last <= ADDRESS_BITS'(SCHEDULE_WORDS - 1);
      phase_start <= 32'h0;
      lpf_coef <= 16'h2000;
    end else begin
      case (hold_addr)
        ADDR_CTRL: ctrl_enable <= hold_wdata[3:0];
        ADDR_HARMONIC: harmonic <= hold_wdata[15:0];
        ADDR_SCHEDULE: begin
          seg_shift <= seg_shift_written;
          bp_last <= bp_last_written;
        end
        ADDR_PHASE_START: phase_start <= hold_wdata;
        ADDR_LPF_COEF: lpf_coef <= hold_wdata[15:0];
        default: ;
      endcase
    end
  end

  // Register the DRIVE_STATUS clear strobes here, so that their wires to the
  // summer in the east region start at a flop.
  assign status_write = register_write && hold_addr == ADDR_DRIVE_STATUS;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_count <= 1'b0;
      clear_high <= 1'b0;
      clear_low <= 1'b0;
    end else begin
      clear_count <= status_write && |hold_wdata[23:0];
      clear_high <= status_write && hold_wdata[24];
      clear_low <= status_write && hold_wdata[25];
    end
  end

  // read values of the core registers and the returned table words
  always_comb begin
    core_read_value = 32'h0;
    if (return_valid) begin
      core_read_value = return_data;
    end else begin
      case (hold_addr)
        ADDR_CTRL: core_read_value = {28'h0, ctrl_enable};
        ADDR_HARMONIC: core_read_value = {16'h0, harmonic};
        ADDR_SCHEDULE: core_read_value = {7'h0, 9'(bp_last), 11'h0, seg_shift};
        ADDR_PHASE_START: core_read_value = phase_start;
        ADDR_LPF_COEF: core_read_value = {16'h0, lpf_coef};
        ADDR_SEQ_STATUS: core_read_value = {13'h0, seq_start_held, seq_loading, seq_running, 7'h0, 9'(seq_segment)};
        ADDR_DRIVE_STATUS: core_read_value = {6'h0, drive_status};
        default: core_read_value = 32'h0;
      endcase
    end
  end

  // launch each table access once on the request ring, from registers
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= launch;
    end
  end

  blff_clock_gate u_request_gate (
    .clk         (clk_core),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= hold_we;
    request_select <= table_select;
    request_address <= hold_addr[ADDRESS_BITS-1:0];
    request_data <= hold_wdata;
  end

  // Keep one table access outstanding until it is back from the ring. A
  // request that falls meanwhile (reg_rst_n) abandons the access, so its
  // result never answers the next request.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      abandoned <= 1'b0;
    end else if (launch) begin
      busy <= 1'b1;
      abandoned <= 1'b0;
    end else if (return_valid) begin
      busy <= 1'b0;
    end else if (!req_sync) begin
      abandoned <= 1'b1;
    end
  end

  // acknowledge, with read data held for the crossing
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      xfer_ack <= 1'b0;
    end else if (!req_sync) begin
      xfer_ack <= 1'b0;
    end else if ((start && !table_access) || (return_valid && !abandoned)) begin
      xfer_ack <= 1'b1;
    end
  end

  assign rdata_load = (start && !table_access && !hold_we) || return_valid;

  blff_clock_gate u_rdata_gate (
    .clk         (clk_core),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    core_rdata <= core_read_value;
  end

endmodule
