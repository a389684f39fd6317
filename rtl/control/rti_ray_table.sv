module rti_ray_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ray_apply,
  input  logic [55:0]  hold_origin,
  input  logic [55:0]  hold_dir,
  input  logic [55:0]  hold_moment,
  input  logic [1:0]   hold_axis,
  input  logic [31:0]  hold_tmax,
  input  logic [2:0]   hold_slot,
  input  logic         hold_void,

  input  logic [2:0]   ray_rd_slot,
  output logic [201:0] ray_rd_data,

  output logic [7:0]   ray_load,
  output logic [75:0]  ray_in,
  output logic [7:0]   slot_ray
);

  // write strobes, one cycle ahead of the entry
  logic [7:0] write_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 8'd0;
      ray_load <= 8'd0;
      ray_in <= 76'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        write_enable[i] <= ray_apply & (hold_slot == 3'(i));
        ray_load[i] <= ray_apply & (hold_slot == 3'(i));
      end
      if (ray_apply) begin
        ray_in <= {hold_moment[55:48], hold_dir[55:48],
                   hold_moment[47:38], hold_moment[31:22], hold_moment[15:6],
                   hold_dir[47:38], hold_dir[31:22], hold_dir[15:6]};
      end
    end
  end

  // entries
  logic [201:0] entry [8];
  logic [7:0]   slot_valid;
  logic [7:0]   slot_void;
  logic [7:0]   entry_clk;

  for (genvar i = 0; i < 8; i++) begin : slot
    rti_clock_gate u_gate (
      .clk(clk),
      .enable(write_enable[i]),
      .scan_en(scan_en),
      .gclk(entry_clk[i])
    );

    logic [201:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {hold_tmax, hold_axis, hold_moment, hold_dir, hold_origin};
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 8'd0;
      slot_void <= 8'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (write_enable[i]) begin
          slot_valid[i] <= 1'b1;
          slot_void[i] <= hold_void;
        end
      end
    end
  end

  assign slot_ray = slot_valid & ~slot_void;

  // read port for the exact unit, zero for a slot without a ray
  always_ff @(posedge clk) begin
    ray_rd_data <= slot_valid[ray_rd_slot] ? entry[ray_rd_slot] : 202'd0;
  end

endmodule
