// ============================================================================
// ge_pkg.sv : shared sizes of the gather engine
// ============================================================================

package ge_pkg;

  // stream and line geometry
  localparam int LANES        = 8;
  localparam int ELEMENTS     = 16;
  localparam int PAIRS        = 8;
  localparam int ELEMENT_W    = 32;
  localparam int INDEX_W      = 32;
  localparam int ADDRESS_W    = 34;
  localparam int LINE_W       = 28;
  localparam int OFFSET_W     = 4;
  localparam int COUNT_W      = 32;

  // open-line table
  localparam int TABLE_DEPTH  = 24;

  // reassembly window
  localparam int SLOTS        = 64;
  localparam int SLOT_W       = 6;

  // read tags and hit records
  localparam int TAGS         = 128;
  localparam int TAG_W        = 7;
  localparam int HIT_MACROS   = 4;
  localparam int RECORDS      = 4;
  localparam int RECORD_W     = 16;
  localparam int MAX_HITS     = 16;

  // reassembly macros
  localparam int LINE_MACROS  = 8;

  // deferral store
  localparam int DEFER_BANKS  = 8;
  localparam int DEFER_DEPTH  = 8;
  localparam int BANK_W       = 3;

endpackage
