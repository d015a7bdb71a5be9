// Hands each bank set from ingest to reduction to traceback. Quadrants
// alternate between the two sets, so reductions and tracebacks simply take
// turns starting with set 0. A reduction waits for the traceback of the
// quadrant before in its set, and a traceback waits for the one before it.
module pse_sequencer (
  input  logic       clk,
  input  logic       rst_n,

  output logic [1:0] set_open,
  input  logic [1:0] ingest_done,
  input  logic [5:0] ingest_tag,

  output logic       reduce_start,
  output logic       reduce_set,
  output logic [2:0] reduce_tag,
  input  logic       reduce_done,

  output logic       trace_start,
  output logic       trace_set,
  output logic [2:0] trace_tag,
  input  logic       trace_done,

  output logic [1:0] cost_owner,
  output logic [1:0] decision_owner,
  output logic       pass_done
);

  logic [1:0] ingested;
  logic [1:0][2:0] set_tag;
  logic reduce_busy;
  logic reduce_next;
  logic [1:0] trace_waiting;
  logic [1:0][2:0] trace_waiting_tag;
  logic trace_busy;
  logic trace_next;
  logic [1:0] decision_free;
  logic reduce_go;
  logic trace_go;

  // Decision bank free once the traceback of its previous quadrant is done
  assign decision_free[0] = !trace_waiting[0] && !(trace_busy && !trace_set);
  assign decision_free[1] = !trace_waiting[1] && !(trace_busy && trace_set);

  assign reduce_go = !reduce_busy && ingested[reduce_next] && decision_free[reduce_next];
  assign trace_go = !trace_busy && trace_waiting[trace_next];

  // ingest side
  for (genvar set = 0; set < 2; set++) begin : g_set
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        set_open[set] <= 1'b1;
        ingested[set] <= 1'b0;
        cost_owner[set] <= 1'b0;
      end else begin
        if (ingest_done[set]) begin
          set_open[set] <= 1'b0;
          ingested[set] <= 1'b1;
        end
        if (reduce_go && (reduce_next == set)) begin
          ingested[set] <= 1'b0;
          cost_owner[set] <= 1'b1;
        end
        if (reduce_done && reduce_busy && (reduce_set == set)) begin
          cost_owner[set] <= 1'b0;
          set_open[set] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (ingest_done[set]) begin
        set_tag[set] <= ingest_tag[3 * set +: 3];
      end
    end
  end

  // reduction
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_busy <= 1'b0;
      reduce_next <= 1'b0;
      reduce_start <= 1'b0;
      reduce_set <= 1'b0;
      reduce_tag <= '0;
      decision_owner <= '0;
    end else begin
      reduce_start <= reduce_go;
      if (reduce_go) begin
        reduce_busy <= 1'b1;
        reduce_next <= !reduce_next;
        reduce_set <= reduce_next;
        reduce_tag <= set_tag[reduce_next];
        decision_owner[reduce_next] <= 1'b1;
      end else if (reduce_done) begin
        reduce_busy <= 1'b0;
        decision_owner[reduce_set] <= 1'b0;
      end
    end
  end

  // traceback
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_waiting <= '0;
      trace_busy <= 1'b0;
      trace_next <= 1'b0;
      trace_start <= 1'b0;
      trace_set <= 1'b0;
      trace_tag <= '0;
      pass_done <= 1'b0;
    end else begin
      trace_start <= trace_go;
      pass_done <= trace_done && trace_busy && (trace_tag[1:0] == 2'd3);
      if (reduce_done && reduce_busy) begin
        trace_waiting[reduce_set] <= 1'b1;
      end
      if (trace_go) begin
        trace_waiting[trace_next] <= 1'b0;
        trace_busy <= 1'b1;
        trace_next <= !trace_next;
        trace_set <= trace_next;
        trace_tag <= trace_waiting_tag[trace_next];
      end else if (trace_done) begin
        trace_busy <= 1'b0;
      end
    end
  end

  // The set may take its next quadrant before this traceback starts, so the
  // tag is kept apart from the ingest tag.
  always_ff @(posedge clk) begin
    if (reduce_done && reduce_busy) begin
      trace_waiting_tag[reduce_set] <= reduce_tag;
    end
  end

endmodule
