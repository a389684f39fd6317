module rti_tile_booth (
  input  logic [9:0]  value,
  output logic [14:0] recoded
);

  logic [10:0] padded;

  assign padded = {value, 1'b0};

  // radix-4 digits as negative, one, two
  for (genvar i = 0; i < 5; i++) begin : digit
    logic [2:0] window;

    assign window = padded[2*i +: 3];
    assign recoded[i] = window[2];
    assign recoded[5 + i] = window[1] ^ window[0];
    assign recoded[10 + i] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
  end

endmodule
