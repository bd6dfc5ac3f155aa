// ============================================================================
// picker_miter.sv : ECO 1's picker against its reference form
// ============================================================================
// read_picker_ref is the base picker with eco/eco1/reference.patch, which
// states the bank-group rule directly. read_picker_eco is the base picker
// with eco/eco1/rtl.patch, which holds the last read's bank in a register
// of its own and selects on the bank comparison last. Both start in reset
// and see the same inputs. The proof (picker.sby, k-induction) asserts that
// they hold the same command, the same last bank and the same first-read
// flag, and that the revised form's register last_read_bank equals the bank
// that it selects (last_read_now) whenever a last read is known.
// cmd_entry, cmd_addr and cmd_tag have no reset and count only while
// cmd_valid is set.

module picker_miter
  import ge_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [TABLE_DEPTH-1:0]                  entry_pending,
  input  logic [TABLE_DEPTH-1:0][LINE_W-1:0]      entry_line,
  input  logic [TABLE_DEPTH-1:0][TAG_W-1:0]       entry_tag,
  input  logic [TABLE_DEPTH-1:0][TABLE_DEPTH-1:0] entry_older,
  input  logic                                    cmd_ready
);

  logic                   issue_valid_ref, issue_valid_eco;
  logic                   cmd_valid_ref, cmd_valid_eco;
  logic                   first_ref, first_eco;
  logic [TABLE_DEPTH-1:0] issue_entry_ref, issue_entry_eco;
  logic [TAG_W-1:0]       issue_tag_ref, issue_tag_eco, cmd_tag_ref, cmd_tag_eco;
  logic [LINE_W-1:0]      cmd_addr_ref, cmd_addr_eco;
  logic [3:0]             last_bank_ref, last_bank_eco;
  logic [3:0]             reg_ref, reg_eco, now_ref, now_eco;

  read_picker_ref u_ref (
    .clk, .rst_n, .entry_pending, .entry_line, .entry_tag, .entry_older, .cmd_ready,
    .issue_valid(issue_valid_ref), .issue_entry(issue_entry_ref), .issue_tag(issue_tag_ref),
    .cmd_valid(cmd_valid_ref), .cmd_addr(cmd_addr_ref), .cmd_tag(cmd_tag_ref), .last_bank(last_bank_ref),
    .last_bank_valid_o(first_ref), .last_read_reg_o(reg_ref), .last_read_now_o(now_ref)
  );

  read_picker_eco u_eco (
    .clk, .rst_n, .entry_pending, .entry_line, .entry_tag, .entry_older, .cmd_ready,
    .issue_valid(issue_valid_eco), .issue_entry(issue_entry_eco), .issue_tag(issue_tag_eco),
    .cmd_valid(cmd_valid_eco), .cmd_addr(cmd_addr_eco), .cmd_tag(cmd_tag_eco), .last_bank(last_bank_eco),
    .last_bank_valid_o(first_eco), .last_read_reg_o(reg_eco), .last_read_now_o(now_eco)
  );

  logic init = 1'b1;
  always_ff @(posedge clk) init <= 1'b0;

  always_comb begin
    if (init) assume (!rst_n);
    if (!init) begin
      assert (cmd_valid_ref == cmd_valid_eco);
      assert (last_bank_ref == last_bank_eco);
      assert (first_ref == first_eco);
      if (cmd_valid_eco || first_eco) assert (reg_eco == now_eco);
      if (cmd_valid_ref) begin
        assert (issue_entry_ref == issue_entry_eco);
        assert (cmd_addr_ref == cmd_addr_eco);
        assert (cmd_tag_ref == cmd_tag_eco);
      end
    end
  end

endmodule
