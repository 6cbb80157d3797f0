module bbr_bank_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  input  logic        write_enable,
  input  logic [8:0]  write_addr,
  output logic        men,
  output logic        wen,
  output logic        ren,
  output logic [8:0]  addr,
  input  logic [63:0] dout,
  output logic [63:0] capture
);

  // drive registers, a read always wins the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men  <= 1'b0;
      wen  <= 1'b0;
      ren  <= 1'b0;
      addr <= 9'd0;
    end else begin
      men  <= read_enable || write_enable;
      wen  <= write_enable && !read_enable;
      ren  <= read_enable;
      addr <= read_enable ? read_addr : write_addr;
    end
  end

  // the macro's clock-to-output leaves no room for logic before this register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 64'd0;
    end else begin
      capture <= dout;
    end
  end

endmodule
