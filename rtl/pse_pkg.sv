package pse_pkg;

  // reduction lanes
  localparam int LANES = 3;

  // word widths
  localparam int COST_W = 34;
  localparam int MODE_W = 12;
  localparam int NODE_W = 9;
  localparam int FLAG_W = 24;
  localparam int LAMBDA_W = 18;
  localparam int RATE_W = 16;

  // a cost or mode that no record has set
  localparam logic [COST_W-1:0] COST_NONE = '1;
  localparam logic [MODE_W-1:0] MODE_NONE = '1;

  // split codes, in tie order
  localparam logic [2:0] SPLIT_NONE = 3'd0;
  localparam logic [2:0] SPLIT_QT = 3'd1;
  localparam logic [2:0] SPLIT_BH = 3'd2;
  localparam logic [2:0] SPLIT_BV = 3'd3;
  localparam logic [2:0] SPLIT_TH = 3'd4;
  localparam logic [2:0] SPLIT_TV = 3'd5;

endpackage
