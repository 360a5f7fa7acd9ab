// ============================================================================
// cells.v : kit cell and macro boxes for the miters
// ============================================================================

(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
endmodule

(* blackbox *)
module fakeram_256x128 (output [127:0] rd_out, input [7:0] addr_in, input we_in,
                        input [127:0] wd_in, input clk, input ce_in);
endmodule

(* blackbox *)
module fakeram7_128x64 (output [63:0] rd_out, input [6:0] addr_in, input we_in,
                        input [63:0] wd_in, input clk, input ce_in);
endmodule

(* blackbox *)
module fakeregfile_128x64 (input rclk, input wclk, input ren_in, input [6:0] raddr_in,
                           output [63:0] rdata_out, input wen_in, input [6:0] waddr_in,
                           input [63:0] wdata_in, input [63:0] wmask_in);
endmodule
