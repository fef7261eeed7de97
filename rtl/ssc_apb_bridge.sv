// APB bridge

module ssc_apb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata_q,
  output logic        apb_pready_q,
  output logic        apb_pslverr_q,
  input  logic        core_rst_n_async,
  output logic        req,
  output logic        write,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic        ack_async,
  input  logic [31:0] rdata_async,
  input  logic        err_async
);
  // STUB
  assign apb_prdata_q = '0;
  assign apb_pready_q = 1'b0;
  assign apb_pslverr_q = 1'b0;
  assign req = 1'b0;
  assign write = 1'b0;
  assign addr = '0;
  assign wdata = '0;
endmodule
