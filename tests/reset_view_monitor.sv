// Register port reset view monitor

module reset_view_monitor (
  input logic clk,
  input logic view
);

  realtime edge_ns = -1.0;
  int      changes = 0;
  int      off_edge = 0;

  // Note the time of each reg_clk edge
  always @(posedge clk)
    edge_ns = $realtime;

  // Count changes of the view, and those between edges. The view takes its
  // first value at time 0, which is not a change.
  always @(view)
    if ($realtime > 0.0) begin
      changes++;
      if ($realtime != edge_ns) begin
        off_edge++;
        $display("RESET_VIEW off_edge %0.3f %0.3f %b", $realtime, edge_ns, view);
      end
    end

  final
    $display("RESET_VIEW summary %0d %0d", changes, off_edge);

endmodule

bind reg_port reset_view_monitor u_reset_view_monitor (
  .clk (clk),
  .view(core_reset_n)
);
