module small(clk, a, b, c, y, z);
  input clk;
  wire clk;
  input a;
  wire a;
  input b;
  wire b;
  input c;
  wire c;
  output y;
  wire y;
  output z;
  wire z;
  wire _01_;
  wire _02_;
  wire _08_;
  wire _09_;
  wire \u_pix_rx.line[0] ;
  wire \u_reg_file.status[0] ;
  sg13g2_tielo _03_ (
    .L_LO(z)
  );
  sg13g2_buf_1 _04_ (
    .A(a),
    .X(_01_)
  );
  sg13g2_nand2_1 _05_ (
    .A(_01_),
    .B(b),
    .Y(_02_)
  );
  sg13g2_dfrbpq_1 \u_pix_rx.line[0]$_DFF_P_  (
    .CLK(clk),
    .D(_02_),
    .Q(\u_pix_rx.line[0] ),
    .RESET_B(c)
  );
  sg13g2_dfrbpq_1 _06_ (
    .CLK(clk),
    .D(\u_pix_rx.line[0] ),
    .Q(\u_reg_file.status[0] ),
    .RESET_B(c)
  );
  sg13g2_inv_1 _07_ (
    .A(\u_reg_file.status[0] ),
    .Y(y)
  );
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_write_master.u_fifo_ram.u_macro  (
    .A_CLK(clk),
    .A_ADDR({ \u_pix_rx.line[0] , b }),
    .A_DOUT({ _08_, _09_ })
  );
endmodule
