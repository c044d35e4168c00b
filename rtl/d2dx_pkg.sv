// Gwadar-D2DX shared constants

package d2dx_pkg;

  // sizing
  localparam int DESKEW_DEPTH = 6;
  localparam int DESKEW_TAPS = DESKEW_DEPTH + 3;
  localparam int TX_FIFO_DEPTH = (DESKEW_DEPTH + 8 <= 16) ? 16 : 32;
  localparam int TX_FIFO_ADDR = $clog2(TX_FIFO_DEPTH);
  localparam int RX_EB_DEPTH = 16;
  localparam int LANES = 16;
  localparam int BEATS_PER_FLIT = 8;
  localparam int TRAIN_BEATS = 32;

  // lane words
  localparam logic [15:0] MARKER_WORD = 16'hB4E1;
  localparam logic [7:0] STATUS_TAG = 8'hA5;

  // header fields
  localparam logic [1:0] TYPE_NOP = 2'd0;
  localparam logic [1:0] TYPE_DATA = 2'd1;
  localparam logic [1:0] ACK_NONE = 2'd0;
  localparam logic [1:0] ACK_ACK = 2'd1;
  localparam logic [1:0] ACK_NAK = 2'd2;

  // link states
  localparam logic [1:0] LINK_DISABLED = 2'd0;
  localparam logic [1:0] LINK_TRAIN = 2'd1;
  localparam logic [1:0] LINK_UP = 2'd2;

  // script actions
  localparam logic [2:0] ACTION_END = 3'd0;
  localparam logic [2:0] ACTION_CORRUPT = 3'd1;
  localparam logic [2:0] ACTION_SHIFT = 3'd2;
  localparam logic [2:0] ACTION_WITHHOLD = 3'd3;

  // replay window
  localparam int REPLAY_FLITS = 64;

endpackage
