package qdec_pkg;

  // Node record fields
  localparam int REC_ROOT = 30;
  localparam int REC_ODD = 29;
  localparam int REC_DEFECT = 28;
  localparam int REC_TREE_LO = 22;
  localparam int REC_CORR_X = 21;
  localparam int REC_CORR_Z = 20;
  localparam int REC_CAND_VALID = 15;
  localparam int RSP_OK = 31;

  // Node operations
  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_COMPRESS = 3'd1;
  localparam logic [2:0] OP_LINK = 3'd2;
  localparam logic [2:0] OP_ADD = 3'd3;
  localparam logic [2:0] OP_OFFER = 3'd4;
  localparam logic [2:0] OP_MARK = 3'd5;
  localparam logic [2:0] OP_PEEL = 3'd6;
  localparam logic [2:0] OP_CORRECT = 3'd7;

  // Sequencer commands
  localparam logic [3:0] SEQ_NOP = 4'd0;
  localparam logic [3:0] SEQ_INIT = 4'd1;
  localparam logic [3:0] SEQ_SWEEP = 4'd2;
  localparam logic [3:0] SEQ_STOP = 4'd3;
  localparam logic [3:0] SEQ_RESUME = 4'd4;
  localparam logic [3:0] SEQ_OFFER = 4'd5;
  localparam logic [3:0] SEQ_JOIN = 4'd7;
  localparam logic [3:0] SEQ_REBUILD = 4'd8;
  localparam logic [3:0] SEQ_PEEL = 4'd9;
  localparam logic [3:0] SEQ_OUTPUT = 4'd10;
  localparam logic [3:0] SEQ_NEW_SHOT = 4'd11;

  // Ring word kinds
  localparam logic [1:0] SYN_DET_X = 2'd0;
  localparam logic [1:0] SYN_DET_Z = 2'd1;
  localparam logic [1:0] SYN_HERALD = 2'd2;
  localparam logic [1:0] SYN_CLEAR = 2'd3;

  // Configuration requests
  localparam logic [1:0] CFG_WEIGHT_WRITE = 2'd0;
  localparam logic [1:0] CFG_WEIGHT_READ = 2'd1;
  localparam logic [1:0] CFG_FRAME_READ = 2'd2;

  localparam logic [12:0] BOUNDARY_X = 13'd0;
  localparam logic [12:0] BOUNDARY_Z = 13'd1;

  typedef struct packed {
    logic masked;
    logic graph;
    logic time_like;
    logic [12:0] end_a;
    logic [12:0] end_b;
    logic [2:0] dir_a;
    logic [2:0] dir_b;
  } edge_ends_t;

  function automatic logic plaquette_present(input logic [5:0] row, input logic [5:0] column, input logic [4:0] distance);
    logic [5:0] d;
    logic z_type;
    logic inner_row;
    logic inner_column;
    d = {1'b0, distance};
    z_type = row[0] ^ column[0];
    inner_row = (row >= 6'd1) && (row < d);
    inner_column = (column >= 6'd1) && (column < d);
    plaquette_present = (inner_row && inner_column)
                      || (((row == 6'd0) || (row == d)) && inner_column && !z_type)
                      || (((column == 6'd0) || (column == d)) && inner_row && z_type);
  endfunction

  function automatic logic [12:0] plaquette_node(input logic [5:0] row, input logic [5:0] column, input logic [2:0] layer,
                                                 input logic [4:0] distance);
    if (plaquette_present(row, column, distance)) begin
      plaquette_node = {row[4:2], layer, row[1:0], column[4:0]};
    end else begin
      plaquette_node = (row[0] ^ column[0]) ? BOUNDARY_Z : BOUNDARY_X;
    end
  endfunction

  // Ends of edge (tile, layer, index) for the given distance and real layer count
  function automatic edge_ends_t edge_ends(input logic [2:0] tile, input logic [2:0] layer, input logic [8:0] index,
                                           input logic [4:0] distance, input logic [3:0] layers);
    edge_ends_t result;
    logic [5:0] row;
    logic [5:0] column;
    logic [5:0] d;
    logic odd_site;
    logic take_main_diagonal;
    d = {1'b0, distance};
    row = {1'b0, tile, index[6:5]};
    column = {1'b0, index[4:0]};
    result = '0;
    if (!index[8]) begin
      result.graph = index[7];
      result.time_like = 1'b0;
      result.masked = (row >= d) || (column >= d) || ({1'b0, layer} >= layers);
      odd_site = row[0] ^ column[0];
      take_main_diagonal = odd_site == index[7];
      if (take_main_diagonal) begin
        result.end_a = plaquette_node(row, column, layer, distance);
        result.dir_a = 3'd3;
        result.end_b = plaquette_node(row + 6'd1, column + 6'd1, layer, distance);
        result.dir_b = 3'd0;
      end else begin
        result.end_a = plaquette_node(row, column + 6'd1, layer, distance);
        result.dir_a = 3'd2;
        result.end_b = plaquette_node(row + 6'd1, column, layer, distance);
        result.dir_b = 3'd1;
      end
    end else begin
      result.graph = row[0] ^ column[0];
      result.time_like = 1'b1;
      result.masked = !plaquette_present(row, column, distance) || ({1'b0, layer} >= layers);
      result.end_a = {tile, layer, index[6:0]};
      result.dir_a = 3'd5;
      if ({1'b0, layer} == layers - 4'd1) begin
        result.end_b = result.graph ? BOUNDARY_Z : BOUNDARY_X;
      end else begin
        result.end_b = {tile, layer + 3'd1, index[6:0]};
      end
      result.dir_b = 3'd4;
    end
    edge_ends = result;
  endfunction

  // Edge ID for LANES = 8
  function automatic logic [14:0] edge_id(input logic [2:0] tile, input logic [2:0] layer, input logic [8:0] index);
    edge_id = {layer, index[8:3], tile, index[2:0]};
  endfunction

endpackage
