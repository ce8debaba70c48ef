// ------------------------------------------------------------------
// netlist.v      ten gates for a core too small
// ------------------------------------------------------------------

module massasauga_tas (a, b, y);
  input a;
  input b;
  output [9:0] y;

  AND2x2_ASAP7_75t_L u_and_0 (.A(a), .B(b), .Y(y[0]));
  AND2x2_ASAP7_75t_L u_and_1 (.A(a), .B(b), .Y(y[1]));
  AND2x2_ASAP7_75t_L u_and_2 (.A(a), .B(b), .Y(y[2]));
  AND2x2_ASAP7_75t_L u_and_3 (.A(a), .B(b), .Y(y[3]));
  AND2x2_ASAP7_75t_L u_and_4 (.A(a), .B(b), .Y(y[4]));
  AND2x2_ASAP7_75t_L u_and_5 (.A(a), .B(b), .Y(y[5]));
  AND2x2_ASAP7_75t_L u_and_6 (.A(a), .B(b), .Y(y[6]));
  AND2x2_ASAP7_75t_L u_and_7 (.A(a), .B(b), .Y(y[7]));
  AND2x2_ASAP7_75t_L u_and_8 (.A(a), .B(b), .Y(y[8]));
  AND2x2_ASAP7_75t_L u_and_9 (.A(a), .B(b), .Y(y[9]));
endmodule
