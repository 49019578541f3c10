// The module hierarchy of fec_core.def, in the form of the flow's hierarchical
// netlist (1_2_yosys.v), which a DEF does not carry: the loop cluster's
// modules sym_in, tcm_engine (engine 5 only) and dec_out
module fec_core (clk);
  input clk;
  \sym_in$fec_core.u_sym_in  u_sym_in  (
    .clk(clk)
  );
  \tcm_engine$fec_core.g_engine[5].u_engine  \g_engine[5].u_engine  (
    .clk(clk)
  );
  \dec_out$fec_core.u_dec_out  u_dec_out  (
    .clk(clk)
  );
endmodule

module \sym_in$fec_core.u_sym_in (clk);
  input clk;
endmodule

module \tcm_engine$fec_core.g_engine[5].u_engine (clk);
  input clk;
endmodule

module \dec_out$fec_core.u_dec_out (clk);
  input clk;
endmodule
