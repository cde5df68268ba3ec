package mbr_pkg;

  // interpolation lanes, set from the trial synthesis
  localparam int LANES = 3;

  // macroblocks open at once
  localparam int SLOTS = 2;

  // command kinds
  localparam logic [3:0] CMD_PICTURE = 4'd0;
  localparam logic [3:0] CMD_MACROBLOCK = 4'd1;

  // prediction direction
  localparam logic [1:0] DIR_NONE = 2'd0;
  localparam logic [1:0] DIR_FORWARD = 2'd1;
  localparam logic [1:0] DIR_BACKWARD = 2'd2;
  localparam logic [1:0] DIR_BIDIR = 2'd3;

  // transform types
  localparam logic [1:0] TT_8X8 = 2'd0;
  localparam logic [1:0] TT_8X4 = 2'd1;
  localparam logic [1:0] TT_4X8 = 2'd2;
  localparam logic [1:0] TT_4X4 = 2'd3;

  // quantizer modes
  localparam logic [1:0] QM_UNIFORM = 2'd0;
  localparam logic [1:0] QM_NONUNIFORM = 2'd1;
  localparam logic [1:0] QM_IMPLICIT = 2'd2;

  // edge padding held in frame memory around every plane, in pixels
  localparam int PAD = 16;

  typedef struct packed {
    logic signed [15:0] y;
    logic signed [15:0] x;
  } mv_t;

  // picture parameters, latched at each picture command
  typedef struct packed {
    logic [7:0] width_mb;
    logic [7:0] height_mb;
    logic [15:0] luma_stride;
    logic [15:0] chroma_stride;
    logic [2:0][31:0] fwd_base;
    logic [2:0][31:0] bwd_base;
    logic [1:0] fwd_ref;
    logic [1:0] bwd_ref;
    logic rnd;
  } pic_t;

  // one per coded block, sequencer to inverse quantizer
  typedef struct packed {
    logic intra;
    logic [1:0] tt;
    logic [4:0] qindex;
    logic [1:0] qmode;
    logic halfqp;
  } res_job_t;

  // one per block of every macroblock, sequencer to reconstruction
  typedef struct packed {
    logic slot;
    logic [2:0] blk;
    logic coded;
    logic intra;
    logic signed_out;
    logic last;
  } rec_job_t;

  // one per inter block, sequencer to interpolation
  typedef struct packed {
    logic slot;
    logic [2:0] blk;
    logic [7:0] mb_x;
    logic [7:0] mb_y;
    logic [1:0] dir;
    mv_t mv_fwd;
    mv_t mv_bwd;
  } pred_job_t;

endpackage
