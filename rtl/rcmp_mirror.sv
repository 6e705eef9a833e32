// ============================================================================
// rcmp_mirror.sv : four-phase request and acknowledge register mirror
// ============================================================================

module rcmp_mirror #(
  parameter int WIDTH = 1
) (
  input  logic             send_clk,
  input  logic             send_rst,
  input  logic [WIDTH-1:0] send_data,
  input  logic             receive_clk,
  input  logic             receive_rst,
  output logic [WIDTH-1:0] receive_data,
  output logic             received
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held_data;
  logic             start;
  logic             capture;

  // ==========================================================================
  // Sender
  // ==========================================================================

  rcmp_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (send_clk),
    .rst      (send_rst),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // The held data must not load during reset, because the receiver may
  // still be capturing the transfer that the reset cut short.
  assign start = ~send_rst & ~request & ~acknowledge_seen;

  always_ff @(posedge send_clk) begin
    if (send_rst) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // held while request or acknowledge is high
  always_ff @(posedge send_clk) begin
    if (start) begin
      held_data <= send_data;
    end
  end

  // ==========================================================================
  // Receiver
  // ==========================================================================

  rcmp_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (receive_clk),
    .rst      (receive_rst),
    .async_in (request),
    .sync_out (request_seen)
  );

  assign capture = request_seen & ~acknowledge;

  always_ff @(posedge receive_clk) begin
    if (receive_rst) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= 1'b1;
    end else if (~request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // qualified capture of the held data
  always_ff @(posedge receive_clk) begin
    if (receive_rst) begin
      receive_data <= '0;
    end else if (capture) begin
      receive_data <= held_data;
    end
  end

  always_ff @(posedge receive_clk) begin
    if (receive_rst) begin
      received <= 1'b0;
    end else if (capture) begin
      received <= 1'b1;
    end
  end

endmodule
