module ldpc_gf16_mul (
  input  logic [3:0] a,
  input  logic [3:0] b,
  output logic [3:0] product
);

  logic [6:0] carryless;

  // polynomial product
  assign carryless[0] = a[0] & b[0];
  assign carryless[1] = (a[1] & b[0]) ^ (a[0] & b[1]);
  assign carryless[2] = (a[2] & b[0]) ^ (a[1] & b[1]) ^ (a[0] & b[2]);
  assign carryless[3] = (a[3] & b[0]) ^ (a[2] & b[1]) ^ (a[1] & b[2]) ^ (a[0] & b[3]);
  assign carryless[4] = (a[3] & b[1]) ^ (a[2] & b[2]) ^ (a[1] & b[3]);
  assign carryless[5] = (a[3] & b[2]) ^ (a[2] & b[3]);
  assign carryless[6] = a[3] & b[3];

  // reduction by x^4 + x + 1
  assign product[0] = carryless[0] ^ carryless[4];
  assign product[1] = carryless[1] ^ carryless[4] ^ carryless[5];
  assign product[2] = carryless[2] ^ carryless[5] ^ carryless[6];
  assign product[3] = carryless[3] ^ carryless[6];

endmodule
