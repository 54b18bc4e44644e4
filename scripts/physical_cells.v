// physical-only cells that the kit's empty.v leaves out, used in the top's port-strip fill
module TAPCELL_WITH_FILLER_ASAP7_75t_R;
endmodule
