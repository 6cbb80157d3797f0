module bbr_mbist #(
  parameter int WIDTH = 64,
  parameter int MEMS = 4,
  parameter bit TWO_PORT = 1'b0,
  localparam int PORTS = MEMS * (TWO_PORT ? 2 : 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  output logic                  busy,
  output logic                  done,
  output logic                  bist_en,
  output logic                  port_b,
  output logic                  mem_men,
  output logic                  mem_wen,
  output logic                  mem_ren,
  output logic [8:0]            mem_addr,
  output logic [WIDTH-1:0]      mem_din,
  input  logic [MEMS*WIDTH-1:0] mem_dout,
  output logic [PORTS-1:0]      fail,
  output logic [PORTS*9-1:0]    fail_addr
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    MARCH,
    SWITCH,
    DRAIN,
    LEAVE,
    FINISHED
  } phase_t;

  phase_t     phase;
  logic [2:0] element;
  logic       second;
  logic       gap;
  logic       write_bit;
  logic       element_last_op;
  logic       element_down;
  logic       address_last;
  logic       march_last;
  logic [2:0] element_next;
  logic       second_next;
  logic [8:0] address_next;
  logic       write_next;
  logic       read_next;

  // march c- as up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign element_last_op = element == 3'd0 || element == 3'd5 || second;
  assign element_down    = element == 3'd3 || element == 3'd4;
  assign address_last    = element_down ? mem_addr == 9'd0 : mem_addr == 9'd511;
  assign march_last      = element == 3'd5 && address_last;

  always_comb begin
    element_next = element;
    second_next  = 1'b0;
    address_next = mem_addr;
    if (!element_last_op) begin
      second_next = 1'b1;
    end else if (!address_last) begin
      address_next = element_down ? mem_addr - 9'd1 : mem_addr + 9'd1;
    end else begin
      element_next = element + 3'd1;
      address_next = (element_next == 3'd3 || element_next == 3'd4) ? 9'd511 : 9'd0;
    end
  end

  // element 0 writes, element 5 reads, the others read then write
  assign write_next = element_next == 3'd0 || (element_next != 3'd5 && second_next);
  assign read_next  = !write_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= IDLE;
      element   <= 3'd0;
      second    <= 1'b0;
      gap       <= 1'b0;
      write_bit <= 1'b0;
      busy      <= 1'b0;
      done      <= 1'b0;
      bist_en   <= 1'b0;
      port_b    <= 1'b0;
      mem_men   <= 1'b0;
      mem_wen   <= 1'b0;
      mem_ren   <= 1'b0;
      mem_addr  <= 9'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= ENTER;
            busy  <= 1'b1;
          end
        end

        // idle cycles on both sides of the bist_en change
        ENTER: begin
          phase   <= SETTLE;
          bist_en <= 1'b1;
        end
        SETTLE: begin
          phase     <= MARCH;
          element   <= 3'd0;
          second    <= 1'b0;
          mem_men   <= 1'b1;
          mem_wen   <= 1'b1;
          mem_ren   <= 1'b0;
          mem_addr  <= 9'd0;
          write_bit <= 1'b0;
        end

        MARCH: begin
          if (march_last) begin
            phase   <= (TWO_PORT && !port_b) ? SWITCH : DRAIN;
            gap     <= 1'b0;
            mem_men <= 1'b0;
            mem_wen <= 1'b0;
            mem_ren <= 1'b0;
          end else begin
            element   <= element_next;
            second    <= second_next;
            mem_addr  <= address_next;
            mem_wen   <= write_next;
            mem_ren   <= read_next;
            write_bit <= element_next[0];
          end
        end

        // port a reads leave the compare stages before the port select moves
        SWITCH: begin
          gap <= 1'b1;
          if (gap) begin
            phase     <= MARCH;
            port_b    <= 1'b1;
            element   <= 3'd0;
            second    <= 1'b0;
            mem_men   <= 1'b1;
            mem_wen   <= 1'b1;
            mem_ren   <= 1'b0;
            mem_addr  <= 9'd0;
            write_bit <= 1'b0;
          end
        end
        DRAIN: begin
          gap <= 1'b1;
          if (gap) begin
            phase   <= LEAVE;
            bist_en <= 1'b0;
          end
        end
        LEAVE: begin
          phase <= FINISHED;
          busy  <= 1'b0;
          done  <= 1'b1;
        end

        default: begin
        end
      endcase
    end
  end

  assign mem_din = {WIDTH{write_bit}};

  // compare two cycles after the read, at the capture register
  logic       read_q1;
  logic       read_q2;
  logic       expect_q1;
  logic       expect_q2;
  logic       port_q1;
  logic       port_q2;
  logic [8:0] address_q1;
  logic [8:0] address_q2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q1 <= 1'b0;
      read_q2 <= 1'b0;
    end else begin
      read_q1 <= mem_men && mem_ren;
      read_q2 <= read_q1;
    end
  end

  // reads of even elements expect ones, of odd elements zeros
  always_ff @(posedge clk) begin
    expect_q1  <= !element[0];
    expect_q2  <= expect_q1;
    port_q1    <= port_b;
    port_q2    <= port_q1;
    address_q1 <= mem_addr;
    address_q2 <= address_q1;
  end

  for (genvar m = 0; m < MEMS; m++) begin : g_compare
    logic mismatch;

    assign mismatch = read_q2 && (|(mem_dout[m*WIDTH +: WIDTH] ^ {WIDTH{expect_q2}}));

    for (genvar q = 0; q < PORTS / MEMS; q++) begin : g_port
      logic       port_fail;
      logic [8:0] port_fail_addr;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          port_fail      <= 1'b0;
          port_fail_addr <= 9'd0;
        end else if (mismatch && port_q2 == (q == 1) && !port_fail) begin
          port_fail      <= 1'b1;
          port_fail_addr <= address_q2;
        end
      end

      assign fail[m*(PORTS/MEMS)+q]               = port_fail;
      assign fail_addr[9*(m*(PORTS/MEMS)+q) +: 9] = port_fail_addr;
    end
  end

endmodule
