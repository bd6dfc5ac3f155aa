// ============================================================================
// hit_store.sv : hit-record macros with write placement
// ============================================================================

module hit_store
  import ge_pkg::*;
(
  input  logic                                  clk,
  input  logic [LANES-1:0]                      hit_valid,
  input  logic [LANES-1:0][TAG_W-1:0]           hit_tag,
  input  logic [LANES-1:0][1:0]                 hit_macro,
  input  logic [LANES-1:0][1:0]                 hit_record_index,
  input  logic [LANES-1:0][RECORD_W-1:0]        hit_record,
  input  logic                                  ret1_valid,
  input  logic [TAG_W-1:0]                      ret1_tag,
  output logic [HIT_MACROS-1:0][63:0]           record_data
);

  localparam int FIELD_W = 64 / RECORDS;

  logic [HIT_MACROS-1:0]                write_enable;
  logic [HIT_MACROS-1:0][TAG_W-1:0]     write_address;
  logic [HIT_MACROS-1:0][63:0]          write_data;
  logic [HIT_MACROS-1:0][63:0]          write_mask;

  // ==========================================================================
  // Write placement
  // ==========================================================================

  // Hits of one cycle that land in one macro always share a tag, so the row
  // address and the records are plain ORs over the lanes, with no priority.
  for (genvar j = 0; j < HIT_MACROS; j++) begin : g_place
    logic [LANES-1:0]  in_macro;
    logic [TAG_W-1:0]  row;

    always_comb begin
      row = '0;
      for (int i = 0; i < LANES; i++) begin
        in_macro[i] = hit_valid[i] && hit_macro[i] == 2'(j);
        if (in_macro[i]) begin
          row = row | hit_tag[i];
        end
      end
    end

    assign write_enable[j]  = |in_macro;
    assign write_address[j] = row;

    for (genvar p = 0; p < RECORDS; p++) begin : g_record
      logic [LANES-1:0]     in_record;
      logic [RECORD_W-1:0]  record;

      always_comb begin
        record = '0;
        for (int i = 0; i < LANES; i++) begin
          in_record[i] = in_macro[i] && hit_record_index[i] == 2'(p);
          if (in_record[i]) begin
            record = record | hit_record[i];
          end
        end
      end

      assign write_data[j][FIELD_W*p +: FIELD_W] = record;
      assign write_mask[j][FIELD_W*p +: FIELD_W] = {RECORD_W{|in_record}};
    end
  end

  // ==========================================================================
  // Record macros
  // ==========================================================================

  for (genvar j = 0; j < HIT_MACROS; j++) begin : g_ram
    hit_ram u_ram (
      .clk           (clk),
      .read_enable   (ret1_valid),
      .read_address  (ret1_tag),
      .read_data     (record_data[j]),
      .write_enable  (write_enable[j]),
      .write_address (write_address[j]),
      .write_data    (write_data[j]),
      .write_mask    (write_mask[j])
    );
  end

endmodule
