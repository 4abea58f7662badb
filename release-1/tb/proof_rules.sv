// Input rules of the equivalence proofs
`timescale 1ns/1ps

module proof_rules (
  input logic clk,
  input logic rst_n,
  input logic tbl_req,
  input logic tbl_ack,
  input logic bin_req,
  input logic bin_ack,
  input logic cap_req,
  input logic cap_ack
);

  // each window acknowledge only while its own request is high
  table_ack_in_request: assert property (@(posedge clk) disable iff (!rst_n) tbl_ack |-> tbl_req)
    else $error("proof rule: %m tbl_ack without tbl_req");
  bin_ack_in_request: assert property (@(posedge clk) disable iff (!rst_n) bin_ack |-> bin_req)
    else $error("proof rule: %m bin_ack without bin_req");
  capture_ack_in_request: assert property (@(posedge clk) disable iff (!rst_n) cap_ack |-> cap_req)
    else $error("proof rule: %m cap_ack without cap_req");

  // report the first acknowledge of each window, so that a run shows the rule was exercised
  bit seen_table = 1'b0;
  bit seen_bin = 1'b0;
  bit seen_capture = 1'b0;

  always @(posedge clk) begin
    if (rst_n && tbl_ack && !seen_table) begin
      seen_table <= 1'b1;
      $display("proof rule: first table acknowledge at %0t", $time);
    end
    if (rst_n && bin_ack && !seen_bin) begin
      seen_bin <= 1'b1;
      $display("proof rule: first bin acknowledge at %0t", $time);
    end
    if (rst_n && cap_ack && !seen_capture) begin
      seen_capture <= 1'b1;
      $display("proof rule: first capture acknowledge at %0t", $time);
    end
  end

endmodule

// Bound by module name, so the rules run wherever the register file stands as
// its own module (RTL). Flattened netlists have no reg_file instance, and the
// bind then adds nothing.
bind reg_file proof_rules u_proof_rules (
  .clk     (clk),
  .rst_n   (rst_n),
  .tbl_req (tbl_req),
  .tbl_ack (tbl_ack),
  .bin_req (bin_req),
  .bin_ack (bin_ack),
  .cap_req (cap_req),
  .cap_ack (cap_ack)
);
