module row (input a, output y);
  sg13g2_buf_1 u_load (.A(a), .X(y));
endmodule
