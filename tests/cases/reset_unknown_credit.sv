// Partition whose frame credit valid stays unknown after reset

module reset_unknown_credit;

  // Hold the output at X, as a credit register without reset would leave it
  initial force reset_check_tb.dut.sw_cred_valid = 1'bx;

endmodule

bind reset_check_tb reset_unknown_credit u_unknown_credit ();
