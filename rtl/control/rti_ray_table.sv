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

  // write strobes, one cycle ahead of the entry, also the tile loads
  logic [7:0] write_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 8'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        write_enable[i] <= ray_apply & (hold_slot == 3'(i));
      end
    end
  end

  assign ray_load = write_enable;

  // reduced ray for the tiles, straight from the hold registers
  // The hold registers keep the ray up to the entry write, and the row registers of the top
  // take it at that same edge, together with the load.
  assign ray_in = {hold_moment[55:48], hold_dir[55:48],
                   hold_moment[47:38], hold_moment[31:22], hold_moment[15:6],
                   hold_dir[47:38], hold_dir[31:22], hold_dir[15:6]};

  // entries, the void flag in the gated part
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
    logic         stored_void;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {hold_tmax, hold_axis, hold_moment, hold_dir, hold_origin};
      stored_void <= hold_void;
    end

    assign entry[i] = stored;
    assign slot_void[i] = stored_void;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 8'd0;
    end else begin
      slot_valid <= slot_valid | write_enable;
    end
  end

  assign slot_ray = slot_valid & ~slot_void;

  // read port for the exact unit, zero for a slot without a ray
  logic [7:0]   read_select;
  logic [201:0] read_word;
  logic [201:0] read_data_inverted;

  always_comb begin
    read_word = '0;
    for (int i = 0; i < 8; i++) begin
      read_select[i] = slot_valid[i] & (ray_rd_slot == 3'(i));
      read_word = read_word | (entry[i] & {202{read_select[i]}});
    end
  end

  // held inverted so that the output needs no inverter behind the flop
  always_ff @(posedge clk) begin
    read_data_inverted <= ~read_word;
  end

  assign ray_rd_data = ~read_data_inverted;

endmodule
