// Maps the flip-flops that synthesis must keep (SYNTH_KEEP_REGISTERS in
// flow/config.mk) to the kit's flip-flop ahead of the generic optimizations,
// which leave library cells alone. Only the two kinds that those registers
// take are mapped; any other kind stays unmapped and stops synthesis.

// no reset: the reset pin is held inactive
module \$_DFF_P_ (input D, input C, output Q);
  sg13g2_dfrbpq_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .Q(Q), .RESET_B(1'b1));
endmodule

// asynchronous reset, active low
module \$_DFF_PN0_ (input D, input C, input R, output Q);
  sg13g2_dfrbpq_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .Q(Q), .RESET_B(R));
endmodule
