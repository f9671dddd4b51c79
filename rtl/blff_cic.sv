// Third-order CIC decimator by 16, one channel
module blff_cic (
  input  logic               clk,
  input  logic               comb_clk,
  input  logic               rst_n,
  input  logic signed [17:0] sample,
  input  logic               restart_frame,
  input  logic               restart_first,
  input  logic               restart_second,
  input  logic               frame_dump,
  input  logic               comb_last,
  output logic signed [17:0] filtered
);

  localparam int WIDTH = 30;

  // integrate every sample
  logic signed [WIDTH-1:0] integrator1;
  logic signed [WIDTH-1:0] integrator2;
  logic signed [WIDTH-1:0] integrator3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator1 <= '0;
    end else if (restart_first) begin
      integrator1 <= WIDTH'(sample);
    end else begin
      integrator1 <= integrator1 + WIDTH'(sample);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator2 <= '0;
    end else if (restart_second) begin
      integrator2 <= integrator1;
    end else begin
      integrator2 <= integrator2 + integrator1;
    end
  end

  // Start the third integrator afresh at every frame boundary, so that at the dump it holds
  // D - D_prev, the first comb's output, and needs no delay register of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator3 <= '0;
    end else if (frame_dump) begin
      integrator3 <= integrator2;
    end else begin
      integrator3 <= integrator3 + integrator2;
    end
  end

  // second and third combs
  logic signed [WIDTH-1:0] comb1_previous;
  logic signed [WIDTH-1:0] comb2;
  logic signed [WIDTH-1:0] comb2_previous;
  logic signed [WIDTH-1:0] comb3;

  assign comb3 = comb2 - comb2_previous;

  always_ff @(posedge comb_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb1_previous <= '0;
      comb2 <= '0;
    end else if (frame_dump) begin
      comb1_previous <= restart_frame ? '0 : integrator3;
      comb2 <= restart_frame ? '0 : integrator3 - comb1_previous;
    end
  end

  always_ff @(posedge comb_clk or negedge rst_n) begin
    if (!rst_n) begin
      comb2_previous <= '0;
      filtered <= '0;
    end else if (comb_last) begin
      comb2_previous <= restart_frame ? '0 : comb2;
      filtered <= restart_frame ? '0 : comb3[WIDTH-1:12];
    end
  end

endmodule
