// Walks the decisions of one quadrant depth first in coding order and turns
// every node without a split into a CU word. A stack holds the siblings still
// to be visited; a split pushes all its children with the first one on top.
// A leaf takes two cycles (read, wait, decode overlapping the next read) and
// a split three, because its first child is read from the stack.
module pse_traceback #(
  parameter int LANES = pse_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        set_select,
  input  logic [2:0]  tag,
  output logic        done,

  output logic        decision_enable,
  output logic [7:0]  decision_address,
  input  logic [63:0] decision_read_data,

  output logic        cu_valid,
  input  logic        cu_ready,
  output logic [31:0] cu_data
);

  // nine siblings can be pending at most, plus the first child of a split
  localparam int DEPTH = 10;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    DECODE
  } state_t;

  state_t state;
  logic [2:0] quadrant_tag;
  logic [DEPTH-1:0][8:0] stack;
  logic [DEPTH-1:0][8:0] stack_next;
  logic [3:0] stack_count;
  logic [8:0] top_slot;

  logic [8:0] current_node;
  logic [1:0] current_lane;
  logic [13:0] geometry;

  logic [15:0] entry;
  logic [11:0] entry_mode;
  logic [2:0] entry_split;
  logic entry_visited;
  logic [3:0][8:0] child;
  logic [2:0] child_count;

  logic leaf;
  logic last;
  logic issue;
  logic push;

  // node on top of the stack
  assign top_slot = pse_node_pkg::node_slot(LANES, stack[0]);
  assign decision_address = {1'b0, top_slot[8:2]};

  // decision slot of the current node
  assign entry = decision_read_data[16 * current_lane +: 16];
  assign entry_mode = entry[15:4];
  assign entry_split = entry[3:1];
  assign entry_visited = entry[0];

  assign leaf = (state == DECODE) && (entry_split == pse_pkg::SPLIT_NONE);
  assign push = (state == DECODE) && (entry_split != pse_pkg::SPLIT_NONE);
  assign last = (stack_count == 4'd0);
  assign issue = (state == ISSUE) || (leaf && cu_ready && !last);
  assign decision_enable = issue;

  // children of the current node in coding order
  for (genvar position = 0; position < 4; position++) begin : g_child
    assign child[position] = pse_node_pkg::node_child(current_node, entry_split, 2'(position));
  end

  always_comb begin
    case (entry_split)
      pse_pkg::SPLIT_QT: child_count = 3'd4;
      pse_pkg::SPLIT_TH: child_count = 3'd3;
      pse_pkg::SPLIT_TV: child_count = 3'd3;
      default: child_count = 3'd2;
    endcase
  end

  // stack update: pop on a read, push the children of a split
  always_comb begin
    stack_next = stack;
    if (issue) begin
      for (int index = 0; index < DEPTH - 1; index++) begin
        stack_next[index] = stack[index + 1];
      end
    end else if (push) begin
      for (int index = 0; index < DEPTH; index++) begin
        if (index < child_count) begin
          stack_next[index] = child[index];
        end else if ((index >= 4) && (child_count == 3'd4)) begin
          stack_next[index] = stack[index - 4];
        end else if ((index >= 3) && (child_count == 3'd3)) begin
          stack_next[index] = stack[index - 3];
        end else if (index >= 2) begin
          stack_next[index] = stack[index - 2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      stack_count <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ISSUE;
            stack_count <= 4'd1;
          end
        end
        ISSUE: begin
          state <= WAIT;
          stack_count <= stack_count - 4'd1;
        end
        WAIT: begin
          state <= DECODE;
        end
        DECODE: begin
          if (push) begin
            state <= ISSUE;
            stack_count <= stack_count + 4'(child_count);
          end else if (cu_ready && last) begin
            state <= IDLE;
            done <= 1'b1;
          end else if (cu_ready) begin
            state <= WAIT;
            stack_count <= stack_count - 4'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // stack contents, no reset
  always_ff @(posedge clk) begin
    if ((state == IDLE) && start) begin
      stack[0] <= 9'(pse_node_pkg::ROOT);
    end else begin
      stack <= stack_next;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) && start) begin
      quadrant_tag <= tag;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      current_node <= stack[0];
      current_lane <= top_slot[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      geometry <= pse_node_pkg::node_geometry(current_node);
    end
  end

  // CU word
  assign cu_valid = leaf;
  assign cu_data = {
    1'b0,
    !entry_visited,
    last && (quadrant_tag[1:0] == 2'd3),
    last,
    geometry[1:0],
    geometry[3:2],
    geometry[5:4],
    geometry[7:6],
    quadrant_tag[1],
    geometry[10:8],
    quadrant_tag[0],
    geometry[13:11],
    entry_mode
  };

endmodule
