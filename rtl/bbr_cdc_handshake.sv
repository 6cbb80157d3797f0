module bbr_cdc_handshake #(
  parameter int REQUEST_WIDTH = 45,
  parameter int RESPONSE_WIDTH = 33
) (
  input  logic                      src_clk,
  input  logic                      src_rst_n,
  input  logic                      src_start,
  input  logic [REQUEST_WIDTH-1:0]  src_request,
  output logic                      src_done,
  output logic                      src_aborted,
  output logic [RESPONSE_WIDTH-1:0] src_response,
  input  logic                      dst_clk,
  input  logic                      dst_rst_n,
  output logic                      dst_valid,
  output logic [REQUEST_WIDTH-1:0]  dst_request,
  input  logic                      dst_respond,
  input  logic [RESPONSE_WIDTH-1:0] dst_response
);

  logic                      src_idle;
  logic                      launch;
  logic                      refuse;
  logic                      request_level;
  logic [REQUEST_WIDTH-1:0]  request_hold;
  logic                      acknowledge_seen;
  logic                      destination_up;
  logic                      request_seen;
  logic                      capture;
  logic                      request_valid;
  logic [REQUEST_WIDTH-1:0]  request_captured;
  logic                      busy;
  logic                      acknowledge_level;
  logic [RESPONSE_WIDTH-1:0] response_hold;

  // source side, a start is held until the previous handshake has closed

  // acknowledge reads high out of reset, so the source waits for it to be seen low before a new request
  bbr_sync2 #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge_level),
    .q     (acknowledge_seen)
  );

  bbr_sync2 #(.RESET_VALUE(1'b0)) u_destination_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_rst_n),
    .q     (destination_up)
  );

  // a request is never raised towards a destination seen in reset, so a refused one has no effect there
  assign src_idle     = !request_level && !acknowledge_seen;
  assign launch       = src_start && src_idle && destination_up;
  assign refuse       = src_start && src_idle && !destination_up;
  assign src_done     = refuse || (request_level && (acknowledge_seen || !destination_up));
  assign src_aborted  = !acknowledge_seen;
  assign src_response = response_hold;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request_level <= 1'b0;
    end else if (src_done) begin
      request_level <= 1'b0;
    end else if (launch) begin
      request_level <= 1'b1;
    end
  end

  always_ff @(posedge src_clk) begin
    if (launch) begin
      request_hold <= src_request;
    end
  end

  // destination side

  bbr_sync2 #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // the held word is taken once into dst_clk, so the logic behind dst_request starts from a dst_clk register
  assign capture     = request_seen && !acknowledge_level && !busy && !request_valid;
  assign dst_valid   = request_valid;
  assign dst_request = request_captured;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      request_valid     <= 1'b0;
      busy              <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      request_valid     <= capture;
      busy              <= (busy || dst_valid) && !dst_respond;
      acknowledge_level <= request_seen && (acknowledge_level || dst_respond);
    end
  end

  always_ff @(posedge dst_clk) begin
    if (capture) begin
      request_captured <= request_hold;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_respond) begin
      response_hold <= dst_response;
    end
  end

endmodule
