// Self-test input of scripts/power_by_unit.py: one register, its cone and a
// port buffer
module psi (clk, pix_valid, res_valid);
 input clk;
 input pix_valid;
 output res_valid;

 wire net1;
 wire net2;
 wire _001_;
 wire _002_;
 wire \u_output.valid_q ;

 sg13g2_buf_2 input1 (.A(pix_valid), .X(net1));
 sg13g2_nand2_1 _101_ (.A(net1), .B(\u_output.valid_q ), .Y(_001_));
 sg13g2_inv_1 _102_ (.A(_001_), .Y(_002_));
 sg13g2_sdfrbpq_1 \u_output.valid_q$_DFF_PN0_  (.D(_002_), .SCD(1'b0), .SCE(1'b0), .RESET_B(1'b1), .CLK(clk),
    .Q(\u_output.valid_q ));
 sg13g2_buf_1 output2 (.A(\u_output.valid_q ), .X(net2));
 assign res_valid = net2;
 sg13g2_fill_2 FILLER_0_0 ();
endmodule
