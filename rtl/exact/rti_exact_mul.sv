module rti_exact_mul (
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic        [33:0] sum,
  output logic        [33:0] carry
);

  localparam int ROWS = 9;

  logic [ROWS-1:0][33:0] rows;
  logic [16:0] b_ext;

  assign b_ext = {b, 1'b0};

  // radix-4 booth rows, sign-extended to 34 bits
  always_comb begin
    rows[ROWS-1] = '0;
    for (int i = 0; i < 8; i++) begin
      logic [2:0] digit;
      logic signed [17:0] magnitude;
      logic signed [17:0] selected;
      logic [33:0] extended;
      digit = b_ext[2*i +: 3];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = 18'(a);
        3'b011, 3'b100:                 magnitude = 18'(a) <<< 1;
        default:                        magnitude = '0;
      endcase
      selected = digit[2] ? ~magnitude : magnitude;
      extended = 34'(selected);
      rows[i] = extended << (2 * i);
      rows[ROWS-1][2*i] = digit[2];
    end
  end

  rti_exact_csa_tree #(
    .ROWS(ROWS),
    .WIDTH(34)
  ) u_tree (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule
