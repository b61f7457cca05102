// Memories and cells left open in the release timing proof

// The outputs are free in every cycle, so the proof covers any data and any gated clock.
module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in, input clk, input ce_in);
  (* anyseq *) wire [31:0] free;
  assign rd_out = free;
endmodule

module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in, input [127:0] wd_in, input clk, input ce_in);
  (* anyseq *) wire [127:0] free;
  assign rd_out = free;
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
  (* anyseq *) wire free;
  assign GCLK = free;
endmodule
