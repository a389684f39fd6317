module rti_settings_cdc (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic [40:0] settings,
  input  logic        settings_write,
  output logic        settings_busy,
  output logic        compute_reset,
  input  logic        count_start,
  input  logic        count_cancel,
  output logic        count_done,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic [40:0] copy,
  output logic        settings_pending,
  input  logic        settings_apply,
  output logic        count_snapshot
);

  localparam logic [40:0] SETTINGS_RESET = {32'd0, 8'hff, 1'b1};

  // synchronizers
  logic copy_request;
  logic copy_request_sync;
  logic copy_acknowledge;
  logic copy_acknowledge_sync;
  logic copy_needed;
  logic copy_needed_sync;
  logic fabric_reset_sync;
  logic count_request;
  logic count_request_sync;
  logic count_acknowledge;
  logic count_acknowledge_sync;

  rti_sync u_copy_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(copy_request),
    .q(copy_request_sync)
  );

  rti_sync u_fabric_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(~hresetn),
    .q(fabric_reset_sync)
  );

  rti_sync u_count_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(count_request),
    .q(count_request_sync)
  );

  rti_sync u_copy_acknowledge_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(copy_acknowledge),
    .q(copy_acknowledge_sync)
  );

  rti_sync u_copy_needed_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(copy_needed),
    .q(copy_needed_sync)
  );

  rti_sync u_compute_reset_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(~rst_n),
    .q(compute_reset)
  );

  rti_sync u_count_acknowledge_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(count_acknowledge),
    .q(count_acknowledge_sync)
  );

  // wait for the hclk synchronizers to refill after reset
  logic [1:0] settle;
  logic       settled;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle <= 2'd0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  assign settled = settle == 2'd3;

  // settings copy, hclk side
  logic        copy_wanted;
  logic        copy_send;
  logic        copy_load;
  logic        copy_idle;
  logic        copy_start;
  logic        source_clk;
  logic [40:0] source;

  assign copy_idle = settled & ~copy_send & (copy_request == copy_acknowledge_sync);
  assign copy_start = copy_wanted & copy_idle;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      copy_wanted <= 1'b1;
      copy_send <= 1'b0;
      copy_load <= 1'b1;
      copy_request <= 1'b0;
    end else begin
      copy_wanted <= (copy_wanted & ~copy_start) | settings_write | (copy_needed_sync & copy_idle & ~copy_start);
      copy_send <= copy_start;
      copy_load <= copy_start;
      if (copy_send) begin
        copy_request <= ~copy_request;
      end
    end
  end

  // From a reset of clk alone the bit holds until the copy that the reset needs is applied.
  // compute_reset holds it from the cycle in which COMPUTE_RESET reads set, because copy_needed takes
  // its reset only at the next clk edge. copy_needed_sync holds it until that copy is captured, and
  // copy_wanted and the handshake from there until it is applied, since the acknowledge of a copy
  // dropped after the release comes a cycle before copy_wanted is set.
  assign settings_busy = settings_write | copy_wanted | ~copy_idle | copy_needed_sync | compute_reset;

  // The source is clocked at every edge in reset, so that it holds the reset values from the
  // edge at which a fabric reset drops the request, which the clk side may take as a new copy.
  logic source_load;

  assign source_load = copy_load | ~hresetn;

  rti_clock_gate u_source_gate (
    .clk(hclk),
    .enable(source_load),
    .scan_en(scan_en),
    .gclk(source_clk)
  );

  always_ff @(posedge source_clk) begin
    if (!hresetn) begin
      source <= SETTINGS_RESET;
    end else begin
      source <= settings;
    end
  end

  // settings copy, clk side
  // After a reset of clk the clk side takes no copy until its request synchronizer has refilled. In
  // the three edges after the release it takes the synchronized request as seen and acknowledged, so
  // a copy that the hclk side had started before then is dropped, and copy_needed asks for a new one.
  // The hclk side loads the source at the edge of each toggle, so every copy taken afterwards holds
  // the AHB registers of a later edge than the release, or the reset values while hresetn is low.
  logic [1:0] copy_settle;
  logic       copy_settled;
  logic copy_seen;
  logic copy_captured;
  logic capture;
  logic capture_reset_values;
  logic fabric_reset_seen;
  logic capture_clk;
  logic take_request;
  logic take_reset;

  assign copy_settled = copy_settle == 2'd3;
  assign take_request = copy_settled & (copy_request_sync != copy_seen) & ~capture;
  assign take_reset = copy_settled & ((copy_needed & fabric_reset_sync) | (fabric_reset_sync & ~fabric_reset_seen)) &
                      ~capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_settle <= 2'd0;
      copy_seen <= 1'b0;
      copy_captured <= 1'b0;
      copy_acknowledge <= 1'b0;
      copy_needed <= 1'b1;
      capture <= 1'b0;
      capture_reset_values <= 1'b0;
      fabric_reset_seen <= 1'b0;
      settings_pending <= 1'b0;
    end else begin
      fabric_reset_seen <= fabric_reset_sync;
      capture <= take_request | take_reset;
      capture_reset_values <= take_reset | fabric_reset_sync;
      if (!copy_settled) begin
        copy_settle <= copy_settle + 2'd1;
        copy_seen <= copy_request_sync;
      end else if (take_request) begin
        copy_seen <= copy_request_sync;
      end

      if (capture) begin
        copy_captured <= copy_seen;
        copy_needed <= 1'b0;
        settings_pending <= 1'b1;
      end else if (settings_apply) begin
        settings_pending <= 1'b0;
      end

      if (!copy_settled) begin
        copy_acknowledge <= copy_request_sync;
      end else if (settings_apply) begin
        copy_acknowledge <= copy_captured;
      end
    end
  end

  rti_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    copy <= capture_reset_values ? SETTINGS_RESET : source;
  end

  // counter snapshot request, hclk side
  logic count_active;
  logic count_issued;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      count_request <= 1'b0;
      count_active <= 1'b0;
      count_issued <= 1'b0;
      count_done <= 1'b0;
    end else begin
      count_done <= 1'b0;
      if (count_cancel) begin
        count_active <= 1'b0;
        count_issued <= 1'b0;
      end else if (count_start) begin
        count_active <= 1'b1;
        count_issued <= 1'b0;
      end else if (count_active && settled && (count_request == count_acknowledge_sync)) begin
        if (count_issued) begin
          count_done <= 1'b1;
          count_active <= 1'b0;
          count_issued <= 1'b0;
        end else begin
          count_request <= ~count_request;
          count_issued <= 1'b1;
        end
      end
    end
  end

  // snapshot and acknowledge, clk side
  logic count_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_seen <= 1'b0;
      count_snapshot <= 1'b0;
      count_acknowledge <= 1'b0;
    end else begin
      count_snapshot <= (count_request_sync != count_seen) & ~count_snapshot;
      if ((count_request_sync != count_seen) && !count_snapshot) begin
        count_seen <= count_request_sync;
      end
      if (count_snapshot) begin
        count_acknowledge <= count_seen;
      end
    end
  end

endmodule
