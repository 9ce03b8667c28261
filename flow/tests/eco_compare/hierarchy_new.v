module \producer$top.source (clk, a, b, y, extra);
  input clk;
  wire clk;
  input a;
  wire a;
  input b;
  wire b;
  output y;
  wire y;
  output extra;
  wire extra;
  wire _0_;
  wire _1_;
  XOR2x2_ASAP7_75t_L _2_ (
    .A(a),
    .B(b),
    .Y(_0_)
  );
  AND2x2_ASAP7_75t_L _4_ (
    .A(a),
    .B(b),
    .Y(extra)
  );
  DFFHQNx1_ASAP7_75t_L _9_ (
    .CLK(clk),
    .D(_0_),
    .QN(_1_)
  );
  INVx1_ASAP7_75t_L _3_ (
    .A(_1_),
    .Y(y)
  );
endmodule

module \consumer$top.sink (clk, x, z);
  input clk;
  wire clk;
  input x;
  wire x;
  output z;
  wire z;
  wire _0_;
  wire _1_;
  BUFx2_ASAP7_75t_L _2_ (
    .A(x),
    .Y(_0_)
  );
  DFFHQNx1_ASAP7_75t_L \r$_DFF_P_  (
    .CLK(clk),
    .D(_0_),
    .QN(_1_)
  );
  INVx1_ASAP7_75t_L _3_ (
    .A(_1_),
    .Y(z)
  );
endmodule

module top(clk, a, b, z);
  input clk;
  wire clk;
  input a;
  wire a;
  input b;
  wire b;
  output z;
  wire z;
  wire link;
  wire extra;
  wire joined;
  OR2x2_ASAP7_75t_L _0_ (
    .A(link),
    .B(extra),
    .Y(joined)
  );
  \producer$top.source  source (
    .a(a),
    .b(b),
    .clk(clk),
    .extra(extra),
    .y(link)
  );
  \consumer$top.sink  sink (
    .clk(clk),
    .x(joined),
    .z(z)
  );
endmodule
