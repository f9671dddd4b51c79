// SRAM port-0 station
`include "blff_schedule.svh"

module blff_table_station #(
  parameter int TABLE = 0,
  localparam int ADDRESS_BITS = $clog2(`BLFF_SCHEDULE_WORDS)
) (
  input  logic        clk,
  input  logic        rst_in_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // request ring, from the hop before
  input  logic        request_valid_in,
  input  logic        request_write_in,
  input  logic [4:0]  request_select_in,
  input  logic [ADDRESS_BITS-1:0] request_address_in,
  input  logic [31:0] request_data_in,

  // request ring, to the hop after
  output logic        request_valid,
  output logic        request_write,
  output logic [4:0]  request_select,
  output logic [ADDRESS_BITS-1:0] request_address,
  output logic [31:0] request_data,

  // port 1 of the SRAMs reads in the next cycle
  input  logic        read_next,

  // SRAM port 0
  output logic        sram_en,
  output logic        sram_we,
  output logic [ADDRESS_BITS-1:0] sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [31:0] sram_rdata
);

  logic rst_n;
  logic request_clk;
  logic data_clk;
  logic capture;
  logic pass;
  logic pending;
  logic issue;
  logic read_at_pins;
  logic read_landing;
  logic done;

  // release the core reset here, beside the registers it clears
  blff_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // sort the incoming request
  assign capture = request_valid_in && request_select_in[TABLE];
  assign pass = request_valid_in && !request_select_in[TABLE];

  // register every request that arrives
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
  end

  // The data register also takes this station's own read word, straight
  // from dout0 after the falling edge of the cycle after the pin cycle.
  blff_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (request_valid_in || read_landing),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (read_landing) begin
      request_data <= sram_rdata;
    end else begin
      request_data <= request_data_in;
    end
  end

  // The request registers drive the SRAM pins. They have no reset and hold
  // the access until the next request, which comes only after this one has
  // returned to the register port.
  assign sram_we = request_write;
  assign sram_addr = request_address;
  assign sram_wdata = request_data;

  // Hold a write while port 1 reads in the next cycle, so a read never
  // meets a write. Reads of both ports may meet.
  assign issue = pending && !(request_write && read_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= capture || (pending && !issue);
    end
  end

  // The enable register has no reset either. Its input is cleared by the
  // reset instead, so a reset never moves a pin near an edge.
  always_ff @(posedge clk) begin
    sram_en <= issue;
  end

  // follow a read from the pins to its word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_at_pins <= 1'b0;
      read_landing <= 1'b0;
    end else begin
      read_at_pins <= issue && !request_write;
      read_landing <= read_at_pins;
    end
  end

  // Send the access on when it is done: a write once it is at the pins, a
  // read once its word is in the data register.
  assign done = (issue && request_write) || read_landing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= pass || done;
    end
  end

  // A request that arrived while this station holds an access would move
  // its pins. The register port keeps one access outstanding, so none can.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(request_valid_in === 1'b1 && (pending || read_at_pins || read_landing || sram_en === 1'b1)));

  // A request that reached this station in reset would be lost, and the
  // register port would wait for it until the next core reset.
  assert property (@(posedge clk) !(request_valid_in === 1'b1 && rst_n !== 1'b1));

endmodule
