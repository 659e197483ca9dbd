module reset_sync #(
  // one more register between the synchronizer and the domain's asynchronous clear
  parameter bit HOLD_STAGE = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic port_rst_n
);

  logic synced_n;
  logic held_n;

  // assertion is synchronous too: the two domains time each other's registers as
  // synchronous paths, so an asynchronous assertion would land inside a setup window
  sync_2ff u_sync (
    .clk      (clk),
    .data_in  (rst_in_n),
    .data_out (synced_n)
  );

  // the port registers take the synchronizer's output as a synchronous clear, a
  // path that the timer sees, and the hold stage brings the rest of the domain
  // into reset one edge after them, so that no port accepts a transfer while
  // the logic behind it is in reset
  if (HOLD_STAGE) begin : g_hold
    always_ff @(posedge clk) begin
      held_n <= synced_n;
    end
  end else begin : g_direct
    assign held_n = synced_n;
  end

  // scan and test drive the reset straight from the pin
  assign rst_out_n = test_mode ? rst_in_n : held_n;
  assign port_rst_n = test_mode ? rst_in_n : synced_n;

endmodule
