// Hand-written port list for the planted-fault abstract, read by scripts/handoff_lef.py
module rila_pli (qcmd_valid, res_valid, ring_in, fill_ready, breq_valid, res_last);
 input qcmd_valid;
 output res_valid;
 input [0:0] ring_in;
 output fill_ready;
 output breq_valid;
 output res_last;
endmodule
