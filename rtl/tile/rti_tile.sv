module rti_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         tile_enable,
  input  logic         ray_load,
  input  logic [75:0]  ray_in,
  input  logic         tri_valid,
  input  logic [227:0] tri_in,
  output logic [1:0]   verdict
);

  logic         enable_q;
  logic         load_q;
  logic         input_valid_q;
  logic         stage1_valid_q;
  logic         stage2_valid_q;
  logic [75:0]  ray_in_q;
  logic [227:0] tri_q;

  logic         input_clk;
  logic         ray_clk;
  logic         stage1_clk;
  logic         stage2_clk;

  logic [89:0]  recoded;
  logic [5:0][9:0] negative_weight;
  logic [9:0]   direction_correction;
  logic [9:0]   moment_correction;

  logic [44:0]  ray_direction_q;
  logic [44:0]  ray_moment_q;
  logic [9:0]   ray_direction_correction_q;
  logic [9:0]   ray_moment_correction_q;
  logic [8:0]   ray_scale_difference_q;

  logic [2:0]   positive;
  logic [2:0]   negative;
  logic [1:0]   outcome;
  logic [1:0]   verdict_q;

  // pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      load_q <= 1'b0;
      input_valid_q <= 1'b0;
    end else begin
      enable_q <= tile_enable;
      load_q <= ray_load;
      input_valid_q <= tri_valid & enable_q;
    end
  end

  always_ff @(posedge clk) begin
    ray_in_q <= ray_in;
  end

  // the triangle register runs on the registered enable, so tile_enable must be high
  // one edge before the first triangle is sampled
  rti_clock_gate u_input_gate (
    .clk(clk),
    .enable(enable_q),
    .scan_en(scan_en),
    .gclk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    tri_q <= tri_in;
  end

  // ray recoding
  for (genvar k = 0; k < 6; k++) begin : operand
    rti_tile_booth u_booth (
      .value(ray_in_q[10*k +: 10]),
      .recoded(recoded[15*k +: 15])
    );

    for (genvar i = 0; i < 5; i++) begin : digit
      assign negative_weight[k][2*i] = recoded[15*k + i];
      assign negative_weight[k][2*i + 1] = 1'b0;
    end
  end

  // negated digit totals per half
  assign direction_correction = negative_weight[0] + negative_weight[1] + negative_weight[2];
  assign moment_correction = negative_weight[3] + negative_weight[4] + negative_weight[5];

  // opened by the load alone so that a disabled tile still takes its ray
  // ray register holds the recoded form (119 bits)
  rti_clock_gate u_ray_gate (
    .clk(clk),
    .enable(load_q),
    .scan_en(scan_en),
    .gclk(ray_clk)
  );

  always_ff @(posedge ray_clk) begin
    ray_direction_q <= recoded[44:0];
    ray_moment_q <= recoded[89:45];
    ray_direction_correction_q <= direction_correction;
    ray_moment_correction_q <= moment_correction;
    ray_scale_difference_q <= {1'b0, ray_in_q[67:60]} - {1'b0, ray_in_q[75:68]};
  end

  // pipeline valid and gates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= input_valid_q;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  rti_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(input_valid_q),
    .scan_en(scan_en),
    .gclk(stage1_clk)
  );

  rti_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid_q),
    .scan_en(scan_en),
    .gclk(stage2_clk)
  );

  // edge tests
  for (genvar k = 0; k < 3; k++) begin : edge_test
    rti_tile_edge u_edge (
      .stage1_clk(stage1_clk),
      .stage2_clk(stage2_clk),
      .direction_recoded(ray_direction_q),
      .moment_recoded(ray_moment_q),
      .direction_correction(ray_direction_correction_q),
      .moment_correction(ray_moment_correction_q),
      .scale_difference(ray_scale_difference_q),
      .line(tri_q[76*k +: 76]),
      .positive(positive[k]),
      .negative(negative[k])
    );
  end

  // verdict
  always_comb begin
    if ((|positive) & (|negative)) begin
      outcome = 2'b00;
    end else if ((&positive) | (&negative)) begin
      outcome = 2'b01;
    end else begin
      outcome = 2'b10;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_q <= 2'b00;
    end else if (stage2_valid_q) begin
      verdict_q <= outcome;
    end else begin
      verdict_q <= 2'b00;
    end
  end

  assign verdict = verdict_q;

  // stitched by the flow
  assign scan_out = 4'b0000;

endmodule
