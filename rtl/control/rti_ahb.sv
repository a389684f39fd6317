module rti_ahb (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic [40:0] settings,
  output logic        settings_write,
  input  logic        settings_busy,
  input  logic        compute_reset,
  output logic        count_start,
  output logic        count_cancel,
  input  logic        count_done,
  input  logic [31:0] test_snapshot,
  input  logic [31:0] ambig_snapshot
);

  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] TILE_ENABLE = 6'h01;
  localparam logic [5:0] TMIN = 6'h02;
  localparam logic [5:0] STATUS = 6'h03;
  localparam logic [5:0] TEST_COUNT = 6'h04;
  localparam logic [5:0] AMBIG_COUNT = 6'h05;

  // address phase
  logic       take;
  logic [5:0] offset;
  logic       counter_read;

  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign offset = ahb_haddr[7:2];
  assign counter_read = take & ~ahb_hwrite & ((offset == TEST_COUNT) | (offset == AMBIG_COUNT));

  logic       data_write;
  logic       data_read;
  logic [5:0] data_offset;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_read <= 1'b0;
      data_offset <= 6'd0;
    end else if (ahb_hready) begin
      data_write <= take & ahb_hwrite & (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
      data_read <= take & ~ahb_hwrite;
      data_offset <= offset;
    end
  end

  // settings registers
  logic        write_now;
  logic        enable;
  logic [7:0]  tile_enable;
  logic [31:0] tmin;

  assign write_now = data_write & ahb_hready;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      enable <= 1'b1;
      tile_enable <= 8'hff;
      tmin <= 32'd0;
      settings_write <= 1'b0;
    end else begin
      settings_write <= write_now & ((data_offset == CONTROL) | (data_offset == TILE_ENABLE) | (data_offset == TMIN));
      if (write_now && data_offset == CONTROL) begin
        enable <= ahb_hwdata[0];
      end
      if (write_now && data_offset == TILE_ENABLE) begin
        tile_enable <= ahb_hwdata[7:0];
      end
      if (write_now && data_offset == TMIN) begin
        tmin <= ahb_hwdata;
      end
    end
  end

  assign settings = {tmin, tile_enable, enable};

  // counter reads
  logic        count_wait;
  logic        count_fresh;
  logic        count_zeroed;
  logic [31:0] test_held;
  logic [31:0] ambig_held;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      count_wait <= 1'b0;
      count_fresh <= 1'b0;
      count_zeroed <= 1'b0;
      count_start <= 1'b0;
      count_cancel <= 1'b0;
      test_held <= 32'd0;
      ambig_held <= 32'd0;
    end else begin
      count_start <= 1'b0;
      count_cancel <= 1'b0;

      if (count_wait) begin
        if (count_done) begin
          count_wait <= 1'b0;
          count_zeroed <= 1'b0;
          test_held <= test_snapshot;
          ambig_held <= ambig_snapshot;
        end else if (compute_reset) begin
          count_wait <= 1'b0;
          count_zeroed <= 1'b1;
          count_cancel <= 1'b1;
          test_held <= 32'd0;
          ambig_held <= 32'd0;
        end
      end else if (take) begin
        // an AMBIG_COUNT read straight after a TEST_COUNT read reuses its snapshot
        count_fresh <= counter_read & (offset == TEST_COUNT);
        if (counter_read && !(offset == AMBIG_COUNT && count_fresh)) begin
          if (compute_reset) begin
            count_zeroed <= 1'b1;
            test_held <= 32'd0;
            ambig_held <= 32'd0;
          end else begin
            count_wait <= 1'b1;
            count_start <= 1'b1;
          end
        end
      end
    end
  end

  assign ahb_hreadyout = ~count_wait;
  assign ahb_hresp = 1'b0;

  // read data
  always_comb begin
    ahb_hrdata = 32'd0;
    if (data_read) begin
      case (data_offset)
        CONTROL: ahb_hrdata = {31'd0, enable};
        TILE_ENABLE: ahb_hrdata = {24'd0, tile_enable};
        TMIN: ahb_hrdata = tmin;
        STATUS: ahb_hrdata = {29'd0, count_zeroed, compute_reset, settings_busy};
        TEST_COUNT: ahb_hrdata = test_held;
        AMBIG_COUNT: ahb_hrdata = ambig_held;
        default: ahb_hrdata = 32'd0;
      endcase
    end
  end

endmodule
