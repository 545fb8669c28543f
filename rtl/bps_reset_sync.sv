module bps_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst,
  output logic released
);

  logic [1:0] release_n;
  logic [1:0] hold;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      release_n <= 2'b00;
    end else begin
      release_n <= {release_n[0], 1'b1};
    end
  end

  // two plain flops make the assertion synchronous too, so that no flop
  // behind them sees a reset edge inside its setup window
  always_ff @(posedge clk) begin
    hold <= {hold[0], ~release_n[1]};
  end

  assign rst = hold[1];

  // low from the fall of the reset input, for outputs that must drop with it
  assign released = release_n[1];

endmodule
