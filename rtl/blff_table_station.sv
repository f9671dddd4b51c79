// SRAM port-0 station
module blff_table_station #(
  parameter int TABLE = 0
) (
  input  logic        clk,
  input  logic        rst_async_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // request ring, from the station before
  input  logic        request_valid_in,
  input  logic        request_write_in,
  input  logic [4:0]  request_select_in,
  input  logic [8:0]  request_address_in,
  input  logic [31:0] request_data_in,

  // request ring, to the station after
  output logic        request_valid,
  output logic        request_write,
  output logic [4:0]  request_select,
  output logic [8:0]  request_address,
  output logic [31:0] request_data,

  // result ring
  input  logic        result_done_in,
  input  logic [31:0] result_data_in,
  output logic        result_done,
  output logic [31:0] result_data,

  // port 1 of the SRAMs reads in the next cycle
  input  logic        read_next,

  // SRAM port 0
  output logic        sram_en,
  output logic        sram_we,
  output logic [8:0]  sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [31:0] sram_rdata
);

  logic        rst_n;
  logic        request_clk;
  logic        pin_clk;
  logic        landing_clk;
  logic        result_clk;
  logic        capture;
  logic        pending;
  logic        issue;
  logic        own_done;
  logic [2:0]  read_pipe;
  logic [31:0] landed;

  // release the core reset here, beside the registers it clears
  blff_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_async_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // register the request and pass it on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_valid_in;
    end
  end

  blff_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_valid_in),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= request_write_in;
    request_select <= request_select_in;
    request_address <= request_address_in;
    request_data <= request_data_in;
  end

  // take an access for this table
  assign capture = request_valid && request_select[TABLE];

  // Hold a write while port 1 reads in the next cycle, so a read never
  // meets a write. Reads of both ports may meet.
  assign issue = pending && !(sram_we && read_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= capture || (pending && !issue);
    end
  end

  // Drive the SRAM pins from registers without reset. The enable's input is
  // cleared by the reset instead, so a reset never moves a pin near an edge.
  blff_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    sram_we <= request_write;
    sram_addr <= request_address;
    sram_wdata <= request_data;
  end

  always_ff @(posedge clk) begin
    sram_en <= issue;
  end

  // read pipeline: pins, data after the falling edge, landed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= 3'b000;
    end else begin
      read_pipe <= {read_pipe[1:0], issue && !sram_we};
    end
  end

  // land the read data at the pins
  blff_clock_gate u_landing_gate (
    .clk         (clk),
    .enable      (read_pipe[1]),
    .test_enable (scan_en),
    .gated_clk   (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landed <= sram_rdata;
  end

  // merge this station's result into the result ring
  // A write is done once it is at the pins, a read once its word has landed.
  assign own_done = (issue && sram_we) || read_pipe[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_done <= 1'b0;
    end else begin
      result_done <= result_done_in || own_done;
    end
  end

  blff_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_done_in || read_pipe[2]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= read_pipe[2] ? landed : result_data_in;
  end

endmodule
