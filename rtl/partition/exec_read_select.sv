module exec_read_select (
  input  logic [2:0]  mask,
  input  logic [5:0]  index_a,
  input  logic [5:0]  index_b,
  input  logic [5:0]  index_c,
  input  logic [3:0]  bank_a,
  input  logic [3:0]  bank_b,
  input  logic [3:0]  bank_c,
  output logic [2:0]  first,
  output logic [3:0]  request,
  output logic [15:0] row
);

  logic same_ab;
  logic same_ac;
  logic same_bc;
  logic equal_ab;
  logic equal_ac;
  logic equal_bc;

  assign same_ab = index_a[1:0] == index_b[1:0];
  assign same_ac = index_a[1:0] == index_c[1:0];
  assign same_bc = index_b[1:0] == index_c[1:0];
  assign equal_ab = index_a == index_b;
  assign equal_ac = index_a == index_c;
  assign equal_bc = index_b == index_c;

  // a wins its bank, b and c win unless an earlier operand holds the bank on another row
  assign first[0] = mask[0];
  assign first[1] = mask[1] & (!(mask[0] & same_ab) | equal_ab);
  assign first[2] = mask[2] & ((mask[0] & same_ac) ? equal_ac : (!(mask[1] & same_bc) | equal_bc));

  assign request = ({4{first[0]}} & bank_a) | ({4{first[1]}} & bank_b) | ({4{first[2]}} & bank_c);

  for (genvar k = 0; k < 4; k++) begin : g_row
    assign row[4*k +: 4] = (first[0] & bank_a[k]) ? index_a[5:2]
                         : (first[1] & bank_b[k]) ? index_b[5:2]
                         : index_c[5:2];
  end

endmodule
