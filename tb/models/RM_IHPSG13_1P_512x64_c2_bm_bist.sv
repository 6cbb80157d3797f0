module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] array_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) u_array (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (array_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // Planted read fault for the testbench's BIST checks. +sram_fault_band and +sram_fault_bank name one partition
  // bank, and one bit of one address of it then reads as 1 in every BIST march from the one numbered
  // +sram_fault_march on. Functional reads stay clean, so that the streams around the marches can still be checked.
  bit fault_named = 1'b0;
  int fault_band = -1;
  int fault_bank = -1;
  int fault_address = 0;
  int fault_bit = 0;
  int fault_march = 1;
  int marches = 0;

  // a netlist names the bank by an escaped flat name (\g_bank[1].u_sram/u_macro, or \u_g_bank[1].u_sram.u_macro once
  // flattened), so escapes are dropped, hierarchy separators read as dots, and the bank is looked for anywhere
  // after the partition
  function automatic string plain_path(string path);
    string plain = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] == "/")
        plain = {plain, "."};
      else if (path[i] != "\\" && path[i] != " ")
        plain = {plain, path.substr(i, i)};
    return plain;
  endfunction

  function automatic int path_find(string path, string part, int from);
    for (int i = from; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  function automatic bit bank_named(string path, string band, string bank);
    int at = path_find(path, band, 0);
    return at >= 0 && path_find(path, bank, at + band.len()) >= 0;
  endfunction

  initial begin
    if ($value$plusargs("sram_fault_band=%d", fault_band) && $value$plusargs("sram_fault_bank=%d", fault_bank))
      fault_named = bank_named(plain_path($sformatf("%m")), $sformatf("u_band%0d.", fault_band),
                               $sformatf("g_bank[%0d].", fault_bank));
    void'($value$plusargs("sram_fault_address=%d", fault_address));
    void'($value$plusargs("sram_fault_bit=%d", fault_bit));
    void'($value$plusargs("sram_fault_march=%d", fault_march));
  end

  // a netlist's flops may take 1 as their random initial value, and that change at time 0 is not a march
  always @(posedge A_BIST_EN)
    if ($time > 0)
      marches++;

  // address of the word now on the outputs
  wire       read_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  reg  [8:0] read_address = 9'd0;

  always @(posedge read_clock) begin
    if (A_BIST_EN ? (A_BIST_MEN && A_BIST_REN) : (A_MEN && A_REN))
      read_address <= A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  end

  wire fault_on = fault_named && A_BIST_EN && marches >= fault_march && read_address == 9'(fault_address);

  assign A_DOUT = array_dout | (fault_on ? 64'd1 << fault_bit : 64'd0);

endmodule
