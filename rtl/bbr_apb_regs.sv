module bbr_apb_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        core_valid,
  output logic        core_write,
  output logic [11:0] core_address,
  output logic [31:0] core_wdata,
  input  logic        core_respond,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4D42_0100;

  logic        apb_rst_n;
  logic        waiting;
  logic        accept;
  logic        id_access;
  logic        start;
  logic        done;
  logic        aborted;
  logic [32:0] response;
  logic        failed;

  bbr_reset_sync u_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // a transfer is taken in its setup cycle, or in its first access cycle right after reset
  assign accept    = psel && !pready && !waiting;
  assign id_access = paddr == 12'h000;
  assign start     = accept && !id_access;

  bbr_cdc_handshake #(
    .REQUEST_WIDTH  (45),
    .RESPONSE_WIDTH (33)
  ) u_handshake (
    .src_clk      (pclk),
    .src_rst_n    (apb_rst_n),
    .src_start    (start || waiting),
    .src_request  ({pwrite, paddr, pwdata}),
    .src_done     (done),
    .src_aborted  (aborted),
    .src_response (response),
    .dst_clk      (clk),
    .dst_rst_n    (core_rst_n),
    .dst_valid    (core_valid),
    .dst_request  ({core_write, core_address, core_wdata}),
    .dst_respond  (core_respond),
    .dst_response ({core_error, core_rdata})
  );

  assign failed = aborted || response[32];

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      waiting <= 1'b0;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready <= 1'b0;
      if (accept && id_access) begin
        pready  <= 1'b1;
        pslverr <= pwrite;
        prdata  <= pwrite ? '0 : ID_VALUE;
      end else if (done) begin
        waiting <= 1'b0;
        pready  <= 1'b1;
        pslverr <= failed;
        prdata  <= failed ? '0 : response[31:0];
      end else if (start) begin
        waiting <= 1'b1;
      end
    end
  end

endmodule
