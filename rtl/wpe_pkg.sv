// ==========================================================================
// wpe_pkg.sv : Ogee-WPE shared types and constants
// ==========================================================================

package wpe_pkg;

  // ------------------------------------------------------------------------
  // Geometry
  // ------------------------------------------------------------------------
  localparam int STRIPS         = 34;
  localparam int STRIP_COLUMNS  = 60;   // block columns in a strip
  localparam int STRIP_BLOCKS   = 240;
  localparam int STRIP_REGIONS  = 15;
  localparam int REGIONS        = 510;
  localparam int LUMA_GROUPS    = 64;   // 16-column luma groups a pass, columns -32..991
  localparam int CHROMA_GROUPS  = 32;   // 16-sample chroma groups a pass, columns -16..495
  localparam int PICTURE_ROWS   = 1080;
  localparam int LUMA_GROUPS_ROW   = 120;
  localparam int CHROMA_GROUPS_ROW = 60;
  localparam int SEARCH_RANGE   = 32;
  localparam int RETURN_DEPTH   = 16;

  // ------------------------------------------------------------------------
  // Request kinds and components
  // ------------------------------------------------------------------------
  localparam logic [1:0] KIND_REFERENCE = 2'd0;
  localparam logic [1:0] KIND_CURRENT   = 2'd1;
  localparam logic [1:0] KIND_VECTORS   = 2'd2;

  localparam logic [1:0] COMP_Y  = 2'd0;
  localparam logic [1:0] COMP_CB = 2'd1;
  localparam logic [1:0] COMP_CR = 2'd2;

  // ------------------------------------------------------------------------
  // Result record types
  // ------------------------------------------------------------------------
  localparam logic [3:0] RECORD_FIRST  = 4'd1;
  localparam logic [3:0] RECORD_SECOND = 4'd2;
  localparam logic [3:0] RECORD_PARAM  = 4'd3;
  localparam logic [3:0] RECORD_JOB    = 4'd4;

  // ------------------------------------------------------------------------
  // Job configuration, captured from the AHB registers at start
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]  quadrant;
    logic [3:0]  reference;
    logic        pass;           // 0 unweighted, 1 weighted
    logic        fit;
    logic [5:0]  first_strip;
    logic [5:0]  strip_count;
    logic [15:0] threshold;
    logic [3:0]  urp_limit;
    logic [15:0] limit;
    logic [2:0]  luma_denom;
    logic [2:0]  chroma_denom;
  } job_cfg_t;

  // ------------------------------------------------------------------------
  // Strip command, from job control to fill, search and moments
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]  tag;
    logic [1:0]  quadrant;
    logic [3:0]  reference;
    logic [5:0]  strip;
    logic        pass;
    logic        above_valid;    // the strip above gives row 0 its neighbours
    logic [15:0] threshold;
    logic [3:0]  urp_limit;
    logic [8:0]  luma_weight;    // weighted pass only
    logic [7:0]  luma_offset;
    logic [2:0]  luma_denom;
  } strip_cfg_t;

  // ------------------------------------------------------------------------
  // Fit command and luma result
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]  quadrant;
    logic [3:0]  reference;
    logic [15:0] limit;
    logic [2:0]  luma_denom;
    logic [2:0]  chroma_denom;
  } fit_cfg_t;

  typedef struct packed {
    logic [8:0]  weight;
    logic [7:0]  offset;
    logic [2:0]  denom;
  } luma_param_t;

  // ------------------------------------------------------------------------
  // Matched-block item, from the search datapath to the moments
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic         chroma;        // 0 luma patch pair, 1 current chroma word
    logic [2:0]   word;          // patch or chroma word 0..7 of the block
    logic         last;          // last item of the block
    logic [5:0]   column;
    logic [1:0]   row;
    logic [6:0]   vector_x;
    logic [6:0]   vector_y;
    logic [255:0] reference;     // luma patch, row-major, pixel 0 in [7:0]
    logic [255:0] current;       // luma patch, or Cb 2k, Cb 2k+1, Cr 2k, Cr 2k+1
  } moment_item_t;

endpackage
