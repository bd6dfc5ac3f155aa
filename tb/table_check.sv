// ============================================================================
// table_check.sv : return close and refusal only for known returns
// ============================================================================

module table_check
  import gather_tb_pkg::*;
#(
  parameter int DEPTH = 24
) (
  input logic             clk,
  input logic             rst_n,
  input logic             ret0_valid,
  input logic             ret0_known,
  input logic [DEPTH-1:0] return_close,
  input logic [1:0]       refused
);

  int closes    = 0;
  int refusals  = 0;
  int dropped   = 0;

  // The table gates both terms by ret0_live and leaves out the in-flight
  // lookup, so either one acting on a return that is not known is a fault.
  always @(posedge clk) begin
    if (rst_n) begin
      if ((return_close != '0 || refused != '0) && !ret0_known)
        fail($sformatf("table check: a return not in flight closes entries %h or refuses lines %b",
                       return_close, refused));
      closes   += return_close != '0;
      refusals += refused != '0;
      dropped  += ret0_valid && !ret0_known;
    end
  end

  final
    $display("table check: %0d returns closed an entry, %0d refused a merge, %0d were dropped",
             closes, refusals, dropped);

endmodule

// ============================================================================
// Bound into the line table
// ============================================================================
bind line_table table_check #(
  .DEPTH (TABLE_DEPTH)
) u_table_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .ret0_valid   (ret0_valid),
  .ret0_known   (ret0_known),
  .return_close (return_close),
  .refused      (refused)
);
