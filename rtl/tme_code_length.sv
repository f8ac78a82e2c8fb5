module tme_code_length (
  input  logic signed [8:0] value,
  output logic [3:0]        prefix
);

  // the signed exp-golomb code is prefix zeros, a one and prefix bits, and the prefix is
  // the bit length of the magnitude
  logic [8:0] magnitude;

  assign magnitude = value[8] ? 9'(-value) : value;

  always_comb begin
    prefix = 4'd0;
    for (int position = 0; position < 9; position++) begin
      if (magnitude[position]) begin
        prefix = 4'(position + 1);
      end
    end
  end

endmodule
