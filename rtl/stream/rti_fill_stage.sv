module rti_fill_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [479:0] fill_data,
  input  logic         fill_last,
  output logic         fill_first,

  input  logic [1:0]   leaf_started,
  output logic         head_valid,
  output logic [479:0] head_data,
  output logic [7:0]   head_address,
  output logic         head_bank,
  output logic         head_end,
  input  logic         head_take
);

  logic         transfer;
  logic         arrival;
  logic         arrival_end;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   entry_full;
  logic [1:0]   entry_load;
  logic [1:0]   bank_closed;

  logic [1:0]   full_next;
  logic         write_pointer_next;
  logic         ready_next;

  logic [7:0]   port_address;
  logic [7:0]   port_step;
  logic         port_at_zero;
  logic         port_at_top;
  logic         port_bank;

  logic [7:0]   address_q;
  logic [7:0]   step_q;
  logic         at_zero_q;
  logic         at_top_q;
  logic         bank_q;

  logic [1:0][479:0]   stored_data;
  logic [1:0]          stored_last;
  logic [1:0][7:0]     stored_address;
  logic [1:0]          stored_bank;
  logic [1:0]          stored_top;

  // occupancy and ready
  // fill_ready is registered, so it falls a cycle after the head stops moving and the second
  // entry takes the word that arrives meanwhile. While the next word's bank holds a whole leaf
  // that has not started, ready is kept to one word, since that word cannot leave before the start.
  // fill_valid arrives late, so the next state is formed for both of its values (index 0: low,
  // 1: high) and picked by it last.
  logic [1:0][1:0] full_if;
  logic [1:0]      pointer_if;
  logic [1:0]      ready_if;
  logic [1:0][1:0] load_if;

  for (genvar valid = 0; valid < 2; valid++) begin : g_valid
    for (genvar entry = 0; entry < 2; entry++) begin : g_full
      assign full_if[valid][entry] = (entry_full[entry] & !(head_take & (read_pointer == entry)))
                                   | ((valid != 0) & fill_ready & (write_pointer == entry));
    end
    assign pointer_if[valid] = write_pointer ^ ((valid != 0) & fill_ready);
    assign ready_if[valid] = (full_if[valid] == 2'b00) | ((full_if[valid] != 2'b11) & !bank_closed[port_bank]);
    assign load_if[valid] = {ready_if[valid] & pointer_if[valid], ready_if[valid] & !pointer_if[valid]};
  end

  assign transfer = fill_valid & fill_ready;
  assign write_pointer_next = fill_valid ? pointer_if[1] : pointer_if[0];
  assign full_next = fill_valid ? full_if[1] : full_if[0];
  assign ready_next = fill_valid ? ready_if[1] : ready_if[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      entry_full <= 2'b00;
      fill_ready <= 1'b1;
      entry_load <= 2'b01;
    end else begin
      arrival <= transfer;
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer ^ head_take;
      entry_full <= full_next;
      fill_ready <= ready_next;
      entry_load <= fill_valid ? load_if[1] : load_if[0];
    end
  end

  // leaf position of the next transfer
  // The address and flags are brought up to date from the registered arrival early in the next
  // cycle, so no fill input reaches them.
  assign arrival_end = stored_last[!write_pointer] | at_top_q;

  assign port_address = arrival ? (arrival_end ? 8'd0 : step_q) : address_q;
  assign port_step = arrival ? (arrival_end ? 8'd1 : step_q + 8'd1) : step_q;
  assign port_at_zero = arrival ? arrival_end : at_zero_q;
  assign port_at_top = arrival ? (!arrival_end & (step_q == 8'd255)) : at_top_q;
  assign port_bank = bank_q ^ (arrival & arrival_end);
  assign fill_first = arrival & at_zero_q;

  // a bank is closed from the arrival of its leaf's last word to the start of that leaf
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_closed <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (arrival & arrival_end & (bank_q == bank[0])) begin
          bank_closed[bank] <= 1'b1;
        end else if (leaf_started[bank]) begin
          bank_closed[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_q <= 8'd0;
      step_q <= 8'd1;
      at_zero_q <= 1'b1;
      at_top_q <= 1'b0;
      bank_q <= 1'b0;
    end else begin
      address_q <= port_address;
      step_q <= port_step;
      at_zero_q <= port_at_zero;
      at_top_q <= port_at_top;
      bank_q <= port_bank;
    end
  end

  // entries
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         entry_clk;
    logic [479:0] entry_data;
    logic         entry_last;
    logic [7:0]   entry_address;
    logic         entry_bank;
    logic         entry_top;

    rti_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load[entry]),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= fill_data;
      entry_last <= fill_last;
      entry_address <= port_address;
      entry_bank <= port_bank;
      entry_top <= port_at_top;
    end

    assign stored_data[entry] = entry_data;
    assign stored_last[entry] = entry_last;
    assign stored_address[entry] = entry_address;
    assign stored_bank[entry] = entry_bank;
    assign stored_top[entry] = entry_top;
  end

  // head
  assign head_valid = entry_full[read_pointer];
  assign head_data = stored_data[read_pointer];
  assign head_address = stored_address[read_pointer];
  assign head_bank = stored_bank[read_pointer];
  assign head_end = stored_last[read_pointer] | stored_top[read_pointer];

endmodule
