// ==============================================================
//  l2c_pkg.sv  Sizes, operation codes and pipeline records
// ==============================================================

package l2c_pkg;

  // ------------------------------------------------------------
  //  Sizes
  // ------------------------------------------------------------

  localparam int WAYS              = 8;
  localparam int SETS              = 128;
  localparam int REFILLS           = 1;
  localparam int REQUEST_DEPTH     = 8;
  localparam int RESPONSE_DEPTH    = 8;
  localparam int MAINTENANCE_DEPTH = 4;
  localparam int SCRUB_INTERVAL    = 16;
  localparam int SWEEP_ROWS        = 256;

  // Entry 3 of the memory id space is the write-back buffer
  localparam int WRITEBACK_ENTRY = 3;

  // ------------------------------------------------------------
  //  Operation codes
  // ------------------------------------------------------------

  typedef enum logic [1:0] {
    SOURCE_PORT0       = 2'd0,
    SOURCE_PORT1       = 2'd1,
    SOURCE_FILL        = 2'd2,
    SOURCE_MAINTENANCE = 2'd3
  } source_t;

  typedef enum logic [2:0] {
    KIND_READ       = 3'd0,
    KIND_WRITE      = 3'd1,
    KIND_INSTALL    = 3'd2,
    KIND_EVICT_READ = 3'd3,
    KIND_ROW_CHECK  = 3'd4,
    KIND_LINE_DROP  = 3'd5,
    KIND_TAG_CHECK  = 3'd6
  } kind_t;

  typedef enum logic [2:0] {
    OUTCOME_NONE   = 3'd0,
    OUTCOME_HIT    = 3'd1,
    OUTCOME_ERROR  = 3'd2,
    OUTCOME_REPLAY = 3'd3,
    OUTCOME_PARK   = 3'd4
  } outcome_t;

  typedef enum logic [1:0] {
    EVENT_COMMIT = 2'd0,
    EVENT_REPLAY = 2'd1,
    EVENT_PARK   = 2'd2
  } event_t;

  // Error log causes
  localparam logic [2:0] CAUSE_DATA_CORRECTED     = 3'd1;
  localparam logic [2:0] CAUSE_DATA_UNCORRECTABLE = 3'd2;
  localparam logic [2:0] CAUSE_TAG_CORRECTED      = 3'd3;
  localparam logic [2:0] CAUSE_TAG_UNCORRECTABLE  = 3'd4;
  localparam logic [2:0] CAUSE_MEMORY             = 3'd5;

  // ------------------------------------------------------------
  //  Pipeline records
  // ------------------------------------------------------------

  // One lookup slot, from the lookup register onwards
  typedef struct packed {
    logic        clear_dirty;
    logic        restore;
    logic        valid;
    source_t     source;
    kind_t       kind;
    logic [22:0] tag;
    logic [6:0]  set;
    logic        half;
    logic        beat;
    logic [2:0]  way;
    logic [2:0]  index;
    logic        report;
    logic        force_error;
    logic        selftest;
  } lookup_t;

  // Lookup leaving stage D with its outcome
  typedef struct packed {
    lookup_t     lookup;
    outcome_t    outcome;
    logic [3:0]  park_mask;
    logic        park_line;
    logic [2:0]  way;
    logic        reads_data;
    logic        writes_data;
    logic        line_valid;
    logic        line_dirty;
    logic        line_broken;
    logic [22:0] line_tag;
    logic        install_retired;
  } stage_t;

  // Results compared by the lockstep checker
  typedef struct packed {
    logic         hit;
    logic [2:0]   hit_way;
    logic [2:0]   victim_way;
    outcome_t     outcome;
    logic [3:0]   park_mask;
    logic [7:0]   data_read;
    logic [7:0]   data_row;
    logic         tag_write;
    logic [255:0] tag_write_data;
    logic         lru_write;
    logic [6:0]   lru_set;
    logic [6:0]   lru_bits;
    logic         check_done;
    logic         check_open;
  } check_t;

  // ------------------------------------------------------------
  //  Helpers
  // ------------------------------------------------------------

  function automatic logic is_port(source_t source);
    return source == SOURCE_PORT0 || source == SOURCE_PORT1;
  endfunction

  // Ops whose data write lands at the end of E
  function automatic logic is_write_class(kind_t kind);
    return kind == KIND_WRITE || kind == KIND_INSTALL || kind == KIND_ROW_CHECK;
  endfunction

  // Pseudo-LRU victim among the allowed ways
  function automatic logic [2:0] lru_victim(logic [6:0] bits, logic [7:0] allowed);
    logic [3:0] half_allowed;
    logic [1:0] quarter_allowed;
    logic       node;
    logic [2:0] way;
    way[2] = (bits[0] & (|allowed[7:4])) | ~(|allowed[3:0]);
    half_allowed = way[2] ? allowed[7:4] : allowed[3:0];
    node = way[2] ? bits[2] : bits[1];
    way[1] = (node & (|half_allowed[3:2])) | ~(|half_allowed[1:0]);
    quarter_allowed = way[1] ? half_allowed[3:2] : half_allowed[1:0];
    node = bits[3 + {way[2], way[1]}];
    way[0] = (node & quarter_allowed[1]) | ~quarter_allowed[0];
    return way;
  endfunction

  // Point every node on the path away from the way used
  function automatic logic [6:0] lru_touch(logic [6:0] bits, logic [2:0] way);
    logic [6:0] result;
    result = bits;
    result[0] = ~way[2];
    result[1 + way[2]] = ~way[1];
    result[3 + way[2:1]] = ~way[0];
    return result;
  endfunction

endpackage
